Release 1.0
===========

Release 1.0 is the layout built from a clean checkout of commit 5cbff9b
(RTL 9d10c36, unchanged since the closing run) with an empty ``build/``. The
chip is **not signed off**: the sign-off command gives SIGNOFF FAIL on one
item, and two of the project's own checks fail (idle power and clock spread).

How it was run
--------------

``make signoff`` runs ``make gds``, then the sign-off command, then
``make checks checks-sim``, one after the other. To finish inside the session
we ran the same three steps by hand from the clean checkout: ``make gds``
(27 minutes on 8 threads), then the sign-off command with ``--record`` on 8
threads and ``make -k checks checks-sim`` on 4 threads side by side on the same
layout, then ``make handoff``. ``runs/signoff.csv`` was renewed by that
sign-off run. The per-clock timing table comes from ``make timing-report``
(commit 3aa0a29), run on this layout.

Sign-off command
----------------

``signoff_verdicts.txt`` beside this note holds its verdict lines:

- 28 checks pass, among them ``clocks``, ``electrical``, ``crossings``,
  ``ir``, ``power``, ``gatesim``, ``mutants``, ``drc`` (0 markers, 871 at
  bond pads inside the kit's own cells not counted, extra rules not run) and
  ``lvs``.
- ``slack`` fails 1 of its 58 items, and that item is the pending list itself:
  ``nothing fails under the pending row galah:slack:*: remove the row``. The
  row named the ``lock`` and ``irq`` output budgets, which this layout meets
  with their new bound, so every setup, hold, recovery and removal item
  passes. The row is removed in commit f82c46a, and the slack check run again
alone from a clean checkout of that commit on the same layout
(``signoff run --only slack``, 9 minutes) passes 57 of 57 items
(``slack_rerun.txt``). No whole run has given SIGNOFF PASS.
- The goals pass: die area 7,276,500 um2, g2 peak 7.992 updates per cycle and
  0.998 pulses per cycle.

Project checks
--------------

===========================  ==========================================  =======
Check                        Result                                      Verdict
===========================  ==========================================  =======
clock gating                 97.1% of 8,404 flops behind a gate          pass
utilization                  52.3% (962,356 of 1,840,516 um2)            pass
clock spread                 core_clk 0.498 ns slow, 0.379 typ, 0.312    fail
                             fast; tag_clk 0.421 ns slow; limit 0.300
idle power                   22.9% of full-load standard cells           fail
partial power                34.9% of full-load core power               pass
static drop, full load       VDD 2.81 mV (0.23%), VSS 2.60 mV (0.22%),   pass
                             limit 1.6%
signal and clock layers      55,032 nets on Metal1 to Metal5             pass
scan shift                   4 chains of 2,094 flops, 0 mismatches       pass
four-state reset             4 outputs, 32 registers known after 5 ns    pass
BIST on the final netlist    clean run passes, planted fault found       pass
hand-off views               12 views in build/handoff                   pass
===========================  ==========================================  =======

Timing on the final netlist
---------------------------

Worst slack by capturing clock, from ``make timing-report`` with the clock
check's extracted parasitics at nominal RC (ns). The sign-off command's own
figures are 0.129 ns setup at the slow corner with its max-RC parasitics and
0.105 ns hold at the fast corner, in functional and BIST mode, and every setup,
hold, recovery and removal item passes there.

==========  ======  ======  =======  =====
Clock       Mode    Corner  Setup    Hold
==========  ======  ======  =======  =====
core_clk    func    slow    0.422    0.260
core_clk    func    typ     3.337    0.170
core_clk    func    fast    4.914    0.110
tag_clk     func    slow    3.251    0.383
tag_clk     func    typ     4.012    0.225
tag_clk     func    fast    4.435    0.130
spi_sck     func    slow    16.261   0.437
spi_sck     func    typ     18.952   0.258
spi_sck     func    fast    19.903   0.148
scan_clk    shift   slow    18.527   0.341
scan_clk    shift   typ     22.587   0.194
scan_clk    shift   fast    24.797   0.113
==========  ======  ======  =======  =====

BIST mode gives the same figures as functional mode for every clock. The
armed-flag clock ``spi_select`` has no timed path in any mode. ``lock`` and
``irq`` are bounded from their registers to the pins at 8.0 ns
(``runs/status_outputs``).

Power per workload
------------------

Typical corner, from the sign-off command's power check on the final netlist
with each workload's activity, split by ``scripts/power_breakdown.py`` (mW).
Clock is the tree buffers and clock gates, which are part of the standard
cells.

============  =====  ======  ====  ===============  =====
Workload      Total  Macros  Pads  Standard cells   Clock
============  =====  ======  ====  ===============  =====
load_full     42.17  11.90   0.07  30.21            9.22
load_idle     6.97   0.00    0.03  6.93             3.08
load_partial  14.75  1.71    0.04  13.00            4.65
============  =====  ======  ====  ===============  =====

Idle standard cells are 22.9% of full load against 15% (fail). Partial-load
core power is 34.9% of full load against 40% (pass). The ungated trunk takes
0.62 mW on this layout with 65 buffers, against 1.11 mW and 148 buffers on
the closing layout (``runs/idle_clock``).

Static drop
-----------

The maps ``ir_vdd.png`` and ``ir_vss.png`` beside this note are the full-load
drop of each rail. The worst points lie in the hub channel near x = 800 um,
y = 1,265 um: 2.81 mV on VDD and 2.60 mV on VSS, against 19.2 mV (1.6%).

Hand-off views
--------------

``make handoff`` built the GDS with seal ring and fill, the LEF, Liberty and
SPEF at the slow, typical and fast corners, the netlist and the three modes'
constraints, 12 views, in 92 s.

Not run
-------

- The kit's extra DRC rules, left out by ``[decks] extra_rules = false``
  because they ran past 50 minutes on this die; the main rules and density ran.
- The kit's stricter antenna deck.
- ``signoff run --release``, since the verdict is not SIGNOFF PASS.
- Power in the shift and BIST modes, and glitch power (the activity comes
  from simulation without cell delays).
