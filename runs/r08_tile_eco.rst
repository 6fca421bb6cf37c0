Tile ECO on the routed database
===============================

Run ``r08`` adds the stage ``5_4_eco`` between ``5_3_fill`` and
``6_final``. It takes the filled tile from ``r04``, repairs slew, setup
and hold on extracted parasitics, legalizes the new cells and routes the
changed nets again. ``6_final`` now reads ``5_4_eco.odb``, and
``make tile-eco`` builds the stage on its own. The stage ran with
``NUM_CORES=4``. It did not finish, so ``6_final``, its GDS and the views
are still those of ``r04``.

The stage
---------

Every step of the stage works on the unfilled database:

- The fillers are removed.
- The last routed database is extracted with ``rcx_patterns.rules`` in a
  session of its own, and the SPEF is read into both scenes.
- ``global_route -start_incremental``, then ``repair_design`` (10% slew
  and capacitance margin), ``repair_timing -setup`` at a margin of 5 ps
  (threshold voltage, size and pin order only) and
  ``repair_timing -hold`` at a margin of 6 ps over the 8 ps uncertainty.
- Every cell that keeps its footprint and place is locked during
  ``detailed_placement``, so only new and resized cells move.
- Each net on a new, resized or moved cell, and each net whose pins
  changed, loses its wires. ``global_route -end_incremental`` and
  ``detailed_route`` then route them again.
- A second round follows only if the new extraction still shows a miss.
- Fillers and supply connections are put back as in ``5_3_fill``.

The repair sees the extracted parasitics on every unchanged net and the
placement estimate on the nets it changes. The placement estimate is
loaded first only for that purpose, and the SPEF replaces it.

We start from ``5_3_fill`` rather than ``5_2_detail_route`` so that the
chain stays linear and ``5_3_fill`` keeps its meaning. The stage removes
the fillers itself and fills again at the end.

Extraction in its own session
-----------------------------

The first attempt extracted inside the stage's own session. The router
then reported 455,034 violations at 30% of its first pass, and it was
stopped after 26 minutes at 18.6 GB. ``extract_parasitics`` rewrites
every wire of the database it runs on. On ``5_3_fill.odb`` it marked all
52,018 routed nets as ordered and cut the wire entries from 2,061,772 to
373,829, which drops the router's patches. The stage now saves the
database and extracts a copy in a child ``openroad`` session.

Repair
------

The extraction before the ECO matches sign-off on ``r04`` to the
picosecond (setup -9.53 ps, hold -17.07 ps). ``repair_design`` found one
net over the slew limit, ``net4253`` with 99 loads, and split it with one
buffer. Setup repair needed nine threshold-voltage swaps and one pin swap.
Hold repair found 202 endpoints under the 6 ps margin and inserted 230
buffers::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
        final |       0 |       9 |        0 |      0 |     1 |    +0.0% |    4.145 |     -824.1 |        0.0 |      1 | u_weighting.qi_low\[19\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 230 hold buffers.

Legalization moved the 231 new cells by 6.0 um at most. The round then
stripped the wires of 464 nets.

Memory clocks
-------------

The coefficient RAM's write inputs are the hold misses, because its clock
arrives late. At FF the RAM clock pin is 43 ps after the clock pin of the
register that drives ``wdata_in[30]``, and the RAM needs 50 ps of hold.
Its paths have setup slack to spare in both directions (642 ps into the
RAM and 538 ps out of it, at SS), so an earlier clock would cost nothing.
We tried larger cells for ``clkbuf_u_coef_ram_u_ram`` in a scratch
session on the ``r04`` extraction:

=====================  ===================  ==================
memory clock buffer    RAM clock at SS      worst RAM hold, FF
=====================  ===================  ==================
``BUFx8`` (as built)   380.3 ps             -17.1 ps
``BUFx12``             369.9 ps             -12.7 ps
``BUFx16f``            360.0 ps             -8.3 ps
``BUFx24``             361.4 ps             -10.6 ps
=====================  ===================  ==================

No size removes the misses. A resize would also change routed clock nets,
so the ECO leaves the tree alone and hold repair covers the RAM inputs.
The better fix is in ``4_1_cts``, where the memory buffers can hang one
level higher in the tree at the next rebuild.

Detailed route
--------------

The router sweeps the whole tile in each of its first passes, however few
nets changed, so an ECO route costs about as much as the first route did:

=========================  ===========  ==========
step                       time         markers
=========================  ===========  ==========
pin access                 11.8 min
pass 0                     26.7 min     590
pass 1                     23.0 min     132
pass 2                     stopped      DRT-1231
pin access, second start   12 min
pass 0, second start       20.5 min     712
pass 1, second start       about 18 min 253
passes 2 to 63             5 min        121
=========================  ===========  ==========

Pass 2 stopped on a pin of a net that the round had not touched::

    [ERROR DRT-1231] Pin u_correlator.accumulator2_i\[11\]$_DFF_P_/D does not have access point

The stage catches this error, strips the wires of that pin's net
(``u_correlator.accumulator_next_i[11]``) and starts the router again in
the same session. The second start repeated pin access and both long
passes, and it began with the 121 markers of the stopped run. It stayed at
121 markers from pass 3 to pass 63. Of these, 109 are metal spacing and 8
are shorts, 99 involve ``VDD`` or ``VSS`` and 71 involve a clock net, on
M1 and M2::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_clk_regs
        bbox = (49.7740, 50.4990) - (49.8240, 50.5260) on Layer M2

The ``r04`` route of the same nets had none. We have not found out whether
the restart in the same session causes them.

Result
------

The stage then extracted the routed database and started a second round,
because setup still missed. It was stopped there, after 2 hours 8 minutes
(``elapsed 7664.98 s, peak memory 17642112 kB``). The routed database of
round 1, unfilled and with its 121 markers, is kept as
``5_4_eco_round.odb`` for inspection.

The table gives the stage's own extraction with the flow SDC, setup at SS
and hold at FF:

==============================  ==========  ==========  ==========  =========
state                           setup WNS   setup TNS   hold WNS    slew pins
==============================  ==========  ==========  ==========  =========
``r04``, routed                 -9.53 ps    -21.6 ps    -17.07 ps   49
after round 1, 121 markers      -10.60 ps   -15.8 ps    +4.50 ps    0
==============================  ==========  ==========  ==========  =========

Round 1 added 231 cells (230 hold buffers and one slew buffer) and swapped
nine cells to a faster threshold voltage. Hold and slew are met. Setup
lost the 4 ps that repair had gained, and more, probably because the
router reworked routes across the whole block and not only the 464
stripped nets. The worst paths are again the weighting products::

    u_weighting.ii_low[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1217.64 1228.24  -10.60 (VIOLATED)
    u_weighting.ii_low[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1214.38 1219.60   -5.22 (VIOLATED)

Sign-off on the result was not run, since no ``6_final`` was built.

Open
----

- The ECO route did not close. 121 markers stayed after 64 passes, and
  ``5_4_eco.odb`` was not written.
- Setup at SS misses by 10.6 ps after round 1. A second round on the new
  extraction was started and stopped.
- ``make tile-final`` now runs ``5_4_eco`` first, which takes more than two
  hours at four threads, mostly in detailed routing.
- DRT-1231 on an untouched net cost a second pin access and two more full
  passes. Stripping the nets around every new cell before the first
  start, or running the router again in a new session, is still to be
  tried.
- The memory clock buffers are left as built. Hanging them higher in the
  tree belongs in ``4_1_cts``.
- Not run: sign-off on the ECO result, ``6_final``, its GDS and the views.
