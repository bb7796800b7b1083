// Chip top: the pad ring around the correlator core.
module galah_chip (
  input  wire         core_clk,
  input  wire         tag_clk,
  input  wire         spi_sck,
  input  wire         rst_n,
  input  wire  [31:0] tag_data,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         lock,
  output wire         irq,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  logic        core_clk_in;
  logic        tag_clk_in;
  logic        spi_sck_in;
  logic        rst_n_in;
  logic [31:0] tag_data_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        lock_out;
  logic        irq_out;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [3:0]  scan_in_in;
  logic [3:0]  scan_out_out;

  // CLOCK AND RESET PADS
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_in)
  );

  sg13g2_IOPadIn u_pad_tag_clk (
    .pad(tag_clk),
    .p2c(tag_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );

  // TAG PORT PADS
  sg13g2_IOPadIn u_pad_tag_data_0 (
    .pad(tag_data[0]),
    .p2c(tag_data_in[0])
  );

  sg13g2_IOPadIn u_pad_tag_data_1 (
    .pad(tag_data[1]),
    .p2c(tag_data_in[1])
  );

  sg13g2_IOPadIn u_pad_tag_data_2 (
    .pad(tag_data[2]),
    .p2c(tag_data_in[2])
  );

  sg13g2_IOPadIn u_pad_tag_data_3 (
    .pad(tag_data[3]),
    .p2c(tag_data_in[3])
  );

  sg13g2_IOPadIn u_pad_tag_data_4 (
    .pad(tag_data[4]),
    .p2c(tag_data_in[4])
  );

  sg13g2_IOPadIn u_pad_tag_data_5 (
    .pad(tag_data[5]),
    .p2c(tag_data_in[5])
  );

  sg13g2_IOPadIn u_pad_tag_data_6 (
    .pad(tag_data[6]),
    .p2c(tag_data_in[6])
  );

  sg13g2_IOPadIn u_pad_tag_data_7 (
    .pad(tag_data[7]),
    .p2c(tag_data_in[7])
  );

  sg13g2_IOPadIn u_pad_tag_data_8 (
    .pad(tag_data[8]),
    .p2c(tag_data_in[8])
  );

  sg13g2_IOPadIn u_pad_tag_data_9 (
    .pad(tag_data[9]),
    .p2c(tag_data_in[9])
  );

  sg13g2_IOPadIn u_pad_tag_data_10 (
    .pad(tag_data[10]),
    .p2c(tag_data_in[10])
  );

  sg13g2_IOPadIn u_pad_tag_data_11 (
    .pad(tag_data[11]),
    .p2c(tag_data_in[11])
  );

  sg13g2_IOPadIn u_pad_tag_data_12 (
    .pad(tag_data[12]),
    .p2c(tag_data_in[12])
  );

  sg13g2_IOPadIn u_pad_tag_data_13 (
    .pad(tag_data[13]),
    .p2c(tag_data_in[13])
  );

  sg13g2_IOPadIn u_pad_tag_data_14 (
    .pad(tag_data[14]),
    .p2c(tag_data_in[14])
  );

  sg13g2_IOPadIn u_pad_tag_data_15 (
    .pad(tag_data[15]),
    .p2c(tag_data_in[15])
  );

  sg13g2_IOPadIn u_pad_tag_data_16 (
    .pad(tag_data[16]),
    .p2c(tag_data_in[16])
  );

  sg13g2_IOPadIn u_pad_tag_data_17 (
    .pad(tag_data[17]),
    .p2c(tag_data_in[17])
  );

  sg13g2_IOPadIn u_pad_tag_data_18 (
    .pad(tag_data[18]),
    .p2c(tag_data_in[18])
  );

  sg13g2_IOPadIn u_pad_tag_data_19 (
    .pad(tag_data[19]),
    .p2c(tag_data_in[19])
  );

  sg13g2_IOPadIn u_pad_tag_data_20 (
    .pad(tag_data[20]),
    .p2c(tag_data_in[20])
  );

  sg13g2_IOPadIn u_pad_tag_data_21 (
    .pad(tag_data[21]),
    .p2c(tag_data_in[21])
  );

  sg13g2_IOPadIn u_pad_tag_data_22 (
    .pad(tag_data[22]),
    .p2c(tag_data_in[22])
  );

  sg13g2_IOPadIn u_pad_tag_data_23 (
    .pad(tag_data[23]),
    .p2c(tag_data_in[23])
  );

  sg13g2_IOPadIn u_pad_tag_data_24 (
    .pad(tag_data[24]),
    .p2c(tag_data_in[24])
  );

  sg13g2_IOPadIn u_pad_tag_data_25 (
    .pad(tag_data[25]),
    .p2c(tag_data_in[25])
  );

  sg13g2_IOPadIn u_pad_tag_data_26 (
    .pad(tag_data[26]),
    .p2c(tag_data_in[26])
  );

  sg13g2_IOPadIn u_pad_tag_data_27 (
    .pad(tag_data[27]),
    .p2c(tag_data_in[27])
  );

  sg13g2_IOPadIn u_pad_tag_data_28 (
    .pad(tag_data[28]),
    .p2c(tag_data_in[28])
  );

  sg13g2_IOPadIn u_pad_tag_data_29 (
    .pad(tag_data[29]),
    .p2c(tag_data_in[29])
  );

  sg13g2_IOPadIn u_pad_tag_data_30 (
    .pad(tag_data[30]),
    .p2c(tag_data_in[30])
  );

  sg13g2_IOPadIn u_pad_tag_data_31 (
    .pad(tag_data[31]),
    .p2c(tag_data_in[31])
  );

  // SPI PADS
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_in)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_out)
  );

  // STATUS PADS
  sg13g2_IOPadOut16mA u_pad_lock (
    .pad(lock),
    .c2p(lock_out)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_out)
  );

  // TEST PADS
  // Nothing reads the scan inputs until the chains are stitched in layout, so
  // their pads are kept from removal.
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_in[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_in[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_out[3])
  );

  // SUPPLY PADS
  // Supply pins are joined by the flow's global connections, so the pads
  // have no ports here and are kept from removal.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // CORE
  galah_core u_core (
    .core_clk(core_clk_in),
    .tag_clk(tag_clk_in),
    .spi_sck(spi_sck_in),
    .rst_n(rst_n_in),
    .tag_data(tag_data_in),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_out),
    .lock(lock_out),
    .irq(irq_out),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .scan_in(scan_in_in),
    .scan_out(scan_out_out)
  );

endmodule
