Galah-COR design review
=======================

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding is a failing case worked through the
plan, and each was fixed in the plan before the RTL was written. A second
review of the fixed plan found the five cases in the second table, which were
fixed in the unit interfaces before the units were written.

Severity is high where data is lost or a target is missed in a setting that the
requirements allow, and medium where the chip stays correct but a limit or a
host procedure breaks.

The last column names the check that covers each case. A bench run marked
"written" exists in the top-level testbench (run with ``+test=NAME``), one
marked "planned" does not exist yet, and an assertion is part of the RTL and
fires in every run. A flow run marked "recorded" has its record in the run
table. Bench results are recorded there too, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A sync 10 ps early moves the grid back, and a detector tag 5 ps later in
       the same pulse then has a small negative offset from the new origin.
       Taken unsigned, the offset wraps and places the tag many pulses ahead,
       the builder completes all those pulses at once, and every tag of the
       next intervals is late. At full load this hits the sync pulse several
       thousand times a second.
     - high
     - Every tag, sync tags included, is placed by its own time on a signed
       offset from the current grid. A sync completes only the pulses before
       its own.
     - ``placement``, written: syncs early and late with tags beside them, and
       phase gates, two of them wrapped, against the scoreboard's exact pattern
       and g2 counts.
   * - DR-2
     - ``rst_n`` rises while ``spi_sck`` is stopped. A two-flop release on the
       frame logic needs two edges of the next frame, so its first two command
       bits are lost and the frame decodes shifted, possibly as a write to
       CONTROL. At ``spi_cs_n`` high no edge follows, and the frame stays
       selected with MISO driving. Status sampled only inside frames is a frame
       old.
     - high
     - Frame logic and MISO enable reset asynchronously on ``rst_n`` low or
       ``spi_cs_n`` high, with no release synchronizer, and the recovery of
       ``spi_cs_n`` is timed in its 18 ns budget. The status byte starts with
       three constant bits, and the live bits pass synchronizers clocked by
       the frame's first edges.
     - ``spi``, written: the first frame 5 ns after ``rst_n`` rises, frames cut in the
       command, address and word, and the status byte right after a core reset.
       ``resets``, written: ``rst_n`` in mid-traffic with a frame in flight,
       then a frame at once.
   * - DR-3
     - The host's first access writes CORE_RESET. The reset clears the core's
       last-seen request and acknowledge, the held request toggle then looks
       new, and the core resets itself again without end. After an even
       number of accesses the next access is lost instead.
     - high
     - The core half of the handshake resets on ``rst_n`` only. A soft reset
       starts with the acknowledge of its own write. Requests that meet the
       core in reset are answered at once (write ignored, read 0) and set
       REQ_IN_RESET.
     - ``spi``, written: a core reset with reads inside it and after it.
       ``resets``, written: reads swept across the end of a core reset,
       ``rst_n`` swept across the cycles of a write and its acknowledge and of
       a read and its answer. Assertions in ``regs`` on the handshake order and
       on the soft reset starting after its acknowledge.
   * - DR-4
     - STOP under g2_peak load, then an immediate bank read. The scanners
       still hold up to 134 updates each and the FIFO, divider and builder
       more, so the read can meet a write of the same word at one edge, which
       the macro leaves undefined. Cutting the updates instead breaks retired
       plus dropped equals generated, and the last open pulse is never
       emitted.
     - medium
     - Stop is a drain: intake closes at a pulse boundary, the open word and
       empty run are flushed, the scanners finish, links and banks empty, and
       only then is DRAINED set. Readout and clear are refused until then.
       The drain time is bounded in the specification.
     - ``g2_peak``, written: STOP under load, an immediate read that must be
       refused or exact, and retired plus dropped against the pairs generated.
       ``drain``, written: overload on two channels and every pulse of a burst
       counted. Assertion in ``regs`` that no host read or clear reaches a bank
       while acquiring or draining.
   * - DR-5
     - At 76 MHz, P = 4 and full load, a sync could not leave the FIFO until
       the previous correction landed six cycles later. Each 6.05-cycle sync
       interval then cost max(6, N + 1) reads, N ~ Binomial(32, 0.1), 6.15 on
       average, so the FIFO filled after about 12 us and about 2% of tags were
       lost.
     - high
     - No stall. A sync that arrives with a correction in flight takes its
       error against the prediction with that correction included, and the
       loop latency stays at most six cycles. FIFO high-water mark and
       overflow counter.
     - ``load_full``, written: P = 4 at 76 MHz with OVERFLOW_TAGS read back.
       The latency assertion in ``dpll``.
   * - DR-6
     - BIST_EN changes in a cycle whose macro clock is gated off, so the first
       BIST write, or the first access after BIST, lands on the same edge as
       the change, which the datasheet forbids. A lost w0 fails a good macro.
       Both modes fixed BIST_EN by case analysis, and nothing timed it.
     - high
     - The collar keeps both port clocks running with every enable low around
       each change of BIST_EN. BIST_EN is a register timed in every mode, and
       the modes differ by case analysis on the BIST run flag.
     - ``bist``, written: good macros, planted faults and CLEAR afterwards, and
       the netlist BIST bench, written, with a clean run and a planted fault
       over SPI on the chip netlist. Assertion in ``count_bank`` on the macro
       pins around every change of BIST_EN. Sign-off timing of BIST_EN in
       ``func`` and ``bist``, planned.
   * - DR-7
     - One sync is lost (converter dead time). The next sync is compared with
       the prediction for the lost one, an error of a whole interval
       (52.6 ns at 76 MHz and P = 4), which steps phase and period, unlocks
       the loop and takes about 20 intervals to relock, with tags on a wrong
       grid meanwhile.
     - high
     - The error is reduced modulo P x T into [-P x T/2, P x T/2), the pulse
       index advances by the whole intervals passed, and missed syncs are
       counted.
     - ``lock``, written: a drifting laser with one lost sync, then four in a
       row, from a locked stream, where lock must hold and counts stay exact.
   * - DR-8
     - In idle, counting every empty pulse in bin 0 runs the pattern bank and
       its word link at 76 M updates a second, as at full load. With the loop,
       FIFO and counters about 17% of the cells keep running against a 15%
       limit. Full-load macro power is 62 mW at 6.4 updates per cycle, not
       75 mW.
     - high
     - Runs of empty pulses become one bin-0 update of +n. The count bank takes
       an increment value, and the power budget is rebased to 112 mW at full
       load and 45 mW for partial load (at depth 16, rebased again in the
       specification for the chosen depth of 8).
     - The three runs are written and so is the check of the idle and partial
       ratios. Their power on the final netlist is planned.
   * - DR-9
     - The sizing rule said 400 cells per entry of G2_DEPTH, but the scanner
       slices and history entry cost 600 to 700, all in the fixed 340 um hub
       channel. Depth 24 fills it to about 70% and depth 32 to about 86%,
       while the chip averages 52%.
     - medium
     - 600 to 700 cells per entry. The channel height follows G2_DEPTH at
       about 12 um an entry and is fixed with the outline at RTL freeze.
     - Run first_placement, recorded: cell counts at first synthesis (about 560
       cells an entry, but a front end of 19,700 cells against 7,500) and the
       placed density map at depth 16, which showed the front end deciding the
       channel. G2_DEPTH was then set to 8. The density map at depth 8 is
       planned.

Two minor points were corrected in the plan without an entry: the die width is
set by the bank rows and not by the north pads, and the idle statement names
what keeps running (tag capture, FIFO, loop, one bin-0 update per sync interval
and the clock root).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The DR-8 fix flushed each empty run as its own update just before the
       next non-empty word. Near the pulse peak, where a word comes almost
       every cycle, a word after an empty run needs two pattern-bank updates
       in one cycle, so the builder must stall below one pulse per cycle or
       lose a count. A run longer than 255 pulses did not fit the increment
       either.
     - high
     - Empty pulses accumulate in a pending count that drains into bin 0 in
       steps of up to 255, only in cycles without a word. A word never waits.
     - ``pulse_peak``, written: PULSES per cycle and every tag accounted for.
       ``load_idle``, written: bin 0 against PULSES. ``drain``, written: more
       than 255 empty pulses between two words.
   * - 2
     - The request toggle and the held command, address and data were reset
       with the frame at ``spi_cs_n`` high. A write whose last bit comes on the
       last edge is followed by ``spi_cs_n`` high within a few ns, before the
       core has synchronized the toggle. The core then takes a cleared address
       and data, or sees the toggle fall back as a second request.
     - high
     - The request toggle and the held fields reset on ``rst_n`` only. The
       frame ending never changes a request that the core has not taken.
     - ``spi``, written: ``spi_cs_n`` raised half a clock after the last edge
       of a START write and of a register write, which must land exactly once.
       Assertion in ``spi_slave`` that held fields stay stable while a request
       is pending.
   * - 3
     - STOP closes intake at the next pulse boundary, which only a later tag
       shows. If the laser or converter has stopped, no boundary comes,
       DRAINED never sets, and readout stays refused until a reset, which
       also clears the counters.
     - medium
     - Intake also closes after 16,384 core cycles without a placed tag, and
       at once when no pulse is open.
     - ``drain``, written: STOP with the laser already off, DRAINED within the
       bound.
   * - 4
     - The DR-5 fix needs each sync to see the correction of the one before,
       but a loop whose error, filter and state update span several cycles
       cannot give that. After a backlog in the FIFO two syncs leave it five
       cycles apart at P = 4 and 76 MHz, and the second takes its error
       against a stale prediction. The correction is then applied twice and
       the loop gain doubles for that step, outside its stability analysis.
     - high
     - The divider and the candidate errors are computed in stages that hold
       no loop state. The recurrence (add the residual, pick the candidate,
       both gains, new state) closes in one cycle, and the latency is five
       cycles.
     - ``lock``, written: a burst that queues six or more syncs back to back in
       the converter, loop state against the scoreboard. The latency assertion
       in ``dpll``.
   * - 5
     - ``rst_n`` is pulsed in the middle of a frame while ``spi_cs_n`` stays
       low. The frame logic resets and restarts at once, so the rest of the
       frame is decoded from a wrong bit position, where data bits can read as
       a write command, address and data, possibly to CONTROL.
     - high
     - A frame-armed flag is set by the fall of ``spi_cs_n`` while ``rst_n`` is
       high and cleared by ``rst_n``. The frame logic is held in reset while it
       is clear. The rest of a cut frame is then ignored and MISO stays low,
       while a frame whose select falls at least 5 ns after
       ``rst_n`` rises is taken.
     - ``resets``, written: ``rst_n`` at its shortest in mid-traffic with a
       frame in flight, and inside a core reset, then a frame at once.

Review of the clock gating
--------------------------

The unit gates were moved from "open while an acquisition is armed" to "open
only for work in flight", with separate gates for the loop, resampler,
occupancy builder, history and each scanner (specification, section "Clock
gating"). One reviewer who had only the requirements and the changed
specification worked cases through it. The idle estimate in GR-3 is the
reviewer's arithmetic, and the power runs of the routed layout replace it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - The laser stops, the no-tag timeout expires, and every term of the
       occupancy enable is false. A STOP written later is never seen by the
       stopped builder, DRAINED never sets and the acquisition is lost. START
       and a PRESCALE write meet the same closed gates.
     - high
     - The start and stop pulses and their alignment registers are terms of
       the occupancy enable, and a prescale or gain that differs from the
       loop's value is a term of the loop enable.
     - ``drain``: STOP with the laser off for longer than the timeout, then
       DRAINED within the bound.
   * - GR-2
     - A split counter whose upper bits take only a carry keeps them through
       a clear, so a short acquisition after a long one reads the old upper
       bits. The no-tag timeout's upper bits would never restart.
     - medium
     - The upper bits' gate also opens on a clear and on a restart, and the
       counters' unit gate opens on START.
     - ``drain``: ACQ_CYCLES of a second, shorter acquisition.
   * - GR-3
     - In idle at P = 4 the resampler, the loop and the occupancy builder
       each handle a sync about every six cycles, so their gates are open most
       of the time, and the reviewer estimated idle at about 19% of full
       load.
     - high
     - No change to the plan at review. Idle is measured on the routed
       layout, by unit and kind of cell. After the first measurement (24.1%)
       the bin-0 runs wait for a whole step of 255 pulses during an
       acquisition, which stops the pattern bank's per-sync updates; this
       step was not put through a review of its own.
     - ``make power-ratios`` and ``make power-breakdown`` on the routed
       layout.
   * - GR-4
     - The idle list contradicted the counters and occupancy rows, and left
       out the resampler.
     - low
     - The specification gives one idle list with what runs at P = 4.
     - Text.
   * - GR-5
     - A memory tail of seven cycles after every access would clock the
       pattern macro in every idle cycle, and the shared port A and read-data
       gate clocks the macro once after each read.
     - low
     - The tail follows only clears and BIST runs. The clock edge after a read
       is kept and specified, since it captures the read data.
     - ``load_idle`` power run: pattern macro enables against bin-0 updates.
   * - GR-6
     - BIST_EN must change with both port clocks running and enables low.
     - medium
     - No change: the collar already holds the port clocks on around each
       BIST_EN change (DR-6), and BIST's unit gates open from BIST start.
     - ``bist`` with the assertion of DR-6.
   * - GR-7
     - The receiver stops during BIST, so tags overflow and the loop unlocks.
     - low
     - No change: *Galah-COR ports and registers* specifies this, and the
       host waits for LOCK after a run.
     - ``bist``: OVERFLOW_TAGS after a run.
   * - GR-8
     - A stage gated by its own valid bit would never load, and a bank whose
       enable left out the two-write window would never drain.
     - low
     - Each group's gate takes the valid bit of the stage that loads it, and
       the bank's enable includes the window.
     - Every bench run (first tag after reset with the gates closed),
       ``drain``.

Review of the sync path
-----------------------

For release 1.1 the sync path changed: a sync that the loop takes as a
correction one interval on passes the resampler as a narrow marker, and the
tag receiver's read side clocks only while the FIFO holds entries
(specification, sections "Tag receiver", "Resampler and occupancy builder" and
"Clock gating"). One reviewer with only the requirements and the changed
specification worked cases through it before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The output register is gated with the read pointer, so after the FIFO
       empties its valid bit holds and one sync is read six times.
     - high
     - The valid bit clocks in every cycle. Only the read pointer, the output
       data and the status group are gated.
     - Every bench run (each sync reaches the loop once, exact rows); the
       receiver bench ``receiver_tb``.
   * - F2
     - Entry storage gated by a core-side condition misses a write into an
       empty FIFO.
     - high
     - The entries stay on the tag clock, each behind its own gate opened by
       the write pointer.
     - Every bench run (first tag after idle); ``make gating-fraction``.
   * - F3
     - A marker that leaves as soon as no tag is ahead of it overtakes a sync
       still in the divider after a lost sync, which is then counted late.
     - medium
     - Markers leave only from the last slot, at the divider's fixed latency.
     - Assertion ``marker_exact`` in the resampler; ``placement`` and
       ``load_full`` exact rows (g2 full load 4.2775, as before).
   * - F4
     - An early marker moves the stop and start cuts by up to nine cycles, so
       the counts of an acquisition change.
     - low
     - As F3.
     - ``drain`` and ``load_full`` exact rows.
   * - F5
     - A sync behind another whose period correction is not yet written forms
       its candidates with the old period, so its marker lands a pulse off.
     - medium
     - Such a sync goes through the divider.
     - Assertion ``marker_exact``; ``placement`` (syncs alone, lost syncs).
   * - F6
     - The range test of the error in the loop's stage lengthens the loop
       stage past the cycle.
     - low
     - The test sits in the stage after the loop.
     - Sign-off slack at the slow corner.
   * - F7
     - The clock-gating text still said that the read side runs every cycle.
     - low
     - Text updated with the change.
     - Text.

Review of the clock tree and the receiver's gating
--------------------------------------------------

The tree was changed to a short trunk with the balancing delay behind the
gates, and the receiver's read side to the gating above (specification,
section "Clock tree"). One reviewer with only the requirements and the changed
specification worked cases through both: the first tag into an empty FIFO, a
soft tag reset, BIST entry and exit, scan shift through the new gates, hold at
the fast corner across gated and free branches, and the idle power argument.
The figures marked (est.) are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - BIST starts in the cycle in which the output register loads a sync, so
       the closed receiver gate holds its valid bit for the whole run and the
       loop could take the sync in every cycle.
     - medium
     - No fault. The front end's gates after the receiver's open only while
       the receiver's is open (P2), so the held sync waits through the run.
       No RTL change was needed.
     - Extra bench ``bist_sync_tb`` at both levels (``+first_ns=-8`` and
       ``+first_ns=-4``). It starts BIST over SPI with the write swept across
       one core cycle, one trial in the cycle in which the output register
       loads the sync, and checks at the pins that the loop takes that sync
       exactly once (PHASE_ERROR, PERIOD, MISSED_SYNCS, lock). Passes on the
       RTL of release 1.3 and of revision 2. Failed on copies with the loop
       gate not held by the receiver's gate and with the receiver's valid bit
       on the free-running clock.
   * - R2
     - In shift mode the test inputs of the tag and SPI clock muxes hang on
       the core tree early, so their domains end about 1 ns before the core
       registers (est.), over the 800 ps bound.
     - medium
     - The legs hang on a gate opened by ``test_mode`` beside the unit gates.
       The tree builder builds them, and a delay chain before a mux input
       makes up a leg that ends early. The builder balances the two legs
       against each other, so the tag domain ends up to 0.5 ns after the
       core instead.
     - ``make clock-skew`` in shift mode at each corner: 0.976 ns (slow) on
       the first 1.1 layout, whose ECO moved the core registers later and
       whose tag leg had been moved to an early tap; 0.691 ns on release 1.1
       (``runs/release_1_1``).
   * - R3
     - With scan_en opening the gate shared by port A's clock and the read
       data register, the macros could see clock edges during shift.
     - medium
     - No fault. Release 1.3's final netlist shows no rising edge at any of
       the 36 clock pins of the nine SRAMs in 6,416 scan clocks.
     - Scan shift simulation on the final netlist (``make checks-sim``),
       which counts rising edges at every macro clock pin while ``scan_en``
       is high and fails on any. A planted case with bank 2's port B clock
       gate forced open fails with 6,416 edges.
   * - R4
     - A chain of delay cells balanced at the slow corner ends early at the
       fast corner, since delay cells and buffers scale differently.
     - medium
     - The chains end in a buffer of the driver's strength, and the spread is
       measured at both corners after the tree, the route and the ECO.
     - Flow spread checks; ``make clock-skew`` at every corner.
   * - R5
     - A detour test against the pins' half-perimeter stops the flow on a
       large leaf net that has no detour.
     - medium
     - The routed length is held to 1.5 times the pins' shortest spanning tree
       plus 50 um, which bounds the Steiner length.
     - The test run on the routed database of release 1.0 flags the 2,399 um
       hub leaf net among 8.
   * - R6
     - The status group (high-water mark, invalid count, overflow sum) could
       lose a count once the read gate closes.
     - medium
     - The status group has its own gate, open while a read, a fill level or
       an overflow step has yet to settle.
     - ``receiver_tb`` (high-water mark and invalid count across START with
       the FIFO empty). Two terms of the status gate survive their removal in
       the bench and are listed as a weakness.
   * - R7
     - No row of the gating table covers the register file.
     - medium
     - The table lists the register file's group gates and their enables.
     - Text; ``load_idle`` power by unit.
   * - R8
     - The gates that stay open in idle carry balancing delay that runs in
       every cycle.
     - low
     - Those gates take their share on one chain ahead of them with the
       free-running registers.
     - ``load_idle`` power by unit and the tree report.
   * - R9
     - The entries' write was called an enable in one place and a gate in
       another, and the cluster list left out the write side's reset
       synchronizer and the overflow count.
     - low
     - Text corrected.
     - Text.
   * - R10
     - The power table gave the idle limit as 7.5 mW, from the plan's estimate.
     - low
     - The limit is 15% of the full-load cells of the same layout.
     - ``make power-ratios``.
   * - R11
     - Some floorplan figures of the specification are stale against the
       frozen die.
     - low
     - Recomputed from the frozen die and the pad and macro scripts: east
       and west pad rows of 1,810 um, the corner's stretches ending at
       y = 937 um, pitches of 205.7, 91.8 and 120.7 um, and the macro table
       at the placed positions (rows T and U at 597.24 and 1,194.48 um). The
       363.4 um above the core was already right (2,450 - 2,086.56).
     - Text, read against the pads and macros in the DEF of release 1.2.

Review of the place and timeout gates and the shared trunk
----------------------------------------------------------

For the idle limit, the resampler's marker line, pulse queue and output
registers moved to a unit gate of their own (place), the occupancy builder's
no-tag timeout count to another (timeout), and the gates that stay open in
idle to their loads on one trunk from the root (specification, sections
"Clock gating" and "Clock tree"). One reviewer with only the requirements and
the changed specification worked 17 cases through them. Fourteen hold, among
them the first marker after a reset, a marker and a detector tag in adjacent
cycles, a sync through the divider followed by a marker, START and STOP with
markers in flight, BIST exit with held beats, scan shift through the new
gates, the timeout across START, a soft core reset, a long quiet spell and a
STOP after it, hold between moved and root branches, and the tag cluster. The
three faults:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The timeout gate was written to open "during an acquisition", which
       ends when STOP is taken. A STOP 5,000 cycles after the last tag, with
       no later tag, would freeze the count, never close intake and never
       set DRAINED. The occupancy gate had no entry for the cycle in which
       the count reaches the timeout.
     - high
     - The gate opens while intake is open, from START until intake closes
       after a STOP, as the count did behind the occupancy gate before. The
       occupancy gate stays open while intake is closing after a stop. Text
       and RTL agree on this.
     - Bench runs with a STOP after a quiet input (``drain``); the mutant
       run on the new RTL.
   * - P2
     - BIST starts while the receiver's output register holds a sync, so the
       valid bit stays set through the run and the loop could take the sync
       in every cycle (the case of R1).
     - low
     - The front end's gates after the receiver's open only while the
       receiver's is open, so the held sync waits through the run. Stated in
       the specification.
     - Extra bench ``bist_sync_tb`` (as R1).
   * - P3
     - The "Clock tree" section still named the resampler and occupancy gates
       as open in idle and put every unit gate by the root, and the shared
       chain with the root block would leave the moved gates a trunk's delay
       apart from it.
     - medium
     - Section rewritten for the five gates on the shared trunk. The root
       block and the trunk are balanced as any other early subtree, and hold
       across moved and root branches is checked at the fast corner.
     - Flow spread checks; ``make clock-skew`` at every corner.

Review of revision 2 (release 1.4)
----------------------------------

Revision 2 adds G2_DROPPED, bit 9 of IRQ_FLAGS and IRQ_ENABLE, which is set
in every cycle in which a bank drops an update, and its ID reads 0x4741_4C02
(specification, sections "g2 engine" and "Interrupts"). One reviewer with the requirements and the changed
specification worked these cases, and read the revised RTL for the cycle
timing of the event. Twelve cases hold and five are faults, of which E9 was
already in release 1.3. Figures marked (est.) are the reviewer's, from the
release 1.3 record and the slow-corner Liberty. The drop flag check in the
last column is a check of the revised bench. After every acquisition whose
counters the bench reads (every lossless run and the load, peak and overload
acquisitions), G2_DROPPED must be set exactly when DROPPED0 to DROPPED7 have
counted a drop since the flag was last cleared. It failed on RTL copies in
which the flag is never set and in which every job sets it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - All eight scanners cut a job in one cycle (a word with every channel
       set, twice, 10 cycles apart).
     - none
     - Each scanner adds its own rest to its DROPPEDn, and ``regs`` ORs the
       eight events into bit 9.
     - Model test of drops in several banks in one cycle. The drop flag
       check.
   * - E2
     - A clearing write of bit 9 lands in the cycle of a drop.
     - none
     - The next flags are the flags without the written bits, ORed with the
       events, so bit 9 stays set.
     - Model test of a drop in the cycle of the write. ``g2_peak``: twelve
       clearing writes under sustained drops must keep ``irq`` high through
       at least one (statistical, since drops come in about two cycles of
       three), and a write after the drops clears the flag. Failed on a copy
       in which the write wins.
   * - E3
     - A bank drops while its DROPPEDn stands at 2^32 - 1.
     - none
     - The event is ``job_fresh && drop_count != 0`` and does not read the
       counter, which holds at 2^32 - 1.
     - Model test of a drop at a saturated count, and the RTL structure. No
       bench run can reach 2^32 drops, so the RTL is never run in this case.
   * - E4
     - STOP under overload, with a word flushed in the drain cutting a job.
     - none
     - DRAINED needs every unit idle for 8 cycles, so the last drop comes at
       least 9 cycles before it and bit 9 is set before bit 2.
     - The drop flag check after the ``g2_peak`` and ``drain`` overload
       acquisitions, which stop under drops. No run reads bit 9 at the first
       DRAINED.
   * - E5
     - A drop in the first cycle after ``rst_n`` or a soft core reset ends.
     - none
     - The scanners' job state resets with the core, and a drop needs two
       words on one bank, at least about 25 cycles later.
     - ``g2_peak``: IRQ_FLAGS reads 0 after ``rst_n``, and bit 9 reads 0 after
       a soft core reset under drops. The drop flag check in every lossless
       run, each of which starts with ``rst_n``.
   * - E6
     - A drop in the first cycle after a soft tag reset ends.
     - none
     - The core keeps running, and words in flight and their jobs finish
       within about 88 cycles of the 256-cycle reset, so no job is left to
       cut. The flag keeps its value.
     - Not covered by a run. The ``resets`` run takes its tag reset in
       lossless traffic and does not check bit 9 after it.
   * - E7
     - Soft core reset with bit 9 set and enabled, and ``irq`` high.
     - none
     - The flag, its enable, ``irq`` and the scanners' jobs clear on the core
       reset. Only REQ_IN_RESET outlasts it.
     - ``g2_peak``: a soft core reset during drops with bit 9 set and enabled,
       then bit 9 reads 0 and ``irq`` stays low once bit 9 is enabled again.
       Model test of the core reset. Failed on a copy in which the reset
       left bit 9 set.
   * - E8
     - The two new flops (bit 9 of the flags and of the enables) join chains
       of 2,126 to 2,127 flops. Stitched by strip, both would go to one
       chain, which would then have 2,128 or 2,129.
     - none
     - The ECO puts them in chains 2 and 3, which had 2,126, so all four
       chains have 2,127.
     - Scan shift simulation on the ECO netlist (``make checks-sim`` on the
       release 1.4 layout).
   * - E9
     - The integration notes gave 2,094 flops a chain. A tester that shifts
       2,094 cycles on release 1.3 loses 32 to 33 bits of every chain.
     - medium
     - The integration notes give 2,127, 2,127, 2,126 and 2,126 for release
       1.3 and 2,127 for each chain of release 1.4.
     - Scan shift simulation on both final netlists, whose lengths the table
       quotes.
   * - E10
     - Bit 9 behind the register file's group gates.
     - none
     - The status gate opens whenever the flags or ``irq`` would change, and
       the configuration gate on an IRQ_ENABLE write and in core reset.
     - ``g2_peak``: ``irq`` follows bit 9 only through IRQ_ENABLE bit 9, with
       the flag set, cleared and set again. Failed on a copy in which ``irq``
       ignored enable bit 9.
   * - E11
     - Drop events reach the status gate's enable from eight scanners in the
       hub, about 1.5 mm away (est.), in one cycle. Unbuffered, the net comes
       near the 0.30 pF limit of an x1 output.
     - none (est.)
     - None in the plan. Release 1.3 already meets timing on a longer path
       over the same distance to that enable.
     - Sign-off timing, slew and capacitance on the release 1.4 layout. Its
       record gives the status gate enable.
   * - E12
     - The worst 1.3 path (``access_address[0]`` to ``access_result[4]``,
       +0.096 ns at slow) passes an a21oi_2 that drives 297 fF. About 16 fF
       more on that net (est.) would use up the slack.
     - none (est.)
     - Bit 9's cone (47 inputs) is smaller than bit 4's (57). The ECO's repair
       buffers every read multiplexer net that keeps a slew of 0.9 ns or more
       at the slow corner.
     - Sign-off timing on the release 1.4 layout. Its record gives
       ``access_result[9]``.
   * - E13
     - The new ID changes the cones of ``access_result[0]`` and ``[1]`` as well
       as ``[9]``. On the project's extraction ``access_result[1]`` was the
       worst 1.3 endpoint (+0.534 ns), which a check of ``access_result[4]``
       alone misses.
     - low
     - The release 1.4 record gives every endpoint whose cone changed:
       ``access_result[0]``, ``[1]`` and ``[9]``, ``flags[9]``,
       ``irq_enable[9]``, ``irq`` and the status gate enable.
     - Sign-off timing on the release 1.4 layout.
   * - E14
     - ``irq`` with bit 9 added to its OR.
     - none
     - ``irq`` is still a register with no logic after it, and the frozen
       placement keeps the flop where it was. Only its D cone changes.
     - Sign-off timing and port budget on the release 1.4 layout, and its
       frozen check of placement.
   * - E15
     - The locked bench's ``spi`` run writes IRQ_ENABLE = 0xFFFF_FFFF and
       expects 0x1FF. Revision 2 reads 0x3FF, so the run fails, and not every
       run keeps its exact rows but for the ID.
     - low
     - The ECO's bench patch expects 0x3FF, and checks ID against the
       specification's 0x4741_4C02 rather than the RTL package's constant.
       Release 1.3's locked bench is unchanged.
     - ``spi`` run on revision 2 and on release 1.3. Failed on copies with
       IRQ_ENABLE 9 bits wide and with ID left at 0x4741_4C01.
   * - E16
     - A revision 1 driver writes IRQ_ENABLE = 0xFFFF_FFFF and clears flags
       with 0x1FF. On revision 2 under full load the first drop raises
       ``irq``, which then stays high.
     - medium
     - The section "Revisions" of *Galah-COR integration notes* says that a
       driver writes 0 to the IRQ_ENABLE bits that its revision does not
       list, and sets bit 9 only after it has read ID 0x4741_4C02.
     - Text. Not covered by a run.
   * - E17
     - An acquisition with drops leaves bit 9 set, since START keeps it. A
       host that enables bit 9 for a second run without drops gets ``irq`` at
       once.
     - low
     - The same section has the host clear G2_DROPPED before START. Every drop
       of the first run comes before its DRAINED (E4).
     - Text. Not covered by a run. No bench run or model test has the two
       acquisitions.

Review of the supply feeds and the spare cells (release 1.5)
------------------------------------------------------------

Release 1.5 redraws the pad feeds as parallel straps within the kit's
top-metal slit width and adds 624 spare cells in 16 clusters (specification,
sections "Pad feeds" and "Spare cells"). One reviewer with the requirements
and the changed specification worked these cases on trial builds of release
1.5 through global routing, and took currents from the sign-off command's
drop analysis of release 1.4 (33.5 mA a rail at 40.3 mW). Figures marked
(est.) are the reviewer's. Seven cases are faults, and twelve hold.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Each spare tie cell and its net had the same name, so the placed
       netlist was not legal Verilog. Yosys and Icarus refused it, and the
       sign-off bench reads the final netlist in Verilator.
     - high
     - The tie nets are named ``spare_CLUSTER_zero_N``.
     - ``make netlist-lint`` in CI reads the placed netlist as Verilog, and
       fails on a copy with a wire named after an instance.
   * - F2
     - Spare cells belonged to no placement region, so a cluster sited in a
       bank's band was moved out of it by legalization, by 71 to 100 um (up to
       364 um with a trial hub region).
     - medium
     - A cluster whose site lies in a region joins that region's group.
     - The placement log names each cluster's region. Not covered by a
       distance check.
   * - F3
     - The first build of revision 2 stopped in global routing with 634
       tracks of overflow at the gaps of row T, where the hub's links to
       banks 0 to 2 crossed the row. Not caused by the spares.
     - high
     - Soft blockages keep the placer's density low at the mouths of the row
       gaps (specification, section "Floorplan").
     - Global routing of the release 1.5 run.
   * - F4
     - The integration notes' steps for a metal change cleared only the spare
       gate's do-not-touch mark, and the database then refused to disconnect
       the pin from its held tie net.
     - low
     - The notes clear and restore the marks of the gate and of its tie net.
     - Text. Not covered by a run.
   * - F5
     - The feed script keeps its TopVia2 cuts clear of every via on the ring,
       the rail via stacks included, with which TopVia2 has no spacing rule.
       ``u_pad_vdd_3`` keeps 16 cuts of about 50 that fit.
     - low
     - None. At 1.25 times full load the feed carries 8.9 mA, 0.55 mA a cut
       against 8.1 mA, and the lost cuts add about 0.5 mV of drop (est.).
     - The sign-off command's drop analysis.
   * - F6
     - The specification read the cut layers' current limits per cut, where
       the LEF gives them per um2 of cut, called every old feed 40 um wide,
       and placed clusters in strips that the layout did not match.
     - low
     - Corrected: 8.1 mA per TopVia2 cut and 0.25 mA per TopVia1 cut, the two
       north VSS feeds at 25.8 and 19.8 um, and the clusters named by their
       units only.
     - Text.
   * - F7
     - Every loop-stage clock leaf within 150 um of the loop's cluster already
       drives eight sinks, the cells' fanout limit, so a spare flop there
       needs a 190 um clock stub or a new leaf buffer.
     - low
     - The integration notes name the new leaf buffer for that case.
     - Text. Not covered by a run.
   * - N1
     - Current at 1.25 times full load. The busiest pad, ``u_pad_vss_0``,
       carries 13.0 mA, 0.57 mA per um of its feed and 0.47 mA per cut.
     - none
     - Limits 15 and 16 mA/um on TopMetal1 and TopMetal2, 8.1 mA per
       TopVia2 cut. The grid's worst TopVia1 crossing takes 0.084 mA a cut.
     - Release 1.4's drop analysis, scaled.
   * - N2
     - Static drop at the west end of the north band and at the inner corner
       of the L, with the narrower feeds.
     - none
     - About 2.3 to 2.4 mV and 2.2 to 2.3 mV at full load (est.), against
       19.2 mV. The feeds add at most 0.5 mV.
     - The sign-off command's drop analysis of release 1.5.
   * - N3
     - Any top-metal shape wider than 30 um in both directions: feeds at the
       pad bands and where widened onto their own net's strap, the ring and
       its turns at the corner, the corner pair, the pad pins.
     - none
     - None found on the trial builds. The same measurement finds exactly the
       ten shapes that the extra rules flagged on release 1.4.
     - The kit's whole DRC deck in the sign-off run.
   * - N4
     - A spare flop's tied clock, data and reset in timing.
     - none
     - Only the clock pins are unclocked. D and RESET_B are constant, so no
       recovery or removal check arises. The sign-off command's early
       constraint checks pass.
     - The placed-design gate, which counts tied spare flops apart and fails
       a floating one.
   * - N5
     - Spare flops in scan.
     - none
     - They are no scan flops, and the chains stay at 4 x 2,127.
     - The scan shift simulation and the floorplan check, which fails a
       spare flop whose clock is not tied.
   * - N6
     - Spare flops in the clock-gating fraction.
     - none
     - Counted apart only while a spare tie drives the clock.
     - ``checks-cases``: a spare on the free clock counts as ungated.
   * - N7
     - Spares in the four-state reset simulation.
     - none
     - With RESET_B low the flops hold 0, and every gate has known inputs.
     - ``reset-xcheck`` on the placed netlist.
   * - N8
     - Spare cells against utilization.
     - none
     - 8,796 um2 add 0.48 points.
     - The utilization check.
   * - N9
     - Spare cells against idle power.
     - none
     - 0.11 uW of leakage for all 624 cells, 0.0004 points of the idle ratio
       (est.).
     - The idle power run.
   * - N10
     - Open outputs and eight inputs on one tie in LVS.
     - none
     - The kit's deck purges unconnected devices and nets alike in both
       netlists, and the clusters are identical.
     - The sign-off command's LVS of release 1.5.
   * - N11
     - Repair removing or resizing a spare.
     - none
     - All 624 spares were present and unresized after the clock tree stage.
     - The cell counts of the release 1.5 record.
   * - N12
     - Tie fanout against the cells' limit of eight.
     - none
     - Seven ties of each cluster drive eight inputs and one drives six.
     - The sign-off command's electrical check.

Review of the timing checks and the receiver's flush (release 1.6)
------------------------------------------------------------------

Release 1.6 times the fall of ``spi_cs_n`` as a clock so that both paths to
MISO meet the 24 ns of the interface, leaves the BIST run flag free in
functional mode, and has a soft tag reset flush the FIFO read side on core
edges instead of clearing it between them (specification, sections "Tag
receiver" and "Clocks, resets and modes"). One reviewer with the requirements
and the changed specification and interface worked cases through it. The
first two cases were found against a hold that depended on the read side's
pointers, and the table gives the fault that each case showed there.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The specification clocked the read pointer only while the synchronized
       write pointer differed from it. A flush of an empty FIFO at pointer 9
       after a BIST run would then leave the read pointer at 9 against a write
       side that starts again at 0, and the read side would take 23 stale
       entries.
     - high (text)
     - The RTL already opens the read pointer's gate during a flush. The
       specification says so.
     - ``receiver_tb`` run ``bist_flush`` (a flush after a run at a read
       pointer of 16).
   * - R2
     - The write side was held during a BIST run only while the read side
       held a pointer other than zero. With pointers at 0 and beats still in
       the synchronizer stages when the run starts, a tag reset inside it let
       the write side start again, and after the run the read side took a
       new entry before its flush and again after it. With the stages counted
       in, the hold could rise after the run while writes went on.
     - high
     - A flag that every tag domain reset clears and the first core edge of a
       flush sets holds the write side in reset, whatever the pointers.
       With the clock running it sets on the first core edge after the tag
       domain leaves reset.
     - Main bench run ``bist`` (a tag reset inside a run) and ``resets``
       (first beats after ``rst_n`` and each soft reset), ``receiver_tb`` run
       ``bist_flush``. The case with beats in the stages at the start of a run
       is argued, not simulated.
   * - R3
     - The interface had a tag reset inside a BIST run hold the write side
       until the run ended, and the first-access table still said four
       ``tag_clk`` edges after the reset.
     - medium
     - A first-access row for a tag reset that meets a BIST run.
     - Text. ``receiver_tb`` run ``bist_flush`` checks that no beat of the
       run after the reset is counted.
   * - R4
     - The tag port section said a beat is taken when the tag domain is out
       of reset, while the FIFO write side, which holds the capture register,
       leaves reset two edges later.
     - low
     - The section names the write side, and the first-access row names the
       capture edge of the first beat and the edges that metastability or the
       flushed flag add.
     - Main bench run ``resets``.
   * - R5
     - The select-to-MISO budget gave no figure, and the specification's
       clock table did not list the select's clock.
     - low
     - The clock table lists ``spi_select`` with its waveform, and the budget
       row gives the slack of run ``release_1_6``.
     - The sign-off command's slack check.

No fault was found for a soft tag reset outside a BIST run in any phase of a
read, with the FIFO empty, part full, or with the write pointer at 0 or 31; for
``rst_n``, the soft core reset and both soft resets in one write; for the
minimum reset lengths and a ``tag_clk`` that stops through a reset; for
overflow counting outside BIST runs; for the loop's latency, which counts from
the FIFO's output; or for the BIST run flag left free in functional mode.
