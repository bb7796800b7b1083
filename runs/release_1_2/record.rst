Release 1.2
===========

Release 1.2 is the layout of commit f56d243, built from a clone of the
repository with an empty ``build/`` by ``make signoff SIGNOFF_ARGS=--record``
(the flow to GDS at four threads, then the sign-off command and our checks
side by side). ``make timing-report``, ``make power-breakdown``, ``make
clock-tree-report TREE_STAGE=6_final``, ``make flow-picture-routed`` and
``make handoff`` ran on the same clone afterwards. The sign-off command gives
SIGNOFF PASS and every one of our checks passes, idle power included, so the
chip is signed off. The commits after f56d243 change records, documents and
the pending list only; ``signoff run --release`` ran on the same build at
commit 50382a6, whose pending list is empty (see "Release run").

Against release 1.1 (``runs/release_1_1``) the resampler's marker line and
output registers and the occupancy builder's timeout count have unit gates of
their own, the gates open in idle stand at their loads on one shared trunk,
the tag clock's ungated registers stand by its pad, the balancing chains are
made of delay cells, and the ECO balances the scan legs again
(``runs/idle_gates``). The bench is the same.

Sign-off command
----------------

``signoff_verdicts.txt`` holds the verdict lines::

    SIGNOFF PASS galah: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup slack +0.109 ns and hold slack +0.057 ns over every mode,
corner and port, 40.68 mW at full load, 985,905 um2 of cells in 55,917
placed cells, g2 peak 7.992 and pulses 0.998 per cycle, lines 99.5% and
branches 97.6% covered, 90% of each mutant draw killed. The run took 56
minutes from the clean clone, the flow included; ``runs/signoff.csv`` is
renewed from it.

Project checks
--------------

===========================  ==========================================  =======
Check                        Result                                      Verdict
===========================  ==========================================  =======
clock gating                 97.2% of 8,534 flops behind a gate          pass
utilization                  53.6% (985,905 of 1,840,516 um2)            pass
clock spread                 core_clk 0.246 ns slow, 0.164 typ, 0.193    pass
                             fast; tag_clk 0.099 slow; scan_clk 0.357
                             in shift mode (limit 0.800)
idle power                   14.5% of full-load standard cells           pass
                             (4.154 of 28.707 mW)
partial power                30.2% of full-load core power               pass
static drop, full load       VDD 2.56 mV (0.21%), VSS 2.46 mV (0.20%)    pass
signal and clock layers      56,519 nets on Metal1 to Metal5             pass
scan shift                   4 chains of 2,126 to 2,127 flops, every     pass
                             pattern bit out after its chain's length
four-state reset             4 outputs and 32 registers known after a    pass
                             5.0 ns rst_n pulse, RTL and netlist
BIST on the final netlist    clean run passes, planted fault found in    pass
                             macro 6 at 0x13b
hand-off views               12 views in ``build/handoff``               pass
===========================  ==========================================  =======

Timing
------

``make timing-report`` on the clock check's extraction (``timing.txt``):

========  =====  ======  ==========  =========
Clock     Mode   Corner  Setup (ns)  Hold (ns)
========  =====  ======  ==========  =========
core_clk  func   slow    +0.338      +0.154
core_clk  func   fast    +5.032      +0.056
tag_clk   func   slow    +3.150      +0.387
spi_sck   func   slow    +15.065     +0.427
scan_clk  shift  slow    +19.288     +0.254
scan_clk  shift  fast    +25.128     +0.079
========  =====  ======  ==========  =========

The worst setup end is the occupancy builder's unit gate enable at the root,
and the worst hold end a BIST pin of bank 4. The sign-off command's own
setup figure (+0.109 ns) counts the ports as well.

Power
-----

Typical corner, routed, gate-level activity of each workload (``make
power-breakdown``), release 1.1 against release 1.2 (mW, standard cells):

=================  =============  ==============  ==============
Unit               idle           partial         full
=================  =============  ==============  ==============
tag receiver       1.46 / 1.16    1.77 / 1.48     2.48 / 2.22
DPLL               1.88 / 1.54    1.91 / 1.56     1.96 / 1.63
resampler          0.99 / 0.39    2.71 / 2.30     7.57 / 7.03
occupancy          0.57 / 0.29    0.81 / 0.61     1.31 / 1.23
scanners           0.00 / 0.00    1.56 / 1.51     6.86 / 6.59
banks              0.00 / 0.00    1.63 / 1.53     7.57 / 7.15
register file      0.51 / 0.27    0.53 / 0.28     0.55 / 0.30
clock trunk        0.34 / 0.38    0.34 / 0.38     0.34 / 0.38
all cells          5.88 / 4.15    12.17 / 10.56   30.87 / 28.71
=================  =============  ==============  ==============

Whole chip, split as the power-ratios check reads it (mW):

==============  =======  ======  =====  ===============  =====================
Workload        Total    Macros  Pads   Standard cells   of which clock tree
                                                         and gates
==============  =======  ======  =====  ===============  =====================
full load       40.68    11.90   0.07   28.71            9.06
idle            4.19     0.00    0.04   4.15             1.51
partial load    12.31    1.71    0.05   10.55            3.57
==============  =======  ======  =====  ===============  =====================

The clock sources open in every idle cycle now draw, with what they clock
directly: the root 0.50 mW (22 tree cells, the shared trunk among them), the
tag clock 0.44 mW (36), the receiver's gate 0.30 mW (17), the place gate 0.21
mW (31), the loop's gate 0.11 mW, the counters' 0.07 mW and the timeout gate
0.06 mW. The loop's stages, which clock once a sync, take 1.15 mW. The drop
maps are ``ir_vdd.png`` and ``ir_vss.png``.

Clock tree
----------

``clock_tree.txt`` is ``make clock-tree-report TREE_STAGE=6_final``. On
``core_clk``: 10 trunk cells, 4 free-running, 796 inner, 1,247 leaf drivers
and 748 balancing cells, 2,805 in all (release 1.1: 3,085, of them 1,012
balancing). Both clocks' trunks take 34 nets and 5,651 um of wire (release
1.1: 37 nets, 3,064 um), since the shared trunk to the gates open in idle
runs 1.3 mm west. The flow read the spread at 0.156 ns after the tree, 0.599
ns after detailed routing with 11 clock nets detoured, and 0.368 and 0.263 ns
after the ECO's two rounds; the clock check on the sign-off extraction reads
0.246 ns.

Cells
-----

985,905 um2 of cells: 547,345 in 8,741 registers, 306,964 in logic, 45,186
in repair buffers, 46,104 in 4,575 hold cells (release 1.1: 36,936 in 3,624),
27,702 in 2,243 tree cells and 7,176 in 751 balancing cells.

Release run
-----------

With the pending list empty (commit 50382a6, same RTL, constraints and flow
as f56d243), ``signoff run signoff/galah.toml --release`` ran on the same
build. ``release_verdicts.txt`` holds its verdict lines::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS galah: 30 passed; not applicable: frozen, rebuilt, levels, faults

It compared the figures against ``runs/signoff.csv`` (21 items) and, as a
release of over 10,000 cells, left out the kit's extra DRC rules, as its
note says. It took 35 minutes.

Not run
-------

The kit's extra DRC rules and the stricter antenna deck were not run, in the
clean run or the release run. Power in the test modes was not measured.
