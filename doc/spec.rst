Galah-COR specification
=======================

Galah-COR turns photon tags from a free-running multichannel time-to-digital
converter into laser-pulse statistics on chip. A digital loop locks to the
prescaled laser sync, every detector tag is placed on the pulse grid, and each
pulse becomes an 8-bit occupancy word. The words are counted in a 256-bin
pattern histogram and paired across up to 63 pulses into 32-bit g2 counters
held in eight SRAM banks. A host configures the chip and reads the histograms
over SPI between acquisitions.

The process is IHP SG13G2 and the core clock is 115 MHz, one and a half times
the 76 MHz top laser rate. The chip is implemented flat as one sign-off level,
``galah``. Its top module ``galah_chip`` holds the 72 pads and the core
``galah_core``. At about 32,000 placed cells a hardened partition would cost
more in abstracts and budgets than it saves.

What is seen at the ports and registers is specified in *Galah-COR ports and
registers*.

Revision 2 adds the interrupt flag G2_DROPPED and a new ID to revision 1, and
changes nothing else. Where the two differ, the sections below say so.
Release 1.4 built it as a functional ECO on the layout of revision 1
(release 1.3). From release 1.5 its RTL is the frozen source, laid out in
full, and signed off at the one level ``galah``.

Data flow and units
-------------------

Tags cross from the converter's forwarded clock into the core clock through an
asynchronous FIFO. Everything after the FIFO runs on ``core_clk`` and moves at
most one tag, one pulse word and, per bank, one counter update per cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 36 11 11

   * - unit
     - module
     - clock
     - function
     - cells (est.)
     - placed cells
   * - tag receiver
     - ``tag_rx``
     - tag_clk, core_clk
     - capture registers by the tag pads, 16-entry Gray-pointer FIFO
     - 900
     - 2,461
   * - digital PLL
     - ``dpll``
     - core_clk
     - locks to channel 8, holds period and next-sync phase with 16 fraction
       bits
     - 2,000
     - 11,639
   * - resampler
     - ``resampler``
     - core_clk
     - pulse index and 8-bit phase per tag, per-channel phase gate
     - 2,800
     - 8,442
   * - occupancy builder
     - ``occupancy``
     - core_clk
     - one word per pulse, deferred bin-0 runs, singles counters, history
       break
     - 1,800
     - 3,288
   * - pattern histogram
     - ``pattern_hist``
     - core_clk
     - count bank on the 256x32 macro
     - 700
     - 1,253
   * - g2 history
     - ``g2_history``
     - core_clk
     - last G2_DEPTH non-empty pulses and their lags
     - 1,500
     - 1,079
   * - g2 scanners (x8)
     - ``g2_scanner``
     - core_clk
     - one pair update per cycle per bank, retired and dropped counters
     - 8 x 1,300
     - 8 x 1,266
   * - g2 banks (x8)
     - ``count_bank``
     - core_clk
     - read-modify-write with forwarding on one 512x32 macro
     - 8 x 600
     - 8 x 1,172
   * - SPI slave
     - ``spi_slave``
     - spi_sck
     - frame shift, command decode, request toggle
     - 600
     - 631
   * - registers
     - ``regs``
     - core_clk
     - configuration, status, counters, readout, clear, soft resets
     - 2,000
     - 4,173
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_collar`` (x9)
     - core_clk
     - March C- sequencer and one collar by each macro
     - 1,600
     - 180
   * - clocks and resets
     - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers, unit clock gates
     - 300
     - 129

The estimates come to about 29,000 logic cells at G2_DEPTH = 16. The clock
tree, repair buffers and ties bring that near 32,000 placed cells. The first
synthesis measured far more, mostly in the front end, and G2_DEPTH was then
set to 8, the size nearest the plan. The placed counts are those of the frozen
RTL's routed layout (run rtl_freeze), 53,452 cells in all with tree, repair
and hold buffers, each cell assigned to the unit whose registers it serves
(``make power-breakdown``; 91 trunk buffers and 586 shared cells are in no
unit). The units far from their estimate are these:

- The loop closes its recurrence in one cycle (second review, case 4), with
  five candidate errors and a reduction modulo P x T on 45 bits, and meeting
  the clock costs about 1,900 cells more than the same RTL at 30 ns.
- The resampler's offset range of [-T, 1,024 T) needs 10 whole and 8
  fraction quotient bits, in nine pipelined stages that each subtract on
  45 bits and carry the tag's period and pulse, about 690 cells a stage.
- The tag receiver holds 16 FIFO entries of 32 bits and their read
  multiplexer.
- The register file reads out some forty 32-bit counters, and the occupancy
  builder keeps eight 32-bit singles counters and 32-bit pulse, late and
  pending counts.
- The BIST collars are counted with their banks, about 300 cells each, which
  leaves the memory BIST line with the sequencer alone.

The measured counts and the chosen depth are also recorded in `Values set at
first synthesis and RTL freeze`_.

Tag receiver
~~~~~~~~~~~~

A tag is ``{channel[3:0], time_ps[27:0]}``, at most one per beat of the 100 MHz
port. The capture registers sit in one cluster by the ``tag_clk`` pad. Channel
15 marks an empty beat and is not written into the FIFO. Any other beat is
written, and the read side counts channels 9 to 14 as invalid and drops them.
The read side takes one entry per cycle and never stalls. Only its
synchronizer stages and the output valid bit clock in every cycle. The read
pointer and the output register's tag clock only while the synchronized write
pointer differs from the read pointer, and during a flush. The entry storage stays on the tag
clock, and each entry is written through its own clock gate. With 115 MHz against
100 MHz the FIFO cannot fill in normal operation. A high-water mark and an
overflow counter are kept all the same. Overflow events are counted in a 4-bit
Gray code on the write side and summed in the core domain, which keeps the
32-bit count out of the crossing.

A reset of either domain clears the FIFO's write side at once. The read side
feeds the loop, the resampler and three counters that a soft tag reset leaves
running, so it must not change between two core edges. It takes the same
reset as a flush request through a reset synchronizer and a two-flop
synchronizer, and clears its read pointer, output register, fill level and
overflow count on the core edges of the flush. The write pointer and the
overflow count pass their two-flop synchronizers and then two more registers,
which the flush also clears. Their jump back to zero is caused by the same
reset, later, so it reaches the read logic at least one core cycle after the
flush has started, even when the flush request is resolved an edge late. A
core reset clears the read side at once, with the rest of the core.

During a BIST run the receiver's clock is stopped, and a soft tag reset then
finds a read side that cannot flush. The write side would start again from
zero against the stale read pointer, which reads as a full FIFO, and the read
side would later take new entries at old positions. A flag on the core clock
therefore records that the read side has flushed: every tag domain reset
clears it, the first core edge of a flush sets it, and while it is clear the
write side stays in reset. In test mode the flag is masked, as the soft
resets are, since it sits in a scan chain. With the clock running the flush is done long
before a tag reset ends, and the flag sets on the first core edge after the
tag domain leaves reset, within the two ``tag_clk`` edges that the write side
takes to leave reset in any case. After a tag reset inside a BIST run the write
side stays in reset until the run has ended and the read side has flushed.
Before that flush the read side can take at most two entries that its
synchronizer stages already showed when the clock stopped, beats taken before
the reset.

Timestamps wrap at 2^28 ps (268.4 us). Time differences are taken modulo
the wrap, and the interval between syncs must therefore stay under half of it
(134.2 us) while intake is open.

Digital PLL
~~~~~~~~~~~

The converter prescales the laser by P = 2^k, k = 2 to 6. The loop holds the
laser period T in 20 integer and 16 fraction bits of picoseconds and the grid
origin in 28 + 16 bits. The first sync after reset, an unlock by errors or a
change of prescale sets the phase, and the second sets the period. From then on
each sync gives an error against the prediction, and a proportional-integral
filter with shift gains corrects phase and period. With e the sync's time less
its prediction, in units of 2^-16 ps, the grid origin moves to the prediction
plus floor(e / 2^phase shift), T grows by floor(e / 2^(period shift + k)) and
P x T by P times that. Later syncs are predicted at whole multiples of P x T
from the origin. Lock is declared after 16 consecutive
errors under the lock threshold and lost after 4 consecutive errors over the
unlock threshold.

The loop is a pipeline of five cycles from a sync leaving the FIFO to its
corrected grid (the limit is six). Its first three stages divide the raw gap
since the previous sync by the sync period P x T, which is kept in a register
beside T and always equals P times T to the last fraction bit, and prepare
three candidate errors (one interval fewer, as counted, one more) with their
range tests. They carry no loop state. Only the fourth
stage closes the loop: it adds the residual of the previous sync to the
candidates, picks the one in [-P x T/2, P x T/2), applies both gains and
writes the new state in one cycle. The fifth registers the grid. A sync that
left the FIFO before the period was set, or before a restart ahead of it, sets
the phase, or the period while the loop still acquires it, instead of
correcting them.
A sync that follows another in the next cycle therefore sees its correction,
and the FIFO read never waits for the loop. An assertion in ``dpll`` holds the
latency.

Because the error is reduced by whole sync intervals, a lost sync costs no
phase step. The pulse index advances by the intervals that passed and the
missed syncs are counted. The divider resolves up to 15 whole intervals. A gap
of 16 or more, or a negative one, is treated as a loss of the grid. The loop
then unlocks, sets its phase again from that sync, keeps its period, counts no
missed syncs and advances the pulse index by a fixed 1,024 pulses.

Resampler and occupancy builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resampler places each tag, sync tags included, against the grid of its sync
interval. Detector tags are placed by their time in a pipelined divider at one
tag per cycle. The signed
offset covers [-T, 1,024 T), which is 16 sync intervals at P = 64. A tag in a
gap of up to 15 intervals, the most the loop resolves, therefore lands in its
right pulse at every prescale, and so does a detector tag just before an early
sync or after a late one. A tag outside that range, which includes any tag
before the loop has a period, is counted as late. The quotient gives the pulse
offset and the first 8 fraction bits give the phase. A sync meets the grid as it stood
before its own correction, so it is placed against the previous sync's grid.
The sync that sets the period is placed in the same way, against the grid that
the phase sync set, with the period that the loop held before. After a reset
the loop has no period yet, so this sync is counted as late. For example,
START, a phase sync, a period sync and then a detector tag in the next pulse
give LATE_TAGS = 2, the detector tag in SINGLES and the detector's pulse as the
first pulse counted. After an unlock by errors or a change of prescale the loop
keeps its old period, so the period sync is placed. The phase gate passes a
detector tag when gate_lo <= phase <= gate_hi, and wraps when gate_lo >
gate_hi.

A sync needs no division, because the loop has already measured it. A sync that
the loop takes as a correction one interval after the previous one, with an
error e in [-T, T), lies P pulses after the previous grid's first pulse, less
one when e is negative, and that is exactly the divider's result, since the
sync period is held at exactly P x T. The loop hands that pulse index to the
resampler, and the sync passes as a narrow marker (valid, sync and the pulse
index) in order with the detector tags, so the divider's wide stages clock
only for detector tags. The marker line, its pulse queue and the output
registers have a unit clock gate of their own, apart from the alignment,
difference and divider stages, so in idle the divider side stays stopped as
a whole and only the marker side runs. The marker takes exactly the divider's latency, so
every tag and every stop or start meets the occupancy builder in the same
cycle as before. A sync that enters the loop while the sync ahead of it has
not yet written its period is also placed by the divider, because its
candidates were formed with the period before that correction. Every other sync (one that sets the phase
or the period, one after lost syncs, or one with an error of T or more) is
placed by the divider as before, with its time taken from the loop. Either way
a sync lands in the pulse that the divider gives it against the grid of the
interval before it.

The occupancy builder ORs passing hits into the word of their pulse and
accounts for the pulses in order. Pulse k is complete once a later tag is
placed in a later pulse, and a sync completes only the pulses before its own.
A tag for a completed pulse, sync or detector, is counted as late and dropped.
Non-empty words go to the pattern histogram and the g2 history at one per
cycle.

Empty pulses are not written one by one. They accumulate in a pending count
that drains into bin 0 in steps of 255 during an acquisition, and the rest once
intake has closed, only in cycles that carry no word. A word therefore never
waits for an empty run, and in idle the pattern bank works once for 255
pulses. The builder raises a history break
when 64 or more empty pulses lie between two words, and the g2 history then
invalidates all entries before it takes the new word.

Count banks
~~~~~~~~~~~

The pattern histogram and each g2 bank use one module, ``count_bank``. A bank
reads on port A, writes on port B and takes one update per cycle. Updates are
registered by the macro before stage A, because the longest links cross about
1.5 mm of the chip. Host reads and clears enter at stage A.

Each update passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - A
     - update address registered into A_ADDR with A_MEN and A_REN
   * - D
     - A_DOUT registered with no logic in front, and the address compared with
       the two writes that stage I will see in its window
   * - I
     - take the youngest match or the read data, add the increment with
       saturation at 2^32 - 1, drive B_ADDR, B_DIN, B_WEN and B_MEN
   * - I + 1, I + 2
     - the write is kept in the forwarding window

The read of an update in stage A misses the write of the update one cycle ahead
and meets the write of the update two cycles ahead at the same edge, which the
macro leaves undefined. Both are taken from the forwarding window, so
back-to-back updates of one counter are exact. Stage I is the one-cycle
forwarding path and its cells sit along the macro's pin edge. Each port's clock
is gated by the access on that port, and A_DLY and B_DLY are tied high. The
increment is 1 for g2 and 1 to 255 for the pattern histogram.

Host reads travel through the same three stages and add zero, and a read
therefore returns the forwarded value. Clear writes zeros on port B at one word
per cycle. Both run only while no acquisition runs.

g2 engine
~~~~~~~~~

``g2_history`` keeps G2_DEPTH entries of word, lag and valid bit, and shifts in
each non-empty word. When word w of pulse p arrives, the lag of each entry
grows by the pulse gap, and an entry whose lag passes 63 is invalid for good. A
history break invalidates all entries, so a lag cannot alias.

Each bank n has a ``g2_scanner`` in the hub. When w[n] is set, scanner n
loads a job: a mask with one row of the other channels set in w (lag 0) and one
row of older channels for each valid entry, with the entries' lags. Each cycle
it takes the lowest set bit, lag ascending and then channel ascending, sends
the update to its bank at address ``{older_channel[2:0], lag[5:0]}``, and
clears the bit. A channel never pairs with itself at lag 0, and lag 0 counts
both orders of each pair of distinct channels in one pulse.

A job holds at most 8 x G2_DEPTH + 7 updates. When w[n] is set again before the
job is finished, the rest is added to bank n's dropped counter and the new job
starts. The cycle in which a job is replaced still retires one update of the
old job. A scanner with work thus retires one update in every cycle. Under
overload the longest lags are lost first, and retired plus dropped always
equals the pairs generated.

The scanners sit together in the hub. Each sends its bank a link of valid and 9
address bits, registered in the hub and again by the macro, ahead of stage A.
The wide job state never leaves the hub.

SPI slave and registers
~~~~~~~~~~~~~~~~~~~~~~~

SPI is mode 0 on a separate clock, which runs only inside frames. The frame
logic is reset asynchronously while ``spi_cs_n`` is high, with no release
synchronizer. A frame-armed flag is set by the fall of ``spi_cs_n`` while
``rst_n`` is high and cleared by ``rst_n``. The frame logic stays in reset
while it is clear, so the rest of a frame that ``rst_n`` cut is ignored. The
request toggle and the held command, address and data reset on ``rst_n`` only.
The end of a frame therefore never disturbs a request that the core has not yet
taken. Each word access crosses to ``regs`` as a toggle request with held
fields, and ``regs`` answers with held read data and a toggle acknowledge. The
core half of this handshake and the soft-reset generator reset on ``rst_n``
only, which keeps a soft reset from clearing itself or losing the access that
started it.

Stop is a drain. Intake closes at the next pulse boundary, or once 16,384 core
cycles have passed without a placed tag, counted through the whole acquisition,
the open word and the pending empty run are flushed, each scanner finishes its
job, the links and banks empty, and only then is DRAINED set. Readout and clear
are refused until it is set.

The ID register is a constant of the RTL package, and each revision has its
own value. The two revisions have the same register map. IRQ_FLAGS and
IRQ_ENABLE are 9 bits wide on revision 1 and 10 bits wide on revision 2, where
bit 9 is G2_DROPPED.

Interrupts
~~~~~~~~~~

Each flag in IRQ_FLAGS is set in every cycle in which its event signal is
high, and holds until the host writes 1 to it. An event in the cycle of that
write sets it again. ``irq`` is registered from the flags and IRQ_ENABLE, one
cycle behind the flags. The flags and ``irq`` sit in the register file's status
group and the enables in its configuration group, each group behind its own
gate, and a core reset clears them. REQ_IN_RESET is the exception. Only the
handshake reset (``rst_n``) clears it, so it outlasts the core reset that set
it.

Revision 2 adds G2_DROPPED. Scanner n raises a drop event in the cycle in
which it adds a cut-off job to its dropped counter, the first cycle of the new
job. The event comes from the job state and not from the counter, so it fires
also when the counter has saturated. ``regs`` ORs the eight events into bit 9.
Revision 1 has no such event, and its flag and enable registers end at bit 8.

Memory BIST
~~~~~~~~~~~

March C- {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}, as
given in *Research on the Test and Design for Testability of Embedded
Memories*, section "Memory test algorithms", and in *Memory Test Algorithms:
Principles, Innovation and Practical Application*, section 3.1.2, runs through
the BIST pins of all nine macros at once at 115 MHz. It runs once with reads on
port A and writes on port B over the all-zero background, then with the ports
swapped over the all-one background, with the bit mask fully on. The sequencer
broadcasts element, operation, data and address. Each collar registers them,
drives its macro's BIST pins, registers and compares the read data, and keeps a
fail flag and the first failing address. The 256-word pattern macro sits out
the upper half of the address range.

BIST_EN is a register in each collar. It changes only while both port clocks
run with all enables low, for at least three cycles before and three after
the change, where the macro asks for one. BIST is started and read over SPI,
and the front end is stopped while it runs.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - step
     - cycles
     - note
   * - pad to capture register
     - 1 tag_clk
     - channel field reset to 15 while the tag domain is in reset
   * - capture to FIFO entry
     - 1 tag_clk
     - write pointer in Gray code
   * - write pointer to read side
     - 4 core_clk
     - two-flop synchronizer and two registers that the flush clears
   * - FIFO read to tag output
     - 1 core_clk
     - one tag per cycle, invalid channels counted here
   * - sync tag to corrected grid
     - 5 core_clk
     - three divider stages, loop stage, grid register
   * - tag to placed tag
     - 15 core_clk
     - 4 cycles waiting for the grid of the tag's own interval (one less than
       the loop latency), grid difference register, offset stage, 8 divider
       stages, output register
   * - sync marker to placed tag
     - 15 core_clk
     - the same cycles on the valid and sync bits only, with the pulse index
       from the loop queued beside them
   * - placed tag to word or bin-0 step
     - 1 core_clk
     - a word leaves when the tag that completes its pulse is placed
   * - word to history output
     - 1 core_clk
     - lags and pair count registered in the history
   * - history to first pick
     - 1 core_clk
     - job mask loaded in the scanner
   * - pick to link register
     - 1 core_clk
     - in the hub
   * - link to bank input register
     - 1 core_clk
     - the register by the macro
   * - input register to stage A register
     - 1 core_clk
     -
   * - bank stages A, D, I
     - 3 core_clk
     - write on port B at the end of stage I
   * - word or bin-0 step to pattern stage A
     - 2 core_clk
     - the bank's input register, then A, D, I

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - instance
     - macro
     - size (um)
     - use
   * - B0 to B7
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - g2 bank n, address {older channel, lag}
   * - pattern
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - pattern histogram, address = word

Port A only reads and port B only writes, except in BIST, which also runs with
the ports swapped. A macro is enabled and clocked only in cycles that access
it. Memory contents are not reset. After power-up, and after any reset that met
an acquisition, a clear or a BIST run, the host clears the memories before it
trusts them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - pad ``core_clk``, east edge
     - 8.695 ns
     - everything but the two below
   * - ``tag_clk``
     - pad ``tag_clk``, north-west corner
     - 10.0 ns
     - tag capture and FIFO write side
   * - ``spi_sck``
     - pad ``spi_sck``, east edge
     - 40.0 ns or slower, stopped between frames
     - SPI frame logic
   * - ``spi_select``
     - pad ``spi_cs_n``, its fall
     - 80.0 ns, each edge 40 ns ahead of an ``spi_sck`` rise
     - the frame-armed flag, and the first status bit on MISO
   * - ``scan_clk``
     - pad ``core_clk`` in test mode
     - 40.0 ns
     - every flop, for scan shift

The three functional clocks are asynchronous to each other. ``spi_select`` is
the fall of the SPI select, which the host gives at least one ``spi_sck``
period ahead of the first rising edge of a frame, so the constraints give it
a period of two ``spi_sck`` periods with each edge one period ahead of an
``spi_sck`` rise, and time the paths from it to MISO and to the frame reset
against that rise. The MISO enable gate then lies on
that clock's network, which the layout's repair does not size, so the clock
tree stage puts a buffer sized for the pad in front of the MISO pad. The
crossings are:

- the FIFO's Gray pointers both ways, its Gray overflow count, and the FIFO
  entries, which are read only after the write pointer has passed its
  synchronizer,
- the SPI request and acknowledge toggles, with the held command, address and
  write data one way and the held read data the other,
- the five status bits into the SPI domain,
- the releases of the domain resets, the FIFO read side's hold on the write
  side's reset, and the frame-armed flag, which the fall of ``spi_cs_n``
  clocks.

Each crossing is bounded by a ``set_max_delay`` of 8 ns, less than one period
of the fastest clock, with hold left unchecked.

Each domain leaves reset through its own synchronizer, asserted
asynchronously and released on the second rising edge of the domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - internal reset
     - asserted by
     - clears
   * - core
     - ``rst_n``, soft core reset
     - the core domain: units, registers and counters
   * - handshake
     - ``rst_n``
     - core half of the SPI handshake, REQ_IN_RESET, soft-reset generator
   * - FIFO read side
     - ``rst_n``, either soft reset
     - read pointer, pointer synchronizers, tag output register; on a soft tag
       reset alone as a flush on ``core_clk`` edges (section "Tag receiver")
   * - tag domain
     - ``rst_n``, either soft reset, the FIFO read side's hold
     - capture channel field, write pointer, overflow Gray count
   * - SPI request side
     - ``rst_n``
     - request toggle, held fields, acknowledge synchronizer
   * - SPI frame
     - ``rst_n``, ``spi_cs_n`` high, frame not armed
     - frame state, shift registers, status synchronizers, MISO held low

What each reset does alone, its minimum length and the first access after it
are given in *Galah-COR ports and registers*, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - core_clk, tag_clk, spi_sck
     - test_mode = 0, scan_en = 0
   * - ``shift``
     - scan_clk
     - test_mode = 1, scan_en = 1
   * - ``bist``
     - core_clk, tag_clk, spi_sck
     - test_mode = 0, scan_en = 0, BIST run flag = 1

In test mode the clock muxes put ``core_clk`` (as scan_clk) on all three
domains, ``rst_n`` drives the internal resets directly, the clock gates open on
``scan_en``, and the port clocks of the macros stay stopped. The collars'
BIST_EN registers stay timed in all three modes. The BIST run flag is left
free in ``func``, so its rise at the start of a run and its fall at the end
are timed to every load: the collars' clock gates on both arms of the L, the
register file's clock enables and the status bits. ``bist`` holds it at 1 so
that the March paths are timed with every collar's gate open.

Clock gating
~~~~~~~~~~~~

The gating is hierarchical. Unit gates sit beside the ``core_clk`` root, but
for the five that stay open in idle, which stand by their loads on a shared
trunk (section "Clock tree"), and register-group gates inside each unit follow the valid bit or enable of the
stage that loads their group. A unit gate opens only for work in flight or a
command: a tag, a word, a job, an update, a pending bin-0 run, a start, stop or
setting change, a host access, a clear or a BIST run. No gate is held open
because an acquisition is armed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - unit gate
     - clocks
     - open in a cycle when
   * - receiver
     - FIFO read synchronizers and valid bit, and the gate of the read pointer
       and tag output register
     - always outside a BIST run, so the read side sees every synchronized
       write pointer (during the run the front end stops, as
       *Galah-COR ports and registers* gives under "BIST")
   * - loop
     - DPLL
     - the tag output register's valid bit is set for a sync tag, a correction is in flight,
       or the prescale or a loop gain differs from the value the loop holds
   * - resampler
     - alignment, grid difference and divider stages
     - the tag output register's valid bit is set for a detector tag, the loop hands over a
       sync that is not a marker, or any of these stages holds a tag or sync
   * - place
     - the resampler's marker line, marker pulse queue and output registers
     - the loop hands over a marker, a marker is in the line, the last
       divider stage holds a tag or sync, or the output valid bit is set
   * - occupancy
     - occupancy builder and its counters
     - a placed tag arrives, a start or stop arrives or is in flight, intake
       is closing after a stop, an open word, empty run or drain step is
       pending, or an output flag changes
   * - timeout
     - the occupancy builder's no-tag timeout count
     - a start, or while intake is open (from START until intake closes,
       after a STOP included) a placed tag or a count below the timeout
   * - pattern
     - pattern bank and its collar
     - a word or bin-0 step is at its input or in its pipeline, or a host
       read, clear or BIST run needs it
   * - history
     - g2 history
     - a word is at its input or output, or an empty run breaks valid entries
   * - scanner n
     - g2 scanner n
     - the history offers a job to bank n, a job or link update is in
       flight, or the counters are cleared
   * - bank n
     - count bank n and its collar
     - an update is on its link, in stages A, D or I or in the two-write
       window, or a host read, clear or BIST run needs it
   * - counters
     - acquisition length
     - an acquisition runs or starts
   * - BIST
     - sequencer
     - from BIST start to the end of the run
   * - register groups
     - host handshake, access, soft resets, read results, control,
       memory enables, status and pin registers (inside the register file,
       each group behind its own gate)
     - a host request, access or acknowledge, a soft reset in flight, a
       memory read, a start, stop, clear or BIST command in flight, a change
       of an enable, or a change of lock, a status flag or the ``irq`` and
       ``lock`` pins

Each unit gate's enable is the OR of registered valid bits and command pulses
at the unit's input and inside it, so the enable is known a cycle ahead of the
edge that needs it. The front end's gates after the receiver's (loop,
resampler, place, occupancy and timeout) open only while the receiver's gate
is open, so during a BIST run the whole front end stops with its state held,
a tag in the receiver's output register included, and takes up again after
the run where it stood. The enables of host reads, clears and BIST runs come from
the registers, with the memories' unit gates open for seven cycles after the
last clear or BIST access. A gate that is closed leaves its unit's state
unchanged, and every unit reports idle from registers alone, so the drain and
the ``drained`` flag see the same state whether its clock runs or not.

Inside a unit, every register group with an enable gets its own gate: the
stages of the alignment and divider pipelines by the valid bit of the stage
before, the job, mask, lag, link and counter groups of each scanner, and the
stages of each count bank. A counter that steps every cycle is split, so that
only its low four bits are clocked each cycle and the upper bits only on a
carry, a clear or a load. That holds for the acquisition length and the
no-tag timeout.

In idle at 76 MHz and P = 4 a sync arrives about every six core cycles. The
tag capture register runs on every beat and the FIFO is written once a sync.
On the read side only the synchronizers and the valid bit run every cycle.
The loop runs for the cycles that a sync spends in it. A sync crosses the
resampler as a marker behind the place gate, which clocks only the marker
line, the queue entry and the output valid, sync and pulse-index bits, while
the resampler's own gate stays shut. The occupancy builder runs once a sync,
and the timeout gate clocks the timeout's low bits in every cycle. Because
the marker line and the timeout count run in every cycle, they have unit
gates of their own: behind the resampler's and the occupancy builder's gates
they held those gates, and the trees behind them, open in every cycle. The pattern bank takes one bin-0 update for
255 empty pulses, and the history, the scanners and the g2 banks stay
stopped.

Each macro is enabled only in cycles with an access, as given in section
"Count banks". Its clock pin also sees the edge of the cycle after a read,
which captures the read data in the same gate's register.

Clock activity is not visible at the ports. The testbench checks that the
gating changes no result, and the power runs measure the gating itself.

On the converter side, the tag port holds its time lines between tags (see
*Galah-COR ports and registers*, section "Tag port"), so an empty beat toggles
only the capture register's clock pins.

Floorplan
---------

The die is 2,970 by 2,450 um (7.277 mm2), fixed at RTL freeze (see
"Utilization" under "Sizes"). The core starts 360 um in from the die edge, past
the seal ring offset (70 um), the bond pads (70 um), the I/O cells (180 um) and
40 um for the core ring, and is 2,249.76 by 1,723.68 um on whole sites and
rows. The south-west third of the core's width by a third of its height,
749.92 by 574.56 um (750.24 by 574.56 um on whole sites), is kept clear of cells, macros, wires and straps for the analog front
end of the next revision, which makes the core an L. The width is set by the
bank rows and the height by the stack of rows below. Core coordinates below
start at the core's lower-left corner.

::

   y=1724 +------------------------------------------------------------+
          | north strip: tag capture (NW), FIFO, DPLL, resampler,      |
          | occupancy builder, SPI and registers (east end)            |
   y=1434 |  B3 (R0, pins down)  |  B4 (R0)          |  B5 (R0)        |  row U
   y=1174 | channel: RMW of B0 to B5, g2 history and scanners (hub)    |  <- core_clk
   y= 837 |  B0 (MX, pins up)    |  B1 (MX)          |  B2 (MX)        |  row T
   y= 575 +----------------------+-------------------------------------+
          | reserved corner      | south strip: pattern macro and RMW, |
          | 750 x 575            | RMW of B6 and B7, BIST sequencer,   |
          |                      | test logic                          |
          |                      |  B6 (MX, pins up) |  B7 (MX)        |  row C
   y=   0 +----------------------+-------------------------------------+
          x=0                  x=750                              x=2250

- Row T sits right above the corner and row U faces it across the channel,
  both with their pin edges to the channel. Row C lies on the south edge east
  of the corner with its pins up. The banks therefore spread along both arms of
  the L.
- The hub fills the channel. The links are short except those to B6 and B7,
  which pass the 40 um gaps in row T, as does the word stream to the pattern
  bank. Each bank's read-modify-write logic is held in a band in front of its
  macro's pin edge. The placer spreads the g2 history and the scanners over
  the channel and the south strip, so some of their links pass row T too.
  Soft blockages keep the placer's density low for 40 um beyond the halos
  at every gap and row end of rows T and U. Without them, cells packed up to
  the halos took the vertical tracks at the gap mouths, and the first build
  of revision 2 overflowed global routing by up to 10 tracks at the south
  mouth of the B0 to B1 gap. A placement region that held the hub in the
  channel was tried and dropped: the clock tree's buffers join no region and
  were pushed out of it, and the units that it displaced crossed row T
  instead.
- The front end lies along the tag pads in the north strip, and its word
  stream enters the hub through a gap in row U. B0 stands 60 um off the west
  edge, and the two I/O supply pads of the west edge sit beside it.
- The pattern macro stands at the east end of the south strip, right under
  row T's halo, with its pins down. It faces B7 across 133 um of rows that hold
  the read-modify-write stages of B6, B7 and the pattern bank, the BIST
  sequencer and the test logic, and it keeps clear of the B1 to B2 gap through
  which the hub reaches the strip.
- The test pads face B6 and B7 from the south and reach the strip through the
  gap between them and at its east end.
- The clock root is at the east end of the channel next to the ``core_clk``
  pad, and the unit clock gates sit near it, so a stopped unit costs only its
  gate and the trunk up to it. The five gates that stay open in idle stand by
  their own loads instead, on one trunk from the root.

.. list-table:: Macro placement (lower-left corner of the macro, core coordinates)
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - macro
     - x (um)
     - y (um)
     - orientation
     - pins face
   * - B0, B1, B2
     - 60.08, 785.84, 1,511.12
     - 597.24
     - MX
     - channel (up)
   * - B3, B4, B5
     - 60.08, 785.84, 1,511.12
     - 1,194.48
     - R0
     - channel (down)
   * - B6, B7
     - 794.96, 1,520.24
     - 0
     - MX
     - south strip (up)
   * - pattern
     - 1,546.64
     - 415.80
     - R0
     - south strip (down)

The positions are read from the layout of release 1.2. The macro placement
script rounds the plan's offsets up to whole sites (0.48 um) and rows
(3.78 um), and each macro then lands 0.08 um east of the site grid. Row T
stands on the corner's halo, 20 um above the corner. Row C is centred in
the 1,499.5 um east of the corner, which leaves about 24.6 um at each end.
Macro halos are 20 um, and neighbours in a row stand 40 um apart. No standard
cell row is shorter than 14 um beside a macro, because such rows get no tap
cells.

Spare cells
~~~~~~~~~~~

Spare cells let a late change be made in the metal layers alone. Sixteen
clusters stand beside the units that late changes touch, each placed at the
unit's cell nearest its centroid after global placement and legalized with
the rest:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cluster
     - beside
   * - ``regs``, ``spi``
     - the register file and the SPI slave
   * - ``hub``
     - the g2 history
   * - ``scanners_low``, ``scanners_high``
     - the scanners of banks 0 to 3 and 4 to 7, which stand together in the
       hub
   * - ``bank0`` to ``bank7``
     - each bank's read-modify-write logic by its macro, along both arms of
       the L
   * - ``loop``, ``resampler``
     - the digital PLL and the resampler
   * - ``tag``
     - the tag receiver

Every cluster holds the same 39 cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 4, 2
     - inverters in two drive strengths
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 2, 2
     - buffers in two drive strengths
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4, 4
     - two-input NAND and NOR
   * - ``sg13g2_a21o_1``
     - 3
     - AND-OR
   * - ``sg13g2_mux2_1``
     - 3
     - two-to-one multiplexer
   * - ``sg13g2_xor2_1``
     - 3
     - exclusive OR
   * - ``sg13g2_dfrbp_1``
     - 4
     - flops with reset
   * - ``sg13g2_tielo``
     - 8
     - ties, at most eight inputs each

That is 624 cells and 8,796 um2, 0.96% of the standard-cell area at
placement (run ``release_1_5``). Every input is tied low, so a spare flop is held in reset with its
clock and data low, and every output is left open. Spare flops sit on no
clock and in no scan chain until a change uses them. Cells are named
``spare_CLUSTER_CELL_N`` (``spare_bank6_nand2_1_3``), ties
``spare_CLUSTER_tie_N`` and their nets ``spare_CLUSTER_zero_N``, so that a
script finds them by name. A cluster whose site lies in a bank's band joins
that band's region, so legalization keeps it there. The gates and
ties are marked do-not-touch, so no repair removes or resizes them. The
flops are left unmarked, because a marked flop stops the clock tree builder,
and with no clock and no load no repair step touches them.

Our checks count spare cells as follows:

- Utilization counts them with the other cells.
- The clock-gating fraction counts a spare flop apart while a spare tie drives
  its clock pin, since it holds no state.
- The scan chain check and the placed-design gate count a spare flop apart
  on the same condition. A spare flop whose clock is not on a spare tie fails
  both.
- Idle, partial and full-load power include them. With every input held, they
  draw leakage only.

Pads
~~~~

The pad rows run between the 180 um corner cells, 2,330 um on the north and
south edges and 1,810 um on the east and west edges. Pads are 80 um wide and
are spread evenly over each stretch of an edge. The stretches flanking the
reserved corner end at die x = 1,110 um and y = 937 um and carry only I/O-ring
supplies and fillers.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - stretch
     - pads
     - pads / 80 um sites
     - pitch (um)
   * - north
     - ``tag_clk`` (west end), ``tag_data[31:11]``, VDD and VSS in each half
     - 26 / 29
     - 89.6
   * - west above the corner
     - IOVSS and IOVDD beside B0, ``tag_data[10:0]``
     - 13 / 14
     - 91.8
   * - west beside the corner
     - 3 I/O supplies
     - 3 / 7
     - 205.7
   * - east
     - from the south: I/O supply, VDD, VSS, ``irq``, ``lock``, I/O supply,
       ``rst_n``, VSS, ``core_clk``, VDD, I/O supply, ``spi_miso``,
       ``spi_mosi``, ``spi_cs_n``, ``spi_sck``
     - 15 / 22
     - 120.7
   * - south beside the corner
     - 3 I/O supplies
     - 3 / 9
     - 263.3
   * - south east of the corner
     - ``scan_in`` and ``scan_out`` pairs, ``test_mode``, VDD, VSS,
       ``scan_en``, ``scan_in`` and ``scan_out`` pairs
     - 12 / 19
     - 128.3

That is 33 tag, 8 east and 10 test signal pads, 10 core and 11 I/O supply
pads, 72 in all. The I/O supplies are six IOVDD and five IOVSS.

Power grid
~~~~~~~~~~

The grid has:

- Metal1 rails (0.44 um) along the cell rows,
- TopMetal1 (vertical) and TopMetal2 (horizontal) straps over the whole L,
  6 um wide with one VDD and one VSS strap on every 75.6 um, the two straps
  of a pair 3 um apart on TopMetal1 and 5 um apart on TopMetal2,
- a 10 um ring on both top layers, 4 um off the core, with its lines 3 um
  apart on TopMetal1 and 5 um apart on TopMetal2, fed by the ten core supply
  pads, which turns in around the reserved corner so that it follows the L,
- Metal5 straps over the macros, 2 um on a 40 um pitch, that join the macros'
  Metal4 supply stripes to the TopMetal1 straps and leave Metal5 tracks for
  routes across the macro rows.

Every TopMetal2 line of the grid is wider than 5 um, and the kit's rule TM2.bR
asks for 5 um beside such a line where a neighbour runs along it for more than
50 um. That sets the TopMetal2 gaps of the pairs, the ring and the pad feeds.
TopMetal1 has no such rule and keeps 3 um.

No core supply pad stands on the west edge. The west end of the top band is
fed from the north pads in the west half, through the mesh and the ring.
Signals route on Metal2 to Metal5, within the Metal1 to Metal5 limit, and
Metal1 serves the cells.

Pad feeds
^^^^^^^^^

Each core supply pad is joined to its own line of the ring by a feed across
the 40 um between the I/O cells and the core. A feed leaves the pad on the
top metal that reaches the pad's rail band without crossing the other net's
band (TopMetal1 from a VSS pad, TopMetal2 from a VDD pad), and crosses the
ring on the layer that runs across that edge's ring lines, with TopVia2
arrays (0.9 um cuts on a 2 um pitch) where it changes layer and where it
lands on its ring line.

The kit asks for slits in any TopMetal1 or TopMetal2 shape wider than
30 um. A feed is therefore drawn as parallel straps of at most 15 um, 5 um
apart, within a span of up to 40 um that keeps 5 um from the other net's grid.
A strap that is widened by up to 5 um to meet a grid strap of its own net (6
um, or 10 um for the ring) still stays under 30 um. The ring lines (10 um),
the pair that closes the L at the reserved corner (10 um) and the mesh straps
(6 um) are all narrower than the slit width, and where they meet they cross on
different layers.

The feeds as drawn by ``flow/pad_feeds.tcl`` (log of the floorplan stage):

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 16 14

   * - pad
     - net
     - edge
     - straps
     - width (um)
     - TopVia2 cuts
   * - ``u_pad_vdd_0``
     - VDD
     - north
     - 3
     - 10.73
     - 96
   * - ``u_pad_vdd_1``
     - VDD
     - north
     - 3
     - 10.00
     - 92
   * - ``u_pad_vdd_2``
     - VDD
     - east
     - 3
     - 10.00
     - 24
   * - ``u_pad_vdd_3``
     - VDD
     - east
     - 3
     - 10.00
     - 12
   * - ``u_pad_vdd_4``
     - VDD
     - south
     - 3
     - 10.00
     - 88
   * - ``u_pad_vss_0``
     - VSS
     - north
     - 2
     - 9.40
     - 24
   * - ``u_pad_vss_1``
     - VSS
     - north
     - 2
     - 6.40
     - 16
   * - ``u_pad_vss_2``
     - VSS
     - east
     - 3
     - 10.22
     - 72
   * - ``u_pad_vss_3``
     - VSS
     - east
     - 3
     - 10.82
     - 72
   * - ``u_pad_vss_4``
     - VSS
     - south
     - 3
     - 10.00
     - 48

The technology LEF allows 15 mA per um of TopMetal1 width and 16 mA per um
of TopMetal2, and 10 mA per um2 of TopVia2 and 1.4 mA per um2 of TopVia1,
which is 8.1 mA for one 0.9 um TopVia2 cut and 0.25 mA for one 0.42 um
TopVia1 cut. Full load took 40.3 mW at the typical corner on release 1.4 (run
``release_1_4``), so 1.25 times full load is 50.3 mW, or 41.9 mA on each
rail. Even if one pad
carried its whole rail, the narrowest feed (``u_pad_vss_1``, 12.8 um of
TopMetal1) carries 192 mA and the feed with the fewest cuts
(``u_pad_vdd_3``, 12 cuts) 97 mA, so every feed has a margin of two or
more. The feeds use no TopVia1. TopVia1 joins the TopMetal1 straps to the
Metal5 straps over the macros and to the via stacks down to the rails. One
macro draws about 1.7 mA at 1.25 times full load (est.), which needs at
least seven TopVia1 cuts, and it is joined at every crossing of its Metal5
straps with a TopMetal1 strap. On release 1.7 the busiest pad,
``u_pad_vss_0``, carries 12.8 mA at 1.25 times full load by the sign-off
command's drop analysis, 0.68 mA per um of its feed, and the least margin is
5.6 at ``u_pad_vdd_3`` (``make feed-current``, run ``release_1_7``).

Each chip port has one pin, its bond pad on TopMetal2, which meets the I/O
cell's pad pin edge to edge. ``make check-routed-layers`` holds the final
layout to the layer limit: it counts every signal and clock wire and via by
layer and fails on any above Metal5. Supply straps and the port pins on
TopMetal2 are not signal wiring.

Budgets
-------

Figures below marked (est.) rest on typical-corner Liberty, on the macros'
characterized Liberty models rather than extracted views, or on logic-depth
estimates. They are replaced by the reports of the runs named in the run table
as those land.

Timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.08 V and 125 C, the 8.695 ns cycle less the 250 ps setup uncertainty,
less 5% on the data path and about 0.1 ns of clock divergence, leaves
(8.695 - 0.25) / 1.05 - 0.1 = 7.9 ns for clock to output, logic, wire and
setup. A flop's clock to output and setup take about 0.8 ns of that, which
leaves about 7.1 ns for logic and wire. The margins below are against those
7.1 ns, except the SRAM read, which is computed whole against 8.445 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - path
     - content
     - delay
     - margin
   * - SRAM read
     - A_CLK to A_DOUT 6.63 ns (at 0.19 ns clock slew and a flop load),
       derated to 6.96 ns, then setup 0.22 ns into the stage D register
     - 7.18 ns
     - 1.26 ns (est.)
   * - bank forwarding (stage I)
     - 3:1 mux of 32 bits on registered selects, 8-bit add with the upper
       24 bits incremented beside it, saturation and clear muxes, short wire
       to the B pins
     - about 3 ns
     - about 4.1 ns (est.)
   * - DPLL loop stage
     - five two-input 47-bit sums with sign tests, 3:1 select, two variable
       shift gains, four-input 47-bit sum into the state
     - about 5 ns
     - about 2.1 ns (est.)
   * - DPLL divider stage
     - both outcomes of a restoring step at once, one 47-bit carry chain,
       select
     - about 3.5 ns
     - about 3.6 ns (est.)
   * - resampler divider stage
     - two restoring steps taken with one 46-bit carry chain and 44-bit selects
     - about 4 ns
     - about 3.1 ns (est.)
   * - scanner pick
     - row prefix OR over G2_DEPTH + 1 rows (4 levels at depth 8), row select,
       channel pick, lag mux, mask clear
     - about 3 ns
     - about 4.1 ns (est.)
   * - hub to bank link
     - up to 1.5 mm between registers at both ends, repeated
     - about 1.5 ns
     - about 5.6 ns (est.)

The SRAM read leaves no room for logic, and A_DOUT goes straight into a
register. Its margin holds only while the macro clock pin arrives no later than
the clock of its capture register. Both sit behind one clock gate in
``count_bank`` (the port A gate and the read-data gate), which keeps them
balanced by structure. The macro inputs have hold requirements of 0.70 to
1.38 ns at the slow corner, more than a flop's clock to output. The router
therefore adds hold delay on the macro inputs. That delay comes out of the
stage I margin, which has room for it.

The first placement (run first_placement, ideal clocks, placement parasitics)
did not bear these two estimates out. Its worst paths were in the resampler
divider (-1.63 ns) and in the loop's third divider stage, where the candidate
errors are prepared (-1.75 ns), with a few more in the occupancy builder and
the g2 history. The bank forwarding, the scanner pick and the SRAM read were
not among the failing paths. Both failing stages were then rebuilt so that
each holds one carry chain, as in the table above, and the resampler took one
more cycle of latency for it. The next placement run checks them.

The DPLL loop stage and the resampler divider stage are the tightest logic
paths among these estimates. Both assume adders with logarithmic carry paths
(about 2 ns for 47 bits at the slow corner). With ripple-carry adders, at
about 0.3 ns a bit, neither fits in a cycle, so synthesis must be allowed the
faster adders on these paths.

The scanner pick grows with the log of the depth, about 0.3 ns for each
doubling, and has room at any depth from 8 to 32.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - port
     - derivation
     - margin
   * - tag port setup
     - data valid from 4.5 to 11.0 ns after the forwarded edge and captured on
       the next rising edge: 5.5 ns less the input pad (0.37 ns), up to 2.3 mm
       of repeated wire from the far north pads (about 1.0 ns), setup and
       uncertainty, plus about 0.6 ns of capture clock insertion
     - about 4 ns (est.)
   * - tag port hold
     - data held 1.0 ns after the edge, against a short clock tree by the
       ``tag_clk`` pad
     - about 0.5 ns at the fast corner before repair (est.)
   * - SPI input
     - 18 ns input delay leaves 22 ns for the MOSI and ``spi_cs_n`` pads and
       wire to the frame flops and, for ``spi_cs_n``, the recovery of the
       asynchronous frame reset
     - about 20 ns
   * - SPI input hold
     - 0 ns minimum input delay against about 0.6 ns of ``spi_sck`` insertion
     - needs hold delay on MOSI and ``spi_cs_n``
   * - MISO
     - launched on a rising edge, sampled one clock later with 16 ns output
       delay, which leaves 24 ns from the clock pad: pad 0.37 ns, tree about
       0.3 ns, clock to output 0.5 ns, wire 0.2 ns, push-pull pad into 10 pF
       4.4 to 4.6 ns, derated
     - about 17 ns (est.)
   * - select to MISO
     - the host lowers ``spi_cs_n`` 40 ns ahead of the first rising edge and
       samples the first status bit on it, so 24 ns from the fall at the pin,
       both through the MISO enable and through the frame-armed flag's clock
       and output
     - 7.85 ns through the frame-armed flag at the slow corner, 15.90 ns of
       slack (run ``release_1_6``)
   * - ``lock`` and ``irq``
     - levels that the host samples asynchronously, so no clock edge times
       them: each register drives its pad with no logic between, bounded at
       8.0 ns from the register to the pin with the clock latency left out
     - 1.37 ns at the slow corner (run ``release``)

Clock tree
~~~~~~~~~~

Every sink of a clock, the macros' clock pins included, must arrive within the
larger of 2% of the period and 300 ps of every other sink, in each mode and at
each corner. That is 300 ps on ``core_clk`` and ``tag_clk`` and 800 ps on
``spi_sck`` and, in shift mode, on ``scan_clk``. The bound is the sign-off
rule for port registers about their mean, applied here to the whole spread,
and it is also the bound given to the tree builder. A macro clocked 300 ps
after its capture registers still leaves the SRAM read about 1 ns of its
margin. Where a constraint file sets a clock-path transition limit, every pin
of the tree from the clock pad's core-side output to the sinks is held to it
at each corner and in each mode.

Every gate in the tree runs in each cycle that its own clock runs, so the
tree is laid out to keep the cells that run in every cycle few, and the
balancing delay behind the gates that stop:

- Trunk. The ``core_clk`` pad feeds a root buffer at the east end of the hub
  channel, and the unit gates that stop in idle stand in a block of columns
  beside it. From the pad to those gates the trunk is a few buffers and a few
  hundred microns of wire, with no balancing delay.
- Shared trunk. The unit gates that stay open in idle (receiver, loop, place,
  timeout and counters) each drove a trunk of 1 to 1.5 mm to the north strip
  or the middle of the hub while they stood by the root, so four such lines
  ran in every cycle. They stand instead at the middle of their own loads,
  and one buffer beside the root drives a single trunk to all of them.
- Subtrees. The tree builder builds the tree behind each gate on its own,
  balanced within itself, without counting the time behind the gates below,
  and spaces its buffers as it finds best. Told to keep them 100 um apart, it
  made long branches of small steps, and its latest register ended 3.65 ns
  after the pad (the resampler's difference stage) against about 2.5 ns for
  most units. On its own spacing every unit ends within about 2.7 ns at the
  slow corner.
- Balancing. Each subtree that ends early is then delayed at the highest net
  where all of it is early and that carries a clock only while its gate is
  open, normally right behind the unit or group gate. Behind a gate that
  stays open in idle, that is below the group gates that stop. The delay
  cells go in front of the input of the tree buffer that drives that net, so
  the chain drives one pin and is made of delay cells alone. Where a gate
  drives the net itself, the chain ends in a buffer of the strength of the
  driver it replaces, and later rounds add delay cells in front of that
  buffer. The latest subtree sets the target (the loop's grid stage on the
  trial layouts). A chain that ended in a strong buffer, with another such
  buffer added in each round, spent several times the power of delay cells
  for the same delay, in every cycle that its subtree ran.
- Free-running registers. The reset and request synchronizers, the
  saturation flags and the run flag of ``core_clk`` are clocked in every cycle.
  They stand in a block beside the unit gates, so the root's own tree spans
  only the gates and them. The shared trunk of the gates that stay open in
  idle takes its share of the balancing delay on one chain, together with
  these registers, rather than one chain each.
- Test legs. The core clock reaches the test inputs of the tag and SPI clock
  muxes through a gate opened by ``test_mode``, which stands with the unit
  gates, so the 3 mm leg to the tag pad's corner is still in functional use.
  The tree builder balances the two legs against each other, so both cross
  the chip and the tag domain ends up to 0.5 ns after the core in shift mode,
  inside that mode's bound of 0.8 ns. A leg that ends early gets a delay
  chain before its mux input at the tree stage.
- ``tag_clk``. The capture register, the write pointer, the overflow count,
  the read-pointer synchronizers and both reset synchronizers of the tag
  domain (the domain's own and the FIFO write side's) stand in one cluster by
  the ``tag_clk`` pad, and the FIFO entries sit behind their own gates beside
  it. The data lines of the tag pads along the north edge run to the
  cluster, up to 1.8 mm, inside the port's setup budget. Left to the placer,
  the capture registers stood by their pads along the north edge, and the
  ungated tag tree spanned the edge.
  The balancing delay of the free-running cluster is the difference to the
  entry gates' subtrees, a few hundred picoseconds.
- Routing. The root's nets are routed with a non-default rule of double
  width and spacing. With the rule on every level, or on the upper half of
  the levels, the router took 15 to 17 subtree nets in the hub two to seven
  times round their pins, so the subtrees route without it. The clock nets
  are globally routed first, on their own, and the signal nets after them
  around their routes. Routed together, about ten clock nets that cross a
  macro row met the hub's traffic in the gaps between the macros and went
  round the row's end at two to three times their pins' span, which left
  their registers up to 0.45 ns late. After detailed routing each clock
  net's routed length is compared with the shortest rectilinear spanning
  tree of its pins, which is at most 1.5 times their Steiner length. A net
  routed more than 1.5 times that length and 50 um over it is listed as a
  detour, and the spread check on the extracted layout decides whether its
  sinks' arrival moved too far.
- Checks in the flow. The spread is measured after the tree, after
  detailed routing and after the ECO, at the slow and fast corners, and the
  flow stops where it is over the bound. It is not judged after global
  routing, because the estimate there reads up to 0.1 ns wide of the
  extraction per register. The ECO leaves every cell and net of the tree as
  it is. Its timing repair pads hold to 0.05 ns, against the tree stage's
  0.1 ns on placement estimates.

Hold across branches. A register behind a gate and one on a free-running
branch see the same balancing delay at each corner only to within the delay
cells' spread between corners, so hold between them is checked at the fast
corner with the tree built, in every mode, and repaired on the data path.
The same holds between registers behind the gates on the shared trunk and
registers behind the gates by the root, whose branches share only the root
buffer: the trunk's wire on one side and delay cells on the other drift
apart between corners.

On the layout of release 1.0 the tree builder was given a skew bound of
0.25 ns and balanced the whole tree at once. It placed the balancing delay
ahead of the unit gates (65 buffers on the ungated trunk), and the routed tree
spread 0.498 ns on ``core_clk`` and 0.421 ns on ``tag_clk`` at the slow corner,
over the bound.

Sizes
~~~~~

Bank rows. Three 512-word macros with their halos take 3 x 685.49 + 6 x 20 =
2,176.5 um, which sets the core width of 2,250 um with 60 um west of B0 and
33 um east of B2. Row C holds two of them, 1,451 um, in the 1,499.5 um east of
the corner. A row is 219.77 + 40 = 259.8 um high with its halos.

Core height. From the south, the reserved corner takes 574.56 um, row T with
its halos runs from 577.24 to 837.01 um, the channel is 337.5 um between halos
(340 um before rounding to rows), row U runs to 1,434.25 um, and the north
strip takes the remaining 289.4 um up to 1,723.68 um. East of the corner, row C
with its upper halo takes 239.8 um, 133.4 um of rows follow, and the pattern
macro with its halos takes the last 177 um below row T.

Channel height per G2_DEPTH entry. Each entry of depth costs 600 to 700 cells
(eight scanner slices of 8 mask and 6 lag bits with their pick and load logic,
plus one history entry), about 650 x 25 um2 = 16,250 um2, nearly all of it in
the hub. Over the 2,250 um channel that is 12 um of height per entry at 60%
local density, the most we allow in the hub. The channel holds about 15,500
cells at depth 16, and its density stays between 47% and 54% from depth 8 to
32:

.. list-table::
   :header-rows: 1

   * - G2_DEPTH
     - channel (um)
     - die height (um)
     - channel density (est.)
     - job size (updates)
   * - 8
     - 244
     - 2,274
     - 47%
     - 71
   * - 16
     - 340
     - 2,370
     - 51%
     - 135
   * - 24
     - 436
     - 2,466
     - 53%
     - 199
   * - 32
     - 532
     - 2,562
     - 54%
     - 263

The first synthesis measured about 560 cells an entry (run first_placement),
a little under the 600 to 700 assumed here. The channel height is fixed with
the outline at RTL freeze. In the first placement the front end filled the
north strip and took a third of the channel, and the scanners' registers
spilled through the row T gaps into the south strip, so at that size the front
end, not G2_DEPTH, decides the channel height. The placement script keeps the
340 um channel at the chosen depth of 8, where the table's rule alone would
give 244 um.

Utilization. The outline is fixed at RTL freeze so that the standard cells of
the routed layout, fill excluded, take 52% of the L less the macros, their
halos and the reserved corner. The width is set by the bank rows, so the
height takes up the difference.

- On the outline before the freeze (core 2,249.76 by 1,644.30 um) the L less
  macros, halos and corner left 1.680 mm2, and the routed layout of the
  freeze candidate's RTL held 0.956 mm2 of cells, 56.9% (run
  power_gating).
- 52% of the L must then be 0.956 / 0.52 = 1.838 mm2, 0.158 mm2 more.
- Each micron of core height adds the core width less the corner's third of
  it, 2,249.76 x 8 / 9 = 2,000 um2 (the corner grows by a third of the
  height step and the macros stay), so the core needs 79 um more height, 21
  rows of 3.78 um.
- The core becomes 2,249.76 by 1,723.68 um, the corner 749.92 by 574.56 um,
  and the die 2,970 by 2,450 um with 363.4 um above the core. Row T moves up
  with the corner, and the north strip gains the other 56.7 um.

On the frozen RTL's routed layout (run rtl_freeze) the cells take 0.966 mm2
of 1.841 mm2, 52.5%.

Throughput, drain time and lossless rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Pulses. The front end places one tag per cycle and the builder emits one word
  per cycle. With a laser period of 8.70 ns the chip then counts 8.695 / 8.70 =
  0.9994 pulses per cycle against the goal of 0.99.
- g2 peak. At 10 MHz with all eight channels hit on every pulse each scanner
  loads a job of 71 updates (at depth 8) every 11.5 cycles and retires one
  update per cycle. The banks thus retire 8 updates per cycle against the
  goal of 7.9. This holds at any depth, because each job is longer than the
  time between words.
- Lossless rate. A job holds at most 8 x G2_DEPTH + 7 updates and a scanner
  retires one per cycle from the cycle after its load. A job is loaded when its
  word leaves the occupancy builder, and a word leaves only when a tag of a
  later pulse is placed. A bank therefore never drops while the words that hold
  its channel leave the builder at least 8 x G2_DEPTH + 7 cycles apart. While
  syncs arrive, a word leaves at most one sync interval after its pulse, plus
  any time that the tag completing it waits in the converter, so hits of one
  channel at least 8 x G2_DEPTH + 7 cycles plus one sync interval apart never
  drop while no tags queue in the converter. At depth 8 with a 76 MHz laser
  (13.16 ns) and P = 4 that is 71 x 8.695 ns + 4 x 13.16 ns = 617 ns + 53 ns =
  670 ns, or one hit per 46.9 + 4 = 50.9 pulses (1,492 kHz). At P = 64 the sync
  interval is 842 ns and the bound 1.46 us (110.9 pulses, 685 kHz). The rate
  for random hits comes from the reference model and is quoted in *Galah-COR
  ports and registers*, section "Lossless rate and drop bias".
- Drain time. After STOP the drain takes at most the time to close intake, plus
  the front-end flush, plus one full job of 8 x G2_DEPTH + 7 cycles, plus the
  link and bank registers (8 cycles until the forwarding window is empty) and
  the 9 cycles in which ``regs`` sees all units idle and sets DRAINED. Intake
  closes at the next tag placed in a later pulse, within one sync interval
  while syncs arrive, and otherwise once 16,384 cycles (142.5 us) have passed
  since the last placed tag, which is at once for a STOP after a longer quiet
  spell. At depth 8 the drain takes at most one sync interval plus about 1 us
  while the laser runs, and at most 144 us after the tags stop.

Power
~~~~~

Power is estimated at the typical corner from the macros' Liberty energies:
36.0 pJ a read and 42.3 pJ a write on a 512-word bank, 26.0 and 33.4 pJ on the
pattern macro. Full load means all eight channels hit on 10% of pulses at
76 MHz and P = 4.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - workload
     - macros (mW)
     - cells (mW)
     - total (mW)
     - limit
   * - full load
     - 44.5 (est.)
     - 50 (est.)
     - 94.5 (est.)
     - reference
   * - idle
     - 1 (est.)
     - at most 15% of the full-load cells of the same layout
     -
     - cells at most 15% of full-load cells
   * - partial load
     - 10.3 (est.)
     - 20 (est.)
     - 30.3 (est.)
     - total at most 40% of full load, 37.8 mW

The macro figures follow from the update rates printed by
``python3 -m model --depth 8`` (seed 1). The reference model places the sync
that sets the period after a reset in the first pulse of its own grid, where
the chip counts it as late (section "Resampler and occupancy builder"). That
is one sync after each reset, and the rates below come from long runs in
which it is one sync of thousands. At full load the banks retire 4.52 updates
per cycle, 4.52 x 115 MHz x 78.3 pJ = 40.7 mW, and the pattern macro
takes 0.558 updates per cycle (words and bin-0 steps), 3.8 mW. At partial load
the figures are 0.888 and 0.334 updates per cycle, 8.0 and 2.3 mW. At depth 16
the banks would retire 6.41 updates per cycle and take 57.7 mW. The cell
figures are the plan's, made for 32,000 cells, and the power analysis of the
placed design replaces them.

Counting each empty pulse in bin 0 would have kept the pattern bank and its
word link busy at 76 M updates a second in idle. The deferred runs leave one
bin-0 update for 255 empty pulses instead. What else runs in idle is listed in
section "Clock gating", and the measured split by unit is in the run records.
We hold idle to the stricter
reading of its limit, 15% of the full-load standard-cell power rather than of
the total.

Measured on the layout of release 1.5 (run ``release_1_5``) at the typical
corner, full load takes 40.2 mW (standard cells 28.2), idle 3.84 mW with
3.80 mW in standard cells, which is 13.5% of full load, and partial load
11.9 mW, whose core power is 29.4% of full load. Release 1.4 gave 14.3% and
30.0%, release 1.3 14.4% and 30.0%, release 1.2 14.5% and 30.2%, release 1.1
19.0% and 32.4%, release 1.0 22.9% and 34.9%.

The test modes are measured on the same layout with each netlist
simulation's activity. Scan shift at 25 MHz takes 36.2 mW, 90.0% of full
load, of which 7.8 mW drive the scan output pads' 10 pF. Memory BIST at
115 MHz takes 21.7 mW, 54.0%. Neither sets a limit of its own, but the
static drop at 1.25 times the larger, shift, is held to the same 1.6% as
full load, and reads 0.18%.

Static IR drop
~~~~~~~~~~~~~~

Static drop is linear in current, so 2% of 1.2 V at 1.25 times full-load power
is 1.6% at full load, 19.2 mV on each rail. The chip is flat, and the whole
budget belongs to its one level. At the estimated 94.5 mW each rail carries
about 79 mA, 16 mA a pad, spread over the 3.29 mm2 of the L at about 24 mA/mm2
(est.).

- Mesh. One 6 um TopMetal1 strap per net every 75.6 um gives a sheet of
  0.021 x 75.6 / 6 = 0.26 ohm per square for each net. Across the 1,100 um top
  band fed from both long sides, j R a^2 / 2 with a = 550 um gives 1.0 mV.
- Spreading from the pads. The west third of the L draws about 26 mA through
  the north supply pair in the west half. Spreading from a pad over about
  1 mm of a sheet near 0.2 ohm per square (both top layers) costs about
  (0.2 / pi) ln(100) x 26 mA = 7.7 mV.
- Rails and vias. A Metal1 rail fed every 75.6 um drops well under 0.1 mV,
  and the via stacks down to it and the Metal5 straps over the macros take
  about 1 mV.

That is about 10 mV of the 19.2 mV (est.). The sign-off map replaces these
figures.

Test
----

Scan shift runs at 25 MHz on ``scan_clk`` through four balanced chains from
``scan_in[3:0]`` to ``scan_out[3:0]``. The flops are swapped for scan flops
after the floorplan and stitched after a first global placement. Each
``scan_out`` pad is driven by a hold cell (an AND with ``test_mode``), which
keeps it low outside test mode, and the chain's last flop is stitched onto the
hold cell's data input. The stitch walks the flops in 100 um
vertical strips from west to east and puts the SPI and tag domain flops first,
so only the first chain changes clock domain, twice. All three domains shift on
the one scan clock. Each chain holds a quarter of the flops, and one load takes
as many 40 ns cycles as the longest chain has flops.

Memory BIST takes 20 operations per word: 512 x 20 = 10,240 cycles for the
march, and 20 cycles to open, enter, flush, leave and settle, about
10,260 cycles (89.2 us) in all. At least 85% of the flops sit behind clock
gates, by unit, bank and register group, and each macro is clocked only in
cycles that access it.

Values set at first synthesis and RTL freeze
--------------------------------------------

These entries are filled in from the runs that produce them. Entries still
marked open have no run yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - value
     - run
   * - logic cells after synthesis, G2_DEPTH = 16 (pads and macros out)
     - 43,794, of which 9,138 registers
     - first_placement
   * - logic cells per unit at first synthesis
     - open (front end about 19,700: loop 8,600, resampler 6,400, occupancy
       3,000, tag receiver 1,600)
     - first_placement
   * - placed cells, G2_DEPTH = 16
     - 53,865, of which 9,137 flops
     - first_placement
   * - cells per G2_DEPTH entry
     - about 560
     - first_placement
   * - chosen G2_DEPTH
     - 8
     - first_placement (depth note)
   * - logic cells after synthesis at the chosen depth (pads and macros out)
     - 40,482, of which 8,404 registers
     - rtl_freeze
   * - placed cells and longest scan chain at the chosen depth
     - 53,452 on the routed layout (tree, repair and hold buffers
       included), chains of 2,094 flops
     - rtl_freeze
   * - RTL-freeze commit
     - eb75361, the last change to ``rtl/``
     - rtl_freeze
   * - die and core
     - die 2,970 by 2,450 um (7,276,500 um2), core 2,249.76 by 1,723.68 um
     - rtl_freeze, derived under "Utilization"
