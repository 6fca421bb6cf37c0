Top, ECO stage with the longer hold walk
========================================

Run ``r20`` runs the top's ECO stage again on the routed and filled top of
``r18`` (``5_3_fill.odb``), with the ``eco.tcl`` of ``2ef86bc``, then the final
stage and the GDS (``NUM_CORES=4``), in a copy of the build folder so that the
full sign-off of ``r19`` could go on reading its own. No earlier stage ran
again.

Why
---

The one miss of ``r19`` was hold at FF on the steering RAM's ``ce_in``, by
1.4 ps (``runs/r19_top_swap_eco.rst``). The path runs from
``u_steer_ram.ram_ce`` (``SDFHx1``, LVT) through seven RVT hold buffers and
an RVT inverter. The stage's hold walk stopped after eight cells, one short
of the register, and every cell it passed was already at its slowest
threshold.

Change
------

``2ef86bc``: the hold walk goes up to 16 cells back and may end on the
launching register, where its outputs and its own data inputs keep 30 ps of
setup slack and its data inputs keep 5 ps of hold slack. A register swap
keeps its footprint and pins as any other threshold swap does.

Results
-------

The stage took 669 s. Up to the hold swaps it repeats ``r19`` exactly
(477 setup swaps in the same five passes).

=====================================  ===============  ===============
state (flow SDC, stage's extraction)   setup at SS      hold at FF
=====================================  ===============  ===============
before the ECO                         -56.5 ps         -19.9 ps
after the clock swaps                  -28.8 ps         -9.7 ps
after hold (151) and slew (1) swaps    +5.1 ps          -5.9 ps
final stage, extracted again           +5.14 ps         +2.17 ps
=====================================  ===============  ===============

- Hold swaps: 293 endpoints under 2 ps, 151 cells slowed in the first pass,
  10 of them registers (9 in ``r19``); the new one is ``u_steer_ram.ram_ce``,
  LVT to RVT. The second pass found 162 endpoints under 2 ps and no cell to
  slow. All 162 are element inputs of the tiles (``u_tile0`` 58, ``u_tile4``
  60, ``u_tile1`` 22, ``u_tile5`` 18, ``u_tile2`` and ``u_tile6`` 2 each);
  they keep positive hold slack.
- After the useful-skew and setup swaps the stage's ``report_worst_slack
  -max`` printed -1,640.9 ps, while every group's worst paths at both
  corners were at +5.14 ps or better; after the hold swaps it printed
  +5.14 ps again. ``r19`` printed the same figures at the same steps. The
  cause was not traced; the final stage, in a session of its own, and the
  sign-off both read +5.1 ps.

The clock arrivals at SS, TT and FF (``make top-arrivals``, new in
``445f800``), in ps, midway between early and late, with the farthest
register's distance from the mean of all 7,459 spine registers:

=================  =====  ===============  ===============  ===============
group              count  SS mean (off)    TT mean (off)    FF mean (off)
=================  =====  ===============  ===============  ===============
west_north strip   179    620.5 (6.9)      478.9 (6.6)      396.9 (10.0)
east_north strip   106    619.0 (6.3)      477.7 (9.0)      395.7 (12.2)
west_south strip   104    619.8 (3.4)      478.8 (5.7)      397.2 (8.3)
east_south strip   104    620.5 (3.4)      479.1 (4.8)      397.3 (8.2)
beam outputs       47     617.9 (1.0)      473.3 (10.0)     389.1 (15.6)
all registers      7,459  618.4 (76.8)     482.8 (47.2)     404.3 (35.8)
=================  =====  ===============  ===============  ===============

Sign-off
--------

``signoff run signoff/dbf_top.toml -j 12 --record`` on ``r20``'s database,
with nothing else running but a target check of 40 s (about 84 minutes;
``drc`` ends last, at 5,032 s), with the
pending row of the hold miss removed: **SIGNOFF PASS dbf_top**, 29 checks
passed, in ``func`` and ``shift`` at SS, TT and FF. Its figures are in
``runs/signoff.csv``. The run's summary lines (notes left out)::

    signoff 1.6d: dbf_top (block, asap7); logs in /var/cache/cayenne-dbf/build/signoff/dbf_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  bench        12 of 12 items passed, 121 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  coverage     6 of 6 items passed, 204 s
    PASS  gatesim      16 of 16 items passed, 483 s
    PASS  grid         7 of 7 items passed, 545 s
    PASS  placement    4 of 4 items passed, 728 s
    PASS  parasitics   3 of 3 items passed, 942 s
    PASS  electrical   13 of 13 items passed, 961 s
    PASS  slack        36 of 36 items passed, 972 s
    PASS  corners      11 of 11 items passed, 981 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1078 s
    PASS  macros       11 of 11 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 1697 s
    PASS  rtl          6 of 6 items passed, 1697 s
    PASS  lvs          7 of 7 items passed, 1824 s
    PASS  clocks       16 of 16 items passed, 2030 s
    PASS  exceptions   3 of 3 items passed, 2030 s
    PASS  constrained  19 of 19 items passed, 2031 s
    PASS  sdc          21 of 21 items passed, 2033 s
    PASS  routing      6 of 6 items passed, 2584 s
    PASS  drc          3 of 3 items passed, 5032 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  ==============================================================
check          result
=============  ==============================================================
slack          setup +5.1 ps at SS in both modes (``u_correction.rounded[51]``);
               hold +0.03 ps at FF, on an element input of ``u_tile4``
               (``elem_q[225]``), +8.5 ps at TT and +12.8 ps at SS
electrical     worst slew 316.4 ps at SS against 320 ps; worst load 20.7 fF
               against 23.04 fF
ir             2.04% on VDD (14.3 mV, in ``u_tile5``), 1.87% on VSS against
               2.5%
routing        0 opens, shorts and rule violations on 63,136 signal nets
drc            0 judged markers on 375 of the die's 1,872 windows; 356,464
               markers in the 17 rules that the tool does not judge
lvs            7 of 7
power          516.08 mW, each tile at the 61.05 mW of its own run
=============  ==============================================================

The hold margin at FF is no more than the rounding of the report: the
element inputs of ``u_tile0`` and ``u_tile4`` reach their tile with no cell
left to slow in the top (the ECO stage's second pass), and the flat timing of
``r19`` puts the same group at -3.1 ps inside the tiles. Both go to the
rebudget.

A first sign-off run on ``r20`` (``-j 6``, ``--out
build/signoff/dbf_top_r20``, beside the full run of ``r19`` and the scan
check) was stopped near the end of its ``drc``: its ``slack`` check failed
only because the pending row of the hold miss no longer had a miss under it,
and its ``routing`` check ended in an error when the kernel stopped one of
its OpenROAD processes for want of memory (11.9 GB resident, with the three
runs together). Alone on the machine the same check passed.

Own checks on ``r20``: ``make check-scan-top
SCAN_TOP_ODB=build/dbf_top_r20/6_final.odb`` passed (12 chains, 60,339
flops, 24 lockup latches, 1,175 s). ``make pictures`` redrew
``doc/images/dbf_top_routed.png`` from ``6_final.odb``; the file came out
the same as that of ``r19``. ``make check-targets`` passed every
target, with the top's IR-drop share read from the full run above. ``make
flat-timing`` (SS 495 s, FF 498 s, 6.2 GB each) gives the table of ``r19``
line for line but for the spine's hold, +2.2 ps instead of -1.4 ps; the
element inputs of ``u_tile0`` and ``u_tile4`` stay at -2.5 and -3.1 ps inside
the tiles (``doc/budget.rst``).

Release run
-----------

``signoff run signoff/dbf_top.toml -j 13 --release --out
build/signoff/top_release`` on the same database, on commit ``39232ce``
(about 85 minutes; ``drc`` ends last, at 5,094 s), passed with the same
figures; its ``record`` check matched all 22 figures of ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 5094 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
