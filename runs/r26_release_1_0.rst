Release 1.0: make signoff from an empty build folder
====================================================

Run ``r26`` is the release run of ``8245209``: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean worktree of that commit, with an empty
build folder, on the 15-core, 48 GB build machine, nothing else running. It
made both levels from the committed files, ran ``signoff run --release`` at
each level, and the own checks, in one go.

Verdicts
--------

The two verdict lines, as printed::

    SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with ``signoff: 12 passed, 0 failed`` and exit 0.

Step times
----------

``build/signoff/steps.txt`` of the run, as written::

    passed 97 s: make top-synth NUM_CORES=2
    passed 58 s: make build/targets/workload.log
    passed 2616 s: make tile-gds tile-views NUM_CORES=12
    passed 996 s: signoff run signoff/dbf_tile.toml -j 3 --out build/signoff/dbf_tile --release
    passed 40 s: make check-scan-tile
    passed 6 s: make check-fourstate
    passed 2 s: make check-floorplan
    passed 4298 s: make top-gds top-arrivals NUM_CORES=12
    passed 788 s: make check-scan-top
    passed 998 s: make flat-timing
    passed 2678 s: signoff run signoff/dbf_top.toml -j 10 --out build/signoff/dbf_top --release
    passed 19 s: make check-targets
    total 9611 s

The whole run took 9,610 s (2.67 hours), inside the 5 hours asked. The
critical path is the tile's layout (2,616 s), the top's layout (4,298 s)
and the top's sign-off (2,678 s). The top's synthesis and the workload
bench ran beside the tile's layout, the tile's sign-off and its checks
beside the top's layout, and the top's scan check and flat timing beside
the top's sign-off. The earlier estimate of about 6.4 hours rested on the step
times of earlier runs; here the top's detailed routing took 1,490 s (3,532 s
in ``r25``) and the top's sign-off 2,678 s (5,121 s in ``r25``). The tile's
synthesis is inside its layout step and has no time of its own in the log
(``--``).

Stage times at 12 threads, in s:

==================  ======  ======
stage               tile    top
==================  ======  ======
synthesis           --      97
floorplan to place  272     537
tree                187     220
global route        202     170
detailed route      840     1,490
fill                56      151
ECO stage           755     355
grid ECO / hold     50      1,166
final, GDS          68      119
views / arrivals    87      86
==================  ======  ======

The top's hold-repair stage inserted one hold buffer here (none in
``r25``) and routed it, which took 1,166 s of the top's layout.

Repeatability
-------------

The tile repeats ``r21`` exactly: the four views have the digests of
``r21`` (``runs/r21_tile_rebudget.rst``), and every sign-off figure is the
same. The top repeats ``r25`` through global routing (after the tree -1.60
/ +4.16 ps, at global route -34.20 / +3.50 ps, setup at SS / hold at FF,
flow SDC, as in ``r25``) and differs from detailed routing on: before the
ECO stage -39.50 / -0.36 ps (``r25``: -39.23 / +0.64), after it +5.02 /
-8.25, and after the hold stage's one buffer +4.98 / +6.29. The cause of
the difference in detailed routing is not traced: ``r25`` was routed from
the placement of ``r22``, made by the flow of ``43727fa`` with the same
synthesis but for its source paths, and at the same thread count.

Figures against the README
--------------------------

Every figure of the README's table against this run (README figures from
``r21`` and ``r25``):

===========================================  ======================  ======================
figure                                       README                  ``r26``
===========================================  ======================  ======================
tile setup, SS                               +7.63 ps                +7.63 ps
tile hold, FF                                +3.01 ps                +3.01 ps
tile IR drop                                 0.442%                  0.442% (VSS; VDD 0.422%)
tile power                                   61.14 mW                61.14 mW
tile die area                                17,037.3 um2            17,037 um2
tile cells, sign-off's count                 45,906 synthesized      45,901
tile mutants                                 100%, control 90%       100%, control 95% (19 of 20)
top setup, SS                                +5.00 ps                +4.98 ps
top hold, FF / SS                            +1.13 / +3.58 ps        +1.99 / +3.38 ps
top worst hold path                          scan_in[8] to           the same
                                             west_south[103]/SI
top IR drop, VDD / VSS                       2.04% / 1.87%           2.04% / 1.87%
top power                                    516.51 mW               516.56 mW
top cell area                                not in the table        8,219.5 um2
top cells, sign-off's count                  54,368                  54,368
top mutants                                  29 of 30, 17 of 20      29 of 30, 17 of 20
top routing markers                          0                       0 (sign-off routing, drc)
strips, farthest register, SS / TT / FF      8.5 / 11.5 / 17.1 ps    8.6 / 11.4 / 17.0 ps
beam registers, SS / TT / FF                 2.6 / 6.6 / 10.0 ps     2.5 / 6.6 / 10.0 ps
transmit bus latency, west / east            10 / 10                 10 / 10
partial sum to beam                          6 cycles                6 cycles
channels between tiles                       5.96 to 6.01 um         5.964 to 6.012 um
bus pin alignment                            104 of 104, 0 um        104 of 104, 0 um
SLVT share, tile / top                       10.7% / 7.4%            10.7% / 7.5%
flat timing, 1,092 figures, worst            +4.2 ps                 +3.6 ps (u_tile7, elements, hold FF)
scan shift, top                              12 chains, 60,339       12 chains, 60,339 flops, 24 lockups
===========================================  ======================  ======================

The tile's mutant control figure differs from ``r21``'s: the release run
draws its own mutants, and 2 of its 20 control mutants were proved
equivalent and redrawn. The README now takes every top figure from this
run.

Hand-off
--------

``handoff/`` stays as generated from tile ``r21`` and top ``r25``, both
signed off. A hand-off from this run was generated (``make handoff
HANDOFF_TILE_RUN=r26 HANDOFF_TOP_RUN=r26 HANDOFF_COMMIT=8245209``, 14
files): its tile files differ from the committed ones only in the run named
in their header, and its top files (GDS digest, netlist, flat-timing table)
differ as the top's routing does. It was not committed, since the
integration notes quote ``r25``'s figures; ``make handoff-check`` on a build
of ``8245209`` therefore differs in the top's files.
