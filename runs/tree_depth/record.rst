Depth of the clock tree, hold padding and the routed spread
===========================================================

Release 1.1 as first laid out (commit 078be81, ``runs/release_1_1_first``)
missed three of our checks besides idle power: the clock spread (0.321 ns on
``core_clk`` at the slow corner, 0.976 ns on ``scan_clk`` in shift mode),
utilization (56.8%) and the sign-off command's clock slew on three pins. The
runs below found one cause behind most of it, the depth of the tree as the
builder made it, and a second one in the ECO's hold repair. They ran from a
checkout of main with ``FLOW_THREADS=4``, each in a build folder of its own.

Cause: the tree is deep where the builder spaces its buffers
------------------------------------------------------------

On the release 1.1 database before balancing (``4_0_tree.odb``, placement
estimates, slow corner) most units end between 2.0 and 2.5 ns, but the
resampler ends at 3.83 ns, the loop at 3.40, the history at 3.08 and the
receiver at 2.89. The latest register, in the resampler's difference stage,
sits 100 um from its stage gate, yet its clock runs from the unit gate at
the root west across the whole hub to x = 391 um and back (18 levels, 1.41
ns), then from the stage gate west again to x = 395 um and back (14 levels,
1.31 ns). The builder took the buffer distance of 100 um as 151 um
(CTS-0916), so every long branch of its balanced trees is a string of small
steps. Every other subtree was then delayed to 3.83 ns: 1,547 balancing
cells, most of them behind the gates open in idle.

Given no distance, the builder picks its own spacing:

=====================  ===============  =============  ===========  ==============
Tree as built          Latency (ns,     Buffers        Clock wire   Latest unit,
(builder's report)     builder)                                     estimate (ns)
=====================  ===============  =============  ===========  ==============
100 um (release 1.1)   0.68 to 3.65     2,740          331 mm       resampler 3.83
400 um (run c)         0.78 to 3.13     2,372          317 mm       2.82
none (run b)           0.77 to 3.00     2,248          311 mm       loop 2.67
=====================  ===============  =============  ===========  ==============

With no distance every unit ends within 2.67 ns and the resampler within
2.54 ns, so the balance target falls by 1.2 ns.

Cause: the ECO padded hold to a margin it had already met
---------------------------------------------------------

Release 1.1 had 9,261 hold cells (88,408 um2, 4.8 points of utilization).
5,629 of them came from the ECO, whose repair kept the tree stage's margin
of 0.1 ns on the extracted layout: 2,108, 1,792 and 1,729 buffers in its
three rounds. In the third round it started from +0.078 ns on 11 ends and
inserted 1,729 buffers to reach +0.102 ns. The ECO now pads to 0.05 ns,
since it times on the sign-off extraction; the tree stage keeps 0.1 ns on
placement estimates.

Trial layouts
-------------

================  ==========================  ===========  ======  =========  ============  ===========
Run               Change                      Cell area,   Hold    Spread,    Spread,       Idle, share
                                              utilization  cells   core_clk   scan_clk      of full load
                                                                   slow (ns)  shift (ns)
================  ==========================  ===========  ======  =========  ============  ===========
release 1.1       078be81                     1,044,909    9,261   0.321      0.976         18.9%
first                                         56.8%
d                 no distance, hold margin    976,140      2,996   0.261      1.074         18.3%
                  0.05 ns in every stage      53.0%
e                 no distance, ECO margin     974,264      2,758   0.278      0.601         not run
                  0.05 ns                     52.9%
f2                e without the ECO's clock   stopped      --      0.330      --            --
                  balance, trial route        after                after
                                              routing              routing
f3                f2, gates across a macro    stopped      --      0.429      --            --
                  row moved                   after                after
                                              routing              routing
================  ==========================  ===========  ======  =========  ============  ===========

The spreads are our clock-skew check on each layout's extraction, except for
f2 and f3, which the flow stopped after detailed routing (its own reading).
Idle is our power-ratios check on that layout's sign-off power runs. On run e
the sign-off command's ``clocks`` check passed every item (slew included),
``slack`` passed 57 of 57 (setup +0.527 ns, hold +0.071 ns) and
``electrical`` 28 of 28.

Shift mode. The builder balances the leg to the tag clock mux against the leg
to the SPI mux, so both cross the chip, and the tag domain ends 0.38 to 0.46
ns past the core in shift mode. Moving the tag mux input up to the test-mode
gate with one 4x buffer (release 1.1, run d) or with a line of eight 16x
buffers (run e, taken back by the flow) left the domain 0.5 to 0.6 ns later
still, and run d failed shift at 1.074 ns. The legs now keep the builder's
way, which passes at 0.601 ns against 0.800 ns.

What did not work: a tree finished before routing
-------------------------------------------------

Runs f2 and f3 tried a tree that meets the bound through routing, with the
ECO leaving clock nets alone, and failed:

- Routed against estimated. Per register on run b's layout, the routed
  arrival less the placement estimate varies with a standard deviation of 0.035 ns, from
  -0.105 to +0.237 ns. The tail is a few clock nets with pins on both sides
  of a macro row, which the router takes round the row through a gap: the
  nets of the dropped counters' gates of scanners 6 and 7, placed below row
  T with their registers in the hub, routed 1,518 and 1,573 um for spanning
  trees of 716 and 738 um.
- Trial route (f2). A global route in the tree stage found four such nets,
  and the tree stage timed them on their global routes and the rest on the
  placement estimate. On run b's layout that model followed the routed
  arrivals within -0.102 to +0.076 ns. But the final routing detoured a
  different net (scanner 7's, not scanner 6's), and f2 came out at 0.330 ns
  after routing.
- Gates moved to their registers (f3). Moving the 14 gates whose registers'
  centroid lay across a macro row put scanner 0's mask gate below row T,
  though its registers lie on both sides, and its unit's tree net then routed
  2,773 um for a 903 um spanning tree: 0.429 ns after routing.

So the ECO still balances the tree on the extracted layout (run e: 0.412 ns
after routing, 0.292 ns after one round on the flow's own reading), now to
20 ps inside the bound, and the flow stops where the spread after the ECO is
over the bound. That the ECO does not leave the tree alone is an open point
of this work.

Two clean runs
--------------

``make signoff`` from a clean clone of commit 55c69fe, which carries the
changes above, passed every one of our checks but idle power (utilization
53.7%, ``core_clk`` 0.254 ns, shift 0.691 ns) and failed the sign-off
command's clock check on three resampler registers at 199.88 ps of slew
against 150 ps at the typical corner, the same three pins as on the first 1.1
layout. A 2x buffer of the ECO's balance drove them over 452 um of wire that
a 16x inverter had driven, and it came out later than planned: the ECO's
rounds read 0.387, 0.307, 0.334 and 0.256 ns. Commit d47d7e3 gives a short
chain a buffer of the driver's strength. Its clean run read 0.349, 0.307 and
0.236 ns, and gave ``SIGNOFF PASS galah: 29 passed`` (``runs/release_1_1``).

Group gates at the root (trial g, not carried on)
-------------------------------------------------

To shorten the trees that run in every idle cycle, trial g placed the group
gates of the units open in idle (resampler, loop, occupancy builder and the
receiver's core side) in the block of unit gates by the root. At the tree
stage the latest register then ended 2.88 ns after the pad instead of 2.67
ns, so every other subtree needed 0.2 ns more balancing delay, and the trial
was not routed. Its idle power was not measured: the sign-off command's power
check needs a routed layout to extract.
