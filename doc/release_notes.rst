Galah-COR release notes
=======================

Release 1.7
-----------

Release 1.7 keeps every TopMetal2 line of the grid and the pad feeds 5 um
from its neighbours, as the kit's rule TM2.bR asks beside lines wider than
5 um over a run of more than 50 um. It is signed off: ``SIGNOFF PASS galah:
29 passed`` with the kit's whole DRC deck, and every one of our checks passed
on the same layout (run ``release_1_7``, commit 6e347df; record
``runs/release_1_7/record.rst``). The same build then passed the release bars
(``signoff run --release``: 30 passed, the recorded figures matched), a run in
which the command leaves the extra DRC rules out. It is still revision 2 (ID
0x4741_4C02) with no RTL or constraint change. Changes from 1.6 (commit
3e074d1):

- Grid. The TopMetal2 ring lines, mesh pairs and the pair that closes the L
  at the reserved corner stand 5 um apart instead of 3 um. TopMetal1 keeps
  3 um. Release 1.6's grid broke TM2.bR in 24 places, all on the ring and mesh
  (record ``runs/tm2_spacing/record.rst``).
- Pad feeds. The straps stand 5 um apart and 5 um from the other net's grid,
  and a strap that ends less than 5 um short of a grid strap of its own net is
  widened to meet it. The feeds are narrower, and the least margin of the
  feed current at 1.25 times full load fell from 7.6 to 5.6.
- Checks. ``make tm2-spacing`` holds the final GDS to TM2.bR with our own deck
  and runs in ``make signoff``, since neither the sign-off command's DRC nor
  the kit's runner shows a marker for that rule.

The targets and results of release 1.7 are in the README.

Release 1.7 is built by ``make gds`` from its commit, and ``make signoff``
rebuilds and judges it.

Release 1.6
-----------

Release 1.6 holds three timing checks to the rules that the documents give and
is signed off: ``SIGNOFF PASS galah: 29 passed`` with the kit's whole DRC
deck, and every one of our checks passed on the same layout (run
``release_1_6``, commit 818e5c7; record ``runs/release_1_6/record.rst``). The
same build then passed the release bars (``signoff run --release``: 30
passed, the recorded figures matched), a run in which the command leaves the
extra DRC rules out. It is still revision 2 (ID 0x4741_4C02),
with one RTL change in the tag receiver. Changes from 1.5 (commit efde549):

- Select to MISO. The fall of ``spi_cs_n`` is a clock at its pad, one
  ``spi_sck`` period ahead of the capturing edge, so both paths from it to
  ``spi_miso``, through the MISO enable and through the frame-armed flag, are
  held to the 24 ns of *Galah-COR ports and registers*, section "SPI". The
  two-cycle multicycle path and the false path from the armed flag are gone.
- BIST run flag. Functional mode no longer holds the flag by case analysis,
  so its rise and fall are timed to the collars' clock gates, the register
  file's enables and the status bits. BIST mode still holds it at 1.
- Soft tag reset. The FIFO read side takes a soft tag reset through a
  synchronizer and clears itself on core edges, so the loop and the counters
  that the reset leaves never see it change between two edges. The write
  pointer reaches the read logic two cycles later than before, and the write
  side stays in reset until the read side has flushed, which matters only for
  a tag reset during a BIST run. A new check holds the receiver's core-clock
  registers to the core reset as their only asynchronous clear.
- Layout flow: global routing gives the signal nets up to 150 rounds against
  overflow after the clock nets, detailed routing takes the clock nets first,
  the clock tree stage puts a buffer before the MISO pad (the one output pad
  on a clock's network), and the ECO stage trims late clock branches on the
  extracted layout where the spread after routing is over its bound.
- Documents: the period sync's placement, the lossless bound on the words
  leaving the occupancy builder, overflow counting in BIST runs, and fourteen
  rules that were left open in *Galah-COR ports and registers* and the
  specification.

The results of release 1.6 are in its record, ``runs/release_1_6/record.rst``.

Release 1.6 is built by ``make gds`` from its commit, and ``make signoff``
rebuilds and judges it. The procedures of release 1.4's functional ECO
(``flow/eco_cones.py``, ``flow/eco_functional.tcl``, ``flow/eco_repair.tcl``,
``flow/eco_procs.tcl``) stay in the tree, outside the build and CI. They run
at commit 64ca1c2, where ``make signoff`` rebuilds the ECO level of release
1.4.

Release 1.5
-----------

Release 1.5 is revision 2 (the G2_DROPPED interrupt and ID 0x4741_4C02) laid
out in full from its own sources, and it is signed off: ``SIGNOFF PASS galah:
29 passed`` with the kit's whole DRC deck, and every one of our checks passed
on the same layout (run ``release_1_5``, commit 96928d4; record
``runs/release_1_5/record.rst``). The same build then passed the release bars
(``signoff run --release``: 30 passed, the recorded figures matched), a run in
which the command leaves the extra DRC rules out. Changes from 1.4 (commit
64ca1c2):

- Revision 2's RTL, model, bench and tests are the frozen sources. The ECO
  level ``galah_eco1``, its patch and its flow variant left the project, and
  the ECO procedures stay in ``flow/`` for the next change on a routed
  database.
- The supply feeds are parallel straps of at most 15 um, 3 um apart, so no
  top-metal shape is wider than the kit's 30 um slit width. The sign-off
  configuration runs the extra rules in every whole run.
- 624 spare cells in 16 clusters (0.96% of the cell area), tied off and held
  against repair, with checks of their content, ties and open outputs.
- Soft blockages at the mouths of the macro rows' gaps, which the first full
  build of revision 2 needed to pass global routing.
- New checks: power and drop in the test modes, the current of each supply
  feed, the placed netlist read as Verilog, and the spare cells.

The results of release 1.5 are in its record, ``runs/release_1_5/record.rst``.

Release 1.5 is built by ``make gds`` from its commit, and ``make signoff``
rebuilds and judges it.

Release 1.4
-----------

Release 1.4 (revision 2, level ``galah_eco1``) adds the G2_DROPPED interrupt
and ID 0x4741_4C02 as a functional ECO on release 1.3's routed database. Every
check of the sign-off command but one and every one of our checks pass on it.
The one is the ECO's own goals: it missed two of its planned bounds (cells
added and start cells moved, below), which stand in ``tb/pending``, so its
verdict is SIGNOFF OPEN and it is **not signed off**.

Release 1.4 comes from commit 3dbd536, and its records are
``runs/release_1_4/record.rst`` and ``runs/eco1/record.rst``. Changes from 1.3
(commit 2bb9570), all through the ECO:

- Revision 2: IRQ_FLAGS and IRQ_ENABLE bit 9, G2_DROPPED, set in every cycle
  in which a g2 bank drops updates, and ID 0x4741_4C02. The RTL, model and
  bench changes are one patch, ``eco/galah_eco1.patch``, which make applies to
  a copy of the frozen sources. The frozen RTL, constraints and scripts are
  those of 1.3 and rebuild its database byte for byte.
- The ECO stage copies the changed cones of the revised synthesis into the
  routed database (237 gates, 63 nets of the database reused, 100 dead gates
  swept), places only the new cells with every start cell locked, routes once
  with the clock tree held, and repairs on the extraction. Its patched layout
  is proved equal to the revised synthesis.
- The read multiplexer's nets with slews of 0.9 ns or more are buffered (174
  buffers), and the worst setup end is no longer ``access_result``.
- The bench checks the ID against the specification's value, the new flag in
  every run that counts drops, and a BIST fault in bank 1. An extra bench
  covers review case R1, and the scan shift simulation counts macro clock
  edges (case R3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off command unless noted)
     - release 1.3
     - release 1.4
   * - cells added, removed, resized, moved; nets rerouted (frozen check)
     - (start)
     - 714, 100, 0, 3; 1,757
   * - placed cells, cell area, utilization (our check)
     - 53,724, 967,957 um2, 52.6%
     - 54,338, 974,375 um2, 52.9%
   * - setup, slow corner, func and bist
     - +0.096 ns (``access_result[4]``)
     - +0.297 ns (status gate enable)
   * - setup, typical and fast corners, func and bist
     - +3.404, +4.530 ns
     - +3.421, +4.531 ns
   * - setup, shift mode, slow, typical, fast
     - +18.550, +22.687, +24.951 ns
     - +18.533, +22.679, +24.947 ns
   * - hold, func and bist, slow, typical, fast
     - +0.209, +0.137, +0.091 ns
     - +0.208, +0.136, +0.091 ns
   * - hold, shift mode, slow, typical, fast
     - +0.270, +0.193, +0.106 ns
     - +0.279, +0.186, +0.105 ns
   * - clock spread core_clk, slow, typical, fast (our check)
     - 0.257, 0.147, 0.125 ns
     - 0.254, 0.151, 0.123 ns
   * - clock spread tag_clk slow, scan_clk shift slow (our check)
     - 0.127, 0.409 ns
     - 0.127, 0.404 ns
   * - idle standard cells (of full load, our check)
     - 4.05 mW (14.4%)
     - 4.06 mW (14.3%)
   * - partial-load core power (of full load, our check)
     - 12.05 mW (30.0%)
     - 12.08 mW (30.0%)
   * - full-load power, whole chip
     - 40.21 mW
     - 40.26 mW
   * - scan chains (our check)
     - 2,127, 2,127, 2,126, 2,126 flops
     - 2,127 flops each

``make signoff`` rebuilt both releases from a clean checkout: release 1.3 with
the frozen flow, whose final DEF and netlist had to match the recorded sums in
``runs/release_1_3/final.sha256``, then the ECO on a copy of that database.
The run of commit 3dbd536 (``runs/release_1_4``, which says how it was started
twice) gave ``SIGNOFF PASS galah: 29 passed`` and ``SIGNOFF OPEN galah_eco1
(not signed off): 29 passed; open: goals``, and every one of our checks passed
on both layouts.

Release 1.4 against the targets, from run ``release_1_4`` (release 1.3's
figures are in ``runs/release_1_3/record.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - target
     - limit
     - measured
   * - peak g2 updates per cycle (bench ``g2_peak``)
     - at least 7.9
     - 7.992, met
   * - peak pulses per cycle (bench ``pulse_peak``)
     - at least 0.99
     - 0.998, met
   * - setup at the slow corner, every mode, with OCV
     - 0
     - +0.297 ns, met
   * - hold at the slow, typical and fast corners, every mode
     - 0
     - +0.091 ns, met
   * - ``lock`` and ``irq``, register to pin
     - 8.0 ns
     - within the bound (slack check 57 of 57), met
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - met
   * - clock-domain crossings
     - every crossing listed and structured
     - met
   * - clock spread at every corner
     - at most 0.300 ns
     - core_clk 0.254 ns, tag_clk 0.127 ns at the slow corner, scan_clk 0.404 ns in shift mode (limit 0.800), met
   * - signal and clock wiring
     - Metal1 to Metal5
     - met
   * - cells, G2_DEPTH = 8
     - planned 32,000 placed
     - 41,076 after synthesis of the revised RTL, 54,338 placed
   * - utilization of the L less macros, halos and corner
     - 52%
     - 52.9% routed, met
   * - flops behind clock gates
     - at least 85%
     - 97.2%, met
   * - idle standard-cell power against full load
     - at most 15%
     - 14.3% (4.06 of 28.29 mW), met
   * - partial-load core power against full load
     - at most 40%
     - 30.0%, met
   * - full-load power at the typical corner
     - none
     - 40.3 mW
   * - static IR drop per rail at full load
     - at most 1.6%
     - 0.21% VDD, 0.20% VSS, met
   * - scan shift through four chains
     - balanced, every bit out
     - 4 chains of 2,127 flops, 0 mismatches, no macro clock edge, met
   * - DRC and LVS of the GDS
     - no marker
     - 0 DRC markers (main rules and density), LVS clean, met; the kit's extra rules, run apart, see ``runs/drc_extra``
   * - sign-off of release 1.3 (``signoff run signoff/galah.toml``)
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, met
   * - sign-off of release 1.4 (``signoff run signoff/galah_eco1.toml``)
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 checks passed, goals open (cells added 714 against 600, start cells moved 3 against 0), not met
   * - release 1.3 rebuilt by the frozen flow
     - recorded SHA-256 of the final DEF and netlist
     - both equal, met

Each release is one flat sign-off level, so every timing figure here is flat.
Figures that rest on the SRAMs' Liberty views are estimates, since the macros
are abstracts with timing and power tables only.

Closed in 1.4: review cases R1 and R3, the corner parasitics of our clock and
timing checks (release 1.3's record renewed with them), and the integration
notes' scan table. Open: the ECO's two planned bounds (``tb/pending``), and
ten slit markers of the kit's extra DRC rules on the 40 um supply feeds of
both releases (``runs/drc_extra``, run once on each GDS), whose fix changes
the frozen grid and was therefore not made in this ECO. Not run: the stricter
antenna deck, power in the test modes, and ``signoff run --release`` on
``galah_eco1``, which needs an empty pending list.

To rebuild release 1.4, check out commit 64ca1c2 and run ``make eco-gds``. It
applies ``eco/galah_eco1.patch`` to a copy of the sources under
``build/eco1/src``, synthesizes the revised RTL, and runs the ECO on a copy of
release 1.3's final database, which it builds first. The checks take the ECO's layout with
``CHECKS_RESULTS``, ``CHECKS_DIR``, ``CHECKS_CONFIG`` and ``CHECKS_DESIGN``,
as ``make signoff`` at that commit sets them. The level ``galah_eco1``, its
patch and its flow variant were removed after commit 64ca1c2, when revision 2
became the frozen sources.

Release 1.3
-----------

Release 1.3 (revision 1, level ``galah``) is **signed off**. It comes from
commit 2bb9570, its record is ``runs/release_1_3/record.rst`` and the work
behind it ``runs/clock_routes/record.rst``. Changes from 1.2 (commit
f56d243):

- Global routing: the clock nets are routed first, on their own, and the
  signal nets then incrementally around them (``flow/route_global.tcl``).
  Routed in one pass, about ten clock nets that cross a macro row went round
  the row's end, and the spread after detailed routing was 0.599 ns.
- ECO: the flow stops where the spread after detailed routing is over the
  bound, and the ECO holds every clock cell and net. It no longer balances
  the tree or the scan legs.
- The RTL, constraints, floorplan, placement and clock tree stage are those
  of 1.2, and the tree stage builds the same database.
- The specification's pad and macro figures were recomputed from the frozen
  die (review case R11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - clock spread core_clk after detailed routing, after the ECO (flow, slow)
     - 0.599, 0.263 ns
     - 0.256, 0.257 ns
   * - clock spread core_clk, tag_clk (sign-off extraction, slow)
     - 0.246, 0.099 ns
     - 0.237, 0.103 ns
   * - clock spread scan_clk in shift mode (slow)
     - 0.357 ns
     - 0.411 ns
   * - latest core_clk register after the pad (slow), worst clock slew
     - 3.18 ns, 0.392 ns
     - 2.72 ns, 0.220 ns
   * - clock nets listed as detours after detailed routing
     - 11
     - 4
   * - global routing overflow
     - 922 tracks on 794 gcell edges
     - 12 tracks on 8 gcell edges
   * - idle standard cells (of full load)
     - 4.15 mW (14.5%)
     - 4.05 mW (14.4%)
   * - partial-load core power (of full load)
     - 12.26 mW (30.2%)
     - 12.05 mW (30.0%)
   * - full-load standard cells, whole chip
     - 28.71 mW, 40.68 mW
     - 28.23 mW, 40.21 mW
   * - core_clk tree cells, of them balancing
     - 2,805, 748
     - 2,545, 488
   * - hold cells
     - 4,575 (46,104 um2)
     - 2,743 (29,919 um2)
   * - setup, hold (worst, every mode, sign-off command)
     - +0.109, +0.057 ns
     - +0.096, +0.091 ns
   * - cell area, utilization
     - 985,905 um2, 53.6%
     - 967,957 um2, 52.6%

Closed in 1.3: the clock balance after routing, and the ECO leaves the clock
tree alone. Open: none of the targets. Not run: the kit's extra DRC rules and
the stricter antenna deck, and power in the test modes. The extra rules were
later run on this GDS and found the ten slit markers listed under release 1.4
(``runs/drc_extra``). The hand-off views were written on this layout (``make
handoff``, 12 views).

To rebuild release 1.3, check out commit 2bb9570 and run ``make gds``, which
builds it from the frozen sources in ``rtl/``, ``constraints/`` and
``flow/``.

Release 1.2
-----------

Release 1.2 comes from commit f56d243, its record is
``runs/release_1_2/record.rst`` and the work behind it
``runs/idle_gates/record.rst``. Changes from 1.1 (commit d47d7e3):

- RTL: the resampler's marker line, pulse queue and output registers, and
  the occupancy builder's no-tag timeout count, have unit clock gates of
  their own (``place`` and ``timeout``), so in idle the resampler's divider
  and the occupancy builder stop between syncs. Every bench row and figure
  is as before.
- Clock tree: the five gates open in idle stand at their loads on one shared
  trunk, the tag clock's ungated registers stand by its pad, balancing
  chains are delay cells in front of tree buffers, and below the group gates
  that stop behind an open gate.
- ECO: chains follow their net's driver and aim 40 ps short, and the scan
  legs are balanced again in each round. The flow runs on four threads.
- Design review of the new gates and the trunk (P1 to P3) in *Galah-COR
  design review*.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - idle standard cells (of full load)
     - 5.88 mW (19.0%)
     - 4.15 mW (14.5%)
   * - partial-load core power (of full load)
     - 13.88 mW (32.4%)
     - 12.26 mW (30.2%)
   * - full-load standard cells, whole chip
     - 30.87 mW, 42.83 mW
     - 28.71 mW, 40.68 mW
   * - idle resampler, DPLL, tag receiver, occupancy
     - 0.99, 1.88, 1.46, 0.57 mW
     - 0.39, 1.54, 1.16, 0.29 mW
   * - partial resampler, DPLL, tag receiver, occupancy
     - 2.71, 1.91, 1.77, 0.81 mW
     - 2.30, 1.56, 1.48, 0.61 mW
   * - clock spread core_clk, tag_clk (slow)
     - 0.227, 0.126 ns
     - 0.246, 0.099 ns
   * - clock spread scan_clk in shift mode (slow)
     - 0.599 ns
     - 0.357 ns
   * - core_clk tree cells, of them balancing
     - 3,085, 1,012
     - 2,805, 748
   * - trunk ahead of the gates
     - 11 cells; both clocks' trunks 3.1 mm
     - 10 cells; both clocks' trunks 5.7 mm (shared trunk included)
   * - setup, hold (worst, every mode, sign-off command)
     - +0.202, +0.052 ns
     - +0.109, +0.057 ns
   * - cells after synthesis, placed
     - 40,699, 54,810
     - 40,953, 55,917
   * - cell area, utilization
     - 982,006 um2, 53.4%
     - 985,905 um2, 53.6%

Closed in 1.2: idle power, and with it the pending list, and the shift-mode
spread after the ECO. Open: none of the targets. Not run: the kit's extra DRC
rules and the stricter antenna deck, and power in the test modes. The
hand-off views were written on this layout (``make handoff``, 12 views).

To rebuild release 1.2, check out commit f56d243 and run ``make gds``.

Release 1.1
-----------

Release 1.1 was not signed off: idle power stood at 19.0%. It comes from
commit d47d7e3, and its record is ``runs/release_1_1/record.rst``. The first
layout of 1.1 (commit 078be81), which the sign-off command failed on clock
slew, is recorded in ``runs/release_1_1_first``. Changes from 1.0 (commit
5cbff9b):

- RTL: syncs that the loop takes as a correction one interval on pass the
  resampler as markers at the divider's fixed latency, the tag receiver's read
  pointer and status group clock only with work, 28 duplicate loop registers
  are gone, and the core clock's leg to the test clock muxes is gated by
  ``test_mode``. Every bench row and figure is as before.
- Clock tree: a trunk of a few buffers to the unit gates, the free-running
  registers beside them, balancing delay behind the gates
  (``flow/clock_balance.tcl``), the tag reset synchronizers in the capture
  cluster, the tree builder on its own buffer spacing, spread checks after
  the tree, routing and the ECO, and a detour list after routing.
- ECO: hold padded to 0.05 ns on the extracted layout, the tree balanced
  again to 20 ps inside the bound.
- Design review of the sync path (F1 to F7) and of the tree and receiver (R1
  to R11) in *Galah-COR design review*.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - idle standard cells (of full load)
     - 6.93 mW (22.9%)
     - 5.88 mW (19.0%)
   * - partial-load core power (of full load)
     - 14.75 mW (34.9%)
     - 13.88 mW (32.4%)
   * - full-load standard cells, whole chip
     - 30.21 mW, 42.17 mW
     - 30.87 mW, 42.83 mW
   * - idle resampler, DPLL, tag receiver
     - 2.11, 1.65, 1.43 mW
     - 0.99, 1.88, 1.46 mW
   * - partial resampler, DPLL, tag receiver
     - 3.96, 1.69, 1.71 mW
     - 2.71, 1.91, 1.77 mW
   * - clock spread core_clk, tag_clk (slow)
     - 0.498, 0.421 ns
     - 0.227, 0.126 ns
   * - clock spread scan_clk in shift mode (slow)
     - not in its record
     - 0.599 ns
   * - core_clk trunk ahead of the gates
     - 69 cells, 17.4 mm
     - 11 cells; both clocks' trunks 3.1 mm
   * - setup, hold (worst, every mode, sign-off command)
     - +0.129, +0.105 ns
     - +0.202, +0.052 ns
   * - logic cells after synthesis
     - 40,829
     - 40,699
   * - cell area, utilization
     - 962,356 um2, 52.3%
     - 982,006 um2, 53.4%

Closed in 1.1: the clock spread of every clock in every mode, ``tag_clk``
included, the receiver's and resampler's idle work, the trunk, the clock
slew, and the new-machine packages. Open: idle power. Not run: ``signoff run
--release``, which needs the pending list empty, and the kit's extra DRC
rules. The hand-off views were written on this layout (``make handoff``, 12
views).

To rebuild release 1.1, check out commit d47d7e3 and run ``make gds``.

Release 1.0
-----------

Release 1.0 comes from commit 5cbff9b. The commits after it up to 1e61377
change the bench, the reference model, the documents, the run records and the
pending list, and add a timing report, but not the RTL, constraints or flow,
so they rebuild the same layout. The sign-off command's run on it gave
SIGNOFF FAIL on one item: its pending row for the ``lock`` and ``irq`` budgets
had nothing under it any more, which the command counts as a failure. With the
row removed, the slack check run again alone on the same layout passes 57 of
57 items, and no whole run has given SIGNOFF PASS. Its record,
``runs/release/record.rst``, gives the sign-off command's verdict line by
line, the project checks, timing per clock, mode and corner, power per
workload, the static drop maps and the hand-off views.

- Closed: timing between registers and at every port in every mode and corner,
  including ``lock`` and ``irq``, now bounded as asynchronous levels
  (``runs/status_outputs``), hold, slew, capacitance and fanout, crossings,
  DRC and LVS, static drop, utilization, clock gating, partial-load power,
  scan shift, four-state reset and BIST on the final netlist, and the hand-off
  views.
- Open: idle power at 22.9% against 15%, because the loop, the resampler and
  the tag receiver worked once a sync in idle as at full load, and the clock
  tree's balancing delay sat ahead of the unit gates (``runs/idle_clock``).
  Also open: the clock spread at 0.498 ns for ``core_clk`` and 0.421 ns for
  ``tag_clk`` at the slow corner against 0.300 ns (``runs/clock_spread``),
  while the sign-off command's own clock check passed.
- Not run: the kit's extra DRC rules and its stricter antenna deck, power in
  the test modes, and ``signoff run --release``, which needs SIGNOFF PASS.

To rebuild release 1.0, check out commit 5cbff9b and run ``make gds``.
