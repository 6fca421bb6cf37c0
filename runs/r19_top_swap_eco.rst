Top, ECO stage with its own threshold swaps
===========================================

Run ``r19`` runs the top's ECO stage again on the routed and filled top of
``r18`` (``5_3_fill.odb``), with the ``eco.tcl`` of ``dbbd650``, then the final
stage and the GDS (``make top-gds NUM_CORES=8``). No earlier stage ran again.

Why
---

The ECO stage of ``r18`` let ``repair_timing`` make its setup swaps inside
the router's incremental mode, and closing that mode dropped the detailed
wires of 179 nets (``runs/r18_top_read_port.rst``). Two tries on the way to
this run showed:

- without the incremental mode, ``repair_timing -sequence vt_swap`` stopped
  on signal 11 in the router's database callback
  (``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``);
- with the mode opened and never closed, repair ran, but the stage's new
  check found nets without wires before saving (``design_is_routed``), and
  stopped.

Change
------

The stage makes every setup, hold and slew change itself, one threshold step
of a cell at a time with ``swapMaster``, and never starts the router:

- setup: each register or macro input under 5 ps of setup slack is followed
  back through the input with the worst setup slack; every cell on the way
  that can get faster does, where its outputs keep 10 ps of hold slack;
- hold: each such input under 2 ps of hold slack is followed back through
  the input with the worst hold slack, past cells already at their slowest;
  the first cell that can get slower does, where its outputs keep 30 ps of
  setup slack;
- slew: the driver of a net over the limit gets one step faster, where its
  outputs keep 10 ps of hold slack;
- before saving, ``design_is_routed`` must find every net with its wires.

Results
-------

The stage took 599 s. Up to the useful-skew swaps it repeats ``r18``.

=====================================  ===============  ===============
state (flow SDC, stage's extraction)   setup at SS      hold at FF
=====================================  ===============  ===============
before the ECO                         -56.5 ps         -19.9 ps
after the clock swaps                  -28.8 ps         -9.7 ps
after setup swaps (477 cells)          no input < 5 ps  -7.8 ps
after hold (150) and slew (1) swaps    +5.1 ps          -5.9 ps
final stage, extracted again           +5.14 ps         -1.39 ps
=====================================  ===============  ===============

- Setup swaps: 121, 9, 4, 1 and 0 endpoints under 5 ps in five passes
  (421, 35, 17, 4 cells).
- Hold swaps: 293 endpoints under 2 ps; 150 cells slowed in the first pass.
  For 166 endpoints no cell could be slowed: element inputs of ``u_tile0``,
  ``u_tile1``, ``u_tile4`` and ``u_tile5``, whose paths from the port run
  through cells already at R or with too little setup slack.
- The one slew miss, the net of ``_78097_``, is gone from the final report.
- The stage's own figures after swaps estimate the swapped cells on the
  extraction made before them; the final stage extracts again.

Sign-off
--------

``signoff run signoff/dbf_top.toml -j 12 --only
slack,electrical,parasitics,routing,placement,structure --out
build/signoff/top_partial_r19``:

=============  ==============================================================
check          result
=============  ==============================================================
slack          setup met at every corner in both modes (+5.1 ps at SS in
               ``func``); hold -1.4 ps at FF
               on 1 of 17,912 endpoints, ``u_steer_ram.ram_ce`` to the RAM's
               ``ce_in``, in ``func`` and ``shift``
electrical     met; it failed only on its pending row, which left
               ``signoff/pending``
parasitics     met at SS, TT and FF
placement      met
structure      met
routing        met (1,060 s)
=============  ==============================================================

Own checks on ``r19``: ``make check-targets`` passed every target (channels
5.96 to 6.01 um, SLVT share 7.3% of the top's cells), with the top's IR-drop
share read from the partial sign-off run of ``r18``. ``make pictures`` drew
``doc/images/dbf_top_routed.png`` from ``6_final.odb``. The scan shift ran
on ``r18``'s database (12 chains, 60,339 flops, 24 lockup latches); the
swaps of ``r19`` change no connection.

Full sign-off
-------------

``signoff run signoff/dbf_top.toml -j 8 --record`` on the same database, beside
the ECO stage and the sign-off of ``r20`` (6,353 s, ``drc`` the last to end):
**SIGNOFF OPEN dbf_top**, 28 checks passed, only ``slack`` open, on its
pending row (hold -1.4 ps at FF on the steering RAM's ``ce_in``, as above).
Among the checks that had not run on ``r19`` before: ``lvs`` (7 of 7),
``ir`` (2 of 2), ``equiv`` (6 of 6, with ``scan_en`` and ``test_mode`` at
0), ``gatesim`` (16 of 16), ``power`` (516.08 mW), ``drc`` (3 of 3, on 375
of the die's 1,872 windows; 356,464 markers in the 17 rules that the tool
does not judge) and ``levels`` passed. Its figures went to
``runs/signoff.csv`` and were replaced by those of ``r20``.
