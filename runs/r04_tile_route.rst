Tile, clock tree and routing
===========================

Run ``r04`` takes the placed tile (``3_4_detail_place.odb`` from ``r02``)
through the new stages ``4_1_cts``, ``5_1_global_route``,
``5_2_detail_route``, ``5_3_fill`` and ``6_final``, then streams
``6_final.gds`` and writes the views for the top. Every stage times two
scenes in one session: ``ss`` with the SS libraries and ``ff`` with the FF
libraries, both with the memories' typical view and the flow SDC. Parasitics come from placement or
from the global routes, for both scenes alike. Each stage ran with
``NUM_CORES=6``.

Clock tree
----------

The tree starts at ``clk`` on the west edge and uses LVT ``BUFx4``,
``BUFx8`` and ``BUFx12`` (root), with clock wires estimated on M5. The nine
memory clock pins are taken off ``clk`` before the tree is built. Each memory
then gets a buffer of its own, driven by the parent of the nearest leaf of the
register tree.

The tree builder reports 876 buffers, 16 of them delay buffers on the root. At SS the
flops' clock arrivals span 349 to 422 ps (mean 385 ps). The memories are
later than the flops:

===========================  =================
pin                          arrival at SS
===========================  =================
``u_weight_ram.u_bank0``     458 ps
``u_reorder_ram.u_ram``      436 ps
``u_weight_ram.u_bank1``     416 ps
``u_coef_ram.u_ram``         415 ps
``u_history_ram.u_ram``      395 ps
===========================  =================

A first try hung the memory pins straight on the nearest leaf net, and
``u_bank0/wclk`` arrived at 444 ps against 331 ps at the flop that drives
its write data. With its own ``BUFx8`` it arrives no earlier, because that
buffer takes 109 ps into the two 25 fF clock pins::

    52.37  835.95 v clkbuf_5_15_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
   109.30  945.25 v clkbuf_u_weight_ram_u_bank0/Y (BUFx8_ASAP7_75t_L)

Hold repair covers the lateness at the memory inputs. A ``BUFx12``, or one
buffer for each clock pin, is the next thing to try.

Repair after the tree
---------------------

After the tree the flow SDC is read again, so the port budgets count from
the register tree. Setup is repaired by threshold voltage, size and pin
order at a margin of 10 ps, and hold at a margin of 6 ps over the 8 ps
uncertainty::

    0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -44.654 | -2141.4 | -1306.9 | 177
 final |  0 | 301 | 0 | 0 | 54 | +0.0% |   1.617 |  -850.7 |     0.0 |   2
    [INFO RSZ-0032] Inserted 1055 hold buffers.

The stage took 5 minutes. Utilization rose from 57% to 59%.

Global route
------------

Signals are routed on M2 to M6 and the clock on M4 to M6, with capacity
adjustments of 0.45 on M2, 0.30 on M3 and 0.20 above. Nothing overflows::

    Total          1825255        401937           22.02%             0 /  0 /  0

The stage took 9 minutes, of which 8 were pin access. A first version also
repaired timing on the routed estimates, inside an incremental global route.
Its first setup pass had not finished after more than 10 minutes and was
stopped. Before that pass the estimate read -73.1 ps, against -31.9 ps right
after routing, although repair_design and the legalization in between had
changed nothing. We have not found the cause. The stage now routes and
reports only.

Detailed route
--------------

The detailed router ran on M2 to M6 from the global guides and reached zero
violations in its fifth pass:

==========  ==========  ==============  =======
pass        markers     wire length     vias
==========  ==========  ==============  =======
0           10,590      233,439 um      484,013
1           1,155       232,058 um      472,394
2           502         231,955 um      471,326
3           12          231,957 um      471,448
4           0           231,957 um      471,448
==========  ==========  ==============  =======

Most of the first pass's markers were on M2 (3,171 end-of-line keep-outs,
2,701 rechecks and 696 shorts). The stage took 67 minutes and peaked at
16.7 GB, with pin access done again for 7 minutes and the first two passes
at about 19 and 25 minutes. check_antennas found nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Filler cells of all three threshold voltages (211,362 of them) then closed
every row. The filler placer refuses a gap whose neighbours' implant has no
filler in its list, so one flavour alone stops with DPL-0050.

Timing
------

Setup is at SS and hold at FF, both with the flow SDC (30 ps and 8 ps of
uncertainty, 5% derates):

=========================================  ==========  ===========  ===========
state                                      setup WNS   setup TNS    hold WNS
=========================================  ==========  ===========  ===========
placement, ideal clocks                    -7.8 ps     -31 ps       -8.3 ps
after the tree, before repair              -44.7 ps    -1,307 ps    -40.2 ps
after the tree and repair                  +3.1 ps     0            +3.0 ps
global routes                              -31.9 ps    -1,177 ps    -12.7 ps
routed, extracted                          -9.5 ps     -22 ps       -17.1 ps
=========================================  ==========  ===========  ===========

The worst setup paths at global route end in the FFT, weighting and
correlator products (``u_weighting.ii_low[20]``), as at placement. The
worst hold at global route is the coefficient RAM's write data
(``u_coef_ram.u_ram/wdata_in[28]``). Right after the tree the worst hold was
on the transmit-bus registers (``u_tx.stage1_data``), at SS (-51.9 ps).

The routed setup misses are the weighting and correlator products
(``u_weighting.ii_low[20]`` at -9.5 ps, six endpoints in all). The worst
hold misses at FF are the coefficient RAM's write data and address. That
memory's clock arrived at 415 ps at SS after the tree, 30 ps after the
flops' mean. The estimate at global route was 22 ps pessimistic for setup and
4 ps optimistic for hold.

GDS and views
-------------

``6_final.gds`` is streamed by KLayout from ``6_final.def`` with the
platform's layer map and the kit's L, R and SL cell GDS, with the cells
kept as instances. The memories have no layout and stay empty cells
(``GDS_ALLOW_EMPTY=fake.*``). The only other warning is the DEF's 1000
units against the layer map's 0.00025 um grid.

``make tile-views`` writes the abstract LEF and one Liberty file per corner
into ``build/dbf_tile/abstract/``, each corner in its own session, from
``6_final.odb`` and ``6_final.spef`` with the ``func`` SDC and no driving
cell. The clock insertion in the models is 320 to 348 ps at SS and 198 to
204 ps at FF.

Sign-off
--------

``signoff run`` with the layout and timing groups gave::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 293 s
    FAIL  electrical   7 of 13 items passed, 294 s
            fail slew/func/SS: 48 pins over; worst _72433_/A1 0.3623 ns (at most 0.32), _72431_/A 0.3622 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 294 s
            fail setup/func/SS: -0.009531 ns (at least 0), u_weighting.channel_sample[22]$_DFF_P_/QN to u_weighting.ii_low[20]$_DFF_P_/D; 6 of 13475 endpoints miss, by 0.0216 ns in all
            fail hold/func/FF: -0.017066 ns (at least 0), u_write_port.coef_write_data[30]$_SDFFE_PN0P_/QN to u_coef_ram.u_ram/wdata_in[30]; 34 of 13475 endpoints miss, by 0.2799 ns in all
    PASS  corners      11 of 11 items passed, 294 s
    PASS  routing      6 of 6 items passed, 393 s
    PASS  macros       15 of 15 items passed, 396 s
    PASS  exceptions   3 of 3 items passed, 606 s
    PASS  constrained  19 of 19 items passed, 606 s
    PASS  clocks       10 of 10 items passed, 606 s
    PASS  sdc          20 of 20 items passed, 606 s
    SIGNOFF FAIL dbf_tile (not signed off): 10 passed; failed: slack, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Its slack equals that of our ``6_final`` report to the picosecond. The
slew pins that we traced (``_72667_/A1``, ``_72645_/A1``) are loads of
``net4253``, a net of 100 loads driven by the placement buffer
``place4253`` (``BUFx10``), which was last repaired on placement
estimates.

Open
----

- Setup at SS misses by 9.5 ps and hold at FF by 17.1 ps, and 48 pins
  break the 320 ps slew limit. The next step is an ECO stage on
  ``5_2_detail_route``: extract, repair_design and repair_timing on the
  extracted parasitics, legalize, strip the wires of the touched nets and
  route them again. It was not run in this session.
- The memories' clocks arrive 10 to 70 ps after the flops' mean, which
  costs hold buffers at their inputs.
- Repair at global route is left out until the jump from -31.9 to
  -73.1 ps across an unchanged incremental route is understood.
- Pin access runs twice, in global and in detailed routing (8 and 7
  minutes).
- Not run: ``drc`` and ``lvs`` on the GDS, power, IR drop, and the top on
  the routed views.

Full sign-off run
-----------------

The whole ``signoff run signoff/dbf_tile.toml`` was made twice on this
database: once at ``21c769f``, and once with ``--record`` at ``f41103f``
into ``build/signoff/dbf_tile``. The first run failed ``structure`` on the
unread ``test_mode`` input, which the configuration now lists. The second
run gave, in 29 minutes at four threads::

    PASS  structure    7 of 7 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  crossings    2 of 2 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 594 s
    OPEN  electrical   7 of 13 items passed, 850 s
    OPEN  slack        31 of 36 items passed, 856 s
    PASS  power        3 of 3 items passed, 1244 s
    PASS  gatesim      12 of 12 items passed, 1383 s
    FAIL  ir           0 of 2 items passed, 1459 s
    PASS  rtl          6 of 6 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1668 s
    SIGNOFF FAIL dbf_tile (not signed off): 25 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR drop is 1.39% on VDD and 1.32% on VSS against 0.5%, worst at the
register files. Run ``r11`` records the cause and the fix. The ``drc`` check
ran the kit's deck on 38 of the die's 187 windows and set aside 10,955
markers in the 13 rules that stock blocks also break. ``runs/signoff.csv``
holds the figures of this run.
