Release 1.6
===========

Release 1.6 holds three timing checks to the rules that the documents give:
the fall of ``spi_cs_n`` to MISO, the BIST run flag in functional mode, and
the soft tag reset's clear of the FIFO read side. It comes from one ``make
signoff SIGNOFF_ARGS=--record`` in a clone of commit 818e5c7 with an empty
``build/`` and the locked limits beside it. The flow took 8 minutes
from synthesis to the final GDS (four threads) and the sign-off command, with
the kit's whole DRC deck, 54 minutes, 3,236 s of them in DRC. Our checks ran
beside it.

Before: release 1.5's layout
----------------------------

Release 1.5 was rebuilt from its commit (efde549) with ``make gds``, and its
final layout was timed at the slow corner on the flow's extracted parasitics
with the new constraints.

- Select to MISO. The path through the frame-armed flag, untimed before,
  reads 7.76 ns from the fall at the pin (1.59 ns of it to the flag's clock
  pin), and the path through the MISO enable 7.02 ns, against 23.75 ns (24 ns
  less the setup uncertainty). The old multicycle allowed 45.75 ns through the
  chip for the second path and nothing bounded the first.
- BIST run flag. Timed in functional mode, the flag's path into the register
  file's enable gate misses by 0.33 ns::

      u_core.u_regs.u_enables_gate.u_cell/GATE (sg13g2_slgcp_1)    8.82    9.14   -0.33 (VIOLATED)

- Soft tag reset. With the timer's preset and clear arcs switched on, the
  chain from the soft tag reset register through the tag reset synchronizer
  and the read side's reset synchronizer clears the receiver's tag time at
  8.68 ns after the launching edge, and the loop's remainder register takes
  the result at 15.06 ns, against 10.49 ns required at the next edge::

      8.680 v u_core.u_tag_rx.tag_time[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     15.056 v u_core.u_dpll.stage1_remainder[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     -4.568   slack (VIOLATED)

  A bound on that chain could not be met without moving the tag reset's
  registers across the chip, so the read side now takes the reset as a flush
  on core edges instead (specification, section "Tag receiver").

Builds on the way
-----------------

Each build ran in the working checkout, from synthesis unless only routing or
ECO settings changed, and the sign-off command's checks named below ran on its
final layout where it got that far.

=====  ==========================================  =============================================
Build  Change                                      Result and next step
=====  ==========================================  =============================================
1      receiver flush with a hold that depended    global routing stopped: 868 tracks over
       on the read side's pointers; new            capacity, 821 on Metal2, along the gap
       constraints                                 columns of rows T and U. Metal2 opened fully
                                                   across the rows: global routing passed
2      hold replaced by the flushed flag after     flow passed; the early run found the false
       review cases R1 and R2                      path from the select's input delay matching
                                                   no path, so it was removed
3      exception removed                           global routing stopped: 69 tracks at the
                                                   south mouth of the B0 to B1 gap; with the
                                                   mouths opened 27 along row T's pin edge;
                                                   with 150 rounds against overflow it passed
4      as 3                                        whole-run checks: the select's input-delay
                                                   path to MISO missed by 2.618 ns, 99 select
                                                   crossings were unlisted, and the MISO pad's
                                                   input slew was 2.789 ns (limit 2.5). The
                                                   exception came back with a 'tool:' row for
                                                   the early run, the crossings were listed, and
                                                   a buffer went before the pad
5      as 4                                        clock spread after detailed routing 0.461 ns
                                                   (a clock net round row T's west end, 2,185 um
                                                   for 637 um): the rows and mouths went back to
                                                   release 1.5's capacity, keeping the 150
                                                   rounds; spread 0.225 ns, then 0.216 ns with
                                                   the pad buffer; the whole run's exceptions
                                                   check credited the MISO endpoint to the false
                                                   path from the select's rise alone
6      select clock at 80 ns, its rise timed       spread after detailed routing 0.333 ns (the
                                                   BIST sequencer's branch); clock nets first in
                                                   detailed routing changed nothing; the ECO
                                                   stage's trim took it to 0.283 ns. Slack,
                                                   clocks, electrical, sdc, constrained,
                                                   exceptions and crossings all passed
7      build 6 in a clean clone, with ``make       every sign-off check that ended passed, but
       signoff SIGNOFF_ARGS=--record``             our scan shift simulation failed: chain 0,
                                                   886 of 4,299 pattern bits wrong. The flushed
                                                   flag, a scan flop, cleared the write side's
                                                   reset synchronizer in mid-shift. Stopped;
                                                   the flag is masked in test mode
=====  ==========================================  =============================================

The release run rebuilt the sources with that mask in a clean clone of
commit 818e5c7. Its final DEF and netlist have SHA-256 ``81f914e9...`` and
``9ce884e9...``.

Layout
------

From the release run's flow logs:

- Global routing: 48 gcell edges over the adjusted capacity by 94 tracks
  after the clock nets and the signal nets, and 19 edges by 37 tracks after
  the repairs, all with free tracks.
- Clock spread at the slow corner: 0.184 ns after the tree, 0.265 ns after
  detailed routing (so the ECO stage trimmed nothing), and 0.269 ns after the
  ECO round, against 0.300 ns. The worst clock net came to 2.94 times its
  spanning tree.
- One buffer before the MISO pad, the only output pad on a clock's network.

Sign-off command
----------------

``signoff_verdicts.txt`` holds the verdict lines. The last::

    PASS  lvs          25 of 25 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 3236 s
    SIGNOFF PASS galah: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran the kit's whole deck, 863 KLayout rules and density, with no
marker; the 871 Pad.fR markers inside the bond pad and I/O cells are not
counted, as in release 1.5. ``runs/signoff.csv`` is renewed from this run for
level ``galah``. ``timing.txt`` gives setup and hold by mode and corner (``make
signoff-timing``): +0.645 ns setup at the slow corner in ``func`` and
``bist``, +0.086 ns hold at the fast corner. The select-to-MISO path through
the frame-armed flag takes 7.85 ns from the fall at the pin, against 23.75 ns::

    Startpoint: u_core.u_spi_slave.armed$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by spi_select')
    Endpoint: spi_miso (output port clocked by spi_sck)
       1.6915 ^ u_core.u_spi_slave.armed$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       7.8548 ^ spi_miso (out)
      15.8952   slack (MET)

Our checks
----------

Every check of ``make checks checks-sim`` passed on the release layout:

=============================  ==================================================
check                          result
=============================  ==================================================
clock gating                   97.2% of 8,557 flops (64 spare flops apart)
utilization of the L           53.1% (977,639 um2 of cells)
clock spread, slow corner      ``core_clk`` 0.269 ns, ``tag_clk`` 0.130 ns,
                               ``scan_clk`` 0.499 ns (bounds 0.300 and 0.800)
idle against full load         14.0% (3.96 of 28.33 mW of standard cells)
partial against full load      29.9% (12.01 of 40.20 mW of core power)
static drop at full load       VDD 0.22%, VSS 0.22% (limit 1.6%)
feed current at 1.25 times     busiest ``u_pad_vss_0`` 12.93 mA, least margin
                               7.6 at ``u_pad_vdd_3``
test modes                     shift 37.58 mW, BIST 21.67 mW, drop 0.18% at
                               1.25 times shift
scan shift                     4 chains, every bit out
receiver resets                160 core-clock registers cleared by the core
                               reset alone
signal layers, spare cells     54,258 nets on Metal1 to Metal5, 624 spares
=============================  ==================================================

Against release 1.5 the idle ratio rose from 13.5% to 14.0%: the receiver's
flush synchronizer and its two extra pointer registers clock in every cycle,
and so does the read side's view of the overflow count.

Release bars
------------

``signoff run signoff/galah.toml --release`` on the same build
(``release_verdicts.txt``) gave ``SIGNOFF PASS galah: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``record`` 20 of 20 items
passed. In a release of over 10,000 cells the command leaves the kit's extra
DRC rules out (its note: "the kit's extra rules were not run"), so its DRC
took 1,250 s. The early run's 'tool:' row in ``tb/pending`` did not count
against it.

Hand-off
--------

``make handoff`` wrote the 12 views from this layout into the clone's
``build/handoff``.

Not run
-------

The kit's stricter antenna deck, power at corners other than typical, and a netlist simulation that shows the
receiver's outputs changing only on core edges (a zero-delay simulation cannot
show the old hazard; the receiver reset check on the netlist stands in). The
case of review R2 with beats in the synchronizer stages when a BIST run starts
is argued in the design review, not simulated.
