// Tag port capture and the asynchronous FIFO that brings tags into the core clock.
module tag_rx
  import galah_pkg::CHANNEL_NONE;
  import galah_pkg::CHANNEL_SYNC;
(
  input  logic        tag_clk,
  input  logic        tag_rst_n,
  input  logic [31:0] tag_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        scan_en,
  input  logic        counter_clear,
  output logic        tag_valid,
  output logic [3:0]  tag_channel,
  output logic [27:0] tag_time,
  output logic        overflow_seen,
  output logic [31:0] invalid_count,
  output logic [31:0] overflow_count,
  output logic [4:0]  fifo_high_water
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // FIFO RESETS
  // Either domain's reset clears the write side at once and raises a flush
  // request on the core side. The read side takes the request through a
  // synchronizer and clears itself on core edges, so the loop and the counters
  // never see it change between two edges. The write side's pointers pass two
  // registers more than the request, so their jump back to zero always lands
  // inside the flush.
  logic fifo_rst_n_async;
  logic flush_request_n;
  logic read_running;
  logic flush;
  logic read_clean;
  logic write_rst_n;

  assign fifo_rst_n_async = tag_rst_n & core_rst_n;

  reset_sync u_read_reset (
    .clk(core_clk),
    .rst_n_async(fifo_rst_n_async),
    .test_mode(test_mode),
    .test_rst_n(test_rst_n),
    .rst_n(flush_request_n)
  );

  sync_bits u_flush_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(flush_request_n),
    .q(read_running)
  );

  assign flush = !read_running;

  // The read side's clock stops during a memory test, and a tag reset that
  // meets it there is flushed only once the clock runs again. Until the read
  // side has flushed after a tag reset, the write side is therefore held in
  // reset, so that it never starts again from zero against a stale read
  // pointer. With the clock running the flush is long done when a tag reset
  // ends, and the flag sets on the next core edge, ahead of the tag edge at
  // which the write side would leave reset.
  always_ff @(posedge core_clk or negedge tag_rst_n) begin
    if (!tag_rst_n) begin
      read_clean <= 1'b0;
    end else if (flush) begin
      read_clean <= 1'b1;
    end
  end

  // In test mode the flag is masked: it sits in a scan chain, and shifted
  // data would otherwise clear the write side's synchronizer mid-shift.
  reset_sync u_write_reset (
    .clk(tag_clk),
    .rst_n_async(fifo_rst_n_async && (read_clean || test_mode)),
    .test_mode(test_mode),
    .test_rst_n(test_rst_n),
    .rst_n(write_rst_n)
  );

  // CAPTURE
  logic [3:0]  capture_channel;
  logic [27:0] capture_time;

  always_ff @(posedge tag_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_channel <= CHANNEL_NONE;
    end else begin
      capture_channel <= tag_data[31:28];
    end
  end

  always_ff @(posedge tag_clk) begin
    capture_time <= tag_data[27:0];
  end

  // WRITE POINTER
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_write_side;
  logic                    capture_is_tag;
  logic                    fifo_full;
  logic                    write_enable;
  logic                    write_overflow;

  sync_bits #(
    .WIDTH(POINTER_BITS)
  ) u_read_gray_sync (
    .clk(tag_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_write_side)
  );

  assign capture_is_tag = capture_channel != CHANNEL_NONE;
  assign fifo_full = write_gray == {~read_gray_write_side[POINTER_BITS-1:POINTER_BITS-2], read_gray_write_side[POINTER_BITS-3:0]};
  assign write_enable = capture_is_tag && !fifo_full;
  assign write_overflow = capture_is_tag && fifo_full;

  always_ff @(posedge tag_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // STORAGE
  logic [DEPTH-1:0][31:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    clock_gate u_entry_gate (
      .clk(tag_clk),
      .enable(write_enable && write_pointer[3:0] == entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {capture_channel, capture_time};
    end

    assign storage[entry] = entry_data;
  end

  // OVERFLOW EVENTS
  // Overflows are counted in Gray code on the write side and summed in the core
  // domain, so the 32-bit count never has to cross the clock boundary.
  logic [3:0] overflow_gray;
  logic [3:0] overflow_binary;

  always_ff @(posedge tag_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow_binary <= '0;
      overflow_gray <= '0;
    end else if (write_overflow) begin
      overflow_binary <= overflow_binary + 1'b1;
      overflow_gray <= (overflow_binary + 1'b1) ^ ((overflow_binary + 1'b1) >> 1);
    end
  end

  // READ POINTER
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_held;
  logic [POINTER_BITS-1:0] write_gray_read_side;
  logic                    fifo_empty;
  logic                    read_enable;
  logic [31:0]             read_entry;
  logic                    output_clk;

  sync_bits #(
    .WIDTH(POINTER_BITS)
  ) u_write_gray_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_held <= '0;
      write_gray_read_side <= '0;
    end else if (flush) begin
      write_gray_held <= '0;
      write_gray_read_side <= '0;
    end else begin
      write_gray_held <= write_gray_synced;
      write_gray_read_side <= write_gray_held;
    end
  end

  assign fifo_empty = read_gray == write_gray_read_side;
  assign read_enable = !fifo_empty && !flush;
  assign read_entry = storage[read_pointer[3:0]];

  // The read pointer and the output register's tag clock only for a read or
  // a flush. The synchronizers and the valid bit clock in every cycle.
  clock_gate u_output_gate (
    .clk(core_clk),
    .enable(read_enable || flush),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // OUTPUT REGISTER
  logic entry_is_tag;
  logic entry_is_invalid;

  assign entry_is_tag = read_entry[31:28] <= CHANNEL_SYNC;
  assign entry_is_invalid = !entry_is_tag;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= read_enable && entry_is_tag;
    end
  end

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_channel <= '0;
      tag_time <= '0;
    end else if (flush) begin
      tag_channel <= '0;
      tag_time <= '0;
    end else begin
      tag_channel <= read_entry[31:28];
      tag_time <= read_entry[27:0];
    end
  end

  // STATUS GROUP
  // The fill level and the overflow arrivals clock only until they settle.
  // An empty FIFO has a fill level of zero, so the level holds once it is
  // zero and no read is due, and the seen count holds while no overflow step
  // arrives.
  logic status_clk;
  logic status_enable;

  clock_gate u_status_gate (
    .clk(core_clk),
    .enable(status_enable),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  // FILL LEVEL
  logic [POINTER_BITS-1:0] fill_level;
  logic [POINTER_BITS-1:0] fill_level_q;

  assign fill_level = from_gray(write_gray_read_side) - read_pointer;

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_level_q <= '0;
    end else if (flush) begin
      fill_level_q <= '0;
    end else begin
      fill_level_q <= fill_level;
    end
  end

  // OVERFLOW ARRIVALS
  logic [3:0] overflow_gray_synced;
  logic [3:0] overflow_gray_held;
  logic [3:0] overflow_gray_core;
  logic [3:0] overflow_seen_binary;
  logic [3:0] overflow_new_binary;
  logic [3:0] overflow_step;

  sync_bits #(
    .WIDTH(4)
  ) u_overflow_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(overflow_gray),
    .q(overflow_gray_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_gray_held <= '0;
      overflow_gray_core <= '0;
    end else if (flush) begin
      overflow_gray_held <= '0;
      overflow_gray_core <= '0;
    end else begin
      overflow_gray_held <= overflow_gray_synced;
      overflow_gray_core <= overflow_gray_held;
    end
  end

  assign overflow_new_binary[3] = overflow_gray_core[3];
  assign overflow_new_binary[2] = overflow_new_binary[3] ^ overflow_gray_core[2];
  assign overflow_new_binary[1] = overflow_new_binary[2] ^ overflow_gray_core[1];
  assign overflow_new_binary[0] = overflow_new_binary[1] ^ overflow_gray_core[0];
  assign overflow_step = overflow_new_binary - overflow_seen_binary;
  assign status_enable = read_enable || flush || fill_level_q != '0 || overflow_step != '0 || overflow_seen;

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen_binary <= '0;
      overflow_seen <= 1'b0;
    end else if (flush) begin
      overflow_seen_binary <= '0;
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen_binary <= overflow_new_binary;
      overflow_seen <= overflow_step != '0;
    end
  end

  // COUNTERS
  // The counters are core state, so a tag domain reset alone leaves them.
  logic counter_clk;
  logic invalid_increment;
  logic overflow_increment;
  logic high_water_raise;
  logic [32:0] overflow_sum;

  assign invalid_increment = read_enable && entry_is_invalid;
  assign overflow_increment = overflow_step != '0 && !flush;
  assign high_water_raise = fill_level_q > fifo_high_water;
  assign overflow_sum = {1'b0, overflow_count} + {29'b0, overflow_step};

  clock_gate u_counter_gate (
    .clk(core_clk),
    .enable(counter_clear || invalid_increment || overflow_increment || high_water_raise),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      invalid_count <= '0;
      overflow_count <= '0;
      fifo_high_water <= '0;
    end else if (counter_clear) begin
      invalid_count <= '0;
      overflow_count <= '0;
      fifo_high_water <= '0;
    end else begin
      if (invalid_increment && invalid_count != '1) begin
        invalid_count <= invalid_count + 1'b1;
      end
      if (overflow_increment) begin
        overflow_count <= overflow_sum[32] ? '1 : overflow_sum[31:0];
      end
      if (high_water_raise) begin
        fifo_high_water <= fill_level_q;
      end
    end
  end

endmodule
