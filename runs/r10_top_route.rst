Top, back end on the routed tile's views
========================================

Run ``r10`` takes the top's RTL of commit ``21c769f`` from synthesis
through our stages with the routed tile's views
(``build/dbf_tile/abstract``, manifest ``routed.sha256``). Every stage ran
with ``NUM_CORES=6`` in ``build/dbf_top``.

Faults of r06
-------------

- ``top.mk`` no longer writes a trial abstract. ``make top-views`` checks
  the routed views against their manifest and copies them to
  ``build/dbf_top/tile``, which every stage reads. Synthesis reads a stub of
  the tile's ports written from the LEF, so a new Liberty view reruns the
  stages from the floorplan on, but not synthesis. The tile's files are named
  by absolute path, so make never starts the tile's own stages from the top.
- The flow SDC bounds ``scan_en`` to the ``pclk`` flops at ten ``clk``
  periods with its own ``set_max_delay``, which is more specific than the
  ``clk`` to ``pclk`` bound. The ``func`` and ``shift`` SDCs are unchanged,
  since both hold ``scan_en`` by case analysis. After the tree the worst path
  under a ``set_max_delay`` has +581.0 ps (into ``u_bridge_clk``), where r06
  had -480.4 ps on the SE pins.
- Every port except the clocks has a buffer beside its pin (1,378, at most
  2.4 um away). A port column of 70 sites between each outer die edge and
  its tiles holds the element ports' buffers, which widens the die from
  378.216 to 385.776 um. The nets between ports and buffers are kept out of
  repair, and the buffers are placed FIRM.
- The tile pins are balanced to the register target less the tile's own
  insertion (271.9 ps at SS, 167.8 ps at FF), from the routed view's
  Liberty. The 10 fF copy of the model is gone.
- The strips' regions now own groups, which is what the legalizer obeys.
  Global placement diverges with the groups (``GPL-0307``, overflow stuck at
  1.8 in the four strips), so they are made after it. The spine cells that
  global placement leaves in a strip join its fence at legalization, 1,038
  of them, nearly all in the north strips beside the crowded north end of
  the spine. From then on a cell is placed in a strip only as a member.
- Global routing without the 174 um hold buffers of r06 converges at once
  (see below).

Placement
---------

The port buffers come from ``buffer_ports`` (1,075 inputs, 301 outputs). At
SS with the ``func`` SDC and ideal clocks::

    setup WNS -80.8 ps, TNS -678.5 ps, target WNS >= -47.0 ps: missed
      clk            WNS     -80.8 ps at scan_out[7]

The worst path is the tile chain output ``u_tile4/scan_out[3]`` to the
``scan_out[7]`` pin on the south edge, 400 um away. With ideal clocks the
tile view's clock-to-output already holds the tile's insertion, so tile
outputs look 272 ps late until the tree is built. The spine's worst are the
update engine's and the correction filter's multipliers (-61.5 and -44.8 ps).
``3_3_resize`` and ``3_4_detail_place`` ran a second time after
``setup.tcl`` changed, and the report on the second database gave the same
figures. The strips after legalization:

===========  =======  =========
strip        members  registers
===========  =======  =========
west south   318      104
west north   1,182    197
east south   322      104
east north   468      132
===========  =======  =========

Clock tree
----------

The trunk, branches and taps are those of r06. Balancing aimed the register
groups at 612.3 ps at SS (the latest tile pin, 340.4 ps, plus the tile's
271.9 ps) and the tile pins at 340.4 ps. The tile pins hang right on their
taps, so all of the delay went into the register groups, six to eight
``BUFx4`` ahead of each root in the first round and one more for each north
strip in the second::

    balance target: registers 612.3 ps, tile pins 340.4 ps
    balance round 1: clkroot_row0      mean  453.3 ps,  159.0 ps early
    balance round 1: clkroot_north_end mean  409.0 ps,  203.3 ps early
    balance round 1: clktile_u_tile4   mean  340.4 ps,   -0.0 ps early

Arrivals midway between early and late, in ps, after repair in
``4_1_cts`` (placement parasitics, clock wires as M5) and after hold repair
in ``5_1_global_route`` (global-route parasitics). A tile's registers are its
pin plus 271.9 ps at SS and 167.8 ps at FF. The offset is a group's largest
distance from the mean of all ``clk`` registers.

================  =====  ==========  ==========  ==========  ==========
group             count  SS, tree    FF, tree    SS, route   FF, route
================  =====  ==========  ==========  ==========  ==========
west north strip  197    618.1 (16)  390.3 (6)   622.4 (28)  392.1 (16)
east north strip  132    617.8 (17)  390.3 (7)   620.9 (29)  391.5 (19)
west south strip  104    600.8 (6)   389.8 (3)   596.3 (5)   384.1 (6)
east south strip  104    600.5 (7)   389.2 (3)   594.5 (7)   382.6 (4)
beam outputs      47     606.2 (1)   377.9 (10)  606.9 (9)   376.6 (4)
all registers     7,119  605.9 (61)  387.5 (26)  599.5 (65)  380.2 (30)
================  =====  ==========  ==========  ==========  ==========

=========  ==================  ==================  ==================  ==================
tile pin   SS, tree            FF, tree            SS, route           FF, route
=========  ==================  ==================  ==================  ==================
u_tile0    335.4, regs 607.3   229.5, regs 397.3   330.1, regs 602.0   224.8, regs 392.6
u_tile1    332.7, regs 604.6   230.4, regs 398.1   316.1, regs 588.0   215.4, regs 383.2
u_tile2    330.1, regs 602.0   227.9, regs 395.7   307.9, regs 579.8   207.6, regs 375.4
u_tile3    332.1, regs 604.0   229.2, regs 397.0   323.5, regs 595.4   222.3, regs 390.1
u_tile4    337.7, regs 609.6   231.9, regs 399.7   329.9, regs 601.9   224.1, regs 391.9
u_tile5    335.2, regs 607.1   233.0, regs 400.8   316.0, regs 587.9   214.7, regs 382.5
u_tile6    330.5, regs 602.4   228.3, regs 396.1   308.0, regs 579.9   207.7, regs 375.5
u_tile7    332.0, regs 603.9   229.1, regs 396.9   321.1, regs 593.1   219.2, regs 387.0
=========  ==================  ==================  ==================  ==================

After the tree the tiles' registers are within 4 ps of the spine's mean at
SS and 8 to 13 ps late at FF, because the top's tree shrinks a little less
from SS to FF (to 0.64) than the tile's own tree does (to 0.62). On the global
routes the tiles of rows 1 and 2 come out 12 to 20 ps early at SS. The north
strips end up 28 ps after the mean at SS, the largest offset among the
registers on port paths.

Timing
------

All figures are with ``constraints/dbf_top_flow.sdc`` in both scenes,
setup at SS and hold at FF, except the placement column, which is the
``func`` SDC with ideal clocks.

=====================  ==========  ==========  ===========  ============  ==============
figure                 placement   tree        CTS repair   global route  GR hold repair
=====================  ==========  ==========  ===========  ============  ==============
setup WNS (ps)         -80.8       -112.9      -95.6        -112.6        -113.9
setup TNS (ps)         -678        -47,461     -1,542       -4,138        -5,389
hold WNS (ps)          not timed   -56.2       +4.0         -18.0         -4.5
=====================  ==========  ==========  ===========  ============  ==============

In r06 the same stages gave -480.4 ps after the tree and -1,173.2 ps after
hold repair, with -0.9 ps of hold at FF.

After the tree 1,497 endpoints missed setup. Sorted by unit, 853 were inside
the correction filter, 463 from top-level registers into it, 77 inside the
update engine and 7 at tile outputs. The worst spine paths run between row
groups, so only the trunk and hub are shared. The launch from row 2 arrives
644 ps late-derated and the capture in row 1 at 562 ps early-derated, and
CRPR gives back 22 ps::

    u_correction.multiply_a_i[16]  ->  u_correction.u_mult_first.partial_hh[24]
      -97.50   slack (VIOLATED)

Repair then took two steps. ``repair_design -max_wire_length 150`` put 450
repeaters on 239 long nets, among them the tile chains' scan outputs, which
run 400 um from the north tiles to the ``scan_out`` pins on the south edge
(``scan_out[7]`` was -112.9 ps on a single 247 ps wire stage). Setup repair
by Vt, size and pin swaps then resized 2,724 cells::

    0*    |  0 |    0 | 0 | 0 |   0 | +0.0% | -109.891 | -35974.1 | -47470.9 | 1496 | u_update_engine.u_mult_ii.product[31]
    final |  0 | 2724 | 0 | 0 | 396 | +0.0% |  -98.985 | -25616.3 |  -1685.0 |   51 | u_update_engine.u_mult_ii.product[31]
    [INFO RSZ-0032] Inserted 2491 hold buffers.

What is left is the update engine's 16x16 product (-95.6 ps) and the
correction filter's partial products (-86.0 ps), both logic depth. Hold
failed at first on the reset synchronizer and the transmit-bus inputs, whose
budget starts at the mean, and ends at +4.0 ps on ``u_tile5/elem_i[10]``.

Global routing
--------------

Global routing ran without pin access first, since the detailed router does
its own. It converged at once::

    Total          5998919        911686           15.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 635430 um
    [INFO GRT-0303] Global routing runtime = 00:00:28

A trial on the placed database with the same layer adjustments had given no
overflow too (619,791 um). Hold repair on the routed estimates inserted 323
buffers and reached +5.0 ps. After the incremental route that follows, the
clock arrivals had moved (the tile pins of rows 1 and 2 by up to 17 ps), and
the stage ended at -4.5 ps of hold. The stage first ran with hold repair
ahead of ``global_route -start_incremental``. It now repairs inside the
incremental bracket, and a second run that way gave the same figures in
312 s.

Detailed routing
----------------

Detailed routing on M2 to M7 spent 6 minutes on pin access and was 80% through
its first pass after another 20 minutes, with 7,451 violations open, when it
was stopped. Its memory had reached 19.8 GB and was still growing, against a
limit of 20 GB for this work::

    Completing 80% with 7451 violations.
    elapsed time = 00:19:53, memory = 18705.82 (MB).
    elapsed 1910.04 s, peak memory 20014796 kB

Stage times
-----------

==================  ========  ===========
stage               time (s)  peak memory
==================  ========  ===========
1_synth             248       0.55 GB
2_1_floorplan       17        0.54 GB
2_2_tapcell         15        0.47 GB
2_3_pdn             126       1.46 GB
2_4_scan_swap       12        0.52 GB
3_1_global_place    827       1.76 GB
3_2_scan_stitch     15        0.52 GB
3_3_resize          376       0.71 GB
3_4_detail_place    142       1.94 GB
3_5_place_timing    39        0.89 GB
4_1_cts             1,040     2.17 GB
5_1_global_route    312       3.22 GB
5_2_detail_route    1,910     20.0 GB, stopped
==================  ========  ===========

Open points
-----------

- Setup misses by 96 to 114 ps at SS on the multipliers of the update engine
  and the correction filter, so the target of setup >= 0 is not met. Hold
  ends at -4.5 ps at FF after global routing.
- Detailed routing was stopped in its first pass, so there is no DRC count,
  no fill, no final stage, no extracted timing, no GDS and no sign-off run
  for this layout. The fill, final and GDS stages and their make targets
  have not run at all. With six threads the router reached the 20 GB limit
  in its first pass.
- The spine RTL of ``87edd31`` (multipliers that leave carry-save pairs)
  came after this run's synthesis and is not in it.
- The die is 385.776 um wide, against 378.2 um in the plan's floorplan
  table.
- ``flow/dbf_top/config.mk`` still names the tile's views in
  ``ADDITIONAL_LEFS`` and ``ADDITIONAL_LIBS``. ``top.mk`` replaces both on
  the command line.
