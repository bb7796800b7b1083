Clock nets routed first
=======================

Trials g1, g2 and c1 on the placement and clock tree of release 1.2 (commit
f56d243), each from global routing on. They were run so that the spread is
met after detailed routing and the ECO leaves every clock net as it is. g1
and g2 balanced the tree again on the global routes and missed. c1 routes
the clock nets before the signal nets. It met the bound after detailed
routing and is the flow from commit 7db8689 on (``flow/route_global.tcl``).

Cause
-----

On the release 1.2 layout the spread after detailed routing is 0.599 ns at
the slow corner, against 0.156 ns after the tree, and the ECO balanced it
to 0.263 ns in two rounds. The ten or eleven clock nets that the detour
check lists after detailed routing are already that long in the global
routes, so global routing makes the detours and detailed routing follows
them:

==========================  ==============  ==========  ==============
Net                         Spanning tree   Global      Routed
                            (um)            route (um)  (um)
==========================  ==============  ==========  ==============
``clknet_2_0__f__00952_``   741             1,922       1,847
``clknet_0__00814_``        761             1,735       1,606
``clknet_0__00811_``        664             1,670       1,600
``clknet_leaf_4__00840_``   678             1,404       1,320
==========================  ==============  ==========  ==============

Each of these nets joins the hub to the south strip or the north strip
across row T or row U. In row T no wire of the routed layout runs over a
bank on Metal2 or Metal4, so everything that crosses the row goes through
the 40 um gaps between the macros or past the row's ends, and those carry
the hub's traffic to the strips. Routed in one pass with that traffic, these clock
nets were taken round the end of the row on Metal5. Scanners 4 and 7 have
their dropped-count gate below row T and the counters in the hub, so their
tree crosses the row twice.

Balance on the global routes (g1, g2)
-------------------------------------

- A length limit on the clock nets, a setting of the router's own
  (``tools/README.rst``), at 1.2 times each net's spanning tree plus 20 um,
  on the 2,014 clock nets with a span of 50 um or more, before global
  routing. The global routes came out the same to the micron
  (``clknet_2_0__f__00952_`` at 1,922.4 um again), and so did the spread.
- g1: the balance of ``flow/clock_balance.tcl`` after global routing, on
  the estimate with the extraction rules, with chains after each net's
  driver and the scan legs balanced again, then incremental global routing.
  On the release's global routes that estimate read 0.630 ns (slow) against
  0.599 ns extracted after detailed routing. Two rounds took it to 0.225 ns.
  After detailed routing the extracted spread was 0.510 ns (slow) and
  0.325 ns (fast), and the flow stopped there. Register by register,
  detailed routing moved the sinks by -0.03 to +0.31 ns against the
  estimate. ``clknet_0__00814_`` (1,735 um on the global route, 1,624 um
  routed) took 0.089 ns on the estimate and 0.209 ns extracted.
- Wire values fitted to the extraction. A least-squares fit of the extracted
  capacitance of g1's 551 clock nets over 100 um against their global routes
  gave 0.124 fF/um on Metal5, where the platform's estimate uses 0.086. With
  that capacitance and the resistance taken 1.4 times higher, the estimate
  on g1's global routes read 0.499 ns against 0.510 ns extracted, but each
  register was still off by -0.12 to +0.10 ns (0.039 ns rms).
- g2: g1 with the fitted values, four rounds and a target 100 ps inside the
  bound. Before balancing the estimate read 1.272 ns on the global routes
  that had given 0.599 ns extracted, so the fit does not carry over from one
  layout to the next. The fast corner stayed at 0.314 ns, and the flow
  stopped after global routing.

Clock nets first (c1)
---------------------

Routed alone, without the signal nets, ``clknet_0__00814_``,
``clknet_2_0__f__00952_``, ``clknet_0__00811_`` and
``clknet_2_0__f__00954_`` took 799, 763, 691 and 857 um, near their
spanning trees. Two ways of adding the signal nets were tried on the
release's tree:

- A second full global routing pass over every net, started from the clock
  routes, took the overflow to 27 tracks on 11 gcell edges, but ripped up
  the three scanner nets again (1,951, 1,764 and 1,728 um).
- The signal nets routed incrementally around the clock routes, which stay
  as they are: every clock net of the list above kept its short route
  (806, 799, 713 and 850 um) and the overflow came to 826 tracks on 597
  edges, against 1,181 on 937 in one pass.

c1 takes the second way in the stage's own script, followed by the stage's
usual repairs. The first signal pass leaves some long nets weakly driven
(the worst register path read -5.8 ns before repair on the estimate with the
extraction rules, against -1.7 ns in one pass), and the repairs on the
global routes take setup to +0.246 ns on that estimate. Global routing
ends at 12 tracks of overflow on 8 gcell edges, against 922 on 794 for
release 1.2.

After detailed routing 4 clock nets are still listed as detours:
``clknet_3_0_0__00938_`` (737 um for a 457 um spanning tree),
``clknet_2_0_0__00840_`` (1,246 for 789), ``clknet_2_0_0__00758_`` (857
for 450) and ``clknet_2_0_0__00757_`` (926 for 552). Each has pins on both
sides of row U away from a gap, so it has to go round a bank. The flow's
readings on the extracted layout:

=====  ================================  =========  =========  ==========
Trial  Change                            After      After      After
                                         global     detailed   the ECO
                                         routing    routing
                                         (est.)
=====  ================================  =========  =========  ==========
r3     release 1.2 flow                  0.630      0.599      0.263
g1     balance on the global routes      0.225      0.510      not run
g2     g1 with fitted wire values        0.314      not run    not run
c1     clock nets routed first           0.367      0.256      0.255
=====  ================================  =========  =========  ==========

Worst ``core_clk`` spread in ns, slow or fast corner, whichever is larger.
The estimate after global routing is read with the extraction rules; on c1
it is 0.11 ns wider than the extraction, so the flow does not judge the
spread there.
On c1 the ECO held every clock cell and net, ran one round and ended with
setup +0.098 ns and hold +0.091 ns on its own extraction.

Our checks on c1's final layout (not the release build):

- ``make clock-skew``: ``core_clk`` 0.237 ns (slow), 0.147 (typ) and 0.150
  (fast), ``tag_clk`` 0.104 ns, ``scan_clk`` 0.411 ns in shift mode against
  0.800. The latest register now sees the clock 2.72 ns after the pad at
  the slow corner, where the ECO's chains had taken it to 3.18 ns.
- ``make power-ratios``: idle standard-cell power 14.4% of full load
  (release 1.2: 14.5%), partial load 30.0% (30.2%), with 40.21, 4.09 and
  12.10 mW for the whole chip at full, idle and partial load.

Not done: the tree still crosses row T twice for scanners 4 and 7, and the
four nets above go round a bank. A tree whose nets cross a row only on a
planned trunk was not tried.
