Cayenne-DBF port budgets
========================

The eight ``dbf_tile`` copies are hardened once and placed in two columns
around the spine, so one tile constraint set must serve all eight placements.
The top's port budgets come from the specification. The tile's are ours, and
they are set once more after flat timing.

Every budget counts from the mean clock arrival at the level's own registers
(``at_mean_arrival`` in each SDC), so the tile's insertion delay does not
come out of its ports' share. All figures are in picoseconds at the slow
corner, with 30 ps of setup and 8 ps of hold uncertainty and the 5% derates
(10% on the memories) already in the SDC.

First tile budget
-----------------

Every path across a tile boundary starts at a register on one side and ends at
a register on the other, across a short wire: the spine edge, the 6 um
channel to the next tile in a column, or the strip at a column end. Before
any layout exists we cannot say which side needs more, so each side gets half
of the 943 ps period:

- every input of the tile has an input delay of 471.5 ps (max) and 0 ps (min);
- every output has an output delay of 471.5 ps (max) and 0 ps (min).

Inside the tile an input then has 471.5 - 30 = 441.5 ps for its input buffer,
its wire to the first register and that register's setup. An output has the
same for clock-to-output, the output buffer and the wire to its pin. The
minimum of 0 ps asks the tile to hold its inputs with no help from the
outside's clock-to-output, which flat timing will only make easier.

The element inputs get the same half period for now. At the top they come
straight from the ``elem_*`` ports, whose 380 ps budget leaves 91.5 ps of the
tile's outside share for the top-level buffer and wire to the tile's east pins.
The rebudget will show whether that holds in all eight placements.

In ``shift`` the clock is 10 ns and every tile port has 5,000 ps (max) and
0 ps (min), half of that period. ``scan_en`` and ``test_mode`` are held by
case analysis at 0 in ``func`` and at 1 in ``shift``.

Tile port groups
----------------

Edges are those of the drawn (R0) tile. The table gives the rebudgeted set
(see Rebudget). The first budget differed only in the elements' minimum,
which was 0 ps, and had no exception on ``scan_in``.

==================  =======================================  =====  ===  ========  ========
group               ports                                    edge   dir  max (ps)  min (ps)
==================  =======================================  =====  ===  ========  ========
write port          ``wr_valid``, ``wr_kind``, ``wr_addr``,  west   in   471.5     0
                    ``wr_data``, ``wr_swap_weights``,
                    ``wr_swap_coefs``
tone and settings   ``tone_valid``, ``tone_i``, ``tone_q``,  west   in   471.5     0
                    ``cfg_*``
reset and scan      ``rst_n``, ``scan_en``, ``test_mode``,   west   in   471.5     0
                    ``scan_in``
scan outputs        ``scan_out``                             west   out  471.5     0
partial sums        ``psum_valid``, ``psum_i``, ``psum_q``,  west   out  471.5     0
                    ``psum_tag``
correlator, errors  ``corr_valid``, ``corr_elem``,           west   out  471.5     0
                    ``corr_i``, ``corr_q``, ``elem_error``
elements            ``elem_valid``, ``elem_i``, ``elem_q``   east   in   471.5     -20
transmit bus in     ``tx_in``                                south  in   471.5     0
transmit bus out    ``tx_out``                               north  out  471.5     0
==================  =======================================  =====  ===  ========  ========

Top budgets
-----------

The top's port budgets are fixed by the specification and are not rebudgeted.

==================  ===============================================  =====  ======================
group               ports                                            clock  budget in ``func``
==================  ===============================================  =====  ======================
elements            ``elem_valid``, ``elem_i``, ``elem_q``           clk    input 380 ps
beam output         ``beam_valid``, ``beam_i``, ``beam_q``,          clk    output 520 ps
                    ``beam_tag``
transmit bus        ``tx_w_in``, ``tx_e_in``, ``tx_w_out``,          clk    470 ps each way
                    ``tx_e_out``
APB                 ``apb_*``, ``presetn``                           pclk   4,000 ps each way
==================  ===============================================  =====  ======================

The top's remaining ``clk`` ports (``rst_n``, the scan controls and scan
chains 0 to 10) take half the period like the tile's, and scan chain 11 runs
on ``pclk`` with the APB budget. In ``shift`` every ``clk`` port has 5,000 ps.

The APB bridge is the only crossing between ``pclk`` and ``clk``. Its bus is
held stable behind a toggle handshake with two-flop synchronizers, so each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` to one ``clk``
period (943 ps) and has its hold check removed with ``set_false_path
-hold``. No path is false for setup.

Flow constraints
----------------

The flow reads ``dbf_tile_flow.sdc`` and ``dbf_top_flow.sdc``, which are the
``func`` files with ``scan_en`` and ``test_mode`` left free. The scan flops'
SI checks are conditional on SE, so the functional case analysis would hide
the shift paths from hold repair. In these copies ``scan_en`` gets ten ``clk``
periods, because it changes only between 10 ns shift cycles. Sign-off never
reads the flow copies.

Rebudget
--------

Both levels are timed flat with extracted parasitics in all eight placements
(tiles 0 to 3 flipped MY in the west column, tiles 4 to 7 as drawn in the east
column, with the column ends and the top's own ports). ``make flat-timing``
runs one session for each corner (SS, TT, FF) and mode (``func``,
``shift``), each with setup and hold, and writes the table
``build/flat_timing/flat_timing.txt`` and the fragment ``port_slack.rst``
from which the tables below are taken. The tile budget was moved once, by
group, and the one resulting set closes both levels.

Before
~~~~~~

The "before" figures are those of the top ``r20`` with the tile ``r17`` in
every placement and the constraints of ``ac7ced9``. They repeat, figure for
figure, the earlier run of setup at SS and hold at FF in ``func`` on the
same layouts. TT has no figure below 0, and ``shift`` misses only the
element inputs' hold at FF. Worst port slack per placement over the six
sessions, in ps, with the corner and mode that gave it:

=========  ===========  ==============================================
tile       placement    worst port slack
=========  ===========  ==============================================
u_tile0    west, MY     setup 29.8 (SS func), hold -3.3 (FF shift)
u_tile1    west, MY     setup -20.3 (SS func), hold 0.1 (FF shift)
u_tile2    west, MY     setup -26.9 (SS func), hold 2.4 (FF shift)
u_tile3    west, MY     setup 64.9 (SS func), hold 4.5 (FF shift)
u_tile4    east, R0     setup 31.0 (SS func), hold -3.9 (FF shift)
u_tile5    east, R0     setup -42.0 (SS func), hold -0.3 (FF shift)
u_tile6    east, R0     setup -36.0 (SS func), hold 2.0 (FF shift)
u_tile7    east, R0     setup 61.1 (SS func), hold 3.8 (FF shift)
=========  ===========  ==============================================

By group, over the eight placements:

==================  ==============================  ==============================
group               worst setup                     worst hold
==================  ==============================  ==============================
elements            +187.3 (``u_tile3``, SS func)   -3.9 (``u_tile4``, FF shift)
write port          +251.8 (``u_tile7``, SS func)   +56.5 (``u_tile3``, FF func)
tone and settings   +104.7 (``u_tile7``, SS func)   +37.6 (``u_tile0``, FF func)
reset and scan      -42.0 (``u_tile5``, SS func)    +27.8 (``u_tile7``, FF shift)
scan outputs        +184.0 (``u_tile5``, SS func)   +21.2 (``u_tile3``, FF func)
partial sums        +445.2 (``u_tile3``, SS func)   +18.7 (``u_tile0``, FF func)
correlator, errors  +267.5 (``u_tile7``, SS func)   +17.5 (``u_tile2``, FF func)
transmit bus in     +502.8 (``u_tile3``, SS func)   +25.4 (``u_tile7``, FF func)
transmit bus out    +519.2 (``u_tile1``, SS func)   +30.7 (``u_tile0``, FF func)
==================  ==============================  ==============================

The top's own ports:

==================  ====================  ====================
group               worst setup           worst hold
==================  ====================  ====================
elements            +187.3 (SS func)      -3.9 (FF shift)
beam output         +263.2 (SS func)      +18.5 (FF func)
west bus in         +104.6 (SS func)      +28.0 (FF shift)
east bus in         +116.3 (SS func)      +27.6 (FF shift)
west bus out        +249.6 (SS func)      +26.2 (FF func)
east bus out        +251.0 (SS func)      +26.5 (FF func)
reset and scan in   +102.3 (SS func)      +17.3 (FF shift)
scan outputs        +203.5 (SS func)      +48.7 (FF func)
APB in              +889.9 (SS func)      +9.1 (FF func)
APB out             +4809.7 (SS shift)    +41.4 (FF func)
==================  ====================  ====================

Causes and changes
~~~~~~~~~~~~~~~~~~

- **Reset and scan, setup in ``func``.** Every miss ends on the SI pin of a
  tile chain's first flop in ``u_tile1``, ``u_tile2``, ``u_tile5`` and
  ``u_tile6``, reached from one of the top's 24 lockup latches by a
  half-cycle path (the latch opens on the falling edge). The case value of
  ``scan_en`` does reach the scan mux, since the top drives each tile's
  ``scan_en`` through buffers only. The tiles' ``scan_en`` pins are untimed
  constants in the flat run, and all 6,617 SE pins of the tile read 0 in
  ``func``. The check comes from the cell: ``SDFHx1``'s Liberty has three
  setup arcs on SI, two conditioned on SE and one with no condition, which
  times SI at every edge. The cell stores ``(!D & !SE) | (!D & !SI) | (SE &
  !SI)``, which is ``!D`` with SE at 0, so SI is unobservable in ``func``.
  Both ``func`` SDCs therefore mark setup on the scan joints as false, and
  only there: the tile's from ``scan_in``, the top's through the lockup
  latches' Q. Hold stays checked, and ``shift`` times the same paths at
  10 ns. The group's real paths, from ``rst_n``, met setup in every
  placement (worst +29.8 ps in ``u_tile0``), so its budget is unchanged.
- **Elements, hold.** The element inputs reach the tiles from the top's pins
  through one port buffer, so the top has no cell of its own to slow, and
  its own hold margin was +0.03 ps (``r20``). The tile now owns that hold:
  its minimum input delay on ``elem_*`` is -20 ps in both modes, and its own
  hold repair adds the delay in every placement. The 20 ps cover the flat
  miss of 3.9 ps and the 4 to 6 ps by which hold inside a block reads worse
  flat than alone, with room for a new layout's clock tree. The group's
  setup (+187.3 ps) keeps its budget.
- **Other groups.** Setup is at least +104.7 ps and hold at least +17.5 ps in
  every placement, corner and mode on both sides of the boundary, so these
  budgets are unchanged. Moving them would gain nothing at either level and
  would only change the closed tile.

The set is one for ``func`` and ``shift``, with no constraint that depends on
a placement. The tile ``r21`` and the tops ``r22`` and ``r25`` are built on it.

After
~~~~~

The "after" figures are those of the top ``r25`` with the tile ``r21`` in
every placement and the constraints of ``04c152a``, worst port slack per
placement over the six sessions, in ps:

=========  ===========  ===============================  ===============================
tile       placement    before, setup / hold             after, setup / hold
=========  ===========  ===============================  ===============================
u_tile0    west, MY     +29.8 / -3.3                     +97.4 / +12.9
u_tile1    west, MY     -20.3 / +0.1                     +118.4 / +11.4
u_tile2    west, MY     -26.9 / +2.4                     +119.0 / +9.4
u_tile3    west, MY     +64.9 / +4.5                     +48.9 / +6.6
u_tile4    east, R0     +31.0 / -3.9                     +96.6 / +12.9
u_tile5    east, R0     -42.0 / -0.3                     +119.1 / +11.0
u_tile6    east, R0     -36.0 / +2.0                     +119.1 / +10.2
u_tile7    east, R0     +61.1 / +3.8                     +54.9 / +4.8
=========  ===========  ===============================  ===============================

Per group, over the eight placements (corner and mode of the worst):

==================  ==========================  ==========================  ==========================  ==========================
group               setup before                setup after                 hold before                 hold after
==================  ==========================  ==========================  ==========================  ==========================
elements            +187.3 (u_tile3, SS func)   +118.4 (u_tile1, SS func)   -3.9 (u_tile4, FF shift)    +4.8 (u_tile7, FF shift)
write port          +251.8 (u_tile7, SS func)   +250.6 (u_tile7, SS func)   +56.5 (u_tile3, FF func)    +54.0 (u_tile3, FF func)
tone and settings   +104.7 (u_tile7, SS func)   +117.0 (u_tile3, SS func)   +37.6 (u_tile0, FF func)    +53.5 (u_tile0, FF func)
reset and scan      -42.0 (u_tile5, SS func)    +48.9 (u_tile3, SS func)    +27.8 (u_tile7, FF shift)   +14.4 (u_tile7, FF func)
scan outputs        +184.0 (u_tile5, SS func)   +182.5 (u_tile5, SS func)   +21.2 (u_tile3, FF func)    +24.5 (u_tile3, FF func)
partial sums        +445.2 (u_tile3, SS func)   +464.6 (u_tile3, SS func)   +18.7 (u_tile0, FF func)    +19.0 (u_tile0, FF func)
correlator, errors  +267.5 (u_tile7, SS func)   +270.6 (u_tile3, SS func)   +17.5 (u_tile2, FF func)    +13.3 (u_tile2, FF func)
transmit bus in     +502.8 (u_tile3, SS func)   +517.0 (u_tile3, SS func)   +25.4 (u_tile7, FF func)    +20.0 (u_tile7, FF func)
transmit bus out    +519.2 (u_tile1, SS func)   +522.8 (u_tile7, SS func)   +30.7 (u_tile0, FF func)    +23.6 (u_tile4, FF func)
==================  ==========================  ==========================  ==========================  ==========================

The top's own ports:

==================  ==================  ==================  ==================  ==================
group               setup before        setup after         hold before         hold after
==================  ==================  ==================  ==================  ==================
elements            +187.3 (SS func)    +118.4 (SS func)    -3.9 (FF shift)     +4.8 (FF shift)
beam output         +263.2 (SS func)    +266.8 (SS func)    +18.5 (FF func)     +26.3 (FF func)
west bus in         +104.6 (SS func)    +142.3 (SS func)    +28.0 (FF shift)    +25.0 (FF shift)
east bus in         +116.3 (SS func)    +163.9 (SS func)    +27.6 (FF shift)    +24.6 (FF shift)
west bus out        +249.6 (SS func)    +261.6 (SS func)    +26.2 (FF func)     +23.9 (FF func)
east bus out        +251.0 (SS func)    +286.5 (SS func)    +26.5 (FF func)     +28.0 (FF func)
reset and scan in   +102.3 (SS func)    +114.3 (SS func)    +17.3 (FF shift)    +4.2 (SS func)
scan outputs        +203.5 (SS func)    +204.6 (SS func)    +48.7 (FF func)     +53.4 (FF func)
APB in              +889.9 (SS func)    +888.9 (SS func)    +9.1 (FF func)      +9.5 (FF func)
APB out             +4809.7 (SS shift)  +4806.2 (SS shift)  +41.4 (FF func)     +42.4 (FF func)
==================  ==================  ==================  ==================  ==================

Every figure is at least 0 (``make flat-timing``: 1,092 figures, none below
0). The worst are the element inputs' hold in ``u_tile7`` (+4.8 ps at FF)
and the top's reset and scan inputs (+4.2 ps at SS). The first try of the
set, top ``r22``, missed the element inputs' hold in row 1 (``u_tile1``
-5.6 ps, ``u_tile5`` -7.3 ps at FF). That miss did not come from the budget:
the tree stage had given row 1's tiles a delay buffer on the placement
estimate, and once routed they were clocked about 20 ps after the spine's
register mean at FF. It was fixed in the top's implementation, not by a
second budget (``runs/r25_top_tile_tree.rst``).
