// Digital loop that locks to the prescaled laser sync and publishes the pulse grid.
module dpll
  import galah_pkg::CHANNEL_SYNC;
(
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        tag_valid,
  input  logic [3:0]  tag_channel,
  input  logic [27:0] tag_time,
  input  logic [2:0]  prescale,
  input  logic [3:0]  phase_shift,
  input  logic [3:0]  period_shift,
  input  logic [15:0] lock_threshold,
  input  logic [15:0] unlock_threshold,
  input  logic        counter_clear,
  output logic        grid_update,
  output logic [43:0] grid_origin,
  output logic [35:0] grid_period,
  output logic [31:0] grid_pulse,
  output logic        sync_valid,
  output logic        sync_marker,
  output logic [27:0] sync_time,
  output logic [31:0] sync_pulse,
  output logic        locked,
  output logic [19:0] period_ps,
  output logic [31:0] phase_error,
  output logic [31:0] missed_syncs,
  output logic        loop_busy
);

  localparam int FRACTION = 16;
  localparam int WIDE = 47;              // sixteen sync periods and a sign
  localparam int FIRST_REMAINDER = 45;   // at most the 28-bit interval and half a sync period
  localparam int DIVIDE = 46;            // the first remainder less six sync periods, signed
  localparam int CANDIDATE = 45;         // three sync periods and a sign
  localparam int LOOP = 45;              // candidate plus residual, within four sync periods
  localparam int LATENCY = 5;
  localparam logic [10:0] GAP_ADVANCE = 11'd1024;

  typedef enum logic [1:0] {
    ACQUIRE_PHASE = 2'd0,
    ACQUIRE_PERIOD = 2'd1,
    TRACK = 2'd2
  } loop_state_t;

  // LOOP STATE
  loop_state_t              state;
  logic [2:0]               prescale_active;
  logic [35:0]              period;
  logic [41:0]              sync_period;          // P x T, kept beside T to avoid shifting in the loop
  logic signed [LOOP-1:0]   residual_less_period; // residual of the last sync less P x T
  logic [4:0]               good_count;
  logic [2:0]               bad_count;
  logic                     restart;

  // LOOP GAINS
  // The shift amounts are static settings. They are registered here, so the
  // path from the register file does not join the one-cycle loop.
  logic       gain_clk;
  logic [3:0] phase_gain;
  logic [3:0] period_gain;

  clock_gate u_gain_gate (
    .clk(core_clk),
    .enable(phase_shift != phase_gain || period_shift != period_gain),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_gain <= 4'd2;
      period_gain <= 4'd6;
    end else begin
      phase_gain <= phase_shift;
      period_gain <= period_shift;
    end
  end

  // PRESCALE
  logic [2:0] prescale_clamped;
  logic       prescale_change;

  assign prescale_clamped = prescale < 3'd2 ? 3'd2 : (prescale > 3'd6 ? 3'd6 : prescale);
  assign prescale_change = prescale_clamped != prescale_active;

  // ENTRY STAGE
  // Whole sync intervals are taken out of the raw gap between syncs here, with
  // the period held at entry. Only the residual of the previous sync enters
  // later, in the one-cycle loop.
  logic             sync_in;
  logic             entry_clk;
  logic [27:0]      last_sync_time;     // also the time of the sync in stage 1
  logic [27:0]      entry_interval;
  logic [WIDE-1:0]  entry_sync_period;
  logic [WIDE-1:0]  entry_half_period;
  logic [WIDE-1:0]  entry_rounded;
  logic [WIDE-1:0]  entry_less_eight;
  logic [WIDE-1:0]  entry_less_sixteen;
  logic             entry_stale;

  assign sync_in = tag_valid && tag_channel == CHANNEL_SYNC;
  assign entry_interval = tag_time - last_sync_time;
  assign entry_sync_period = {{(WIDE - 42){1'b0}}, sync_period};
  assign entry_half_period = entry_sync_period >> 1;
  assign entry_rounded = {{(WIDE - 44){1'b0}}, entry_interval, {FRACTION{1'b0}}} + entry_half_period;
  assign entry_less_eight = {{(WIDE - 44){1'b0}}, entry_interval, {FRACTION{1'b0}}} + entry_half_period - (entry_sync_period << 3);
  assign entry_less_sixteen = {{(WIDE - 44){1'b0}}, entry_interval, {FRACTION{1'b0}}} + entry_half_period - (entry_sync_period << 4);
  assign entry_stale = state != TRACK || prescale_change;

  clock_gate u_entry_gate (
    .clk(core_clk),
    .enable(sync_in),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  logic             stage1_valid;
  logic             stage2_valid;
  logic             stage3_valid;
  logic             stage1_stale;
  logic             stage1_behind;      // entered before the sync ahead wrote its period
  logic             stage1_over;
  logic             stage1_bit3;
  logic [41:0]      stage1_period;
  logic [FIRST_REMAINDER-1:0] stage1_remainder;

  always_ff @(posedge entry_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_sync_time <= '0;
      stage1_stale <= 1'b1;
      stage1_behind <= 1'b0;
      stage1_over <= 1'b0;
      stage1_bit3 <= 1'b0;
      stage1_period <= '0;
      stage1_remainder <= '0;
    end else begin
      last_sync_time <= tag_time;
      stage1_stale <= entry_stale || restart;
      stage1_behind <= stage1_valid || stage2_valid || stage3_valid;
      stage1_over <= !entry_less_sixteen[WIDE-1];
      stage1_bit3 <= !entry_less_eight[WIDE-1];
      stage1_period <= sync_period;
      stage1_remainder <= FIRST_REMAINDER'(entry_less_eight[WIDE-1] ? entry_rounded : entry_less_eight);
    end
  end

  // DIVIDER STAGE 2
  // Both steps (four and two intervals) are tried in parallel, with six
  // intervals as the third candidate, so the stage holds one carry chain.
  logic             stage1_clk;
  logic [DIVIDE-1:0]  stage1_dividend;
  logic [DIVIDE-1:0]  stage1_sync_period;
  logic [DIVIDE-1:0]  stage1_less_four;
  logic [DIVIDE-1:0]  stage1_less_two;
  logic [DIVIDE-1:0]  stage1_less_six;
  logic               stage1_step_four;
  logic               stage1_step_two;
  logic [DIVIDE-1:0]  stage1_next;

  assign stage1_dividend = {{(DIVIDE - FIRST_REMAINDER){1'b0}}, stage1_remainder};
  assign stage1_sync_period = {{(DIVIDE - 42){1'b0}}, stage1_period};
  assign stage1_less_four = stage1_dividend - (stage1_sync_period << 2);
  assign stage1_less_two = stage1_dividend - (stage1_sync_period << 1);
  assign stage1_less_six = stage1_dividend - (stage1_sync_period << 2) - (stage1_sync_period << 1);
  assign stage1_step_four = !stage1_less_four[DIVIDE-1];
  assign stage1_step_two = stage1_step_four ? !stage1_less_six[DIVIDE-1] : !stage1_less_two[DIVIDE-1];

  always_comb begin
    case ({stage1_step_four, stage1_step_two})
      2'b11: stage1_next = stage1_less_six;
      2'b10: stage1_next = stage1_less_four;
      2'b01: stage1_next = stage1_less_two;
      default: stage1_next = stage1_dividend;
    endcase
  end

  clock_gate u_stage1_gate (
    .clk(core_clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  logic             stage2_stale;
  logic             stage2_behind;
  logic             stage2_over;
  logic [2:0]       stage2_quotient;
  logic [27:0]      stage2_time;
  logic [41:0]      stage2_period;
  logic [CANDIDATE-1:0] stage2_remainder;   // below two sync periods unless the gap is over range

  always_ff @(posedge stage1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_stale <= 1'b1;
      stage2_behind <= 1'b0;
      stage2_over <= 1'b0;
      stage2_quotient <= '0;
      stage2_time <= '0;
      stage2_period <= '0;
      stage2_remainder <= '0;
    end else begin
      stage2_stale <= stage1_stale || restart;
      stage2_behind <= stage1_behind;
      stage2_over <= stage1_over;
      stage2_quotient <= {stage1_bit3, stage1_step_four, stage1_step_two};
      stage2_time <= last_sync_time;
      stage2_period <= stage1_period;
      stage2_remainder <= CANDIDATE'(stage1_next);
    end
  end

  // DIVIDER STAGE 3 AND CANDIDATE OFFSETS
  // The three candidate errors (one interval fewer, as counted, one more) and
  // the two range tests are prepared here, so the loop only adds its state.
  // Each is formed from the remainder both with and without the last divider
  // step, and the step only selects, to keep one carry chain in this stage.
  logic                  stage2_clk;
  logic [CANDIDATE-1:0]  stage2_sync_period;
  logic [CANDIDATE-1:0]  stage2_less_one;
  logic [CANDIDATE-1:0]  stage2_half_period;
  logic                  stage2_step;
  logic [CANDIDATE-1:0]  stage2_plus_one;
  logic [CANDIDATE-1:0]  stage2_plus_half;
  logic [CANDIDATE-1:0]  stage2_less_half;
  logic [CANDIDATE-1:0]  stage2_plus_one_half;
  logic [CANDIDATE-1:0]  stage2_less_one_half;
  logic [CANDIDATE-1:0]  stage2_less_one_plus_half;

  assign stage2_sync_period = {{(CANDIDATE - 42){1'b0}}, stage2_period};
  assign stage2_half_period = stage2_sync_period >> 1;
  assign stage2_less_one = stage2_remainder - stage2_sync_period;
  assign stage2_step = !stage2_less_one[CANDIDATE-1];
  assign stage2_plus_one = stage2_remainder + stage2_sync_period;
  assign stage2_plus_half = stage2_remainder + stage2_half_period;
  assign stage2_less_half = stage2_remainder - stage2_half_period;
  assign stage2_plus_one_half = stage2_remainder + stage2_sync_period + stage2_half_period;
  assign stage2_less_one_half = stage2_remainder - stage2_sync_period - stage2_half_period;
  assign stage2_less_one_plus_half = stage2_remainder - stage2_sync_period + stage2_half_period;

  clock_gate u_stage2_gate (
    .clk(core_clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  logic                    stage3_stale;
  logic                    stage3_behind;
  logic                    stage3_over;
  logic [3:0]              stage3_quotient;
  logic [27:0]             stage3_time;
  logic signed [CANDIDATE-1:0]  stage3_low_test;
  logic signed [CANDIDATE-1:0]  stage3_high_test;
  logic signed [CANDIDATE-1:0]  stage3_early;
  logic signed [CANDIDATE-1:0]  stage3_middle;
  logic signed [CANDIDATE-1:0]  stage3_late;

  always_ff @(posedge stage2_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage3_stale <= 1'b1;
      stage3_behind <= 1'b0;
      stage3_over <= 1'b0;
      stage3_quotient <= '0;
      stage3_time <= '0;
      stage3_low_test <= '0;
      stage3_high_test <= '0;
      stage3_early <= '0;
      stage3_middle <= '0;
      stage3_late <= '0;
    end else begin
      stage3_stale <= stage2_stale || restart;
      stage3_behind <= stage2_behind;
      stage3_over <= stage2_over;
      stage3_quotient <= {stage2_quotient, stage2_step};
      stage3_time <= stage2_time;
      stage3_low_test <= stage2_step ? stage2_remainder : stage2_plus_one;
      stage3_high_test <= stage2_step ? stage2_less_one : stage2_remainder;
      stage3_early <= stage2_step ? stage2_plus_half : stage2_plus_one_half;
      stage3_middle <= stage2_step ? stage2_less_one_plus_half : stage2_plus_half;
      stage3_late <= stage2_step ? stage2_less_one_half : stage2_less_half;
    end
  end

  // LOOP RECURRENCE
  // Error against the latest prediction, reduction to the nearest interval,
  // the two shift gains and the new state all close within this cycle, so a
  // sync right behind another one sees its correction.
  logic [27:0]             update_time;          // raw time of the last sync through the loop
  logic [27:0]             stage3_interval;
  logic signed [LOOP-1:0]  sum_low;
  logic signed [LOOP-1:0]  sum_high;
  logic signed [LOOP-1:0]  error_early;
  logic signed [LOOP-1:0]  error_middle;
  logic signed [LOOP-1:0]  error_late;
  logic                    take_early;
  logic                    take_late;
  logic signed [LOOP-1:0]  error;
  logic signed [5:0]       intervals;
  logic signed [LOOP-1:0]  phase_step;
  logic signed [LOOP-1:0]  period_scaled;
  logic [35:0]             period_step;
  logic signed [LOOP-1:0]  period_step_scaled;
  logic [LOOP-1:0]         low_bits_mask;
  logic [LOOP-1:0]         current_sync_period;
  logic signed [LOOP-1:0]  tracked_residual_less_period;
  logic [35:0]             tracked_period;
  logic [43:0]             residual;
  logic [41:0]             measured_sync_period;
  logic [35:0]             measured_period;
  logic [41:0]             tracked_sync_period;

  assign sum_low = LOOP'(stage3_low_test) + residual_less_period;
  assign sum_high = LOOP'(stage3_high_test) + residual_less_period;
  assign error_early = LOOP'(stage3_early) + residual_less_period;
  assign error_middle = LOOP'(stage3_middle) + residual_less_period;
  assign error_late = LOOP'(stage3_late) + residual_less_period;
  assign stage3_interval = stage3_time - update_time;
  assign take_early = sum_low[LOOP-1];
  assign take_late = !sum_high[LOOP-1];
  assign error = take_early ? error_early : (take_late ? error_late : error_middle);
  assign intervals = $signed({2'b00, stage3_quotient}) - $signed({5'b0, take_early}) + $signed({5'b0, take_late});

  assign phase_step = error >>> phase_gain;
  assign period_scaled = error >>> period_gain;
  assign period_step = 36'(period_scaled >>> prescale_active);
  assign low_bits_mask = ~((LOOP'(1) << prescale_active) - LOOP'(1));
  assign period_step_scaled = period_scaled & $signed(low_bits_mask);
  assign current_sync_period = {{(LOOP - 42){1'b0}}, sync_period};
  assign residual = 44'(error - phase_step);
  assign tracked_period = period + period_step;
  assign tracked_sync_period = sync_period + period_step_scaled[41:0];
  assign measured_sync_period = 42'({stage3_interval, {FRACTION{1'b0}}});
  assign measured_period = 36'(measured_sync_period >> prescale_active);
  assign tracked_residual_less_period = error - phase_step - $signed(current_sync_period) - period_step_scaled;

  // LOCK DETECTION
  logic signed [LOOP-1:0] lock_limit;
  logic signed [LOOP-1:0] unlock_limit;
  logic                   error_small;
  logic                   error_large;

  assign lock_limit = $signed({{(LOOP - 32){1'b0}}, lock_threshold, 16'b0});
  assign unlock_limit = $signed({{(LOOP - 32){1'b0}}, unlock_threshold, 16'b0});
  assign error_small = error < lock_limit && error > -lock_limit;
  assign error_large = error > unlock_limit || error < -unlock_limit;

  // UPDATE SELECTION
  // A stale sync left the FIFO before the period was set or before a restart
  // ahead of it, so its divider result is void. It sets the phase, or the
  // period in acquisition, instead of correcting them.
  logic        gap_lost;
  logic        tracking_update;
  logic        phase_set;
  logic        period_set;
  logic        unlock_event;
  logic        lock_event;
  logic [10:0] grid_advance;

  assign gap_lost = stage3_over || intervals < 0;
  assign tracking_update = stage3_valid && !stage3_stale && !gap_lost;
  assign phase_set = stage3_valid && (stage3_stale || gap_lost) && state != ACQUIRE_PERIOD;
  assign period_set = stage3_valid && stage3_stale && state == ACQUIRE_PERIOD;
  assign unlock_event = tracking_update && error_large && bad_count == 3'd3;
  assign lock_event = tracking_update && error_small && good_count == 5'd15;
  assign restart = phase_set || period_set || unlock_event || prescale_change;

  always_comb begin
    if (tracking_update) begin
      grid_advance = {5'b0, intervals} << prescale_active;
    end else if (gap_lost && !stage3_stale) begin
      grid_advance = GAP_ADVANCE;
    end else begin
      grid_advance = 11'd1 << prescale_active;
    end
  end

  // STATE REGISTERS
  logic loop_clk;

  clock_gate u_loop_gate (
    .clk(core_clk),
    .enable(stage3_valid || prescale_change),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= ACQUIRE_PHASE;
      prescale_active <= 3'd2;
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
    end else if (prescale_change) begin
      state <= ACQUIRE_PHASE;
      prescale_active <= prescale_clamped;
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
    end else if (period_set) begin
      state <= TRACK;
      good_count <= '0;
      bad_count <= '0;
    end else if (phase_set) begin
      if (state == ACQUIRE_PHASE) begin
        state <= ACQUIRE_PERIOD;
      end
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
    end else if (tracking_update) begin
      if (unlock_event) begin
        state <= ACQUIRE_PHASE;
        locked <= 1'b0;
        good_count <= '0;
        bad_count <= '0;
      end else begin
        if (lock_event) begin
          locked <= 1'b1;
        end
        if (!error_small) begin
          good_count <= '0;
        end else if (good_count != 5'd16) begin
          good_count <= good_count + 1'b1;
        end
        if (error_large) begin
          bad_count <= bad_count + 1'b1;
        end else begin
          bad_count <= '0;
        end
      end
    end
  end

  logic                   update_valid;
  logic [43:0]            update_residual;
  logic signed [LOOP-1:0] update_error;
  logic                   update_candidate;   // one interval on, period written ahead of entry
  logic [10:0]            update_advance;
  logic [3:0]             update_missed;

  always_ff @(posedge loop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period <= '0;
      sync_period <= '0;
      residual_less_period <= '0;
      update_time <= '0;
      update_residual <= '0;
      update_error <= '0;
      update_candidate <= 1'b0;
      update_advance <= '0;
      update_missed <= '0;
    end else if (period_set) begin
      period <= measured_period;
      sync_period <= measured_sync_period;
      residual_less_period <= -$signed({{(LOOP - 42){1'b0}}, measured_sync_period});
      update_time <= stage3_time;
      update_residual <= '0;
      update_error <= '0;
      update_candidate <= 1'b0;
      update_advance <= grid_advance;
      update_missed <= '0;
    end else if (phase_set) begin
      residual_less_period <= -$signed(current_sync_period);
      update_time <= stage3_time;
      update_residual <= '0;
      update_error <= '0;
      update_candidate <= 1'b0;
      update_advance <= grid_advance;
      update_missed <= '0;
    end else if (tracking_update) begin
      period <= tracked_period;
      sync_period <= tracked_sync_period;
      residual_less_period <= tracked_residual_less_period;
      update_time <= stage3_time;
      update_residual <= residual;
      update_error <= error;
      update_candidate <= intervals == 6'sd1 && !stage3_behind;
      update_advance <= grid_advance;
      update_missed <= intervals > 1 ? intervals[3:0] - 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      update_valid <= 1'b0;
      grid_update <= 1'b0;
    end else begin
      stage1_valid <= sync_in;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      update_valid <= stage3_valid;
      grid_update <= update_valid;
    end
  end

  // The unit's clock must run while a sync is in the stages and while a
  // setting differs from the value that the loop holds.
  assign loop_busy = stage1_valid || stage2_valid || stage3_valid || update_valid || grid_update
                     || prescale_change || phase_shift != phase_gain || period_shift != period_gain;

  // GRID OUTPUT
  logic grid_clk;
  logic [43:0] corrected_origin;

  assign corrected_origin = {update_time, {FRACTION{1'b0}}} - update_residual;

  clock_gate u_grid_gate (
    .clk(core_clk),
    .enable(update_valid),
    .test_enable(scan_en),
    .gated_clk(grid_clk)
  );

  always_ff @(posedge grid_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grid_origin <= '0;
      grid_period <= '0;
      grid_pulse <= '0;
      phase_error <= '0;
    end else begin
      grid_origin <= corrected_origin;
      grid_period <= period;
      grid_pulse <= grid_pulse + {21'b0, update_advance};
      phase_error <= {{3{update_error[LOOP-1]}}, update_error[LOOP-1:FRACTION]};
    end
  end

  assign period_ps = period[35:FRACTION];

  // SYNC TO THE RESAMPLER
  // A correction one interval on with an error in [-T, T) puts the sync P
  // pulses after the grid's first pulse, one fewer for a negative error, which
  // is the divider's result since the sync period is exactly P x T. The range
  // test is taken here against the grid period, the T of the sync's interval,
  // to keep it out of the loop stage.
  logic signed [LOOP-1:0] grid_limit;
  logic                   error_within_period;

  assign grid_limit = $signed({{(LOOP - 36){1'b0}}, grid_period});
  assign error_within_period = update_error < grid_limit && update_error >= -grid_limit;

  assign sync_valid = update_valid;
  assign sync_marker = update_candidate && error_within_period;
  assign sync_time = update_time;
  assign sync_pulse = grid_pulse + {21'b0, update_advance} - {31'b0, update_error[LOOP-1]};

  // MISSED SYNCS
  logic counter_clk;

  clock_gate u_counter_gate (
    .clk(core_clk),
    .enable(counter_clear || (update_valid && update_missed != '0)),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      missed_syncs <= '0;
    end else if (counter_clear) begin
      missed_syncs <= '0;
    end else if (missed_syncs > 32'hFFFF_FFFF - {28'b0, update_missed}) begin
      missed_syncs <= '1;
    end else begin
      missed_syncs <= missed_syncs + {28'b0, update_missed};
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // The syncs are held in a history that the core reset clears, because a
  // reset shorter than the latency drops the syncs in flight and $past would
  // still see them.
  logic [LATENCY-1:0] sync_history;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_history <= '0;
    end else begin
      sync_history <= {sync_history[LATENCY-2:0], sync_in};
    end
  end

  if (LATENCY > 6) begin : g_latency_bound
    $fatal(1, "loop latency of %0d cycles is over the bound of six", LATENCY);
  end

  sync_latency: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    sync_history[LATENCY-1] |-> grid_update
  );

  tracking_only_when_acquired: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    tracking_update |-> state == TRACK
  );

  every_sync_updates: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    stage3_valid |-> tracking_update || phase_set || period_set
  );

  // The measured sync period has no fraction bits and P is at most 64, so
  // the period taken from it multiplies back exactly, and each correction
  // steps the sync period by P times the period's step.
  sync_period_exact: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    state == TRACK |-> sync_period == 42'(period) << prescale_active
  );
`endif

endmodule
