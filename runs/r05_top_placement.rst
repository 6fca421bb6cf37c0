Top, placement with the carry-save array sum
============================================

Run ``r05``: the top of commit ``261fd6a`` (carry-save array sum, ``presetn``
bounded as an asynchronous input, wider search in detailed placement)
through our stages to detailed placement, with the trial tile abstract of
``r03``, timed at SS with ``constraints/dbf_top_func.sdc`` and ideal clocks.

The array sum no longer limits the clock, and the ``presetn`` bound is met
with 597 ps to spare::

    setup WNS -49.8 ps, TNS -303.2 ps, target WNS >= -47.0 ps: missed
      set_max_delay  WNS     596.9 ps at u_bridge_clk.command_wdata[4]$_SDFFE_PN0P_/D
      clk            WNS     -49.8 ps at u_correction.u_mult_first.partial_hh[24]$_DFF_P_/D
      pclk           WNS    5469.0 ps at scan_out[11]

==================================  ==========  ==========
figure                              r03         r05
==================================  ==========  ==========
clk WNS                             -101.5 ps   -49.8 ps
TNS, all groups                     -3,638 ps   -303 ps
worst array-sum endpoint            -101.5 ps   -1.6 ps
spine cells after synthesis         53,728      54,468
logic cells (size check)            not run     49,798
cells after placement and repair    63,497      65,587
==================================  ==========  ==========

The carry-save chain added 740 cells (a carry register beside every sum
register). The top now misses the placement target by 2.8 ps, on the
partial products of the correction filter's 27x24 multipliers: the widest
partial is 14 x 12 bits and takes about 845 ps of logic from its operand
register (XOR chains, then a MAJ and AO carry chain), all in SLVT already.
The update engine's 16x16 multipliers follow at -17 ps on their final
four-term sum, and the register file's read data at -9 ps.

The next step is a faster multiplier. Yosys's Booth mapping, tried as run
``r07``, made it worse. A three-way operand split with a third pipeline
stage is the RTL fix that remains.

Not run here: clock tree, hold, routing, IR drop.
