One pin per chip port
=====================

The sign-off command's routing check stopped on the ``bank_gates`` layout
(build/pd3) before it checked any rule:

::

   OPEN  routing      4 of 5 items passed, 79 s
           error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm core_clk; ...

Cause
-----

Every chip port had two pins. The bond pad placement made one on each bond
pad, and ``place_io_terminals`` added a second on the I/O cell's own pad pin.
The router's checker takes one pin per port.

Fix
---

``flow/pads.tcl`` no longer places terminals on the I/O cells, so each port
keeps the pin on its bond pad (72 pins, all on TopMetal2, 51 signal and 21
supply). The layout was rebuilt from the floorplan on the RTL of the
``bank_gates`` run (build/pd_route, 4 threads, 15 minutes to GDS, 0 router
violations, 0 antenna violations).

After
-----

::

   PASS  routing      5 of 5 items passed, 415 s
           note: nothing fails under the pending row galah:routing:rules in signoff 1.6d: remove the row if its fault is mended

======================  ==================  ==================
Item                    bank_gates (pd3)    pd_route
======================  ==================  ==================
rules                   not run (DRT-0302)  0 violations
opens                   0 of 53,342         0 of 52,388
shorts                  0                   0
signal wiring           Metal2 to Metal5    Metal2 to Metal5
port pins on TopMetal2  102                 51
======================  ==================  ==================

The pending row for the checker is removed. The project's own check of the
signal layers (``make check-routed-layers``) passes on both layouts:

::

   PASS routing_layers: 52337 signal and clock nets with 514484 wires and 429517 vias on Metal1 to Metal5, none above

and fails on its planted case, a signal wire on TopMetal1:

::

   FAIL routing_layers: 1 of 1 routed signal and clock nets reach above Metal5 (TopMetal1 1): u_core.u_regs.lock wire on TopMetal1 at 2400.000 1700.000 um

Not checked on this layout: LVS and DRC, and timing beyond the flow's final
report (setup -3.07 ns on ``scan_out[1]`` in functional mode, which the test
outputs' new constraints take out of that mode).
