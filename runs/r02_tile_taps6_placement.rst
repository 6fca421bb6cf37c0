Tile at TAPS 6, placement
=========================

Run ``r02``: the pipelined tile at ``TAPS = 6`` through synthesis and our
stages to detailed placement, at commit ``aabdbc2`` (RTL of ``cd6ba6c``),
timed at SS with the tile's ``func`` constraints and ideal clocks.

Synthesis gave 46,257 cells and 8,537 um2 with the five macros, 16.6% of
them SLVT. The floorplan sized the core from that at 52% utilization and
1.6:1, which gave a die of 165.456 x 103.410 um (core 163.296 x 101.250 um)
against the first estimate of 134 x 84 um.

::

    setup WNS -7.8 ps, TNS -31.3 ps, target WNS >= -47.0 ps met
    SLVT cells 5611 of 49557 (11.3%, at most 28%)
    worst slack min 11.62
    Design area 9343 um^2 57% utilization.
    u_fft.qq_middle[20]$_DFF_P_/D       -7.76 (VIOLATED)
    u_weighting.qi_low[19]$_DFF_P_/D    -4.69 (VIOLATED)

Seven endpoints miss by up to 7.8 ps, all in the FFT twiddle and weighting
partial products, whose carry chains set the stage delay. This meets the
placement target of 5% of the period. The same paths are the first to
watch after the clock tree and routing.

The floorplan check passes (utilization 0.520, ratio 1.600, macros with pins
west, coefficient RAM 15 um or more from the east edge, pins on their edges,
``tx_out`` over ``tx_in``, four chains of 1,632 flops). On a copy with the
coefficient RAM flush with the east edge and ``tx_out[0]`` moved by 2 um it
fails on both, as it must. The early sign-off run on this database passes
lock, taps, exceptions, constrained and sdc.

=======================  =========
stage                    time
=======================  =========
synthesis                207 s
floorplan, taps, grid    102 s
scan swap and stitch     32 s
global placement         521 s
repair                   63 s
detailed placement       82 s
=======================  =========

Times are with 4 threads. Not run here: hold with a clock tree, routing.
