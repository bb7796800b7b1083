Release 1.1, first layout
=========================

This is the first layout of release 1.1, which did not sign off; the layout
that replaced it is recorded in ``runs/release_1_1``, and ``runs/tree_depth``
gives the causes that this record left open. The first layout is that of
commit 078be81, built from a clone of the
repository with an empty ``build/`` and signed off by ``make signoff
SIGNOFF_ARGS=--record`` on that clone (47 minutes for the sign-off command and
our checks side by side). The clone's layout stages ran as the flow changed
(``make place``, then ``make eco`` and ``make gds`` again
after each flow commit, each stage rebuilt only where its inputs' content
changed); ``make signoff`` then found the GDS of 078be81 up to date. The chip
is **not signed off**: the sign-off command gives SIGNOFF FAIL on its clock
check, and three of our own checks fail.

Sign-off command
----------------

``signoff_verdicts.txt`` holds the verdict lines. 28 checks pass, among them
``slack`` (57 of 57), ``electrical``, ``crossings``, ``equiv``, ``gatesim``,
``mutants``, ``ir``, ``drc`` and ``lvs``, and the goals (die area, g2 peak
7.992, pulses 0.998). ``clocks`` fails 3 of 27 items::

    fail slew/func/typ_1p20V_25C: 161.36 ps (at most 150), u_core.u_resampler.g_divide[1].held[8]$_DFF_PN0_/CLK; 3 of 8534 pins over

Three register clock pins sit behind cells that the ECO's clock balance added
on the routed layout. The row ``galah:clocks:slew/*`` in ``tb/pending`` listed
them. The same command on the release 1.0 layout, run again with the new lock,
gave ``SIGNOFF PASS galah: 30 passed``.

Project checks
--------------

===========================  ==========================================  =======
Check                        Result                                      Verdict
===========================  ==========================================  =======
clock gating                 97.2% of 8,534 flops behind a gate          pass
utilization                  56.8% (1,044,909 of 1,840,516 um2)          fail
clock spread                 core_clk 0.321 ns slow, 0.252 typ, 0.204    fail
                             fast; tag_clk 0.153 slow; scan_clk 0.976
                             in shift mode (limit 0.800)
idle power                   18.9% of full-load standard cells           fail
partial power                32.6% of full-load core power               pass
static drop, full load       VDD 2.70 mV (0.22%), VSS 2.80 mV (0.23%)    pass
signal and clock layers      62,824 nets on Metal1 to Metal5             pass
scan shift                   4 chains of 2,126 to 2,127 flops, 0         pass
                             mismatches
four-state reset             see below                                   fail,
                                                                         fixed
BIST on the final netlist    clean run passes, planted fault found       pass
===========================  ==========================================  =======

The four-state reset check failed on the RTL run: every output and register
was known after the reset pulse, but four new resampler assertions fired on
unknown values in the first six core cycles, so the simulator exited 1 and the
netlist run did not start. Commit bda771b makes those assertions wait for known
values; with it the RTL run and the netlist run on this release's netlist both
pass (``PASS reset: 4 outputs and 32 internal registers known after a 5.0 ns
rst_n pulse``). The change is simulation-only code, but it changes the RTL's
digest, so a clean ``make signoff`` of a later commit rebuilds the layout.

Timing
------

``make timing-report`` on the clock check's extraction (``timing.txt``):

========  =====  ======  ==========  =========
Clock     Mode   Corner  Setup (ns)  Hold (ns)
========  =====  ======  ==========  =========
core_clk  func   slow    +0.250      +0.287
core_clk  func   fast    +4.918      +0.100
tag_clk   func   slow    +2.718      +0.398
spi_sck   func   slow    +15.551     +0.410
scan_clk  shift  fast    +24.630     +0.100
========  =====  ======  ==========  =========

The worst setup end is the occupancy unit gate's enable: with the balancing
delay behind the gates, the gates' own clock arrives about 3 ns before their
registers', and the enables lose that from their cycle.

Power
-----

Typical corner, routed, gate-level activity of each workload (``make
power-breakdown``), release 1.0 against 1.1 (mW, standard cells):

=================  =============  ==============  ==============
Unit               idle           partial         full
=================  =============  ==============  ==============
tag receiver       1.43 / 1.53    1.71 / 1.85     2.35 / 2.58
DPLL               1.65 / 1.91    1.69 / 1.94     1.78 / 2.00
resampler          2.11 / 1.05    3.96 / 2.88     8.55 / 8.05
occupancy          0.44 / 0.64    0.68 / 0.90     1.17 / 1.42
scanners           0.00 / 0.00    1.51 / 1.59     6.38 / 7.00
banks              0.07 / 0.00    1.47 / 1.65     6.73 / 7.69
register file      0.41 / 0.48    0.42 / 0.51     0.44 / 0.53
clock trunk        0.62 / 0.28    0.62 / 0.28     0.62 / 0.28
all cells          6.93 / 6.04    13.00 / 12.58   30.21 / 31.97
=================  =============  ==============  ==============

Whole chip: full load 43.94 mW, idle 6.08 mW, partial 14.33 mW. The drop maps
are ``ir_vdd.png`` and ``ir_vss.png``.

Clock tree
----------

``clock_tree.txt`` is ``make clock-tree-report TREE_STAGE=6_final``: on
``core_clk`` 10 trunk cells on 33 nets with 2.6 mm of wire (release 1.0: 69
cells, 105 nets, 17.4 mm), 14 free-running, 1,606 inner, 916 leaf drivers and
1,547 balancing cells (release 1.0: 2,220 in all;
``clock_tree_release_1_0.txt`` is the same report on release 1.0's final
database). The ``tag_clk`` tree in idle, from its domain mux, takes 0.629 mW
with 61 tree cells, 16 entry gates and 64 registers (release 1.0: 0.663 mW
with 93 tree cells). The flow's own spread
readings for ``core_clk`` at the slow corner were 0.215 ns after the tree,
0.525 ns after detailed routing and 0.390 ns after the ECO; the clock check on
the sign-off extraction reads 0.321 ns.

Not run
-------

``make handoff`` and the ``--release`` run, which needs SIGNOFF PASS, were not
run on this layout. The kit's extra DRC rules and the stricter antenna deck
were not run.
