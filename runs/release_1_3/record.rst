Release 1.3
===========

Release 1.3 is the layout of commit 2bb9570, built from a clone of the
repository with an empty ``build/`` by ``make signoff SIGNOFF_ARGS=--record``
(the flow to GDS at four threads, then the sign-off command and our checks
side by side). ``make timing-report``, ``make clock-tree-report
TREE_STAGE=6_final``, ``make flow-picture-routed``, ``make power-breakdown``
and ``make handoff`` ran on the same clone afterwards, and
``signoff run signoff/galah.toml --release`` on the same build (see "Release
run"). The sign-off command gives SIGNOFF PASS and every one of our checks
passes, so the chip is signed off. Commits d6d0d3b and 9de83e8 take out the
spread report that the global routing stage printed on its estimate.
Rebuilt from them, the flow writes the same global and detailed routing
databases and the same final DEF and netlist, byte for byte. The other
commits after 2bb9570 change records and documents only.

Against release 1.2 (``runs/release_1_2``) the RTL, constraints, floorplan,
placement and clock tree are the same; the tree stage builds the same
database. Global routing now routes the clock nets first and the signal nets
around them, and the ECO no longer touches the clock tree
(``runs/clock_routes``). The bench is the same.

Sign-off command
----------------

``signoff_verdicts.txt`` holds the verdict lines::

    SIGNOFF PASS galah: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in that clone, which had no locked copy of
the limits beside it, so its line is left out of the file; the release run
below compared the lock and passed it. The figures: setup slack +0.096 ns
and hold slack +0.091 ns over every mode, corner and port, 40.21 mW at full
load, 967,957 um2 of cells in 53,724 placed cells, g2 peak 7.992 and pulses
0.998 per cycle, lines 99.5% and branches 97.6% covered, 90% and 85% of the
two mutant draws killed, 0 DRC markers, LVS clean. The run took 66 minutes
from the clean clone, the flow included; ``runs/signoff.csv`` is renewed
from it. The worst setup path is a register-file result bit
(``access_address[0]`` to ``access_result[4]``).

Project checks
--------------

The clock spread row was measured again after ``make clock-skew`` and ``make
timing-report`` were changed to read each corner's scaled parasitics as
sign-off does: the same build of 2bb9570, with the checks of the commit that
made that change. The other rows are those of the clean run.

===========================  ==========================================  =======
Check                        Result                                      Verdict
===========================  ==========================================  =======
clock gating                 97.2% of 8,534 flops behind a gate          pass
utilization                  52.6% (967,957 of 1,840,516 um2)            pass
clock spread                 core_clk 0.257 ns slow, 0.147 typ, 0.125    pass
                             fast; tag_clk 0.127 slow; scan_clk 0.409
                             in shift mode (limit 0.800)
idle power                   14.4% of full-load standard cells           pass
                             (4.054 of 28.233 mW)
partial power                30.0% of full-load core power               pass
static drop, full load       VDD 2.53 mV (0.21%), VSS 2.43 mV (0.20%)    pass
signal and clock layers      54,331 nets on Metal1 to Metal5             pass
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

The sign-off command's own figures (``make signoff-timing`` on the clean
run's ``report.json``, ``timing.txt``), slack in ns:

=====  ===============  =======  ======
Mode   Corner           Setup    Hold
=====  ===============  =======  ======
func   slow_1p08V_125C  +0.096   +0.209
func   typ_1p20V_25C    +3.404   +0.137
func   fast_1p32V_m40C  +4.530   +0.091
shift  slow_1p08V_125C  +18.550  +0.270
shift  typ_1p20V_25C    +22.687  +0.193
shift  fast_1p32V_m40C  +24.951  +0.106
bist   slow_1p08V_125C  +0.096   +0.209
bist   typ_1p20V_25C    +3.404   +0.137
bist   fast_1p32V_m40C  +4.530   +0.091
=====  ===============  =======  ======

An earlier version of this record gave core_clk func slow setup as +0.534 ns
from ``make timing-report``, which then read the unscaled extraction at every
corner. Sign-off scales capacitance 12% up at the slow corner and 12% down at
the fast one; ``make timing-report`` now does the same and gives +0.096 ns,
equal to the command's figure.

The worst setup end is a register-file result bit, and the worst hold end a
BIST pin of bank 4. Release 1.2 had +0.338 ns and +0.056 ns at these
places (setup at the slow corner, hold at the fast one): with no balancing
chains added after routing, the core registers see the clock up to 2.72 ns
after the pad instead of 3.18 ns, and the ECO pads hold on a tree that no
longer moves.

Power
-----

Typical corner, routed, gate-level activity of each workload (``make
power-breakdown``), release 1.2 against release 1.3 (mW, standard cells):

=================  =============  ==============  ==============
Unit               idle           partial         full
=================  =============  ==============  ==============
tag receiver       1.16 / 1.13    1.48 / 1.45     2.22 / 2.19
DPLL               1.54 / 1.52    1.56 / 1.54     1.63 / 1.61
resampler          0.39 / 0.38    2.30 / 2.26     7.03 / 6.92
occupancy          0.29 / 0.28    0.61 / 0.59     1.23 / 1.22
scanners           0.00 / 0.00    1.51 / 1.48     6.59 / 6.46
banks              0.00 / 0.00    1.53 / 1.51     7.15 / 7.03
register file      0.27 / 0.26    0.28 / 0.27     0.30 / 0.29
clock trunk        0.38 / 0.35    0.38 / 0.35     0.38 / 0.35
all cells          4.15 / 4.05    10.56 / 10.35   28.71 / 28.23
=================  =============  ==============  ==============

Whole chip, split as the power-ratios check reads it (mW):

==============  =======  ======  =====  ===============  =====================
Workload        Total    Macros  Pads   Standard cells   of which clock tree
                                                         and gates
==============  =======  ======  =====  ===============  =====================
full load       40.21    11.90   0.07   28.23            8.61
idle            4.09     0.00    0.04   4.05             1.42
partial load    12.10    1.71    0.05   10.35            3.37
==============  =======  ======  =====  ===============  =====================

The drop maps are ``ir_vdd.png`` and ``ir_vss.png``.

Clock tree
----------

``clock_tree.txt`` is ``make clock-tree-report TREE_STAGE=6_final``. On
``core_clk``: 10 trunk cells, 4 free-running, 776 inner, 1,267 leaf drivers
and 488 balancing cells, 2,545 in all (release 1.2: 2,805, of them 748
balancing). Both clocks' trunks take 34 nets and 5,589 um of wire. The flow
read the spread at 0.156 ns after the tree, 0.367 ns on the estimate after
global routing, 0.256 ns after detailed routing with 4 clock nets listed as
detours, and 0.257 ns after the ECO's one round; the clock check reads 0.257 ns
on each corner's scaled parasitics (0.237 ns on the unscaled extraction,
which an earlier version of this record gave). Global routing ended at 12 tracks of
overflow on 8 gcell edges (release 1.2: 922 on 794).

Cells
-----

967,957 um2 of cells: 547,490 in 8,741 registers, 307,485 in logic, 44,810
in repair buffers, 29,919 in 2,743 hold cells (release 1.2: 46,104 in
4,575), 27,702 in 2,243 tree cells and 4,659 in 491 balancing cells (751).

Release run
-----------

With the pending list empty, ``signoff run signoff/galah.toml --release``
ran on the same build at commit 2bb9570, with ``runs/signoff.csv`` as the
clean run had renewed it. ``release_verdicts.txt`` holds its verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS galah: 30 passed; not applicable: frozen, rebuilt, levels, faults

It compared the lock and the figures against ``runs/signoff.csv`` (21
items) and, as a release of over 10,000 cells, left out the kit's extra DRC
rules, as its note says. It took 49 minutes.

Not run
-------

The kit's extra DRC rules and the stricter antenna deck were not run, in the
clean run or the release run. Power in the test modes was not measured.
