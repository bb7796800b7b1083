  localparam int     FRACTION_BITS = 16;
  localparam longint TIME_MODULUS = longint'(1) << (28 + FRACTION_BITS);
  localparam int     LOCK_COUNT = 16;
  localparam int     UNLOCK_COUNT = 4;

  // MODEL
  // Loop, occupancy, pattern and g2 rules as the reference model states them. A class keeps
  // the simulator from copying this code into every caller.
  class galah_model;

  // LOOP MODEL
  // Times carry 16 fraction bits of picoseconds and wrap at 2^28 ps, as in the chip.

  int     loop_prescale_log2;
  int     loop_phase_shift;
  int     loop_period_shift;
  longint loop_lock_threshold_ps;
  longint loop_unlock_threshold_ps;

  int     loop_seeded;
  bit     loop_has_origin;
  bit     loop_has_grid;
  longint loop_period;
  longint loop_origin;
  longint loop_prediction;
  longint loop_interval;
  bit     loop_locked;
  int     loop_under;
  int     loop_over;
  longint loop_missed;
  longint loop_last_error;
  int     loop_syncs;
  int     loop_lock_losses;
  int     loop_lock_sync;        // syncs seen when lock was last declared
  longint loop_lock_change_ps;   // converter due time of the sync that last changed lock

  function longint wrap_time(longint value);
    return value & (TIME_MODULUS - 1);
  endfunction

  function longint signed_time(longint value);
    longint wrapped = value & (TIME_MODULUS - 1);
    return (wrapped >= TIME_MODULUS / 2) ? wrapped - TIME_MODULUS : wrapped;
  endfunction

  function longint floor_div(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator) != 0 && ((numerator < 0) != (denominator < 0)))
      quotient--;
    return quotient;
  endfunction

  function void loop_settings(int prescale_log2);
    loop_prescale_log2 = prescale_log2;
    loop_phase_shift = 2;
    loop_period_shift = 6;
    loop_lock_threshold_ps = 200;
    loop_unlock_threshold_ps = 1000;
  endfunction

  function void loop_reset();
    loop_seeded = 0;
    loop_has_origin = 1'b0;
    loop_has_grid = 1'b0;
    loop_period = 0;
    loop_origin = 0;
    loop_prediction = 0;
    loop_interval = 0;
    loop_locked = 1'b0;
    loop_under = 0;
    loop_over = 0;
    loop_missed = 0;
    loop_last_error = 0;
    loop_syncs = 0;
    loop_lock_change_ps = longint'($realtime * 1000.0 + 0.5);
  endfunction

  function void loop_sync(longint time_ps, longint due_ps);
    longint now = wrap_time(time_ps <<< FRACTION_BITS);
    longint prescale = longint'(1) << loop_prescale_log2;
    longint span, elapsed, raw, skipped, error, expected, magnitude, steps;
    loop_syncs++;

    // seeding after reset or unlock
    if (loop_seeded == 0) begin
      if (loop_has_origin) begin
        elapsed = wrap_time(now - loop_origin);
        span = prescale * loop_period;
        steps = floor_div(elapsed + span / 2, span);
        loop_interval += (steps > 1) ? steps : 1;
      end
      loop_origin = now;
      loop_has_origin = 1'b1;
      loop_seeded = 1;
      return;
    end
    if (loop_seeded == 1) begin
      elapsed = wrap_time(now - loop_origin);
      loop_period = elapsed >>> loop_prescale_log2;
      loop_interval += 1;
      loop_origin = now;
      loop_prediction = wrap_time(now + prescale * loop_period);
      loop_seeded = 2;
      loop_has_grid = 1'b1;
      return;
    end

    // error reduced to one sync interval
    span = prescale * loop_period;
    raw = signed_time(now - loop_prediction);
    skipped = floor_div(raw + span / 2, span);
    error = raw - skipped * span;

    // a gap of 16 intervals or more (15 syncs lost), or a negative one, loses the grid
    if (skipped >= 15 || skipped < 0) begin
      if (loop_locked) begin
        loop_lock_losses++;
        loop_lock_change_ps = due_ps;
      end
      loop_locked = 1'b0;
      loop_under = 0;
      loop_over = 0;
      loop_interval += 1024 / prescale;
      loop_origin = now;
      loop_has_grid = 1'b0;
      loop_seeded = 1;
      return;
    end
    if (skipped > 0)
      loop_missed += skipped;
    loop_interval += skipped + 1;
    loop_last_error = error;

    // proportional-integral correction
    expected = loop_prediction + skipped * span;
    loop_period += error >>> (loop_period_shift + loop_prescale_log2);
    loop_origin = wrap_time(expected + (error >>> loop_phase_shift));
    loop_prediction = wrap_time(loop_origin + prescale * loop_period);

    // lock detector
    magnitude = (error < 0) ? -error : error;
    if (!loop_locked) begin
      loop_under = (magnitude < (loop_lock_threshold_ps <<< FRACTION_BITS)) ? loop_under + 1 : 0;
      if (loop_under >= LOCK_COUNT) begin
        loop_locked = 1'b1;
        loop_over = 0;
        loop_lock_sync = loop_syncs;
        loop_lock_change_ps = due_ps;
      end
    end else begin
      loop_over = (magnitude > (loop_unlock_threshold_ps <<< FRACTION_BITS)) ? loop_over + 1 : 0;
      if (loop_over >= UNLOCK_COUNT) begin
        loop_locked = 1'b0;
        loop_under = 0;
        loop_seeded = 0;
        loop_lock_losses++;
        loop_lock_change_ps = due_ps;
      end
    end
  endfunction

  function bit loop_place(longint time_ps, output longint pulse, output int phase);
    longint prescale = longint'(1) << loop_prescale_log2;
    longint offset, span, base, steps, quotient, remainder;
    pulse = 0;
    phase = 0;
    if (!loop_has_grid)
      return 1'b0;
    offset = signed_time((time_ps <<< FRACTION_BITS) - loop_origin);
    span = prescale * loop_period;
    base = loop_interval * prescale;
    quotient = floor_div(offset, loop_period);
    remainder = offset - quotient * loop_period;
    pulse = base + quotient;
    phase = int'((remainder <<< 8) / loop_period);
    return quotient >= -1 && quotient < 1024;
  endfunction

  // OCCUPANCY, PATTERN AND G2 EXPECTATIONS
  bit          record_on;            // tags go to the occupancy model
  bit          build_open;
  longint      build_next_pulse;
  longint      build_first_pulse;
  logic [7:0]  build_word;
  bit          build_have_word;
  longint      build_last_word_pulse;
  longint      build_late;
  longint      build_gated;
  longint      build_invalid;
  longint      build_singles[8];
  longint      build_words;
  logic [7:0]  gate_low[8];
  logic [7:0]  gate_high[8];

  longint      expect_g2[8][512];
  longint      expect_generated[8];
  longint      history_pulse[$];     // newest first
  logic [7:0]  history_word[$];

  // one entry per word, for checks on a prefix of the words
  logic [7:0]  word_log[$];
  longint      cumulative_generated[$];  // eight per word
  longint      cumulative_singles[$];    // eight per word

  function int weight(logic [7:0] word);
    return $countones(word);
  endfunction

  function bit gate_passes(int channel, int phase);
    if (gate_low[channel] <= gate_high[channel])
      return phase >= gate_low[channel] && phase <= gate_high[channel];
    return phase >= gate_low[channel] || phase <= gate_high[channel];
  endfunction

  function void expect_clear();
    for (int bank = 0; bank < 8; bank++) begin
      expect_generated[bank] = 0;
      for (int address = 0; address < 512; address++)
        expect_g2[bank][address] = 0;
    end
    history_pulse.delete();
    history_word.delete();
    word_log.delete();
    cumulative_generated.delete();
    cumulative_singles.delete();
    build_open = 1'b0;
    build_next_pulse = 0;
    build_first_pulse = 0;
    build_word = 8'd0;
    build_have_word = 1'b0;
    build_last_word_pulse = 0;
    build_late = 0;
    build_gated = 0;
    build_invalid = 0;
    build_words = 0;
    foreach (build_singles[channel])
      build_singles[channel] = 0;
  endfunction

  // Job size of bank `channel` for a word at `pulse`, against a history (newest first).
  function int job_size(int channel, logic [7:0] word, longint pulse,
                                  ref longint pulses[$], ref logic [7:0] words[$]);
    int size = weight(word) - 1;
    for (int entry = 0; entry < pulses.size() && entry < G2_DEPTH; entry++)
      if (pulse - pulses[entry] <= G2_MAX_LAG)
        size += weight(words[entry]);
    return size;
  endfunction

  function void expect_word(logic [7:0] word, longint pulse);
    int lag;

    // history break and entries past the largest lag
    if (build_have_word && pulse - build_last_word_pulse - 1 >= 64) begin
      history_pulse.delete();
      history_word.delete();
    end
    while (history_pulse.size() > 0 && pulse - history_pulse[history_pulse.size() - 1] > G2_MAX_LAG) begin
      void'(history_pulse.pop_back());
      void'(history_word.pop_back());
    end

    for (int bank = 0; bank < 8; bank++) begin
      if (!word[bank])
        continue;
      for (int older = 0; older < 8; older++)
        if (older != bank && word[older]) begin
          expect_g2[bank][older * 64]++;
          expect_generated[bank]++;
        end
      for (int entry = 0; entry < history_pulse.size(); entry++) begin
        lag = int'(pulse - history_pulse[entry]);
        for (int older = 0; older < 8; older++)
          if (history_word[entry][older]) begin
            expect_g2[bank][older * 64 + lag]++;
            expect_generated[bank]++;
          end
      end
    end

    history_pulse.push_front(pulse);
    history_word.push_front(word);
    if (history_pulse.size() > G2_DEPTH) begin
      void'(history_pulse.pop_back());
      void'(history_word.pop_back());
    end

    build_have_word = 1'b1;
    build_last_word_pulse = pulse;
    build_words++;
    word_log.push_back(word);
    for (int bank = 0; bank < 8; bank++) begin
      cumulative_generated.push_back(expect_generated[bank]);
      cumulative_singles.push_back(build_singles[bank]);
    end
  endfunction

  function void build_complete_to(longint pulse);
    if (pulse <= build_next_pulse)
      return;
    if (build_word != 8'd0)
      expect_word(build_word, build_next_pulse);
    build_next_pulse = pulse;
    build_word = 8'd0;
  endfunction

  function void build_tag(longint pulse, int channel, int phase);
    if (!build_open) begin
      build_open = 1'b1;
      build_next_pulse = pulse;
      build_first_pulse = pulse;
    end
    if (pulse < build_next_pulse) begin
      build_late++;
      return;
    end
    build_complete_to(pulse);
    if (channel < 0)
      return;
    if (gate_passes(channel, phase)) begin
      build_word[channel] = 1'b1;
      build_singles[channel]++;
    end else begin
      build_gated++;
    end
  endfunction

  // Closes the model's acquisition after the last recorded tag.
  function void build_close();
    if (build_open)
      build_complete_to(build_next_pulse + 1);
  endfunction

  // Pulses from the first recorded tag's pulse to the close.
  function longint build_pulses();
    return build_open ? build_next_pulse - build_first_pulse : 0;
  endfunction

  // Every tag handed to the converter passes through here in time order.
  function void model_tag(int channel, longint time_ps, longint due_ps);
    longint pulse;
    int phase;
    bit placed;
    bit had_grid;
    if (channel == int'(CHANNEL_NONE))
      return;
    if (channel > int'(CHANNEL_SYNC)) begin
      if (record_on)
        build_invalid++;
      return;
    end
    // A sync is placed against the grid of the interval before it. The sync that gives the
    // loop its period has no such grid and lands in the first pulse of its own.
    placed = loop_place(time_ps, pulse, phase);
    if (channel == int'(CHANNEL_SYNC)) begin
      had_grid = loop_has_grid;
      loop_sync(time_ps, due_ps);
      if (!had_grid)
        placed = loop_place(time_ps, pulse, phase);
    end
    if (!record_on)
      return;
    if (!placed) begin
      build_late++;
      return;
    end
    build_tag(pulse, (channel == int'(CHANNEL_SYNC)) ? -1 : channel, phase);
  endfunction

  // Totals over the first `words` words of the acquisition.
  function longint prefix_generated(int bank, longint words);
    if (words <= 0)
      return 0;
    return cumulative_generated[(words - 1) * 8 + bank];
  endfunction

  function longint prefix_singles(int channel, longint words);
    if (words <= 0)
      return 0;
    return cumulative_singles[(words - 1) * 8 + channel];
  endfunction

  endclass

  galah_model model = new();
