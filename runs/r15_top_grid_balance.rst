Top, new grid and port buffers on the tile of r13 (stopped)
============================================================

Run ``r15`` rebuilt the top from floorplan on the routed views of ``r13``
(which ``r16`` left byte-identical), with the flow of ``f83bebd`` and the RTL
of ``c19fbe8``, at ``NUM_CORES=8``. It reached detailed routing and stopped
there, in the router's second pass with about 1,534 markers open, when the
build machine was shut down. No database of it was kept, so it gives no
sign-off figure.

What it tested
--------------

- The grid above M7 of ``f83bebd``: M7 pairs on the tiles' VDD and VSS pin
  centres, M8 straps 1.6 um wide at a 5.4 um pitch, M9 straps 1.4 um wide at
  a 5.0 um pitch, and the bumps of ``scripts/gen_bumps.tcl`` (72 VDD,
  63 VSS) on them.
- Every input port with a buffer of its own, including those whose nets
  timing-driven global placement had already buffered.
- Margins of 20% on slew and capacitance in the repair after the tree, and a
  hold margin of 10 ps on the global routes.

Results
-------

=====================================  ===============  ===============
state (flow SDC)                       setup at SS      hold at FF
=====================================  ===============  ===============
after placement repair                 -11.2 ps         not timed
after the tree and repair              -7.3 ps          +4.5 ps
global route, after hold repair        -21.2 ps         +0.9 ps
=====================================  ===============  ===============

- TNS at global route was -1,783 ps.
- The port-buffer loop also gave buffers to the five inputs that the design
  does not read (``apb_paddr[1:0]``, ``apb_pprot[2:0]``). The ECO stage
  removes a port buffer that drives nothing, and ``resize.tcl`` now skips an
  input net without loads.

IR drop on the new grid
-----------------------

Before the run, the grid was tried with the sign-off's own static IR method
on the placement of ``r12``, scaled to the sign-off's figures on ``r12``
(9.81% and 10.89% against the sign-off's 9.82% and 10.93%). It read 1.98%
on VDD and 1.83% on VSS against 2.5%, worst at the tiles' pin centres, and
at most 0.94% in the spine. No sign-off run has measured it yet.

Not done
--------

Detailed routing, fill, the ECO stage, GDS and sign-off did not run to an
end. The next top run starts from synthesis on a changed RTL (``r18``).
