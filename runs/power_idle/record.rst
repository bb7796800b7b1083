Standard-cell power by unit and kind
====================================

This record splits the standard-cell power of the ``bank_gates`` layout (RTL
9ee98ff) by unit and by kind of cell, for the three workloads of the sign-off
command's power check. That check ran at the typical corner (1.20 V, 25 C)
with parasitics extracted from the routed layout. Its activity comes from the
bench's workloads between 33,304 and 63,304 ns, which is 30 us or 3,450
``core_clk`` cycles.

``make power-breakdown`` runs ``scripts/power_breakdown.py`` on each run's
per-instance power table and the final netlist of the same layout, and writes
``build/checks/power/breakdown_<workload>.txt``. Every figure below comes from
those three files. We ran it as::

   make power-breakdown POWER_RESULTS=build/pd3/results/ihp-sg13g2/galah/base \
     -o build/checks/power/load_full/report.json \
     -o build/checks/power/load_idle/report.json \
     -o build/checks/power/load_partial/report.json

The target depends on the three power reports. Several inputs of those reports
in the work tree are newer than the runs, so without ``-o`` make would have
run the three power checks again on the same layout.

Totals
------

============  ========  ======  =====  ==============
Workload      Total mW  Macros  Pads   Standard cells
============  ========  ======  =====  ==============
load_idle     12.067    0.043   0.559  11.465
load_partial  19.729    1.956   0.565  17.209
load_full     47.327    12.760  0.572  33.995
============  ========  ======  =====  ==============

Idle standard-cell power is 33.7% of full load, against the specification's
15%. Partial-load core power with macros is 41.0% of full load, against 40%.
In every workload the table adds up to the per-instance total and to the total
in the run's report, with a difference under 0.0001%.

How cells are assigned
----------------------

A named cell belongs to the unit of its hierarchy. The BIST collars sit inside
each count bank, so they count with their bank. The pattern bank line holds
``u_pattern_hist`` with its count bank and collar, and BIST holds only
``u_mbist_ctrl``. An unnamed cell gets its unit from the netlist's
connectivity:

- A clock tree buffer or inverter takes the unit of the registers and macros
  that it clocks, down through further buffers and gates. When they belong to
  more than one unit, it is counted as clock trunk.
- A data cell takes the unit of the nearest registers, clock gates or macros
  that its output reaches through logic. When these belong to several units,
  the unit with most of them wins, and an even split stays unattributed.
- A data cell that reaches only output ports takes the unit of the registers
  that drive it.

The kinds are as follows:

- Clock tree: buffers, inverters and clock muxes whose output reaches a clock
  pin. Their switching power includes the wire of the net that each drives.
- Clock gates: the ``sg13g2_slgcp_1`` cells, with the switching power of
  their gated clock nets.
- Registers: flip-flops and latches. Their internal power is mostly the power
  of their clock pins, so a register draws it at every clock edge whether or
  not its data changes.
- Logic: all other cells, tie cells and hold buffers included.

Macros and pads are kept out of the standard-cell total. Fillers, corners and
antenna diodes draw under 1 nW in each run.

In the idle run, 10,597 cells took their unit by name (5.507 mW), 2,593 clock
tree cells by their sinks (5.246 mW), 38,007 data cells from a single unit
ahead (0.691 mW) and 929 by majority (0.017 mW). The 530 cells left
unattributed draw 0.000 mW in idle and 0.128 mW at full load.

Idle
----

Standard cells of ``load_idle`` in mW, with the share of the 11.465 mW total:

================  ==========  ===========  =========  =====  ======  ======
Unit              Clock tree  Clock gates  Registers  Logic  Total   Share
================  ==========  ===========  =========  =====  ======  ======
tag receiver      0.518       0.031        1.159      0.192  1.900   16.6%
DPLL              0.396       0.022        0.875      0.320  1.613   14.1%
resampler         0.585       0.054        1.291      0.021  1.951   17.0%
occupancy         0.218       0.034        0.303      0.081  0.636   5.5%
pattern bank      0.364       0.054        0.235      0.079  0.731   6.4%
g2 history        0.070       0.007        0.050      0.000  0.127   1.1%
scanners, all     0.019       0.083        0.001      0.001  0.104   0.9%
banks, all        0.547       0.151        0.001      0.001  0.700   6.1%
registers         0.565       0.003        1.034      0.016  1.618   14.1%
SPI               0.000       0.000        0.000      0.000  0.000   0.0%
BIST              0.000       0.000        0.000      0.000  0.000   0.0%
clock and reset   0.004       0.066        0.048      0.000  0.118   1.0%
clock trunk       1.965       0.000        0.000      0.000  1.965   17.1%
unattributed      0.000       0.000        0.000      0.000  0.000   0.0%
standard cells    5.250       0.505        4.997      0.712  11.465  100.0%
================  ==========  ===========  =========  =====  ======  ======

The five largest entries are the clock trunk's tree (1.965 mW), the
resampler's registers (1.291 mW), the tag receiver's registers (1.159 mW), the
register file's registers (1.034 mW) and the DPLL's registers (0.875 mW).
Clock tree and registers together make 89.4% of idle standard-cell power, and
logic only 6.2%.

Full load
---------

Standard cells of ``load_full`` in mW, with the share of the 33.995 mW total:

================  ==========  ===========  =========  =====  ======  ======
Unit              Clock tree  Clock gates  Registers  Logic  Total   Share
================  ==========  ===========  =========  =====  ======  ======
tag receiver      0.589       0.038        1.513      0.309  2.450   7.2%
DPLL              0.395       0.022        0.933      0.426  1.777   5.2%
resampler         2.120       0.083        5.321      0.867  8.392   24.7%
occupancy         0.396       0.047        0.733      0.257  1.433   4.2%
pattern bank      0.659       0.094        0.669      0.240  1.662   4.9%
g2 history        0.182       0.015        0.520      0.128  0.844   2.5%
scanners, all     1.216       0.152        3.864      0.784  6.017   17.7%
banks, all        2.466       0.343        4.203      0.462  7.473   22.0%
registers         0.565       0.003        1.043      0.125  1.736   5.1%
SPI               0.000       0.000        0.000      0.000  0.000   0.0%
BIST              0.000       0.000        0.001      0.000  0.001   0.0%
clock and reset   0.004       0.066        0.048      0.000  0.118   0.3%
clock trunk       1.965       0.000        0.000      0.000  1.965   5.8%
unattributed      0.000       0.000        0.000      0.128  0.128   0.4%
standard cells    10.558      0.863        18.848     3.726  33.995  100.0%
================  ==========  ===========  =========  =====  ======  ======

Partial load
------------

Standard cells of ``load_partial``, 17.209 mW in all:

================  ========  ======
Unit              Total mW  Share
================  ========  ======
tag receiver      2.093     12.2%
DPLL              1.656     9.6%
resampler         3.793     22.0%
occupancy         0.912     5.3%
pattern bank      1.135     6.6%
g2 history        0.315     1.8%
scanners, all     1.461     8.5%
banks, all        2.062     12.0%
registers         1.666     9.7%
clock and reset   0.118     0.7%
clock trunk       1.965     11.4%
unattributed      0.030     0.2%
================  ========  ======

SPI and BIST draw 0.000 mW here. Clock tree is 6.505 mW, clock gates 0.595,
registers 8.513 and logic 1.596.

Banks and scanners
------------------

Standard-cell power of each scanner and each count bank in mW (the bank
includes its collar but not its macro):

====  =========  =========  =========  ======  =======  =====
Bank  Scanner    Scanner    Scanner    Bank    Bank     Bank
      idle       partial    full       idle    partial  full
====  =========  =========  =========  ======  =======  =====
0     0.011      0.627      0.793      0.111   0.755    0.930
1     0.013      0.670      0.759      0.054   0.771    0.876
2     0.013      0.024      0.731      0.090   0.091    0.991
3     0.011      0.025      0.812      0.098   0.098    0.970
4     0.013      0.032      0.713      0.083   0.083    0.824
5     0.018      0.030      0.648      0.084   0.084    0.813
6     0.013      0.023      0.736      0.064   0.064    0.883
7     0.013      0.030      0.826      0.116   0.116    1.186
====  =========  =========  =========  ======  =======  =====

The banks that partial load leaves unused (2 to 7) draw what they draw in idle.

Macro enables
-------------

The power runs keep their activity as ``activity/activity.tcl``, with no SAIF
or VCD. It gives each pin's transitions per second and its fraction of time
high over the window, and it holds the macro pins themselves. The enable
cycles below are the fraction of time that ``A_MEN`` or ``B_MEN`` is high
times the 3,450 cycles, and the clock pulses are half the transitions of
``A_CLK`` and ``B_CLK`` over the 30 us. The window and the cycle count come
from the run's ``run.log`` (``load_start_ns``, ``load_end_ns``) and the
transitions of ``core_clk``.

============  ===========  ===========  ===========  ===========  ================
Macro         Idle A / B   Partial      Full A / B   Full (% of   Macro mW
              (cycles)     A / B        (cycles)     cycles)      idle/part/full
============  ===========  ===========  ===========  ===========  ================
bank 0        0 / 0        1501 / 1501  1940 / 1938  56.2         0 / 0.765 / 1.628
bank 1        0 / 0        1597 / 1597  1856 / 1854  53.8         0 / 0.918 / 1.428
bank 2        0 / 0        0 / 0        1887 / 1887  54.7         0 / 0 / 1.503
bank 3        0 / 0        0 / 0        2008 / 2006  58.2         0 / 0 / 1.803
bank 4        0 / 0        0 / 0        1700 / 1699  49.3         0 / 0 / 1.102
bank 5        0 / 0        0 / 0        1631 / 1629  47.3         0 / 0 / 0.974
bank 6        0 / 0        0 / 0        1871 / 1869  54.2         0 / 0 / 1.462
bank 7        0 / 0        0 / 0        1947 / 1945  56.4         0 / 0 / 1.646
pattern bank  570 / 570    1131 / 1131  1913 / 1913  55.5         0.041 / 0.271 / 1.213
============  ===========  ===========  ===========  ===========  ================

Each macro's clock pulses match its enable cycles within one pulse, so the
macro clocks run only in cycles with an access. In partial load banks 0 and 1
are enabled on 43.5% and 46.3% of cycles. In idle only the pattern macro is
accessed, 570 times (16.5% of cycles), as often as the DPLL's gates pulse.
With no detector tags in idle, that is one bin-0 update per sync interval.

What keeps running in idle
--------------------------

The clock source table of each breakdown file charges every tree buffer,
register and macro to the gate, mux or pad that clocks it directly. These are
the largest rows of ``load_idle`` (pulses per ``core_clk`` cycle, power in
mW)::

   source                                 pulses    own  tree     mW gates  regs     mW  cells mW
   u_pad_core_clk                         100.0%  0.014   125  1.309    15   179  0.898     2.221
   u_clock_reset.u_frontend_gate          100.0%  0.005    97  0.930    39    79  0.454     1.389
   u_clock_reset.u_tag_clock_mux           87.0%  0.004    98  0.623    16    64  0.329     0.956
   u_clock_reset.u_g2_gate                100.0%  0.006    58  0.553    51     1  0.005     0.564
   u_dpll.u_stage2_gate                    16.5%  0.004    60  0.083     0   259  0.224     0.311
   u_clock_reset.u_counter_gate           100.0%  0.005    12  0.067     0    34  0.170     0.241
   u_clock_reset.u_pattern_gate           100.0%  0.006    27  0.169    11     0  0.000     0.175
   u_clock_reset.g_bank_gate[7].u_gate    100.0%  0.007    14  0.086    11     0  0.000     0.092

Every unit gate in ``u_clock_reset`` except the BIST gate pulses on every
cycle of all three workloads, the idle one included (the ``GCLK`` pins in
``activity.tcl``). From those rows:

- The ``core_clk`` root tree (125 buffers, 1.309 mW) clocks 179 registers
  that have no gate (0.898 mW). Of these, 173 are in the register file
  (``access_result``, ``counter_full``, ``flags``, the host and clear
  addresses, ``read_pending``, the soft reset counters, ``bank_clock_enable``
  and the status bits) and 6 are stages of the core reset synchronizers.
- The front-end gate (1.389 mW with its tree) clocks 79 registers directly,
  among them the pipeline valid bits, the FIFO read pointer and its
  synchronizers and the occupancy builder's empty count. It also clocks 39
  gates: 15 in the occupancy builder, 15 in the resampler, 7 in the DPLL and
  2 in the tag receiver.
- The tag clock runs at 100 MHz (87.0% of core cycles) into the capture
  registers and FIFO write side (0.956 mW).
- The g2 gate (0.564 mW with its tree) clocks the 48 gates of the scanners,
  the three gates of the g2 history and one register. The eight bank gates
  (0.516 mW together) clock only the banks' own gates, 11 in each. All 136
  scanner and bank gates stay closed in idle, yet their clock pins draw
  another 0.234 mW (0.083 mW in the scanners, 0.151 mW in the banks). Of the
  history's gates, the slot gate pulses on every cycle (9 registers,
  0.098 mW).
- The pattern gate (0.175 mW) feeds the pattern bank's gates. These pulse once
  for each bin-0 update (16.5% of cycles), except the control gate, which
  pulses on every cycle (14 registers, 0.129 mW).
- The acquisition cycle counter in the register file (34 registers behind the
  counter gate, 0.241 mW) counts every cycle.
- Five of the DPLL's seven gates (1.191 mW in all, 928 registers) and the
  fifteen resampler gates (1.731 mW, 1,344 registers) pulse on 16.5% of cycles, once
  for each sync tag. That is the loop tracking the sync and the resampler
  placing the sync tags.
- The sixteen FIFO entry gates pulse on 1.0% of cycles, yet their 512
  registers draw 0.579 mW. A register clocked on every cycle draws about
  0.005 mW here (0.898 mW for the 179 ungated registers), so at 1% the clock
  pins account for a small part of that. We read the rest as internal power
  of their data and scan inputs, which keep toggling with the capture
  registers while the entries' clocks are stopped. The per-instance table does
  not split internal power by pin, so this was not measured directly.

SPI, BIST, the scanners' and banks' registers and the bank macros draw nothing
in idle.

Checks and limits
-----------------

- ``make checks-cases`` runs five planted cases of the script from
  ``tests/cases/checks/breakdown``: a small valid netlist that passes, and an
  instance missing from the netlist, an unreadable netlist line, an unknown
  cell and a power table whose total does not add up, each of which fails.
  We ran them through the same recipe with only those five lines in the case
  list, and all five gave the expected verdict. The other cases of that
  target were not rerun.
- Unit assignment of unnamed cells follows connectivity only. It was not
  compared with a hierarchical netlist of the same layout.
- The clock trunk line holds the upper levels of the trees, whose sinks span
  several units. The clock source rows split the same buffers by the gate or
  pad that drives them.
- Macro power rests on the kit's SRAM Liberty model at the typical corner.
