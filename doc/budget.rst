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

Edges are those of the drawn (R0) tile.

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
elements            ``elem_valid``, ``elem_i``, ``elem_q``   east   in   471.5     0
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
column, with the column ends). The tile budget is then moved once, by group,
toward the side that has slack, and the one resulting set closes both levels.

The "before" figures come from ``make flat-timing`` on the routed top of run
``r19`` (its final netlist and extracted SPEF) with the routed tile of
``r17`` in every placement, setup at SS and hold at FF in ``func``. The full
table is written to ``build/flat_timing/flat_timing.txt``. The figures of
the first flat run, on ``r12`` with the tile of ``r04``, are kept in this
document's history.

=========  ===========  ============================  ========================
tile       placement    worst port slack before       worst port slack after
=========  ===========  ============================  ========================
u_tile0    west, MY     setup 29.8, hold -2.5         not yet measured
u_tile1    west, MY     setup -20.3, hold 0.9         not yet measured
u_tile2    west, MY     setup -26.9, hold 3.2         not yet measured
u_tile3    west, MY     setup 64.9, hold 5.3          not yet measured
u_tile4    east, R0     setup 31.0, hold -3.1         not yet measured
u_tile5    east, R0     setup -42.0, hold 0.5         not yet measured
u_tile6    east, R0     setup -36.0, hold 2.8         not yet measured
u_tile7    east, R0     setup 61.1, hold 4.6          not yet measured
=========  ===========  ============================  ========================

By group, over the eight placements:

==================  ================  ===============  ==============================================
group               worst setup       worst hold       where
==================  ================  ===============  ==============================================
reset and scan      -42.0             +28.6            ``u_tile1``, ``u_tile2``, ``u_tile5``, ``u_tile6``
elements            +187.3            -3.1             ``u_tile0`` and ``u_tile4``
transmit bus out    +519.2            +30.7
tone and settings   +104.7            +37.6
scan outputs        +184.0            +21.2
partial sums        +445.2            +18.7
correlator, errors  +267.5            +17.5
write port          +251.8            +56.5
transmit bus in     +502.8            +25.4
column ends in      +104.6            +28.4            both strips
column ends out     +249.6            +26.2            both strips
==================  ================  ===============  ==============================================

Setup misses only in the reset and scan group, in four placements. The
worst, in ``u_tile5``, ends on the SI pin of a tile chain's first flop,
which ``func`` still times in one ``clk`` period with ``scan_en`` held at 0,
while the shift path itself has the 10 ns shift period; the other three
were not traced one by one. Hold misses by at most 3.1 ps, on the element inputs of the north
tiles ``u_tile0`` and ``u_tile4``. Inside each tile, flat timing gives setup
+8.8 to +9.4 ps (the filter's tap products), and in the spine +5.1 ps setup
and -1.4 ps hold (the steering RAM's ``ce_in``), as the levels' own runs do.

``make flat-timing`` on the signed-off top of run ``r20``, with the same tile,
gives the same table line for line but for the spine's hold, now +2.2 ps
(``u_correction.gain_i[27][4]``'s SI): the ECO stage of ``r20`` slowed the
``ce_in`` path and changed nothing at the tile ports. The "before" column
stands for ``r20`` as it is.
