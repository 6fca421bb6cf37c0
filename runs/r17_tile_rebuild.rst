Tile, rebuilt from a clean build folder
=======================================

Run ``r17`` rebuilds the tile from synthesis in an empty build folder with
the RTL and flow of ``9ef7fdc`` (tile files as in ``4fcba48``), with
``make tile-eco NUM_CORES=6`` and then ``make tile-views tile-gds
NUM_CORES=4``: the thread counts of ``r13`` up to the ECO stage and of
``r16`` after it.

Why
---

The build machine was replaced, and the top reads the tile's routed views,
GDS and sign-off report from the build folder. The run also shows whether
the flow repeats at a fixed thread count.

Results
-------

=========================  ====================  ====================
figure                     ``r13``/``r16``       ``r17``
=========================  ====================  ====================
after the tree and repair  +8.81 / +8.40 ps      +8.81 / +8.40 ps
detailed routing           5 passes, 0 markers,  5 passes, 0 markers,
                           76 min, 16.8 GB       74.6 min, 16.8 GB
after the ECO stage        +4.60 / +2.28 ps      +4.60 / +2.28 ps
=========================  ====================  ====================

Setup at SS and hold at FF, flow SDC. Every stage log matched the earlier
run's figures where the records give them. The views' digests
(``build/dbf_tile/abstract/routed.sha256``)::

    68bf12908b3b0ccf22b015c83687f3c13fce2b00f023fe0c2f25fd3582e880ad  dbf_tile.lef
    f52da2a7d632a280e6a11cebeb07f729cf8db664c497045d3e57b0c352ebb672  dbf_tile_ss.lib
    3f80fa02a30902c11d791b1121ee3045056684a03d4740522488428bf9f85c6b  dbf_tile_tt.lib
    58dcb47eef281b5f52bd764b37a74fd4c9dfb9e22219f3bee8b95d2173f007ef  dbf_tile_ff.lib

The digests of ``r16``'s views were not written down, so byte identity with
``r16`` is not shown; the figures above and sign-off's are the comparison.

Stage times at the thread counts above: global placement 592 s, the tree
508 s, detailed routing 4,476 s.

Sign-off
--------

``signoff run signoff/dbf_tile.toml -j 4 --out build/signoff/dbf_tile
--record`` passed every check in 26 minutes, and left ``runs/signoff.csv``
unchanged, so every figure that it records equals ``r16``'s::

    PASS  ir           2 of 2 items passed, 795 s
    PASS  drc          3 of 3 items passed, 1557 s
    PASS  mutants      2 of 2 items passed, 1585 s
    SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run
-----------

``signoff run signoff/dbf_tile.toml -j 12 --release --out
build/signoff/tile_release`` on the same database, on commit ``39232ce``,
with the top's release run starting beside it near its end, passed in
about 11 minutes::

    PASS  drc          3 of 3 items passed, 611 s
    PASS  rtl          6 of 6 items passed, 617 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the ``record`` check compares the run's figures with
``runs/signoff.csv`` and passed on all 15.
