Runs
====

Each run of the flow that decided something has a folder here with its record
and, from placement on, a picture drawn by ``make flow-picture``.

=================  ===================  ========  =========  =======  ====================  =======  ===========================
Run                Stage reached        WNS (ns)  TNS (ns)   Hold     Overflow (global)     DRC      Cell area
=================  ===================  ========  =========  =======  ====================  =======  ===========================
first_placement    detailed placement   -1.754    -445.3     not run  15,884 (1.3% of die)  not run  996,378 um2, 59.4% of the L
first_route        GDS, seal ring,      -0.74     -32.6      -1.56    2,602 (0.5% of die    0        941,882 um2, 56.1% of the L
                   fill                                               over 100%)
first_route,       GDS, seal ring,      -2.89     -143.7     -0.10    4,528 (13 edges       0        967,053 um2, 57.6% of the L
RTL 9da08f6        fill                                               over capacity)
placed_depth8      detailed placement   -0.936    -17.8      not run  not run               not run  893,694 um2, 53.2% of the L
bank_gates         GDS, seal ring,      +0.07     -13.8      +0.04    1,648 (every edge     0        952,638 um2, 56.7% of the L
                   fill                                               with free tracks)
first_signoff      sign-off on          -0.608    not run    -0.478   as bank_gates         see      952,638 um2, 56.7% of the L
                   bank_gates                                                               record
routing_pins       GDS, one pin per     -3.07     not read   not      not read              0        56.3% of the L
                   port                                      read
drc_lvs            GDS of bank_gates    +0.07     -13.8      +0.04    1,648                 0        952,638 um2, 56.7% of the L
                   rebuilt
timing_closure     GDS with ECO         +0.302    not read   +0.101   not read              0        not read
power_gating       final database       -3.31     -25.7      not      4,097 before the      0        955,779 um2, 56.9% of the L
                                                             read     last reroute
rtl_freeze         GDS on the fixed     -2.773    -15.3      -0.773   38 before the last    not run  966,344 um2, 52.5% of the L
                   outline                                            reroute
closing            sign-off on the      -0.079    -0.149     +0.110   not read              0        964,557 um2, 52.4% of the L
                   final GDS
release            sign-off from a      +0.129    0          +0.105   1,236 tracks on 918   0        962,356 um2, 52.3% of the L
                   clean checkout                                     edges, none short
idle_tree          tree stage, runs     +0.349    0          +0.100   not run               not run  see record
                   d to q
release_1_1_first  sign-off of          +0.072    0          +0.100   not read              0        1,044,909 um2, 56.8% of the L
                   078be81
tree_depth         GDS, trial layouts   see       see        see      not read              not run  974,264 um2, 52.9% of the L
                   b to f3              record    record     record                                  (run e)
release_1_1        sign-off from a      +0.202    0          +0.052   not read              0        982,006 um2, 53.4% of the L
                   clean clone of
                   d47d7e3
idle_gates         GDS, trial layouts   see       see        see      not read              not run  see record
                   a4 to r4             record    record     record
release_1_2        sign-off from a      +0.109    0          +0.057   not read              0        985,905 um2, 53.6% of the L
                   clean clone of
                   f56d243, release
                   run
clock_routes       final database,      see       see        see      12 tracks on 8 edges  not run  as release_1_3
                   trials g1, g2, c1    record    record     record   (c1)
release_1_3        sign-off from a      +0.096    0          +0.091   12 tracks on 8 edges  0        967,957 um2, 52.6% of the L
                   clean clone of
                   2bb9570, release
                   run
eco1               ECO of release 1.4:  see       see        see      not read              0        see record
                   trials to the final  record    record     record
                   database
release_1_4        sign-off of both     +0.297    0          +0.091   as release_1_3        0        974,375 um2, 52.9% of the L
                   levels from a clean
                   checkout
drc_extra          the kit's extra DRC  not run   not run    not run  not run               10 slit  not read
                   rules on the GDS of                                                      markers
                   1.3 and of 1.4                                                           on each
release_1_5        sign-off from a      +0.103    0          +0.075   23 edges over the     0 with   976,552 um2, 53.1% of the L
                   clean clone of                                     adjusted capacity by  the
                   96928d4, with the                                  43 tracks, all with   whole
                   whole DRC deck                                     free tracks           deck
release_1_6        sign-off from a      +0.645    0          +0.086   19 edges over the     0 with   977,639 um2, 53.1% of the L
                   clean clone of                                     adjusted capacity by  the
                   818e5c7, with the                                  37 tracks, all with   whole
                   whole DRC deck                                     free tracks           deck
tm2_spacing        GDS of 3e074d1       see       see        see      not read              24       976,209 um2, 53.0% of the L
                   rebuilt, and build   record    record     record                         TM2.bR,  (build 1)
                   1 signed off                                                             then 1
                                                                                            TM1.b
release_1_7        sign-off from a      +0.518    0          +0.096   19 edges over the     0 with   976,436 um2, 53.1% of the L
                   clean clone of                                     adjusted capacity by  the
                   6e347df, with the                                  37 tracks, all with   whole
                   whole DRC deck                                     free tracks           deck
=================  ===================  ========  =========  =======  ====================  =======  ===========================

For ``release_1_5`` the first build of revision 2's sources stopped in global
routing with 634 tracks of overflow at the row T gaps. Its record says how
the gap mouths' soft blockages cured it, and what was tried before.

``release_1_7`` is the sign-off command's run from a clean clone of commit
6e347df (``make signoff SIGNOFF_ARGS=--record``), on the grid that keeps
5 um between TopMetal2 lines for the kit's rule TM2.bR. ``tm2_spacing`` says
how release 1.6's grid broke that rule in 24 places, which neither the
sign-off command nor the kit's runner showed, and how the first build of the
fix left one TM1.b notch at a pad feed.

``release_1_6`` is the sign-off command's run from a clean clone of commit
818e5c7 (``make signoff SIGNOFF_ARGS=--record``): setup and hold over every
mode, corner and port, the global router's overflow after the repairs, and the
DRC count of the whole deck. Its record lists the six builds that came before
it, three of which stopped in global routing or at the clock spread check.

For ``first_route`` the WNS is between registers at the slow corner, the TNS
covers all path groups, and DRC counts the router's violations after detailed
routing. Its first hold figure is a scan data pin (the worst data pin is
-0.09 ns); on the later RTL it is the tag port.

For ``placed_depth8`` the WNS is a scan data pin at a join of clock domains,
which the flow's constraints, resolved before scan insertion, do not bound yet.
The worst register path there is -0.80 ns.

For ``bank_gates`` the WNS is between registers at the slow corner, as for
``first_route``. Its worst setup end is the ``scan_out[1]`` port at -2.43 ns,
which the TNS includes. On the same RTL with only the registers held in the
bands, global routing failed with 2,217 gcell edges short of free tracks.

For ``first_signoff`` the figures are the sign-off command's on the
``bank_gates`` layout, with extracted parasitics at the slow corner in every
mode: the WNS is ``scan_out`` against its output budget (register to register
-0.572 ns) and the hold figure is shift mode's ``scan_in``. The decks ran on
the earlier layout of RTL 9da08f6; the record gives their results.

For ``routing_pins`` the WNS is the flow's final report on ``scan_out[1]``,
before the test outputs left functional timing. ``drc_lvs`` rebuilt only the
GDS of ``bank_gates``, with the seal ring turned right and the second metal
fill: 0 DRC markers and LVS clean. ``timing_closure`` is the sign-off
command's figure on the layout ``pd_close2`` (RTL fe44def) between registers;
its output budget on ``scan_out``, ``lock`` and ``irq`` still missed there.

For ``power_gating`` and ``rtl_freeze`` the WNS and TNS are the flow's final
report (``power_gating``) and the sign-off command at the slow corner
(``rtl_freeze``, a path into the status group's clock gate, see
``status_path``); their hold figure is shift mode's ``scan_in``, before hold
was repaired in every mode. The ``closing`` row is the sign-off command's run
on the final layout, with the ECO stage; its record gives every check.

The ``release`` row is the sign-off command's run on the layout built from a
clean checkout of commit 5cbff9b: setup between registers and at every port at
the slow corner, hold at the fast corner, and the global router's overflow
before detailed routing. Its DRC count is the sign-off command's.

For ``idle_tree`` the figures are the tree stage's on the RTL of release 1.1
(run q); the record compares the tree variants on the tree stage's estimates.
``tree_depth`` compares the trial layouts by our checks and the sign-off
command's clock, slack and electrical checks (run e); f2 and f3 stopped after
detailed routing. ``release_1_1_first`` gives the sign-off command's worst
setup and hold over every mode and corner. ``release_1_1`` is the sign-off
command's run from a clean clone of commit d47d7e3 (``make signoff
SIGNOFF_ARGS=--record``), with the same figures: setup and hold over every
mode, corner and port, and its DRC count.

``idle_gates`` compares tree variants on the tree stage's estimates at the
slow corner and the routed trials by the flow's spread readings; r3 is the
layout that became ``release_1_2``. ``release_1_2`` is the sign-off
command's run from a clean clone of commit f56d243 (``make signoff
SIGNOFF_ARGS=--record``), setup and hold over every mode, corner and port,
and its DRC count; the ``--release`` run on the same build passed too.
