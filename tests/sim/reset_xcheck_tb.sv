// Four-state reset bench: from an unknown start, one minimum-length rst_n pulse must leave every control output known.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  `include "probes.svh"

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real TAG_PERIOD_NS = 10.0;
  localparam real SPI_HALF_NS = 20.0;
  localparam real RESET_NS = 5.0;              // minimum rst_n pulse at the pad
  localparam int  SETTLE_CYCLES = 16;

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

  int unknown;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tag_clk = 1'b0;
    #3.1;
    forever #(TAG_PERIOD_NS / 2.0) tag_clk = ~tag_clk;
  end

  // CHECKS
  task automatic expect_known(string what, logic [3:0] value);
    if ($isunknown(value)) begin
      $display("FAIL reset: %s is %b at %0.3f ns", what, value, $realtime);
      unknown++;
    end
  endtask

  task automatic check_outputs(string when);
    expect_known({"lock ", when}, lock);
    expect_known({"irq ", when}, irq);
    expect_known({"scan_out ", when}, scan_out);
    expect_known({"spi_miso ", when}, dut.u_pad_spi_miso.c2p);
  endtask

  // One mode 0 bit: MOSI set on the falling edge, MISO read before the rising edge.
  task automatic spi_bit(input bit out_bit, output logic in_bit, input string what);
    spi_mosi = out_bit;
    #(SPI_HALF_NS - 1.0);
    in_bit = spi_miso;
    expect_known({"spi_miso ", what}, in_bit);
    #1.0;
    spi_sck = 1'b1;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
  endtask

  // MAIN
  initial begin
    logic [63:0] frame;
    logic [7:0]  status;
    logic [31:0] id;
    logic [31:0] chip_id;
    logic        in_bit;
    int          probe_unknown;

    // The specification gives each revision its own ID, so the run names it.
    if (!$value$plusargs("chip_id=%h", chip_id)) begin
      $display("FAIL reset: no +chip_id given");
      $error("no chip ID");
      $finish;
    end

    unknown = 0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    tag_data = 32'hF000_0000;                  // no tag
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Every flop starts unknown and the clocks run before the pulse, which
    // falls just after a core clock edge.
    rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    #0.5;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
`ifdef PLANT_UNKNOWN_STATE
    // Bad input: the BIST sequencer state as if its flop had missed the reset
    dut.u_core.u_mbist_ctrl.state = dut.u_core.u_mbist_ctrl.state_t'('x);
`endif

    // OUTPUTS AND STATE AFTER RESET
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1.0;
    check_outputs("after reset");
    check_probes(probe_unknown);
    unknown += probe_unknown;

    // SELECTED
    // The first frame after reset reads the status byte and the chip ID.
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    if (dut.u_pad_spi_miso.c2p !== 1'b1) begin
      $display("FAIL reset: spi_miso is %b with select low, not the status byte's first bit", dut.u_pad_spi_miso.c2p);
      unknown++;
    end
    frame = {8'h03, 16'h0000, 8'h00, 32'h0};
    for (int i = 63; i >= 0; i--) begin
      spi_bit(frame[i], in_bit, $sformatf("in frame bit %0d", 63 - i));
      if (i >= 56)
        status[i - 56] = in_bit;
      if (i < 32)
        id[i] = in_bit;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(SPI_HALF_NS);
    check_outputs("after the first frame");
    $display("status byte %b, ID %h", status, id);
    if (status[7:5] !== 3'b101 || id !== chip_id) begin
      $display("FAIL reset: first frame reads status %b and ID %h", status, id);
      unknown++;
    end

    if (unknown == 0) begin
      $display("PASS reset: %0d outputs and %0d internal registers known after a %0.1f ns rst_n pulse",
               4, PROBES, RESET_NS);
    end else begin
      $display("FAIL reset: %0d unknown values", unknown);
      $error("unknown values after reset");
    end
    $finish;
  end

endmodule
