Release 1.4 (revision 2): the G2_DROPPED interrupt flag (bit 9 of IRQ_FLAGS and
IRQ_ENABLE) and ID 0x4741_4C02, with the reference model and the benches that
test them. Applied with patch -p1 to a copy of rtl/, tb/, model/ and tests/.

diff --git a/model/galah_model.py b/model/galah_model.py
index 4f06df8..1e30ca6 100644
--- a/model/galah_model.py
+++ b/model/galah_model.py
@@ -17,6 +17,21 @@ TIME_BITS = 28
 TIME_MODULUS = 1 << (TIME_BITS + FRACTION_BITS)
 PHASE_BITS = 8
 
+# REGISTERS
+# ID per revision (revision 1 is release 1.3, revision 2 is release 1.4)
+CHIP_ID = {1: 0x4741_4C01, 2: 0x4741_4C02}
+FLAG_LOCK_GAINED = 0
+FLAG_LOCK_LOST = 1
+FLAG_DRAINED = 2
+FLAG_CLEAR_DONE = 3
+FLAG_BIST_DONE = 4
+FLAG_FIFO_OVERFLOW = 5
+FLAG_REQ_IN_RESET = 6
+FLAG_REFUSED = 7
+FLAG_SATURATED = 8
+FLAG_G2_DROPPED = 9
+FLAG_BITS = {1: 9, 2: 10}
+
 WORD_CHANNELS = [tuple(c for c in range(CHANNELS) if word >> c & 1) for word in range(256)]
 WORD_WEIGHT = [len(channels) for channels in WORD_CHANNELS]
 
@@ -187,12 +202,13 @@ class PatternHistogram:
 
 class G2Engine:
     def __init__(self, depth=16, load_delay=2, keep_bins=True, keep_lags=False,
-                 keep_updates=False):
+                 keep_updates=False, keep_drops=False):
         self.depth = depth
         self.load_delay = load_delay
         self.keep_bins = keep_bins
         self.keep_lags = keep_lags
         self.keep_updates = keep_updates
+        self.keep_drops = keep_drops
 
         self.history = collections.deque()
         self.jobs = [None] * CHANNELS
@@ -203,6 +219,7 @@ class G2Engine:
         self.retired_by_lag = [0] * (MAX_LAG + 1)
         self.dropped_by_lag = [0] * (MAX_LAG + 1)
         self.updates = [[] for _ in range(CHANNELS)]
+        self.drop_cycles = [[] for _ in range(CHANNELS)]
         self.first_load = None
         self.last_retire = None
 
@@ -234,6 +251,10 @@ class G2Engine:
         for channel in range(CHANNELS):
             self._finish(channel, None)
 
+    def drop_events(self):
+        # cycles in which any bank drops, the OR that sets G2_DROPPED
+        return sorted(set(cycle for cycles in self.drop_cycles for cycle in cycles))
+
     def _job_bits(self, channel, word, entries):
         for older in WORD_CHANNELS[word]:
             if older != channel:
@@ -249,8 +270,13 @@ class G2Engine:
         self.jobs[channel] = None
         load, word, entries, size = job
         taken = size if until is None else min(size, until - load)
-        self.retired[channel] += taken
-        self.dropped[channel] += size - taken
+        self.retired[channel] = min(COUNTER_MAX, self.retired[channel] + taken)
+        self.dropped[channel] = min(COUNTER_MAX, self.dropped[channel] + size - taken)
+
+        # The cut-off rest is added in the first cycle of the new job, and the
+        # drop event fires then even if the counter has saturated.
+        if self.keep_drops and taken < size:
+            self.drop_cycles[channel].append(until)
         if taken:
             end = load + taken - 1
             if self.last_retire is None or end > self.last_retire:
@@ -276,6 +302,61 @@ class G2Engine:
             position += 1
 
 
+class InterruptRegisters:
+    # IRQ_FLAGS, IRQ_ENABLE, ID and the irq pin, one step per core cycle
+    def __init__(self, revision=2):
+        self.revision = revision
+        self.mask = (1 << FLAG_BITS[revision]) - 1
+        self.flags = 0
+        self.enable = 0
+        self.irq = False
+        self.request_in_reset = False
+
+    @property
+    def chip_id(self):
+        return CHIP_ID[self.revision]
+
+    def read_flags(self):
+        return self.flags | (self.request_in_reset << FLAG_REQ_IN_RESET)
+
+    def step(self, events=0, flags_write=None, enable_write=None):
+        # irq is registered from the flags as they stand in this cycle
+        irq_next = bool(self.read_flags() & self.enable)
+
+        # An event in the cycle of a clearing write sets its flag again.
+        events &= self.mask
+        kept = self.flags
+        if flags_write is not None:
+            kept &= ~flags_write
+            if flags_write >> FLAG_REQ_IN_RESET & 1:
+                self.request_in_reset = False
+        if events >> FLAG_REQ_IN_RESET & 1:
+            self.request_in_reset = True
+        self.flags = (kept | events) & self.mask & ~(1 << FLAG_REQ_IN_RESET)
+
+        if enable_write is not None:
+            self.enable = enable_write & self.mask
+        self.irq = irq_next
+
+    def core_reset(self):
+        # REQ_IN_RESET is held outside the core reset
+        self.flags = 0
+        self.enable = 0
+        self.irq = False
+
+    def run_drops(self, drop_cycles, first, last, flags_writes=None, enable_writes=None):
+        # IRQ_FLAGS and irq after each cycle from first to last
+        flags_writes = flags_writes or {}
+        enable_writes = enable_writes or {}
+        drops = set(drop_cycles)
+        trace = []
+        for cycle in range(first, last + 1):
+            events = 1 << FLAG_G2_DROPPED if cycle in drops else 0
+            self.step(events, flags_writes.get(cycle), enable_writes.get(cycle))
+            trace.append((cycle, self.read_flags(), self.irq))
+        return trace
+
+
 class CountBank:
     def __init__(self, words=BANK_WORDS):
         self.memory = [0] * words
@@ -399,11 +480,11 @@ class OccupancyBuilder:
 class Chip:
     def __init__(self, prescale_log2=2, depth=16, load_delay=2, start_pulse=None,
                  stop_pulse=None, gates=None, keep_bins=True, keep_lags=False, keep_updates=False,
-                 **loop_settings):
+                 keep_drops=False, **loop_settings):
         self.dpll = Dpll(prescale_log2=prescale_log2, **loop_settings)
         self.pattern = PatternHistogram()
         self.g2 = G2Engine(depth=depth, load_delay=load_delay, keep_bins=keep_bins,
-                           keep_lags=keep_lags, keep_updates=keep_updates)
+                           keep_lags=keep_lags, keep_updates=keep_updates, keep_drops=keep_drops)
         self.builder = OccupancyBuilder(self.pattern, self.g2, start_pulse=start_pulse,
                                         stop_pulse=stop_pulse, gates=gates)
         self.invalid = 0
@@ -476,4 +557,5 @@ class Chip:
             'last_cycle': last,
             'retired_by_lag': list(g2.retired_by_lag),
             'dropped_by_lag': list(g2.dropped_by_lag),
+            'drop_cycles': g2.drop_events(),
         }
diff --git a/model/tests/cases.py b/model/tests/cases.py
index 1083393..622b320 100644
--- a/model/tests/cases.py
+++ b/model/tests/cases.py
@@ -1,8 +1,9 @@
 import traceback
 
 from .. import workloads
-from ..galah_model import (CHANNEL_SYNC, COUNTER_MAX, Chip, CountBank, Dpll, G2Engine,
-                           OccupancyBuilder, PatternHistogram, bank_address)
+from ..galah_model import (CHANNEL_SYNC, CHIP_ID, COUNTER_MAX, FLAG_G2_DROPPED, FLAG_REQ_IN_RESET,
+                           Chip, CountBank, Dpll, G2Engine, InterruptRegisters, OccupancyBuilder,
+                           PatternHistogram, bank_address)
 
 PERIOD_PS = 12_500
 PRESCALE_LOG2 = 2
@@ -257,9 +258,133 @@ def case_reference_matches_ideal():
           reference['detector_tags'])
 
 
+# G2_DROPPED
+
+G2_DROPPED = 1 << FLAG_G2_DROPPED
+
+
+def drop_engine(words, dropped=None):
+    # words as (cycle, word, pulse)
+    engine = G2Engine(keep_bins=False, keep_drops=True)
+    if dropped is not None:
+        engine.dropped = list(dropped)
+    for cycle, word, pulse in words:
+        engine.word(cycle, word, pulse)
+    engine.drain()
+    return engine
+
+
+def flag_trace(trace):
+    return [(cycle, flags >> FLAG_G2_DROPPED & 1, int(irq)) for cycle, flags, irq in trace]
+
+
+def case_drop_flag_several_banks():
+    # channels 0 to 3 in two pulses one cycle apart, so banks 0 to 3 cut their first job
+    # in the first cycle of the second
+    engine = drop_engine([(0, 0x0F, 0), (1, 0x0F, 1)])
+    check('drop flag, four banks: drop cycle per bank', engine.drop_cycles,
+          [[3], [3], [3], [3], [], [], [], []])
+    check('drop flag, four banks: dropped per bank', engine.dropped, [2, 2, 2, 2, 0, 0, 0, 0])
+    check('drop flag, four banks: one event', engine.drop_events(), [3])
+
+    registers = InterruptRegisters()
+    trace = registers.run_drops(engine.drop_events(), 0, 8, enable_writes={0: G2_DROPPED},
+                                flags_writes={6: G2_DROPPED})
+    check('drop flag, four banks: flag and irq per cycle', flag_trace(trace),
+          [(0, 0, 0), (1, 0, 0), (2, 0, 0), (3, 1, 0), (4, 1, 1), (5, 1, 1), (6, 0, 1),
+           (7, 0, 0), (8, 0, 0)])
+    check('drop flag, four banks: no other flag', [flags & ~G2_DROPPED for _, flags, _ in trace],
+          [0] * 9)
+
+    # words far enough apart drop nothing
+    engine = drop_engine([(0, 0x0F, 0), (20, 0x0F, 1)])
+    check('drop flag: no drop, no event', (engine.drop_events(), sum(engine.dropped)), ([], 0))
+
+
+def case_drop_flag_clearing_write():
+    # every bank cuts a job at cycle 3, and bank 0 again at cycle 10
+    words = [(0, 0xFF, 0), (1, 0xFF, 1), (8, 0x01, 2)]
+    engine = drop_engine(words)
+    check('drop flag, clearing write: drop cycles', engine.drop_cycles[0], [3, 10])
+    events = engine.drop_events()
+
+    def flag_after(write_cycle):
+        registers = InterruptRegisters()
+        trace = registers.run_drops(events, 0, 12, flags_writes={write_cycle: G2_DROPPED})
+        return [flag for _, flag, _ in flag_trace(trace)][write_cycle:write_cycle + 2]
+
+    check('drop flag, clearing write: drop in the write cycle wins', flag_after(10), [1, 1])
+    check('drop flag, clearing write: write the cycle before, set again', flag_after(9), [0, 1])
+    check('drop flag, clearing write: write the cycle after clears', flag_after(11), [0, 0])
+
+    # writing 0 leaves the flag, writing another bit leaves it too
+    registers = InterruptRegisters()
+    trace = registers.run_drops(events, 0, 6, flags_writes={5: 0}) + registers.run_drops(
+        [], 7, 8, flags_writes={7: G2_DROPPED >> 1})
+    check('drop flag, clearing write: other bits leave it', flag_trace(trace)[-1][1], 1)
+
+
+def case_drop_flag_saturated():
+    # bank 0 one short of saturation and bank 1 saturated, both cut at cycle 3
+    dropped = [COUNTER_MAX - 1, COUNTER_MAX, 0, 0, 0, 0, 0, 0]
+    engine = drop_engine([(0, 0xFF, 0), (1, 0xFF, 1), (6, 0x02, 2)], dropped=dropped)
+    check('drop flag, saturated: counters stop', engine.dropped[:3], [COUNTER_MAX, COUNTER_MAX, 6])
+    check('drop flag, saturated: drop cycles', engine.drop_cycles[:3], [[3], [3, 8], [3]])
+
+    # bank 1 alone cuts again at cycle 8, with its count already at 2^32 - 1
+    registers = InterruptRegisters()
+    trace = registers.run_drops(engine.drop_events(), 0, 9, flags_writes={5: G2_DROPPED})
+    check('drop flag, saturated: flag set again by the saturated bank',
+          [flag for _, flag, _ in flag_trace(trace)][3:], [1, 1, 0, 0, 0, 1, 1])
+
+
+def case_drop_flag_reset():
+    registers = InterruptRegisters()
+    registers.run_drops([3], 0, 6, enable_writes={0: G2_DROPPED})
+    registers.step(1 << FLAG_REQ_IN_RESET)
+    check('drop flag, core reset: set before', (registers.read_flags(), registers.irq),
+          (G2_DROPPED | 1 << FLAG_REQ_IN_RESET, True))
+    registers.core_reset()
+    check('drop flag, core reset: flags, enable and irq cleared, REQ_IN_RESET kept',
+          (registers.read_flags(), registers.enable, registers.irq),
+          (1 << FLAG_REQ_IN_RESET, 0, False))
+
+    # a drop in the first cycle after the reset sets the flag, and irq stays low
+    trace = registers.run_drops([0], 0, 3)
+    check('drop flag, after reset: flag set, irq low', flag_trace(trace),
+          [(0, 1, 0), (1, 1, 0), (2, 1, 0), (3, 1, 0)])
+
+    # the jobs left at a stop finish in the drain and drop nothing more
+    engine = drop_engine([(0, 0xFF, 0), (1, 0xFF, 1)])
+    check('drop flag, drain: only the cut in the run', engine.drop_events(), [3])
+    check('drop flag, drain: retired plus dropped', sum(engine.retired) + sum(engine.dropped),
+          engine.generated)
+
+
+def case_revisions():
+    first = InterruptRegisters(revision=1)
+    second = InterruptRegisters(revision=2)
+    check('revision 1: ID', first.chip_id, 0x4741_4C01)
+    check('revision 2: ID', second.chip_id, 0x4741_4C02)
+    check('revision IDs differ only in the low byte', CHIP_ID[1] ^ CHIP_ID[2], 0x03)
+
+    for registers in (first, second):
+        registers.step(enable_write=0x3FF)
+    check('revision 1: IRQ_ENABLE keeps bits 8 to 0', first.enable, 0x1FF)
+    check('revision 2: IRQ_ENABLE keeps bits 9 to 0', second.enable, 0x3FF)
+
+    trace = first.run_drops([0, 1], 0, 3)
+    check('revision 1: bit 9 reads 0 and irq stays low', flag_trace(trace),
+          [(0, 0, 0), (1, 0, 0), (2, 0, 0), (3, 0, 0)])
+    trace = second.run_drops([0, 1], 0, 3)
+    check('revision 2: the same drops set bit 9 and irq', flag_trace(trace),
+          [(0, 1, 0), (1, 1, 1), (2, 1, 1), (3, 1, 1)])
+
+
 CASES = [case_lag_three, case_same_pulse, case_early_sync, case_lost_sync, case_sync_placement,
          case_back_to_back, case_drop_policy, case_gate_and_break, case_empty_runs,
-         case_reference_matches_ideal]
+         case_reference_matches_ideal, case_drop_flag_several_banks, case_drop_flag_clearing_write,
+         case_drop_flag_saturated, case_drop_flag_reset, case_revisions]
 
 
 def main():
diff --git a/rtl/g2_scanner.sv b/rtl/g2_scanner.sv
index a5503ca..ef244a6 100644
--- a/rtl/g2_scanner.sv
+++ b/rtl/g2_scanner.sv
@@ -24,6 +24,7 @@ module g2_scanner
   // COUNTERS
   output logic [31:0]                       retired,
   output logic [31:0]                       dropped,
+  output logic                              drop_event,
   output logic                              scan_idle
 );
 
@@ -243,6 +244,9 @@ module g2_scanner
     end
   end
 
+  // A cut job is counted whether or not the counter has saturated.
+  assign drop_event = job_fresh && drop_count != '0;
+
   assign scan_idle = !pick && !link_valid && !job_fresh;
 
 endmodule
diff --git a/rtl/galah_core.sv b/rtl/galah_core.sv
index 3a55388..59d1dc2 100644
--- a/rtl/galah_core.sv
+++ b/rtl/galah_core.sv
@@ -146,6 +146,7 @@ module galah_core
   logic [CHANNELS-1:0][31:0]           retired;
   logic [CHANNELS-1:0][31:0]           dropped;
   logic [CHANNELS-1:0]                 scan_idle;
+  logic [CHANNELS-1:0]                 drop_event;
   logic [CHANNELS-1:0]                 g2_idle;
 
   // MEMORIES
@@ -323,6 +324,7 @@ module galah_core
     .front_saturated(front_saturated),
     .retired(retired),
     .dropped(dropped),
+    .drop_event(drop_event),
     .host_read(host_read),
     .host_address(host_address),
     .host_rvalid(host_rvalid),
@@ -515,6 +517,7 @@ module galah_core
       .link_addr(link_addr[bank]),
       .retired(retired[bank]),
       .dropped(dropped[bank]),
+      .drop_event(drop_event[bank]),
       .scan_idle(scan_idle[bank])
     );
 
diff --git a/rtl/galah_pkg.sv b/rtl/galah_pkg.sv
index 597b015..621e286 100644
--- a/rtl/galah_pkg.sv
+++ b/rtl/galah_pkg.sv
@@ -47,7 +47,7 @@ package galah_pkg;
   localparam logic [15:0] WINDOW_PATTERN = 16'h1000;
   localparam logic [15:0] WINDOW_G2 = 16'h2000;
 
-  localparam logic [31:0] CHIP_ID = 32'h4741_4C01;
+  localparam logic [31:0] CHIP_ID = 32'h4741_4C02;
 
   // CONTROL BITS
   localparam int CONTROL_START = 0;
@@ -67,6 +67,7 @@ package galah_pkg;
   localparam int FLAG_REQ_IN_RESET = 6;
   localparam int FLAG_REFUSED = 7;
   localparam int FLAG_SATURATED = 8;
-  localparam int FLAGS = 9;
+  localparam int FLAG_G2_DROPPED = 9;
+  localparam int FLAGS = 10;
 
 endpackage
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 78d61d4..2b7715a 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -67,6 +67,7 @@ module regs
   input  logic                    front_saturated,         // a builder counter stands at 2^32 - 1
   input  logic [CHANNELS-1:0][31:0] retired,
   input  logic [CHANNELS-1:0][31:0] dropped,
+  input  logic [CHANNELS-1:0]     drop_event,              // a bank dropped updates this cycle
 
   // MEMORY WINDOWS
   output logic [MACROS-1:0]       host_read,
@@ -741,6 +742,7 @@ module regs
     flag_events[FLAG_FIFO_OVERFLOW] = overflow_event;
     flag_events[FLAG_REFUSED] = refused_read || action_refused;
     flag_events[FLAG_SATURATED] = saturated;
+    flag_events[FLAG_G2_DROPPED] = |drop_event;
   end
 
   // Saturation is detected one register stage behind the counters to keep
diff --git a/tb/galah_tb.sv b/tb/galah_tb.sv
index a054f1b..42e2ecb 100644
--- a/tb/galah_tb.sv
+++ b/tb/galah_tb.sv
@@ -40,6 +40,20 @@ module galah_tb;
     .scan_out (scan_out)
   );
 
+  // REVISION 2 REGISTERS
+  // Taken from the register description, not from the RTL package, so a wrong value in the
+  // package fails the bench.
+  localparam logic [31:0] ID_VALUE = 32'h4741_4C02;
+  localparam int          G2_DROPPED_FLAG = 9;
+  localparam logic [31:0] EVERY_FLAG = 32'h0000_03FF;
+
+  // G2_DROPPED is due once the bench has counted a drop, until a clearing write or a core
+  // reset.
+  bit g2_dropped_due;
+
+  always @(negedge rst_n)
+    g2_dropped_due = 1'b0;
+
   // RUN SETTINGS
   string test_name;
   real   core_period_ns;
diff --git a/tb/tb_runs.svh b/tb/tb_runs.svh
index ddeab0c..487a645 100644
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -102,6 +102,135 @@
     $display("g2_peak: %0d words, %0d updates retired over %0d cycles", pattern_words,
              retired_total(), counter[COUNT_CYCLES]);
     $display("FIGURE g2_peak_updates_per_cycle %0.4f", updates_per_cycle);
+    g2_dropped_flag();
+  endtask
+
+  // G2_DROPPED
+  // Channel 0 on every pulse at 76 MHz cuts bank 0's job at nearly every load, so drops come
+  // about two cycles in three. A clearing write that lands in a cycle without a drop lowers
+  // the flag until the next one, which irq shows for a cycle or two. One that lands in the
+  // cycle of a drop must leave the flag set throughout, and out of twelve writes some will.
+  localparam int CLEARS_UNDER_DROPS = 12;
+  localparam int DROP_GAP_CYCLES = 16;    // longest irq low stretch after a write under drops
+
+  bit irq_watch;
+  int irq_low_run;
+  int irq_low_longest;
+
+  always @(negedge core_clk) begin
+    if (irq_watch && irq !== 1'b1) begin
+      irq_low_run++;
+      if (irq_low_run > irq_low_longest)
+        irq_low_longest = irq_low_run;
+    end else begin
+      irq_low_run = 0;
+    end
+  end
+
+  task automatic g2_dropped_flag();
+    logic [31:0] value;
+    logic [7:0]  status;
+    int          held;
+    int          longest;
+
+    // irq through enable bit 9 alone
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG & ~(32'(1) << G2_DROPPED_FLAG));
+    check_reg(REG_IRQ_FLAGS, 32'(1) << G2_DROPPED_FLAG, "g2_peak: IRQ_FLAGS after the run");
+    reg_write(REG_IRQ_ENABLE, EVERY_FLAG & ~(32'(1) << G2_DROPPED_FLAG));
+    #100.0;
+    if (irq !== 1'b0)
+      fail("g2_peak: irq high with G2_DROPPED the only flag and every other flag enabled");
+    reg_write(REG_IRQ_ENABLE, 32'(1) << G2_DROPPED_FLAG);
+    #100.0;
+    if (irq !== 1'b1)
+      fail("g2_peak: irq low with G2_DROPPED set and enabled");
+    status_poll(status);
+    if (!status[STATUS_IRQ])
+      fail("g2_peak: IRQ status bit low with G2_DROPPED set and enabled");
+
+    // rst_n clears the flag
+    laser_on = 1'b0;
+    converter_flush();
+    chip_reset(RESET_MIN_NS);
+    check_reg(REG_IRQ_FLAGS, 32'd0, "g2_peak: IRQ_FLAGS after rst_n");
+
+    // clearing writes under sustained drops in bank 0
+    laser_start(13158, 2);
+    reg_write(REG_IRQ_ENABLE, 32'(1) << G2_DROPPED_FLAG);
+    acquisition_start(300.0);
+    foreach (hit_probability[channel])
+      hit_probability[channel] = 0.0;
+    hit_probability[0] = 1.0;
+    lossless_spacing = 1'b0;
+    laser_detectors_on = 1'b1;
+    #1000.0;
+    if (irq !== 1'b1)
+      fail("g2_peak: irq low under sustained drops with G2_DROPPED enabled");
+    held = 0;
+    longest = 0;
+    for (int write = 0; write < CLEARS_UNDER_DROPS; write++) begin
+      irq_low_longest = 0;
+      irq_watch = 1'b1;
+      reg_write(REG_IRQ_FLAGS, 32'(1) << G2_DROPPED_FLAG);
+      #(300.0 + 3.7 * real'(write));
+      irq_watch = 1'b0;
+      if (irq_low_longest == 0)
+        held++;
+      if (irq_low_longest > longest)
+        longest = irq_low_longest;
+    end
+    $display("g2_peak: irq stayed high through %0d of %0d clearing writes under drops, longest low %0d cycles",
+             held, CLEARS_UNDER_DROPS, longest);
+    if (held == 0)
+      fail($sformatf("g2_peak: irq fell after each of %0d clearing writes under sustained drops, so a drop in the cycle of the write did not keep G2_DROPPED set",
+                     CLEARS_UNDER_DROPS));
+    if (longest > DROP_GAP_CYCLES)
+      fail($sformatf("g2_peak: irq low for %0d cycles after a clearing write under sustained drops", longest));
+    reg_read(REG_IRQ_FLAGS, value);
+    if (!value[G2_DROPPED_FLAG])
+      fail("g2_peak: G2_DROPPED clear after clearing writes under sustained drops");
+
+    // a soft core reset in the drops clears the flag, and the acquisition with it
+    control(CONTROL_CORE_RESET);
+    model.loop_reset();
+    model.record_on = 1'b0;
+    gates_default();
+    #3000.0;
+    reg_read(REG_IRQ_FLAGS, value);
+    if (value[G2_DROPPED_FLAG])
+      fail("g2_peak: G2_DROPPED set after a soft core reset under drops");
+    reg_write(REG_IRQ_ENABLE, 32'(1) << G2_DROPPED_FLAG);
+    #100.0;
+    if (irq !== 1'b0)
+      fail("g2_peak: irq high with G2_DROPPED enabled after a soft core reset");
+
+    // drops again, then a clearing write after them
+    laser_detectors_on = 1'b0;
+    wait_lock(real'(30 * 4 * laser_period_ps) / 1000.0 + 2000.0, "lock after a soft core reset");
+    acquisition_start(300.0);
+    laser_detectors_on = 1'b1;
+    #1500.0;
+    acquisition_stop(1'b1);
+    laser_detectors_on = 1'b0;
+    check_counts("sustained drops in bank 0", 1'b1, 1'b0);
+    if (counter[COUNT_DROPPED] == 0)
+      fail("sustained drops in bank 0: DROPPED0 is 0");
+    if (irq !== 1'b1)
+      fail("g2_peak: irq low after drops with G2_DROPPED enabled");
+    reg_write(REG_IRQ_FLAGS, 32'(1) << G2_DROPPED_FLAG);
+    #100.0;
+    if (irq !== 1'b0)
+      fail("g2_peak: irq high after G2_DROPPED was cleared");
+    reg_read(REG_IRQ_FLAGS, value);
+    if (value[G2_DROPPED_FLAG])
+      fail("g2_peak: G2_DROPPED set after a clearing write that followed the drops");
+
+    // enable bit 9 passes no other flag
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
+    reg_write(REG_CONTROL, (32'(1) << CONTROL_START) | (32'(1) << CONTROL_CLEAR));
+    check_reg(REG_IRQ_FLAGS, 32'(1) << FLAG_REFUSED, "g2_peak: IRQ_FLAGS after START and CLEAR in one write");
+    if (irq !== 1'b0)
+      fail("g2_peak: irq high for REFUSED with only G2_DROPPED enabled");
   endtask
 
   // PULSE PEAK
@@ -149,12 +278,12 @@
         fail({label, ": CORE_READY set in the status byte inside the core reset"});
       #2500.0;
     end else begin
-      expect_equal({label, ": ID"}, value, CHIP_ID);
+      expect_equal({label, ": ID"}, value, ID_VALUE);
     end
     reg_read(REG_IRQ_FLAGS, flags);
     if (flags[FLAG_REQ_IN_RESET] != in_reset)
       fail($sformatf("%s: REQ_IN_RESET is %0d", label, flags[FLAG_REQ_IN_RESET]));
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
   endtask
 
   // Soft core reset, then a read while it runs and one after it.
@@ -184,7 +313,7 @@
     #(SELECT_AFTER_RESET_NS);
     reg_write((REG_GATE0 + 16'd2), 32'h0000_3311);
     check_reg((REG_GATE0 + 16'd2), 32'h0000_3311, "GATE2 written by the first frame after rst_n");
-    check_reg(REG_ID, CHIP_ID, "ID");
+    check_reg(REG_ID, ID_VALUE, "ID");
 
     // reset values
     check_reg(REG_PRESCALE, 32'd2, "PRESCALE");
@@ -202,7 +331,7 @@
     check_reg(REG_LOCK_THRESHOLD, 32'h0000_FFFF, "LOCK_THRESHOLD width");
     check_reg(REG_UNLOCK_THRESHOLD, 32'h0000_FFFF, "UNLOCK_THRESHOLD width");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    check_reg(REG_IRQ_ENABLE, 32'h0000_01FF, "IRQ_ENABLE width");
+    check_reg(REG_IRQ_ENABLE, EVERY_FLAG, "IRQ_ENABLE width");
     reg_write(REG_IRQ_ENABLE, 32'd0);
     reg_write(REG_BIST_INJECT, 32'hFFFF_FFFF);
     check_reg(REG_BIST_INJECT, 32'h81FF_000F, "BIST_INJECT width");
@@ -210,7 +339,7 @@
     reg_write((REG_GATE0 + 16'd7), 32'hFFFF_FFFF);
     check_reg((REG_GATE0 + 16'd7), 32'h0000_FFFF, "GATE7 width");
     reg_write(REG_ID, 32'h1234_5678);
-    check_reg(REG_ID, CHIP_ID, "ID after a write");
+    check_reg(REG_ID, ID_VALUE, "ID after a write");
     foreach (undefined_addresses[i]) begin
       reg_write(undefined_addresses[i], 32'hA5A5_A5A5);
       check_reg(undefined_addresses[i], 32'd0, "undefined address");
@@ -275,7 +404,7 @@
     reg_read(REG_IRQ_FLAGS, value);
     if (value[FLAG_REFUSED])
       fail("REFUSED set by writes to the memory windows while acquiring");
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
 
     // readout and clear refused while acquiring
     reg_write(REG_IRQ_ENABLE, 32'(1) << FLAG_REFUSED);
@@ -296,7 +425,7 @@
     reg_read(REG_IRQ_FLAGS, value);
     if (!value[FLAG_REFUSED])
       fail("REFUSED not set by CLEAR while acquiring");
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
     reg_write(REG_IRQ_ENABLE, 32'd0);
     words = '{32'(1) << CONTROL_STOP};
     reg_write_words(REG_CONTROL, words, 0.0);
@@ -304,7 +433,7 @@
     reg_read(REG_IRQ_FLAGS, value);
     if (!value[FLAG_DRAINED] || value[FLAG_REFUSED])
       fail($sformatf("IRQ_FLAGS 0x%03h after STOP with an early select rise", value));
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
 
     // a window write while drained sets no flag
     reg_write(WINDOW_PATTERN + 16'd3, 32'h0000_00AA);
@@ -318,7 +447,7 @@
     reg_read(REG_IRQ_FLAGS, value);
     if (!value[FLAG_REFUSED])
       fail("REFUSED not set by START and CLEAR in one write");
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
     control(CONTROL_STOP);
     check_reg(REG_IRQ_FLAGS, 32'd0, "IRQ_FLAGS after STOP with no acquisition");
 
@@ -343,7 +472,7 @@
     reg_write((REG_GATE0 + 16'd1), 32'h0000_2211);
     check_reg((REG_GATE0 + 16'd1), 32'h0000_2211, "GATE1 after a core reset as the first access");
     chip_reset(RESET_MIN_NS);
-    check_reg(REG_ID, CHIP_ID, "ID as the first access");
+    check_reg(REG_ID, ID_VALUE, "ID as the first access");
     core_reset_and_read("core reset as the second access");
     reg_write((REG_GATE0 + 16'd1), 32'h0000_2233);
     check_reg((REG_GATE0 + 16'd1), 32'h0000_2233, "GATE1 after a core reset as the second access");
@@ -356,7 +485,7 @@
     if (!value[FLAG_REQ_IN_RESET])
       fail("REQ_IN_RESET not set by a write inside a core reset");
     check_reg((REG_GATE0 + 16'd1), 32'h0000_FF00, "GATE1 written inside a core reset");
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
 
     // rst_n in the middle of a long write: the rest of the frame is ignored
     tx.delete();
@@ -374,7 +503,7 @@
       tx.push_back(second[i]);
     spi_frame(tx, rx, 20.0, SPI_GAP_NS, reset_at);
     check_gates_default("after rst_n inside a write frame");
-    check_reg(REG_ID, CHIP_ID, "ID after rst_n inside a write frame");
+    check_reg(REG_ID, ID_VALUE, "ID after rst_n inside a write frame");
 
     // rst_n falls inside a frame and rises after select: the next frame is armed
     frame_reset_held = 1'b1;
@@ -490,11 +619,11 @@
     reg_read(REG_ID, value);
     frame_start_at = 0.0;
     reg_read(REG_IRQ_FLAGS, flags);
-    answered = (value == CHIP_ID);
+    answered = (value == ID_VALUE);
     if (answered == flags[FLAG_REQ_IN_RESET] || (!answered && value != 0))
       fail($sformatf("read %0.0f ns from the core reset end: ID 0x%08h, REQ_IN_RESET %0d", offset_ns,
                      value, flags[FLAG_REQ_IN_RESET]));
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
   endtask
 
   // Test mode puts every domain on core_clk and takes the resets straight from rst_n. With
@@ -607,7 +736,7 @@
         pulse_rst_n(RESET_MIN_NS);
       end
     join
-    check_reg(REG_ID, CHIP_ID, "ID right after rst_n");
+    check_reg(REG_ID, ID_VALUE, "ID right after rst_n");
     check_reg(REG_PRESCALE, 32'd2, "PRESCALE after rst_n in mid-traffic");
     reg_read(REG_STATUS, value);
     if (value[5])
@@ -693,7 +822,7 @@
     // rst_n inside a core reset, and rst_n with select high, each at its shortest
     control(CONTROL_CORE_RESET);
     pulse_rst_n(RESET_MIN_NS);
-    check_reg(REG_ID, CHIP_ID, "ID after rst_n inside a core reset");
+    check_reg(REG_ID, ID_VALUE, "ID after rst_n inside a core reset");
     reg_read(REG_IRQ_FLAGS, value);
     if (value[FLAG_REQ_IN_RESET])
       fail("REQ_IN_RESET survives rst_n");
@@ -710,7 +839,7 @@
         pulse_rst_n(RESET_MIN_NS);
       end
     join
-    check_reg(REG_ID, CHIP_ID, "ID after rst_n and select high together");
+    check_reg(REG_ID, ID_VALUE, "ID after rst_n and select high together");
     check_gates_default("after rst_n and select high together");
 
     // the first tag beats after rst_n and after each soft reset
@@ -745,7 +874,7 @@
           pulse_rst_n(RESET_MIN_NS);
         end
       join
-      check_reg(REG_ID, CHIP_ID, $sformatf("ID after rst_n %0d ns into a read", step * 35));
+      check_reg(REG_ID, ID_VALUE, $sformatf("ID after rst_n %0d ns into a read", step * 35));
     end
 
     // rst_n swept across the cycles of one FIFO write
@@ -852,7 +981,7 @@
       fail("LOCK_LOST flag not set");
     if (irq !== 1'b1)
       fail("irq not high with LOCK_LOST set");
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
     wait_lock(real'(30 * 4 * laser_period_ps) / 1000.0, "lock at 12500 ps");
     check_period("locked at 12500 ps");
 
@@ -1426,7 +1555,7 @@
     reg_read(REG_IRQ_FLAGS, value);
     if (!value[FLAG_BIST_DONE])
       fail({label, ": BIST_DONE flag not set"});
-    reg_write(REG_IRQ_FLAGS, 32'h1FF);
+    reg_write(REG_IRQ_FLAGS, EVERY_FLAG);
   endtask
 
   // A BIST run cut by rst_n in the up(r1, w0) element of its first pass (cycles 1,536 to
@@ -1542,6 +1671,8 @@
     reg_write(REG_BIST_INJECT, 32'h8000_0000 | (32'h1A7 << 16) | 32'd5);
     check_reg(REG_BIST_INJECT, 32'h81A7_0005, "BIST_INJECT");
     bist_run("BIST with a fault in bank 5", 32'h0001_0020, 5, 9'h1A7);
+    reg_write(REG_BIST_INJECT, 32'h8000_0000 | (32'h0C3 << 16) | 32'd1);
+    bist_run("BIST with a fault in bank 1", 32'h0001_0002, 1, 9'h0C3);
     reg_write(REG_BIST_INJECT, 32'h8000_0000 | (32'h03C << 16) | 32'd8);
     bist_run("BIST with a fault in the pattern macro", 32'h0001_0100, 8, 9'h03C);
     reg_write(REG_BIST_INJECT, 32'h0);
@@ -1559,4 +1690,11 @@
       expect_equal($sformatf("bank 7 word %0d after CLEAR", 505 + i), words[i], 0);
 
     bist_tag_reset();
+
+    // With the laser off no tag is placed, so STOP closes at once and no pulse is counted.
+    control(CONTROL_START);
+    #500.0;
+    control(CONTROL_STOP);
+    wait_status(STATUS_DRAINED, 1'b1, 5000.0, "stop with no tag placed");
+    check_reg(REG_PULSES, 32'd0, "PULSES of an acquisition with no tag placed");
   endtask
diff --git a/tb/tb_spi.svh b/tb/tb_spi.svh
index 846f82c..b7efae3 100644
--- a/tb/tb_spi.svh
+++ b/tb/tb_spi.svh
@@ -181,6 +181,10 @@
           push_bits(tx, 32'h0, 32);
       end
       spi_frame(tx, rx, access_hold_ns);
+      if (access_write && access_address == REG_IRQ_FLAGS && access_words[0][G2_DROPPED_FLAG])
+        g2_dropped_due = 1'b0;
+      if (access_write && access_address == REG_CONTROL && access_words[0][CONTROL_CORE_RESET])
+        g2_dropped_due = 1'b0;
       if (!access_write) begin
         access_words.delete();
         for (int i = 0; i < access_count; i++)
diff --git a/tb/tb_steps.svh b/tb/tb_steps.svh
index e139cc2..246b6be 100644
--- a/tb/tb_steps.svh
+++ b/tb/tb_steps.svh
@@ -120,6 +120,13 @@
     return total;
   endfunction
 
+  function automatic longint dropped_total();
+    longint total = 0;
+    for (int bank = 0; bank < 8; bank++)
+      total += counter[COUNT_DROPPED + bank];
+    return total;
+  endfunction
+
   // Reads the pattern bins that the model expects to be non-zero, each alone or as one
   // block, whichever is shorter. Their total must equal PULSES, so a count in any other
   // bin would show as a shortfall.
@@ -168,6 +175,7 @@
     longint singles_total = 0;
     longint expected_pulses;
     longint slack;
+    logic [31:0] flags;
 
     read_counters();
     for (int channel = 0; channel < 8; channel++)
@@ -228,6 +236,14 @@
                    longint'(counter[COUNT_RETIRED + bank]) + longint'(counter[COUNT_DROPPED + bank]),
                    model.prefix_generated(bank, words));
 
+    // G2_DROPPED against the drops counted since it was last cleared
+    if (dropped_total() != 0)
+      g2_dropped_due = 1'b1;
+    reg_read(REG_IRQ_FLAGS, flags);
+    if (flags[G2_DROPPED_FLAG] !== g2_dropped_due)
+      fail($sformatf("%s: G2_DROPPED is %0d with %0d updates dropped in the acquisition, %0s since the flag was cleared",
+                     label, flags[G2_DROPPED_FLAG], dropped_total(), g2_dropped_due ? "some" : "none"));
+
     // acquisition length, START to STOP
     expect_within({label, ": ACQ_CYCLES"}, counter[COUNT_CYCLES],
                   longint'(real'(acquisition_stop_ps - acquisition_start_ps) / (core_period_ns * 1000.0)) - 16,
diff --git a/tests/receiver_tb.sv b/tests/receiver_tb.sv
index 70321b7..250e1cc 100644
--- a/tests/receiver_tb.sv
+++ b/tests/receiver_tb.sv
@@ -9,7 +9,7 @@ module receiver_tb;
   localparam logic [15:0] REG_INVALID_TAGS = 16'h0022;
   localparam logic [15:0] REG_FIFO_HIGH_WATER = 16'h0026;
   localparam logic [31:0] CONTROL_START = 32'h0000_0001;
-  localparam logic [31:0] CHIP_ID = 32'h4741_4C01;
+  localparam logic [31:0] CHIP_ID = 32'h4741_4C02;
   localparam logic [3:0]  CHANNEL_INVALID = 4'd9;
   localparam real         SPI_HALF_NS = 20.0;
 
