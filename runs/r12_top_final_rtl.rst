Top, carry-save multipliers through the back end
===============================================

Run ``r12`` takes the top with the RTL of ``87edd31`` (carry-save
multipliers in the correction filter and the update engine) through the
stages of ``d54fb4f`` and ``7e708df``, in ``build/top_final`` with
``NUM_CORES=6``. The tile is the routed tile of ``r04`` through its views.
Against ``r10`` it adds the column scan outputs on the north edge, next to
the ends of their chains.

Placement
---------

At SS with the ``func`` SDC and ideal clocks::

    setup WNS -14.3 ps, TNS -58.9 ps, target WNS >= -47.0 ps: met
      clk            WNS     -14.3 ps at u_regfile.command_rdata[9]$_SDFFE_PN0P_/D

The register file's read data is now the worst path. The scan outputs, which
limited ``r09`` (-45.8 ps) and ``r10`` (-80.8 ps), have left the list.

==================  ==========  ==========  ==========
stage               time        peak        area
==================  ==========  ==========  ==========
3_1_global_place    708 s       1.7 GB
3_3_resize          320 s       0.7 GB
3_4_detail_place    140 s       1.9 GB      148,205 um2
4_1_cts             607 s       2.0 GB
5_1_global_route    187 s       3.0 GB      148,773 um2
==================  ==========  ==========  ==========

Clock tree and repair
---------------------

The tree and its balance are those of ``r10``. Repair after the tree
inserted 468 buffers for slew and capacitance, resized 1,002 cells for setup
and inserted 2,426 hold buffers. With the flow SDC, setup at SS and hold at
FF:

==========================  ==========  ==========  ==========
state                       setup WNS   setup TNS   hold WNS
==========================  ==========  ==========  ==========
after repair (``r10``)      -95.6 ps    -1,542 ps   +4.0 ps
after repair                -15.7 ps    -61 ps      +3.9 ps
global route                -31.1 ps                +0.3 ps
after hold repair on routes -21.7 ps                -8.3 ps
==========================  ==========  ==========  ==========

Arrivals at global route, midway between early and late, in ps, with the
distance of each group from the mean of all registers:

================  =====  =======  =====  =======  =====
group             count  SS mean  off    FF mean  off
================  =====  =======  =====  =======  =====
west north strip  161    593.7    13.2   373.4    14.2
east north strip  104    597.3    6.9    377.0    8.2
west south strip  104    602.5    1.6    390.9    7.4
east south strip  104    601.7    2.3    390.5    6.8
beam outputs      47     604.8    2.7    373.6    11.4
================  =====  =======  =====  =======  =====

The tile clock pins arrive at 318 to 326 ps at SS, which puts the tiles'
registers at 590 to 598 ps.

Global routing converges at once with no overflow (14.5% of the resources
used)::

    Total          5997693        869315           14.49%             0 /  0 /  0

The worst setup path at global route is the correction filter's step
(``u_correction.step_i[3]``, -17.3 ps before the hold repair). The worst hold
paths are the west north strip's transmit-bus registers (``tx_w_out[103]``,
-8.3 ps), whose clock is the earliest of the strips at FF.

Scan
----

``make check-scan-top SCAN_TOP_ODB=build/top_final/3_4_detail_place.odb``
traces and shifts every chain of the placed top, with the tiles from the
final netlist of ``r04``::

    check-scan-top: PASS, 12 chains with 59671 flops and 24 lockup latches shift through build/top_final/3_4_detail_place.odb (993 s)

The spine chains no longer end in two drivers, since ``release_port`` now
removes the buffers between the tie cell and each scan output.

Detailed routing to GDS
-----------------------

Detailed routing ran again from the global routes, at ``NUM_CORES=8``, and
ended with no marker after six passes (14,586, 1,841, 1,091, 17, 0 and 0) in
86 minutes at 22.1 GB. The fill stage first stopped with DPL-0050 on the
first RVT row, since it offered only LVT fillers. With fillers of every
threshold voltage (``6309685``) it took 5 minutes, the final stage 3 and the
GDS merge with the tile's 1. The core is at 83% utilization.

The final stage's own extraction, with the flow SDC::

    ss max worst slack -44.40 ps
    ff min worst slack -5.92 ps

Clock arrivals after extraction, midway between early and late, in ps:

================  =====  =======  =====  =======  =====
group             count  SS mean  off    FF mean  off
================  =====  =======  =====  =======  =====
west north strip  161    598.2    11.2   386.9    7.9
east north strip  104    599.3    7.9    386.7    6.6
west south strip  104    568.8    38.4   371.0    22.4
east south strip  104    572.6    34.8   374.4    19.0
beam outputs      47     617.4    11.6   393.9    2.2
all registers     7383   606.5    76.2   392.5    39.4
================  =====  =======  =====  =======  =====

The groups that were within 14 ps of the mean at global route now spread over
50 ps, and the registers as a whole from 568 to 683 ps at SS. The worst setup
path shows it: it starts at a row 1 register clocked at 659 ps and ends in
the register file's read data, clocked by the north strip's branch at
576 ps::

    _98138_/CLK                                        0.6591
    ...
    u_regfile.command_rdata[11]$_SDFFE_PN0P_/D         1.5316   arrival
    u_regfile.command_rdata[11]$_SDFFE_PN0P_/CLK       1.5193
    slack (VIOLATED)                                   -0.0444

The balance of the tree was set with placement estimates and checked at
global route. The branches' delay chains need a second balance on extracted
wires.

Sign-off
--------

``signoff run signoff/dbf_top.toml -D build=build/top_final`` (the tile's
GDS from ``r04``), in ``build/signoff/top_full_r12``:

==============  =======================================================================
check           result
==============  =======================================================================
slack           setup -44.4 ps at SS in ``func``, 290 of 17,762 endpoints, TNS
                -2.565 ns; hold -5.9 ps at FF (13 endpoints) and -2.7 ps at TT
                (5), on shift paths in the update engine's multipliers
electrical      6 pins over the 320 ps slew limit at SS, worst 349 ps at the
                lockup latch ``u_lockup_tile1_0``
ir              9.82% on VDD and 10.93% on VSS, against 2.5%
structure       the 24 lockup latches and five ignored APB inputs were not
                listed under ``[[allow]]``
crossings       the APB bridge's toggles and held fields had no
                ``[[crossing]]`` entry
equiv, rtl      pass, with ``scan_en`` and ``test_mode`` at 0
gatesim, lvs    pass
routing, grid   pass
==============  =======================================================================

The IR drop is the top grid's own. Spine cells at the south edge read
0.654 V on VDD (45.7 mV down) and 51.5 mV on VSS, away from the tiles. The
analysis puts each tile's 60.8 mW at one node, which reads 68.7 mV of drop at
``u_tile5``. The M8 and M9 straps are 1.6 um wide at a 50 um pitch per rail,
and M9 has 0.4 ohm a square in sign-off's analysis, so the grid above M7 needs more metal or more
bumps for the 0.51 W of the die.

``structure`` and ``crossings`` fail on missing entries in the configuration,
not on the design. The entries were added after this run, and partial runs on
the same layout pass both (``--only structure`` and ``--only crossings``).
``levels`` fails because the top holds the tile of ``r04``, whose sign-off
report is older than the RTL change of ``c19fbe8``. A partial run with
``--record`` wrote the top's first rows to ``runs/signoff.csv``.

Scan on the final database
--------------------------

::

    check-scan-top: PASS, 12 chains with 59671 flops and 24 lockup latches shift through build/top_final/6_final.odb (1193 s)

Open
----

- The clock tree's balance on extracted wires, the setup misses that follow
  from it, and the slew at the lockup latches.
- The top grid above M7, for the IR drop.
- The top was built on the views of the ``r04`` tile. The tile of ``r13`` has
  a clock insertion 19 ps shorter at SS (253 against 272 ps, midway between
  the views' earliest and latest paths), so the top's tree must be balanced
  again on its views.
