Timing closure in every mode
============================

The chip is timed by sign-off in three modes (functional, scan shift and
memory BIST) at the slow, typical and fast corners, on parasitics extracted
from the routed layout. Until this run the flow repaired only the functional
mode, and only on its own estimates. We ran the sign-off command's timing and
electrical checks on each layout::

   signoff run signoff/galah.toml --only slack,electrical -D results=<layout results> -j 4 --out build/signoff-close

Before
------

On the one-pin-per-port layout (``build/pd_route``) these failed::

   fail setup/func/slow_1p08V_125C: -0.1859 ns (at least 0), u_core.u_dpll.stage3_low_test[8]$_DFF_PN0_/Q to u_core.u_dpll.residual_less_period[39]$_DFFE_PN0P_/D; 10 of 18254 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -1.2521 ns (at least 0), u_core.u_dpll.grid_origin[29]$_DFF_PN0_/Q to scan_out[1]; 6 of 7 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.1486 ns (at least 0), scan_in[1] to u_core.u_resampler.g_divide[2].held[72]$_DFF_PN0_/SCD; 5 of 16671 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.061927 ns (at least 0), u_core.u_tag_rx.write_gray[4]$_DFFE_PN0P_/Q to u_core.u_tag_rx.u_write_gray_sync.stage1[4]$_DFF_PN0_/D; 9 of 16671 endpoints miss
   fail slew/func/slow_1p08V_125C: 16 pins over; worst u_core.g_bank[7].u_g2_scanner.drop_count[5]$_DFF_PN0_/D 3.247 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 30 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), u_core.g_bank[1].u_count_bank.read_data[29]$_DFF_P_/Q 407.1 fF (at most 300)

The placed layout showed the same gap from the other side. The flow's own
report (``make flow-report``) read -1.017 ns at a scan data pin where a chain
changes clock domain, while the placed layout timed with the committed
constraints (``make placed-timing``) read -0.145 ns, in the loop.

Causes
------

- Hold was repaired in functional mode alone. In shift mode the tester
  changes the scan inputs 2 ns after the clock edge at the pin, well inside
  the 3.3 ns insertion delay of the scan clock. The Gray pointer
  synchronizers of the tag FIFO are excluded from hold in functional mode but
  are ordinary shift paths.
- Synthesis resolves the constraints before the scan flops exist, and every
  placement stage loaded that copy. The bounds on the scan data pins where a
  chain changes clock domain matched nothing, so these joins were timed as
  paths between unrelated clocks (a required time of 5,729 ns), and
  timing-driven placement worked on them.
- The flow's last repair was at global routing, on estimates, so slew and
  capacitance misses on long routed nets stayed. The router's own
  extraction, which the final report uses, read ``scan_out`` 2.3 ns later
  and shift hold up to 0.14 ns worse than sign-off on the same layout. With
  sign-off's own parasitics read into the flow's timer, the flow gave exactly
  sign-off's figures (-1.252 ns, -1.149 ns), so the gap is the extraction
  alone.

Fixes
-----

- ``flow/place_scan.tcl`` stitches the chains (``flow/scan_stitch.tcl``),
  reads the committed functional constraints again on the stitched netlist
  and writes their resolved copy over the floorplan's, which the later
  placement stages and the tree builder load.
- ``flow/clock_tree.tcl`` reads the functional constraints on the built tree
  as a mode of their own and repairs setup and hold there as before. It then
  adds shift and BIST mode, each with a scene at both corners
  (``flow/modes.tcl``), and repairs hold in all six scenes at once with the
  flow's margin of 0.1 ns, so a buffer added for one mode is timed in the
  others too.
- ``flow/eco.tcl`` is a new stage on the routed database. It extracts the
  layout from its DEF with the open extractor and the kit's rules, as sign-off
  does, and scales the capacitance by 1.12 for the slow corner and 0.88 for
  the fast one. It repairs slew, capacitance and fanout, setup, and hold in
  every mode, legalizes only new and changed cells, takes up the wires of
  every net whose pins changed, routes incrementally and refills. The round
  is repeated, up to three times, while a limit or hold is missed. The result
  is written as the filled database that the final report, the GDS and
  sign-off read. The stage reruns only when the routed layout, its scripts or
  a mode's constraints change.

After
-----

Three layouts were built with 4 threads from the netlist of RTL fe44def:
``build/pd_close_base`` with the flow before this change, ``build/pd_close``
with one ECO round and ``build/pd_close2`` with the rounds above. The clock
tree, global and detailed routing of ``pd_close2`` are those of
``pd_close``, since the tree stage gave the same database again.

Placement, worst setup at the slow corner:

=======================  =============  =============
Layout                   Flow's report  Placed timing
=======================  =============  =============
``pd_close_base``        -1.017 ns      -0.145 ns
``pd_close``             +0.270 ns      +0.271 ns
=======================  =============  =============

Hold repair at the tree in every mode (``pd_close2``, placement estimates,
114 buffers). Setup between registers at the slow corner stayed at +0.422 ns
in functional mode. BIST mode read as functional mode.

==========  ===========  ==========
Scene       Hold before  Hold after
==========  ===========  ==========
func slow   +0.198 ns    +0.198 ns
func fast   +0.100 ns    +0.100 ns
shift slow  -1.234 ns    +0.198 ns
shift fast  -0.027 ns    +0.100 ns
==========  ===========  ==========

The ECO on ``pd_close2``, in the flow's figures:

==================================  =========  =========  =========
Figure                              Routed     Round 1    Round 2
==================================  =========  =========  =========
Setup between registers, slow       -0.029 ns  +0.323 ns  +0.300 ns
Hold, worst of every mode           -0.011 ns  +0.099 ns  +0.101 ns
Slew misses, pads aside             23         4          0
Capacitance misses, pads aside      32         3          0
==================================  =========  =========  =========

Round 1 added 85 buffers and resized 69 cells for the limits, resized one
cell for setup and added 2,023 hold buffers. Round 2 added 12 buffers for
the misses that the new wires of round 1 brought, and 1,111 hold buffers.
The router ended each round with 0 violations and 0 antenna violations.

Sign-off, in ns, and misses counted in pins:

==================================  ===========  =============  ===========  ===========
Item                                pd_route     pd_close_base  pd_close     pd_close2
==================================  ===========  =============  ===========  ===========
Setup func, slow (registers)        -0.186       -0.357         +0.325       +0.302
Output setup func, slow             -1.252       -0.559         -2.096       -2.051
Hold func, slow / typ / fast        pass         pass           pass         pass
Hold shift, slow                    -1.149       -0.211         +0.216       +0.278
Hold shift, typ                     -0.045       -0.182         +0.171       +0.176
Hold shift, fast                    -0.062       -0.154         +0.099       +0.101
Hold bist, slow / typ / fast        pass         pass           pass         pass
Slew misses, slow / typ / fast      16 / 0 / 0   39 / 1 / 0     4 / 0 / 0    0 / 0 / 0
Capacitance misses, slow/typ/fast   30 / 14 / 4  24 / 12 / 6    4 / 4 / 3    1 / 1 / 1
==================================  ===========  =============  ===========  ===========

BIST mode read as functional mode in every item. The one capacitance miss
left is the ``spi_miso`` pad (10.25 pF against its tables' 10 pF).
``pd_route`` was synthesized before the loop arithmetic was narrowed
(c9c9fe4), which is why ``pd_close_base`` is given too.

The flow's last figures against sign-off's on ``pd_close2``: setup between
registers +0.300 and +0.302 ns, output setup -2.051 and -2.051 ns, worst
hold +0.101 and +0.101 ns. On ``pd_close`` they agreed to 2 ps as well.

The same scripts on RTL eb75361 (``build/pd_close3``, on the earlier die of
2,970 x 2,370 um, from synthesis in 28 minutes) placed at +0.167 ns in the flow's report and +0.169 ns in placed
timing. The tree's hold repair took shift mode from -0.670 to +0.153 ns. The
ECO needed three rounds (5.8 minutes) and added 3,919 hold buffers. Sign-off
then passed every hold and register setup item, with setup +0.080 ns and
hold +0.102 ns (the flow read +0.080 and +0.102 ns), and every capacitance
item. It failed ``irq`` and ``lock`` against their output bound (-1.272 and
-1.161 ns) and one slew item::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_bank[2].u_g2_scanner.u_gate_retired.u_cell/SCE 2.566 ns (at most 2.507)

That pin is on the ``scan_en`` net, which every mode holds constant, so the
flow's own limit report does not list it and the ECO did not repair it.

Time per stage on ``pd_close`` with 4 threads: floorplan 6 s, placement
35 s, clock tree 64 s, global routing 131 s, detailed routing 399 s, one ECO
round 225 s (two rounds on ``pd_close2`` took about 510 s) and the final
report 11 s. The GDS of ``pd_close2`` took 7.4 minutes, and each sign-off run of slack and
electrical 10 to 16 minutes beside the other jobs.

Open
----

- The clock tree's depth moves with the placement: 19 levels and 3.24 ns of
  latency on ``pd_close_base``, 30 levels and 3.93 ns on ``pd_route``, 33
  and 3.96 ns on ``pd_close3`` and 46 and 4.54 ns on ``pd_close`` (2,769
  buffers against 2,233). The tree of ``pd_close_base``'s placement built
  with the new constraints was again 19 levels deep, so the constraints at
  the tree do not cause it. The cause was not found. On ``pd_close`` the
  later launch costs every output about 1.2 ns: ``lock`` and ``irq`` miss
  their bound of one core cycle by 1.69 and 1.73 ns at the slow corner (0.52
  and 0.56 ns on ``pd_close_base``), and the four ``scan_out`` ports miss by
  up to 2.05 ns, a bound that the functional constraints no longer set from
  95c88e3 on.
- ``scan_en`` has no buffer tree fit for its load: one clock gate's ``SCE``
  pin is over the slew limit on ``pd_close3``, and such pins were the worst
  of the 39 slew misses on ``pd_close_base`` (4.18 ns). The ECO's limit
  report cannot see them while the net is a constant in every mode.
- The hold margin of 0.1 ns, set for the SRAM inputs, made the ECO add 3,134
  hold buffers on ``pd_close2`` (1,111 of them in round 2 for two ends at
  +0.099 ns) and 3,919 on ``pd_close3``. Hold repair after routing with a
  margin nearer 0 was not tried, and neither was the power that the buffers
  cost.
- Not run on these layouts: the other sign-off checks (clocks, DRC, LVS,
  antenna, crossings, power), the scan shift simulation and equivalence.
