Top, registered read port of K and R, on the tile of r17
========================================================

Run ``r18`` builds the top from synthesis in an empty build folder with the
RTL and flow of ``9ef7fdc``, on the routed views of ``r17``. Stages up to
global routing ran at ``NUM_CORES=8`` (``make
build/dbf_top/5_1_global_route.odb``), and detailed routing, fill, the ECO
stage, the final stage and the GDS at ``NUM_CORES=12`` (``make top-gds``),
with nothing else running beside the router.

Why
---

- The worst setup path of ``r12`` at sign-off ran from a gain register of
  the south rows through the 32-to-1 read mux of ``K`` and ``R`` to the
  register file's read data at the north end of the spine. The ECO stage
  tried on the routed top of ``r12`` left it at -35.6 ps. Commit ``3c13377``
  registers that read port in the correction block; a read of ``K`` or ``R``
  now takes one more ``clk`` cycle (an RTL change after freeze, for this
  reason).
- ``r15``, the first top on the new grid, was cut in detailed routing.

Results
-------

Synthesis gave 54,377 cells (``build/dbf_top/reports/1_synth_stat.txt``).

=====================================  ===============  ===============
state (flow SDC)                       setup at SS      hold at FF
=====================================  ===============  ===============
after placement repair                 +0.1 ps          not timed
after the tree and repair              -0.4 ps          +3.6 ps
global route, before repair            -34.7 ps         -10.2 ps
global route, after hold repair        -35.4 ps         -2.0 ps
=====================================  ===============  ===============

- At ``r15`` the same states read -11.2, -7.3 and -21.2 ps. The register
  file's read path has left the list of worst paths.
- Repair after the tree inserted 488 buffers for slew and capacitance and
  1,884 hold buffers; the hold repair on the global routes added 630.
- Global routing left no overflow; M3 was the fullest layer at 25.2%.

The worst path at global route runs from ``u_update_engine.gain[10]`` to
the partial product ``u_mult_iq.g_row[1].g_column[1].partial[15]``: 855 ps
of data path (clock to output 116 ps, two placement buffers and their wires
150 ps, the 8-by-8 product 589 ps), launched from a leaf of the row-0 register root at
652.6 ps and captured on the north-end root at 553.8 ps. The gain register
sits in the row-0 clock region while the multiplier sits in the north-end
one, and the row-0 root's tree has one level more. The clock arrivals of all
registers spread from 576.8 to 654.4 ps at SS at global route.

Routing and ECO
---------------

Detailed routing took seven passes (14,784, 1,871, 1,242, 28, 2, 2 and 0
markers) in 62.5 minutes at 24.6 GB and twelve threads. The ECO stage read
-56.5 ps setup and -19.9 ps hold on its extraction before any change,
-28.8 and -9.7 ps after the balance of the tree on extracted wires, and
setup +5.0 ps after 16 useful-skew swaps and the setup swaps. The final
stage's extraction read setup +5.56 ps at SS and hold -6.61 ps at FF (flow
SDC), with three pins over the slew limit.

Sign-off
--------

A full ``signoff run signoff/dbf_top.toml -j 11 --record`` was stopped
after 17 minutes, when ``parasitics`` had failed at all three corners::

    fail SS: 179 of 63131 loaded nets have no or partial parasitics (unrouted or open?)

The nets named there have guides and no wires in ``6_final.odb``. The ECO
stage had opened the router's incremental mode around its setup swaps
(``global_route -start_incremental`` and ``-end_incremental``), and closing
it routed the nets of the swapped cells again, globally only, which dropped
their detailed wires. The swaps keep every footprint, so the router is not
needed at all; the stage no longer opens it.

Before the stop, ``lock``, ``size``, ``design``, ``bench``, ``coverage``,
``placement``, ``gatesim``, ``grid`` and ``mutants`` had passed. A partial
run beside it, ``--only slack,electrical,ir,levels --out
build/signoff/top_partial_r18``, read:

=============  ==============================================================
check          result
=============  ==============================================================
slack          setup met at every corner in both modes (+5.6 ps at SS in
               ``func``); hold -6.6 ps at FF on 7 of 17,912 endpoints, 14.3
               ps in all
electrical     3 pins over the 320 ps slew limit at SS, worst 337.9 ps at
               ``_78099_/A2``, all on the net of ``_78097_``
ir             2.04% on VDD (14.3 mV at ``u_tile5``) and 1.87% on VSS (13.1 mV
               at ``u_tile3``), against 2.5%: met
levels         the tile's sign-off report says PASS: met
=============  ==============================================================

The timing figures count the 179 nets without wires as wires of no load,
so they are optimistic on those nets. The hold misses are shift paths from
a flop's QN straight to the next flop's SI in the update engine's
multipliers, one macro input (``u_steer_ram.u_ram``) and one element input
of ``u_tile4``. The rows ``dbf_top:ir`` and ``dbf_top:levels`` left
``signoff/pending``.
