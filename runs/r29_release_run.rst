Run r29: make signoff from an empty build folder on the mended write port
=========================================================================

Run ``r29`` is ``make signoff SIGNOFF_FLAGS=--release`` in a clean worktree of
``1c9fa19`` with an empty build folder, on the 15-core, 48 GB build machine,
nothing else running, layouts at 12 threads. It made both levels from the
committed files, ran ``signoff run --release`` at each level and the own
checks, in one go. ``1c9fa19`` holds the write-port change of ``abab95f`` (a
held second weight word is dropped when a newer transfer writes the same
word) and one fix of the tile's ECO stage that the first attempt, ``r29a``,
showed was needed.

First attempt (r29a)
--------------------

``make signoff SIGNOFF_FLAGS=--release`` at ``abab95f`` stopped in the tile's
ECO stage after 3,871 s. The stage's round made 15 threshold swaps (setup
-2.47 to +5.65 ps) and routed 39 nets again; the router then kept 139 spacing
markers for 64 iterations (48 on M1, 91 on M2), each between the pin join of
a clock root or gated clock net and a supply rail or another clock net::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_correlator.u_gate_accumulator3.gated_clk
        bbox = (8.8740, 33.2190) - (8.9100, 33.2370) on Layer M1
    Error: eco.tcl, 206 the ECO route left 139 violations or unrouted nets

These nets carry the tree builder's non-default rule (double spacing), which
is the router's own margin, not a rule of the kit; the top's hold stage had
met the same in run ``r23`` and drops the rule before its route. On the
stage's failed database, with the rule dropped from the 41 nets that carried
it, one ``detailed_route`` at 3 threads ended with 0 violations. The tile's
ECO stage now drops it before the ECO route (``1c9fa19``), and the release
run started again from an empty build folder.

Verdicts
--------

The two verdict lines, as printed::

    SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with ``signoff: 12 passed, 0 failed`` and exit 0. The
record check passed at both levels against ``runs/signoff.csv`` as it stood
(the figures of ``r28``), so the file was not renewed.

Step times
----------

``build/signoff/steps.txt`` of the run, as written::

    passed 113 s: make top-synth NUM_CORES=2
    passed 81 s: make build/targets/workload.log
    passed 3182 s: make tile-gds tile-views NUM_CORES=12
    passed 1152 s: signoff run signoff/dbf_tile.toml -j 3 --out build/signoff/dbf_tile --release
    passed 46 s: make check-scan-tile
    passed 7 s: make check-fourstate
    passed 3 s: make check-floorplan
    passed 4307 s: make top-gds top-arrivals NUM_CORES=12
    passed 663 s: make check-scan-top
    passed 841 s: make flat-timing
    passed 2295 s: signoff run signoff/dbf_top.toml -j 10 --out build/signoff/dbf_top --release
    passed 18 s: make check-targets
    total 9802 s

The whole run took 9,802 s (2.72 hours), within the 5 hours asked.

Stage times at 12 threads, in s:

==================  ======  ======
stage               tile    top
==================  ======  ======
synthesis           --      113
floorplan to place  395     718
tree                332     211
global route        264     134
detailed route      1,116   1,556
fill                62      128
ECO stage           672     291
hold stage          --      1,052
skew stage          --      55
grid ECO            59      --
final and GDS       72      105
==================  ======  ======

Detailed routing took 19.1 GB at the tile and 24.4 GB at the top; the top's
hold stage 27.2 GB.

Tile
----

=============================  ===============  ===============
setup at SS / hold at FF (ps)  ``r28``          ``r29``
=============================  ===============  ===============
after the tree and repair      -0.96 / +8.14    +15.48 / +7.05
global route, after repair     -24.26 / +5.43   -20.77 / +6.40
detailed route                 0 markers        0 markers
ECO stage, before              -2.12 / +3.97    -2.47 / +2.20
ECO stage, after round 1       +5.67 / +4.41    +5.72 / +2.18
=============================  ===============  ===============

The ECO round made 15 threshold swaps and routed 39 nets with 0 markers, with
the clock nets' rule dropped. The tile's synthesis gave 46,581 cells (46,195 in
``r27``), and its floorplan started at utilization 0.525 on the frozen
outline.

=====================================  ===================  ===================
figure, tile sign-off                  ``r28``              ``r29``
=====================================  ===================  ===================
cells synthesized (sign-off's count)   46,190               46,576
cell area                              7,250.8 um2          7,342.5 um2
wire length                            245,086 um           248,170 um
setup at SS                            +5.67 ps             +5.72 ps
hold                                   +4.42 ps             +2.18 ps at FF
IR drop, VDD / VSS                     0.422% / 0.442%      0.423% / 0.443%
power                                  61.51 mW             61.60 mW
mutants, all / control                 30 of 30, 20 of 20   30 of 30, 20 of 20
SLVT share (``check-targets``)         11.7%                9.6%
=====================================  ===================  ===================

The worst hold path is inside the correlator (``low_sum_i[24]`` to
``accumulator2_i[24]``, FF, ``func``).

Top
---

=============================  ===============  ===============
setup at SS / hold at FF (ps)  ``r28``          ``r29``
=============================  ===============  ===============
global route, after repair     -21.10 / +4.03   -44.75 / -2.04
ECO stage, before              -62.88 / -1.95   -53.99 / -16.39
ECO stage, after               -9.47 / +2.59    -5.93 / +2.06
hold stage, after              -3.28 / +5.53    +6.75 / +5.27
skew stage, after              +4.41 / +5.53    +6.75 / +5.27
=============================  ===============  ===============

The ECO stage left one miss of -5.93 ps at SS, on
``u_update_engine.u_mult_qi.g_row[1].g_column[1].partial[14]``, the same
multiplier group as in ``r28``. The hold stage's setup repair (10 ps asked,
threshold swaps, sizing, pin swaps and cloning) resized 39 cells and swapped
the pins of 4, its hold repair inserted 12 buffers, and the route of 119 nets
left 0 markers: setup +6.75 ps, hold +5.27 ps on the flow SDC. The skew stage
found no miss and swapped no buffer.

=====================================  ===================  ===================
figure, top sign-off                   ``r28``              ``r29``
=====================================  ===================  ===================
cells synthesized (sign-off's count)   54,770               54,770
cell area                              8,247.0 um2          8,201.9 um2
wire length                            541,816 um           541,600 um
setup at SS                            +4.41 ps             +6.75 ps
hold                                   +4.29 ps             +3.96 ps at FF
IR drop, VDD / VSS                     2.06% / 1.88%        2.06% / 1.88%
power                                  519.83 mW            520.31 mW
mutants, all / control                 29 of 30, 18 of 20   29 of 30, 18 of 20
SLVT share (``check-targets``)         10.5%                10.6%
=====================================  ===================  ===================

The surviving mutants are 0, 90 and 107, as in ``r28``; their proofs are in
``tests/proofs``.

Clock arrivals of the column-end and beam registers (``make top-arrivals``),
farthest register from the mean at SS / TT / FF:

=================  ========================  ========================
group              ``r28``                   ``r29``
=================  ========================  ========================
strips             8.2 / 8.9 / 11.2 ps       3.6 / 9.8 / 14.3 ps
beam outputs       2.3 / 4.0 / 7.6 ps        3.3 / 5.3 / 9.7 ps
=================  ========================  ========================

The north strips' clock groups hold 183 and 120 registers against the 104
bus registers of each south strip: spine registers that placement puts into
a strip's fence still take the strip's tree.

Own checks
----------

- ``make check-scan-top``: PASS, 12 chains with 60,795 flops and 24 lockup
  latches (663 s). ``check-scan-tile``, ``check-fourstate`` and
  ``check-floorplan`` passed.
- ``make flat-timing``: PASS, 1,092 figures at SS, TT and FF in ``func`` and
  ``shift``, none below 0. The least is inside each tile, the correlator path
  above at 3.0 to 3.1 ps of hold at FF; the least at a tile port is the setup
  of ``u_tile6``'s reset and scan inputs, +4.0 ps at SS.
- ``make check-targets``: every target passed (18 s).

Hand-off
--------

``make handoff HANDOFF_TILE_RUN=r29 HANDOFF_TOP_RUN=r29
HANDOFF_COMMIT=1c9fa19`` wrote ``handoff/`` from this run's build folder, with
``build/scan_top.log`` taken from the run's step log of ``make
check-scan-top`` without make's directory lines; ``make pictures`` drew the
layout pictures from the same databases.
