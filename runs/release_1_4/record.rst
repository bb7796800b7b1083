Release 1.4
===========

Release 1.4 is revision 2 of the chip (level ``galah_eco1``), built as a
functional ECO on release 1.3's routed database (level ``galah``). Both come
from one ``make signoff SIGNOFF_ARGS=--record`` in a clone of the repository
with an empty ``build/`` and the locked limits beside it. The run began at
commit 5be04d5, which built release 1.3 with the frozen flow and the ECO on it
(the flow at four threads). Its first sign-off step stopped at once, because
the command refuses a second list of open items beside ``tb/pending``. The run
was started again in the same clone at commit 3dbd536, which moves the open
items into ``tb/pending`` and adds the frozen table's exceptions and changes
no input of the build: it rebuilt nothing, checked release 1.3's sums, and ran
the sign-off command and our checks on both levels, one level after the
other, in 82 minutes. ``runs/signoff.csv`` is renewed from it for both levels.

The ECO's own record, with the patch, the cones, the placement, the routing
trials and the repair, is ``runs/eco1/record.rst``.

Release 1.3 rebuilt
-------------------

::

    6_final.def: OK
    6_final.v: OK
    PASS release-1-3-sums: the final DEF and netlist are release 1.3's
    SIGNOFF PASS galah: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check of release 1.3 passed with the figures of its record
(``runs/release_1_3``), now with the lock compared as well.

Sign-off command on release 1.4
-------------------------------

``signoff_verdicts_galah_eco1.txt`` holds the verdict lines::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    OPEN  goals        6 of 8 items passed
        fail cells_moved: 3 (at most 0) [open: ...]
        fail cells_added: 714 (at most 600) [open: ...]
    SIGNOFF OPEN galah_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check compares the final layout with release 1.3's final DEF:
ports, pins, pin order, outline, placement and clock tree kept, and TopMetal1,
TopVia1, TopMetal2 and TopVia2 unchanged. Its exceptions are the two new
registers (new clock sinks), the 100 swept gates and three start cells that
slid along their rows. Its figures: 714 cells added, 100 removed, 0 resized, 3
moved, 1,757 nets rerouted. Two of the ECO's own bounds, set before the first
run, are missed and stand in ``tb/pending``: cells added (714 against 600;
the plan left out the 174 read-multiplexer buffers and the 140 hold buffers)
and start cells moved (3 against 0). So release 1.4 is not signed off.

Timing
------

The sign-off command's figures (``timing.txt``), slack in ns, release 1.3
against release 1.4:

=====  ===============  ==================  ===============
Mode   Corner           Setup 1.3, 1.4      Hold 1.3, 1.4
=====  ===============  ==================  ===============
func   slow_1p08V_125C  +0.096, +0.297      +0.209, +0.208
func   typ_1p20V_25C    +3.404, +3.421      +0.137, +0.136
func   fast_1p32V_m40C  +4.530, +4.531      +0.091, +0.091
shift  slow_1p08V_125C  +18.550, +18.533    +0.270, +0.279
shift  typ_1p20V_25C    +22.687, +22.679    +0.193, +0.186
shift  fast_1p32V_m40C  +24.951, +24.947    +0.106, +0.105
bist   slow_1p08V_125C  +0.096, +0.297      +0.209, +0.208
bist   typ_1p20V_25C    +3.404, +3.421      +0.137, +0.136
bist   fast_1p32V_m40C  +4.530, +4.531      +0.091, +0.091
=====  ===============  ==================  ===============

The worst setup path of release 1.4 (``setup.rpt`` of func at the slow
corner) runs from ``access_address[0]`` through the IRQ_FLAGS write decode and
the new flag's next-state logic to the status gate's enable
(``u_core.u_regs.u_status_gate.u_cell/GATE``), +0.297 ns. The next are
``access_result[7]`` at +0.394 ns and ``irq`` at the pad at +1.788 ns (bound
8.0 ns). The path of release 1.3's worst setup, ``access_address[0]`` to
``access_result[4]`` through ``_57770_`` (a21oi_2 at 297 fF, 1.93 ns of
slew), is buffered: the ECO puts a buffer on every net of the multiplexer
that keeps a slew of 0.9 ns or more at the slow corner.

Project checks on release 1.4
-----------------------------

===========================  ==========================================  =======
Check                        Result                                      Verdict
===========================  ==========================================  =======
clock gating                 97.2% of 8,536 flops behind a gate          pass
utilization                  52.9% (974,375 of 1,840,516 um2)            pass
clock spread                 core_clk 0.254 ns slow, 0.151 typ, 0.123    pass
                             fast; tag_clk 0.127 slow; scan_clk 0.404
                             in shift mode (limit 0.800)
idle power                   14.3% of full-load standard cells           pass
                             (4.056 of 28.285 mW)
partial power                30.0% of full-load core power               pass
static drop, full load       VDD 2.54 mV (0.21%), VSS 2.43 mV (0.20%)    pass
signal and clock layers      54,945 nets on Metal1 to Metal5             pass
scan shift                   4 chains of 2,127 flops, every pattern      pass
                             bit out after its chain's length, no macro
                             clock edge while shifting
four-state reset             4 outputs and 32 registers known after a    pass
                             5.0 ns rst_n pulse, RTL and netlist (ID
                             0x4741_4C02)
BIST on the final netlist    clean run passes, planted fault found in    pass
                             macro 6 at 0x13b
===========================  ==========================================  =======

The drop maps are ``ir_vdd.png`` and ``ir_vss.png``, and the layout
``routed.png`` (``flow/picture_routed.tcl`` on the ECO's final DEF).

Power
-----

Whole chip at the typical corner, as the power-ratios check reads it (mW):

==============  ======================  ======================
Workload        Total 1.3, 1.4          Standard cells 1.3, 1.4
==============  ======================  ======================
full load       40.21, 40.26            28.23, 28.29
idle            4.09, 4.09              4.05, 4.06
partial load    12.10, 12.12            10.35, 10.37
==============  ======================  ======================

Hand-off
--------

``make handoff`` on the same build wrote the 12 views (GDS, LEF, Liberty and
SPEF at three corners, netlist, SDC of the three modes) from release 1.4's
layout: ``PASS handoff: 12 views in build/handoff``.

Not run
-------

``signoff run signoff/galah_eco1.toml --release`` was not run: it needs an
empty pending list. The kit's extra DRC rules on release 1.4's GDS are in
``runs/drc_extra``. The stricter antenna deck and power in the test modes
were not run.
