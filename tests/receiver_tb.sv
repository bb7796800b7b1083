// Tag receiver status and FIFO flushes: high-water mark, counters and beats across START, soft tag resets and BIST.
`timescale 1ns / 1ps

module receiver_tb;
  import galah_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_IRQ_FLAGS = 16'h0003;
  localparam logic [15:0] REG_OVERFLOW_TAGS = 16'h0023;
  localparam logic [15:0] REG_INVALID_TAGS = 16'h0022;
  localparam logic [15:0] REG_FIFO_HIGH_WATER = 16'h0026;
  localparam logic [31:0] CONTROL_START = 32'h0000_0001;
  localparam logic [31:0] CONTROL_TAG_RESET = 32'h0000_0010;
  localparam logic [31:0] CONTROL_BIST_START = 32'h0000_0020;
  localparam int          STATUS_BIST_BUSY = 4;
  localparam int          FLAG_FIFO_OVERFLOW = 5;
  localparam logic [31:0] CHIP_ID = 32'h4741_4C02;
  localparam logic [3:0]  CHANNEL_INVALID = 4'd9;
  localparam real         SPI_HALF_NS = 20.0;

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
  real core_period_ns;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tag_clk = 1'b0;
    #3.1;
    forever #5.0 tag_clk = ~tag_clk;
  end

  // CHECKS
  int error_count;

  function automatic void expect_equal(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      error_count++;
      $display("%0.3f ns: ERROR %s is %0d (0x%0h), expected %0d (0x%0h)", $realtime, what, got, got, want, want);
    end
  endfunction

  // TAG PORT
  // Words change on the falling edge of tag_clk, which keeps them stable
  // around the rising edge that captures them.
  logic [27:0] last_time;

  task automatic send_beat(input logic [3:0] channel, input logic [27:0] time_ps);
    @(negedge tag_clk);
    tag_data = {channel, time_ps};
    if (channel != CHANNEL_NONE)
      last_time = time_ps;
    @(negedge tag_clk);
    tag_data = {CHANNEL_NONE, last_time};
  endtask

  // Beats on consecutive edges, which fill the FIFO while its read side is
  // stopped.
  task automatic send_burst(input int beats, input logic [27:0] first_time);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge tag_clk);
      tag_data = {CHANNEL_INVALID, first_time + 28'(beat)};
      last_time = first_time + 28'(beat);
    end
    @(negedge tag_clk);
    tag_data = {CHANNEL_NONE, last_time};
  endtask

  // SPI HOST
  // Mode 0: MOSI changes while spi_sck is low, and MISO is sampled just
  // before the rising edge that follows its launch.
  task automatic spi_access(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    logic [55:0] out_bits;
    int          edges;
    out_bits = command == 8'h02 ? {command, address, write_data} : {command, address, 32'h0};
    edges = command == 8'h02 ? 56 : 64;
    read_data = '0;
    spi_cs_n = 1'b0;
    #(2.0 * SPI_HALF_NS);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      spi_mosi = edge_index <= 56 ? out_bits[56 - edge_index] : 1'b0;
      #(SPI_HALF_NS);
      if (edge_index >= 33)
        read_data = {read_data[30:0], spi_miso};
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
    spi_access(8'h03, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_access(8'h02, address, value, ignored);
  endtask

  // WATCHDOG
  initial begin
    #600000.0;
    $display("ERROR watchdog at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $error("receiver_tb hung");
    $finish;
  end

  // STATUS ACROSS START
  task automatic run_status();
    logic [31:0] value;

    // Isolated invalid tags pass the FIFO one at a time, so each read finds
    // one entry.
    for (int tag = 0; tag < 3; tag++) begin
      send_beat(CHANNEL_INVALID, 28'(1000 * (tag + 1)));
      #300.0;
    end
    reg_read(REG_INVALID_TAGS, value);
    expect_equal("INVALID_TAGS before START", value, 3);
    reg_read(REG_FIFO_HIGH_WATER, value);
    expect_equal("FIFO_HIGH_WATER before START", value, 1);

    // START clears the mark with the FIFO empty, and no entry arrives after.
    reg_write(REG_CONTROL, CONTROL_START);
    #2000.0;
    reg_read(REG_FIFO_HIGH_WATER, value);
    expect_equal("FIFO_HIGH_WATER after START with no tag", value, 0);
    reg_read(REG_INVALID_TAGS, value);
    expect_equal("INVALID_TAGS after START with no tag", value, 0);

    send_beat(CHANNEL_INVALID, 28'd9000);
    #1000.0;
    reg_read(REG_FIFO_HIGH_WATER, value);
    expect_equal("FIFO_HIGH_WATER after one tag", value, 1);
    reg_read(REG_INVALID_TAGS, value);
    expect_equal("INVALID_TAGS after one tag", value, 1);
  endtask

  // SOFT TAG RESET IN TRAFFIC
  // Invalid beats on every other edge run through a soft tag reset. The read
  // side must restart level with the write side, so beats sent after the
  // reset are each counted once, and the counters kept across the reset never
  // go back.
  task automatic run_tag_reset();
    logic [31:0] count_before;
    logic [31:0] count_across;
    logic [31:0] count_after;
    logic [31:0] value;
    for (int tag = 0; tag < 10; tag++) begin
      send_beat(CHANNEL_INVALID, 28'(100 * (tag + 1)));
    end
    #300.0;
    reg_read(REG_INVALID_TAGS, count_before);
    expect_equal("INVALID_TAGS ahead of the tag reset", count_before, 10);

    fork
      for (int tag = 0; tag < 400; tag++) begin
        send_beat(CHANNEL_INVALID, 28'(5000 + tag));
      end
      reg_write(REG_CONTROL, CONTROL_TAG_RESET);
    join
    #3000.0;
    reg_read(REG_INVALID_TAGS, count_across);
    // The reset lasts 256 core cycles (2,226 ns) and the write side takes
    // beats again about 85 ns after it, so about 115 of the beats, one every
    // 20 ns, are lost.
    $display("beats taken across the tag reset: %0d of 400", count_across - count_before);
    if (count_across - count_before < 280 || count_across - count_before > 290) begin
      error_count++;
      $display("%0.3f ns: ERROR %0d of 400 beats taken across the tag reset, expected 280 to 290", $realtime, count_across - count_before);
    end
    reg_read(REG_OVERFLOW_TAGS, value);
    expect_equal("OVERFLOW_TAGS across the tag reset", value, 0);

    for (int tag = 0; tag < 7; tag++) begin
      send_beat(CHANNEL_INVALID, 28'(9000 + tag));
    end
    #300.0;
    reg_read(REG_INVALID_TAGS, count_after);
    expect_equal("INVALID_TAGS from 7 beats after the tag reset", count_after - count_across, 7);
    reg_read(REG_FIFO_HIGH_WATER, value);
    if (value == 0 || value > 16) begin
      error_count++;
      $display("%0.3f ns: ERROR FIFO_HIGH_WATER after the tag reset is %0d", $realtime, value);
    end
  endtask

  // FLUSH WHILE THE READ SIDE IS STOPPED
  // The receiver's core clock stops for a memory test. A first run takes 20
  // beats into the 16 entries and counts 4 lost when it ends. A second run
  // takes 20 beats, then a soft tag reset and 6 beats more: the reset discards
  // what the FIFO holds and its lost beats, and the write side takes nothing
  // until the read side has flushed after the run.
  task automatic bist_run_with(input bit tag_reset);
    logic [31:0] status;
    reg_write(REG_CONTROL, CONTROL_BIST_START);
    #200.0;
    send_burst(20, 28'(20000));
    if (tag_reset) begin
      reg_write(REG_CONTROL, CONTROL_TAG_RESET);
      #3000.0;
      send_burst(6, 28'(30000));
    end
    do begin
      #5000.0;
      reg_read(REG_STATUS, status);
    end while (status[STATUS_BIST_BUSY]);
    #300.0;
  endtask

  task automatic run_bist_flush();
    logic [31:0] invalid_before;
    logic [31:0] value;
    reg_read(REG_INVALID_TAGS, invalid_before);

    bist_run_with(1'b0);
    reg_read(REG_OVERFLOW_TAGS, value);
    expect_equal("OVERFLOW_TAGS after a run that lost 4 beats", value, 4);
    reg_read(REG_IRQ_FLAGS, value);
    expect_equal("FIFO_OVERFLOW after a run that lost 4 beats", 32'(value[FLAG_FIFO_OVERFLOW]), 1);
    reg_write(REG_IRQ_FLAGS, 32'(1) << FLAG_FIFO_OVERFLOW);
    reg_read(REG_INVALID_TAGS, value);
    expect_equal("INVALID_TAGS after a run that took 16 beats", value - invalid_before, 16);

    invalid_before = value;
    bist_run_with(1'b1);
    reg_read(REG_OVERFLOW_TAGS, value);
    expect_equal("OVERFLOW_TAGS after a run with a tag reset", value, 4);
    reg_read(REG_IRQ_FLAGS, value);
    expect_equal("FIFO_OVERFLOW after a run with a tag reset", 32'(value[FLAG_FIFO_OVERFLOW]), 0);
    reg_read(REG_INVALID_TAGS, value);
    expect_equal("INVALID_TAGS after a run with a tag reset", value - invalid_before, 0);

    invalid_before = value;
    for (int tag = 0; tag < 5; tag++) begin
      send_beat(CHANNEL_INVALID, 28'(40000 + 100 * tag));
    end
    #300.0;
    reg_read(REG_INVALID_TAGS, value);
    expect_equal("INVALID_TAGS from 5 beats after the runs", value - invalid_before, 5);
    reg_read(REG_OVERFLOW_TAGS, value);
    expect_equal("OVERFLOW_TAGS after the runs", value, 4);
  endtask

  // MAIN
  logic [31:0] value;
  string       test_name;

  initial begin
    error_count = 0;
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    last_time = '0;
    tag_data = {CHANNEL_NONE, 28'd0};

    // Test mode routes every reset straight from rst_n, so its first fall
    // reaches every flop from any power-up state.
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2000.0;

    reg_read(REG_ID, value);
    expect_equal("ID", value, CHIP_ID);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "status";
    case (test_name)
      "status": run_status();
      "tag_reset": run_tag_reset();
      "bist_flush": run_bist_flush();
      default: begin
        error_count++;
        $display("ERROR unknown test %s", test_name);
      end
    endcase

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("receiver_tb: %0d checks failed", error_count);
    end
    $finish;
  end

endmodule
