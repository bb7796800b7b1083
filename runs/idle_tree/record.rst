Idle power and the clock tree by design
=======================================

Release 1.0 (run ``release``) failed two of our own checks: idle standard-cell
power at 22.9% of full load against 15%, and the clock spread at 0.498 ns on
``core_clk`` and 0.421 ns on ``tag_clk`` at the slow corner against 0.300 ns.
The power-ratios report of that run is the reason for the RTL changes after
the freeze recorded here::

    FAIL power-ratios load_idle: standard cells 6.93 of 30.21 mW full load = 22.9% (limit 15%)
    PASS power-ratios load_partial: core 14.75 of 42.17 mW full load = 34.9% (limit 40%)

Budget
------

``make power-breakdown`` on the release layout split idle power by unit and
kind (typical corner, routed, gate-level activity of ``load_idle``). At
P = 4 and 76 MHz a sync arrives every 6.05 core cycles, so a gate that opens
once a sync pulses in 16.5% of cycles. The budget aims at 4.2 mW, under the
limit of about 4.5 mW at the release's full load.

.. list-table:: Idle standard-cell power by unit (mW), release 1.0 and budget
   :header-rows: 1
   :widths: 18 10 10 62

   * - unit
     - release
     - target
     - what may run in idle
   * - tag receiver
     - 1.43
     - 0.90
     - capture register, write pointer, overflow count and synchronizers on
       every tag beat, one entry written per sync; on the core side the
       pointer synchronizers and the valid bit every cycle, the read pointer
       and output register once a sync
   * - DPLL
     - 1.65
     - 1.50
     - each stage once a sync, the loop state once a correction (every idle
       sync is one)
   * - resampler
     - 2.11
     - 0.40
     - the marker line beside the divider; the wide stages never
   * - occupancy
     - 0.44
     - 0.40
     - once a sync, and the timeout's low bits
   * - register file
     - 0.41
     - 0.35
     - free-running synchronizers and saturation flags, status on change
   * - clock and reset
     - 0.18
     - 0.15
     - reset synchronizers, the gates' own clock pins
   * - clock trunk
     - 0.62
     - 0.20
     - a few buffers from the pad to the unit gates
   * - banks, history, scanners, pattern, BIST
     - 0.10
     - 0.10
     - one bin-0 update per 255 empty pulses
   * - total
     - 6.93
     - 4.00
     -

Where it went (release, idle): the nine divider stages, the offset and
difference stages and the four alignment stages each opened once a sync for
every sync, about 1.85 mW; the receiver's read side clocked 41 registers in
every cycle (0.42 mW); 65 buffers of the ungated trunk ran in every cycle
(0.62 mW).

RTL
---

- Sync markers (specification, "Resampler and occupancy builder"). A sync that
  the loop takes as a correction one interval on, with an error in [-T, T),
  passes the resampler as a marker one bit wide beside the divider stages,
  with its pulse index from the loop in a four-entry queue written once a
  marker. It leaves only from the last slot, at the divider's fixed latency,
  so stop and start cuts and every bench row stay as they were (findings F3,
  F4). A sync behind one whose period correction is not yet written goes
  through the divider (F5). In the bench's ``load_idle`` window all 570 syncs
  passed as markers, and the divider, offset, difference and alignment gates
  opened 0 times instead of 570 each.
- Tag receiver (F1, F2). The read pointer, output data and the status group
  clock only for work; the synchronizers and the valid bit clock every cycle.
  21 registers instead of 41 clock every cycle on the core side.
- Loop. Every stage already clocked once a sync and the loop state once a
  correction; 28 duplicate registers holding the sync time were removed.
- Test legs. The core clock's way to the test inputs of the tag and SPI
  clock muxes is gated by ``test_mode``, so the 3 mm leg to the tag pad's
  corner is still in functional use.

The bench's exact rows and figures are the same as before the change
(g2 full load 4.2775, g2 peak 7.9922, pulses 0.998 per cycle). A receiver
bench (``tests/receiver_tb.sv``) was added for a fault of the status gate
that the bench does not see; two other terms of that gate survive their
removal and are listed as a weakness in the design review.

Clock tree
----------

The release tree was built by the tree builder with a 0.25 ns skew bound over
the whole clock. It put the balancing delay on the ungated trunk ahead of the
unit gates: 69 buffers and 105 nets with 17.4 mm of wire on ``core_clk``
before the first gate (``make clock-tree-report`` on the release database).

Now the builder builds each gate's tree on its own and leaves the time behind
the gates out (``-no_insertion_delay``), and ``flow/clock_balance.tcl``
balances in rounds on placement estimates: a chain of delay cells ending in a
buffer of the driver's strength goes at the highest net whose whole subtree is
early and that runs only with its gate. The gates open in idle (receiver,
loop, resampler, occupancy, counters) share one chain ahead of them with the
free-running registers. A chain that overshoots is taken out again.

The tree was judged after the tree stage, on the placement's estimates, with
each tree's own gate-level idle activity (``make tree-power``, slow corner,
release 1.0 RTL):

.. list-table:: Tree stage, release 1.0 RTL, idle (mW, slow corner, estimates)
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - tree
     - cells
     - trunk
     - spread (ns)
     - note
   * - release builder, bound 0.25 ns
     - 4.45
     - 0.50
     - 0.28 (builder)
     - delay on the trunk
   * - behind every gate (run i)
     - 5.03
     - 0.46
     - 0.18
     - one chain per open gate, +0.34 mW in the register file's branch
   * - shared chain for open gates (run k)
     - 4.86
     - 0.51
     - 0.17
     - root tree still spans the chip
   * - free-running registers by the gates, test legs off the tree (run o)
     - 4.47
     - 0.31
     - 0.16
     - root tree 19 cells, 24 nets, 5.9 mm (2.9 mm of it the test leg,
       gated since)

With the new RTL (run q, tree stage, same method) idle came to 3.83 mW
against the release's 4.45 mW on the same footing. The resampler fell from
1.25 to 0.69 mW, but its unit gate, open in every cycle for the marker line,
now drives 81 tree cells (0.47 mW): the marker line and the stage gates'
clock pins are shallow against the divider stages behind their own gates,
and their balancing chains sit behind the unit gate. The loop's unit gate
likewise drives 60 cells (0.26 mW, 7 on the release). So the balancing that
left the trunk (0.50 to 0.20 mW) came back behind the gates that stay open.

.. list-table:: Tree stage with the new RTL, idle by unit (mW, slow corner, estimates)
   :header-rows: 1
   :widths: 30 14 14 42

   * - unit
     - release
     - run q
     - cause of the difference
   * - resampler
     - 1.25
     - 0.69
     - markers; wide stages still
   * - DPLL
     - 1.02
     - 1.16
     - chains behind the loop's unit gate
   * - tag receiver
     - 0.92
     - 0.97
     - read side gated; chains behind the receiver gate
   * - register file
     - 0.26
     - 0.29
     -
   * - clock trunk
     - 0.50
     - 0.20
     - short trunk
   * - all standard cells
     - 4.45
     - 3.83
     -

Runs that failed on the way: balancing by table delays with a moving target
diverged (the latest sink went from 4.34 to 4.48 ns in two rounds); a small
buffer on a net driven by a strong inverter overshot by 0.19 ns, and the
spread check stopped the tree stage at 0.365 ns; with the non-default rule
on every level 15 clock nets and with it on half the levels 17 came out of
routing two to seven times longer than their pins' spanning tree, all
subtree nets crossing the hub.

Routed result and what limits idle
----------------------------------

On the routed layout of release 1.1 (``runs/release_1_1_first``) idle standard
cells came to 6.04 mW, 18.9% of the 31.97 mW full load (release 1.0: 6.93 mW,
22.9%). The resampler fell by 1.06 mW and the trunk by 0.33 mW, while the
loop (+0.26), the occupancy builder (+0.20), the receiver (+0.10) and the
register file (+0.07) gained. The clock sources that run in every idle cycle
show why: the resampler's unit gate drives 97 tree cells (0.65 mW), the
receiver's 87 (0.36 mW), the loop's 67 (0.36 mW) and the occupancy
builder's 79 (0.33 mW), most of them balancing chains for the shallow
registers behind those gates, which must wait for the deep stage gates'
subtrees. What limits idle is therefore the balancing delay behind the gates
that stay open. Putting the shallow registers of those units behind their own
group gates, or giving the deep subtrees less insertion delay, is the next
step; neither was built.

The spread on the sign-off extraction is 0.321 ns on ``core_clk`` (0.215 ns
after the tree, 0.525 ns after detailed routing on the flow's own reading).
Routed wires load the long subtrees more than the placement's estimate, and
the balance that the ECO runs again on the extracted layout added cells in
each round without bringing the spread down (0.419, 0.419 and 0.390 ns):
both the earliest and the latest sinks moved later by about 0.13 ns a round,
which was not diagnosed. The scan legs were balanced at the tree stage only,
so the ECO's later core leaves ``scan_clk`` at 0.976 ns in shift mode. The
new cells also raised utilization to 56.8%.
