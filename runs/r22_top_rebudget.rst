Top, rebuilt on the rebudgeted tile
===================================

Run ``r22`` rebuilds the top from synthesis on the views of the tile ``r21``
and the constraint set of ``04c152a``, as the second step of ``make signoff``
(``make top-gds top-arrivals NUM_CORES=12``, ``scripts/signoff_all.sh`` of
``43727fa`` in a clean checkout of that commit). It is the reference run at
12 threads.

Why
---

The rebudget changed the top's ``func`` SDC (setup false through the lockup
latches in ``func``) and the tile's views (the element inputs' hold delay
now inside the tile). Every top stage from synthesis reads the SDCs, and
every stage from the floorplan reads the tile's views. Synthesis ran again
and gave the netlist of ``r20`` but for its source paths.

Results
-------

Setup at SS and hold at FF, flow SDC, in ps:

===================================  ================  ================
state                                ``r20``           ``r22``
===================================  ================  ================
after resize (setup)                 +0.13             +0.01
after the tree and repair            -0.43 / +3.55     -0.22 / +1.63
global route, after repair           -35.44 / -1.96    -39.21 / +2.40
ECO stage, before                    -56.5 / -19.9     -57.6 / -9.4
ECO stage, after the clock swaps     -28.8 / -9.7      -30.3 / -13.9
ECO stage, after all swaps           +5.1 / -5.9       +5.65 / -2.74
final stage, extracted again         +5.14 / +2.17     +5.65 / -6.35
===================================  ================  ================

The stage's threshold swaps: 112 clock buffers, 90 for useful skew, 2,043
cells for setup (920 endpoints under 5 ps in the first pass, against 121 in
``r20``), 7 for hold, 1 for slew. The stage's own worst slack now comes from
the paths (``8b7317a``), and no longer reads -1,640.9 ps.

Two hold misses are left at the final stage:

- **Row 1 tiles clocked late.** After routing, the branch to row 1 (``u_tile1``
  and ``u_tile5``) delivered the clock 41 ps after the register mean at SS,
  against 20 ps in ``r20``. Its three branch buffers are already SLVT, and the
  ECO stage's balance passes recovered 21 ps and stopped. The tiles' registers
  in row 1 then sit about 20 ps after the spine's mean at FF (421.6 and
  422.7 ps against 398.9), which uses the element inputs' 20 ps of tile-side
  hold. ``u_tile5/elem_valid[2]`` misses by 6.35 ps, ``u_tile1/elem_valid[2]``
  by 5.15 ps and ``u_tile5/elem_valid[1]`` by 3.76 ps. The path is the port
  buffer alone (BUFx2, RVT), with no cell that a threshold swap could slow.
- **Scan input at SS.** ``scan_in[8]`` to ``west_south[103]``'s SI misses by
  3.47 ps at SS: the strip's branch holds six RVT delay buffers, whose 5%
  early and late derates open 30 ps between launch and capture clocks. The
  path already holds a hold buffer at RVT.

Both are fixed in the implementation, not the budget: the new stage
``5_5_hold_eco`` (``flow/dbf_top/hold_eco.tcl``) inserts delay cells with
``repair_timing -hold`` on the routed database, legalizes only the new
cells and routes the touched nets again (run ``r23``).

Stage times at 12 threads: synthesis 225 s, global placement 932 s, the tree
534 s, global route 389 s, detailed route 3,758 s (24.6 GB), fill 298 s, the
ECO stage 725 s, final 177 s, GDS 52 s, arrivals 168 s; 7,834 s in all.

Sign-off
--------

``signoff run signoff/dbf_top.toml -j 10 --out build/signoff/dbf_top
--record`` ran beside the top's scan check and flat timing. It was stopped
after 2,490 s, once its slack check had failed on hold and 24 other checks
had passed (lock, size, design, bench, structure, coverage, crossings,
equiv, placement, gatesim, grid, parasitics, electrical, corners, macros,
mutants, power, ir, lvs, clocks, exceptions, constrained, rtl, sdc), so
that the hold-repair stage could run. Routing and drc were not reached, and
nothing was recorded::

    FAIL  slack        30 of 36 items passed, 1111 s
        fail hold/func/SS: -0.001714 ns (at least 0), scan_in[8] to west_south[103]$_DFF_P_/SI; 1 of 17912 endpoints miss
        fail hold/func/FF: -0.002543 ns (at least 0), elem_valid[22] to u_tile5/elem_valid[2]; 2 of 17912 endpoints miss
        fail hold/shift/SS, TT and FF: as in func

Setup passed at every corner. The bench's logs print the figures of the new
goals: ``psum_beam_latency_cycles 6`` in all eight runs and
``tx_west_latency_cycles 10`` and ``tx_east_latency_cycles 10`` in the
workload run. The goals check itself was not reached.

Hold-repair run ``r23``
-----------------------

``make top-gds top-arrivals TOP_BUILD=build/dbf_top_r23`` on a copy of this
run's folder ran only the new stage and those after it. ``repair_timing
-hold`` found 35 endpoints and inserted 35 delay cells (70 nets to route
again). The first try (4 threads) was killed by the kernel at 23.4 GB beside
this run's sign-off and two flat-timing sessions. The second (12 threads)
stopped in its detailed routing's second iteration on DRT-1231 at
``u_bridge_clk.command_address[9]``'s SI, a net the repair had not touched;
the stage took that net's wires off and routed again, which then stayed at
64 markers through 13 stubborn-tiles iterations, and the run was stopped
after 4,752 s. All 64 are M1 and M2 spacing to the supply rails, spread over
the strips and the spine::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_clkroot_row0_out
        bbox = (185.5620, 416.8530) - (185.5980, 416.8710) on Layer M1

Every marker lies on a clock root net, whose double-spacing routing rule the
stage's route judged again (``runs/r24_top_hold_route.rst``).
