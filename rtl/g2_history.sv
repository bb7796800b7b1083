// History of the last non-empty pulses for the g2 scanners, with each entry's lag to the newest word.
module g2_history
  import galah_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // WORDS FROM THE OCCUPANCY BUILDER
  input  logic                              word_valid,
  input  logic [CHANNELS-1:0]               word,
  input  logic [31:0]                       word_pulse,
  input  logic                              history_break,

  // TO THE SCANNERS
  output logic                              history_valid,
  output logic [CHANNELS-1:0]               history_load,    // a copy of the valid per scanner
  output logic [CHANNELS-1:0]               history_word,
  output logic [G2_DEPTH-1:0][CHANNELS-1:0] entry_word,
  output logic [G2_DEPTH-1:0][5:0]          entry_lag,
  output logic [G2_DEPTH-1:0]               entry_valid,
  output logic [8:0]                        history_pairs,
  output logic                              history_idle,
  output logic                              history_busy
);

  // Slot 0 holds the newest word itself and slots 1 to G2_DEPTH the entries before it, so the
  // scanners read the slots directly. Each slot keeps its lag to the newest word, which only
  // grows, and the lag is advanced by the pulse gap whenever a word arrives.
  localparam int SLOTS = G2_DEPTH + 1;

  if (CHANNELS * SLOTS > 511) begin : g_pairs_width
    $error("history_pairs is too narrow for this G2_DEPTH");
  end

  logic slot_clk;
  logic pulse_clk;
  logic pairs_clk;

  logic [SLOTS-1:0][CHANNELS-1:0] slot_word;
  logic [SLOTS-1:0][3:0] slot_hits;
  logic [SLOTS-1:0] slot_valid;
  logic [G2_DEPTH-1:0][5:0] slot_lag;
  logic [31:0] last_pulse;

  logic [31:0] gap;
  logic gap_far;
  logic [3:0] word_hits;
  logic [G2_DEPTH-1:0][6:0] next_lag;
  logic [G2_DEPTH-1:0] next_valid;
  logic [8:0] older_hits;

  // CLOCK GATES
  clock_gate u_gate_slots (
    .clk(clk),
    .enable(word_valid || history_break),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  clock_gate u_gate_pulse (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(pulse_clk)
  );

  clock_gate u_gate_pairs (
    .clk(clk),
    .enable(history_valid),
    .test_enable(scan_en),
    .gated_clk(pairs_clk)
  );

  // LAG UPDATE
  // A gap of 64 pulses or more puts every older entry past the longest lag.
  assign gap = word_pulse - last_pulse;
  assign gap_far = |gap[31:6];

  always_comb begin
    for (int e = 0; e < G2_DEPTH; e++) begin
      if (e == 0) begin
        next_lag[e] = {1'b0, gap[5:0]};
      end else begin
        next_lag[e] = {1'b0, slot_lag[e - 1]} + {1'b0, gap[5:0]};
      end
      next_valid[e] = slot_valid[e] && !gap_far && !next_lag[e][6] && !history_break;
    end
  end

  always_comb begin
    word_hits = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      word_hits = word_hits + {3'b000, word[c]};
    end
  end

  // SLOTS
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (word_valid) begin
      slot_valid <= {next_valid, 1'b1};
    end else begin
      slot_valid <= '0;
    end
  end

  always_ff @(posedge pulse_clk) begin
    slot_word <= {slot_word[SLOTS-2:0], word};
    slot_hits <= {slot_hits[SLOTS-2:0], word_hits};
    for (int e = 0; e < G2_DEPTH; e++) begin
      slot_lag[e] <= next_lag[e][5:0];
    end
    last_pulse <= word_pulse;
  end

  // Each scanner loads its job from a register of its own, which keeps the
  // load fan-out of one scanner off the other banks' paths across the hub.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      history_load <= '0;
    end else begin
      history_valid <= word_valid;
      history_load <= word_valid ? word : '0;
    end
  end

  assign history_word = slot_word[0];

  always_comb begin
    for (int e = 0; e < G2_DEPTH; e++) begin
      entry_word[e] = slot_word[e + 1];
      entry_lag[e] = slot_lag[e];
      entry_valid[e] = slot_valid[e + 1];
    end
  end

  // PAIR COUNT
  // Every scanner that loads this word gets the same number of pairs, which is the hits of the
  // valid entries plus the other channels of the word. It follows the word by one cycle.
  always_comb begin
    older_hits = '0;
    for (int e = 1; e < SLOTS; e++) begin
      if (slot_valid[e]) begin
        older_hits = older_hits + {5'b00000, slot_hits[e]};
      end
    end
  end

  always_ff @(posedge pairs_clk) begin
    history_pairs <= older_hits + {5'b00000, slot_hits[0]} - 9'd1;
  end

  // The unit's clock must run while a word is out, and once more on a break
  // that still has valid entries to clear.
  assign history_idle = !history_valid;
  assign history_busy = history_valid || (history_break && |slot_valid);

endmodule
