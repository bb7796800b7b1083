Front-end size by module and structure
======================================

The first synthesis put the front end (tag receiver to occupancy builder) at
about 19,700 cells against the 7,500 of the unit table. We synthesized each of
its four modules alone, counted the cells of each structure inside them, and
took out the width that the specified ranges do not need. The saving is small:
about 240 cells, 1.1% of the front end. Most of the front end's size comes from
arithmetic that the ranges and the 16 fraction bits require, and from the
timing structure of the loop and the divider.

Method
------

Each module was synthesized as top with the settings of the project's synthesis
script: slow-corner cell library, the same cells left out, registers kept by
name, tie cells, no port buffers, high effort. The constraints were the
functional ones that apply inside the module: ``core_clk`` at 8.695 ns,
``tag_clk`` at 10.0 ns with the tag port's input delays, 250 ps setup
uncertainty, 5% derates, the 8 ns bounds on the FIFO crossings, and 0.5 ns
input and output delays on the other ports in place of the neighbouring
registers. Every run met the clock by the synthesis layout estimate.

Cells were given to structures by cone. Each register and clock gate belongs
to a structure by its name. Each other cell goes to the structures whose
register inputs it feeds, split evenly where it feeds several. The split
shares are rounded, so a module's rows can miss its total by a cell or two.

Cells per module
----------------

===========  ======  ======  =================  ==========================
Module       Before  After   At a 30 ns clock   Plan (unit table)
===========  ======  ======  =================  ==========================
tag_rx        1,629   1,629   1,643              900
dpll          9,442   9,251   7,505              2,000
resampler     7,036   7,036   5,824              2,800
occupancy     2,874   2,825   2,825              1,800
total        20,981  20,741  17,797              7,500
===========  ======  ======  =================  ==========================

The 30 ns column is the same RTL (before) synthesized at a 30 ns clock. It
shows what the 8.695 ns clock costs: about 1,900 cells in the loop and 1,200
in the resampler. The tag receiver and the occupancy builder do not grow with
the clock.

Cells per structure
-------------------

Tag receiver (unchanged):

===========================================  ======
Structure                                    Cells
===========================================  ======
FIFO entries, 16 x 32 bits, entry gates         532
read mux and output register                    443
invalid and overflow counters (32-bit)          363
fill level and high-water mark                   57
write pointer and full test                      53
overflow Gray count and its arrivals             48
read pointer and empty test                      41
capture registers                                36
synchronizers and reset synchronizers            33
===========================================  ======

DPLL:

===========================================  ======  ======  ===========
Structure                                    Before  After   30 ns clock
===========================================  ======  ======  ===========
entry stage (interval, 8 and 16 intervals)      774   1,042          874
divider stage 2 (4, 2 and 6 intervals)          839   1,038          761
stage 3 (last step, five candidates)          1,972   2,182        1,687
loop: period and P x T                        1,601   1,429        1,212
loop: residual less P x T                     1,819   1,591        1,289
loop: update registers                        1,167   1,000          826
lock detection and state                        622     383          286
grid output                                     368     377          362
missed-sync counter                             152     148          147
phase error register                             32      32           32
===========================================  ======  ======  ===========

Resampler (unchanged):

===========================================  ============  ============
Structure                                    Cells         30 ns clock
===========================================  ============  ============
grid alignment, 4 x 32 bits                  136           136
grid difference register                     262           287
offset stage (sign, first step, range)       674           617
divider stages 1 to 5, 7 and 8, each         686 to 703    528 to 562
divider stage 6, with the pulse add          797           651
last step, phase gate, output register       317           322
===========================================  ============  ============

Occupancy builder:

===========================================  ======  ======
Structure                                    Before  After
===========================================  ======  ======
singles counters, 8 x 32 bits                 1,053   1,062
pending empty count and drain                   713     674
open pulse and word, empty run                  317     333
late and gated counters                         267     267
word and bin-0 outputs, history break           202     180
pulses counter                                  182     179
control alignment, stop timeout, status         113     104
===========================================  ======  ======

Each divider stage of the resampler carries 121 registers (period 36 bits,
grid pulse 32, remainder, quotient, flags) and takes two restoring steps with
both outcomes of the first step tried at once, three carry chains of up to
46 bits. The loop's stage 3 forms eight sums for its five candidates in the
same way. Synthesis already drops the register bits that no later stage reads
(the whole-pulse quotient after the pulse add, the remainder bits above each
step's bound), so those cost nothing.

Changes
-------

DPLL widths. The loop and its divider worked on 47 bits throughout. Only the
entry test against 16 sync intervals needs them: 16 x P x T reaches 2^46 at
T = 2^36 - 1 and P = 64. The later stages now carry what their values reach:

- The first remainder is at most the 28-bit interval plus half a sync period,
  below 2^45, so it is kept in 45 bits, and the second divider stage subtracts
  up to six sync periods from it in 46 signed bits.
- After the second stage the remainder is below two sync periods unless the
  gap is over range, so it is kept in 45 bits, the candidate width, and the
  third stage works in 45 bits. An over-range gap sets the phase again and its
  candidates are not used.
- The loop adds a candidate (within 2.5 sync periods) to the residual less the
  sync period (within 1.5 sync periods), so its sums, the error and the
  residual register take 45 signed bits. The error stays below half a sync
  period while the loop tracks, and the lock thresholds are 16-bit integer ps,
  so the lock compares and the 29-bit phase error are unchanged in value.

The loop stage lost about 800 cells, and its worst path gained 0.28 ns with
ideal clocks. The three stages before it gained about 680 cells in the new
draw of the cells, so the module came down by only 191.

Empty run. The builder keeps the empty run between words only up to the 64
pulses of a history break, but formed it as a 32-bit sum of the pulse numbers
and compared that with 64. A later pulse 128 or more ahead now fills the run
at once, and a nearer one is summed on 8 bits from the low bits of the pulse
distance. The occupancy builder lost 49 cells.

Not changed:

- The resampler's offset range stays [-T, 1,024 T) with 10 whole-pulse bits.
  The specification requires it so that a tag in a gap of up to 15 sync
  intervals, the most the loop resolves, is placed at P = 64. At P = 64 the
  range [-T, 2P x T) of a single lost sync would need only 7 bits, but gaps of
  3 to 15 intervals would then count their tags as late.
- The remainder bounds in the resampler's whole-pulse steps are already
  applied in the RTL, and unread register bits are already dropped by
  synthesis.
- The FIFO depth, the 32-bit counters, the 32-bit pending empty count and the
  pulse index follow the specification. The pending count is not bounded by
  the ranges, because a run of lost grids advances the pulse index by 1,024 at
  each loss without a placed tag between.

No register name that the constraints, sign-off configuration or reset probes
use has changed, and no latency has changed. ``residual_less_period``,
``stage1_remainder`` and ``stage2_remainder`` are narrower. The DPLL's latency
assertion and the resampler's GRID_DELAY are as before.

Checks
------

- ``python3 -m model.tests``: 58 checks, 0 failed.
- ``signoff run signoff/galah.toml --only lock,design,bench -j 3``: lock 2 of
  2, design 14 of 14 (Verilator lint included) and bench 17 of 17, among them
  lock, placement, pulse_peak, g2_exact and drain. The figures are the same as
  without the change: g2 full 4.2775, g2 peak 7.9922 and peak pulses 0.998 per
  cycle.
- Occupancy: the synthesized netlists before and after are equivalent register
  by register (strict mode of the equivalence checker).
- DPLL: the modules before and after ran side by side in a lockstep testbench
  over 80 seeds, 1.92 million syncs in all (1.81 million tracked), with laser
  periods from 13.2 ns to 1 us, every PRESCALE value, missed syncs of 2 to 15
  intervals, gap losses of 16 to 20 intervals, back-to-back syncs, random
  thresholds and, in half the seeds, every gain from 0 to 15. Every output
  agreed in every cycle, and the latency assertion held.

Not run: placement and timing of the chip with these changes, and a proof of
the DPLL width change for all inputs. The lockstep testbench and the
per-module synthesis scripts stay in the build folder.
