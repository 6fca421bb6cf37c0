Top, the tile pins balanced as built
====================================

Run ``r25`` rebuilds the top from the tree stage (``4_1_cts``) on the
placed database of ``r22``, with the tree stage of ``f473376``, at 12
threads (``make top-gds top-arrivals NUM_CORES=12`` in a worktree of that
commit). Synthesis, floorplan and placement are ``r22``'s, whose keys the
change does not touch. The tile views are ``r21``'s.

Cause
-----

In ``r22`` the routed tree reached tiles 1 and 5 (row 1) 24 ps after the
other six at SS, and their registers about 20 ps after the spine's mean at
FF, which took the element inputs' tile-side hold (``runs/r22_top_rebudget.rst``).
Arrivals read on ``r22``'s routed database (``5_4_eco`` with its extraction,
SS) show where:

==============================  ============  ==========
pin                             estimate      routed
                                (tree stage)
==============================  ============  ==========
``clkbranch_row0_3/A``          375.0         301.6
``clkbranch_row1_3/A``          358.5         300.2
``clkbranch_row2_3/A``          384.0         301.3
``clkbranch_row3_3/A``          385.8         300.3
``clktile_u_tile0/A``           407.9         324.3
``clktile_u_tile1/A``           412.5         348.1
==============================  ============  ==========

The six branches have equal lengths and buffers by construction, and once
routed they are within 1.4 ps of each other at their last buffer. The
placement estimate, which the tree stage balances on, spread them by 27 ps
and put row 1 early, so the stage gave each of tiles 1 and 5 a BUFx4 delay
buffer of 24 ps. Routed, that buffer alone made row 1 late. The tree stage
now gives the eight tile pins one common count of delay buffers, from their
mean (none in this run).

Results
-------

Setup at SS and hold at FF, flow SDC, in ps:

===================================  ================  ================
state                                ``r22``           ``r25``
===================================  ================  ================
after the tree and repair            -0.22 / +1.63     -1.60 / +4.16
global route, after repair           -39.21 / +2.40    -34.20 / +3.50
ECO stage, before                    -57.6 / -9.4      -39.23 / +0.64
ECO stage, after the clock swaps     -30.3 / -13.9     -30.75 / -9.71
ECO stage, after all swaps           +5.65 / -2.74     +5.00 / +1.46
hold stage (``5_5``), extracted      not run           +5.00 / +5.33
final stage, extracted again         +5.65 / -6.35     +5.00 / +5.33
===================================  ================  ================

Routed and extracted, before the ECO stage, the eight tile pins lay within
9.1 ps of each other at SS (348.3 to 357.4 ps), against 43.7 ps in ``r22``.
After the ECO stage's swaps they lie within 2.8 ps (341.5 to 344.3 ps at SS,
239.6 to 245.0 ps at FF). The tiles' registers follow at 589.3 to 592.1 ps
at SS and 393.4 to 398.8 ps at FF, against a mean of 594.7 and 391.4 ps over
the spine's registers. The ECO stage swapped 131 clock buffers, 80 for useful
skew and 1,673 cells for setup, 1 for hold and 1 for slew. The hold stage
found no hold miss (``RSZ-0033``) and routed nothing.

Stage times at 12 threads: the tree 520 s, global route 339 s, detailed
route 3,532 s (24.6 GB, 0 markers), fill 263 s, the ECO stage 574 s, the
hold stage 513 s, final 193 s, GDS 48 s, arrivals 166 s; 6,148 s from the
tree on.

Sign-off
--------

``signoff run signoff/dbf_top.toml -j 10 --out build/signoff/dbf_top
--record`` in the same worktree, beside ``make check-scan-top`` and then
``make flat-timing``, took 5,121 s (``drc`` ends last)::

    PASS  slack        36 of 36 items passed, 851 s
    PASS  ir           2 of 2 items passed, 1634 s
    PASS  lvs          7 of 7 items passed, 1808 s
    PASS  routing      6 of 6 items passed, 2589 s
    PASS  drc          3 of 3 items passed, 5121 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========  ==========
figure                 ``r20``     ``r25``
=====================  ==========  ==========
setup, SS (ps)         +5.14       +5.00
hold, SS (ps)          +12.83      +3.58
hold, FF (ps)          +0.03       +1.13
power, TT (mW)         516.08      516.51
IR drop, VDD (%)       2.04        2.04
=====================  ==========  ==========

The worst hold at every corner is now the strip's scan input
(``scan_in[8]`` to ``west_south[103]``'s SI, the second miss of ``r22``):
+3.58 ps at SS and +1.13 ps at FF, in both modes. The element inputs are
no longer among the worst. The goals check read the new bench
figures: transmit-bus latency 10 cycles in both columns, psum-to-beam
latency 6 cycles. ``make check-scan-top`` shifted every chain of the ``r25``
database with no mismatch (12 chains, 60,339 flops, 1,009 s), and ``make
flat-timing`` on ``r25`` with ``r21`` found all 1,092 figures at least 0
(``doc/budget.rst``, After). ``make check-targets`` passed every target.
