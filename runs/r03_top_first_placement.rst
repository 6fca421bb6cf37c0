Top, first placement
====================

Run ``r03``: the top through synthesis and our stages to detailed placement,
with the tile as a trial abstract written from the placed tile of ``r02``
(ideal clocks inside, so no insertion delay), timed at SS with the top's
``func`` constraints and ideal clocks. The flow scripts are those committed
in ``df3ee9e``, and the constraints those from before that commit.

Synthesis gave 53,728 cells in the spine, three times the planned 18,000
and just under the size check's ceiling of 54,000 (1.5 times the 36,000 of
the locked limits). The die came out at 378.216 x 471.640 um against the
first estimate of 320 x 400 um, because the tile grew from 134 x 84 um to
165.5 x 103.4 um. The channels measured 5.98 to 6.03 um after the tiles
were put on track, and the four column-end strips each held their 104 bus
registers.

::

    setup WNS -3104.5 ps, TNS -3638.4 ps, target WNS >= -47.0 ps: missed
      set_max_delay  WNS   -3104.5 ps at u_preset_clk_sync.stage1$_DFF_P_/D
      clk            WNS    -101.5 ps at u_array_sum.row1_sum_q[21]$_DFF_P_/D
      pclk           WNS    5473.9 ps

Two causes:

- ``presetn`` stood in the APB input group with a 4 ns input delay on
  ``pclk``, and the one-period bound on ``pclk`` to ``clk`` crossings then
  applied to its path into the ``clk`` synchronizer. ``presetn`` is
  asynchronous to both clocks, so it now has only a one-period maximum
  delay and no hold check, with no input delay.
- The array sum's row adders took a 23-bit carry-propagate add (about 20
  MAJ cells, 600 ps) plus 80 ps of wire over the 109 um row pitch in one
  cycle. The chain now carries the sum in carry-save form between rows and
  resolves it in one local add at the north end, with the same latency of
  6 cycles. A synthesis with the ABC delay target lowered from 943 to 700 ps
  gave the same cell count, so the setting was put back and the fix made
  in the RTL.

The next paths were the register file's read data at -29 ps, whose
start is the core reset register that fans out to every reset flop of the
spine, and the multipliers of the update engine and the correction filter
within -6 ps. Run ``r05`` repeats the placement with both fixes.

Not run here: clock tree, hold, global routing (pin access over the tiles
is unproven), IR drop.
