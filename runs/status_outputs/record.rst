Status outputs as asynchronous levels
=====================================

On the closing layout ``lock`` and ``irq`` missed a zero output budget against
``core_clk`` at the slow corner, in functional and BIST mode::

    irq   output budget  -0.079 ns
    lock  output budget  -0.071 ns

Cause
-----

The budget was our own. The host samples both pins asynchronously
(*Galah-COR ports and registers*, section "Ports and pads"), so no clock edge outside
the chip times them. Timing them against ``core_clk`` put the whole clock
insertion delay (about 3.1 ns at the slow corner) in front of a 10 pF pad that
takes 4.6 ns, and the earlier fix hung both registers on their clock gate's
output, outside the balanced tree.

Fix
---

Both pins are driven by a register with no logic after it, so a level keeps
its whole width at the pin. The functional constraints now bound the path from
each register to its pin with ``set_max_delay 8.0 -ignore_clock_latency`` and
cut its hold check with ``set_false_path -hold``, as for ``rst_n``. The
interface document states the 8.0 ns as what a host may rely on. The port
and offset entries for the two pins left the sign-off configuration, the
clock-tree hook that moved the two registers was removed, and the registers
are back in the clock spread check.

========================================  ===============  ================  ================
Figure (slow corner, func)                closing, before  closing, after    release
========================================  ===============  ================  ================
irq, worst of the two pins                budget -0.079    5.51 of 8.0 ns    6.63 of 8.0 ns
registers on the balanced tree            no               no                yes
entries in the sign-off configuration     3                0                 0
========================================  ===============  ================  ================

Both "after" figures were read with the new constraints in one timing session
at the slow corner on each layout's netlist and parasitics; on the closing
layout the registers still hung on the gate, which the bound ignores. The
path on the release layout is 1.1 ns longer than on the closing layout, with
the clock latency left out in both; which stage of it grew was not traced. The
sign-off command's slack check passes on the release layout with no
pending row for these pins.
