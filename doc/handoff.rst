Cayenne-DBF integration notes
=============================

``dbf_top`` is handed over as one hard block of 385.236 x 470.560 um (run
``r30``). It holds eight copies of the hardened element tile ``dbf_tile``
(run ``r30``) in two columns of four around the spine: tiles 0 to 3 in the
west column, mirrored (MY), and tiles 4 to 7 in the east column as drawn
(R0), row 0 at the north. Elements enter on the west and east edges, the
transmit bus enters both columns at the south edge and leaves at the north
edge, and the beam output, clocks, resets and APB sit on the north edge over
the spine. The block runs ``clk`` at 943 ps and ``pclk`` at 10 ns.

These notes are for the team that places the block and for the transmit-bus
team to the south. Every figure names its run. Figures were read by
``make handoff`` from the routed databases, the tile views and the sign-off
reports, and are listed in ``handoff/figures.txt``. Long pin lists are in
``handoff/pins/``.

Hand-off contents
-----------------

====================================  ======================================================
file                                  content
====================================  ======================================================
``tile/dbf_tile.lef``                 tile abstract, M1 to M6 blocked over the whole outline
``tile/dbf_tile_{ss,tt,ff}.lib``      tile timing models that the top reads, one per corner
``tile/dbf_tile_{func,shift}.sdc``    tile constraints by mode
``top/dbf_top_{func,shift}.sdc``      top constraints by mode
``top/flat_timing.txt``               flat timing of both levels in all eight placements
``pins/top.txt``                      every top port with edge, layer and position
``pins/tile.txt``                     every tile pin in R0 and in MY
``pins/tx_bus.txt``                   every transmit-bus bit at both column ends
``figures.txt``                       the figures of these notes, with run and source
``MANIFEST``                          digest, size, run and source commit of every file
====================================  ======================================================

The netlists and GDS of both levels are never committed. ``make handoff``
copies them to ``build/handoff`` (``dbf_tile.v``, ``dbf_tile.gds``,
``dbf_top.v`` and ``dbf_top.gds``, the last with the tile's layout merged
into its eight instances), and the manifest records their SHA-256 digests,
sizes and the make target that rebuilds each. The Liberty, LEF and SDC files
carry one added comment line that names their source, and the manifest gives
each file's digest before that line as well, so the views can be matched
with the tile run's own list of view digests.

Both SDC files of each level source the sign-off tool's SDC helper for
``at_mean_arrival``, which every port budget uses. A tool that reads them
needs that helper or an equivalent procedure.

Outline
-------

================================  ===========================================  =====
quantity                          value                                        run
================================  ===========================================  =====
die                               385.236 x 470.560 um, core inset 1.08 um     r30
tile outline                      165.186 x 103.140 um                         r30
west tiles (MY)                   x 4.950 to 170.136 um                        r30
east tiles (R0)                   x 215.184 to 380.370 um                      r30
rows 0 to 3, lower edge           y 347.424, 238.320, 129.168, 20.016 um       r30
spine                             45.048 um between the columns                r30
channels between stacked tiles    5.964, 6.012, 6.012 um (north to south)      r30
column-end strips                 20.016 um south, 19.996 um north             r30
port columns                      3.870 um west, 3.786 um east (core to tile)  r30
steering RAM                      x 192.812 to 213.142, y 283.968 to 450.568   r30
================================  ===========================================  =====

Pins
----

Top pins
~~~~~~~~

All signal pins are on the die edge. Positions are in um from the die's
south-west corner, along the edge.

=====  =====  ========================================================  =====  ====================
edge   layer  ports                                                     count  span (um)
=====  =====  ========================================================  =====  ====================
west   M4     ``elem_valid[15:0]``, ``elem_i[191:0]``,                  400    y 23.436 to 398.364
              ``elem_q[191:0]`` (elements 0 to 15, tiles 0 to 3)
east   M4     ``elem_valid[31:16]``, ``elem_i[383:192]``,               400    y 23.436 to 398.364
              ``elem_q[383:192]`` (elements 16 to 31, tiles 4 to 7)
south  M5     ``tx_w_in``                                               104    x 77.676 to 97.452
south  M5     ``tx_e_in``                                               104    x 287.868 to 307.644
south  M5     ``scan_in[11:0]``, ``scan_out[11:8]``                     16     x 191.196 to 194.076
north  M5     ``tx_w_out``                                              104    x 77.676 to 97.452
north  M5     ``tx_e_out``                                              104    x 287.868 to 307.644
north  M5     ``beam_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,    153    x 178.044 to 207.228
              ``scan_en``, ``test_mode``, ``scan_out[7:0]``, ``apb_*``
face   M9     ``VDD`` (76) and ``VSS`` (77) straps, full height         153    see Power
=====  =====  ========================================================  =====  ====================

Signal pins on one edge stand 0.192 um apart (one pin every four M5 tracks),
and the element pins 0.48 um apart, each level with the tile pin that it
feeds. Each element port has a buffer of its own in the port column, beside
its pin.

Transmit bus
~~~~~~~~~~~~

The bus (``tx[95:0]`` data, ``tx[96]`` valid, ``tx[103:97]`` tag) passes the
south strip register, two stages in each of the four tiles and the north
strip register, 10 cycles port to port in both columns (top bench in the
sign-off of ``r30``). Only the valid bit is reset, by ``rst_n``.

=============  ======  ======  =====  ================  ==================
port           edge    y (um)  layer  x of bit 0 (um)   x of bit 103 (um)
=============  ======  ======  =====  ================  ==================
``tx_w_in``    south   0       M5     97.452            77.676
``tx_w_out``   north   470.56  M5     97.452            77.676
``tx_e_in``    south   0       M5     287.868           307.644
``tx_e_out``   north   470.56  M5     287.868           307.644
=============  ======  ======  =====  ================  ==================

Bits stand 0.192 um apart. The west column is mirrored, so its bit order runs
east to west, and the east column's runs west to east. Each port pin stands
at the x of the end tile's pin that it faces, and each tile's ``tx_out``
at the x of the next tile's ``tx_in`` across the channel: 0.000 um worst
offset over the 416 port pins and the 624 pin pairs in the six channels
(``r30``). The bus therefore lands on two bands of 19.776 um at the south
edge, and leaves from the same two at the north edge. Every bit's position is in
``handoff/pins/tx_bus.txt``.

Tile pins
~~~~~~~~~

The tile's edges in R0 (run ``r30``, outline 165.186 x 103.140 um). In MY,
as in the west column, west and east swap and x becomes 165.186 - x, so the
bus bits run the other way.

=======  =====  =================================================  =====  ===================  ===================
R0 edge  layer  pins                                               count  span in R0 (um)      span in MY (um)
=======  =====  =================================================  =====  ===================  ===================
west     M4     ``clk``, ``rst_n``, scan, ``psum_*``, ``corr_*``,  254    y 15.612 to 100.620  east edge, same y
                ``elem_error``, ``wr_*``, ``tone_*``, ``cfg_*``
east     M4     ``elem_valid``, ``elem_i``, ``elem_q``             100    y 3.420 to 50.940    west edge, same y
south    M5     ``tx_in``                                          104    x 72.684 to 92.460,  x 72.726 to 92.502,
                                                                          bit 0 at the west    bit 0 at the east
north    M5     ``tx_out``                                         104    as ``tx_in``         as ``tx_in``
face     M6     ``VDD`` and ``VSS``, 19 straps each,               38     x 1.080 to 164.106   mirrored
                0.288 um wide, 5.4 um pitch
=======  =====  =================================================  =====  ===================  ===================

The spine-edge pins stand 0.336 um apart and the element pins 0.48 um apart.
``handoff/pins/tile.txt`` lists every pin in both orientations.

Keep-outs and halos
-------------------

- The tile's LEF blocks M1 to M6 and the threshold-voltage layers over its
  whole outline (``r30``), so only M7 and above cross a tile. The top routes
  signals on M2 to M7 and keeps M8 and M9 for power.
- Inside the tile every memory has a 2 um halo on all sides (``r30``).
- The six channels between stacked tiles carry hard placement blockages over
  the tiles' full width (``r30``). They hold only the bus and the grid.
- Rows stop at least 2.004 um beside a tile and 3.006 um above and below
  it, and 2.030 um and 3.032 um from the steering RAM (``r30``). The tile
  instances carry no halo of their own in the database.
- The four column-end strips are exclusive fences from the core edge to the
  end tile, over the tile's width. They hold the bus registers, the gates
  between them and their pins, and the spine cells that placement left
  there: 877 and 825 cells in the west south and north strips, 861 and
  497 in the east (``r30``).

Power
-----

The grid of the top (``r30``), VDD and VSS alike:

======  ===  ==========  ==================  ========  =========================================
layer   dir  width (um)  pitch per net (um)  straps    use
======  ===  ==========  ==================  ========  =========================================
M1, M2  H    0.018       0.54                867, 868  rails in the spine and strips
M5      V    0.120       5.4                 72        spine and strips, joins the RAM's M4 bars
M6      H    0.288       5.4                 87        spine and strips
M7      V    0.544       10.011              40        whole die, lands on the tiles' M6 pins
M8      H    1.600       5.4                 87        whole die, power only
M9      V    1.400       5.0                 76, 77    whole die, the block's supply pins
======  ===  ==========  ==================  ========  =========================================

The M7 pitch is the distance between the two columns' supply-pin centres
divided by 21, so that a VDD and a VSS strap straddle each tile's pin
centre in both columns. The tile's own grid (``r30``) has M1 and M2 rails at
0.54 um, M5 straps 0.12 um wide at 5.4 um over the logic and 1.08 um over the
memories, and M6 straps 0.288 um wide at 5.4 um, which are its supply pins.

Bumps
~~~~~

The IR-drop figures assume this bump grid, from the top's sign-off
configuration (``r30``): a VDD bump every 50 um from (25, 25) um and a VSS
bump every 50 um from (50, 50) um, so the two nets form one staggered grid.
Each bump has a 16 um pad and feeds every M9 strap of its net under the pad
at points 2 um apart.

====  =====  =============  =======================
net   bumps  first bump     source points on M9
====  =====  =============  =======================
VDD   72     (25, 25) um    1,944
VSS   63     (50, 50) um    2,268
====  =====  =============  =======================

The static IR drop is 2.06% on VDD (14.4 mV, in ``u_tile5``) and 1.88% on
VSS (13.2 mV, in ``u_tile3``) at the top (``r30``, limit 2.5%), and 0.42% on
VDD and 0.44% on VSS in the tile (``r30``, limit 0.5%), both with ideal
supplies at the bump points. The two levels' shares add to the 3% of the
specification. A bump grid coarser than 50 um or a different stagger
invalidates these figures.

Power figure
~~~~~~~~~~~~

=======================  ===========  ======================================================
figure                   value        basis
=======================  ===========  ======================================================
top total                520.31 mW    ``r30``, top bench ``workload`` (20,893 ns), ``func``,
                                      TT, ``clk`` at 943 ps and ``pclk`` at 10 ns
of which tiles           8 x 61.60    each tile at its own sign-off figure (``r30``, tile
                         mW           bench ``workload``, 12,184 ns, TT)
of which steering RAM    5.98 mW      2.98 mW from its Liberty model and 3 mW estimate
spine cells and wires    21.56 mW     clock network 9.83, registers 10.35, logic 1.38 mW
                                      (``r30``)
tile memories            41.42 mW     26.42 mW from the five Liberty models plus 5 x 3 mW
=======================  ===========  ======================================================

Sign-off counts each memory at its Liberty figure plus the plan's estimate
of 3 mW, so the 41 memories stand for 337.4 mW of the 520.31 mW. The kit's
memory models are typical only, and every power and IR figure is therefore an
estimate. The activity comes from a simulation without cell delays, which
leaves glitch power out.

Clock
-----

The clock enters at ``clk`` on the north edge and runs down the spine to a
hub at mid-height, which feeds the four row taps and the two column-end
strips with equal branches. Each row tap drives both tiles' ``clk`` pins. The
tile's registers lie its own insertion delay behind its pin, and the tree
balances them against the spine's registers.

=======  ==========================  ===================  =========================  =====================
corner   tile insertion, min / max   tile ``clk`` pins    tile registers from the    spine registers from
         / mid (ps, ``r30``)         at the top (ps,      top's ``clk`` pin (ps)     the top's ``clk`` pin,
                                     ``r30``)                                        mean (ps, ``r30``)
=======  ==========================  ===================  =========================  =====================
SS       211.4 / 284.9 / 248.1       336.2 to 341.8       584.3 to 589.9             585.5
TT       160.3 / 217.6 / 189.0       266.0 to 278.3       455.0 to 467.3             455.9
FF       130.9 / 178.6 / 154.7       225.4 to 243.6       380.1 to 398.3             381.7
=======  ==========================  ===================  =========================  =====================

The steering RAM's clock pin sees 605.7, 474.2 and 399.6 ps. Seen from its
``clk`` pin, the block's insertion delay is therefore about 586 ps at SS and
382 ps at FF. Every port budget counts from the mean arrival at the block's
own registers, so the outside's registers must be clocked at that mean for
the budgets below to hold.

The column-end and beam-output registers against the mean of all 7,459 spine
registers (``r30``, ``make top-arrivals``), mean arrival and the farthest
register's distance from the spine mean, in ps:

=====================  =====  ================  ================  ================
group                  count  SS                TT                FF
=====================  =====  ================  ================  ================
west north strip       183    585.3 (2.9)       448.5 (9.8)       369.8 (14.3)
east north strip       120    585.4 (3.6)       449.2 (9.8)       371.1 (13.6)
west south strip       104    584.5 (2.6)       450.7 (6.6)       373.6 (9.4)
east south strip       104    584.7 (1.6)       450.2 (6.5)       373.0 (9.6)
beam outputs           47     587.3 (3.3)       451.8 (5.3)       373.3 (9.7)
all spine registers    7,459  585.5 (49.8)      455.9 (34.5)      381.7 (29.1)
=====================  =====  ================  ================  ================

Every strip and beam register lies within 14.3 ps of the mean, against the
47 ps of the plan.

Reset and start-up
------------------

All registers use synchronous reset, so ``clk`` must run while ``rst_n`` is
low. ``presetn`` must stay low for at least two ``pclk`` cycles while ``pclk``
runs, and ``rst_n`` for at least two ``clk`` cycles while ``clk`` runs.
``rst_n`` passes a two-flop synchronizer and one distribution register,
and the tiles and the spine leave reset on the same edge. We count edges at
the top from ``T0``, the first ``clk`` edge at which ``dbf_top`` samples
``rst_n`` high. The tiles' edge ``E0`` is ``T0 + 3``.

====================  =====================================================================
edges                 what happens
====================  =====================================================================
before ``E0``         The ``clk`` domain is in reset. APB accesses complete at once with
                      ``apb_pslverr`` and no effect, ``beam_valid`` and both bus valids are
                      low, and element samples are ignored.
``E0`` to ``E127``    Tile RAM clear (120.7 ns). Samples, transfers and swaps are ignored,
                      and ``COEF_COMMAND`` writes wait.
``E0`` to ``E2047``   Steering RAM clear (1.93 us) with ``CLEAR_BUSY`` set. Steering
                      accesses wait with ``apb_pready`` low, and register accesses complete.
``E608``              First ``psum_valid`` at the tiles, tag 0 of input frame 0.
``E614``              First ``beam_valid`` at the top ports.
====================  =====================================================================

After the clear both weight and both coefficient banks of every tile hold
zeros, and the update engine is off (``ENGINE_ENABLE`` resets to 0), so the
beam samples are zero until software has written coefficients and steering
weights and set the engine going.

``presetn`` resets only the APB slave and the bridge, through a synchronizer
in each domain, and the beamformer keeps running. The ``clk`` half of the
bridge holds its handshake in reset for 64 ``clk`` cycles (60.4 ns) after its
synchronized ``presetn`` rises, longer than the 4 ``pclk`` periods that the
``pclk`` half needs to clear its request. An access started in that time
waits. An access that had already reached the ``clk`` half when ``presetn``
fell completes there, and its reply is discarded. The interface description
defines each reset on its own and sets no order between them.

Scan
----

Scan is full, with chains per clock domain, and shifts at 10 ns (100 MHz) on
both clocks in ``shift``. ``scan_en`` drives SE of every scan flop and of
every clock gate, which it forces open. ``test_mode`` reaches the tiles and
is read nowhere, and sign-off lists it as an allowed unread input of the
tile. Both are held at 0 in ``func`` and at 1 in ``shift`` by case analysis.

=====  =====  ============================================  ======  =======  ===========
chain  clock  order                                         flops   lockup   ``scan_out``
=====  =====  ============================================  ======  =======  ===========
0      clk    west column, ``u_tile3`` to ``u_tile0``       6,656   3        north edge
1 - 3  clk    west column, ``u_tile3`` to ``u_tile0``       6,660   3        north edge
4      clk    east column, ``u_tile7`` to ``u_tile4``       6,656   3        north edge
5 - 7  clk    east column, ``u_tile7`` to ``u_tile4``       6,660   3        north edge
8, 9   clk    spine ``clk`` flops, west and middle third    2,478   0        south edge
10     clk    spine ``clk`` flops, east third, inverting    2,479   0        south edge
11     pclk   spine ``pclk`` flops                          88      0        south edge
=====  =====  ============================================  ======  =======  ===========

Chain ``n`` of a column runs through chain ``n`` of each of its four tiles,
south to north, and every ``scan_in`` pin is on the south edge. A lockup
latch (``DLLx1``, transparent while ``clk`` is low) stands at each of the
three joints of a column chain, 24 in all. The tile's four chains hold
1,664, 1,665, 1,665 and 1,665 flops (6,659 in ``r30``). The top has 60,795
flops on its twelve chains. ``make check-scan-top`` shifted 200 bits through
every chain of the ``r30`` database with no mismatch. Chain 10 delivers the
complement of what was shifted in.

Timing budgets
--------------

Top port budgets
~~~~~~~~~~~~~~~~

The top's budgets come from the specification. Each counts from the mean
clock arrival at the block's own registers, with 30 ps of setup and 8 ps of
hold uncertainty, 5% derates (10% on the steering RAM), a ``BUFx2`` driver
and 3 fF of load. The minimum is 0 ps on every port.

==================  ============================================  =====  =====================
group               ports                                         clock  max in ``func`` (ps)
==================  ============================================  =====  =====================
elements            ``elem_valid``, ``elem_i``, ``elem_q``        clk    input 380
beam output         ``beam_valid``, ``beam_i``, ``beam_q``,       clk    output 520
                    ``beam_tag``
transmit bus        ``tx_w_in``, ``tx_e_in``                      clk    input 470
transmit bus        ``tx_w_out``, ``tx_e_out``                    clk    output 470
reset and scan      ``rst_n``, ``scan_en``, ``test_mode``,        clk    471.5 each way
                    ``scan_in[10:0]``, ``scan_out[10:0]``
APB                 ``apb_*``, ``scan_in[11]``, ``scan_out[11]``  pclk   4,000 each way
APB reset           ``presetn``                                   none   943 max delay, no hold
==================  ============================================  =====  =====================

In ``shift`` every port has 5,000 ps. The APB bridge is the only crossing
between the clocks, bounded to 943 ps each way with no hold check.

Flat timing of both levels with extracted parasitics (top and tile of
``r30``, the tile in every placement, six sessions at SS, TT and FF in
``func`` and ``shift``) gives the bus registers in the strips 129.0 ps (west)
and 161.4 ps (east) of setup slack from the input ports and 259.2 and
275.4 ps to the output ports, with at least 18.5 ps of hold. The beam outputs
have 270.0 ps of setup slack and 22.3 ps of hold. The least margin at the
top's ports is the hold of the element inputs, 7.0 ps at FF in ``shift``
(7.9 ps in ``func``).

Tile budget
~~~~~~~~~~~

The first budget, which the tile views of ``r17`` carried, gave every tile
port an input or output delay of 471.5 ps (max) and 0 ps (min) in ``func``,
half the period on each side of the boundary, and 5,000 ps in ``shift``.
Flat timing on that budget (top ``r20``, tile ``r17``, setup at SS and hold
at FF in ``func``), worst port slack per placement in ps:

=========  =========  ========================  =======================
tile       placement  worst setup               worst hold
=========  =========  ========================  =======================
u_tile0    west, MY   +29.8 (reset and scan)    -2.5 (elements)
u_tile1    west, MY   -20.3 (reset and scan)    +0.9 (elements)
u_tile2    west, MY   -26.9 (reset and scan)    +3.2 (elements)
u_tile3    west, MY   +64.9 (reset and scan)    +5.3 (elements)
u_tile4    east, R0   +31.0 (reset and scan)    -3.1 (elements)
u_tile5    east, R0   -42.0 (reset and scan)    +0.5 (elements)
u_tile6    east, R0   -36.0 (reset and scan)    +2.8 (elements)
u_tile7    east, R0   +61.1 (reset and scan)    +4.6 (elements)
=========  =========  ========================  =======================

**Tile budget after the rebudget.** The tile views from ``r21`` on carry the
rebudgeted set, one for ``func`` and ``shift`` and for all eight placements
(Cayenne-DBF port budgets, Rebudget). It differs from the first budget in two
places:

- The element inputs (``elem_valid``, ``elem_i``, ``elem_q``) have a minimum
  input delay of -20 ps in both modes, so the tile's own hold repair adds
  their hold delay in every placement. The top reaches these pins through
  one port buffer and has no cell of its own to slow.
- Setup from ``scan_in`` is false in ``func``. The first flop of each chain
  captures D whenever SE is 0, so SI cannot be observed in that mode, but
  the cell's Liberty keeps one setup arc on SI with no condition. Hold stays
  checked, and ``shift`` times the same paths at 10 ns. The top's ``func``
  SDC makes the same exception through the Q pins of its 24 lockup latches.

Every other group keeps 471.5 ps (max) and 0 ps (min) in ``func`` and
5,000 ps in ``shift``. Flat timing on this set (top and tile of ``r30``),
worst port slack per placement over the six sessions in ps:

=========  =========  ========================  =======================
tile       placement  worst setup               worst hold
=========  =========  ========================  =======================
u_tile0    west, MY   +59.9 (reset and scan)    +7.0 (elements)
u_tile1    west, MY   +7.7 (reset and scan)     +19.8 (partial sums)
u_tile2    west, MY   +26.0 (reset and scan)    +13.5 (elements)
u_tile3    west, MY   +30.6 (reset and scan)    +14.5 (elements)
u_tile4    east, R0   +56.1 (reset and scan)    +7.7 (elements)
u_tile5    east, R0   +84.3 (reset and scan)    +25.6 (partial sums)
u_tile6    east, R0   +4.0 (reset and scan)     +14.2 (elements)
u_tile7    east, R0   +27.2 (reset and scan)    +15.1 (elements)
=========  =========  ========================  =======================

None of the table's 1,092 figures is below 0. The least at a tile port is
the setup of ``u_tile6``'s reset and scan inputs, 4.0 ps at SS in ``func``.
The least of all is a path inside each tile, the correlator's
``low_sum_i[24]`` to ``accumulator2_i[24]``, 3.0 to 3.1 ps of hold at FF in
``func`` (2.18 ps in the tile's own sign-off).

The full table by port group and session is ``handoff/top/flat_timing.txt``.
It names ``build/dbf_top`` and ``build/dbf_tile`` as its inputs, which held
the databases of ``r30`` at the time (Cayenne-DBF port budgets, After).
``make handoff`` checks the table's form but cannot check those inputs.

Open items
----------

- **Memory models.** The kit's memory models are typical only, so the
  memory timing at SS and FF, the power and the IR drop are estimates.
- **Margins.** Both levels sign off with small margins of their own: the
  top +6.75 ps of setup at SS and +3.96 ps of hold at FF, the tile +5.72 ps
  of setup at SS and +2.18 ps of hold at FF (``r30``).

The top's hold at FF and the rebudget (see Timing budgets) are no longer
open. The mutants that survive sign-off change nothing at the ports that the
benches see, and each one's equivalence proof is kept in ``tests/proofs`` and
run by ``make proofs``. The planned sizes
were corrected to 46,000 cells a tile and 54,400 for the top (Cayenne-DBF
design plan, Levels), against 46,581 and 54,779 synthesized (``r30``).

Regenerating the hand-off
-------------------------

``make handoff`` writes ``handoff/`` and the copies in ``build/handoff``. The
runs must be named. The build folders default to ``build/dbf_tile`` and
``build/dbf_top``, and every input is a make variable (``HANDOFF_TILE_BUILD``,
``HANDOFF_TOP_BUILD`` and ``HANDOFF_SCAN_LOG`` among them), so a kept run
folder can be handed over as well. This hand-off was written by::

    make handoff HANDOFF_TILE_RUN=r30 HANDOFF_TOP_RUN=r30 HANDOFF_COMMIT=a7058f4

in a clean worktree of ``a7058f4`` whose ``build`` held run ``r30``
(``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder), with
``build/scan_top.log`` taken from that run's step log of ``make
check-scan-top`` without make's directory lines.

The commit defaults to ``HEAD`` (``HANDOFF_COMMIT`` sets both levels), and the
target refuses a tree with uncommitted changes under ``rtl/``, ``flow/`` or
``constraints/`` unless ``HANDOFF_ALLOW_DIRTY=1``. The SDC files are taken
from the named commit. Before it writes anything the target checks that:

- the tile views match the tile run's view list, and the top run was built
  on the same views;
- both sign-off reports passed and judged exactly the databases, GDS and
  views handed over, and RTL and constraints equal to those at the named
  commits;
- the top GDS holds the tile's layout in all eight instances, at the LEF's
  outline;
- the scan log names the top database handed over and passed.

``make handoff-check`` builds the folder again into ``build/handoff_check``,
taking runs and commits from the committed manifest, and fails on every file
that differs, naming it. ``make handoff-check-fault`` changes a clock period
in a copy of the tile's shift SDC and shows that the check fails on that file
alone.
