Idle power: the rise since the freeze, the trunk, and the third attempt
=======================================================================

Between the frozen layout (``rtl_freeze``) and the closing layout
(``closing``) full-load and idle standard-cell power both rose by about
1.0 mW. We split both layouts' idle power by clock source with
``make power-breakdown`` (``scripts/power_breakdown.py`` on each layout's own
power reports of ``load_idle``) and compared them.

What rose
---------

Idle standard cells by kind (mW):

==================  ===========  =======
Kind                rtl_freeze   closing
==================  ===========  =======
clock tree          2.859        3.827
clock gates         0.225        0.221
registers           3.206        3.314
logic               0.578        0.488
total               6.868        7.850
==================  ===========  =======

Clock sources that run in every idle cycle (tree buffers below each, and mW
of its tree, gates and registers):

===========================  ==============  ==============
Source                       rtl_freeze      closing
===========================  ==============  ==============
``core_clk`` pad (trunk)     92 bufs, 0.99   148 bufs, 1.55
tag clock mux                74 bufs, 0.67   98 bufs, 0.85
receiver gate                24 bufs, 0.35   32 bufs, 0.46
resampler gate               18 bufs, 0.32   46 bufs, 0.44
occupancy gate               8 bufs, 0.17    25 bufs, 0.26
loop gate                    21 bufs, 0.24   19 bufs, 0.25
===========================  ==============  ==============

The rise is clock tree, about 0.97 mW, and it is delay. The tree of the
closing layout was built with its skew bound lowered from 0.30 to 0.25 ns,
and the builder met the tighter bound by adding delay buffers to the shorter
branches: 56 more on the ungated trunk, 28 more under the resampler gate and
17 more under the occupancy gate. The trunk also took 21 more registers
directly (10 before, 31 after), the saturation flags that commit 9d10c36
moved back to the free-running clock, which add about 0.10 mW of register
power. The ECO's hold buffers sit on data nets and are not in this figure.

The trunk by net
----------------

Traced from the ``core_clk`` pad's core-side pin through buffers on the
closing layout's routed database: 149 nets, 148 buffers, 18,258 um of wire,
ending at 32 clock gates and 31 registers. The unit gates sit between 10 and
23 buffers deep:

====================  ===================
Buffers ahead         Clock gates reached
====================  ===================
10 to 14              4
15 to 17              16
18 to 20              6
21 to 23              6
====================  ===================

Most of the wire is in a few long nets (the five longest are 607, 558, 534,
527 and 526 um); the deep chains are short hops of 2 to 9 um, which are
delay, not distance. So every idle cycle drives the whole balancing delay of
every unit ahead of its gate. Balancing belongs behind the gates, where it
stops with its unit, and the free-running registers belong near the root.
That change to the tree was not made in this round.

Third attempt: syncs past the divider
-------------------------------------

The loop, the resampler and the tag receiver take 5.5 mW of the closing
layout's 7.85 mW in idle. The third attempt changes the front end: a sync that
the loop takes as a correction one interval after the previous one, with an
error under one laser period, lands exactly P pulses after the previous grid's
first pulse, less one when the error is negative, so it can cross the
resampler as a narrow marker with that pulse index, and only detector tags
clock the divider's wide stages. The tag receiver's read pointer and output
register clock only while the FIFO holds entries.

The changed specification was reviewed by a reviewer who had only the
requirements and the specification. Its findings, each with the fix now in the
draft:

===  ===========================================================  ========  =========================================
No.  Failing case                                                 Severity  Fix
===  ===========================================================  ========  =========================================
F1   output register gated with the pointers keeps a valid tag    high      valid bit clocks every cycle
     after the FIFO empties, so one sync is read six times
F2   entry storage gated by a core-side condition misses a        high      storage stays on the tag clock with its
     write into an empty FIFO                                               per-entry enables
F3   a marker that leaves early overtakes a sync still in the     medium    markers keep the divider's latency
     divider after a lost sync, which then counts as late
F4   an early marker moves the stop and start cuts by up to       low       as F3
     nine cycles, so counts change
F5   a sync behind another whose period correction is not yet     medium    such a sync goes through the divider
     written forms its candidates with the old period
F6   the range test of the error may lengthen the loop stage      low       test in the stage after the loop
F7   the clock-gating text still said the read side runs every    low       text updated with the change
     cycle
===  ===========================================================  ========  =========================================

What was built and checked in this round: the reference models now place a
sync against the grid from before its own correction, as the chip does, and
the bench's placement run gained a stretch of syncs alone at P = 4 (1, 10 and
50 ps and a laser period and 100 ps early and late, one, four, fourteen and
fifteen lost syncs, the resync after the grid is lost, and detector tags beside
early and late syncs), checked exactly against the bench model on the present
RTL. That stretch found that the bench model lost the grid one sync late; it
now loses it at fifteen lost syncs, as the specification says.

What was not finished: RTL for the sync markers and the receiver's read side
was written and passed the bench, coverage and mutants, but it lets a marker
leave as soon as no tag is ahead of it, which moves stop and start cuts and
the full-load g2 figure (4.2775 to 4.2662 updates per cycle), against F3 and
F4 above. It is not in the design, was not laid out, and has no power figure.
Idle stays open, and the release layout's figure is in ``runs/release``.
