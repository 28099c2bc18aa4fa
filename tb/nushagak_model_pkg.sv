package nushagak_model_pkg;

`ifdef NUSHAGAK_LANES
  localparam int LANES = `NUSHAGAK_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int ABSENT_LANES = 8 - LANES;
  localparam int LATENCY = 23;
  localparam int WORDS = 512;
  localparam int COLUMNS = 1024;
  localparam int CONFIG_BITS = 144;
  localparam int STATUS_BITS = 48;
  localparam int HISTORY_MEMORIES = 4;
  localparam int WARM_LINES = 8;
  localparam int LINE_TIMEOUT = 32;
  localparam int UPDATE_QUIET = 24;
  localparam int RESTART_QUIET = 3;
  localparam int DEPTH = 64;

  typedef logic [CONFIG_BITS-1:0] config_word_t;
  typedef logic [STATUS_BITS-1:0] status_word_t;

  typedef struct packed {
    logic        valid;
    logic        line_start;
    logic [15:0] pixel;
    logic [1:0]  hit;
    logic [5:0]  drift;
    logic [23:0] score;
  } outputs_t;

  // configuration fields

  function automatic int k_exp(config_word_t word);
    return int'(word[2:0]);
  endfunction

  function automatic int k_noise(config_word_t word);
    return int'(word[5:3]);
  endfunction

  function automatic int k_lane(config_word_t word);
    int value = int'(word[8:6]);
    return (value > 4) ? 4 : value;
  endfunction

  function automatic bit clear_status(config_word_t word);
    return word[15];
  endfunction

  function automatic int alpha(config_word_t word);
    return int'(word[23:16]);
  endfunction

  function automatic int score_floor(config_word_t word);
    return int'(word[39:24]);
  endfunction

  function automatic int noise_floor(config_word_t word);
    return int'(word[55:40]);
  endfunction

  function automatic int noise_init(config_word_t word);
    return int'(word[71:56]);
  endfunction

  function automatic bit lane_enable(config_word_t word, int lane);
    return word[72+lane];
  endfunction

  function automatic int slope(config_word_t word, int lane);
    logic signed [7:0] raw = word[80+8*lane +: 8];
    int value = int'(raw);
    if (value > 64)
      value = 64;
    if (value < -64)
      value = -64;
    return value;
  endfunction

  function automatic config_word_t default_config();
    config_word_t word = '0;
    word[2:0] = 3'd4;
    word[5:3] = 3'd5;
    word[8:6] = 3'd4;
    word[23:16] = 8'd96;
    word[39:24] = 16'd768;
    word[55:40] = 16'd64;
    word[71:56] = 16'd1024;
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [7:0] value = 8'((128 * lane) / (LANES - 1) - 64);
      word[72+lane] = (lane < LANES);
      if (lane < LANES)
        word[80+8*lane +: 8] = value;
    end
    return word;
  endfunction

  function automatic config_word_t set_field(config_word_t word, int lsb, int width, int value);
    for (int bit_index = 0; bit_index < width; bit_index++)
      word[lsb+bit_index] = value[bit_index];
    return word;
  endfunction

  function automatic config_word_t set_slope(config_word_t word, int lane, int value);
    logic signed [7:0] field = 8'(value);
    word[80+8*lane +: 8] = field;
    return word;
  endfunction

  // arithmetic

  function automatic int leading_one(int value);
    int position = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (value[bit_index])
        position = bit_index;
    return position;
  endfunction

  function automatic void reciprocal(input int noise_estimate, output int q, output int e);
    int mantissa;
    e = leading_one(noise_estimate);
    if (e >= 7)
      mantissa = noise_estimate >> (e - 7);
    else
      mantissa = noise_estimate << (7 - e);
    q = 32767 / mantissa;
  endfunction

  function automatic int normalized_score(int accumulator, int q, int e);
    int magnitude = (accumulator < 0) ? -accumulator : accumulator;
    longint product;
    if (magnitude > 32767)
      magnitude = 32767;
    product = longint'(magnitude) * longint'(q);
    if (e <= 5)
      product = product << (5 - e);
    else
      product = product >> (e - 5);
    return (product > 65535) ? 65535 : int'(product);
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int cfar_reference(int beat, int left, int right);
    if (beat < 9)
      return 2 * right;
    if (beat > 502)
      return 2 * left;
    return left + right;
  endfunction

  function automatic void phase_step(input int phase, input int lane_slope, output int shift,
                                     output int next_phase);
    int total = phase + lane_slope;
    shift = (total < 0) ? -1 : (total >= 64) ? 1 : 0;
    next_phase = total - 64 * shift;
  endfunction

  function automatic int signed16(logic [15:0] value);
    logic signed [15:0] field = value;
    return int'(field);
  endfunction

  class nushagak_model;

    // memories, one line each, two columns a word
    logic [31:0] background [WORDS];
    logic [31:0] boxcar [WORDS];
    logic [31:0] history [HISTORY_MEMORIES][WORDS];
    logic [31:0] noise [WORDS];
    logic [31:0] lane_memory [LANES][WORDS];
    logic [31:0] previous_lane_word [LANES];
    bit previous_word_valid;

    // scan test holds the memory enables low, so nothing is written
    bit memories_held;

    // beat count and line state
    int beat_count;
    int idle_cycles;
    int quiet_cycles;
    bit after_line_end;
    bit line_processed;
    bit line_restarted;
    bit line_well_formed;
    bit line_faulted;
    bit line_priming;
    bit line_warm;
    bit lane_line_priming [LANES];
    bit lane_line_live [LANES];
    int lane_shift [LANES];

    // priming and lane phases
    bit primed;
    int warm_lines;
    bit lane_primed [LANES];
    int lane_warm_lines [LANES];
    int lane_phase [LANES];

    // configuration
    config_word_t active;
    bit update_pending;
    config_word_t pending_word;
    longint seen_first;
    longint seen_last;
    bit copy_watch;
    longint copy_edge;
    bit ambiguous;
    longint now;

    // status
    bit [4:0] sticky;
    int applied_count;
    int line_count;
    int hit_count;

    // slots in flight, indexed by slot number modulo DEPTH
    longint slot_number;
    bit slot_valid [DEPTH];
    bit slot_line_start [DEPTH];
    logic [15:0] slot_pixel [DEPTH];
    bit slot_active [DEPTH];
    int slot_beat [DEPTH];
    bit slot_suppressed [DEPTH];
    int slot_alpha [DEPTH];
    int slot_floor [DEPTH];
    bit slot_live [DEPTH][LANES];
    int slot_z [DEPTH][LANES][2];
    int slot_maximum [DEPTH][2];
    int slot_lane [DEPTH][2];

    outputs_t result;
    int emitted_beat;
    bit emitted_active;

    // live lane scores normalized at e = 0, for runs that aim at it
    int lowest_exponent_scores;
    int lowest_exponent_nonzero;

    function new();
      for (int word = 0; word < WORDS; word++) begin
        background[word] = $urandom;
        boxcar[word] = $urandom;
        noise[word] = $urandom;
        for (int k = 0; k < HISTORY_MEMORIES; k++)
          history[k][word] = $urandom;
        for (int lane = 0; lane < LANES; lane++)
          lane_memory[lane][word] = $urandom;
      end
      memories_held = 0;
      update_pending = 0;
      ambiguous = 0;
      copy_watch = 0;
      lowest_exponent_scores = 0;
      lowest_exponent_nonzero = 0;
      now = 0;
      slot_number = DEPTH;
      hold_reset(0);
    endfunction

    // core reset, and the two edges before the block takes transfers

    function void hold_reset(longint edge_number);
      now = edge_number;
      beat_count = 0;
      idle_cycles = 0;
      quiet_cycles = UPDATE_QUIET;
      after_line_end = 0;
      line_processed = 0;
      line_restarted = 0;
      previous_word_valid = 0;
      line_well_formed = 0;
      line_faulted = 0;
      line_priming = 0;
      line_warm = 0;
      primed = 0;
      warm_lines = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_line_priming[lane] = 0;
        lane_line_live[lane] = 0;
        lane_shift[lane] = 0;
        lane_primed[lane] = 0;
        lane_warm_lines[lane] = 0;
        lane_phase[lane] = 0;
        previous_lane_word[lane] = '0;
      end
      active = default_config();
      sticky = '0;
      applied_count = 0;
      line_count = 0;
      hit_count = 0;
      for (int index = 0; index < DEPTH; index++)
        clear_slot(index);
      result = '0;
    endfunction

    function void clear_slot(int index);
      slot_valid[index] = 0;
      slot_line_start[index] = 0;
      slot_pixel[index] = '0;
      slot_active[index] = 0;
      slot_beat[index] = 0;
      slot_suppressed[index] = 1;
      slot_alpha[index] = 0;
      slot_floor[index] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_live[index][lane] = 0;
        slot_z[index][lane][0] = 0;
        slot_z[index][lane][1] = 0;
      end
      slot_maximum[index] = '{0, 0};
      slot_lane[index] = '{0, 0};
    endfunction

    // configuration update

    function void request_update(config_word_t word, longint first_edge, longint last_edge);
      update_pending = 1;
      pending_word = word;
      seen_first = first_edge;
      seen_last = last_edge;
    endfunction

    function void cancel_update();
      update_pending = 0;
    endfunction

    function void settle_update(config_word_t word, int count);
      active = word;
      active[15] = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (!lane_enable(word, lane)) begin
          lane_primed[lane] = 0;
          lane_warm_lines[lane] = 0;
        end
      applied_count = count % 256;
      update_pending = 0;
    endfunction

    function bit update_eligible();
      return beat_count == 0 && quiet_cycles >= UPDATE_QUIET;
    endfunction

    function void copy_configuration(config_word_t word);
      for (int lane = 0; lane < LANES; lane++)
        if (!lane_enable(word, lane)) begin
          lane_primed[lane] = 0;
          lane_warm_lines[lane] = 0;
        end
      if (clear_status(word)) begin
        sticky = '0;
        line_count = 0;
        hit_count = 0;
      end
      active = word;
      active[15] = 0;
      applied_count = (applied_count + 1) % 256;
    endfunction

    function void apply_update();
      if (update_pending && now >= seen_first && update_eligible()) begin
        copy_configuration(pending_word);
        update_pending = 0;
        copy_watch = 1;
        copy_edge = now;
      end
    endfunction

    // the copy edge is known only to within the synchronizer's spread, so a
    // beat inside that spread would make the expected stream depend on it
    function void watch_copy(bit valid);
      if (copy_watch && now > seen_last)
        copy_watch = 0;
      if (copy_watch && valid && now > copy_edge)
        ambiguous = 1;
    endfunction

    // beat count, line state and faults

    function void start_line();
      line_count = (line_count + 1) % 65536;
      line_priming = !primed;
      if (line_priming) begin
        line_warm = 1;
      end else if (warm_lines > 0) begin
        line_warm = 1;
        warm_lines--;
      end else begin
        line_warm = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        bit lane_warm;
        phase_step(lane_phase[lane], slope(active, lane), lane_shift[lane], lane_phase[lane]);
        lane_line_priming[lane] = line_priming || !lane_primed[lane];
        if (lane_line_priming[lane]) begin
          lane_warm = 1;
        end else if (lane_warm_lines[lane] > 0) begin
          lane_warm = 1;
          lane_warm_lines[lane]--;
        end else begin
          lane_warm = 0;
        end
        lane_line_live[lane] = lane_enable(active, lane) && !lane_warm;
      end
    endfunction

    function void finish_line();
      if (line_priming) begin
        primed = 1;
        warm_lines = WARM_LINES;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lane_line_priming[lane] && lane_enable(active, lane)) begin
          lane_primed[lane] = 1;
          lane_warm_lines[lane] = WARM_LINES;
        end
    endfunction

    // integrator, noise and lanes for one active beat

    function int lane_read(int lane, int beat, int column, logic [31:0] own, logic [31:0] next);
      logic [31:0] word;
      int index;
      if (lane_line_priming[lane] || column < 0 || column >= COLUMNS)
        return 0;
      index = column >> 1;
      if (index == beat)
        word = own;
      else if (index == beat - 1 && previous_word_valid)
        word = previous_lane_word[lane];
      else if (index == beat - 1)
        return 0;
      else
        word = next;
      return signed16(column[0] ? word[31:16] : word[15:0]);
    endfunction

    function void process_beat(int beat, logic [15:0] data, int index);
      logic [31:0] background_word = background[beat];
      logic [31:0] boxcar_word = boxcar[beat];
      logic [31:0] noise_word = noise[beat];
      logic [31:0] history_word [HISTORY_MEMORIES];
      logic [31:0] own [LANES];
      logic [31:0] next [LANES];
      logic [31:0] lane_result [LANES];
      logic [31:0] history_result [HISTORY_MEMORIES];

      for (int k = 0; k < HISTORY_MEMORIES; k++)
        history_word[k] = history[k][beat];
      for (int lane = 0; lane < LANES; lane++) begin
        own[lane] = lane_memory[lane][beat];
        next[lane] = (beat < WORDS - 1) ? lane_memory[lane][beat+1] : '0;
      end

      for (int i = 0; i < 2; i++) begin
        int x = int'(data[8*i +: 8]);
        int b, s, n, x8;
        int newer [HISTORY_MEMORIES];
        int older [HISTORY_MEMORIES];
        int r, r3, ra, s_next, b_next, n_next, ne, q, e;

        // read data, or the priming values
        if (line_priming) begin
          b = 256 * x;
          s = 8 * x;
          n = noise_init(active);
          for (int k = 0; k < HISTORY_MEMORIES; k++) begin
            newer[k] = x;
            older[k] = x;
          end
        end else begin
          b = int'(background_word[16*i +: 16]);
          s = int'(boxcar_word[16*i +: 11]);
          n = int'(noise_word[16*i +: 16]);
          for (int k = 0; k < HISTORY_MEMORIES; k++) begin
            newer[k] = int'(history_word[k][8*i +: 8]);
            older[k] = int'(history_word[k][16+8*i +: 8]);
          end
        end
        x8 = older[HISTORY_MEMORIES-1];

        // residual and background
        r = 256 * x - b;
        r3 = r >>> 5;
        ra = (r < 0) ? -r : r;
        s_next = (s + x - x8) & 2047;
        b_next = b + ((32 * s_next - b) >>> k_exp(active));

        // noise and reciprocal
        n_next = n + ((ra - n) >>> k_noise(active));
        ne = n;
        if (ne < noise_floor(active))
          ne = noise_floor(active);
        if (ne < 1)
          ne = 1;
        reciprocal(ne, q, e);

        // write data
        background_word[16*i +: 16] = 16'(b_next);
        boxcar_word[16*i +: 16] = {5'd0, 11'(s_next)};
        noise_word[16*i +: 16] = 16'(n_next);
        history_result[0][8*i +: 8] = 8'(x);
        history_result[0][16+8*i +: 8] = 8'(newer[0]);
        for (int k = 1; k < HISTORY_MEMORIES; k++) begin
          history_result[k][8*i +: 8] = 8'(older[k-1]);
          history_result[k][16+8*i +: 8] = 8'(newer[k]);
        end

        // lanes
        for (int lane = 0; lane < LANES; lane++) begin
          int column = 2 * beat + i;
          int previous = lane_read(lane, beat, column - lane_shift[lane], own[lane], next[lane]);
          int updated = saturate16(previous - (previous >>> k_lane(active)) + r3);
          lane_result[lane][16*i +: 16] = 16'(updated);
          slot_z[index][lane][i] = normalized_score(updated, q, e);
          if (e == 0 && lane_line_live[lane]) begin
            lowest_exponent_scores++;
            if (slot_z[index][lane][i] > 0 && slot_z[index][lane][i] < 65535)
              lowest_exponent_nonzero++;
          end
        end
      end

      if (!memories_held) begin
        background[beat] = background_word;
        boxcar[beat] = boxcar_word;
        noise[beat] = noise_word;
        for (int k = 0; k < HISTORY_MEMORIES; k++)
          history[k][beat] = history_result[k];
        for (int lane = 0; lane < LANES; lane++)
          lane_memory[lane][beat] = lane_result[lane];
      end
      for (int lane = 0; lane < LANES; lane++)
        previous_lane_word[lane] = own[lane];
      previous_word_valid = 1;
    endfunction

    function void take_inputs(bit valid, bit line_start, logic [15:0] data, int index);
      bit in_line = 0;
      bit line_end = 0;
      bit active_beat;
      int beat = 0;

      clear_slot(index);
      slot_valid[index] = valid;
      slot_line_start[index] = line_start;
      slot_pixel[index] = data;

      if (valid && line_start) begin
        if (beat_count != 0) begin
          sticky[0] = 1;
          sticky[1] = 1;
          line_restarted = idle_cycles >= RESTART_QUIET;
          line_processed = line_restarted;
        end else begin
          line_restarted = 0;
          line_processed = 1;
        end
        if (line_processed)
          start_line();
        line_well_formed = !line_restarted;
        line_faulted = 0;
        previous_word_valid = 0;
        beat_count = 1;
        idle_cycles = 0;
        after_line_end = 0;
        in_line = 1;
      end else if (valid && beat_count != 0) begin
        beat = beat_count;
        beat_count = (beat_count + 1) % WORDS;
        idle_cycles = 0;
        line_end = (beat == WORDS - 1);
        after_line_end = line_end;
        in_line = 1;
      end else if (valid) begin
        if (after_line_end)
          sticky[3] = 1;
        else
          sticky[4] = 1;
      end else begin
        after_line_end = 0;
        if (beat_count != 0) begin
          sticky[2] = 1;
          line_faulted = 1;
          line_well_formed = 0;
          idle_cycles++;
          if (idle_cycles == LINE_TIMEOUT) begin
            beat_count = 0;
            idle_cycles = 0;
            sticky[1] = 1;
          end
        end
      end

      // beat 0 of a restarted line read the word at the old count
      active_beat = in_line && line_processed && !(line_restarted && beat == 0);
      if (active_beat)
        quiet_cycles = 0;
      else if (quiet_cycles < 1000)
        quiet_cycles++;

      if (active_beat) begin
        slot_active[index] = 1;
        slot_beat[index] = beat;
        slot_suppressed[index] = line_warm || line_faulted;
        slot_alpha[index] = alpha(active);
        slot_floor[index] = score_floor(active);
        for (int lane = 0; lane < LANES; lane++)
          slot_live[index][lane] = lane_line_live[lane];
        process_beat(beat, data, index);
        if (line_end && line_well_formed)
          finish_line();
      end
    endfunction

    // CFAR, drift maximum and column maximum

    function int slot_index(longint number);
      return int'(number % DEPTH);
    endfunction

    function int column_score(int lane, longint column);
      return slot_z[slot_index(column >> 1)][lane][int'(column & 1)];
    endfunction

    function void detect(longint number);
      int index = slot_index(number);
      for (int i = 0; i < 2; i++) begin
        longint column = 2 * number + i;
        int maximum = 0;
        int best = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          int left = 0;
          int right = 0;
          int z = column_score(lane, column);
          int threshold;
          bit hit;
          for (int j = 3; j <= 18; j++) begin
            left += column_score(lane, column - j);
            right += column_score(lane, column + j);
          end
          threshold = int'((longint'(slot_alpha[index]) *
                            longint'(cfar_reference(slot_beat[index], left, right))) >> 10);
          hit = slot_active[index] && z > threshold && z >= slot_floor[index];
          if (hit && slot_live[index][lane] && z > maximum) begin
            maximum = z;
            best = lane;
          end
        end
        slot_maximum[index][i] = maximum;
        slot_lane[index][i] = best;
      end
    endfunction

    function outputs_t emit(longint number);
      outputs_t out = '0;
      int index = slot_index(number);
      int earlier = slot_index(number - 1);
      int later = slot_index(number + 1);
      int maximum [2];
      int previous [2];
      int following [2];
      maximum[0] = slot_maximum[index][0];
      maximum[1] = slot_maximum[index][1];
      previous[0] = slot_maximum[earlier][1];
      previous[1] = maximum[0];
      following[0] = maximum[1];
      following[1] = slot_maximum[later][0];
      emitted_beat = slot_beat[index];
      emitted_active = slot_active[index];
      out.valid = slot_valid[index];
      out.line_start = slot_line_start[index];
      out.pixel = slot_pixel[index];
      for (int i = 0; i < 2; i++) begin
        bit peak = maximum[i] > 0 && maximum[i] >= previous[i] && maximum[i] > following[i];
        out.hit[i] = peak && !slot_suppressed[index];
        out.score[12*i +: 12] = 12'(maximum[i] >> 4);
        out.drift[3*i +: 3] = 3'(slot_lane[index][i]);
      end
      hit_count = (hit_count + int'(out.hit[0]) + int'(out.hit[1])) % 65536;
      return out;
    endfunction

    // one clk_core edge at which the block takes its inputs

    function outputs_t step(longint edge_number, bit valid, bit line_start, logic [15:0] data);
      int index = slot_index(slot_number);
      now = edge_number;
      apply_update();
      watch_copy(valid);
      take_inputs(valid, line_start, data, index);
      detect(slot_number - 9);
      result = emit(slot_number - (LATENCY - 1));
      slot_number++;
      return result;
    endfunction

    // status word as the core holds it, without the live bits 0 and 1

    function status_word_t status();
      status_word_t word = '0;
      word[2] = primed;
      word[7:3] = sticky;
      word[15:8] = 8'(applied_count);
      word[31:16] = 16'(line_count);
      word[47:32] = 16'(hit_count);
      return word;
    endfunction

  endclass

endpackage
