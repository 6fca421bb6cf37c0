Top, clock tree and routing
===========================

Run ``r06``: the top's clock tree, hold repair and global routing on the
placed database of ``r03`` (``build/dbf_top/3_4_detail_place.odb``), with
the trial tile abstract written from a placed tile. The
placement run that was to replace it stopped in detailed placement
(``DPL-0036`` on ``u_array_sum.capture_i[1][0]``), so this run still has the
row adders of ``r03`` and its -101.5 ps at placement. The stages were started
by hand with the environment that ``flow/top.mk`` gives them, because the
content key of ``3_4_detail_place`` had already moved to the failed run.
Both corners, SS and FF, are loaded in these stages (``corners.tcl``) with
the same parasitics, and the SDC is ``constraints/dbf_top_flow.sdc``.

Clock tree
----------

The tree is built by script in ``cts.tcl``. A root buffer stands under the
``clk`` pin, and three equal steps take the trunk down the logic column
beside the steering RAM to the hub at mid-height. From the hub six branches
of exactly 238 um, each with three repeaters, end at the four row taps and
at the north and south ends of the spine. Branches to taps nearer than that
detour inside the spine first. Steps are as even as the spine allows, from
78 to 80 um on five branches, and 38, 100 and 100 um on the branch of row 0.

====================  ==========================================================
tap                   drives
====================  ==========================================================
row 0 to row 3        both tiles' ``clk`` pins and the row's spine registers
north                 the two north strips (roots 105 um either side) and the
                      spine's north end with the beam outputs
south                 the two south strips
====================  ==========================================================

Each register group gets its own tree from ``clock_tree_synthesis -clk_nets``
(path depth 3 to 4 in the rows, 2 in the strips, 2 to 3 at the north end),
and ``pclk`` a small tree of its own. The steering RAM's clock pin is taken
off before and put on its own buffer beside the pin, under the parent of the
nearest row 0 leaf. The group trees then differ by up to 53 ps, so a
balancing loop adds BUFx4 delay buffers ahead of each early group's root
until every group is within 13 ps of the latest group (461.9 ps at SS). It
took three rounds and 49 buffers, 40 of them in the tile branches.

The trial tile model gives its ``clk`` pin the placed tile's whole clock
net, 1,648.7 fF at SS and 1,887.3 fF at FF. Driven by a BUFx24 over 22 um,
that put the tile pins at 1.3 to 1.5 ns against 0.46 ns for the registers.
The stages therefore read a run-time copy of each model with 10 fF on
``clk``, about a routed tile's root buffer and its wire, and drive each tile
pin from its row tap through a BUFx12f and delay buffers. Sign-off reads the
abstract as written and will see the full load until the routed tile's
views replace it.

Arrivals
--------

From ``4_1_cts.log`` after hold repair, placement parasitics with clock
wires as M5, midway between early and late, in ps. The offset is the
largest distance of a group's registers from the mean of all ``clk``
registers, which sign-off holds within 47 ps for registers on port paths.

================  =====  =======  =======  =======  =======  =======  =======
group             count  SS min   SS mean  SS max   SS off   FF mean  FF off
================  =====  =======  =======  =======  =======  =======  =======
west north strip  104    459.8    460.4    461.1    0.8      298.6    4.4
east north strip  104    458.7    459.1    459.6    1.9      298.1    4.7
west south strip  104    457.4    458.7    460.6    3.3      306.9    6.1
east south strip  104    456.5    457.7    458.7    4.1      306.1    4.6
beam outputs      47     471.1    471.3    471.4    10.7     297.5    5.1
all registers     7119   448.2    460.6    499.6    38.9     302.4    23.1
================  =====  =======  =======  =======  =======  =======  =======

===================  ========  ========
pin                  SS        FF
===================  ========  ========
u_tile0/clk          451.3     293.2
u_tile1/clk          460.0     303.5
u_tile2/clk          455.1     299.8
u_tile3/clk          457.4     300.6
u_tile4/clk          453.7     295.5
u_tile5/clk          459.7     304.3
u_tile6/clk          455.9     300.2
u_tile7/clk          456.9     300.7
u_steer_ram.u_ram    485.2     312.5
===================  ========  ========

The north and south strips lie 1 to 3 ps apart at SS and 8 ps apart at FF,
against about 160 ps for a trunk that runs row by row. The tile pins are
within 10 ps of the register mean at both corners.

Timing
------

=====================  ==============  ==============
figure                 after the tree  after hold fix
=====================  ==============  ==============
setup WNS, SS          -480.4          -1,173.2
setup WNS of clk, SS   -161.8          -1,173.2
hold WNS, SS           -70.2           15.8
hold WNS, FF           -44.9           -0.9
setup TNS              -60,810         -71,657
placed cells           60,089          65,852
=====================  ==============  ==============

At placement, ``r03`` had -101.5 ps on ``clk`` with the functional SDC and
ideal clocks.

The lines from the log after the tree, SS first::

    max_delay/setup group path delay
    u_apb_slave.request_address[1]$_SDFFE_PN0P_/SE   895.62 1375.99 -480.37 (VIOLATED)
    max_delay/setup group clk
    scan_out[7] (output)                  933.49 1095.32 -161.83 (VIOLATED)
    min_delay/hold group clk
    u_rst_sync.stage1$_DFF_P_/D           518.83  448.67  -70.16 (VIOLATED)

and after hold repair::

    [INFO RSZ-0032] Inserted 3636 hold buffers.
    max displacement          174.3 u
    delta HPWL                   37 %
    u_tile5/elem_i[39] (dbf_tile)        1273.49 2446.73 -1173.24 (VIOLATED)
    u_update_engine.beat_gain_load[0]$_DFF_P_/SI  326.16  325.26   -0.90 (VIOLATED)

Three causes stand out:

- The worst setup path ends on the SE pins of the ``pclk`` flops. It starts
  at ``scan_en``, whose input delay is 471.5 ps on ``clk``, and the
  crossing bound of one ``clk`` period to ``pclk`` applies to it. The
  multicycle on ``scan_en`` does not override a maximum delay. Since the
  tree, the input delay also counts from a reference register 460 ps into
  the tree, while the bound ignores clock latency, so that latency is added
  to the path.
- Hold repair put buffers on the element nets, which run straight from the
  die edge to the tile pins. Those buffers could only be legalized in the
  spine, up to 174 um away, and ``elem_i[39]`` of ``u_tile5`` lost 1.2 ns.
  ``cts.tcl`` and ``global_route.tcl`` now keep the element nets out of hold
  repair, but that version has not been run.
- Setup repair after the tree stayed in its first pass for more than ten
  minutes in two attempts, with and without buffering, so this run repairs
  hold only.

Global routing
--------------

Global routing ran on the database above, from the version of
``global_route.tcl`` without the element nets kept out of hold repair.
Signals use M2 to M7 and clocks M4 to M7, with adjustments of 0.45 on M2,
0.30 on M3 and 0.20 above. Pin access over 39,716 groups took about six
minutes. The first pass left overflow, and the router was still in its
extra iterations (17 of 50, 40 to 55 s each) when the run was stopped at
the end of the time set for this work, so there is no overflow figure, no
congestion report and no timing at global route.

::

    [INFO GRT-0019] Found 902 clock nets.
              Routing      Original      Derated      Resource
    Layer     Direction    Resources     Resources    Reduction (%)
    M2         Horizontal    1450056        752003          48.14%
    M3         Vertical      1780843       1217788          31.62%
    M4         Horizontal    1343389       1009546          24.85%
    M5         Vertical      1363260       1014472          25.58%
    M6         Horizontal     988284        760746          23.02%
    M7         Vertical      1000974        771959          22.88%
    [INFO GRT-0101] Running extra iterations to remove overflow.

Over the tiles only M7 is free, because the abstract takes M1 to M6 over the
whole outline, and the 174 um moves of the hold buffers added long nets
across the spine. Both are likely contributors, but neither was measured.

Stage times
-----------

================  ========  ===============
stage             time      peak memory
================  ========  ===============
4_1_cts           356 s     2.1 GB
5_1_global_route  1,113 s   2.7 GB, stopped
================  ========  ===============

Open points
-----------

- Setup WNS misses the -47 ps target after the tree and was not repaired.
- The run with the element nets kept out of hold repair, and setup repair
  after it, are still to be made.
- The stage keys of ``top-cts`` and later were not written, because the
  stages were started by hand.
- Global routing did not finish, and detailed routing, fill and the final
  stage have not run, so there is no overflow figure, no DRC count, no
  extracted timing and no GDS. There is no GDS step yet.
- The placed database has cells that belong to no strip inside the strips'
  exclusive fences (859 in the west north strip), so the strips are not
  exclusive in practice.
- The tile branches are balanced to a tile with no insertion delay. Once
  the routed tile's views are in place, each tile branch must arrive early
  by the tile's own insertion delay, and the 10 fF copy of the model goes.
