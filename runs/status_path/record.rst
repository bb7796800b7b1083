A long path into the status gate, after the freeze
==================================================

The sign-off command's timing of the frozen RTL's routed layout (run
``rtl_freeze``, RTL eb75361, on the flow before the ECO stage) found a new
worst setup path at the slow corner:

::

   fail setup/func/slow_1p08V_125C: -2.7731 ns (at least 0), u_core.g_bank[0].u_g2_scanner.retired[0]$_DFFE_PN0P_/Q to u_core.u_regs.u_status_gate.u_cell/GATE; 39 of 18278 endpoints miss

Cause
-----

The power change (commit 95c88e3) clocked the register file's status group
only in cycles in which one of its registers changes. The group held the
saturation flags, so its enable compared each 32-bit AND reduction of the
counters with its flag: the reduction that the flags were registered to keep
off any path came back, from the scanners in the hub to a clock gate by the
register file, whose clock arrives early.

Fix
---

The saturation flags (20 flags and their OR) run on every cycle again, as
before the change, and the status group's enable compares only the lock,
BIST-done, interrupt-flag and output registers. This is an RTL change after
the freeze, with this report as its reason. It costs 21 registers on the
ungated clock in idle. Bench 17 of 17 on the changed RTL.

The outcome on the next layout is in the closing run's record.
