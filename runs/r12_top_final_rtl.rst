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

Open
----

- Detailed routing was still running when this record was written. Its
  first two passes left 14,586 and 1,841 markers at about 19 GB on six
  threads. Fill, the final stage and the GDS have not run.
- Setup at SS misses by 21.7 ps and hold at FF by 8.3 ps on the estimates at
  global route, which in the tile read 20 to 30 ps pessimistic for setup.
