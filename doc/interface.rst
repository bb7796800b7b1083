Galah-COR ports and registers
=============================

Galah-COR has three functional interfaces: a 32-bit tag port with a forwarded
clock from the time-to-digital converter, an SPI slave through which the host
configures the chip and reads it out, and two level outputs, ``lock`` and
``irq``. The core clock and reset enter on their own pads, and a test port
carries scan.

Two revisions are in use. Revision 2 (releases 1.4 and 1.5) adds one
interrupt flag, G2_DROPPED, to revision 1 (release 1.3) and reads a different
ID. Everything
else in this document holds for both revisions.

Ports and pads
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 10 44

   * - port
     - dir
     - pad cell
     - edge
     - function
   * - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - 115 MHz core clock, and the scan clock in test mode
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - asynchronous reset of the whole chip, active low
   * - ``tag_clk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 100 MHz clock forwarded with the tags
   * - ``tag_data[31:0]``
     - in
     - ``sg13g2_IOPadIn``
     - north, west
     - one tag per ``tag_clk`` beat
   * - ``spi_sck``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - SPI clock, up to 25 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - SPI data in
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - SPI data out, push-pull, low outside an armed frame
   * - ``lock``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - the loop is locked (level)
   * - ``irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - OR of the enabled interrupt flags (level)
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - 1 selects scan: every domain on ``core_clk``, resets straight from
       ``rst_n``, macros stopped
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - scan shift enable, opens every clock gate
   * - ``scan_in[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - south
     - scan chain outputs in test mode, low otherwise

In functional use ``test_mode`` and ``scan_en`` are held at 0. ``scan_out[3:0]``
carry the outputs of the four scan chains in test mode and are held low
whenever ``test_mode`` is low, in functional use and during BIST. They settle
low within one ``core_clk`` cycle after ``test_mode`` falls. ``spi_miso`` is
held low in test mode. The pad placement per edge and the supply pads are given
in *Galah-COR specification*, section "Pads". ``lock`` and ``irq`` are levels that
the host samples asynchronously. Each pin is driven by a register with no logic
after it, so a level keeps its whole width at the pin. A host may rely on each
pin settling within 8.0 ns after its register changes into a 10 pF load, which
is less than one ``core_clk`` period, so a level settles before it can change
again. ``lock`` follows the
loop's lock state two core cycles late.

Tag port
--------

A tag is ``tag_data = {channel[3:0], time_ps[27:0]}``, sampled on the rising
edge of ``tag_clk``. Timestamps are picoseconds modulo 2^28 and arrive in
non-decreasing time order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - channel
     - meaning
   * - 0 to 7
     - detector tag
   * - 8
     - laser sync, prescaled by P = 2^k as set in PRESCALE
   * - 9 to 14
     - invalid: counted in INVALID_TAGS and dropped
   * - 15
     - no tag in this beat, time field ignored

On every beat of ``tag_clk`` the converter drives one word. On a beat without a
tag it drives channel 15 and holds the 28 time lines at the time of its last
tag. A tag followed by an empty beat therefore changes only the four channel
lines, and nothing changes between empty beats. After the converter's reset,
before its first tag, the time lines are zero. The chip ignores the time field
of a channel-15 beat.

Data must be valid from 4.5 ns to 11.0 ns after a rising edge of ``tag_clk``
at the pads (input delay 1.0 ns minimum and 4.5 ns maximum against the
forwarded clock), and is captured on the next rising edge. ``tag_clk`` may
stop between beats and through a reset. A beat is written into the FIFO on the
edge after the one that captures it, so the converter gives one more edge
after its last tag.

The interval between two syncs must stay under half the timestamp wrap,
134.2 us. This holds while intake is open. After a longer gap, such as the
laser switched off between acquisitions, the loop takes the next sync as
missed syncs or as a loss of the grid, depending on the gap modulo the wrap,
and the host waits for LOCK before the next START.

A beat is taken when the FIFO write side, which holds the capture register, is
out of reset at the edge that captures it. Beats captured while the tag
domain, the FIFO write side or the core is in reset are lost without being
counted.

SPI
---

Bit timing
~~~~~~~~~~

SPI is mode 0, MSB first, at up to 25 MHz. ``spi_sck`` idles low and may be
stretched at any point of a frame.

- ``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge of ``spi_sck``.
  Each has an input budget of 18 ns after the previous rising edge, with 0 ns
  minimum, which leaves it stable at least 22 ns before the edge that samples
  it.
- ``spi_miso`` is launched on a rising edge and sampled by the host on the
  next rising edge. The chip meets an output delay of 16 ns before that edge
  into 10 pF.
- The first status bit is driven from the fall of ``spi_cs_n``, before any
  edge, and the host samples it on the first rising edge. The host gives
  ``spi_cs_n`` a lead of at least 40 ns before that edge, which leaves 24 ns
  from ``spi_cs_n`` to ``spi_miso`` valid. The fall reaches the pin two ways,
  through the MISO enable and through the frame-armed flag, which the fall
  clocks. The constraints hold both to the 24 ns, counted from the fall at the
  ``spi_cs_n`` pin. The 22 ns lead that the input budget alone implies would
  leave 6 ns, of which the two pads take 5.4 ns at the slow corner.
- ``spi_miso`` is a push-pull output and is never released. It carries the
  frame's data while ``spi_cs_n`` is low in an armed frame, and is driven low
  while ``spi_cs_n`` is high, while ``rst_n`` is low, and in test mode. A frame
  is armed when ``spi_cs_n`` falls while ``rst_n`` is high, and stays armed
  until ``rst_n`` falls. A frame that is not armed is ignored to its end, and
  the next fall of ``spi_cs_n`` with ``rst_n`` high starts an armed frame.

Because MISO is always driven, MISO outputs must never be wired together. A
board with several slaves gives each slave's MISO its own host input, or an
external buffer that the slave's select enables.

Frames
~~~~~~

A frame is a command byte, a 16-bit word address, and 32-bit words with
auto-increment of the address. Rising edges are counted from 1 at the start of
the frame.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - command
     - edges
     - content
   * - any
     - 1 to 8
     - command byte on MOSI, status byte on MISO
   * - any
     - 9 to 24
     - word address A on MOSI, MISO low
   * - 0x02 write
     - 25 + 32k to 56 + 32k
     - word k on MOSI, written to A + k at edge 56 + 32k, MISO low
   * - 0x03 read
     - 25 to 32
     - dummy byte, MISO low until the first data bit
   * - 0x03 read
     - 33 + 32k to 64 + 32k
     - word k of A + k on MISO, sampled at these edges, MOSI ignored
   * - other
     - 9 to end
     - ignored, MISO low

The address wraps from 0xFFFF to 0x0000. A read of word k is issued at edge
24 + 32k and its bit 31 is launched at edge 32 + 32k, so the core has eight SPI
clocks (320 ns at 25 MHz) to answer, less two for the acknowledge synchronizer.
The core answers a register read in about 6 core cycles and a memory read in
about 11 (96 ns). A frame that ends inside a word discards the partial word. A
read issued before the frame ended still completes in the core and can still
set REFUSED.

Status byte
~~~~~~~~~~~

During the command byte MISO returns the status byte, MSB first.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - value
     - source
   * - 7
     - 1
     - constant, driven from the fall of ``spi_cs_n``
   * - 6
     - 0
     - constant
   * - 5
     - 1
     - constant
   * - 4
     - CORE_READY
     - the core is out of reset and takes accesses
   * - 3
     - DRAINED
     - as STATUS bit 1
   * - 2
     - LOCK
     - the ``lock`` pin
   * - 1
     - IRQ
     - the ``irq`` pin
   * - 0
     - BIST_BUSY
     - a BIST run is in progress

The five live bits pass a two-stage synchronizer clocked by the frame's own
edges. Bit 4 shows its state at edge 1 and each later bit one edge later, up
to bit 0 at edge 5. A host that reads ``1 0 1`` in bits 7 to 5 knows the chip
is present and the frame is armed.

Register handshake
~~~~~~~~~~~~~~~~~~

Each word access crosses to the core as a toggle request with the command,
address and data held, and the core answers with held read data and a toggle
acknowledge. One access is in flight at a time. A request that meets the core
in reset (``rst_n`` released but the core not yet, or a soft core reset) is
acknowledged at once: a write is ignored, a read returns 0, and REQ_IN_RESET is
set.

Registers
---------

Addresses are 16-bit word addresses of 32-bit registers. Undefined addresses
read 0 and ignore writes. Bits not listed read 0. RO registers ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4741_4C01 on revision 1, 0x4741_4C02 on revision 2
   * - 0x0001
     - CONTROL
     - WO
     - action bits, reads 0
   * - 0x0002
     - STATUS
     - RO
     - state bits
   * - 0x0003
     - IRQ_FLAGS
     - RW1C
     - sticky event flags
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_FLAGS, reset 0 (bits 8 to 0 on revision 1, 9 to 0 on
       revision 2)
   * - 0x0005
     - PRESCALE
     - RW
     - [2:0] k, P = 2^k, reset 2
   * - 0x0006
     - LOOP_GAIN
     - RW
     - [3:0] phase shift (reset 2), [11:8] period shift (reset 6)
   * - 0x0007
     - LOCK_THRESHOLD
     - RW
     - [15:0] ps, reset 200
   * - 0x0008
     - UNLOCK_THRESHOLD
     - RW
     - [15:0] ps, reset 1000
   * - 0x0009
     - PERIOD
     - RO
     - [19:0] integer ps of the loop's laser period T, reset 0
   * - 0x000A
     - PHASE_ERROR
     - RO
     - signed error of the last tracked sync, the sync's time less its
       predicted time, rounded down to whole ps (a late sync reads positive),
       reset 0. A sync that sets the phase or the period writes 0.
   * - 0x000B
     - BIST_INJECT
     - RW
     - bit 31 enable, [24:16] word address (the pattern macro uses address
       bits 23 to 16), [3:0] macro (0 to 7 bank n, 8 pattern, 9 to 15 none),
       reset 0
   * - 0x0010 to 0x0017
     - GATE0 to GATE7
     - RW
     - [7:0] gate_lo (reset 0), [15:8] gate_hi (reset 255)
   * - 0x0020
     - PULSES
     - RO
     - counter
   * - 0x0021
     - LATE_TAGS
     - RO
     - counter
   * - 0x0022
     - INVALID_TAGS
     - RO
     - counter
   * - 0x0023
     - OVERFLOW_TAGS
     - RO
     - counter
   * - 0x0024
     - MISSED_SYNCS
     - RO
     - counter
   * - 0x0025
     - ACQ_CYCLES
     - RO
     - counter
   * - 0x0026
     - FIFO_HIGH_WATER
     - RO
     - [4:0] highest FIFO fill level, 0 to 16
   * - 0x0027
     - GATED_TAGS
     - RO
     - counter
   * - 0x0028 to 0x002F
     - SINGLES0 to SINGLES7
     - RO
     - counter per channel
   * - 0x0030 to 0x0037
     - RETIRED0 to RETIRED7
     - RO
     - counter per g2 bank
   * - 0x0038 to 0x003F
     - DROPPED0 to DROPPED7
     - RO
     - counter per g2 bank
   * - 0x0040
     - BIST_RESULT
     - RO
     - [8:0] fail flag per macro (bit n = bank n, bit 8 = pattern), bit 16
       DONE, cleared when a run starts
   * - 0x0041 to 0x0049
     - BIST_FAIL_ADDR0 to 8
     - RO
     - [8:0] first failing address of macro n, 0 if none, cleared when a run
       starts
   * - 0x1000 to 0x10FF
     - PATTERN window
     - RO
     - bin b of the pattern histogram at 0x1000 + b
   * - 0x2000 to 0x2FFF
     - G2 window
     - RO
     - bank n at 0x2000 + 0x200 n, offset {older_channel[2:0], lag[5:0]}

Every register except REQ_IN_RESET returns to its reset value on a core reset
(``rst_n`` or a soft core reset).

.. list-table:: CONTROL (0x0001)
   :header-rows: 1
   :widths: 8 18 74

   * - bit
     - name
     - action on writing 1
   * - 0
     - START
     - clear every counter and start an acquisition
   * - 1
     - STOP
     - stop the acquisition and drain
   * - 2
     - CLEAR
     - write zeros to every word of the nine macros
   * - 3
     - CORE_RESET
     - soft reset of the core domain
   * - 4
     - TAG_RESET
     - soft reset of the tag domain and the FIFO
   * - 5
     - BIST_START
     - run memory BIST on all nine macros

.. list-table:: STATUS (0x0002)
   :header-rows: 1
   :widths: 8 18 74

   * - bit
     - name
     - set while
   * - 0
     - CORE_READY
     - always 1 when read (a read during a core reset returns 0)
   * - 1
     - DRAINED
     - no acquisition runs and the last one has drained, and after reset
   * - 2
     - LOCK
     - the ``lock`` pin is high
   * - 3
     - IRQ
     - the ``irq`` pin is high
   * - 4
     - BIST_BUSY
     - a BIST run is in progress
   * - 5
     - ACQUIRING
     - from START until STOP is taken
   * - 6
     - CLEAR_BUSY
     - a clear is in progress
   * - 7
     - BIST_DONE
     - the last BIST run has finished, cleared when a run starts
   * - 8
     - BIST_FAIL
     - the last BIST run found a fault in any macro, cleared when a run starts

.. list-table:: IRQ_FLAGS (0x0003) and IRQ_ENABLE (0x0004)
   :header-rows: 1
   :widths: 8 18 74

   * - bit
     - name
     - set when
   * - 0
     - LOCK_GAINED
     - the loop declares lock
   * - 1
     - LOCK_LOST
     - the loop loses lock
   * - 2
     - DRAINED
     - a drain completes
   * - 3
     - CLEAR_DONE
     - a clear writes its last word
   * - 4
     - BIST_DONE
     - a BIST run finishes
   * - 5
     - FIFO_OVERFLOW
     - a nonzero count of lost tags is added to OVERFLOW_TAGS (in a BIST run
       modulo 16, see BIST_START under "Acquisition")
   * - 6
     - REQ_IN_RESET
     - an SPI access met the core in reset
   * - 7
     - REFUSED
     - a readout, clear, START or BIST_START was refused, or a CONTROL write
       asked for more than one action
   * - 8
     - SATURATED
     - a counter register stands at 2^32 - 1, or an update leaves a pattern or
       g2 bin there
   * - 9
     - G2_DROPPED
     - a g2 bank drops updates (revision 2 only)

Writing 1 to a flag clears it. An event in the same cycle as the write sets the
flag again, so no event is lost. A flag reads as set from the cycle after its
event. ``irq`` is the OR of the flags whose IRQ_ENABLE bit is set, registered,
so it follows the flags one cycle later. REQ_IN_RESET is held outside the core
reset. It survives the reset that caused it and can be read and cleared once
the core is ready.

G2_DROPPED is set in every cycle in which a g2 scanner adds a cut-off job to
its DROPPEDn counter, so the host learns of the first drop while the
acquisition runs instead of from DROPPED0 to DROPPED7 after it. The flag is set
also when that counter already stands at 2^32 - 1 and no longer changes. Jobs
cut during a STOP's drain set it like any other, because the words flushed in
the drain still load jobs. Every drop comes before the drain completes, so a
read of the flag after DRAINED has seen the whole run. START clears the
DROPPEDn counters and leaves the flag. A core reset clears the flag and its
enable bit together with the scanners' jobs, so no drop from before the reset
can set it afterwards. A soft tag reset leaves it. On revision 1 bit 9 reads 0
in both registers, and writing it has no effect.

PRESCALE values under 2 act as 2 and values over 6 act as 6, and read back as
written. Any change of the effective value restarts the loop, which unlocks.
The converter's prescaler is changed first, and PRESCALE is written after it.
A sync of the old prescale that reaches the loop after the write sets a wrong
period, and the loop can then stay locked to it. For example, P raised from 4
to 8 in PRESCALE before the converter gives a lock at half the true period.

The loop declares lock after 16 errors in a row with a magnitude under
LOCK_THRESHOLD and unlocks after 4 in a row with a magnitude over
UNLOCK_THRESHOLD. Each error is compared with the threshold at its 16
fraction bits, not rounded to whole ps.

The phase gate of channel n passes a detector tag when
gate_lo <= phase <= gate_hi, or, when gate_lo > gate_hi, when
phase >= gate_lo or phase <= gate_hi. The phase is 256 times the tag's
fractional position in its pulse, rounded down.

Memory windows
~~~~~~~~~~~~~~

The windows are read-only. Bin b of the pattern histogram counts the pulses
whose word was b, empty pulses in bin 0. Word {c, l} of bank n counts pairs in
which channel n hit a pulse and channel c hit the pulse l earlier. At lag 0 the
word {n, 0} of bank n is never written, and each pair of distinct channels in
one pulse is counted in both banks. All bins are 32-bit and saturate at
2^32 - 1, and an update that leaves a bin there sets SATURATED. Memory contents
are not reset. They are undefined after power-up and after any reset that met
an acquisition, a clear or a BIST run, and the host clears them first.

A window read is allowed only while DRAINED is set and no acquisition, clear
or BIST runs. Otherwise it returns 0, sets REFUSED and leaves the memory
untouched.

Acquisition
-----------

START is taken when no acquisition, drain, clear or BIST runs. It clears every
counter register (not the memories) and starts the acquisition. START also
empties the g2 history, so no pair spans two acquisitions. The first pulse
counted is the pulse of the first tag placed after START, sync or detector. The
histograms add to what the memories hold, so the host writes CLEAR before START
when it wants fresh histograms. START does not wait for lock. Tags placed
before the loop has a period count as late tags, and the host normally starts
after LOCK.

STOP is taken while an acquisition runs and starts a drain. Intake closes at
the end of the open pulse, when a tag of a later pulse arrives (that tag is not
counted), or once 16,384 core cycles have passed without a placed tag, or at
once if no pulse is open. The quiet count runs through the whole acquisition,
so a STOP after a longer quiet spell closes intake at once. The open word and
the pending empty run are flushed, every scanner finishes its job, the links
and banks empty, and DRAINED is set after all units have been idle for
8 cycles. The drain takes at most one sync interval plus about 1 us while the
laser runs, and at most 144 us otherwise (*Galah-COR specification*, section
"Throughput, drain time and lossless rate"). ACQUIRING falls when STOP is
taken, DRAINED rises when the drain completes.

CLEAR is taken while DRAINED is set and no acquisition, clear or BIST runs.
It writes zeros to the 512 words of each bank and the 256 words of the pattern
macro at one word per cycle, and sets CLEAR_DONE 512 cycles later (4.5 us).
CLEAR_BUSY is set meanwhile.

BIST_START is taken when no acquisition, drain, clear or BIST runs. The run
takes about 10,260 core cycles (89 us), during which BIST_BUSY is set and the
front end is stopped. The FIFO keeps the first 16 beats that arrive during the
run, and the front end takes them when it restarts. Later beats are lost, and
the loop sees the run as a gap in the syncs and normally unlocks. A soft tag
reset during a run clears the FIFO's write side, which then stays in reset
until the run has ended and the read side has flushed. Beats that arrive from
that reset to the end of the run are lost without being counted, and at most
two beats that the FIFO held when the run started still reach the front end
after the run. OVERFLOW_TAGS takes the
lost beats from a 4-bit Gray count when the front end restarts. Lost beats are
counted modulo 16 per run, a soft tag reset during the run discards them, and
FIFO_OVERFLOW follows the count. The host runs BIST with the converter
quiet, or ignores OVERFLOW_TAGS and waits for LOCK after the run. BIST_DONE and
the per-macro results follow in STATUS, IRQ_FLAGS and BIST_RESULT. With
BIST_INJECT enabled, the collar of the chosen macro flips bit 0 of every BIST
write to the chosen word, so a run on good macros reports that macro failing at
that address. The fault touches only BIST writes, never functional ones. A
passing run leaves every word at all ones, the background of the second pass,
so the host clears the memories after BIST.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - SPI read of a bank while an acquisition or drain updates it
     - refused: returns 0, sets REFUSED, the bank is not accessed
   * - SPI read of a bank during a clear or a BIST run
     - refused in the same way
   * - CLEAR during an acquisition or drain
     - refused: no word is written, REFUSED is set
   * - back-to-back updates of one counter word
     - each update counts exactly once, in arrival order, because the bank
       forwards the writes of the last two cycles
   * - a new job on a bank that has not finished its last job
     - the new job starts in the next cycle. The cycle of the load still
       retires one update of the old job, and its remaining updates are added
       to DROPPED. Retired plus dropped equals the pairs generated.
   * - two counter registers changing in one cycle, or one by more than one
     - every increment lands. PULSES takes a whole empty run and DROPPED a
       whole cut-off job in one cycle
   * - BIST_START during an acquisition, drain or clear
     - refused, REFUSED set
   * - START while an acquisition runs, during a drain (not yet DRAINED), a
       clear or a BIST run
     - refused, REFUSED set, nothing changes
   * - STOP with no acquisition running
     - ignored, no flag
   * - CONTROL write with two or more of START, STOP, CLEAR, BIST_START
     - none of them acts, REFUSED is set
   * - CONTROL write with CORE_RESET and other bits
     - the other bits act, and two cycles later the core reset clears their
       effect. The result is that of CORE_RESET alone.
   * - CONTROL write with TAG_RESET and other bits
     - both act. A START in the same write starts an acquisition that sees no
       tags until the tag reset ends
   * - write of 1 to an IRQ flag in the cycle its event recurs
     - the flag stays set
   * - g2 drop in the cycle of a write of 1 to G2_DROPPED (revision 2)
     - the flag stays set, as for any flag
   * - drops in several g2 banks in one cycle (revision 2)
     - each DROPPEDn takes its own bank's count, and G2_DROPPED is set once
   * - counter read during an acquisition
     - allowed. The value is that of the cycle in which the core takes the
       read, and two counters are not read in the same cycle
   * - SPI access during a soft core reset
     - answered at once, read 0, write ignored, REQ_IN_RESET set

Counters
--------

Every counter is 32 bits, stops at 2^32 - 1 and is cleared by START and by a
core reset. SATURATED is set while any of them stands at 2^32 - 1, and whenever
an update leaves a histogram bin at 2^32 - 1.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - register
     - counts
     - when
   * - PULSES
     - pulses accounted by the occupancy builder, one per word and the run
       length per bin-0 update, and equals the total added to the pattern
       histogram
     - while acquiring and draining
   * - LATE_TAGS
     - tags, sync or detector, placed in a pulse already completed, or outside
       [-T, 1,024 T) of the grid, which includes every tag before the loop has
       a period and, after a reset, the sync that sets the period
     - from START until intake closes
   * - INVALID_TAGS
     - beats with channel 9 to 14
     - always, except during BIST
   * - OVERFLOW_TAGS
     - tags lost at a full FIFO
     - always, see BIST below
   * - MISSED_SYNCS
     - sync intervals that passed without a sync while the loop tracked. At a
       loss of the grid the loop keeps its period and counts no missed syncs.
     - always, except during BIST
   * - ACQ_CYCLES
     - core cycles from the cycle after START is taken to the cycle STOP is
       taken
     - while acquiring
   * - FIFO_HIGH_WATER
     - highest FIFO fill level, 0 to 16
     - always, except during BIST
   * - GATED_TAGS
     - detector tags accepted into their pulse but outside their channel's
       phase gate
     - from START until intake closes
   * - SINGLESn
     - detector tags of channel n accepted into their pulse and inside the
       gate
     - from START until intake closes
   * - RETIREDn
     - pair updates sent by scanner n to bank n
     - while acquiring and draining
   * - DROPPEDn
     - pair updates of scanner n cut off by a new job
     - while acquiring and draining

Tags of the open pulse that arrive after STOP are counted. The tag that
closes intake at a STOP is not counted anywhere. The rates that
the bench measures are RETIRED summed over the banks, and PULSES, each divided
by ACQ_CYCLES.

Lossless rate and drop bias
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank never drops while the words that hold its channel leave the occupancy
builder at least 8 x G2_DEPTH + 7 core cycles apart. While syncs arrive, a word
leaves at most one sync interval after its pulse, plus any time that the tag
completing it waits in the converter, so hits of one channel at least 71 cycles
plus one sync interval apart never drop while no tags queue in the converter.
At the chosen depth of 8, a 76 MHz laser and P = 4 that is 71 x 8.695 ns + 4 x
13.16 ns = 617 ns + 53 ns = 670 ns, one hit in 46.9 + 4 = 50.9 pulses (1,492
kHz). Random hits come closer than that now and then, and for them the
reference model gives a much lower rate. Under overload the scanner works in
ascending lag, so the longest lags are lost first, and g2 at long lags reads
low by the dropped fraction of its lag band. RETIRED and DROPPED show the
overall loss, and the host can correct each band by the model's fractions.

The figures below were printed by ``python3 -m model --depth 8`` (seed 1,
76 MHz laser, P = 4, every channel hit independently on each pulse).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure, G2_DEPTH = 8
     - value
   * - hit rate per channel for a drop fraction of 1e-6, all eight channels
     - 7.5e-5 per pulse (5.7 kHz)
   * - chance that the depth limits a job at that rate
     - 2.2e-19
   * - updates per cycle and drop fraction, full load (10% per channel)
     - 4.52, 0.286
   * - updates per cycle and drop fraction, partial load (channels 0 and 1)
     - 0.888, 0.204
   * - updates per cycle and drop fraction, g2 peak (10 MHz, every pulse)
     - 8.00, 0.838
   * - pulses per cycle, pulse peak (8.70 ns laser, P = 16)
     - 0.9995

At the lossless rate the depth does not matter: drops come from two hits of
one channel a few pulses apart, whose job is bounded by the 63-pulse window
and not by the history. The same run at depth 16 gives 7.44e-5 per pulse.

.. list-table:: Drop fraction by lag band at full load, G2_DEPTH = 8
   :header-rows: 1

   * - lag
     - 0
     - 1
     - 2 to 3
     - 4 to 7
     - 8 to 15
     - 16 to 31
     - 32 to 63
   * - dropped
     - 0.013
     - 0.051
     - 0.119
     - 0.251
     - 0.414
     - 0.472
     - 0.516

At depth 8 the history rarely reaches lags past 16 at full load (161 pairs of
9.6 million in the 32 to 63 band). There g2 rests on few counts.

Resets
------

Every reset asserts asynchronously and releases through a synchronizer on the
second rising edge of its own clock. No clock needs to run while a reset is
held, because every flop that holds state has an asynchronous reset, and every
flop without one is qualified by a valid bit that has one. The FIFO read side
under a soft tag reset is the exception. Its registers feed the loop and the
counters, which keep running, so it takes the reset through a synchronizer as
a flush and is cleared on ``core_clk`` edges. While the receiver's clock is
stopped by a BIST run the flush waits, and the FIFO write side is held in
reset until it has happened.

.. list-table::
   :header-rows: 1
   :widths: 14 34 24 28

   * - reset
     - clears
     - leaves
     - length
   * - ``rst_n`` low
     - everything: core, tag domain, FIFO, both halves of the SPI handshake,
       SPI frame, REQ_IN_RESET
     - memory contents
     - at least 5 ns at the pad
   * - soft core reset (CONTROL bit 3)
     - core domain (units, registers, counters, acquisition, BIST state), FIFO
       and tag domain
     - SPI side, core half of the handshake, REQ_IN_RESET, memory contents
     - exactly 256 core cycles (2.23 us)
   * - soft tag reset (CONTROL bit 4)
     - tag domain and FIFO, both sides
     - core domain, counters (OVERFLOW_TAGS keeps what it has added, and lost
       beats not yet added are discarded), loop state
     - exactly 256 core cycles (2.23 us)
   * - ``spi_cs_n`` high
     - SPI frame: state, shift registers, status synchronizers, and MISO goes
       low
     - request toggle and held command, address and data
     - at least 10 ns

What the other domains see:

- Soft core reset. ``lock`` and ``irq`` go low with the registers that drive
  them. The tag port loses beats, because the tag domain is reset with the
  core. The SPI slave keeps working, and its accesses are answered at once.
- Soft tag reset. The FIFO read side is flushed on the third ``core_clk``
  edge after the reset asserts the FIFO's reset synchronizer, or the fourth
  when that meets metastability. Tags already in the FIFO can reach the core
  before that edge, and the receiver's outputs (tag valid, channel, time, the
  FIFO_OVERFLOW event) and its counters change only on ``core_clk`` edges.
  The core then sees no tags until the write side leaves reset. The loop
  counts the syncs it misses, or treats a gap of 16 sync intervals or more as
  a loss of the grid and unlocks (LOCK_LOST). SPI is unaffected.
- ``spi_cs_n`` high. The core is unaffected, and an access that the core has
  already been given completes.
- ``rst_n``. Every domain is reset, and ``spi_miso`` is driven low.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n``. The pad net reaches only asynchronous endpoints: the reset
synchronizers of the core, the handshake, the FIFO read side, the tag domain
and the SPI request side, and the frame reset and armed flag of the SPI slave.
Each must see a pulse wider than its flop's minimum reset pulse width, 0.17 ns
at a sharp edge and 0.85 ns at a 0.5 ns slew at the slow corner. The input pad
and the reset buffer tree can narrow a pulse by up to about 0.3 ns, and 1.2 ns
would do at the slow corner. We specify 5 ns to leave room for board-level
edges, which is 0.58 of a ``core_clk`` cycle and half a ``tag_clk`` cycle: no
clock edge has to fall inside the pulse. Once a synchronizer has been cleared
it holds its domain in reset until the second rising edge of its own clock
after ``rst_n`` rises, so each internal reset lasts at least one period of its
clock, whatever the pad pulse. With the clocks at their slowest specified rates
that is 8.7 ns (one ``core_clk`` cycle) in the core, 10 ns (one ``tag_clk``
cycle) in the tag domain, and on the SPI request side until the first two edges
of the next frame, however long ``spi_sck`` stays stopped.

Soft resets. A soft reset is a register in the handshake domain, which only
``rst_n`` clears, and it cannot cut itself short. It asserts the core or tag
synchronizers asynchronously and needs no more than one core cycle to clear
them, after which the FIFO write side is held until four ``tag_clk`` edges
after the reset ends. The FIFO read side's flush follows three or four
``core_clk`` edges after the tag reset starts. Its 256 core cycles (2,226 ns, 222 ``tag_clk`` cycles)
are longer than needed so that a host can see CORE_READY low in the status byte
of its next frame.

``spi_cs_n`` high. The frame flops need the same 1.2 ns as ``rst_n``, and
MISO goes low through its output pad, about 4.6 ns into 10 pF at the slow
corner (est., the pad delay of the MISO budget in *Galah-COR specification*,
section "Ports"). We specify 10 ns between frames.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - first access
   * - ``rst_n``
     - The core leaves reset on the second ``core_clk`` edge after ``rst_n``
       rises, at most 26 ns later with one edge lost to metastability. The tag
       domain waits for its own two edges and for the core, then the FIFO write
       side takes two more, once the read side's flush flag is set on the first
       ``core_clk`` edge after the tag domain leaves reset. The first beat taken is therefore the one captured
       on the fifth ``tag_clk`` edge after ``rst_n`` rises, or up to two edges
       later when a release meets metastability (at most 70 ns). A frame during
       which ``rst_n`` was low while ``spi_cs_n`` was low is ignored to its
       end. A frame whose ``spi_cs_n`` falls at least 5 ns after ``rst_n`` has
       risen, the same allowance for pads and board edges as the shortest
       ``rst_n`` pulse, is taken in full, and its first request comes at edge
       24, long after the core is ready.
   * - soft core reset
     - The reset starts at the edge that toggles the acknowledge of its own
       write and lasts 256 cycles. Accesses meanwhile are answered at once
       (read 0, write ignored, REQ_IN_RESET). The core takes accesses again
       from the second ``core_clk`` edge after the reset ends, and CORE_READY
       shows it. The first tag is taken as after ``rst_n``.
   * - soft tag reset
     - Beats are lost from the start of the reset until the FIFO write side
       leaves reset, four ``tag_clk`` edges after its end (the tag domain's
       synchronizer, then the write side's own), and the first beat taken is
       the one captured on the next edge. The write side also waits for the
       read side's flush flag, which is set on the first ``core_clk`` edge
       after the tag domain leaves reset, and a release that meets
       metastability or that flag adds up to two edges. The core keeps running,
       and the loop sees the gap as missed syncs, or as a loss of the grid if
       it covers 16 sync intervals or more.
   * - soft tag reset during a BIST run
     - The FIFO write side stays in reset until the run has ended and the read
       side has flushed, on the third ``core_clk`` edge after the run (the
       fourth with metastability). It then leaves reset on the second
       ``tag_clk`` edge after that flush, and the next edge captures the first
       beat taken. Beats from the reset to then are lost without being
       counted.
   * - ``spi_cs_n`` high
     - The next fall of ``spi_cs_n`` starts a new frame with the status byte.
       A write whose last bit came on the edge before ``spi_cs_n`` rose is
       still carried out.

No port takes a transfer while the logic behind it is in reset. The tag port
loses beats, the SPI slave answers for a core in reset, and MISO is low while
the frame is in reset.

A reset that meets an acquisition, a clear or a BIST run can leave the word
being written undefined, because the macros see their enables fall at an
arbitrary point of the cycle. The memories must be cleared after such a reset,
and a BIST result from an interrupted run is void.
