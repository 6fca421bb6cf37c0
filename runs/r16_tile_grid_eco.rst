Tile, grid ECO at the history RAM halo
======================================

Run ``r16`` adds one stage to the routed tile of ``r13``: ``5_5_grid_eco``
(``4fcba48``) runs on ``5_4_eco.odb`` in ``build/dbf_tile`` and feeds
``6_final``, the GDS and the views, at ``NUM_CORES=4``. No earlier stage ran
again.

Why
---

The full sign-off of ``r13`` was OPEN on ``ir`` alone, at 0.559% on VDD
against 0.5%. The worst point was the VDD rail at y 53.19, which lies just
below the 2 um halo of the history RAM (``u_history_ram.u_ram``, from y
55.248). pdngen stops the seven core M5 straps between x 131.172 and 163.572
at the last rail they reach before the halo, the VDD rail at y 52.65, and
leaves the next VDD rail 0.54 um higher without a strap over its east
38.3 um. That stretch was fed only from the strap at x 125.772 over M1 and
M2 rails of 27.9 ohm/um, and its far end dropped 3.92 mV. A scan of every
strap and rail on both nets found no other rail with a long unfed stretch.

Fix
---

The new stage carries each core strap that ends within one rail pitch of a
rail of its own net on to that rail, 0.54 um further, and copies pdngen's
own via stack (``VIA23``, ``VIA34``, ``VIA45``) onto it. The router's
checker then runs over the added shapes with 1 um around them. The stack at
x 131.172 touched an M3 and an M4 signal wire and was dropped, and the
recheck of the six kept stacks was clean. No cell and no signal wire moved,
so the abstract LEF and the three Liberty views came out byte-identical to
``r13``'s (their manifest check passes), and the top needs only a new GDS
merge.

Results
-------

=========================  ================  ================
figure                     ``r13``           ``r16``
=========================  ================  ================
VDD worst drop             0.559%, 3.92 mV   0.422%, 2.96 mV
VSS worst drop             0.442%, 3.10 mV   0.442%, 3.10 mV
drop at ``hold8060``       3.92 mV           0.26 mV
setup at SS, extracted     +4.60 ps          +4.60 ps
hold at FF, extracted      +2.28 ps          +2.28 ps
=========================  ================  ================

The new SPEF differs from ``r13``'s on 16 of 52,868 nets, by at most
0.02 fF of coupling to the new shapes.

Sign-off
--------

``signoff run signoff/dbf_tile.toml -j 4 --out build/signoff/dbf_tile
--record`` on the result passed every check in 28 minutes::

    PASS  ir           2 of 2 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1670 s
    SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items read ``0.42243 % (at most 0.5), 2.96 mV`` on VDD and
``0.44243 % (at most 0.5), 3.1 mV`` on VSS, both at the reorder RAM. The row
``dbf_tile:ir`` left ``signoff/pending``.

Not checked
-----------

- The drc check samples windows. Outside them, the kit's deck was run on a
  clip of the ECO area (x 129 to 165.186, y 51 to 56.5) of both GDS files.
  The only new markers were 18 of the not-judged rules ``V2.M3.AUX.2`` and
  ``V4.M5.AUX.2``, three per stack, as on pdngen's own stacks.
- The lasting fix belongs in ``pdn.tcl``, so that pdngen carries the straps
  to the halo edge. It was not tried, since a new grid would move the
  placement and the views.
