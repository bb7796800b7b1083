Galah-COR integration notes
===========================

Galah-COR is a flat chip: the top module ``galah_chip`` holds the pad ring of
72 pads and the core ``galah_core``, with nine SRAM macros, on a die of 2,970
by 2,370 um in IHP SG13G2. We write these notes from the current RTL, the
constraints in ``constraints/`` and the routed layout of the run
``bank_gates``, on which the run ``first_signoff`` ran sign-off. Nothing here is final, and the pinout in
particular will change with the next layout (see "Pads").

Pads
----

Each pad cell has a 70 um bond pad on TopMetal2 on its outer edge, and the
bond pads are the chip's pins in the LEF view. Positions below are bond pad
centres in die coordinates, read from the layout of the run ``bank_gates``.
Core supplies (VDD, VSS) are 1.2 V. The I/O ring (IOVDD, IOVSS) is at the
pad library's 3.3 V. Every output pad is a 16 mA driver and is timed into a
10 pF board load.

Order counts along each edge from its south or west end, as the pad script
places the pads. The edges carry:

- north: ``tag_clk`` at the west end, ``tag_data[31:11]``, and one VDD and VSS
  pair in each half,
- west above the reserved corner: ``tag_data[10:0]`` with an I/O supply pair
  below them, and only I/O supplies beside the corner,
- east: status, reset, the core clock between core supply pads, and SPI at the
  north end,
- south east of the corner: the test pins with one core supply pair, and only
  I/O supplies beside the corner.

That is 51 signal pads, 10 core supply pads and 11 I/O supply pads (six IOVDD,
five IOVSS).

``spi_miso`` is a push-pull output (``sg13g2_IOPadOut16mA``, characterized to
15 pF), low whenever the chip is not selected, and ``scan_out[3:0]`` are held
low outside test mode.

North edge, from west to east
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ================  =====================  ===================  ===========  =============
Order  Pad               Instance               Pad cell             Direction    Bond pad (um)
=====  ================  =====================  ===================  ===========  =============
1      ``tag_clk``       ``u_pad_tag_clk``      ``sg13g2_IOPadIn``   in           365, 2265
2      ``tag_data[11]``  ``u_pad_tag_data_11``  ``sg13g2_IOPadIn``   in           454, 2265
3      ``tag_data[12]``  ``u_pad_tag_data_12``  ``sg13g2_IOPadIn``   in           544, 2265
4      ``tag_data[13]``  ``u_pad_tag_data_13``  ``sg13g2_IOPadIn``   in           634, 2265
5      ``tag_data[14]``  ``u_pad_tag_data_14``  ``sg13g2_IOPadIn``   in           723, 2265
6      ``tag_data[15]``  ``u_pad_tag_data_15``  ``sg13g2_IOPadIn``   in           813, 2265
7      VDD               ``u_pad_vdd_0``        ``sg13g2_IOPadVdd``  core supply  903, 2265
8      VSS               ``u_pad_vss_0``        ``sg13g2_IOPadVss``  core supply  992, 2265
9      ``tag_data[16]``  ``u_pad_tag_data_16``  ``sg13g2_IOPadIn``   in           1082, 2265
10     ``tag_data[17]``  ``u_pad_tag_data_17``  ``sg13g2_IOPadIn``   in           1171, 2265
11     ``tag_data[18]``  ``u_pad_tag_data_18``  ``sg13g2_IOPadIn``   in           1261, 2265
12     ``tag_data[19]``  ``u_pad_tag_data_19``  ``sg13g2_IOPadIn``   in           1351, 2265
13     ``tag_data[20]``  ``u_pad_tag_data_20``  ``sg13g2_IOPadIn``   in           1440, 2265
14     ``tag_data[21]``  ``u_pad_tag_data_21``  ``sg13g2_IOPadIn``   in           1530, 2265
15     ``tag_data[22]``  ``u_pad_tag_data_22``  ``sg13g2_IOPadIn``   in           1619, 2265
16     ``tag_data[23]``  ``u_pad_tag_data_23``  ``sg13g2_IOPadIn``   in           1709, 2265
17     ``tag_data[24]``  ``u_pad_tag_data_24``  ``sg13g2_IOPadIn``   in           1799, 2265
18     ``tag_data[25]``  ``u_pad_tag_data_25``  ``sg13g2_IOPadIn``   in           1888, 2265
19     VDD               ``u_pad_vdd_1``        ``sg13g2_IOPadVdd``  core supply  1978, 2265
20     VSS               ``u_pad_vss_1``        ``sg13g2_IOPadVss``  core supply  2068, 2265
21     ``tag_data[26]``  ``u_pad_tag_data_26``  ``sg13g2_IOPadIn``   in           2157, 2265
22     ``tag_data[27]``  ``u_pad_tag_data_27``  ``sg13g2_IOPadIn``   in           2247, 2265
23     ``tag_data[28]``  ``u_pad_tag_data_28``  ``sg13g2_IOPadIn``   in           2336, 2265
24     ``tag_data[29]``  ``u_pad_tag_data_29``  ``sg13g2_IOPadIn``   in           2426, 2265
25     ``tag_data[30]``  ``u_pad_tag_data_30``  ``sg13g2_IOPadIn``   in           2516, 2265
26     ``tag_data[31]``  ``u_pad_tag_data_31``  ``sg13g2_IOPadIn``   in           2605, 2265
=====  ================  =====================  ===================  ===========  =============

East edge, from south to north
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ============  ==================  ==========================  ==============  =============
Order  Pad           Instance            Pad cell                    Direction       Bond pad (um)
=====  ============  ==================  ==========================  ==============  =============
1      IOVSS         ``u_pad_iovss_3``   ``sg13g2_IOPadIOVss``       I/O supply      2865, 378
2      VDD           ``u_pad_vdd_2``     ``sg13g2_IOPadVdd``         core supply     2865, 493
3      VSS           ``u_pad_vss_2``     ``sg13g2_IOPadVss``         core supply     2865, 608
4      ``irq``       ``u_pad_irq``       ``sg13g2_IOPadOut16mA``     out             2865, 724
5      ``lock``      ``u_pad_lock``      ``sg13g2_IOPadOut16mA``     out             2865, 839
6      IOVDD         ``u_pad_iovdd_5``   ``sg13g2_IOPadIOVdd``       I/O supply      2865, 954
7      ``rst_n``     ``u_pad_rst_n``     ``sg13g2_IOPadIn``          in              2865, 1070
8      VSS           ``u_pad_vss_3``     ``sg13g2_IOPadVss``         core supply     2865, 1185
9      ``core_clk``  ``u_pad_core_clk``  ``sg13g2_IOPadIn``          in              2865, 1300
10     VDD           ``u_pad_vdd_3``     ``sg13g2_IOPadVdd``         core supply     2865, 1416
11     IOVSS         ``u_pad_iovss_4``   ``sg13g2_IOPadIOVss``       I/O supply      2865, 1531
12     ``spi_miso``  ``u_pad_spi_miso``  ``sg13g2_IOPadOut16mA``     out, push-pull  2865, 1646
13     ``spi_mosi``  ``u_pad_spi_mosi``  ``sg13g2_IOPadIn``          in              2865, 1762
14     ``spi_cs_n``  ``u_pad_spi_cs_n``  ``sg13g2_IOPadIn``          in              2865, 1877
15     ``spi_sck``   ``u_pad_spi_sck``   ``sg13g2_IOPadIn``          in              2865, 1992
=====  ============  ==================  ==========================  ==============  =============

South edge, from west to east
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ====================  =======================  ===========  =============
Order  Pad              Instance              Pad cell                 Direction    Bond pad (um)
=====  ===============  ====================  =======================  ===========  =============
1      IOVDD            ``u_pad_iovdd_2``     ``sg13g2_IOPadIOVdd``    I/O supply   452, 105
2      IOVSS            ``u_pad_iovss_1``     ``sg13g2_IOPadIOVss``    I/O supply   715, 105
3      IOVDD            ``u_pad_iovdd_3``     ``sg13g2_IOPadIOVdd``    I/O supply   978, 105
4      ``scan_in[0]``   ``u_pad_scan_in_0``   ``sg13g2_IOPadIn``       in           1174, 105
5      ``scan_out[0]``  ``u_pad_scan_out_0``  ``sg13g2_IOPadOut16mA``  out          1303, 105
6      ``scan_in[1]``   ``u_pad_scan_in_1``   ``sg13g2_IOPadIn``       in           1431, 105
7      ``scan_out[1]``  ``u_pad_scan_out_1``  ``sg13g2_IOPadOut16mA``  out          1559, 105
8      ``test_mode``    ``u_pad_test_mode``   ``sg13g2_IOPadIn``       in           1688, 105
9      VDD              ``u_pad_vdd_4``       ``sg13g2_IOPadVdd``      core supply  1816, 105
10     VSS              ``u_pad_vss_4``       ``sg13g2_IOPadVss``      core supply  1944, 105
11     ``scan_en``      ``u_pad_scan_en``     ``sg13g2_IOPadIn``       in           2073, 105
12     ``scan_in[2]``   ``u_pad_scan_in_2``   ``sg13g2_IOPadIn``       in           2201, 105
13     ``scan_out[2]``  ``u_pad_scan_out_2``  ``sg13g2_IOPadOut16mA``  out          2329, 105
14     ``scan_in[3]``   ``u_pad_scan_in_3``   ``sg13g2_IOPadIn``       in           2458, 105
15     ``scan_out[3]``  ``u_pad_scan_out_3``  ``sg13g2_IOPadOut16mA``  out          2586, 105
=====  ===============  ====================  =======================  ===========  =============

West edge, from south to north
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ================  =====================  =====================  ==========  =============
Order  Pad               Instance               Pad cell               Direction   Bond pad (um)
=====  ================  =====================  =====================  ==========  =============
1      IOVDD             ``u_pad_iovdd_0``      ``sg13g2_IOPadIOVdd``  I/O supply  105, 419
2      IOVSS             ``u_pad_iovss_0``      ``sg13g2_IOPadIOVss``  I/O supply  105, 617
3      IOVDD             ``u_pad_iovdd_1``      ``sg13g2_IOPadIOVdd``  I/O supply  105, 814
4      IOVSS             ``u_pad_iovss_2``      ``sg13g2_IOPadIOVss``  I/O supply  105, 957
5      IOVDD             ``u_pad_iovdd_4``      ``sg13g2_IOPadIOVdd``  I/O supply  105, 1044
6      ``tag_data[0]``   ``u_pad_tag_data_0``   ``sg13g2_IOPadIn``     in          105, 1132
7      ``tag_data[1]``   ``u_pad_tag_data_1``   ``sg13g2_IOPadIn``     in          105, 1219
8      ``tag_data[2]``   ``u_pad_tag_data_2``   ``sg13g2_IOPadIn``     in          105, 1307
9      ``tag_data[3]``   ``u_pad_tag_data_3``   ``sg13g2_IOPadIn``     in          105, 1394
10     ``tag_data[4]``   ``u_pad_tag_data_4``   ``sg13g2_IOPadIn``     in          105, 1482
11     ``tag_data[5]``   ``u_pad_tag_data_5``   ``sg13g2_IOPadIn``     in          105, 1569
12     ``tag_data[6]``   ``u_pad_tag_data_6``   ``sg13g2_IOPadIn``     in          105, 1656
13     ``tag_data[7]``   ``u_pad_tag_data_7``   ``sg13g2_IOPadIn``     in          105, 1744
14     ``tag_data[8]``   ``u_pad_tag_data_8``   ``sg13g2_IOPadIn``     in          105, 1831
15     ``tag_data[9]``   ``u_pad_tag_data_9``   ``sg13g2_IOPadIn``     in          105, 1919
16     ``tag_data[10]``  ``u_pad_tag_data_10``  ``sg13g2_IOPadIn``     in          105, 2006
=====  ================  =====================  =====================  ==========  =============

Reserved corner
---------------

The south-west corner of the core is kept for the analog front end of the next
revision. In the layout of the run ``bank_gates`` its blockage covers die
x = 360.00 to 1,110.24 um and y = 362.88 to 914.76 um, which is 750.24 by
551.88 um (the specification's 750 by 550 um rounded up to whole sites and
rows). No cell, macro, signal wire or
power strap enters it, and the floorplan check in CI holds it so.

- The core ring (10 um on TopMetal1 and TopMetal2, 4 um off the core) is cut
  where it would pass the corner. A VDD and VSS pair of 10 um straps closes
  the L just above the corner's north edge on TopMetal2 and just east of its
  east edge on TopMetal1. The front end can take its supply from these.
- The pad sites beside the corner carry only I/O supplies and fillers. On the
  west edge these are ``u_pad_iovdd_0``, ``u_pad_iovss_0`` and
  ``u_pad_iovdd_1`` (3 of 7 sites), and on the south edge ``u_pad_iovdd_2``,
  ``u_pad_iovss_1`` and ``u_pad_iovdd_3`` (3 of 9 sites). The other sites
  there hold I/O fillers.

Clocks
------

The constraint files in ``constraints/`` are the source for every clock.

==============  ==================================  =========  ===========
Clock           Source                              Period     Modes
==============  ==================================  =========  ===========
``core_clk``    pad ``core_clk``                    8.695 ns   func, bist
``tag_clk``     pad ``tag_clk``                     10.0 ns    func, bist
``spi_sck``     pad ``spi_sck``                     40.0 ns    func, bist
``spi_select``  clock pin of the SPI frame-armed    40.0 ns    func, bist
                flag, which the fall of
                ``spi_cs_n`` clocks
``scan_clk``    pad ``core_clk`` in test mode       40.0 ns    shift
==============  ==================================  =========  ===========

- ``core_clk``, ``tag_clk`` and ``spi_sck`` are asynchronous to each other.
  Every crossing is bounded by a ``set_max_delay`` of 8 ns with hold left
  unchecked.
- ``spi_sck`` idles low, runs only inside frames and may be stretched.
  ``tag_clk`` is forwarded by the time-to-digital converter with the tags.
- Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock,
  with 5% derates early and late on cells and nets.
- In shift mode the clock muxes put ``core_clk`` on all three domains as
  ``scan_clk``. The ``tag_clk`` and ``spi_sck`` pads are then unused.

Resets
------

``rst_n`` is asynchronous and active low, and resets every domain. Each domain
leaves reset through its own synchronizer on the second rising edge of its own
clock. No clock needs to run while a reset is held. The lengths below are
those of *Galah-COR ports and registers*, section "Resets".

======================  ==========================================  ===========================
Reset                   Clears                                      Length
======================  ==========================================  ===========================
``rst_n`` low           everything but the memory contents          at least 5 ns at the pad
soft core reset         core domain, FIFO and tag domain            exactly 256 core cycles
(CONTROL bit 3)                                                     (2.23 us)
soft tag reset          tag domain and FIFO                         exactly 256 core cycles
(CONTROL bit 4)                                                     (2.23 us)
``spi_cs_n`` high       SPI frame and status synchronizers          at least 10 ns
======================  ==========================================  ===========================

A frame is taken in full when ``spi_cs_n`` falls at least 5 ns after
``rst_n`` rises. A frame during which ``rst_n`` was low while ``spi_cs_n`` was
low is ignored to its end. The first tag beat taken is the one captured on the
fifth ``tag_clk`` edge after ``rst_n`` rises, or up to two edges later (at
most 70 ns). A reset that meets an acquisition, a clear or a BIST run can
leave the word being written undefined, so the host clears the memories after
it.

SPI host timing
---------------

The SPI port is mode 0, MSB first, at up to 25 MHz, as *Galah-COR ports and
registers*, section "SPI", gives it.

- ``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge of ``spi_sck``.
  The host changes them within 18 ns after the previous rising edge (0 ns at
  the least), so they are stable at least 22 ns before the edge that samples
  them.
- ``spi_miso`` is launched on a rising edge, and the host samples it on the
  next one. The chip meets 16 ns before that edge into 10 pF.
- The host lowers ``spi_cs_n`` at least 40 ns before the first rising edge,
  because the first status bit is driven from the fall of the select.
- ``spi_cs_n`` stays high at least 10 ns between frames.

A frame is a command byte (0x02 write, 0x03 read), a 16-bit word address and
32-bit words with auto-increment. A read has one dummy byte before its first
word. During the command byte ``spi_miso`` returns the status byte, whose bits
7 to 5 read ``1 0 1`` when the chip is present and the frame is armed.

Test
----

Scan
~~~~

The chip has four scan chains from ``scan_in[n]`` to ``scan_out[n]``, shifted
at 25 MHz on ``core_clk``. A tester runs a shift as the constraints of the
shift mode (``constraints/galah_shift.sdc``) and the shift simulation set it
up:

- hold ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1 and ``spi_cs_n`` = 1
  for the whole shift, since ``rst_n`` reaches every asynchronous reset
  directly in test mode,
- keep ``tag_clk`` and ``spi_sck`` low, as the shift simulation does, and run
  ``core_clk`` at 40 ns,
- change ``scan_in`` between 2 and 10 ns after a rising edge, and strobe
  ``scan_out`` 10 ns before the next one,
- shift for as many cycles as the longest chain has flops.

=====  =================  =================  ======================================
Chain  Input              Output             Flops (run ``bank_gates``)
=====  =================  =================  ======================================
0      ``scan_in[0]``     ``scan_out[0]``    2,094 (SPI, tag and core flops, in
                                             that order)
1      ``scan_in[1]``     ``scan_out[1]``    2,094
2      ``scan_in[2]``     ``scan_out[2]``    2,094
3      ``scan_in[3]``     ``scan_out[3]``    2,093
=====  =================  =================  ======================================

The lengths come from the chain stitching of the layout of the run
``bank_gates``. No chain inverts its data. The shift simulation on that
layout's final netlist passed through all four chains (run
``first_signoff``). We have no capture patterns: the project simulates shift
only.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- through the BIST ports of all nine macros at
115 MHz. The host runs it over SPI, with the registers of *Galah-COR ports
and registers*, section "Registers":

#. Keep the converter quiet, or plan to ignore OVERFLOW_TAGS and to wait for
   ``lock`` after the run, because the front end stops during BIST.
#. Read STATUS (0x0002) and check that no acquisition, drain, clear or BIST
   runs: DRAINED (bit 1) set, CLEAR_BUSY (bit 6) and BIST_BUSY (bit 4) clear.
#. Optionally set IRQ_ENABLE (0x0004) bit 4 to get ``irq`` on BIST_DONE.
#. Write CONTROL (0x0001) with bit 5 (BIST_START) alone. If the chip refuses
   the start, IRQ_FLAGS bit 7 (REFUSED) sets.
#. Wait about 10,260 core cycles (89 us) until STATUS bit 4 (BIST_BUSY) falls
   and bit 7 (BIST_DONE) is set, or until ``irq``.
#. Read BIST_RESULT (0x0040). Bit n is the fail flag of bank n, bit 8 that of
   the pattern macro, and bit 16 is DONE. For a failing macro n, read
   BIST_FAIL_ADDRn (0x0041 + n) for its first failing address.
#. Write 1 to IRQ_FLAGS (0x0003) bit 4 to clear BIST_DONE.
#. Write CONTROL bit 2 (CLEAR) and wait for CLEAR_DONE (IRQ_FLAGS bit 3),
   because a passing run leaves every word at all ones.

To check the fail path, write BIST_INJECT (0x000B) before the start with
bit 31 set, the word address in bits 24 to 16 and the macro (0 to 7 for
bank n, 8 for the pattern macro) in bits 3 to 0. A run on good macros then
reports that macro failing at that address.

Power
-----

These figures are from the run ``first_signoff``, on the layout of the run
``bank_gates`` at the typical corner, with the bench's workloads as the
activity. They belong to that layout and will change with the next one.

==============  ==========  ===========  =========  ===================  ==========
Workload        Total (mW)  Macros (mW)  Pads (mW)  Standard cells (mW)  Clock (mW)
==============  ==========  ===========  =========  ===================  ==========
``load_full``   47.33       12.76        0.57       34.00                11.42
``load_idle``   12.07       0.04         0.56       11.47                5.76
==============  ==========  ===========  =========  ===================  ==========

Partial load (``load_partial``) draws 41.0% of the
full-load core power in that run, which is over its 40% limit. Idle
standard-cell power is 33.7% of full load, over its 15% limit. The static
drop at full load is 3.03 mV on VDD and 3.16 mV on VSS.

Hand-off views
--------------

``make handoff`` writes the views of the final layout of a flow build into
``build/handoff``. It reads the layout as it stands and never rebuilds it
(``make gds`` does that), and takes another build with
``FLOW_BUILD=build/NAME``. It ends with a list of every view and its size, and
fails if one is missing or empty. ``make handoff-cases`` shows that check
failing on a folder with one view removed and on one with a view emptied.

==========================  ===============================================
View                        Content
==========================  ===============================================
``galah_chip.gds``          the flow's final GDS with seal ring and fill
``galah_chip.lef``          abstract of the chip, with the bond pads as pins
``galah_chip.v``            final netlist, with the pads and the scan flops
``galah_chip_slow.lib``     timing model at 1.08 V and 125 C
``galah_chip_typ.lib``      timing model at 1.2 V and 25 C
``galah_chip_fast.lib``     timing model at 1.32 V and -40 C (SRAMs at -55 C)
``galah_chip_slow.spef``    parasitics with the kit's maximum rules
``galah_chip_typ.spef``     parasitics with the kit's nominal rules
``galah_chip_fast.spef``    parasitics with the kit's minimum rules
``galah_chip_func.sdc``     functional mode
``galah_chip_shift.sdc``    scan shift mode
``galah_chip_bist.sdc``     memory BIST mode
==========================  ===============================================

- Each timing model is written in a session of its own, with only that
  corner's Liberty of cells, pads and SRAMs loaded, because a session with
  several corners can give the fast model the slow clock-to-output times. The
  model reads that corner's SPEF and the functional constraints less the
  board's driving cell, which it would otherwise add to every arc from an
  input. The timer leaves path exceptions with ``-through`` or ``-to`` out of
  the model, among them the two-cycle path from ``spi_cs_n`` to ``spi_miso``,
  so the model can be tighter than the constraints.
- The SPEF is extracted with the kit's minimum, nominal and maximum rules.
  Sign-off extracts its own parasitics with the kit's reference rules and its
  own corner spread, so these files differ from those that sign-off timed.
- The SDC of each mode is the file that sign-off reads, with the functional
  file written into the BIST file where that sources it. We copy it rather
  than write it out from the timer, because a written SDC loses the reason
  beside each exception, which sign-off requires, and spells every pattern
  out as this netlist's instance names (18,064 lines for the BIST mode on the
  layout of the run ``bank_gates``). The files set propagated clocks only when
  the Tcl variable ``clock_tree_built`` is 1, so a reader of the final netlist
  sets it before reading them.
- In the layout of the run ``bank_gates`` each signal pin has, besides its
  bond pad, a second small shape on the edge of its pad cell, which the LEF
  carries as a second port. The board connects to the bond pad only.

On the layout of the run ``bank_gates``, ``make handoff`` took 70 s and 80 s
in two runs from an empty ``build/handoff``, with two threads.

What is not signed off
----------------------

The chip is not signed off. The open items stand in ``signoff/pending`` with
their figures, and the README gives the status.
