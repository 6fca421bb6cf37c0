Tile, first synthesis and placement
===================================

Run ``r01``: the tile at ``TAPS = 8`` through ORFS synthesis and our
OpenROAD stages to detailed placement, with scan flip-flops and clock gates
in, timed at SS with the tile's ``func`` constraints and ideal clocks.

Synthesis gave 48,339 cells (8,719 um2 with the five macros). The plan had
assumed 27,000 cells and about 3,200 um2 of cells, so the tile came out
about 1.8 times larger than planned. After placement and repair it held
56,459 cells at 58% utilization. SLVT cells were 18% of the synthesized
netlist.

The clock was missed by 138 ps::

    setup WNS -138.2 ps, TNS -12671.4 ps, target WNS >= -47.0 ps missed
    u_filter.group_sum[0][26]$_DFF_P_/D      -138.20 (VIOLATED)
    u_correlator.qq_low[19]$_DFF_P_/D        -102.84 (VIOLATED)
    u_weighting.ii_low[18]$_DFF_P_/D         -102.28 (VIOLATED)

The causes were in the RTL:

- The filter summed four 26-bit tap products in one cycle.
- The weighting and correlator multipliers took their operands through a
  four-way mux whose select drove 39 loads, about 300 ps before the first
  partial product.
- The FFT's rotation add and the filter's two-way split of the 12-bit
  sample left single stages near 900 ps.

Each of these got one more registered level, and the unit schedules moved
one edge earlier so that the port timing constants stayed as specified.
The same flow on the new RTL (still ``TAPS = 8``) gave:

=====================  ==========  ========
figure                 r01         r01b
=====================  ==========  ========
setup WNS              -138.2 ps   +0.8 ps
setup TNS              -12,671 ps  0
violating endpoints    366         0
repair buffers         8,190       3,788
design area            9,843 um2   9,717 um2
=====================  ==========  ========

The count also settled ``TAPS``. Synthesis of the RTL before the
pipelining fix at each legal value gave these logic cells (buffers aside):

====  ===========  =====
TAPS  logic cells  flops
====  ===========  =====
6     43,207       5,786
7     44,442       5,904
8     44,988       6,021
9     46,842       6,164
====  ===========  =====

Each tap adds about 1,200 cells, so no legal value comes near the plan's
27,000. ``TAPS = 6`` is the legal value nearest
the plan. The plan's tile size is corrected from these counts.

Not checked in this run: hold, clock tree, routing. The margin after the
fix is thin (five multiplier paths within 7 ps), so routing is expected to
need repair or further pipelining.
