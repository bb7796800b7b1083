// Places every tag on the pulse grid as a pulse index and an 8-bit phase, and applies the phase gates.
module resampler
  import galah_pkg::CHANNELS;
  import galah_pkg::CHANNEL_SYNC;
(
  input  logic                        core_clk,        // divider side
  input  logic                        place_clk,       // marker line and output registers
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        tag_valid,
  input  logic [3:0]                  tag_channel,
  input  logic [27:0]                 tag_time,
  input  logic [43:0]                 grid_origin,
  input  logic [35:0]                 grid_period,
  input  logic [31:0]                 grid_pulse,
  input  logic                        sync_valid,
  input  logic                        sync_marker,
  input  logic [27:0]                 sync_time,
  input  logic [31:0]                 sync_pulse,
  input  logic [CHANNELS-1:0][7:0]    gate_low,
  input  logic [CHANNELS-1:0][7:0]    gate_high,
  output logic                        placed_valid,
  output logic                        placed_is_sync,
  output logic [2:0]                  placed_channel,
  output logic [31:0]                 placed_pulse,
  output logic [7:0]                  placed_phase,
  output logic                        placed_pass,
  output logic                        placed_in_range,
  output logic                        divider_busy,
  output logic                        place_busy
);

  localparam int FRACTION = 16;
  localparam int GRID_DELAY = 4;         // one cycle less than the loop latency
  localparam int WHOLE_BITS = 10;        // pulse offsets 0 to 1,023
  localparam int QUOTIENT_BITS = WHOLE_BITS + 8;
  localparam int STAGES = 9;             // divider stages before the output register
  localparam int PULSE_STAGE = 6;        // first stage with the whole quotient
  localparam int REMAINDER_BITS = 44;
  localparam int STEP_BITS = REMAINDER_BITS + 2;   // the divisor T x 512 takes 45 bits
  localparam int QUEUE_DEPTH = 4;        // markers enter at least four cycles apart
  localparam int QUEUE_BITS = 2;

  // A tag in range enters step n (n < 10) with a remainder below T x 2^(10 - n)
  // and a phase step with one below T. The bits above are cleared, so synthesis
  // builds each step only as wide as its values.
  function automatic logic [REMAINDER_BITS-1:0] bounded(
    input logic [REMAINDER_BITS-1:0] remainder,
    input int                        step
  );
    int limit;
    logic [REMAINDER_BITS-1:0] result;
    limit = step < WHOLE_BITS ? 36 + WHOLE_BITS - step : 36;
    result = remainder;
    for (int bit_index = 0; bit_index < REMAINDER_BITS; bit_index++) begin
      if (bit_index >= limit) begin
        result[bit_index] = 1'b0;
      end
    end
    return result;
  endfunction

  // One restoring step of floor(256 x offset / T). Steps 0 to 9 give the
  // whole pulses, steps 10 to 17 the phase bits.
  function automatic logic [REMAINDER_BITS:0] divide_step(
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic [35:0]               period,
    input int                        step
  );
    logic [STEP_BITS-1:0] dividend;
    logic [STEP_BITS-1:0] divisor;
    logic [STEP_BITS-1:0] difference;
    if (step < WHOLE_BITS) begin
      dividend = STEP_BITS'(bounded(remainder, step));
      divisor = STEP_BITS'(period) << (WHOLE_BITS - 1 - step);
    end else begin
      dividend = STEP_BITS'(bounded(remainder, step)) << 1;
      divisor = STEP_BITS'(period);
    end
    difference = dividend - divisor;
    if (difference[STEP_BITS-1]) begin
      return {1'b0, dividend[REMAINDER_BITS-1:0]};
    end else begin
      return {1'b1, difference[REMAINDER_BITS-1:0]};
    end
  endfunction

  // Two restoring steps with one carry chain: both outcomes of the first step
  // are tried by the second at once, and the first only selects.
  function automatic logic [REMAINDER_BITS+1:0] divide_pair(
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic [35:0]               period,
    input int                        step
  );
    logic [STEP_BITS-1:0]      dividend;
    logic [STEP_BITS-1:0]      first_divisor;
    logic [STEP_BITS-1:0]      second_divisor;
    logic [STEP_BITS-1:0]      first_difference;
    logic [STEP_BITS-1:0]      kept;
    logic [STEP_BITS-1:0]      kept_difference;
    logic [REMAINDER_BITS-1:0] taken;
    logic [REMAINDER_BITS-1:0] second_dividend;
    logic [STEP_BITS-1:0]      taken_difference;
    logic [STEP_BITS-1:0]      second_difference;
    logic                      first_bit;
    logic                      second_bit;
    if (step < WHOLE_BITS) begin
      dividend = STEP_BITS'(bounded(remainder, step));
      first_divisor = STEP_BITS'(period) << (WHOLE_BITS - 1 - step);
    end else begin
      dividend = STEP_BITS'(bounded(remainder, step)) << 1;
      first_divisor = STEP_BITS'(period);
    end
    first_difference = dividend - first_divisor;
    first_bit = !first_difference[STEP_BITS-1];
    if (step + 1 < WHOLE_BITS) begin
      second_divisor = STEP_BITS'(period) << (WHOLE_BITS - 2 - step);
      kept = dividend;
      taken = first_difference[REMAINDER_BITS-1:0];
      taken_difference = dividend - first_divisor - second_divisor;
    end else begin
      second_divisor = STEP_BITS'(period);
      kept = dividend << 1;
      taken = {first_difference[REMAINDER_BITS-2:0], 1'b0};
      taken_difference = (dividend << 1) - (first_divisor << 1) - second_divisor;
    end
    kept_difference = kept - second_divisor;
    second_difference = first_bit ? taken_difference : kept_difference;
    second_bit = !second_difference[STEP_BITS-1];
    second_dividend = first_bit ? taken : kept[REMAINDER_BITS-1:0];
    if (second_bit) begin
      return {first_bit, 1'b1, second_difference[REMAINDER_BITS-1:0]};
    end else begin
      return {first_bit, 1'b0, second_dividend};
    end
  endfunction

  // GRID ALIGNMENT
  // A detector tag waits here until the grid holds every sync that left the
  // FIFO before it and none after, so it meets exactly the interval it
  // belongs to. Syncs are not held here, because the loop hands each one over
  // in the cycle that it would leave the last stage.
  logic [GRID_DELAY:0]        align_valid;
  logic [GRID_DELAY:0][30:0]  align_tag;

  assign align_valid[0] = tag_valid && tag_channel != CHANNEL_SYNC;
  assign align_tag[0] = {tag_channel[2:0], tag_time};

  for (genvar stage = 1; stage <= GRID_DELAY; stage++) begin : g_align
    logic        align_clk;
    logic [30:0] held_tag;

    clock_gate u_align_gate (
      .clk(core_clk),
      .enable(align_valid[stage-1]),
      .test_enable(scan_en),
      .gated_clk(align_clk)
    );

    always_ff @(posedge align_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_tag <= '0;
      end else begin
        held_tag <= align_tag[stage-1];
      end
    end

    assign align_tag[stage] = held_tag;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        align_valid[stage] <= 1'b0;
      end else begin
        align_valid[stage] <= align_valid[stage-1];
      end
    end
  end

  // SYNC ENTRY
  // A marker takes no divider stage. Every other sync enters the divider in
  // the slot that the alignment stages leave free for it.
  logic marker_entry;
  logic divide_sync;

  assign marker_entry = sync_valid && sync_marker;
  assign divide_sync = sync_valid && !sync_marker;

  // OFFSET ON THE GRID
  // The difference to the grid origin is registered with the grid it was
  // taken against, and the next stage adds one period and takes the first step.
  logic         offset_valid;
  logic [27:0]  offset_time;
  logic         difference_clk;
  logic         difference_valid;
  logic         difference_is_sync;
  logic [2:0]   difference_channel;
  logic [43:0]  difference;
  logic [35:0]  difference_period;
  logic [31:0]  difference_pulse;

  assign offset_valid = align_valid[GRID_DELAY] || divide_sync;
  assign offset_time = align_valid[GRID_DELAY] ? align_tag[GRID_DELAY][27:0] : sync_time;

  clock_gate u_difference_gate (
    .clk(core_clk),
    .enable(offset_valid),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  // A sync keeps the channel field of the last detector tag, which nothing
  // reads once the sync bit is set.
  always_ff @(posedge difference_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference_is_sync <= 1'b0;
      difference_channel <= '0;
      difference <= '0;
      difference_period <= '0;
      difference_pulse <= '0;
    end else begin
      difference_is_sync <= !align_valid[GRID_DELAY];
      difference_channel <= align_tag[GRID_DELAY][30:28];
      difference <= {offset_time, {FRACTION{1'b0}}} - grid_origin;
      difference_period <= grid_period;
      difference_pulse <= grid_pulse;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= offset_valid;
    end
  end

  // The offset is signed, so a tag just before the grid origin falls in the
  // pulse before it. A negative offset in [-T, 0) is taken up by one period
  // and its pulse by one less, which leaves the range [-T, 1024 T) unsigned.
  // Such an offset is below T, so its first step is never taken.
  logic                     offset_negative;
  logic [35:0]              offset_addend;
  logic [STEP_BITS-1:0]     offset_sum;
  logic [STEP_BITS-1:0]     offset_less_step;
  logic [STEP_BITS:0]       offset_less_range;
  logic                     offset_in_range;
  logic                     offset_bit;
  logic [REMAINDER_BITS-1:0] offset_remainder;

  assign offset_negative = difference[43];
  assign offset_addend = offset_negative ? difference_period : 36'd0;
  assign offset_sum = STEP_BITS'(difference) + STEP_BITS'(offset_addend);
  assign offset_less_step = STEP_BITS'(difference) - (STEP_BITS'(difference_period) << (WHOLE_BITS - 1));
  assign offset_less_range = (STEP_BITS + 1)'(difference) - ((STEP_BITS + 1)'(difference_period) << WHOLE_BITS);
  assign offset_in_range = offset_negative ? offset_sum[REMAINDER_BITS] : offset_less_range[STEP_BITS];
  assign offset_bit = !offset_negative && !offset_less_step[STEP_BITS-1];
  assign offset_remainder = offset_bit ? offset_less_step[REMAINDER_BITS-1:0] : offset_sum[REMAINDER_BITS-1:0];

  // DIVIDER PIPELINE
  typedef struct packed {
    logic                       is_sync;
    logic [2:0]                 channel;
    logic                       in_range;
    logic                       negative;
    logic [QUOTIENT_BITS-1:0]   quotient;
    logic [REMAINDER_BITS-1:0]  remainder;
    logic [35:0]                period;
    logic [31:0]                pulse;     // grid pulse, then the tag's pulse
  } divide_stage_t;

  logic [STAGES-1:0]      stage_valid;
  divide_stage_t          divide [STAGES];
  divide_stage_t          offset_held;
  logic                   offset_clk;

  clock_gate u_offset_gate (
    .clk(core_clk),
    .enable(difference_valid),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_held <= '0;
    end else begin
      offset_held.is_sync <= difference_is_sync;
      offset_held.channel <= difference_channel;
      offset_held.in_range <= offset_in_range;
      offset_held.negative <= offset_negative;
      offset_held.quotient <= {offset_bit, {(QUOTIENT_BITS - 1){1'b0}}};
      offset_held.remainder <= offset_remainder;
      offset_held.period <= difference_period;
      offset_held.pulse <= difference_pulse;
    end
  end

  assign divide[0] = offset_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= difference_valid;
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_divide
    localparam int FIRST_STEP = 2 * stage - 1;
    localparam int SECOND_STEP = 2 * stage;

    logic                       divide_clk;
    divide_stage_t              held;
    logic [REMAINDER_BITS+1:0]  pair_result;
    logic [REMAINDER_BITS-1:0]  next_remainder;
    logic [QUOTIENT_BITS-1:0]   next_quotient;
    logic [31:0]                next_pulse;

    assign pair_result = divide_pair(divide[stage-1].remainder, divide[stage-1].period, FIRST_STEP);

    always_comb begin
      next_quotient = divide[stage-1].quotient;
      next_quotient[QUOTIENT_BITS - 1 - FIRST_STEP] = pair_result[REMAINDER_BITS+1];
      next_quotient[QUOTIENT_BITS - 1 - SECOND_STEP] = pair_result[REMAINDER_BITS];
    end

    // Past the whole-pulse steps the remainder stays below T, so its top bits
    // are dropped.
    if (SECOND_STEP >= WHOLE_BITS - 1) begin : g_fraction_remainder
      assign next_remainder = {8'b0, pair_result[35:0]};
    end else begin : g_whole_remainder
      assign next_remainder = pair_result[REMAINDER_BITS-1:0];
    end

    if (stage == PULSE_STAGE) begin : g_pulse_add
      assign next_pulse = divide[stage-1].pulse + (divide[stage-1].negative ? 32'hFFFF_FFFF
                                                   : {{(32 - WHOLE_BITS){1'b0}}, divide[stage-1].quotient[QUOTIENT_BITS-1:8]});
    end else begin : g_pulse_carry
      assign next_pulse = divide[stage-1].pulse;
    end

    clock_gate u_divide_gate (
      .clk(core_clk),
      .enable(stage_valid[stage-1]),
      .test_enable(scan_en),
      .gated_clk(divide_clk)
    );

    always_ff @(posedge divide_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held <= '0;
      end else begin
        held.is_sync <= divide[stage-1].is_sync;
        held.channel <= divide[stage-1].channel;
        held.in_range <= divide[stage-1].in_range;
        held.negative <= divide[stage-1].negative;
        held.quotient <= next_quotient;
        held.remainder <= next_remainder;
        held.period <= divide[stage-1].period;
        held.pulse <= next_pulse;
      end
    end

    assign divide[stage] = held;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  // MARKER PIPELINE
  // A marker moves beside the difference and divider stages as one bit, and
  // leaves only from the last slot, in the cycle that the divider would place
  // its sync. Its pulse waits in a queue entry that is written once.
  logic [STAGES:0]                     marker_slot;
  logic                                marker_out;
  logic [QUEUE_BITS-1:0]               queue_write;
  logic [QUEUE_BITS-1:0]               queue_read;
  logic [QUEUE_DEPTH-1:0][31:0]        queue_pulse;

  assign marker_out = marker_slot[STAGES];

  always_ff @(posedge place_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_slot <= '0;
    end else begin
      marker_slot <= {marker_slot[STAGES-1:0], marker_entry};
    end
  end

  always_ff @(posedge place_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (marker_entry) begin
        queue_write <= queue_write + 1'b1;
      end
      if (marker_out) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        queue_clk;
    logic [31:0] held_pulse;

    clock_gate u_queue_gate (
      .clk(place_clk),
      .enable(marker_entry && queue_write == entry),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_pulse <= '0;
      end else begin
        held_pulse <= sync_pulse;
      end
    end

    assign queue_pulse[entry] = held_pulse;
  end

  // LAST STEP AND PHASE GATE
  logic [REMAINDER_BITS:0]  last_result;
  logic [7:0]               phase;
  logic [7:0]               low;
  logic [7:0]               high;
  logic                     in_gate;
  logic                     pass;
  logic                     divided_out;
  logic                     output_clk;

  assign last_result = divide_step(divide[STAGES-1].remainder, divide[STAGES-1].period, QUOTIENT_BITS - 1);
  assign phase = {divide[STAGES-1].quotient[7:1], last_result[REMAINDER_BITS]};
  assign low = gate_low[divide[STAGES-1].channel];
  assign high = gate_high[divide[STAGES-1].channel];
  assign in_gate = low <= high ? (phase >= low && phase <= high) : (phase >= low || phase <= high);
  assign pass = in_gate && !divide[STAGES-1].is_sync;
  assign divided_out = stage_valid[STAGES-1];

  // OUTPUT REGISTER
  // A marker loads only the sync bit, its pulse and the range bit. Channel,
  // phase and gate result keep their values, which no one reads for a sync.
  logic placed_clk;

  clock_gate u_output_gate (
    .clk(place_clk),
    .enable(divided_out),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      placed_channel <= '0;
      placed_phase <= '0;
      placed_pass <= 1'b0;
    end else begin
      placed_channel <= divide[STAGES-1].channel;
      placed_phase <= phase;
      placed_pass <= pass;
    end
  end

  clock_gate u_placed_gate (
    .clk(place_clk),
    .enable(divided_out || marker_out),
    .test_enable(scan_en),
    .gated_clk(placed_clk)
  );

  always_ff @(posedge placed_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      placed_is_sync <= 1'b0;
      placed_pulse <= '0;
      placed_in_range <= 1'b0;
    end else if (marker_out) begin
      placed_is_sync <= 1'b1;
      placed_pulse <= queue_pulse[queue_read];
      placed_in_range <= 1'b1;
    end else begin
      placed_is_sync <= divide[STAGES-1].is_sync;
      placed_pulse <= divide[STAGES-1].pulse;
      placed_in_range <= divide[STAGES-1].in_range;
    end
  end

  always_ff @(posedge place_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      placed_valid <= 1'b0;
    end else begin
      placed_valid <= divided_out || marker_out;
    end
  end

  // The divider's clock must run while any of its stages holds a tag, and the
  // clock of the marker line and output registers while a marker is in
  // flight or a result is placed. Tags and syncs at the input open them from
  // outside. In idle only markers pass, so the divider side stays stopped.
  assign divider_busy = |align_valid[GRID_DELAY:1] || difference_valid || |stage_valid;
  assign place_busy = |marker_slot || divided_out || placed_valid;

  // ASSERTIONS
`ifndef SYNTHESIS
  logic [43:0]           marker_offset;
  logic [63:0]           marker_quotient;
  logic [QUEUE_BITS-1:0] queue_fill;

  assign marker_offset = {sync_time, {FRACTION{1'b0}}} - grid_origin;
  assign marker_quotient = grid_period == '0 ? 64'd0 : 64'(marker_offset) / 64'(grid_period);
  assign queue_fill = queue_write - queue_read;

  // The four-state reset run saw these signals unknown in its first six core
  // cycles, so the checks below wait for known values and a released reset.
  logic checks_known;

  assign checks_known = core_rst_n === 1'b1
                        && !$isunknown({sync_valid, align_valid[GRID_DELAY], marker_out, divided_out, marker_slot, queue_fill});

  // A marker's pulse is the divider's: its offset is in range, and the whole
  // quotient added to the grid's first pulse gives the pulse.
  marker_exact: assert property (
    @(posedge place_clk) disable iff (!checks_known)
    marker_entry |-> !marker_offset[43] && marker_quotient < 64'd1024
                     && sync_pulse == grid_pulse + 32'(marker_quotient)
  );

  sync_slot_free: assert property (
    @(posedge core_clk) disable iff (!checks_known)
    !(sync_valid && align_valid[GRID_DELAY])
  );

  one_placed_at_a_time: assert property (
    @(posedge place_clk) disable iff (!checks_known)
    !(marker_out && divided_out)
  );

  // The queue holds the pulse of every marker in flight and no other, and
  // never more than three of them.
  queue_bound: assert property (
    @(posedge place_clk) disable iff (!checks_known)
    $countones(marker_slot) <= QUEUE_DEPTH - 1 && 32'(queue_fill) == $countones(marker_slot)
  );
`endif

endmodule
