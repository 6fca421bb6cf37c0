Runs
====

Every run that decided something, with its record. Timing is setup at SS
with the level's ``func`` constraints, 5% derates and 30 ps uncertainty,
ideal clocks before the clock tree. Hold is at the fast corner once a tree
exists. Area is the level's design area with macros.

=====  =====  ==================  =========  ==========  =========  ========  =====  ===========  =========  ===============================
run    level  stage reached       WNS (ps)   TNS (ps)    hold (ps)  overflow  DRC    area (um2)   commit     record
=====  =====  ==================  =========  ==========  =========  ========  =====  ===========  =========  ===============================
r01    tile   detailed placement  -138.2     -12,671     not run    not run   n/a    9,843        08544a9    r01_tile_first_placement.rst
r01b   tile   detailed placement  +0.8       0           not run    not run   n/a    9,717        cd6ba6c    r01_tile_first_placement.rst
r02    tile   detailed placement  -7.8       -31.3       not run    not run   n/a    9,343        aabdbc2    r02_tile_taps6_placement.rst
r03    top    detailed placement  -101.5     -3,638      not run    not run   n/a    148,253      df3ee9e    r03_top_first_placement.rst
r04    tile   routed, GDS         -9.5       -21.6       -17.1      0         0      9,763        d8e80a4    r04_tile_route.rst
r05    top    detailed placement  -49.8      -303        not run    not run   n/a    148,399      261fd6a    r05_top_placement.rst
r06    top    global route (cut)  -1,173.2   not split   -0.9       not done  n/a    not taken    40866fd    r06_top_cts_route.rst
r07    top    detailed placement  -59.5      -5,108      not run    not run   n/a    148,534      261fd6a    r07_top_booth.rst
r09    top    detailed placement  -45.8      -168        not run    not run   n/a    147,969      87edd31    r09_top_multiplier.rst
r08    tile   ECO route (cut)     -10.6      -15.8       +4.5       not run   121    not taken    e9d974a    r08_tile_eco.rst
r10    top    global route        -113.9     -5,389      -4.5       0         n/a    149,213      d54fb4f    r10_top_route.rst
r11    tile   routed (ECO cut)    -25.8      -95.5       +5.4       0         0      not taken    64d65d4    r11_tile_memory_grid.rst
r12    top    routed, GDS         -44.4      -2,565      -5.9       0         0      148,773      7e708df    r12_top_final_rtl.rst
r13    tile   routed, GDS         +4.6       0           +2.3       0         0      9,802        6309685    r13_tile_weight_copies.rst
r14    top    resize (stopped)    not taken  not taken   not run    not run   n/a    not taken    eb82cb1    this table
r15    top    DR pass 2 (cut)     -21.2      -1,783      +0.9       0         n/a    not taken    f83bebd    r15_top_grid_balance.rst
r16    tile   grid ECO, GDS       +4.6       0           +2.3       0         0      9,802        4fcba48    r16_tile_grid_eco.rst
r17    tile   rebuilt, GDS        +4.6       0           +2.3       0         0      9,802        9ef7fdc    r17_tile_rebuild.rst
r18    top    routed, GDS         +5.6       0           -6.6       0         0      148,266      9ef7fdc    r18_top_read_port.rst
r19    top    ECO again, GDS      met        0           -1.4       0         0      148,266      dbbd650    r19_top_swap_eco.rst
r20    top    ECO again, GDS      +5.1       0           +0.03      0         0      148,266      2ef86bc    r20_top_hold_walk.rst
r21    tile   rebudget, GDS       +7.6       0           +3.0       0         0      9,825        43727fa    r21_tile_rebudget.rst
r22    top    rebudget, GDS       +5.7       0           -2.5       0         0      148,232      43727fa    r22_top_rebudget.rst
r23    top    hold stage (cut)    +5.7       0           not taken  0         64     not taken    3fadf27    r22_top_rebudget.rst
r24    top    hold stage, routed  +5.7       0           +5.0       0         0      not taken    fd7fb67    r24_top_hold_route.rst
r25    top    tree again, GDS     +5.0       0           +1.1       0         0      not taken    f473376    r25_top_tile_tree.rst
r26    tile   release, GDS        +7.6       0           +3.0       0         0      not taken    8245209    r26_release_1_0.rst
r26    top    release, GDS        +5.0       0           +2.0       0         0      not taken    8245209    r26_release_1_0.rst
r27    tile   sign-off FAIL, GDS  +0.3       0           +1.2       0         0      9,846        bb747d1    r27_rtl_change_first.rst
r27    top    tree stage (stop)   not taken  not taken   not run    not run   n/a    not taken    bb747d1    r27_rtl_change_first.rst
r28    tile   mended RTL, GDS     +5.7       0           +4.4       0         0      9,837        e3572b7    r28_rtl_change.rst
r28    top    mended RTL, GDS     +4.4       0           +4.3       0         0      not taken    9fa75bc    r28_rtl_change.rst
r29a   tile   ECO stage (stop)    +5.7       0           +2.2       0         139    not taken    abab95f    r29_release_run.rst
r29    tile   release run, GDS    +5.7       0           +2.2       0         0      10,000       1c9fa19    r29_release_run.rst
r29    top    release run, GDS    +6.8       0           +4.0       0         0      148,218      1c9fa19    r29_release_run.rst
r30    tile   release run, GDS    +5.7       0           +2.2       0         0      10,000       a7058f4    r30_array_test.rst
r30    top    release run, GDS    +6.8       0           +4.0       0         0      148,218      a7058f4    r30_array_test.rst
=====  =====  ==================  =========  ==========  =========  ========  =====  ===========  =========  ===============================

The ``r03`` WNS is the ``clk`` group's, and its TNS is over all groups,
including a 3.1 ns miss on the ``presetn`` bound, a constraint fault that
the next commit fixed. The ``r04`` figures are sign-off's, on extracted parasitics, with hold at FF.
The ``r08`` figures are the ECO stage's own extraction after its first round,
before its 121 routing markers were cleared; the run was stopped. From ``r10``
on, top figures after the tree use the flow SDC. ``r10`` ran the RTL of
``21c769f`` and its detailed routing was stopped in the first pass. The
``r11`` figures are sign-off's on the routed tile before its ECO round, which
was stopped. The ``r12`` placement figures (-14.3 ps, TNS -58.9 ps) use the
``func`` SDC with ideal clocks; at global route it read -21.7 ps and -8.3 ps
of hold, and the row gives sign-off's figures on the routed top. The ``r13``
figures are sign-off's. ``r14`` rebuilt the top on the views of ``r13`` and
stopped at detailed placement, where the port-buffer check found the
``scan_en`` port net driving three buffers that timing-driven global
placement had kept and ``buffer_ports`` then passed over. The ``r16``
figures are sign-off's, on the routed tile of ``r13`` with the grid ECO.
The ``r15`` figures are the global-route estimates after hold repair; its
detailed routing was cut by a stop of the build machine. ``r17`` rebuilt the tile of ``r16`` in an empty build folder at the same
thread counts, with the same figures at every stage and at sign-off. The ``r18`` figures are a partial sign-off run's, on a database in which the
ECO stage had left 179 nets without detailed wires. The ``r19`` figures are a partial sign-off run's on the routed top of ``r18``
with the ECO stage of ``dbbd650``; its later full run gave SIGNOFF OPEN with
only that hold miss. The ``r20`` figures are its full sign-off run's
(SIGNOFF PASS), on the routed top of ``r18`` with the ECO stage of ``2ef86bc``. The ``r21`` figures are sign-off's. The ``r22`` figures are a sign-off run's that was stopped after its slack check failed on hold (``runs/r22_top_rebudget.rst``). ``r23`` and ``r24`` ran the hold stage on ``r22``'s database; their figures are the stage's own extraction with the flow SDC, and ``r24``'s database was not saved. The ``r25`` figures are its sign-off run's (SIGNOFF PASS). The ``r26`` figures are the release run's sign-off at both levels (``make signoff`` from an empty build folder, SIGNOFF PASS with ``--release``). The ``r27`` tile figures are its sign-off's, which failed on the die goal and the record. The ``r28`` tile figures are its release sign-off's (SIGNOFF PASS); the ``r28`` top figures are its release sign-off's (SIGNOFF PASS), after the skew ECO stage. The ``r29a`` tile figures are its ECO stage's own, which stopped on 139 routing markers. The ``r29`` figures are the release run's sign-off at both levels (``make signoff`` from an empty build folder, SIGNOFF PASS with ``--release``). The ``r30`` figures are its release run's sign-off at both levels, on the bench with the top test ``array``; RTL, constraints and flow are those of ``r29``, and every figure came out the same. Runs ``r01`` and ``r01b`` are at ``TAPS = 8``, the others at ``TAPS = 6``.
