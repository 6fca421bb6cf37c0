Cayenne-DBF design plan
=======================

Cayenne-DBF is the receive digital beamformer and channelizer of a spot-beam
navigation payload. It takes 32 antenna elements of 12-bit I/Q at 66.25 Msps,
splits each element into 16 channels with a polyphase filter bank and a
16-point FFT, weights every channel into four steerable beams and sums the
weighted channels over the array. We follow the narrowband method of "A Study
in the Design of Digital Beamformers" (section 7.4.1): channelize per element,
weight per channel, then sum across elements.

The design is built in ASAP7 at 1.06 GHz (period 943 ps) as eight identical
hardened element tiles (``dbf_tile``) in two columns of four, with a spine
between the columns. The spine holds the array sum, the calibration loop, the
steering-weight store and the APB4 port. The top module is ``dbf_top``.

Levels
------

=================  ========  ==================  ==============  ==============  ======
level              module    instances           planned cells   synthesized     macros
=================  ========  ==================  ==============  ==============  ======
tile (hardened)    dbf_tile  u_tile0 to u_tile7  46,000          46,581 (r29)    5
top (spine, ends)  dbf_top   1                   54,400          54,779 (r29)    1
total                                            about 422,000   427,427         41
=================  ========  ==================  ==============  ==============  ======

The planned sizes are corrected from synthesis at ``TAPS = 6``. The first
runs at this ``TAPS`` (``r02`` and ``r05``) gave 46,257 and 54,468 cells,
the frozen RTL gave 45,906 and 54,377 (runs ``r17`` and ``r18``), and the
RTL after the mend of the write port, correlator, correction block and bridge
gives 46,581 and 54,779 (run ``r29``; 46,195 and 54,779 in ``r27`` before the
last write-port change). The top's count includes its eight tile instances, which the total leaves out.
The planned sizes replace the first estimate of 27,000 cells a tile and
18,000 for the spine, which the design exceeds by 1.7 and 3.0 times.
Placement with repair adds about 7% to the tile (49,562 cells in run
``r02``).

Tile ``t`` serves elements ``4t`` to ``4t+3``. Tiles 0 to 3 form the west
column, rows 0 (north) to 3 (south), placed flipped (MY). Tiles 4 to 7 form the
east column, rows 0 to 3, placed as drawn (R0).

The tile's size is set by the parameter ``TAPS``, the taps per polyphase
branch. We accept 6 to 9. The first synthesis gave 48,339 cells at 8 and
46,257 at 6, far above the first estimate, so ``TAPS`` is set to 6, the legal
value nearest that estimate.

Size by unit
~~~~~~~~~~~~

We split the cells, area and flip-flops by unit with a second synthesis of
each level that keeps every module as its own hierarchy
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) and otherwise
uses the settings of the flat runs. The two tables below, with their notes,
are written by ``make size-breakdown`` (``scripts/size_breakdown.py``). The
flat figures are those of ``r17`` for the tile and of ``r20`` for the top,
whose synthesis repeats the 54,377 cells of ``r18``. A unit's count
includes the clock gates and tie cells inside it, and the lockup latches
are not counted as flops.

==================  ======  ========  =====  ======  ====================================================
unit                cells   area um2  flops  macros  use
==================  ======  ========  =====  ======  ====================================================
u_input             857     118       218    0       input registers, window check, snapshot
u_clear             48      7         8      0       RAM clear counter
u_write_port        1,258   156       240    0       transfer capture, shadow writes, bank swaps
u_filter            10,843  1,340     997    0       six tap products, branch sum, coefficient registers
u_history_ram       1       1,517     0      1       history macro
u_coef_ram          2       229       0      1       coefficient macro
u_fft               15,253  2,079     2,858  0       twiddle products, 60 words of feedback delay
u_reorder           119     15        18     0       reorder addresses, frame parity
u_reorder_ram       3       229       0      1       reorder macro
u_weighting         8,435   1,060     849    0       complex multiply-accumulate, weight copies, operands
u_weight_ram        4       550       0      2       two weight macros
u_correlator        10,624  1,342     1,207  0       tone product, four 44-bit accumulators
u_tx                419     73        208    0       two stages of the 104-bit transmit bus
dbf_tile own logic  5       0         0      0       scan_out tie-off
units kept, sum     47,871  8,718     6,603  5
flat synthesis      45,906  8,508     6,602  5
==================  ======  ========  =====  ======  ====================================================

With its units kept, dbf_tile has 1,965 more cells (4.3%), 1 more flop and
210 um2 more area than in the flat synthesis. Each unit is then optimized
alone, so registers with equal inputs in two units are not merged and no
logic is shared or restructured across a unit boundary.

==================  ======  ========  =====  ======  ======================================================
unit                cells   area um2  flops  macros  use
==================  ======  ========  =====  ======  ======================================================
u_tile0 to u_tile7  8       -         0      8       tiles, black boxes here
u_correction        38,158  4,541     4,145  0       two 27x24 multipliers, result buffer, gain store
u_update_engine     11,081  1,399     988    0       four 16x16 multipliers, beat pipeline, write registers
u_tone_ref          1,011   114       65     0       256-entry tone table in logic, phase accumulator
u_steer_ram         983     3,491     189    1       steering macro, SECDED encode and correct, clear
u_regfile           2,179   268       348    0       settings, status, counters, read multiplexer
u_array_sum         2,924   517       1,006  0       row captures, pair sums, carry-save chain
u_row_drive0 to 3   1,152   191       564    0       row copies of the write port, tone and settings
u_apb_slave         458     55        86     0       pclk half of the APB bridge
u_bridge_clk        506     63        94     0       clk half of the bridge, reset stretch
synchronizers       18      3         6      0       rst_n and presetn synchronizers
lockup latches      24      5         0      0       latches at the scan joints
dbf_top own logic   943     157       449    0       column-end bus stages, reset register, error capture
units kept, sum     59,445  10,803    7,940  9
flat synthesis      54,377  10,259    7,523  9
==================  ======  ========  =====  ======  ======================================================

With its units kept, dbf_top has 5,068 more cells (9.3%), 417 more flops and
544 um2 more area than in the flat synthesis. Each unit is then optimized
alone, so registers with equal inputs in two units are not merged and no
logic is shared or restructured across a unit boundary.

Where the cells go:

- In the tile, the FFT, the filter, the correlator and the weighting hold
  45,155 of the 47,871 cells (94%). The FFT is the largest unit, and 2,152
  of its 2,858 flops are the feedback delays.
- In the top, the correction filter holds 38,158 cells (64%) and the update
  engine 11,081 (19%). A generic Yosys count of the spine gave them close
  to the same shares, 30,528 and 8,372 of its 45,587 generic cells. The
  correction filter's two 27x24 multipliers take 10,050 cells, and the
  rest of the unit holds 3,655 flops, 2,560 of them in the 32-element
  result buffer and gain store. The update engine's four 16x16 multipliers
  take 8,020 cells.
- The first estimates were made per level only, so no unit has one. The
  tile's units sum to 47,871 cells against 27,000, and the top's own logic
  to 59,437 against 18,000 for the spine.

The two syntheses differ in ways that we traced:

- In the flat tile, bit 0 of the filter's coefficient read address and
  bit 5 of the weighting's weight read address are one register, because
  both load ``position[0]``. This is the one flop by which the tile's
  figures differ.
- In the flat top, the registers of the four row drives have equal inputs
  and are merged into one set, so all eight tiles are driven from the same
  registers except ``wr_valid``. This accounts for all 417 extra flops of
  the top.
- The remaining difference is in gates, spread over all cell types. We did
  not trace it cell by cell.

Number formats
--------------

All data are two's complement. We use two helper operations throughout:

- ``rnd(x, k)`` is ``(x + 2^(k-1)) >> k`` with an arithmetic shift (round half
  up), and ``rnd(x, 0) = x``.
- ``sat(x, w)`` clamps ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``.

A complex value has an I and a Q part of the same width. A complex product
``a * b`` is ``(a.i*b.i - a.q*b.q, a.i*b.q + a.q*b.i)`` computed exactly, and
``conj(b)`` is ``(b.i, -b.q)``. Rounding and saturation act on each part.

Tile timing
-----------

Every element delivers one sample every 16 cycles, and all 32 elements are
sampled in the same cycle. A tile therefore handles one sample every 4 cycles
(a slot), and a frame is 16 samples of each element, or 256 cycles.

We count clock edges from the tile's reset. Edge ``E0`` is the first rising
edge of ``clk`` at which the tile samples ``rst_n`` high. The RAM clear
occupies edges ``E0`` to ``E127``. Window ``w`` (w = 0, 1, ...) consists of the
16 edges ``E(128 + 16w)`` to ``E(128 + 16w + 15)``, and window frame ``F``
consists of windows ``16F`` to ``16F + 15``. All tiles leave reset on the same
edge, so counters, branch indices and tags agree across the array. Element
data never sets the phase.

Input stage
~~~~~~~~~~~

Each element's input register, at the outer edge, loads on that element's own
``elem_valid``. A sample belongs to window ``w`` when ``elem_valid[e]`` is high
at one of the window's edges. At the end of each window the tile takes the
four samples:

- exactly one valid in the window: that sample;
- no valid: a zero sample;
- two or more valids: the last one.

The last two cases raise ``elem_error[e]`` for exactly one cycle, within 8
cycles of the window's last edge. Samples that arrive during the RAM clear
are ignored and raise no error.

The sample of element ``e`` in window ``w`` is ``x_e[w]``. Its branch is
``b = w mod 16`` and its input frame is ``f = w div 16``.

Polyphase filter
~~~~~~~~~~~~~~~~

The coefficient of branch ``b``, tap ``t`` (t = 0 to TAPS-1) is ``c[b][t]``, a
14-bit value from the active coefficient bank. The branch output is

    ``v_e[f][b] = sat(rnd(sum over t of c[b][t] * x_e[16(f - t) + b], 12), 16)``

for I and Q alike, with ``x`` taken as zero before window 0. The I and Q
products use the same coefficient. The coefficient bank that applies is the
one active when the filter processes the first sample of frame ``f`` (see
Bank swaps).

The history RAM word at ``{e[1:0], b[3:0]}`` holds the last ``TAPS`` samples of
branch ``b``, sample ``t`` (t = 0 newest) in bits ``[24t+23:24t]``, I in the
upper 12 of them. Each slot reads the word, shifts in the new sample and
writes it back. Unused bits are written as zero.

FFT
~~~

A 16-point FFT of ``v_e[f][0..15]`` gives ``X_e[f][k]``, k = 0 to 15, where
channel ``k`` is ``sum over n of v[n] * W^(nk)`` with ``W = exp(-j 2 pi / 16)``.
We compute it as a radix-2^2 decimation in frequency, with
``n = 8 n1 + 4 n2 + n3`` and ``k = k1 + 2 k2 + 4 k3a + 8 k3b``:

1. ``s1[k1][n] = v[n] + (-1)^k1 v[n+8]`` for n = 0 to 7 (17 bits).
2. ``s2[k1][k2][n3] = s1[k1][n3] + (-1)^k2 (-j)^k1 s1[k1][n3+4]`` for
   n3 = 0 to 3 (18 bits). Note that ``-j (a + jb) = b - ja``.
3. ``s3 = rnd(s2 * T[m], 14)`` with ``m = n3 (k1 + 2 k2)`` (19 bits). The
   twiddle ``T[m]`` has parts ``round(16384 cos(2 pi m / 16))`` and
   ``-round(16384 sin(2 pi m / 16))``, so ``T[0] = (16384, 0)`` and the
   product is exact there.
4. ``s4[k3a][n3b] = s3[n3b] + (-1)^k3a s3[n3b + 2]`` for n3b = 0, 1
   (20 bits), where ``s3[n3]`` stands for ``s3[k1][k2][n3]``.
5. ``s5 = s4[k3a][0] + (-1)^k3b (-j)^k3a s4[k3a][1]`` (21 bits).

The channel output is ``X_e[f][k] = sat(rnd(s5, 5), 16)``. Note that this
saturation cannot act: with 16-bit branch outputs every part of ``s5`` stays
below ``2^19 sqrt(2)``, so ``X`` stays below 23,170, and the RTL leaves the
clamp out. The same holds for the partial sum (below 370,727 against
524,287) and for the correlator result (below ``2^22``).

The FFT is a single-path delay-feedback pipeline that serves the four element
streams interleaved, so its feedback delays are four times the usual length
(32, 16, 8 and 4 complex words, 60 in all). It emits the channels of a frame
in bit-reversed order, the four elements of one channel consecutive.

Reorder buffer
~~~~~~~~~~~~~~

The 64x64 two-port RAM holds one frame of FFT outputs at ``{element, channel}``
position, I in bits [31:16] and Q in bits [15:0]. It is written in the FFT's
bit-reversed order and read in natural channel order. The write of one frame
goes to the addresses that the read of the previous frame has just freed, so
read and write addresses alternate between two sequences from frame to
frame: the natural sequence ``{c, e}`` in even frames and the bit-reversed
sequence ``{bitrev(c), e}`` in odd frames. The read trails the write by a
fixed number of slots that is larger than the longest wait of any channel
(36 slots) and smaller than one frame, and never reads the address being
written in the same cycle.

Weighting
~~~~~~~~~

The weight of element ``e``, channel ``c``, beam ``m`` is ``W[e][c][m]``, 12-bit
I and Q, from the active weight bank. One complex multiply-accumulate per
cycle forms, in each slot, one beam-channel partial sum

    ``P[f][c][m] = sat(rnd(sum over e of W[e][c][m] * X_e[f][c], 10), 20)``

for the tile's four elements. The slots of a frame carry channel 0 beams 0 to
3, then channel 1 beams 0 to 3, and so on, so ``psum_tag = {c[3:0], m[1:0]}``
counts 0 to 63 through a psum frame.

The active weight RAM's word at ``{e[1:0], c[3:0], m[1]}`` holds beams
``2 m[1]`` (bits [23:0]) and ``2 m[1] + 1`` (bits [47:24]), each with I in the
upper 12 bits. Bits [63:48] are zero.

Partial-sum output
~~~~~~~~~~~~~~~~~~

``psum_valid`` is high in every fourth cycle from its first assertion, which
carries tag 0 of the partial sums of input frame 0. It stays periodic until
the next reset. The edge at which ``psum_valid`` first rises is fixed by the
design; it is ``E(PSUM_FIRST)`` with ``PSUM_FIRST`` given in the interface
description, and psum frame ``f`` begins at ``E(PSUM_FIRST + 256 f)``.

Correlator
~~~~~~~~~~

For each element the tile accumulates ``X_e[f][c_tone] * conj(ref[f])`` on the
calibration-tone channel ``c_tone = cfg_tone_channel``, where ``ref[f]`` is the
tone reference that the tile accepted during window frame ``f``. With
``n = cfg_corr_frames_log2``, integration group ``g`` covers input frames
``f`` with ``f div 2^n = g``. At the end of each group the tile sends

    ``R_e[g] = sat(rnd(sum over the group, n + 5), 24)``

for e = 0 to 3, one element per beat in four consecutive cycles with
``corr_valid`` high and ``corr_elem = e``. The first beat of group ``g`` is
at ``E(419 + 256 f + 16 bitrev(c_tone))``, where ``f`` is the last frame of
the group. A group is sent only if
``cfg_corr_enable`` was high from the processing of its first frame to that
of its last; while it is low the accumulators are held at zero. The
configuration inputs are static while a group is being integrated. The tile
samples ``cfg_corr_enable`` once per frame, at ``E(401 + 256 f)`` for frame
``f``.

Write port and bank swaps
~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is accepted at an edge where ``wr_valid`` is high. With
``wr_kind = 0`` it writes the weights of ``{element, channel} = wr_addr[5:0]``,
beam ``m`` from ``wr_data[24m+23:24m]`` (I in the upper 12 bits), into the
shadow weight RAM as two RAM words. With ``wr_kind = 1`` it writes
``wr_data[63:0]`` into word ``wr_addr[4:0]`` of the shadow coefficient bank
(``wr_addr[5]`` must be zero). Coefficient word ``{b[3:0], h}`` holds taps
``4h`` onwards of branch ``b``: the 128 bits ``{word 1, word 0}`` of a branch
hold tap ``t`` in bits ``[14t+13:14t]``. Transfers and swaps accepted during the RAM
clear are ignored.

``wr_swap_weights`` and ``wr_swap_coefs`` are one-cycle strobes, accepted on
their own or in the same cycle as a transfer. A transfer in the same cycle
lands in the shadow bank before the flip. The flip happens at the next frame
boundary of the stage that reads the bank:

- A coefficient swap accepted at edge ``T`` applies from the first input frame
  ``f`` whose first filter step follows ``T``. The filter steps of frame ``f``
  start at edge ``E(128 + 256 f + COEF_BOUNDARY)``, and the swap applies from
  the first ``f`` with that edge later than ``T``.
- The weight banks can flip at the edges ``E(PSUM_FIRST + 256 k -
  WEIGHT_LEAD)`` for k = -1, 0, 1 and so on (the first is E336), and psum
  frame ``f`` uses the bank chosen at the edge with ``k = f``. A weight swap
  accepted at edge ``T`` flips the banks at the first of these edges later
  than ``T``.

``COEF_BOUNDARY`` and ``WEIGHT_LEAD`` are given in the interface description. A
flip therefore follows its swap by at most 256 cycles plus the tile's
acceptance latency, within the 264 cycles that the spine waits before it
sends another transfer of the same kind.

A coefficient swap activates the shadow bank as written, so a new set must
write all 32 words of its bank before its swap. After the clear both banks of
both kinds hold zeros.

Transmit bus
~~~~~~~~~~~~

The 104-bit bus (``tx[95:0]`` data, ``tx[96]`` valid, ``tx[103:97]`` tag)
passes through two register stages from ``tx_in`` to ``tx_out``. It does not
interact with the rest of the tile. The valid bit is reset by ``rst_n``.

Spine
-----

Reset and frame timing
~~~~~~~~~~~~~~~~~~~~~~

The top's ``rst_n`` passes a two-flop synchronizer and one distribution
register, so the tiles see it three edges after the top. The spine's own
logic uses the same synchronized reset, and counts the same windows and
frames as the tiles.

APB4 slave and bridge
~~~~~~~~~~~~~~~~~~~~~

The APB4 slave runs on ``pclk``. Each access crosses into ``clk`` through a
toggle request and acknowledge: the ``pclk`` half flips ``req`` with the
address, data and direction held stable, and the ``clk`` half copies them into
``clk`` registers when the synchronized ``req`` differs from its ``ack``. The
``clk`` half executes the access, then flips ``ack`` with the read data and
error held stable. The ``pclk`` half completes the access (``apb_pready``
high) when the synchronized ``ack`` equals ``req``.

Resets of the bridge follow these rules:

- The handshake flip-flops on both sides are reset only by ``presetn``,
  synchronized into each domain. ``rst_n`` never resets them.
- The ``clk`` half's handshake stays in reset for 64 ``clk`` cycles after its
  synchronized ``presetn`` is released, longer than the 4 ``pclk`` periods
  that the ``pclk`` half needs to clear ``req``. Neither half can then see a
  request that was never made, provided that ``presetn`` stays low for at
  least two ``pclk`` cycles while ``pclk`` runs.
- The ``clk`` half's execution registers (the copied command and a busy
  flag) are reset by ``rst_n`` only. An access that has reached them when
  ``presetn`` arrives completes in the ``clk`` domain with its own address and
  data, and its reply is discarded. A new request is taken only when the busy
  flag has cleared.
- The reply registers have no reset and load only on the edge that flips
  ``ack``, so the reply is stable whenever the ``pclk`` half may capture it.
- While the ``clk`` domain is in reset, the ``clk`` half answers each request
  at once with ``apb_pslverr`` and no effect.

Register file
~~~~~~~~~~~~~

The register file sits in the ``clk`` domain. The map is in the interface
description. Every write with ``apb_pstrb`` other than ``4'b1111`` and every
access to an unmapped address completes with ``apb_pslverr`` and no effect.

Steering RAM
~~~~~~~~~~~~

One ``fakeram7_2048x39`` holds the steering weights at ``{e[4:0], c[3:0],
m[1:0]}``: a 32-bit word (16-bit I in bits [31:16] and Q in bits [15:0])
protected by a (39,32) Hsiao SECDED code in bits [38:32]. Any single flipped
bit is corrected, and any two are detected.

- After ``rst_n`` the spine clears the RAM to zero words with valid check bits
  in 2,048 cycles. APB steering accesses wait (``apb_pready`` low) until the
  clear ends. Register accesses do not wait.
- An APB access takes the RAM for one cycle ahead of the update engine.
- A read that corrects a bit sets ``ECC_CORRECTED``. A read with a double-bit
  error completes with ``apb_pslverr``, returns zero and sets
  ``ECC_UNCORRECTABLE``.
- ``ECC_INJECT_DATA`` and ``ECC_INJECT_CHECK`` flip the given bits of the next
  APB steering write as it is stored, and then clear themselves. This is the
  only way to test the code through the ports.

Tone reference
~~~~~~~~~~~~~~

A 16-bit phase accumulator ``p`` starts at ``p_0 = 0`` after reset. At
position 64 of window frame ``f`` the spine adds the ``TONE_STEP`` value held
at that edge, so ``p_(f+1) = p_f + TONE_STEP``. The reference for input frame ``f`` uses
``i = p_f[15:8]`` and is ``(round(2047 cos(2 pi i / 256)), round(2047 sin(2 pi i
/ 256)))``. It is sent to all tiles with equal latency during window frame
``f``, and the tiles see ``tone_valid`` at position 128 of the window frame.

Correction filter
~~~~~~~~~~~~~~~~~

Each element has a complex gain ``K[e]``, 16-bit I and Q with 14 fraction bits
(1.0 is 16384), reset to 1.0. When ``LOOP_ENABLE`` is set, each correlator
result ``R = R_e[g]`` updates ``K = K[e]`` once:

1. ``Q = rnd(K * R, 14)`` (the tone that ``K`` gives, 26 bits).
2. ``E = TARGET - Q``.
3. ``U = E * conj(R)``.
4. ``m`` is the position of the leading one of ``max(|R.i|, |R.q|)``, so that
   ``2^m <= max < 2^(m+1)``.
5. ``K = sat(K + rnd(U, s + 2m + 3 - 14), 16)`` with ``s = LOOP_SHIFT``.

No update is made when ``max(|R.i|, |R.q|) < 64``; ``m`` is then at most 5 and
the shift could turn negative. Each update multiplies the error of ``K R`` by
``1 - |R|^2 / 2^(s + 2m + 3)``. Because ``|R|^2 / 2^(2m)`` lies between 1 and 8,
this factor lies between 0 and 1 for every ``s >= 0``, at any phase and any
tone level, so the loop converges without overshoot. A saturated part of
``K`` sets ``K_SATURATED``.

Update engine
~~~~~~~~~~~~~

For each ``{element e, channel c}``, in the order e = 0 to 31, c = 0 to 15,
the engine reads the four steering words of beams 0 to 3 and computes

    ``W[m] = sat(rnd(S[m] * K[e], 18), 12)``

(14 bits for ``K``'s fraction and 4 for the 16-bit to 12-bit step), and writes
the 96-bit result to tile ``e div 4`` as one transfer. A steering word that
fails its check gives ``W[m] = 0`` for that beam and sets
``ECC_UNCORRECTABLE``. After a full pass (2,048 reads) the weight swap goes to
all tiles in the cycle of the last transfer. The engine then sends no weight
transfer for 264 cycles.

The engine runs passes only while ``ENGINE_ENABLE`` is set (reset 0).
Clearing the bit stops it at the end of the current pass, and
``ENGINE_BUSY`` stays set until that pass has sent its swap. Software clears
the bit, waits for ``ENGINE_BUSY`` to clear, uploads a table and sets the bit
again, so no table goes live in pieces.

Coefficients are written over APB into ``COEF_DATA_LO``, ``COEF_DATA_HI`` and
then ``COEF_COMMAND``, which sends one coefficient transfer to all eight tiles
in one cycle, with ``wr_swap_coefs`` when its swap bit is set. After a
coefficient swap, a write to ``COEF_COMMAND`` waits for 264 cycles. A
coefficient transfer takes one engine slot, so no tile gets two transfers
within 4 cycles.

Array sum
~~~~~~~~~

A register captures each tile's partial sum at its row. A chain runs north:
row 3 adds its two tiles, and each row further north adds its own pair to the
running sum, with its own captures delayed to match. The north end forms
``beam = sat(rnd(sum of 8, 3), 20)`` and registers the beam output. From the
tile's ``psum`` register to ``beam_*`` this is 6 cycles (limit 7). The spine
checks that all eight ``psum_valid`` and ``psum_tag`` agree and keeps the
sticky bit ``TAG_MISMATCH``.

Column ends
~~~~~~~~~~~

One register stage at the south end and one at the north end of each column
joins the transmit bus to the top ports. Port to port this is 10 cycles in
both columns (limit 11).

Memories
--------

==================  =====  ===================================  =========================
macro               count  use                                  port use
==================  =====  ===================================  =========================
fakeram7_64x256     8      polyphase history, TAPS x 24 bits    one read, one write a slot
fakeregfile_64x64   8      coefficients, two banks of 32 words  two reads a slot
fakeregfile_64x64   8      channel reorder buffer               one write, one read a slot
fakeregfile_128x64  16     weights, active and shadow macros    one read a cycle
fakeram7_2048x39    1      steering weights with SECDED         APB and update engine
==================  =====  ===================================  =========================

Each memory sits behind a wrapper module. We write our own behavioural models
with one cycle of read latency. A two-port read of the address being written
in the same cycle returns undefined data in our model, and the design never
does it. The kit's memory libraries are typical-only, so every figure that
depends on them is an estimate.

Floorplan
---------

The tile is drawn with its spine edge on the west. Data flows east to west:
elements enter at the east edge, the polyphase filter sits in the east half,
the FFT in the middle, and the reorder buffer, the weighting and the
partial-sum output in the west half. Every macro has all its pins on its
west edge (M4), so every macro faces west, toward the logic that uses it and
toward the spine in both orientations.

Tile outline
~~~~~~~~~~~~

The core is sized from the first synthesis at ``TAPS = 6`` (run ``r02``):

- standard cells 6,011 um2 and macros 2,586 um2, together 8,597 um2;
- at 52% utilization a core of 16,533 um2;
- at 1.6:1 and a 1.08 um margin, a die of 165.456 x 103.410 um and a core of
  163.296 x 101.250 um.

This replaces the first estimate of 134 x 84 um, which assumed 27,000 cells.
At RTL freeze the outline was fixed at the one that 52% gave the frozen RTL
(run ``r17``): a die of 165.186 x 103.140 um (17,037 um2) and a core of
163.026 x 100.980 um. A later RTL change keeps the outline and moves the
utilization instead, to 0.523 for the current RTL.

Macros and bands
~~~~~~~~~~~~~~~~

- The history RAM (33.25 x 46.8 um) is flush with the north-east corner.
- The coefficient RAM stands 16 um back from the east edge on the south edge,
  so that the east edge below the history RAM is free for the 100 element
  pins and their registers.
- The transmit-bus band is 20 um wide on the tile's centre line. ``tx_in`` on
  the south edge and ``tx_out`` on the north edge have the same x, so stacked
  tiles line up in either orientation. No macro enters the band.
- The two weight RAMs (33.6 um each, 67.2 um stacked) stand just west of the
  band, flush with the north edge. The reorder RAM stands east of the band
  beside the FFT, with a 10 um channel at its pins, because all three small
  RAMs stacked would need 95.2 um against a core height of 100.98 um less
  the clearance for rows and pins.
- Every macro has a 2 um halo.

Top
~~~

The die holds the west column, the spine and the east column (run ``r10``):

=========  ==================  =========================================================
quantity   value               reason
=========  ==================  =========================================================
tile       165.5 x 103.4 um    the tile outline above
spine      45 um               steering RAM (20.33 um) and a logic column
channel    6 um                between stacked tiles, limit 10 um
strip      20 um               column-end bus registers and pins
port       3.8 um              70 sites between each outer die edge and its tiles
column                         for the element port buffers beside their pins
die        385.8 x 471.6 um    2 x 165.5 + 45 + 2 x 3.8 wide, 4 x 103.4 + 3 x 6 +
                               2 x 20 high
=========  ==================  =========================================================

The channels are kept free of cells and carry only the bus and the grid.
The steering RAM stands upright in the northern half of the spine.

Latencies
~~~~~~~~~

- From a tile's ``psum`` register to ``beam_*``: the row capture, the pair
  sum, three chain stages (rows 2, 1 and 0, the last of them against row 0's
  pair delayed by two) and the north-end register, 6 cycles against a limit
  of 7.
- Transmit bus: one column-end register at each end and two stages in each
  of the four tiles, 10 cycles port to port in both columns against a limit
  of 11.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 0.5% in the tile and
2.5% at the top, since the drops of the two levels add. Each SRAM is counted
at 3 mW. The tile grid uses M1 and M2 rails, M5 vertical and M6 horizontal
straps and supply pins on M6. Over each memory, extra M5 straps at a 1.08 um
pitch cross its M4 supply bars. The register files are only 8.36 um wide, so
the core's 5.4 um strap pitch reached their bars through one or two straps,
and the routed tile of run ``r04`` dropped 9.7 mV (1.39%) at them. The top adds M7 straps landing on the tile
pins, and M8 and M9 straps fed from a bump grid of at most 50 um pitch.
SLVT cells may be at most 28% of each level's cells. The tile has 11.3%
after placement (run ``r02``).

Clock structure
~~~~~~~~~~~~~~~

The clock enters at the spine's north end and runs to the spine's
mid-height. From there equal branches feed the four row taps and the two
column-end strips, so that every tap has the same latency. Each row tap
drives both tiles' ``clk`` pins and the row's spine registers. Spine
registers that exchange data with a tile are clocked to match the tile's
own insertion delay.

Clocks, resets and modes
------------------------

=======  ==============  ===============  ===============================
clock    period in func  period in shift  source
=======  ==============  ===============  ===============================
clk      943 ps          10 ns            top port at the spine's north end
pclk     10 ns, async    10 ns            top port at the spine's north end
=======  ==============  ===============  ===============================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. The derate
is 5% early and late on cells and nets, and 10% on the typical-only macros.
All registers use synchronous reset, since no ASAP7 scan flip-flop has an
asynchronous one.

``rst_n`` alone resets the ``clk`` domain, the tiles included. While it is
asserted, APB transfers complete with ``apb_pslverr`` and have no effect,
``beam_valid`` and the transmit-bus valids are low, and element samples are
ignored. ``presetn`` alone resets the APB slave and the bridge, and the
beamformer keeps running.

Scan is full, with chains per clock domain. A tile has four chains on its
spine edge. At the top, the chains of the four tiles in a column are joined
south to north through the spine with a lockup latch at each joint, and the
spine has its own chains. Clock gates are ICG cells behind a wrapper, with
``SE`` driven by ``scan_en``. In ``func`` the SDC holds ``scan_en`` and
``test_mode`` at 0, in ``shift`` at 1.
