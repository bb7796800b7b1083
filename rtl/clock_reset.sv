// Test clock selection, reset synchronizers per domain and the unit clock gates by the clock root.
module clock_reset
  import galah_pkg::*;
(
  input  logic                core_clk,                // also scan_clk in test mode
  input  logic                tag_clk,
  input  logic                spi_sck,
  input  logic                rst_n,                   // pad
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                soft_core_reset,
  input  logic                soft_tag_reset,

  // DOMAIN CLOCKS AND RESETS
  output logic                tag_domain_clk,
  output logic                spi_domain_clk,
  output logic                core_rst_n,              // rst_n or soft core reset
  output logic                handshake_rst_n,         // rst_n only, core clock
  output logic                receiver_rst_n,          // as core_rst_n, for the tag receiver alone
  output logic                tag_rst_n,               // rst_n or soft tag reset, tag clock
  output logic                spi_rst_n,               // rst_n only, SPI clock

  // UNIT CLOCK GATES
  input  logic                receiver_clock_enable,
  input  logic                loop_clock_enable,
  input  logic                resampler_clock_enable,
  input  logic                place_clock_enable,
  input  logic                occupancy_clock_enable,
  input  logic                timeout_clock_enable,
  input  logic                pattern_clock_enable,
  input  logic                history_clock_enable,
  input  logic [CHANNELS-1:0] scanner_clock_enable,
  input  logic [CHANNELS-1:0] bank_clock_enable,
  input  logic                counter_clock_enable,
  input  logic                bist_clock_enable,
  output logic                receiver_clk,
  output logic                loop_clk,
  output logic                resampler_clk,
  output logic                place_clk,
  output logic                occupancy_clk,
  output logic                timeout_clk,
  output logic                pattern_clk,
  output logic                history_clk,
  output logic [CHANNELS-1:0] scanner_clk,
  output logic [CHANNELS-1:0] bank_clk,
  output logic                counter_clk,
  output logic                bist_clk
);

  logic core_reset_request_n;
  logic tag_reset_request_n;

  // TEST CLOCK MUXES
  // In test mode the scan clock on the core_clk pad drives every domain, so
  // the scan chains can cross domains. The long way from the core root to the
  // muxes is gated by test_mode, so it stays still in functional use.
  logic scan_leg_clk;

  clock_gate u_scan_leg_gate (
    .clk(core_clk),
    .enable(test_mode),
    .test_enable(scan_en),
    .gated_clk(scan_leg_clk)
  );

  clock_mux u_tag_clock_mux (
    .clk0(tag_clk),
    .clk1(scan_leg_clk),
    .select(test_mode),
    .clk_out(tag_domain_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk0(spi_sck),
    .clk1(scan_leg_clk),
    .select(test_mode),
    .clk_out(spi_domain_clk)
  );

  // RESET SYNCHRONIZERS
  // The soft resets come from registers in the handshake domain, which rst_n
  // alone resets, so they cannot clear themselves. In test mode the soft
  // resets are masked: their registers sit in the scan chains, and shifted data
  // would otherwise reset the synchronizers in the middle of a shift.
  assign core_reset_request_n = rst_n && !(soft_core_reset && !test_mode);
  assign tag_reset_request_n = rst_n && !(soft_tag_reset && !test_mode);

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_reset_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  // The tag receiver gets its own copy of the core reset, so the path into
  // its tag-side FIFO reset starts at a flop beside it and not at the end of
  // the core reset tree.
  reset_sync u_receiver_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_reset_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(receiver_rst_n)
  );

  reset_sync u_handshake_reset_sync (
    .clk(core_clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(handshake_rst_n)
  );

  reset_sync u_tag_reset_sync (
    .clk(tag_domain_clk),
    .rst_n_async(tag_reset_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tag_rst_n)
  );

  reset_sync u_spi_reset_sync (
    .clk(spi_domain_clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(spi_rst_n)
  );

  // UNIT CLOCK GATES
  clock_gate u_receiver_gate (
    .clk(core_clk),
    .enable(receiver_clock_enable),
    .test_enable(scan_en),
    .gated_clk(receiver_clk)
  );

  clock_gate u_loop_gate (
    .clk(core_clk),
    .enable(loop_clock_enable),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  clock_gate u_resampler_gate (
    .clk(core_clk),
    .enable(resampler_clock_enable),
    .test_enable(scan_en),
    .gated_clk(resampler_clk)
  );

  clock_gate u_place_gate (
    .clk(core_clk),
    .enable(place_clock_enable),
    .test_enable(scan_en),
    .gated_clk(place_clk)
  );

  clock_gate u_occupancy_gate (
    .clk(core_clk),
    .enable(occupancy_clock_enable),
    .test_enable(scan_en),
    .gated_clk(occupancy_clk)
  );

  clock_gate u_timeout_gate (
    .clk(core_clk),
    .enable(timeout_clock_enable),
    .test_enable(scan_en),
    .gated_clk(timeout_clk)
  );

  clock_gate u_pattern_gate (
    .clk(core_clk),
    .enable(pattern_clock_enable),
    .test_enable(scan_en),
    .gated_clk(pattern_clk)
  );

  clock_gate u_history_gate (
    .clk(core_clk),
    .enable(history_clock_enable),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  for (genvar bank = 0; bank < CHANNELS; bank++) begin : g_scanner_gate
    clock_gate u_gate (
      .clk(core_clk),
      .enable(scanner_clock_enable[bank]),
      .test_enable(scan_en),
      .gated_clk(scanner_clk[bank])
    );
  end

  for (genvar bank = 0; bank < CHANNELS; bank++) begin : g_bank_gate
    clock_gate u_gate (
      .clk(core_clk),
      .enable(bank_clock_enable[bank]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[bank])
    );
  end

  clock_gate u_counter_gate (
    .clk(core_clk),
    .enable(counter_clock_enable),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  clock_gate u_bist_gate (
    .clk(core_clk),
    .enable(bist_clock_enable),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

endmodule
