Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below came with a failing case, and the plan was changed before RTL
was written. A second reading of the plan added five cases (S1 to S5). The
last column names the test or run that covers each one. Tile tests are runs
of the tile testbench (``tb/dbf_tile_tb.sv``), top tests runs of the top
testbench (``tb/dbf_top_tb.sv``), both selected by ``+test=``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The update engine sends a swap and starts the next pass at once. The
       tile flips up to 256 cycles later, so transfers of the new pass land
       in the bank about to go active, and every second swap brings back
       weights from an older pass. Coefficients behave alike.
     - serious
     - The swap travels with the last transfer of a set. No transfer of that
       kind goes to any tile for 264 cycles after a swap, and APB coefficient
       commands wait.
     - tile ``test=swaps``, top ``test=workload`` and ``test=engine``
   * - R2
     - ``K = K + 2^-s (T - K R)`` diverges for half the element phases, and
       with ``conj(R)`` alone the gain grows with the tone level.
     - serious
     - ``K = sat(K + ((T - K R) conj(R)) >> (s + 2m + 3))``, and the correlator
       sum scaled by ``2^-n``.
     - model self-test, top ``test=loop``
   * - R3
     - A missing valid on element 0 leaves a tile 16 cycles behind the
       other seven, and the array sum adds neighbouring channels.
     - serious
     - A free 16-cycle counter from the end of the RAM clear sets the phase.
       Each valid loads only its own element's register.
     - tile ``test=errors``, top ``test=apb`` (ELEM_ERROR)
   * - R4
     - Corrected weights wrap: ``I = Q = 32767`` with ``K = (0.7071, 0.7071)``
       gives Q = 2,896 at 12 bits, which wraps to -1,200.
     - serious
     - Round and saturate to 12 bits in the update engine, and saturate ``K``.
     - model self-test, top ``test=saturation``
   * - R5
     - The two halves of the APB bridge leave reset at different times, and
       the ``clk`` half repeats the last write.
     - serious
     - Handshake flip-flops reset only by ``presetn`` synchronized into each
       domain, and an error reply while the ``clk`` domain is in reset.
     - top ``test=resets``
   * - R6
     - A row-by-row clock trunk puts about 160 ps between the north and south
       column-end registers, against a window of 47 ps.
     - serious
     - The clock runs to the spine's mid-height and feeds the row taps and
       both column ends over equal branches.
     - top clock-tree run, sign-off ``clocks`` check (not yet run)
   * - R7
     - The three small RAMs need 95.2 um stacked west of the bus band, against
       a core height of about 83 um.
     - serious
     - Only the two weight RAMs stack west of the band. The reorder RAM stands
       east of it beside the FFT.
     - tile floorplan run, floorplan check in CI
   * - R8
     - The IR-drop split gives the top 2.0%, less than its bump feed drops
       with the SRAMs alone.
     - serious
     - 0.5% for the tile and 2.5% for the top, with bumps at 50 um or less
       entered as pad-sized areas.
     - sign-off ``ir`` at both levels (not yet run)
   * - R9
     - The steering RAM cannot be cleared in 128 cycles, and an uncleared RAM
       gives outputs that differ from one power-up to the next.
     - moderate
     - Clear it in 2,048 cycles. APB steering accesses wait until the clear
       ends. The engine is idle until enabled.
     - top ``test=resets`` (steering write in the first cycle after reset),
       sign-off ``gatesim`` from random starts
   * - R10
     - A partial-strobe write to the SECDED steering RAM needs the old word,
       which a RAM without write mask cannot give in one access.
     - moderate
     - Any write with ``apb_pstrb`` other than ``4'b1111`` completes with
       ``apb_pslverr`` and writes nothing.
     - top ``test=apb``
   * - R11
     - A steering upload takes many passes, so about 40 swaps go live during
       one upload with a mix of old and new directions.
     - moderate
     - The engine's enable bit. Clearing it stops the engine after the
       current pass.
     - top ``test=engine``
   * - R12
     - Macros flush with the east edge cover 74.8 of its 83.4 um.
     - moderate
     - The coefficient RAM stands at least 15 um back from the east edge.
     - floorplan check in CI
   * - R13
     - A coefficient swap after a partial rewrite mixes two sets.
     - minor
     - A new coefficient set writes all 32 words of its bank.
     - interface description (Write port and bank swaps), tile
       ``test=swaps``
   * - S1
     - A one-cycle ``presetn`` pulse after an odd number of transfers clears
       the ``clk`` half's acknowledge 20 ns before the ``pclk`` half's
       request, so the last write (a coefficient swap) is repeated, and the
       request's later fall makes a second false request.
     - serious
     - The ``clk`` half's handshake stays in reset for 64 ``clk`` cycles after
       its synchronized ``presetn`` ends.
     - top ``test=resets``
   * - S2
     - Clearing the engine's enable at address 0 of a pass lets a
       half-uploaded table go live at that pass's swap, because software
       cannot tell when the pass ends.
     - serious
     - ``ENGINE_BUSY`` stays set until the stopping pass has sent its swap.
       Software waits for it before uploading.
     - top ``test=engine``
   * - S3
     - With ``m`` from the larger part of ``R``, ``|R|^2 / 2^(2m)`` reaches
       almost 8, so the loop with ``s = 1`` diverges at 45 degrees.
     - serious
     - The shift is ``s + 2m + 3``, which keeps the loop factor between 0 and
       1 for every ``s``.
     - model self-test, top ``test=loop`` at 45 degrees
   * - S4
     - A steering access waiting for the clear when ``presetn`` arrives
       executes with the next access's address and data, or answers it.
     - serious
     - The ``clk`` half copies the command on acceptance, keeps a busy flag
       that ``presetn`` does not reset, and discards the old reply.
     - top ``test=resets``
   * - S5
     - The update engine's response to an uncorrectable steering word was not
       defined, so a wrong weight could reach the beam with no status set.
     - moderate
     - Such a word gives a zero weight for that beam and sets
       ``ECC_UNCORRECTABLE``.
     - top ``test=ecc``
