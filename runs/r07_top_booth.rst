Top, Booth multipliers tried
============================

Run ``r07``: the placement of ``r05`` repeated in its own build folder with
Yosys's Booth mapping of every multiplier of the spine
(``make top-place TOP_BUILD=build/top_booth SYNTH_ARGS="-noabc -booth"``).
The aim was to shorten the correction filter's 14 x 12 partial products,
which limit ``r05``.

It made timing worse::

    setup WNS -59.5 ps, TNS -5107.6 ps, target WNS >= -47.0 ps: missed
      clk  WNS -59.5 ps at u_correction.u_mult_second.partial_hh[24]$_DFF_P_/D
    u_update_engine.u_mult_qi.partial_hl[15]$_DFF_P_/D   -49.8

==========================  ==========  ==========
figure                      r05         r07
==========================  ==========  ==========
clk WNS                     -49.8 ps    -59.5 ps
TNS                         -303 ps     -5,108 ps
spine cells after synthesis 54,468      57,129
cells after placement       65,587      67,415
==========================  ==========  ==========

The Booth encoders add a level in front of each partial-product tree that
the narrow operands here do not repay, and ABC still maps the compressor
trees against the full period. The setting was not adopted. Together with
the ABC delay target of ``r03`` this is the second attempt on the spine's
multipliers that missed. The next one is in the RTL: a three-way split of
the 27-bit operand with a third pipeline stage in ``dbf_pipe_mult``, which
moves the correction filter's and the update engine's schedules by one
cycle.
