Top, carry-save multipliers in the spine
========================================

Run ``r09``: the top with new multiplier RTL in the correction filter and the
update engine, through our stages to detailed placement, timed at SS with
``constraints/dbf_top_func.sdc`` and ideal clocks. The stages ran from a copy
of commit ``21c769f`` with the new RTL, because the flow files in the working
tree had changed since that commit. ``build/dbf_tile/abstract`` held the
routed tile's views, where ``r05`` used the trial abstract of ``r03``. Two
earlier placements are kept for comparison. ``r09a`` has the new correction
filter alone. ``r09b`` has the final logic, but its ``dbf_pipe_mult`` still
carried an unused option for a resolved product, which was then removed. The
three are in ``build/top_r08``, ``build/top_r08/engine`` and
``build/top_r08/final``.

The change
----------

``dbf_pipe_mult`` now splits its operands into ``PARTS`` pieces a side and
leaves the product as a sum and carry pair, one bit wider than the product.
The second stage reduces the partial products with full adders and no carry
propagation.

- The correction filter splits both 27x24 multipliers three ways, so the
  widest partial product is 9 x 8 bits instead of 14 x 12. The existing
  ``combined`` register adds both multipliers' pairs in one four-input adder.
  The subtracted product has its A operand negated at the operand register
  (``K.q`` for the real part of ``K R``, ``E.i`` for the imaginary part of
  ``E conj(R)``), and the add and subtract selection is gone.
- The update engine keeps the 2x2 split of its four 16x16 multipliers. Its
  sum stage adds two pairs and the rounding constant, and the QQ pair enters
  inverted with 2 more in the constant.

The pipelines keep their stages. Every edge of the filter and the engine is
as before (K is still written 14 cycles after its element enters). The
plan and the interface description are unchanged. The loop case of the
testbench gained one tone driven past full scale (element 23), whose ``R.i``
has its leading one at bit 16. No other element reaches that bit.

Quick measure
-------------

We synthesized ``dbf_correction`` alone with the top's Yosys and ABC settings
and timed it with ``sta`` at SS (943 ps, 30 ps uncertainty, 5% late derate,
no wires), in ``build/top_r08/scratch``.

==========================================  ============  ============  ==========
correction filter                           worst slack   its arrival   area (um2)
==========================================  ============  ============  ==========
2x2 split (``r05``)                         +67.7 ps      829.6 ps      4,455
3x3 split, nine-term sum in stage 2         -80.0 ps      977.0 ps      4,561
3x3 split, pairs added in ``combined``      +145.7 ps     750.3 ps      4,407
==========================================  ============  ============  ==========

The nine-term sum does not fit in one cycle, which rules out the three-way
split with a resolved product. The update engine alone had more than 230 ps
of slack in every form, so this measure could not predict its placed paths.

Placement
---------

Changing the filter alone (``r09a``) moved the worst path to the update
engine's final sum, at -73.5 ps against -17.2 ps in ``r05``::

    u_correction.u_mult_first.partial_hh[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  878.79  928.64  -49.85   r05
    u_update_engine.u_mult_qi.product[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  883.89  957.35  -73.46     r09a

With the engine's pairs as well, the target is met, and the worst paths are
now the scan outputs of the tiles to their ports::

    setup WNS -45.8 ps, TNS -168.4 ps, target WNS >= -47.0 ps: met
      clk            WNS     -45.8 ps at scan_out[6]
         1   20.02   36.75  201.44  408.66 v place9878/Y (BUFx12f_ASAP7_75t_SL)
    u_regfile.command_rdata[10]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  884.78  904.18  -19.40

The slacks below are the worst of each group of endpoints.

=================================  ==========  ==========  ==========  ==========
figure                             r05         r09a        r09b        r09
=================================  ==========  ==========  ==========  ==========
clk WNS (ps)                       -49.8       -73.5       -36.0       -45.8
TNS (ps)                           -303        -867        -74         -168
correction multipliers (ps)        -49.8       -0.2        +23.6       +47.5
correction ``combined`` (ps)       > -0.2      -18.5       +21.3       +144.8
engine multipliers (ps)            -17.2       -73.5       +1.3        +47.2
engine sum stage (ps)              > -0.2      -1.4        +8.8        +7.8
register file read data (ps)       -8.9        -32.8       +2.1        -19.4
tile scan outputs (ps)             > -0.2      -33.5       -36.0       -45.8
spine cells after synthesis        54,468      53,802      53,153      53,666
cells after placement              65,587      63,217      60,077      59,716
design area (um2)                  148,399     148,228     147,979     147,969
=================================  ==========  ==========  ==========  ==========

Neither unit's multipliers limits the top now. The scan output of tile 4
leaves its pin after 123 ps and crosses the spine on two buffered wires, one
of them 201 ps, against an output budget of half the period. These paths did
not appear in ``r05``, which used the trial tile views.

What is open
------------

- ``r09b`` and ``r09`` have the same logic, yet ABC gave 513 more cells for
  ``r09``, and the WNS differs by 9.8 ps. A margin of 1.2 ps on the target is
  within that spread.
- In ``r09a`` the engine's multipliers were rewritten with a resolved
  product in the same 2x2 form. Alone, that form had 50 ps less slack than
  before (231.6 ps against 281.5 ps), which explains part of that run's
  loss.
- The tile scan outputs and the register file's ``command_rdata`` were not
  traced further.
- Not run: clock tree, hold, routing, gate-level simulation, equivalence and
  the four-state reset check on the new RTL.
