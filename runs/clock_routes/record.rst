Clock balance before detailed routing
=====================================

Trials g1 and g2 on the layout of release 1.2 (commit f56d243), with the
same placement and clock tree, each from global routing on. They were run to
let the ECO leave every clock net as it is, with the spread met after
detailed routing. Neither met the bound, so the flow still balances the
tree in the ECO on the extracted layout (``flow/eco.tcl``).

Cause
-----

On the release layout the spread after detailed routing is 0.599 ns at the
slow corner, against 0.156 ns after the tree. The ten or eleven clock nets
that the detour check lists after detailed routing are already that long in
the global routes, so global routing makes the detours and detailed routing
follows them:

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
across row T or row U. The gaps between the macros carry the hub's traffic
to the strips, and the router takes these nets round the end of the row on
Metal5. Scanners 5 to 7 have their dropped-count gate below row T and the
counters in the hub, so their tree crosses the row twice.

What was tried
--------------

- A length limit on the clock nets. ``set_net_routing -max_length`` at 1.2
  times each net's spanning tree plus 20 um, on the 2,014 clock nets with a
  span of 50 um or more, before global routing. The global routes came out
  the same to the micron (``clknet_2_0__f__00952_`` at 1,922.4 um again), and
  so did the spread.
- The estimate on the global routes. With the extraction rules read, the
  estimate on the release's global routes gave 0.630 ns (slow) and 0.300 ns
  (fast) for ``core_clk``, against 0.599 and 0.295 ns extracted after
  detailed routing, and 0.121 against 0.124 ns for ``tag_clk``.
- g1: the balance of ``flow/clock_balance.tcl`` after global routing, on
  that estimate, with chains after each net's driver and the scan legs
  balanced again, then incremental global routing. Two rounds took the
  estimate from 0.630 to 0.384 and 0.225 ns. After detailed routing the
  extracted spread was 0.510 ns (slow) and 0.325 ns (fast), and the flow
  stopped there. Register by register, detailed routing moved the sinks by
  -0.03 to +0.31 ns against the estimate. Scanner 7's dropped counters came
  0.31 ns later: ``clknet_0__00814_`` (1,735 um on the global route, 1,624 um
  routed) took 0.089 ns on the estimate and 0.209 ns extracted.
- Wire values fitted to the extraction. A least-squares fit of the extracted
  capacitance of g1's 551 clock nets over 100 um against their global routes
  gave 0.124 fF/um on Metal5, where the platform's estimate uses 0.086. With
  that capacitance and the resistance taken 1.4 times higher, the estimate
  on g1's global routes read 0.499 ns against 0.510 ns extracted, but each
  register was still off by -0.12 to +0.10 ns (0.039 ns rms). That is about
  the whole margin that a balance before routing could leave.
- g2: g1 with the fitted values, four rounds and a target 100 ps inside the
  bound. Before balancing the estimate read 1.272 ns where the same global
  routes had given 0.599 ns extracted, so the fit does not carry over from
  one layout to the next. The slow corner came to 0.183 ns, the fast corner
  stayed at 0.314 ns, and the flow stopped after global routing.

Result
------

=====  ==============================  =========  =========  ==========
Trial  Change                          After      After      After
                                       global     detailed   the ECO
                                       routing    routing
                                       (est.)
=====  ==============================  =========  =========  ==========
r3     release 1.2 flow                0.630      0.599      0.263
g1     balance on the global routes    0.225      0.510      not run
g2     g1 with fitted wire values      0.314      not run    not run
=====  ==============================  =========  =========  ==========

Worst ``core_clk`` spread in ns, slow or fast corner, whichever is larger.
The flow was not changed. The ECO balances the tree again on the extracted
layout, as in release 1.2, and the flow stops after the tree and after the
ECO where the spread is over the bound. Not tried: a tree in which no net
crosses a macro row except a planned trunk for each row, and gates placed
with their registers (trial r4 of ``runs/idle_gates`` moved 16 such gates
and still had 8 detours).
