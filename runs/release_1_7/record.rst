Release 1.7
===========

Release 1.7 is release 1.6 with the TopMetal2 gaps of the grid and the pad
feeds widened to 5 um for the kit's rule TM2.bR (record ``tm2_spacing``).
The RTL, constraints and every other flow setting are unchanged. It comes
from one ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit 6e347df
with an empty ``build/`` and the locked limits beside it. The flow took 7
minutes from synthesis to the final GDS (four threads), and the sign-off
command 52 minutes, 3,106 s of them in DRC with the kit's whole deck. Our
checks ran beside it. Build 1 of ``tm2_spacing``, the same run on commit
e0c60df, failed in DRC on one TM1.b notch, which 6e347df mends.

The final DEF and netlist have SHA-256 ``f73c701f...`` and ``dbfc0450...``.

Layout
------

From the flow logs:

- Global routing: 21 gcell edges over the adjusted capacity by 55 tracks after
  the clock nets and the signal nets, and 19 edges by 37 tracks after the
  repairs, all with free tracks.
- Clock spread at the slow corner: 0.184 ns after the tree, 0.238 ns after
  detailed routing and 0.247 ns after the ECO round, against 0.300 ns. The
  worst clock net came to 2.96 times its spanning tree.
- The pad feeds as the floorplan stage drew them: three straps of 10.00 to
  10.82 um at every pad but the two north VSS pads (two of 9.40 and of 6.40
  um), 5 um apart. Two straps were widened to meet a grid strap of their own
  net.

Sign-off command
----------------

``signoff_verdicts.txt`` holds the verdict lines. The last::

    PASS  lvs          25 of 25 items passed, 925 s
    PASS  mutants      2 of 2 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 3106 s
    SIGNOFF PASS galah: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran the kit's whole deck with no marker. The 871 Pad.fR markers
inside the bond pad and I/O cells are not counted, as in release 1.6.
``runs/signoff.csv`` is renewed from this run for level ``galah``.
``timing.txt`` gives setup and hold by mode and corner (``make
signoff-timing``): +0.518 ns setup at the slow corner in ``func`` and
``bist``, +0.096 ns hold at the fast corner in ``shift``.

Our checks
----------

Every check of ``make checks checks-sim`` passed on the release layout:

=============================  ==================================================
check                          result
=============================  ==================================================
TopMetal2 wide-line spacing    no marker (``make tm2-spacing``)
clock gating                   97.2% of 8,557 flops (64 spare flops apart)
utilization of the L           53.1% (976,436 um2 of cells)
clock spread, slow corner      ``core_clk`` 0.246 ns, ``tag_clk`` 0.133 ns,
                               ``scan_clk`` 0.495 ns (bounds 0.300 and 0.800)
idle against full load         14.0% (3.97 of 28.35 mW of standard cells)
partial against full load      29.9% (12.01 of 40.22 mW of core power)
static drop at full load       VDD 0.23%, VSS 0.22% (limit 1.6%)
feed current at 1.25 times     busiest ``u_pad_vss_0`` 12.82 mA, least margin
                               5.6 at ``u_pad_vdd_3``
test modes                     shift 37.58 mW, BIST 21.67 mW, drop 0.19% at
                               1.25 times shift
scan shift                     4 chains, every bit out
receiver resets                160 core-clock registers cleared by the core
                               reset alone
signal layers, spare cells     54,310 nets on Metal1 to Metal5, 624 spares
=============================  ==================================================

Against release 1.6 the least feed margin fell from 7.6 to 5.6: the feed of
``u_pad_vdd_3`` lands on its ring line with 12 cuts instead of 16, since two
5 um gaps leave less of its span for straps.

Release bars
------------

``signoff run signoff/galah.toml --release -j 8 --out build/signoff-release``
on the same build (``release_verdicts.txt``) gave ``SIGNOFF PASS galah: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with ``record`` 20
of 20 items passed. In a release of over 10,000 cells the command leaves the
kit's extra DRC rules out (its note: "the kit's extra rules were not run"),
so its DRC took 1,382 s.

Hand-off
--------

``make handoff`` wrote the 12 views from this layout into the clone's
``build/handoff``.

Not run
-------

The kit's stricter antenna deck, power at corners other than typical, and a
netlist simulation that shows the receiver's outputs changing only on core
edges (the receiver reset check on the netlist stands in). The case of review
R2 with beats in the synchronizer stages when a BIST run starts is argued in
the design review, not simulated.
