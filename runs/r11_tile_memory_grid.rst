Tile, memory straps and repair margins
======================================

Run ``r11`` rebuilds the tile from its power grid on, in ``build/tile_r11``,
with the synthesis and floorplan of ``r04``. It tests two changes made after
the full sign-off run of ``r04``:

- Each memory has its own M5 straps at a 1.08 um pitch (``e9d974a``).
- After the tree, ``repair_design`` runs with 20% margins, setup is repaired
  with every move at a 25 ps margin and hold at 10 ps, each memory clock gets
  a ``BUFx16f``, and hold is repaired once more on the global routes
  (``64d65d4``).

Placement, legalization and the tree before repair gave exactly the figures
of ``r04``. Stages ran with ``NUM_CORES=4`` up to placement and 8 from the
tree on.

Why
---

The full sign-off run of ``r04`` (``build/signoff/tile_full_r04``) failed
``ir`` with 1.39% on VDD and 1.32% on VSS against 0.5%::

    fail drop/VDD: 1.3883 % (at most 0.5), 9.72 mV at u_reorder_ram.u_ram (106.908, 15.024)

The worst drops were all at memories: 9.7 mV at the two 64x64 register files
and 5.1 mV at the two 128x64 register files, against at most 2.5 mV among
the cells elsewhere. The register files are 8.36 um wide, so the core's M5
straps at a 5.4 um pitch cross each of their M4 supply bars once or twice. On
the grid alone, with 3 mW in each memory, the old grid dropped 3.3 mV and the
new one 1.0 mV.

Results
-------

The tile was routed to zero violations in five passes (11,263, 1,198, 564,
7 and 0 markers), in 50 minutes at eight threads and 17.9 GB. The ECO stage then found misses on its
own extraction and began a round, which was stopped, because a round's
detailed routing takes about two hours (run ``r08``). The filled database
before the ECO was taken through the final stage in a scratch folder
(``build/tile_r11_ir``) and judged by sign-off with ``-D
build=build/tile_r11_ir``:

=================================  ===================  ===================
check                              ``r04``              ``r11``
=================================  ===================  ===================
IR drop, VDD / VSS                 1.39% / 1.32%        0.42% / 0.49%
setup at SS                        -9.5 ps, 6 ends      -25.8 ps, 8 ends
hold at FF                         -17.1 ps, 34 ends    +5.4 ps
hold at TT                         -6.7 ps              met
slew at SS                         48 pins, 362 ps      48 pins, 368 ps
power                              60.8 mW              61.1 mW
=================================  ===================  ===================

::

    PASS  ir           2 of 2 items passed, 658 s
    fail setup/func/SS: -0.025842 ns (at least 0), u_weighting.weight[10]$_DFF_P_/QN to u_weighting.qi_low[19]$_DFF_P_/D; 8 of 13475 endpoints miss

- The memory straps meet the tile's share of the IR drop, though VSS has only
  0.01% to spare.
- Hold is met at every corner. The ``BUFx16f`` memory clocks and the hold
  repair on the routes (74 buffers) removed the coefficient RAM's misses.
- Setup is worse. The weighting products' low partial products miss at SS in
  both runs, and in ``r11`` the repair after the tree met its 25 ps margin
  but left 5.9 ps after hold repair and legalization. These paths lose 20 to
  30 ps from the tree's estimate to extraction, so the margin is not the
  answer. The products need the carry-save form that the spine's multipliers
  now use.
- The slew misses are all loads of ``net4253``, 100 loads driven by one
  ``BUFx10`` (``place4253``) over an 18 x 16 um box. Placement estimates keep
  its slew under the limit, so ``repair_design`` never splits it, even at a
  20% margin. A fanout limit in the flow SDC would.

Not run
-------

``r11`` has no ECO result, GDS or views, and sign-off ran only the power,
IR, slack, electrical and parasitics checks on it. The top still uses the
views of ``r04``.
