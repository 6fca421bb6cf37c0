Top, hold-repair stage routed clean
===================================

Run ``r24`` is the stage ``5_5_hold_eco`` again on the routed database of
``r22`` (``make top-gds top-arrivals NUM_CORES=12`` in ``build/dbf_top``),
with the stage of ``fd7fb67``.

Cause of ``r23``'s markers
--------------------------

All 64 markers that ``r23`` kept were on the tree's root nets
(``clknet_0_clkroot_*_out``, ``clkroot_*_out``, ``clknet_0_pclk``) against
VDD, VSS or a neighbour, on M1 and M2 at the roots' pin joins. The tree
builder gives root nets a non-default rule of double spacing. The first
detailed route (``5_2``) ended with no marker; the hold stage's route judged
the same joins against the rule again and did not clear them. In between,
the ECO stage had swapped the thresholds of the roots' buffers; whether that
changed the joins' access is not traced. The rule is the router's own
margin; the kit's rules are sign-off's drc. The
stage now drops the rule from the 20 routed root nets before its route and
leaves their wires as they are.

Result
------

``repair_timing -hold -hold_margin 5`` found and mended 35 endpoints with 35
delay cells (70 nets routed again), as in ``r23``. Detailed routing then
went from 35 markers after its first pass to 0 after its second, with no
DRT-1231. The stage's own extraction after the repair, flow SDC:

==================================  ==========  ==========
                                     ``r22``     ``r24``
==================================  ==========  ==========
setup, SS (ps)                       +5.65       +5.71
hold, FF (ps)                        -6.35       +4.96
``u_tile5/elem_valid[2]`` hold (ps)  -6.35       +4.96
==================================  ==========  ==========

The database was not saved. The stage's script was edited while the run
was in its detailed routing, and OpenROAD reads a script as it goes, so
the lines after the extraction came out shifted (``invalid command name
"7_75t_R"``, part of a filler cell's name) and the run stopped before
``save_stage``. The runs since are made from a separate worktree of the
commit under test, whose files do not change during a run.

The tree's cause of the row-1 hold misses is mended upstream in ``r25``
(``runs/r25_top_tile_tree.rst``); this stage stays in the flow for what is
left after routing.
