// BIST started in the cycle in which the tag receiver's output register loads a sync.
`timescale 1ns / 1ps

module bist_sync_tb;

  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_IRQ_FLAGS = 16'h0003;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] REG_PERIOD = 16'h0009;
  localparam logic [15:0] REG_MISSED_SYNCS = 16'h0024;
  localparam int          CONTROL_BIST_START = 5;
  localparam int          FLAG_LOCK_GAINED = 0;
  localparam int          FLAG_LOCK_LOST = 1;
  localparam int          FLAG_BIST_DONE = 4;
  localparam int          STATUS_LOCK = 2;
  localparam int          STATUS_BIST_BUSY = 4;
  localparam int          STATUS_BIST_DONE = 7;
  localparam int          STATUS_BIST_FAIL = 8;
  localparam logic [31:0] STATUS_CHECKED = (32'(1) << STATUS_LOCK) | (32'(1) << STATUS_BIST_BUSY)
                                          | (32'(1) << STATUS_BIST_DONE) | (32'(1) << STATUS_BIST_FAIL);
  localparam logic [3:0]  CHANNEL_SYNC = 4'd8;
  localparam logic [3:0]  CHANNEL_NONE = 4'd15;
  localparam real         SPI_HALF_NS = 20.0;
  localparam real         WRITE_EDGE_NS = 2260.0;      // select low to the edge that writes

  // SYNC TRAIN
  // P = 4 after reset and T = 13,158 ps. The first sync sets the phase, the
  // second the period, and the next sixteen errors under the lock threshold
  // declare lock, so sync 18 is the one that gains lock. It is 150 ps late.
  localparam int          LASER_PERIOD_PS = 13158;
  localparam int          SYNC_PERIOD_PS = 4 * LASER_PERIOD_PS;
  localparam int          FIRST_SYNC_PS = 1000000;
  localparam int          HELD_SYNC = 18;
  localparam int          LAST_SYNC = 21;
  localparam int          HELD_OFFSET_PS = 150;
  localparam int          SYNC_SPACING_BEATS = 5;
  localparam int          FIRST_SYNC_BEAT = 800;

  // SWEEP
  // The edge of the SPI write of BIST_START moves against the beat of sync 18
  // by a step of under one core cycle per trial. Runs differ in the first
  // offset, so that each puts the write at another point of the core cycle.
  localparam real         SWEEP_FIRST_NS = -8.0;
  localparam real         SWEEP_STEP_NS = 8.0;
  localparam int          SWEEP_TRIALS = 9;

  // PORTS
  logic        core_clk;
  logic        tag_clk;
  logic        spi_sck;
  logic        rst_n;
  logic [31:0] tag_data;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         lock;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  galah_chip dut (
    .core_clk (core_clk),
    .tag_clk  (tag_clk),
    .spi_sck  (spi_sck),
    .rst_n    (rst_n),
    .tag_data (tag_data),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .lock     (lock),
    .irq      (irq),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CLOCKS
  // The tag clock restarts half a beat after a core edge in every trial, so
  // each trial meets the same phase between the two clocks and only the SPI
  // write moves.
  real core_period_ns;
  bit  tag_clock_run;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tag_clk = 1'b0;
    forever begin
      wait (tag_clock_run);
      #5.0;
      tag_clk = 1'b1;
      #5.0;
      tag_clk = 1'b0;
    end
  end

  // PIN TIMING
  // Core cycles are counted at the bench, and the rises of lock and irq are
  // taken against that count.
  int core_cycle;
  int lock_rise_cycle;
  int irq_rise_cycle;
  int lock_falls;

  initial core_cycle = 0;

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge lock)
    lock_rise_cycle = core_cycle;

  always @(posedge irq)
    irq_rise_cycle = core_cycle;

  always @(negedge lock)
    if (rst_n === 1'b1)
      lock_falls++;

  // CHECKS
  int error_count;

  function automatic void expect_equal(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      error_count++;
      $display("%0.3f ns: ERROR %s is %0d (0x%0h), expected %0d (0x%0h)", $realtime, what,
               $signed(got), got, $signed(want), want);
    end
  endfunction

  function automatic void fail(string what);
    error_count++;
    $display("%0.3f ns: ERROR %s", $realtime, what);
  endfunction

  // TAG PORT
  // A beat is driven at a falling edge of tag_clk and held for one beat, and
  // the time lines then hold the tag's time, as the converter does.
  realtime restart_at;

  function automatic realtime beat_time(input int beat);
    return restart_at + 10.0 * real'(beat + 1);
  endfunction

  function automatic logic [27:0] sync_time(input int sync);
    return 28'(FIRST_SYNC_PS + sync * SYNC_PERIOD_PS + (sync == HELD_SYNC ? HELD_OFFSET_PS : 0));
  endfunction

  task automatic send_sync(input int sync, input int beat);
    if (beat_time(beat) > $realtime)
      #(beat_time(beat) - $realtime);
    tag_data = {CHANNEL_SYNC, sync_time(sync)};
    #10.0;
    tag_data = {CHANNEL_NONE, sync_time(sync)};
  endtask

  // SPI HOST
  // Mode 0: MOSI changes while spi_sck is low, and MISO is sampled just
  // before the rising edge that follows its launch. Edge n of a frame comes
  // 20 + 40 n ns after select falls.
  task automatic spi_access(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] write_data, input int words,
                            output logic [31:0] read_data[$]);
    logic [55:0] out_bits;
    logic [31:0] word;
    int          edges;
    out_bits = {command, address, write_data};
    edges = command == 8'h02 ? 56 : 32 + 32 * words;
    read_data.delete();
    word = '0;
    spi_cs_n = 1'b0;
    #(2.0 * SPI_HALF_NS);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      spi_mosi = edge_index <= 56 && command == 8'h02 || edge_index <= 24 ? out_bits[56 - edge_index] : 1'b0;
      #(SPI_HALF_NS);
      if (edge_index >= 33) begin
        word = {word[30:0], spi_miso};
        if ((edge_index - 32) % 32 == 0)
          read_data.push_back(word);
      end
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(3.0 * SPI_HALF_NS);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_access(8'h03, address, 32'h0, 1, words);
    value = words[0];
  endtask

  task automatic reg_read_pair(input logic [15:0] address, output logic [31:0] first,
                               output logic [31:0] second);
    logic [31:0] words[$];
    spi_access(8'h03, address, 32'h0, 2, words);
    first = words[0];
    second = words[1];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored[$];
    spi_access(8'h02, address, value, 1, ignored);
  endtask

  // RESET
  // rst_n falls in test mode, where it reaches every flop directly, so the
  // reset acts from any power-up state.
  task automatic chip_reset();
    tag_clock_run = 1'b0;
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    tag_data = {CHANNEL_NONE, 28'd0};
    #200.0;
    @(posedge core_clk);
    tag_clock_run = 1'b1;
    restart_at = $realtime;
    #100.0;
    rst_n = 1'b1;
    lock_falls = 0;
    lock_rise_cycle = -1;
    irq_rise_cycle = -1;
    #2000.0;
  endtask

  // WATCHDOG
  initial begin
    #2000000.0;
    $display("ERROR watchdog at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $error("bist_sync_tb hung");
    $finish;
  end

  // ONE TRIAL
  // With with_bist set, the SPI edge that writes BIST_START comes bist_at_ns
  // after the beat of sync 18. The time field stays on the sync grid across
  // the run, as if the converter had been quiet, so the loop must see sync 18
  // once and then sync 19 one interval later.
  logic [31:0] reference_period;
  logic [31:0] reference_error;
  int          trial_delay[$];

  task automatic run_trial(input string name, input bit with_bist, input real bist_at_ns);
    logic [31:0] value;
    logic [31:0] period;
    logic [31:0] phase_error;
    logic [31:0] status;
    logic [31:0] flags;
    realtime     held_beat_at;
    realtime     write_at;
    int          wait_cycles;
    int          first_beat;

    chip_reset();
    reg_write(REG_IRQ_ENABLE, 32'(1) << FLAG_BIST_DONE);

    held_beat_at = beat_time(FIRST_SYNC_BEAT + HELD_SYNC * SYNC_SPACING_BEATS);
    write_at = held_beat_at + bist_at_ns - WRITE_EDGE_NS;
    if (with_bist && write_at < $realtime)
      fail($sformatf("%s: the BIST write would start before the first sync", name));
    fork
      for (int sync = 1; sync <= HELD_SYNC; sync++)
        send_sync(sync, FIRST_SYNC_BEAT + sync * SYNC_SPACING_BEATS);
      if (with_bist) begin
        if (write_at > $realtime)
          #(write_at - $realtime);
        reg_write(REG_CONTROL, 32'(1) << CONTROL_BIST_START);
      end
    join

    if (with_bist) begin
      wait_cycles = 0;
      while (irq !== 1'b1 && wait_cycles < 20000) begin
        @(posedge core_clk);
        wait_cycles++;
      end
      if (irq !== 1'b1)
        fail($sformatf("%s: irq did not rise for BIST_DONE", name));
    end
    #500.0;

    // SYNC 18 TAKEN ONCE
    // A second take of sync 18 is a correction by zero intervals with the
    // residual as its error, so PHASE_ERROR would read about 110 ps. A lost
    // sync 18 leaves the 0 ps of sync 17 and counts a missed sync at sync 19.
    if (lock !== 1'b1)
      fail($sformatf("%s: lock is low after sync 18", name));
    reg_read_pair(REG_PERIOD, period, phase_error);
    expect_equal({name, ": PHASE_ERROR after sync 18"}, phase_error, 32'(HELD_OFFSET_PS));
    expect_equal({name, ": PERIOD after sync 18"}, period, 32'(LASER_PERIOD_PS));

    // SYNCS 19 TO 21
    first_beat = int'(($realtime - restart_at) / 10.0) + SYNC_SPACING_BEATS;
    for (int sync = HELD_SYNC + 1; sync <= LAST_SYNC; sync++)
      send_sync(sync, first_beat + (sync - HELD_SYNC) * SYNC_SPACING_BEATS);
    #500.0;
    reg_read_pair(REG_STATUS, status, flags);
    expect_equal({name, ": STATUS lock and BIST bits"}, status & STATUS_CHECKED,
                 (32'(1) << STATUS_LOCK) | (32'(with_bist) << STATUS_BIST_DONE));
    expect_equal({name, ": LOCK_GAINED and LOCK_LOST"},
                 flags & ((32'(1) << FLAG_LOCK_GAINED) | (32'(1) << FLAG_LOCK_LOST)),
                 32'(1) << FLAG_LOCK_GAINED);
    reg_read(REG_MISSED_SYNCS, value);
    expect_equal({name, ": MISSED_SYNCS"}, value, 0);
    reg_read_pair(REG_PERIOD, period, phase_error);
    if (lock !== 1'b1 || lock_falls != 0)
      fail($sformatf("%s: lock fell %0d times", name, lock_falls));

    if (with_bist) begin
      expect_equal({name, ": PERIOD after sync 21"}, period, reference_period);
      expect_equal({name, ": PHASE_ERROR after sync 21"}, phase_error, reference_error);
      trial_delay.push_back(lock_rise_cycle - irq_rise_cycle);
      $display("%s: write %0.1f ns after the beat of sync 18, lock rose %0d cycles from irq",
               name, bist_at_ns, lock_rise_cycle - irq_rise_cycle);
    end else begin
      reference_period = period;
      reference_error = phase_error;
      $display("%s: PERIOD %0d, PHASE_ERROR %0d after sync 21", name, period, $signed(phase_error));
    end
  endtask

  // MAIN
  real  first_ns;
  real  step_ns;
  int   trials;
  int   least_delay;
  int   hit_count;
  bit   lock_before_run[$];

  initial begin
    error_count = 0;
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    test_mode = 1'b0;
    tag_clock_run = 1'b0;
    tag_data = {CHANNEL_NONE, 28'd0};
    if (!$value$plusargs("first_ns=%f", first_ns))
      first_ns = SWEEP_FIRST_NS;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = SWEEP_STEP_NS;
    if (!$value$plusargs("trials=%d", trials))
      trials = SWEEP_TRIALS;
    if (step_ns >= core_period_ns)
      fail($sformatf("sweep step of %0.2f ns is not under one core cycle", step_ns));

    run_trial("reference", 1'b0, 0.0);
    for (int trial = 0; trial < trials; trial++)
      run_trial($sformatf("trial %0d", trial), 1'b1, first_ns + step_ns * real'(trial));

    // PLACE OF THE STOP
    // Stop cycle 0 is the last cycle in which the front end runs before BIST.
    // Lock rises with the loop stage of sync 18, four cycles after the output
    // register loads it. A sync loaded in stop cycle -4 or earlier raises lock
    // before the run. One loaded in cycle -3 waits in the last divider stage
    // and gives the least delay from irq to lock, and each later cycle adds
    // one, so a trial's stop cycle is its delay less the least delay, less 3.
    // Steps under one core cycle, with the clocks in the same phase in every
    // trial, move the stop by at most one cycle a trial, so none is skipped.
    least_delay = 1 << 30;
    foreach (trial_delay[i]) begin
      lock_before_run.push_back(trial_delay[i] < -1000);
      if (!lock_before_run[i] && trial_delay[i] < least_delay)
        least_delay = trial_delay[i];
    end
    for (int i = 1; i < trial_delay.size(); i++) begin
      if (lock_before_run[i - 1] && !lock_before_run[i])
        fail($sformatf("trial %0d raised lock after the run, but an earlier trial before it", i));
      if (!lock_before_run[i] && trial_delay[i] != trial_delay[i - 1]
          && trial_delay[i] != trial_delay[i - 1] - 1)
        fail($sformatf("trial %0d moved the stop by more than one cycle", i));
    end
    if (!lock_before_run[trial_delay.size() - 1] || lock_before_run[0])
      fail("the sweep does not reach from a sync held through the run to lock before it");

    hit_count = 0;
    foreach (trial_delay[i]) begin
      if (lock_before_run[i]) begin
        $display("trial %0d: sync 18 passed the loop before the run", i);
      end else begin
        $display("trial %0d: output register loaded sync 18 in stop cycle %0d", i,
                 trial_delay[i] - least_delay - 3);
        if (trial_delay[i] - least_delay - 3 == 0)
          hit_count++;
      end
    end
    if (hit_count == 0)
      fail("no trial loaded sync 18 in the cycle in which the front end stopped");
    $display("%0d trials, %0d with sync 18 loaded in the cycle in which BIST stopped the front end",
             trial_delay.size(), hit_count);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bist_sync_tb: %0d checks failed", error_count);
    end
    $finish;
  end

endmodule
