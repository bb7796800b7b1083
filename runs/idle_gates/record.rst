Idle power: gates of their own for the work that runs in idle
=============================================================

Release 1.1 (run ``release_1_1``) missed the idle limit: standard cells drew
5.88 mW in idle against 30.87 mW at full load, 19.0% against 15%. Its power
breakdown put most of the idle power in clock sources that were open in
every idle cycle and in what ran behind them::

    source                             pulses   tree  regs     mW
    u_clock_reset.u_resampler_gate     100.0%     82    29  0.774
    u_clock_reset.u_tag_clock_mux       87.0%     55    64  0.682
    u_pad_core_clk                     100.0%     43    31  0.577
    u_clock_reset.u_receiver_gate      100.0%     47    21  0.451
    u_clock_reset.u_loop_gate           95.7%     36     5  0.410
    u_clock_reset.u_occupancy_gate     100.0%     50     7  0.307

Three causes were found on that layout, each on the tree-stage database with
the idle and full-load activity of the release's power runs (``make
tree-power``, slow corner, placement estimates):

- Balancing chains. 1.64 mW of idle power (3.83 mW at full load) went to the
  1,040 balancing cells. A chain ended in a buffer of its net driver's
  strength, and every round of balancing put a new such buffer in front of
  the last, so a subtree that ran in every cycle carried strings of 8x and
  16x buffers: 465 of them drove a single other balancing cell, at 1.02 mW in
  idle. The balancing below a gate open in idle also sat above the group
  gates that stop, since every net below a gate counted as gated.
- Separate trunks. The gates open in idle stood at the root, and each drove
  a trunk of its own 1 to 1.5 mm west to its unit (three to five 8x and 16x
  cells each, about 0.26 mW together on the estimates).
- Work that runs in every cycle behind a unit gate. The resampler's marker
  line and the occupancy builder's timeout count run in every idle cycle, so
  they held the resampler's gate (82 tree cells, 20 group gates) and the
  occupancy builder's (50 tree cells, 16 group gates) open in every cycle.
  The tag clock's capture registers stood along the tag pads over 1.8 mm of
  the north edge, so its ungated tree spanned it.

Fixes
-----

- RTL (commit d6f11d3). The marker line, the marker pulse queue and the
  resampler's output registers run on a unit gate of their own (``place``),
  and the timeout count on another (``timeout``). The resampler's and the
  occupancy builder's gates now stop between syncs. Every bench run passes
  with the same rows and figures (g2 full 4.2775, g2 peak 7.9922, pulses
  0.998), and the mutation check passes its draw.
- Tree (commit 4fecb2a). The five gates open in idle stand at the middle of
  their loads on one trunk from the root. Every register on the tag clock
  ahead of its gates stands by the ``tag_clk`` pad. Chains go in front of a
  tree buffer's input and are made of delay cells, the last one sized for a
  large input, and behind a gate open in idle they go below the group gates
  that stop. The delay table is the measured median of each cell in the
  chains (0.62, 0.30, 0.21 and 0.10 ns where it had 0.95, 0.42 and 0.20).
- ECO. On the routed layout a chain follows its net's driver and never goes
  on a net that other loads share, and it aims 40 ps short of its target.
- Measurement. ``make tree-power`` read the activity of the release's
  netlist by cell name, and the layout tools number their cells afresh in
  every run, so a new balancing or repair buffer took the activity of
  another cell of the same name. It now leaves such cells out and lets their
  activity follow from the netlist's cells ahead of them.

Trials at the tree stage
------------------------

The same placement for the flow trials (a to b5, RTL of release 1.1) and one
placement of the new RTL for r1 to r3, each tree built again, with the
release's idle and full-load activity. For r1 to r3 the activity of the
split gates was set by hand from their enables (resampler gate 0, place and
timeout gates every cycle, occupancy gate 20% in idle), since no power run
existed for the new netlist. These are slow-corner estimates, so they sit
about one point above the routed typical figures.

=====  ===========================================  ========  ========  =====  =======
Trial  Change                                       Idle      Full      Idle   Spread
                                                    cells     cells     share  (slow)
                                                    (mW)      (mW)
=====  ===========================================  ========  ========  =====  =======
base   release 1.1 tree (d47d7e3)                   3.710     18.621    19.9%  0.182
a      chains of delay cells ahead of tree buffers  3.313     17.745    18.7%  0.221
a2     the same for a chain on one load of a net    3.153     17.625    17.9%  0.196
a3     chains below the group gates that stop       3.122     17.646    17.7%  0.221
a4     shared trunk of the gates open in idle       2.977     17.386    17.1%  0.224
b5     tag clock registers by the tag_clk pad       2.873     17.352    16.6%  0.191
r1     place and timeout gates (new RTL)            2.440     16.866    14.5%  0.266
r2     sized last cell, chain extended at its head  2.442     16.824    14.5%  0.152
r3     measured delay table, ECO changes            2.447     16.793    14.6%  0.156
=====  ===========================================  ========  ========  =====  =======

The spread is the flow's own reading after the tree stage. Trial a's
first reading (17.7%) used the release's activity by name and is replaced by
the one above.

Routed trials
-------------

Trials a4, r1 and r2 went on through routing and stopped where the ECO left
the spread over the bound:

- a4 read 0.411 ns after detailed routing and 0.376, 0.304 and 0.316 ns
  after the ECO's rounds. r1 read 0.637, 0.397, 0.407 and 0.332 ns, with 15
  clock nets routed two to three and a half times their pins' spanning tree
  (release 1.1 had 2). Most of those nets cross a macro row: a scanner's
  dropped-counter gate placed below row T with its counters in the hub, so
  the unit's tree crossed the row to the gate and the gate's tree crossed
  back.
- In the ECO a chain put in front of a tree buffer's input changed the net
  above it, which the ECO then routed again, and that moved every other load
  of that net. Scanner 5's subtree moved 0.24 to 0.33 ns later in r1's
  first round, past the target, and each round then chased a later target.
  r2 read 0.463 and 0.450 ns and was stopped.
- r3, with the ECO's chains after the driver and short of the target, read
  0.599 ns after routing (11 detours) and 0.368 and 0.262 ns after two ECO
  rounds, and went on to the final database.
- r4, r3 with the 16 group gates that had three quarters of their registers
  across a macro row moved to their registers, read 0.448 ns after routing
  and 0.271 ns after three rounds. It was not carried on: r3 already met the
  bound, and r4 changes the placement of gates that no trial has measured
  for power.

On r3's routed layout our power-ratios check gave::

    PASS power-ratios: load_idle standard-cell power is 14.5% of full load, limit 15%
    PASS power-ratios: load_partial core power with macros is 30.2% of full load, limit 40%

Idle standard cells drew 4.154 mW against 28.685 mW at full load. Our
clock-skew check failed shift mode at the slow corner, 0.858 ns against
0.800 ns: the ECO's balance had moved the core registers to 3.18 ns while the
legs to the tag and SPI clock muxes, balanced at the tree stage only, left
the SPI domain at 2.33 ns. The ECO now balances the legs in each round
(commit f56d243). Run again from r3's routed database, the ECO read 0.368 and
0.263 ns in its two rounds, the same as before, and the shift-mode spread
came to 0.357 ns at the slow corner; every clock of every mode passed. That
layout is the one that ``make signoff`` rebuilds from a clean checkout at
four threads: the clean run's databases match r3's stage by stage up to
routing (``runs/release_1_2``).

Budget carried to the routed layout
-----------------------------------

The budget of ``runs/idle_tree`` (targets for release 1.1's RTL work) against
release 1.1 and release 1.2, routed, typical corner, ``load_idle`` (mW):

=====================  ===========  ======  ===========  ===============================
Unit                   release 1.1  target  release 1.2  what runs in idle
=====================  ===========  ======  ===========  ===============================
tag receiver           1.46         0.90    1.16         capture cluster every beat, one
                                                         entry and the read side once a
                                                         sync, synchronizers every cycle
DPLL                   1.88         1.50    1.54         each stage once a sync, its
                                                         unit gate's five valid bits
resampler              0.99         0.40    0.39         the marker line behind the
                                                         place gate; the divider stopped
occupancy              0.57         0.40    0.29         once a sync, the timeout's low
                                                         bits behind their own gate
register file          0.51         0.35    0.27         counters' low bits, synchronizers
clock and reset        0.12         0.15    0.13         reset synchronizers, gate pins
clock trunk            0.34         0.20    0.38         root buffers and the shared
                                                         trunk to the five open gates
banks, history,        0.01         0.10    0.02         one bin-0 update per 255 pulses
scanners, pattern
all standard cells     5.88         4.00    4.15         14.5% of 28.71 mW at full load
=====================  ===========  ======  ===========  ===============================

The loop misses its target by 0.04 mW and the tag receiver by 0.26 mW; the
resampler, occupancy builder and register file come in under theirs. The
trunk is over its target by the shared trunk (about 0.1 mW), which replaced
four trunks of about the same length each behind the open gates. What is
left of the receiver is mostly the 512 FIFO entry registers, whose data
inputs toggle with the capture register on each sync although their clocks
are stopped (0.22 mW with the cells on those inputs), and the capture
cluster (0.14 mW).

Not done: the 16 gates across a macro row (trial r4) were not carried on, so
the clock nets that cross a row still detour (11 after routing) and the ECO
still balances the tree on the routed layout, now in two rounds.
