Tile, weight copies and a fanout limit
======================================

Run ``r13`` rebuilds the tile from synthesis in ``build/tile_r13`` with the
RTL and flow of ``c19fbe8`` and ``6309685``, at ``NUM_CORES=6`` for every
stage. It tests two changes made after ``r11``:

- Each weighting partial product has its own copy of the weight register
  (``c19fbe8``).
- The flow SDC limits fanout to 32 (``c19fbe8``).

Why
---

The worst path of ``r11`` at sign-off ran from one weight register bit
through two placement buffers, the second driving 52 loads, into the low
partial product::

    u_weighting.weight[10]$_DFF_P_/QN (SDFHx1)         0.0770   0.4215
    place3829/Y (BUFx6f)          5 loads              0.0316   0.4531
    place3828/Y (BUFx6f)         52 loads, 47 fF       0.0293   0.4824
    _46624_/Y (NOR2x1)            slew 88 ps in        0.1466   0.6290
    ...
    u_weighting.qi_low[19]$_DFF_P_/D                   slack -0.0258

Each weight half feeds four 12 x 8 partial products, so each bit had about 50
loads, and the first gate behind the buffer lost about 90 ps to the slow
edge. With a copy for each partial product a bit has about 12 loads.
Synthesis merges registers with equal inputs, so the copies had to differ:
two hold the weight inverted, and two come through a second select register
that holds the select inverted. A first form with inverting masks merged
half of the copies, since per bit only the true and the inverted value
exist. The synthesized tile has 6,552 flops against 6,528 before, and 45,909
cells against 46,257.

The 100-load net of ``r04`` and ``r11`` (``net4253``) broke the slew limit
only after routing. With ``set_max_fanout 32`` in the flow SDC,
``repair_design`` splits such nets at placement.

Results
-------

==========================  ===============  ===============
state (flow SDC)            setup at SS      hold at FF
==========================  ===============  ===============
after placement repair      +2.0 ps          not timed
after the tree and repair   +8.8 ps          +8.4 ps
global route                -24.4 ps         -7.7 ps
after hold repair on routes -24.9 ps         +2.0 ps
routed and extracted        +4.6 ps          +2.3 ps
==========================  ===============  ===============

- Repair after the tree inserted 363 buffers for slew and capacitance,
  resized 500 cells and inserted 4,159 hold buffers. The hold repair on the
  global routes added 89 more.
- Global routing used 21.8% of the resources with no overflow. Detailed
  routing took five passes (11,391, 1,167, 667, 3 and 0 markers) in 76
  minutes at 16.8 GB.
- The ECO stage found no miss on its own extraction, so it made no change
  and started no router.
- The weighting products left the list of worst paths. The worst setup paths
  are now the filter's tap products (``u_filter.partial_low[2][16]``), and
  the worst hold paths the correlator's accumulators.

At global route the filter's tap products read -24.9 ps. Their paths start
at the coefficient registers behind the clock gates. The tree builder hangs
the 15 gates on a tree of their own that parts from the register tree at the
clock pin, so these paths get no reconvergence credit, and the 5% derates
count in full on both branches. After the tree, with placement estimates,
the gated registers were 3 to 23 ps earlier than the mean of the others,
none of them late, so moving a gate up the tree would not help. Extraction
read 29 ps better than the global-route estimate on these paths.

Sign-off
--------

``signoff run signoff/dbf_tile.toml -D build=build/tile_r13 --record``::

    OPEN  ir           1 of 2 items passed
          fail drop/VDD: 0.55943 % (at most 0.5), 3.92 mV at hold8060 (162.945, 53.19)
    SIGNOFF OPEN dbf_tile (not signed off): 27 passed; open: ir

=================  ==================  ==================
check              ``r11``             ``r13``
=================  ==================  ==================
setup at SS        -25.8 ps, 8 ends    +4.6 ps
hold at FF         +5.4 ps             +2.3 ps
slew at SS         48 pins over        met
IR drop, VDD/VSS   0.42% / 0.49%       0.559% / met
power              61.1 mW             61.1 mW
=================  ==================  ==================

The first full run failed ``slack`` and ``electrical`` only because their
pending rows no longer had a miss; with the rows removed the run above is
OPEN. The IR drop now peaks on one row (y = 53.19 um) along the east edge
above the coefficient RAM, from x = 145 um to the edge, where the hold
buffers of the element inputs sit. VSS passes. Hold at FF has 2.3 ps, less
than the 4 to 6 ps by which flat timing can read a block's own hold worse.

Not run
-------

- Flat timing with this tile, and the top on its views.
