Release 1.1
===========

Release 1.1 is the layout of commit d47d7e3, built from a clone of the
repository with an empty ``build/`` by ``make signoff SIGNOFF_ARGS=--record``
(the flow to GDS, then the sign-off command and our checks side by side).
``make timing-report``, ``make power-breakdown``, ``make clock-tree-report
TREE_STAGE=6_final``, ``make flow-picture-routed`` and ``make handoff`` ran
on the same clone afterwards. The chip is **not signed off**: the sign-off
command gives SIGNOFF PASS, and every one of our checks passes but idle power.

Against the first layout of release 1.1 (``runs/release_1_1_first``) the tree
builder picks its own buffer spacing, the ECO pads hold to 0.05 ns and
balances the tree to 20 ps inside the bound, and a short balancing chain is
one buffer of the net driver's strength (``runs/tree_depth``). The RTL differs
from the first layout's only in simulation code (the resampler's assertions
wait for known values, commit bda771b); constraints and bench are the same.

Sign-off command
----------------

``signoff_verdicts.txt`` holds the verdict lines. Every check passes,
``clocks`` with 27 of 27 items (slew included), ``slack`` with 57 of 57,
``drc`` and ``lvs``::

    SIGNOFF PASS galah: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup slack +0.202 ns and hold slack +0.052 ns over every
mode, corner and port, 42.83 mW at full load, 982,006 um2 of cells, g2 peak
7.992 and pulses 0.998 per cycle. The run took 67 minutes from the clean
clone, the flow to GDS included; ``runs/signoff.csv`` is renewed from it.

Project checks
--------------

===========================  ==========================================  =======
Check                        Result                                      Verdict
===========================  ==========================================  =======
clock gating                 97.2% of 8,534 flops behind a gate          pass
utilization                  53.4% (982,006 of 1,840,516 um2)            pass
clock spread                 core_clk 0.227 ns slow, 0.138 typ, 0.154    pass
                             fast; tag_clk 0.126 slow; scan_clk 0.599
                             in shift mode (limit 0.800)
idle power                   19.0% of full-load standard cells           fail
partial power                32.4% of full-load core power               pass
static drop, full load       VDD 2.67 mV (0.22%), VSS 2.61 mV (0.22%)    pass
signal and clock layers      55,430 nets on Metal1 to Metal5             pass
scan shift                   4 chains of 2,126 to 2,127 flops, 0         pass
                             mismatches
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
core_clk  func   slow    +0.499      +0.101
core_clk  func   fast    +5.091      +0.059
tag_clk   func   slow    +3.384      +0.336
spi_sck   func   slow    +15.814     +0.385
scan_clk  shift  slow    +19.579     +0.203
scan_clk  shift  fast    +25.125     +0.083
========  =====  ======  ==========  =========

The worst setup end is still a unit gate's enable at the root (the status
group's), and the worst hold end a BIST data pin of bank 2.

Power
-----

Typical corner, routed, gate-level activity of each workload (``make
power-breakdown``), first 1.1 layout against release 1.1 (mW, standard
cells):

=================  =============  ==============  ==============
Unit               idle           partial         full
=================  =============  ==============  ==============
tag receiver       1.53 / 1.46    1.85 / 1.77     2.58 / 2.48
DPLL               1.91 / 1.88    1.94 / 1.91     2.00 / 1.96
resampler          1.05 / 0.99    2.88 / 2.71     8.05 / 7.57
occupancy          0.64 / 0.57    0.90 / 0.81     1.42 / 1.31
scanners           0.00 / 0.00    1.59 / 1.56     7.00 / 6.86
banks              0.00 / 0.00    1.65 / 1.63     7.69 / 7.57
register file      0.48 / 0.51    0.51 / 0.53     0.53 / 0.55
clock trunk        0.28 / 0.34    0.28 / 0.34     0.28 / 0.34
all cells          6.04 / 5.88    12.58 / 12.17   31.97 / 30.87
=================  =============  ==============  ==============

Whole chip, split as the power-ratios check reads it (mW):

==============  =======  ======  =====  ===============  =====================
Workload        Total    Macros  Pads   Standard cells   of which clock tree
                                                         and gates
==============  =======  ======  =====  ===============  =====================
full load       42.83    11.90   0.06   30.87            11.38
idle            5.91     0.00    0.03   5.88             3.17
partial load    13.92    1.71    0.04   12.17            5.23
==============  =======  ======  =====  ===============  =====================

Idle is 5.88 of 30.87 mW, 19.0% against 15%. The clock sources that run in
every idle cycle take most of it: the resampler's unit gate drives 82 tree
cells (0.77 mW with its registers and gates), the tag clock 55 (0.68 mW),
the root 43 (0.58 mW), the receiver's gate 47 (0.45 mW), the loop's gate 36
(0.41 mW) and the occupancy builder's 50 (0.31 mW). The loop's stages, which
clock once a sync, take another 1.2 mW, mostly their 914 registers. Against
the trial layout d (18.3%) the ECO here ran two balancing rounds and its
short chains are buffers of the driver's strength, which the tree behind the
open gates pays for in every cycle. The drop maps are ``ir_vdd.png`` and
``ir_vss.png``.

Clock tree
----------

``clock_tree.txt`` is ``make clock-tree-report TREE_STAGE=6_final``. On
``core_clk``: 11 trunk cells, 10 free-running, 1,071 inner, 981 leaf drivers
and 1,012 balancing cells, 3,085 in all (first 1.1 layout: 4,093, of them
1,547 balancing). Both clocks' trunks take 37 nets and 3,064 um of wire. The
flow read the spread at 0.182 ns after the tree, 0.349 ns after detailed
routing, 0.307 and 0.236 ns after the ECO's two rounds; the clock check on
the sign-off extraction reads 0.227 ns. Two clock nets were routed round a
macro row (1,023 um for a 403 um spanning tree and 1,861 um for 694 um).

Cells
-----

982,006 um2 of cells: 547,276 in 8,740 registers, 304,284 in logic, 42,867
in repair buffers, 36,936 in 3,624 hold cells (first 1.1 layout: 88,408 in
9,261), 28,397 in 2,252 tree cells and 16,057 in 1,040 balancing cells.

Not run
-------

The ``--release`` run needs SIGNOFF PASS with nothing pending, and idle power
is pending. The kit's extra DRC rules and the stricter antenna deck were not
run.
