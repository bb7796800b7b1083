  // CONVERTER MODEL
  // The laser fires every laser_period_ps. The converter stamps each detector hit and
  // every P-th laser pulse (channel 8), and puts out one tag per tag_clk beat in time
  // order, queueing tags that come faster than the port.
  localparam longint CONVERTER_LATENCY_PS = 20000;
  localparam longint TIME_MASK = (longint'(1) << 28) - 1;

  typedef struct {
    longint pulse;
    int     channel;         // 0-7 detector, 8 sync, 9-14 invalid
    longint offset_ps;       // from the laser pulse
    bit     drop;            // channel 8 only: the converter loses this sync
  } script_event_t;

  typedef struct {
    logic [31:0] word;
    longint      due_ps;
  } queued_tag_t;

  longint        laser_period_ps;
  int            laser_prescale_log2;
  bit            laser_on;
  bit            laser_detectors_on;
  longint        laser_pulse;          // index of the next pulse
  longint        laser_next_ps;        // bench time of the next pulse
  longint        converter_offset_ps;  // converter time minus bench time
  real           hit_probability[8];
  bit            lossless_spacing;     // hold each channel off until its last g2 job is done
  int            one_tag_percent;      // pulse_peak: one tag on this share of pulses
  script_event_t script[$];
  queued_tag_t   tag_queue[$];
  longint        last_tag_time_ps;
  longint        detector_tags_sent;
  int            queue_high_water;
  bit            converter_direct;     // the run drives tag_data itself
  logic [27:0]   held_time;            // time lines of an empty beat
  bit            empty_time_random;    // a converter that does not hold its time lines
  int            sync_run;             // syncs on consecutive beats
  int            sync_run_max;

  // the converter's own view of the g2 history, for lossless_spacing
  longint        spacing_pulse[$];
  logic [7:0]    spacing_word[$];
  longint        channel_free_ps[8];

  function automatic void converter_push(int channel, longint laser_time_ps);
    queued_tag_t tag;
    longint time_ps = (laser_time_ps + converter_offset_ps) & TIME_MASK;
    if (laser_time_ps < last_tag_time_ps)
      fail($sformatf("converter model out of time order at %0d ps", laser_time_ps));
    last_tag_time_ps = laser_time_ps;
    tag.word = {channel[3:0], time_ps[27:0]};
    tag.due_ps = laser_time_ps + CONVERTER_LATENCY_PS;
    tag_queue.push_back(tag);
    if (tag_queue.size() > queue_high_water)
      queue_high_water = tag_queue.size();
    if (channel < 8)
      detector_tags_sent++;
    model.model_tag(channel, time_ps, tag.due_ps);
  endfunction

  function automatic longint random_offset();
    longint low = laser_period_ps / 10;
    longint high = laser_period_ps * 9 / 10;
    return low + longint'($urandom_range(0, 32'(high - low)));
  endfunction

  // Tags of one laser pulse, sorted by time and then by channel.
  function automatic void laser_fire(longint pulse, longint pulse_ps);
    int            channels[$];
    longint        offsets[$];
    logic [7:0]    word = 8'd0;
    bit            sync_dropped = 1'b0;
    longint        sync_offset = 0;
    longint        prescale = longint'(1) << laser_prescale_log2;
    int            size;
    int            swap_channel;
    longint        swap_offset;

    // scripted tags and sync changes
    while (script.size() > 0 && script[0].pulse < pulse) begin
      fail($sformatf("scripted tag for pulse %0d came after the pulse", script[0].pulse));
      void'(script.pop_front());
    end
    while (script.size() > 0 && script[0].pulse == pulse) begin
      if (script[0].channel == int'(CHANNEL_SYNC)) begin
        sync_dropped = script[0].drop;
        sync_offset = script[0].offset_ps;
      end else begin
        channels.push_back(script[0].channel);
        offsets.push_back(script[0].offset_ps);
        if (script[0].channel < 8)
          word[script[0].channel] = 1'b1;
      end
      void'(script.pop_front());
    end

    if (pulse % prescale == 0 && !sync_dropped) begin
      channels.push_back(int'(CHANNEL_SYNC));
      offsets.push_back(sync_offset);
    end

    // random detector hits
    if (laser_detectors_on) begin
      if (one_tag_percent > 0) begin
        if ((pulse % 5) * 20 < one_tag_percent) begin
          channels.push_back(int'(pulse % 8));
          offsets.push_back(random_offset());
        end
      end else begin
        for (int channel = 0; channel < 8; channel++) begin
          if (word[channel] || hit_probability[channel] <= 0.0)
            continue;
          if (hit_probability[channel] < 1.0 &&
              real'($urandom_range(0, 999999)) >= hit_probability[channel] * 1.0e6)
            continue;
          if (lossless_spacing && pulse_ps < channel_free_ps[channel])
            continue;
          word[channel] = 1'b1;
          channels.push_back(channel);
          offsets.push_back(random_offset());
        end
      end
    end

    // spacing of the g2 jobs that this word loads
    if (word != 8'd0) begin
      while (spacing_pulse.size() > 0 && pulse - spacing_pulse[spacing_pulse.size() - 1] > G2_MAX_LAG) begin
        void'(spacing_pulse.pop_back());
        void'(spacing_word.pop_back());
      end
      for (int channel = 0; channel < 8; channel++)
        if (word[channel]) begin
          size = model.job_size(channel, word, pulse, spacing_pulse, spacing_word);
          channel_free_ps[channel] = pulse_ps + longint'(real'(size + 16) * core_period_ns * 1300.0);
        end
      spacing_pulse.push_front(pulse);
      spacing_word.push_front(word);
      if (spacing_pulse.size() > G2_DEPTH) begin
        void'(spacing_pulse.pop_back());
        void'(spacing_word.pop_back());
      end
    end

    // time order, detectors ahead of a sync at the same picosecond
    for (int i = 1; i < offsets.size(); i++)
      for (int j = i; j > 0; j--) begin
        if (offsets[j] < offsets[j - 1] ||
            (offsets[j] == offsets[j - 1] && channels[j] < channels[j - 1])) begin
          swap_offset = offsets[j];
          offsets[j] = offsets[j - 1];
          offsets[j - 1] = swap_offset;
          swap_channel = channels[j];
          channels[j] = channels[j - 1];
          channels[j - 1] = swap_channel;
        end
      end
    foreach (offsets[i])
      converter_push(channels[i], pulse_ps + offsets[i]);
  endfunction

  function automatic void laser_reset_traffic();
    laser_detectors_on = 1'b0;
    one_tag_percent = 0;
    lossless_spacing = 1'b0;
    foreach (hit_probability[channel]) begin
      hit_probability[channel] = 0.0;
      channel_free_ps[channel] = 0;
    end
    spacing_pulse.delete();
    spacing_word.delete();
  endfunction

  // LASER
  initial begin
    laser_period_ps = 13158;
    laser_prescale_log2 = 2;
    laser_on = 1'b0;
    laser_pulse = 0;
    laser_next_ps = 1000;
    converter_offset_ps = 0;
    last_tag_time_ps = 0;
    detector_tags_sent = 0;
    queue_high_water = 0;
    sync_run = 0;
    sync_run_max = 0;
    converter_direct = 1'b0;
    held_time = 28'd0;
    empty_time_random = 1'b0;
    laser_reset_traffic();
    forever begin
      if (laser_next_ps > now_ps())
        #(real'(laser_next_ps - now_ps()) / 1000.0);
      if (laser_on)
        laser_fire(laser_pulse, laser_next_ps);
      laser_pulse++;
      laser_next_ps += laser_period_ps;
    end
  end

  // TAG PORT
  // An empty beat is channel 15 with the time lines held at the last tag's time, zero
  // before the first tag. The tracking below also covers tags that a run drives itself.
  always @(tag_data)
    if (tag_data[31:28] != CHANNEL_NONE)
      held_time = tag_data[27:0];

  function automatic logic [31:0] empty_beat();
    if (empty_time_random)
      return {CHANNEL_NONE, 28'($urandom)};
    return {CHANNEL_NONE, held_time};
  endfunction

  // New data goes out 1.5 ns after the edge that samples the old, inside the hold margin.
  initial begin
    forever begin
      @(posedge tag_clk);
      #1.5;
      if (converter_direct)
        continue;
      if (tag_queue.size() > 0 && tag_queue[0].due_ps <= now_ps())
        tag_data = tag_queue.pop_front().word;
      else
        tag_data = empty_beat();
      sync_run = (tag_data[31:28] == CHANNEL_SYNC) ? sync_run + 1 : 0;
      if (sync_run > sync_run_max)
        sync_run_max = sync_run;
    end
  end

  // Waits until the converter has sent every queued tag.
  task automatic converter_flush();
    while (tag_queue.size() > 0)
      @(posedge tag_clk);
    repeat (2) @(posedge tag_clk);
  endtask

  // Script helper: a tag `offset_ps` after laser pulse `pulse`.
  function automatic void script_tag(longint pulse, int channel, longint offset_ps);
    script_event_t item;
    item.pulse = pulse;
    item.channel = channel;
    item.offset_ps = offset_ps;
    item.drop = 1'b0;
    script.push_back(item);
  endfunction

  function automatic void script_sync(longint pulse, longint offset_ps, bit drop);
    script_event_t item;
    item.pulse = pulse;
    item.channel = int'(CHANNEL_SYNC);
    item.offset_ps = offset_ps;
    item.drop = drop;
    script.push_back(item);
  endfunction

  // Offset of the centre of phase bin `bin`.
  function automatic longint bin_centre(int bin);
    return (longint'(2 * bin + 1) * laser_period_ps) / 512;
  endfunction
