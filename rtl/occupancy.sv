// Builds one occupancy word per laser pulse from the placed tags, with runs of empty pulses counted apart.
module occupancy
  import galah_pkg::CHANNELS;
(
  input  logic                      core_clk,
  input  logic                      timeout_clk,     // stop timeout count
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      placed_valid,
  input  logic                      placed_is_sync,
  input  logic [2:0]                placed_channel,
  input  logic [31:0]               placed_pulse,
  input  logic                      placed_pass,
  input  logic                      placed_in_range,
  input  logic                      acq_start,
  input  logic                      acq_stop,
  output logic                      acquiring,
  output logic                      word_valid,
  output logic [7:0]                word,
  output logic [31:0]               word_pulse,
  output logic                      empty_valid,
  output logic [7:0]                empty_count,
  output logic                      history_break,
  output logic                      front_drained,
  output logic [31:0]               pulses,
  output logic [CHANNELS-1:0][31:0] singles,
  output logic [31:0]               late_tags,
  output logic [31:0]               gated_tags,
  output logic                      counters_saturated,
  output logic                      occupancy_busy,
  output logic                      timeout_busy
);

  localparam int BREAK_RUN = 64;
  localparam logic [13:0] STOP_TIMEOUT = 14'h3FFF;   // closes on the 16,384th quiet cycle

  // CONTROL ALIGNMENT
  // Start and stop are delayed by two cycles, one for the resampler's grid
  // difference register and one for the divider stage of its wider pulse
  // range, so a tag meets the same acquisition state as without them.
  logic start_early;
  logic stop_early;
  logic start;
  logic stop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_early <= 1'b0;
      stop_early <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
    end else begin
      start_early <= acq_start;
      stop_early <= acq_stop;
      start <= start_early;
      stop <= stop_early;
    end
  end

  // OPEN PULSE STATE
  logic        stopping;
  logic        pulse_open;
  logic [31:0] open_pulse;
  logic [7:0]  open_word;
  logic [6:0]  empty_run;
  logic [31:0] pending;
  logic [13:0] quiet_cycles;

  // TAG CLASSIFICATION
  logic              take;
  logic              detector;
  logic [7:0]        hit_bit;
  logic [32:0]       pulse_difference;
  logic signed [31:0] distance;
  logic              out_of_range;
  logic              first_tag;
  logic              same_pulse;
  logic              later_pulse;
  logic              earlier_pulse;
  logic              boundary_close;
  logic              timeout_close;
  logic              immediate_close;
  logic              close;
  logic              accepted;

  assign take = placed_valid && acquiring;
  assign detector = !placed_is_sync;
  assign hit_bit = detector && placed_pass ? 8'b1 << placed_channel : 8'b0;
  assign pulse_difference = {1'b0, placed_pulse} - {1'b0, open_pulse};
  assign distance = $signed(pulse_difference[31:0]);
  assign out_of_range = take && !placed_in_range;
  assign first_tag = take && placed_in_range && !pulse_open;
  assign same_pulse = take && placed_in_range && pulse_open && distance == 0;
  assign later_pulse = take && placed_in_range && pulse_open && distance > 0;
  assign earlier_pulse = take && placed_in_range && pulse_open && distance < 0;

  // A stop closes intake at the end of the open pulse, so the tag that opens
  // the next pulse is left out. A quiet input closes it after the timeout.
  assign boundary_close = stopping && later_pulse;
  assign timeout_close = stopping && !placed_valid && quiet_cycles == STOP_TIMEOUT;
  assign immediate_close = acquiring && stop && !pulse_open;
  assign close = boundary_close || timeout_close || immediate_close;
  assign accepted = first_tag || same_pulse || (later_pulse && !stopping);

  // PULSE COMPLETION
  // Sums that take the pulse distance are formed from the pulse numbers
  // beside the distance itself, so the distance test only selects among them.
  logic        completes;
  logic        emit;
  logic        word_open;
  logic        close_empty;
  logic        far_empty;
  logic [7:0]  near_empty;
  logic [7:0]  empty_sum;
  logic [6:0]  empty_after_word;

  assign word_open = open_word != 8'b0;
  assign completes = later_pulse || (close && pulse_open);
  assign emit = completes && word_open;
  assign close_empty = pulse_open && !word_open;

  // The empty run is kept only up to the 64 pulses of a history break, so a
  // later pulse 128 or more ahead fills it and a nearer one is summed on 8 bits.
  assign far_empty = pulse_difference[30:7] != '0;
  assign near_empty = {1'b0, pulse_difference[6:0]} + (word_open ? 8'hFF : {1'b0, empty_run});

  always_comb begin
    if (close) begin
      empty_sum = emit ? 8'd0 : {1'b0, empty_run} + {7'b0, close_empty};
    end else if (later_pulse) begin
      empty_sum = far_empty ? 8'(BREAK_RUN) : near_empty;
    end else begin
      empty_sum = {1'b0, empty_run};
    end
  end

  assign empty_after_word = empty_sum > 8'(BREAK_RUN) ? BREAK_RUN[6:0] : empty_sum[6:0];

  // CONTROL
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acquiring <= 1'b0;
      stopping <= 1'b0;
    end else if (start) begin
      acquiring <= 1'b1;
      stopping <= 1'b0;
    end else if (close) begin
      acquiring <= 1'b0;
      stopping <= 1'b0;
    end else if (stop && acquiring) begin
      stopping <= 1'b1;
    end
  end

  // OPEN WORD
  logic state_clk;

  clock_gate u_state_gate (
    .clk(core_clk),
    .enable(take || start || close),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_open <= 1'b0;
      open_pulse <= '0;
      open_word <= '0;
      empty_run <= BREAK_RUN[6:0];
    end else if (start) begin
      pulse_open <= 1'b0;
      open_word <= '0;
      empty_run <= BREAK_RUN[6:0];
    end else if (close) begin
      pulse_open <= 1'b0;
      open_word <= '0;
      empty_run <= empty_after_word;
    end else if (first_tag || later_pulse) begin
      pulse_open <= 1'b1;
      open_pulse <= placed_pulse;
      open_word <= hit_bit;
      empty_run <= empty_after_word;
    end else if (same_pulse) begin
      open_word <= open_word | hit_bit;
    end
  end

  // STOP TIMEOUT
  // The quiet count runs through the whole acquisition and restarts on every
  // placed tag, so a stop that follows a long quiet spell closes at once.
  // It counts in every quiet cycle, so it has a unit clock gate of its own,
  // and the unit's clock stops between tags. Only its low four bits are
  // clocked every cycle; the upper bits take a carry or a restart.
  logic quiet_high_clk;
  logic quiet_restart;
  logic quiet_counting;

  assign quiet_restart = start || placed_valid;
  assign quiet_counting = acquiring && quiet_cycles != STOP_TIMEOUT;
  assign timeout_busy = start || (acquiring && (placed_valid || quiet_cycles != STOP_TIMEOUT));

  clock_gate u_quiet_high_gate (
    .clk(timeout_clk),
    .enable((quiet_restart && quiet_cycles[13:4] != '0) || (quiet_counting && quiet_cycles[3:0] == 4'hF)),
    .test_enable(scan_en),
    .gated_clk(quiet_high_clk)
  );

  always_ff @(posedge timeout_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_cycles[3:0] <= '0;
    end else if (quiet_restart) begin
      quiet_cycles[3:0] <= '0;
    end else if (quiet_cycles != STOP_TIMEOUT) begin
      quiet_cycles[3:0] <= quiet_cycles[3:0] + 4'd1;
    end
  end

  always_ff @(posedge quiet_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_cycles[13:4] <= '0;
    end else if (quiet_restart) begin
      quiet_cycles[13:4] <= '0;
    end else begin
      quiet_cycles[13:4] <= quiet_cycles[13:4] + 10'd1;
    end
  end

  // EMPTY RUN ACCUMULATION
  // Empty pulses drain from the registered count only, so one tag's addition
  // reaches the output a cycle later, and only in cycles without a word.
  // During an acquisition they wait until a whole step of 255 is pending, so
  // in idle the pattern bank takes one update for 255 pulses and not one for
  // each sync interval; the rest drains once intake has closed.
  logic        drain_ready;
  logic        drain;
  logic [7:0]  drain_amount;
  logic [7:0]  drain_count;
  logic [32:0] pending_less;
  logic [32:0] pending_one;
  logic [32:0] later_sum;
  logic [32:0] pending_sum;
  logic        pending_clk;

  assign drain_ready = pending > 32'd254 || !acquiring;
  assign drain = !emit && pending != 32'd0 && drain_ready;
  assign drain_amount = !drain ? 8'd0 : (pending > 32'd255 ? 8'd255 : pending[7:0]);
  assign drain_count = drain_amount;
  assign pending_less = {1'b0, pending} - {25'b0, drain_amount};
  assign pending_one = {1'b0, pending} + 33'd1 - {25'b0, drain_amount};

  // The distance is taken modulo 2^32, so a pulse number that wrapped
  // since the open pulse flips the carry of the wider sum.
  assign later_sum = {1'b0, pending} + {1'b0, placed_pulse} - {1'b0, open_pulse}
                     - (word_open ? 33'd1 : {25'b0, drain_amount});

  always_comb begin
    if (close) begin
      pending_sum = emit ? {1'b0, pending} : (close_empty ? pending_one : pending_less);
    end else if (later_pulse) begin
      pending_sum = {later_sum[32] ^ pulse_difference[32], later_sum[31:0]};
    end else begin
      pending_sum = pending_less;
    end
  end

  clock_gate u_pending_gate (
    .clk(core_clk),
    .enable(start || completes || drain),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= '0;
    end else begin
      pending <= pending_sum[32] ? 32'hFFFF_FFFF : pending_sum[31:0];
    end
  end

  // WORD AND EMPTY OUTPUTS
  logic word_clk;

  clock_gate u_word_gate (
    .clk(core_clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
      word_pulse <= '0;
    end else begin
      word <= open_word;
      word_pulse <= open_pulse;
    end
  end

  // The output flags are clocked only in cycles in which one of them changes.
  logic output_clk;
  logic word_valid_next;
  logic empty_valid_next;
  logic history_break_next;
  logic front_drained_next;
  logic output_change;

  assign word_valid_next = emit && !start;
  assign empty_valid_next = drain && !start;
  assign history_break_next = emit ? empty_run == BREAK_RUN[6:0] : empty_after_word == BREAK_RUN[6:0];
  assign front_drained_next = !start_early && !start && !acquiring && pending == 32'd0 && !word_valid && !empty_valid;
  assign output_change = word_valid_next != word_valid
                         || empty_valid_next != empty_valid
                         || drain_count != empty_count
                         || history_break_next != history_break
                         || front_drained_next != front_drained;

  clock_gate u_output_gate (
    .clk(core_clk),
    .enable(output_change),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      empty_valid <= 1'b0;
      empty_count <= '0;
      history_break <= 1'b0;
      front_drained <= 1'b1;
    end else begin
      word_valid <= word_valid_next;
      empty_valid <= empty_valid_next;
      empty_count <= drain_count;
      history_break <= history_break_next;
      front_drained <= front_drained_next;
    end
  end

  // PULSE, LATE AND GATED COUNTERS
  // Each counter has its own clock gate, so its increment condition only
  // enables the gate and stays out of the adder's carry chain. A full flag,
  // set with the last step, stops the counter without a 32-bit all-ones test.
  logic        late_increment;
  logic        gated_increment;
  logic        pulse_increment;
  logic [31:0] pulse_amount;
  logic [32:0] pulse_sum;
  logic        pulses_full;
  logic        late_full;
  logic        gated_full;
  logic        pulses_clk;
  logic        late_clk;
  logic        gated_clk;

  assign late_increment = out_of_range || earlier_pulse;
  assign gated_increment = accepted && detector && !placed_pass;
  assign pulse_increment = word_valid || empty_valid;
  assign pulse_amount = word_valid ? 32'd1 : {24'b0, empty_count};
  assign pulse_sum = {1'b0, pulses} + {1'b0, pulse_amount};

  clock_gate u_pulses_gate (
    .clk(core_clk),
    .enable(start || (pulse_increment && !pulses_full)),
    .test_enable(scan_en),
    .gated_clk(pulses_clk)
  );

  always_ff @(posedge pulses_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulses <= '0;
      pulses_full <= 1'b0;
    end else if (start) begin
      pulses <= '0;
      pulses_full <= 1'b0;
    end else begin
      pulses <= pulse_sum[32] ? 32'hFFFF_FFFF : pulse_sum[31:0];
      pulses_full <= pulse_sum[32] || &pulse_sum[31:0];
    end
  end

  clock_gate u_late_gate (
    .clk(core_clk),
    .enable(start || (late_increment && !late_full)),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late_tags <= '0;
      late_full <= 1'b0;
    end else if (start) begin
      late_tags <= '0;
      late_full <= 1'b0;
    end else begin
      late_tags <= late_tags + 32'd1;
      late_full <= late_tags == 32'hFFFF_FFFE;
    end
  end

  clock_gate u_gated_gate (
    .clk(core_clk),
    .enable(start || (gated_increment && !gated_full)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gated_tags <= '0;
      gated_full <= 1'b0;
    end else if (start) begin
      gated_tags <= '0;
      gated_full <= 1'b0;
    end else begin
      gated_tags <= gated_tags + 32'd1;
      gated_full <= gated_tags == 32'hFFFF_FFFE;
    end
  end

  // SINGLES
  logic [CHANNELS-1:0] singles_full;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_singles
    logic        single_increment;
    logic        single_clk;
    logic [31:0] single_count;
    logic        single_full;

    assign single_increment = accepted && detector && placed_pass && placed_channel == channel;

    clock_gate u_single_gate (
      .clk(core_clk),
      .enable(start || (single_increment && !single_full)),
      .test_enable(scan_en),
      .gated_clk(single_clk)
    );

    always_ff @(posedge single_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        single_count <= '0;
        single_full <= 1'b0;
      end else if (start) begin
        single_count <= '0;
        single_full <= 1'b0;
      end else begin
        single_count <= single_count + 1'b1;
        single_full <= single_count == 32'hFFFF_FFFE;
      end
    end

    assign singles[channel] = single_count;
    assign singles_full[channel] = single_full;
  end

  // SATURATION STATUS
  logic counters_saturated_next;

  assign counters_saturated_next = pulses_full || late_full || gated_full || singles_full != '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counters_saturated <= 1'b0;
    end else begin
      counters_saturated <= counters_saturated_next;
    end
  end

  // UNIT CLOCK
  // The unit's clock must run while a command moves through the alignment,
  // intake is closing, empty pulses wait, an output flag changes or the
  // saturation flag follows its counters. Placed tags and commands at the
  // inputs open it from the outside.
  assign occupancy_busy = start_early || stop_early || start || stop || stopping
                          || drain || word_valid || empty_valid || output_change
                          || counters_saturated_next != counters_saturated;

endmodule
