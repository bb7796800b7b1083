Clock spread
============

The project's clock check holds every sink of a clock within 0.300 ns of every
other at each corner (the specification's bound on port registers about their
mean, applied to the whole spread). It failed on the closing layout and fails
worse on the release layout, which was rebuilt from a clean checkout.

========================  ===========  ===========
core_clk, func, slow      closing      release
========================  ===========  ===========
earliest sink (ns)        3.216        3.454
latest sink (ns)          3.569        3.952
spread (ns)               0.353        0.498
worst clock slew (ns)     0.297        0.408
tag_clk spread (ns)       0.135        0.421
========================  ===========  ===========

Closing layout
--------------

The spread was 0.307 ns on the routed layout before the ECO stage and 0.353 ns
after it. The earliest sinks were the resampler's alignment registers
(3.216 ns), and the latest the job and link registers of scanner 0
(3.557 to 3.569 ns). Its ``lock`` and ``irq`` registers hung on their clock
gate's output at 3.139 ns and were kept out of the spread; they are back on
the balanced tree now (``runs/status_outputs``). Which of the ECO's edits moved
scanner 0's leaves was not traced.

Release layout
--------------

The layout of the release run has a different placement from the closing
layout, which had reused an earlier placement. Two causes stand out:

- The worst core_clk slew, 0.408 ns at the slow corner, is at a buffer under
  scanner 1's gates. The leaf net that feeds it (``clknet_leaf_0__00945_``,
  four pins within about 350 um of each other) has 2,399 um of wire. The
  detour is already in the routed layout before the ECO stage, so the router
  took it, not the ECO. Scanner 1's link registers behind it are the latest
  sinks, at 3.95 ns.
- tag_clk's latest sink is the tag domain's reset synchronizer in
  ``clock_reset`` (2.937 ns), which sits away from the capture cluster by the
  ``tag_clk`` pad, whose registers arrive from 2.52 ns.

Not done: the tree was not rebuilt. The fixes that follow from this are a
placement of the tag reset synchronizer in the capture cluster's region, a
non-default rule or a guide for leaf nets of the hub so that the router cannot
detour them, and a check of the spread after routing and after the ECO stage
in the flow itself.
