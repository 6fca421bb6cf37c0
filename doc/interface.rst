Cayenne-DBF interface
=====================

This note gives what is seen at the ports and registers of both levels. The
arithmetic and the frame timing that the outputs follow are in the design
plan. Every output of both levels comes from a register, and every input
goes to a register first.

Top ports (dbf_top)
-------------------

====================  =====  ===  ======  =====================================================
port                  width  dir  clock   function
====================  =====  ===  ======  =====================================================
clk                   1      in           beamformer clock, 1.06 GHz
pclk                  1      in           APB clock, 100 MHz, asynchronous to clk
rst_n                 1      in   clk     reset of the clk domain, active low, synchronized
presetn               1      in   pclk    reset of the APB slave and bridge, active low, synchronized
scan_en               1      in           scan shift enable
test_mode             1      in           scan test mode
scan_in               12     in           scan chain inputs
scan_out              12     out          scan chain outputs
elem_valid            32     in   clk     one strobe per element
elem_i, elem_q        384    in   clk     element e in bits [12e+11:12e]
beam_valid            1      out  clk     high every fourth cycle in steady state
beam_i, beam_q        20     out  clk     array beam-channel sample
beam_tag              6      out  clk     {channel[3:0], beam[1:0]}
tx_w_in, tx_e_in      104    in   clk     transmit bus into the west and east columns
tx_w_out, tx_e_out    104    out  clk     transmit bus out of the north end of each column
apb_psel              1      in   pclk    APB4
apb_penable           1      in   pclk    APB4
apb_pwrite            1      in   pclk    APB4
apb_paddr             16     in   pclk    APB4, byte address, bits [1:0] ignored
apb_pwdata            32     in   pclk    APB4
apb_pstrb             4      in   pclk    APB4, must be 4'b1111 on writes
apb_pprot             3      in   pclk    APB4, ignored
apb_prdata            32     out  pclk    APB4
apb_pready            1      out  pclk    APB4
apb_pslverr           1      out  pclk    APB4
====================  =====  ===  ======  =====================================================

Scan chains 0 to 3 run through the west column's tiles (south to north), 4 to
7 through the east column's, 8 to 10 through the spine's ``clk`` registers and
11 through its ``pclk`` registers.

Transmit bus: ``tx[95:0]`` is data, ``tx[96]`` valid, ``tx[103:97]`` the tag.
A word driven onto ``tx_w_in`` at edge ``t`` leaves ``tx_w_out`` after edge
``t + 10``, and the east column is the same.

Tile ports (dbf_tile)
---------------------

Edges are given in the drawn (R0) orientation.

==========================  =====  ===  =====  ==================================================
port                        width  dir  edge   function
==========================  =====  ===  =====  ==================================================
clk                         1      in   west   tile clock
rst_n                       1      in   west   synchronized reset from the spine, active low
scan_en, test_mode          1      in   west   scan controls
scan_in, scan_out           4      io   west   scan chains
psum_valid                  1      out  west   partial sum valid, every fourth cycle
psum_i, psum_q              20     out  west   partial sum over the tile's elements
psum_tag                    6      out  west   {channel[3:0], beam[1:0]}
wr_valid                    1      in   west   transfer strobe
wr_kind                     1      in   west   0 weights, 1 coefficients
wr_addr                     6      in   west   {element[1:0], channel[3:0]}, or coefficient word
wr_data                     96     in   west   four beams of 24 bits, or a 64-bit coefficient word
wr_swap_weights             1      in   west   weight bank swap strobe
wr_swap_coefs               1      in   west   coefficient bank swap strobe
tone_valid                  1      in   west   tone reference strobe, once per frame
tone_i, tone_q              12     in   west   tone reference
corr_valid                  1      out  west   correlator result strobe
corr_elem                   2      out  west   element within the tile
corr_i, corr_q              24     out  west   correlator result
elem_error                  4      out  west   one-cycle pulse per faulty window
cfg_tone_channel            4      in   west   calibration-tone channel
cfg_corr_frames_log2        4      in   west   frames per integration group, log 2
cfg_corr_enable             1      in   west   correlator enable
elem_valid                  4      in   east   element sample strobes
elem_i, elem_q              48     in   east   element e in bits [12e+11:12e]
tx_in                       104    in   south  transmit bus in
tx_out                      104    out  north  transmit bus out, two stages later
==========================  =====  ===  =====  ==================================================

A correlator burst is four beats on consecutive edges with ``corr_valid``
high, elements 0 to 3 in turn. Between bursts ``corr_elem``, ``corr_i`` and
``corr_q`` hold the last beat of the previous burst. A reset clears
``corr_elem`` to 0. ``corr_i`` and ``corr_q`` have no reset: on the first
reset edge they may take the beat in flight, and then hold, so both are
undefined until the first burst after power-up.

While ``rst_n`` is low, ``psum_valid``, ``corr_valid`` and ``elem_error`` are
low, and an ``elem_error`` pulse that a reset cuts off is not given.

Tile timing constants
~~~~~~~~~~~~~~~~~~~~~

Edges count from ``E0``, the first edge at which the tile samples ``rst_n``
high (see the design plan, Tile timing).

==============  =====  ========================================================
constant        value  meaning
==============  =====  ========================================================
CLEAR           128    RAM clear, edges E0 to E127
PSUM_FIRST      608    edge of the first psum_valid (tag 0 of input frame 0)
COEF_BOUNDARY   16     first filter step of input frame f is at E(128 + 256f + 16)
WEIGHT_LEAD     16     weight bank of psum frame f is chosen at E(PSUM_FIRST + 256f - 16)
==============  =====  ========================================================

At the top, the tiles' ``E0`` is three edges after the first edge at which
``dbf_top`` samples ``rst_n`` high, and ``beam_*`` follow ``psum_*`` by 6 edges.
The element ports reach the tiles' input registers without a register of their
own, so the windows at the top are the tiles' windows.

Register map
------------

Addresses are byte offsets on ``apb_paddr``. Every register is 32 bits wide;
unused bits read as zero.

======  ================  ======  ==========  =================================================
offset  name              access  reset       fields
======  ================  ======  ==========  =================================================
0x000   CTRL              RW      0           [0] ENGINE_ENABLE, [1] CORR_ENABLE, [2] LOOP_ENABLE
0x004   STATUS            see     0           [0] ENGINE_BUSY (RO), [1] CLEAR_BUSY (RO),
                                              [2] ECC_CORRECTED, [3] ECC_UNCORRECTABLE,
                                              [4] TAG_MISMATCH, [5] K_SATURATED (sticky, write 1
                                              to clear)
0x008   TONE_CONFIG       RW      0           [3:0] TONE_CHANNEL, [11:8] CORR_FRAMES_LOG2
0x00C   TONE_STEP         RW      0           [15:0] phase step per frame
0x010   LOOP_SHIFT        RW      0           [4:0] s
0x014   TARGET_I          RW      0           [23:0] target, read sign-extended
0x018   TARGET_Q          RW      0           [23:0] target, read sign-extended
0x01C   PASS_COUNT        RO      0           [15:0] completed update passes, wraps
0x020   UPDATE_COUNT      RO      0           [15:0] correction rounds (one per group), wraps
0x024   ECC_INJECT_DATA   RW      0           [31:0] data bits to flip in the next steering write
0x028   ECC_INJECT_CHECK  RW      0           [6:0] check bits to flip in the next steering write
0x02C   COEF_DATA_LO      RW      0           [31:0] coefficient word bits [31:0]
0x030   COEF_DATA_HI      RW      0           [31:0] coefficient word bits [63:32]
0x034   COEF_COMMAND      RW      0           [4:0] word address, [8] swap; a write sends
0x038   ELEM_ERROR        W1C     0           [31:0] sticky copy of each element's elem_error
0x100   K[e]              RW      0x40000000  [31:16] K.i, [15:0] K.q, at 0x100 + 4e
0x180   R_I[e]            RO      0           [23:0] latest correlator result, at 0x180 + 8e
0x184   R_Q[e]            RO      0           [23:0] latest correlator result, at 0x184 + 8e
0x2000  STEER[a]          RW      0           [31:16] I, [15:0] Q, at 0x2000 + 4a, a = {e, c, m}
======  ================  ======  ==========  =================================================

Writes to STATUS and ELEM_ERROR clear the sticky bits whose write data is 1. The injection
registers clear themselves after the next APB steering write.

APB responses
~~~~~~~~~~~~~

=====================================================  ===========  ============  ==================================
case                                                   apb_pready   apb_pslverr   effect
=====================================================  ===========  ============  ==================================
write, apb_pstrb = 4'b1111, mapped address             after sync   0             written, except read-only registers
                                                                                  and fields, which keep their value
write, any other apb_pstrb                             after sync   1             none
unmapped address                                       after sync   1             none
steering read, no error or one corrected bit           after sync   0             data
steering read, double-bit error                        after sync   1             reads 0, sets ECC_UNCORRECTABLE
steering access during the RAM clear                   waits        as above      after the clear
COEF_COMMAND write within 264 cycles of a coef swap    waits        0             after the wait
any access while the clk domain is in reset            after sync   1             none
=====================================================  ===========  ============  ==================================

Where requests meet
-------------------

Steering RAM
~~~~~~~~~~~~

- APB against the update engine: the APB access takes the RAM for one cycle
  ahead of the engine, which stalls for that cycle. A steering word written
  by APB during a pass is seen by the pass if the engine reads it later.
- APB against the clear: APB steering accesses wait until the clear ends, so
  a write made just after reset is kept and reads back.
- A pass reads ``K[e]`` once, at the first read of element ``e``, and uses it
  for all 16 channels of that element.
- Clearing ENGINE_ENABLE during a pass stops the engine after the swap of that
  pass. ENGINE_BUSY is set from the first read of a pass to its swap.
- ECC_CORRECTED is set by engine reads as well as APB reads.

Coefficient commands
~~~~~~~~~~~~~~~~~~~~

- A write to COEF_COMMAND waits while the tiles are in their RAM clear and
  for 264 cycles after a coefficient swap. It then takes the next boundary
  between weight transfers, ahead of the engine, so transfers of both kinds
  stay at least 4 cycles apart across the array.
- A read of COEF_COMMAND returns the last command that was sent.

Correction gains
~~~~~~~~~~~~~~~~

- The correction filter reads ``K[e]`` when element ``e`` enters it and
  writes the new value 14 cycles later. An APB write to ``K[e]`` in the
  cycle of that write wins, and the update is lost. An APB write in the 13
  cycles before it is overwritten by the update. Software therefore writes
  ``K`` with LOOP_ENABLE clear.
- Clearing LOOP_ENABLE stops a round in progress. No ``K[e]`` is updated
  after the write that clears it has executed, so a ``K`` write made after
  that write completes is kept.
- CORR_ENABLE and TONE_CONFIG reach the tiles' configuration inputs one cycle
  after their register changes, before the access completes. ``R_I[e]`` and
  ``R_Q[e]`` hold a result from two cycles after the tile's beat. A round
  writes ``K[e]`` 17 + 4e cycles after tile 0's last beat.
- A read of ``K[e]``, ``R_I[e]`` or ``R_Q[e]`` takes one ``clk`` cycle more
  than a read of a register, since the correction block registers its read
  port. The value read is the one held in the cycle in which the access
  executes.
- UPDATE_COUNT counts the rounds that start while LOOP_ENABLE is set. A
  round starts with tile 0's last correlator beat of a group.

Tile write port
~~~~~~~~~~~~~~~

- The port takes at most one transfer in any 4 cycles.
- A swap in the same cycle as a transfer of its kind flips after the
  transfer has landed.
- Two swaps of one kind before its boundary flip once.
- A transfer accepted after a swap but before the flip lands in the bank
  that is about to become active. The spine never sends one: it waits 264
  cycles after each swap, which is longer than the 256-cycle frame plus the
  tile's acceptance latency.
- A transfer accepted at the flip edge itself lands in the new shadow bank.
- Transfers to one word land in the order of acceptance, so the word holds
  the last one's data. This holds also where the second word of the earlier
  transfer waits for the weighting to leave the bank (channel 15, accepted
  up to three edges after a flip).

Tile RAMs
~~~~~~~~~

- History RAM: the read and the write of one slot address the same word in
  different cycles of the slot, read first.
- Reorder buffer: the write of each slot goes to the address that the read
  of the previous frame freed at least one cycle earlier, and the read of a
  channel follows its write by at least one cycle.
- Coefficient and weight RAMs: the port writes the shadow bank while the
  filter or the weighting reads the active one. For six edges after a weight
  flip the weighting still reads the new shadow bank, and a word that it has
  yet to read there is written after that read. A read and a write therefore
  never meet on one word.

Element inputs
~~~~~~~~~~~~~~

- A valid at any edge of a window belongs to that window. With two or more
  valids the last sample is kept and ``elem_error[e]`` pulses once; with none
  the sample is zero and ``elem_error[e]`` pulses once.

Resets
~~~~~~

``presetn`` must stay low for at least two ``pclk`` cycles while ``pclk``
runs, and ``rst_n`` for at least two ``clk`` cycles while ``clk`` runs.

- ``rst_n`` alone: the ``clk`` domain and the tiles reset, the RAMs clear
  again, and APB accesses complete with ``apb_pslverr`` until ``rst_n``
  rises. The first access after ``rst_n`` rises is executed normally, a
  steering access after the clear.
- ``presetn`` alone: the beamformer keeps running. An access whose request
  has not reached ``clk`` is dropped. One that has reached it completes in
  the ``clk`` domain with its own address and data, and its reply is
  discarded. The first access after ``presetn`` rises is executed once the
  previous one has completed.
