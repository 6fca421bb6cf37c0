Tile, rebuilt on the rebudgeted constraints
===========================================

Run ``r21`` rebuilds the tile on the constraint set of ``04c152a`` with
``make tile-gds tile-views NUM_CORES=12``, from the floorplan on. It is the
reference run at 12 threads that later tile runs repeat.

Why
---

Flat timing of the top ``r20`` with the tile ``r17`` in all eight placements
missed in two classes (Cayenne-DBF port budgets, Rebudget):

- Setup in ``func`` in the reset-and-scan group, -42.0 ps in ``u_tile5``,
  -36.0 in ``u_tile6``, -26.9 in ``u_tile2`` and -20.3 in ``u_tile1``. Every
  miss ends on the SI pin of a chain's first flop, reached from one of the
  top's lockup latches by a half-cycle path. ``scan_en``'s case value does
  reach the scan mux: in the flat run the tiles' ``scan_en`` pins are
  untimed constants, and all 6,617 SE pins of the tile read 0 in ``func``.
  The cell's check ignores it. ``SDFHx1``'s Liberty has three setup arcs on
  SI, two with ``when`` conditions on SE and one with none, and the
  unconditioned arc times SI at every edge. The cell's function is
  ``IQN = (!D & !SE) | (!D & !SI) | (SE & !SI)``, which with SE at 0 is
  ``!D``, so SI is unobservable in ``func``. ``rst_n``, the group's real
  paths, met setup in every placement (worst +29.8 ps, ``u_tile0``).
- Hold at FF on the element inputs, -3.1 ps in ``u_tile4`` and -2.5 ps in
  ``u_tile0`` (``elem_q[33]``). These inputs come from the top's pins
  through one port buffer, so the top has no cell of its own to slow.

Change
------

``04c152a``:

- Both ``func`` SDCs mark setup on the scan joints as false, in ``func``
  only: the tile's from ``scan_in``, the top's through the 24 lockup
  latches' Q. Hold stays checked, and ``shift`` is unchanged.
- The tile's minimum input delay on ``elem_valid``, ``elem_i`` and
  ``elem_q`` goes from 0 to -20 ps, in ``func`` and ``shift``, so the tile's
  own hold repair adds the delay in every placement. The 20 ps cover the
  flat miss of 3.1 ps and the 4 to 6 ps by which hold inside a block reads
  worse flat than alone, with room for a new layout's clock tree.
- Every other group keeps its budget.

Every OpenROAD stage of the tile reads the flow SDC, which sources the
``func`` set, and the content key of each stage holds both files, so the
run starts again at the floorplan. The budgets first act in timing-driven
global placement and in the repairs from the resize stage on; synthesis
reads no SDC, so ``1_synth.v`` is kept. The outline comes from the synthesis
netlist and is the same as ``r17``'s (17,037.3 um2 against the goal of
17,050).

Results
-------

Setup at SS and hold at FF, flow SDC, in ps:

=============================  ===============  ===============
stage                          ``r17``          ``r21``
=============================  ===============  ===============
after resize (setup)           +2.02            +0.19
after the tree and repair      +8.81 / +8.40    +4.71 / +8.32
global route, after repair     -24.85 / +1.97   -29.71 / +1.69
detailed route                 0 markers        0 markers, 8 passes
ECO stage, before              not recorded     -0.32 / -0.32
ECO stage, after round 1       +4.60 / +2.28    +7.63 / +3.01
=============================  ===============  ===============

The ECO stage needed one round: 3 setup and 23 hold endpoints, 19 cells new
or resized, 38 nets routed again. The tile has 8,371 timing-repair buffers
against 8,001 in ``r17``; the 370 more are mostly the element inputs' hold
delay.

Stage times at 12 threads: global placement 501 s, the tree 524 s, global
route 618 s, detailed route 2,366 s (18.8 GB), the ECO stage 1,808 s (its
detailed route of the repaired nets took most of it), final 157 s, views
about 70 s a corner.

The views' digests (``build/dbf_tile/abstract/routed.sha256``). The LEF is
byte for byte that of ``r17``::

    68bf12908b3b0ccf22b015c83687f3c13fce2b00f023fe0c2f25fd3582e880ad  dbf_tile.lef
    98beaf18d5fa1546f78d2b95d892cbc3d2ab8d25e885f53f0791b3ae4ecd3f19  dbf_tile_ss.lib
    242abe1c67087acfe5290491eb0b37063cb70c0d2fb4ba4a6564c7dbeb9ff6ab  dbf_tile_tt.lib
    da6215dbaf420d2d5bc75d8dccc9f5893cae30b688d026d8d7d006a6f6136f4a  dbf_tile_ff.lib

An early flat session at FF in ``func`` with this tile inside the top of
``r20`` put the element inputs' hold at +8.2 ps (``u_tile4``) and +8.8 ps
(``u_tile0``), from -3.1 and -2.5.

Sign-off
--------

``make signoff`` (``scripts/signoff_all.sh`` of ``43727fa``, in a clean
checkout of that commit) ran ``signoff run signoff/dbf_tile.toml -j 3 --out
build/signoff/dbf_tile --record`` beside the top's layout run, in 2,585 s::

    PASS  slack        36 of 36 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  exceptions   3 of 3 items passed, 2430 s
    PASS  drc          3 of 3 items passed, 2504 s
    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
figure (sign-off)              ``r17``          ``r21``
=============================  ===============  ===============
setup, SS                      +4.60 ps         +7.63 ps
hold, FF                       +2.28 ps         +3.01 ps
IR drop                        0.442%           0.442%
power, TT, ``workload``        61.05 mW         61.14 mW
cell area                      7,144.7 um2      7,167.2 um2
die area (goal 17,050)         17,037.3 um2     17,037.3 um2
exceptions, endpoints          4, 0             5, 4
=============================  ===============  ===============

The fifth exception and its four endpoints are the ``scan_in`` setup paths
of ``func``. The goals check passed on the new outline goal.
