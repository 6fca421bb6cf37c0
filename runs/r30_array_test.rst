Run r30: make signoff from an empty build folder with the top test array
=======================================================================

Run ``r30`` is ``make signoff SIGNOFF_FLAGS=--release`` in a clean worktree of
``a7058f4`` with an empty build folder, on the 15-core, 48 GB build machine,
nothing else running, layouts at 12 threads. ``a7058f4`` differs from
``1c9fa19`` (run ``r29``) only in the top bench: the test ``array``, its
program and beams in ``tests/cases`` and their generator, and its entry in the
bench list of ``designs/dbf_top.json``. RTL, constraints and flow are those of
``r29``.

Verdicts
--------

The two verdict lines, as printed::

    SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with ``signoff: 12 passed, 0 failed`` and exit 0. The
record check passed at both levels against ``runs/signoff.csv`` as it stood
(the figures of ``r28``), so the file was not renewed.

The top's ``bench`` check ran the nine runs of the bench list, and ``gatesim``
ran all nine on the synthesized and on the final netlist (18 items, all
passed), ``array`` among them. ``mutants`` gave 29 of 30 and 18 of 20, with
survivors 0, 90 and 107, as in ``r29``; their proofs are in ``tests/proofs``.

Step times
----------

``build/signoff/steps.txt`` of the run, as written::

    passed 97 s: make top-synth NUM_CORES=2
    passed 72 s: make build/targets/workload.log
    passed 2863 s: make tile-gds tile-views NUM_CORES=12
    passed 933 s: signoff run signoff/dbf_tile.toml -j 3 --out build/signoff/dbf_tile --release
    passed 53 s: make check-scan-tile
    passed 6 s: make check-fourstate
    passed 3 s: make check-floorplan
    passed 4364 s: make top-gds top-arrivals NUM_CORES=12
    passed 916 s: make check-scan-top
    passed 1145 s: make flat-timing
    passed 2971 s: signoff run signoff/dbf_top.toml -j 10 --out build/signoff/dbf_top --release
    passed 22 s: make check-targets
    total 10220 s

The whole run took 10,220 s (2.84 hours), within the 5 hours asked. The top's
sign-off took 676 s more than in ``r29``, its ``drc`` check alone 2,957 s.
Detailed routing took 18.8 GB at the tile and 24.6 GB at the top, and the
top's hold stage 27.5 GB, the peak of the run.

Layout
------

Both levels came out with the figures of ``r29`` at every stage whose log
prints one:

- Tile ECO stage: -2.47 / +2.20 ps before, 39 nets routed again with the
  rule dropped from 41 routed clock nets, +5.72 / +2.18 ps after (setup at SS
  / hold at FF).
- Top ECO stage: -5.93 ps of setup left; hold stage: 39 cells resized, pins
  of 4 swapped, 12 hold buffers, 119 nets routed again, +6.75 / +5.27 ps on
  the flow SDC; skew stage: no buffer swapped.
- The netlists handed over (``dbf_tile.v``, ``dbf_top.v``) have the digests of
  ``r29``'s, and so do the tile's LEF and Liberty models before their first
  line. The GDS files and the SPEF files differ in their digests; the
  figures read from them do not.

=====================================  ===================  ===================
figure, sign-off                       tile ``r30``         top ``r30``
=====================================  ===================  ===================
cells synthesized (sign-off's count)   46,576               54,770
cell area                              7,342.5 um2          8,201.9 um2
wire length                            248,170 um           541,600 um
setup at SS                            +5.72 ps             +6.75 ps
hold at FF                             +2.18 ps             +3.96 ps
power                                  61.60 mW             520.31 mW
=====================================  ===================  ===================

Own checks
----------

- ``make check-scan-top``: PASS, 12 chains with 60,795 flops and 24 lockup
  latches (916 s). ``check-scan-tile``, ``check-fourstate`` and
  ``check-floorplan`` passed.
- ``make flat-timing``: PASS, 1,092 figures at SS, TT and FF in ``func`` and
  ``shift``, none below 0, worst +3.0 ps (hold inside each tile's correlator
  at FF), as in ``r29``.
- Clock arrivals (``make top-arrivals``): strips 3.6 / 9.8 / 14.3 ps and beam
  outputs 3.3 / 5.3 / 9.7 ps at SS / TT / FF, as in ``r29``.
- ``make check-targets``: every target passed.

Hand-off
--------

``make handoff-check`` on this run's build folder, with the hand-off of
``r29`` committed, failed as it should: the top's sign-off report judged a
``designs/dbf_top.json`` other than the one at ``1c9fa19``. ``make handoff
HANDOFF_TILE_RUN=r30 HANDOFF_TOP_RUN=r30 HANDOFF_COMMIT=a7058f4`` then wrote
``handoff/`` from this run, with ``build/scan_top.log`` taken from the run's
step log of ``make check-scan-top`` without make's directory lines. Apart
from run names, commits and digests of the files whose headers carry them,
and the SPEF digests in the flat-timing table, every handed-over file has the
content of ``r29``'s.
