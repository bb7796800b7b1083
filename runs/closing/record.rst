Closing sign-off
================

The closing layout was built from a clean worktree of the flow and RTL of
commit c6742a2 (RTL 9d10c36) with ``make gds`` on 8 threads in 13 minutes
from the placement of the layout before it: tree bounded at 0.25 ns, hold
repaired in every mode at the tree, one ECO round on the routed layout, and the
east VSS pad feed carried on to its strap. The sign-off command ran whole on
it::

    signoff run signoff/galah.toml -D results=<closing results> -j 8 --record

``signoff_verdicts.txt`` beside this note holds its verdict lines, and
``runs/signoff.csv`` its figures.

Layouts of this closing round
-----------------------------

==========================  =========  ==========  ==========
Figure                      tree 0.3   tree 0.25   closing
==========================  =========  ==========  ==========
worst output setup (ns)     -0.506     -0.092      -0.079
setup between registers     met        met         met
hold, every mode and corner met        met         +0.110 ns
DRC                         1 TM2.b    not run     0
LVS                         clean      not run     clean
core_clk spread, slow (ns)  0.309      0.307       0.353
idle cells / full cells     25.7%      not run     24.9%
partial core / full core    36.5%      not run     36.1%
==========================  =========  ==========  ==========

The TM2.b marker on the first layout was a 0.68 um notch between the east VSS
pad feed and a VSS strap; ``flow/pad_feeds.tcl`` now carries a feed on to a
strap of its own net that lies closer than the spacing.

Closing layout
--------------

- Sign-off command: 25 checks pass. ``slack`` is open on the ``lock`` and
  ``irq`` output budgets (-0.079 ns, 2 endpoints). ``drc``, ``lvs`` and
  ``electrical`` fail only because their pending rows have nothing under them
  any more (0 DRC markers, LVS clean, every slew and load in range); the rows
  are removed.
- Own checks: utilization 52.4%, clock gating 97.1%, signal layers on Metal2
  to Metal5, static drop 2.86 mV (0.24%) on VDD and 2.80 mV (0.23%) on VSS
  (maps beside this note), scan shift through four chains of 2,094 flops with
  0 mismatches, four-state reset and BIST on the final netlist pass, hand-off
  views all built. Clock spread fails at 0.353 ns against 0.300 ns at the slow
  corner.
- Power at the typical corner: full 43.44 mW (cells 31.48, macros 11.90),
  idle 7.88 mW (cells 7.85), partial 15.69 mW.

Not run on this layout: the kit's extra DRC rules and its stricter antenna
deck, and the power breakdown by unit (the frozen layout's is in
``runs/power_gating``).
