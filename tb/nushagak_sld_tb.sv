`timescale 1ns/1ps

module nushagak_sld_tb;
  import nushagak_model_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.371;
  localparam real RESET_MINIMUM = 8 * RING_PERIOD;
  localparam int STATUS_AGE_PERIODS = 12;
  localparam int FREE = 0;
  localparam int UNKNOWN = 1;
  localparam int MAX_FEATURES = 16;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        pix_valid;
  logic        pix_line_start;
  logic [15:0] pix_data;
  wire         det_valid;
  wire         det_line_start;
  wire  [15:0] det_pixel;
  wire  [1:0]  det_hit;
  wire  [5:0]  det_drift;
  wire  [23:0] det_score;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  wire         ring_out;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  nushagak_sld dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pix_valid      (pix_valid),
    .pix_line_start (pix_line_start),
    .pix_data       (pix_data),
    .det_valid      (det_valid),
    .det_line_start (det_line_start),
    .det_pixel      (det_pixel),
    .det_hit        (det_hit),
    .det_drift      (det_drift),
    .det_score      (det_score),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name;
  nushagak_model model;
  int failures;
  int mismatches;
  int hits_seen;
  int hits_required;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  // clocks
  real core_period;

  initial begin
    core_period = 7.692;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #(RING_PHASE);
    clk_ring = 1;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // core side: the model runs on every clk_core edge
  longint core_edge;
  int core_high_edges;
  real core_reset_time;
  real core_out_time;
  outputs_t expected;
  bit checking;
  bit forward_only;
  longint beat_edge [$];
  logic [16:0] beat_data [$];
  int latency_worst;
  longint last_line_out;
  int line_spacing_worst;
  bit measure_spacing;

  initial begin
    core_edge = 0;
    core_high_edges = 0;
    core_reset_time = 0;
    core_out_time = 1.0e9;
    expected = '0;
    checking = 0;
    forward_only = 0;

    latency_worst = 0;
    last_line_out = -1;
    line_spacing_worst = 0;
    measure_spacing = 0;
  end

  // status as the core held it, for judging captures
  real status_time [$];
  status_word_t status_value [$];

  function automatic void status_push(status_word_t word);
    if (status_value.size() > 0 && status_value[$][47:2] == word[47:2])
      return;
    status_time.push_back($realtime);
    status_value.push_back(word);
    while (status_time.size() > 2 && status_time[1] < $realtime - 4000.0) begin
      void'(status_time.pop_front());
      void'(status_value.pop_front());
    end
  endfunction

  // the copy ages only while the core runs, so time spent in the last core
  // reset does not count
  function automatic bit status_plausible(status_word_t word, real captured);
    real earliest = captured - STATUS_AGE_PERIODS * RING_PERIOD - 8 * core_period;
    real latest = captured + 4 * core_period;
    real reset_end = (core_out_time > captured) ? captured : core_out_time;
    int first = 0;
    if (core_reset_time < captured && reset_end > earliest)
      earliest -= reset_end - ((core_reset_time > earliest) ? core_reset_time : earliest);
    for (int i = 0; i < status_time.size(); i++)
      if (status_time[i] <= earliest)
        first = i;
    for (int i = first; i < status_time.size(); i++)
      if (status_time[i] <= latest && status_value[i][47:2] == word[47:2])
        return 1;
    return 0;
  endfunction

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    core_out_time = 1.0e9;
    model.hold_reset(core_edge);
    expected = '0;
    beat_edge.delete();
    beat_data.delete();
  end

  always @(posedge clk_core) begin
    core_edge++;
    if (!rst_core_n) begin
      core_high_edges = 0;
      model.hold_reset(core_edge);
      expected = '0;
    end else if (core_high_edges < 2 && !scan_mode) begin
      core_high_edges++;
      model.hold_reset(core_edge);
      expected = '0;
      if (core_high_edges == 2) begin
        core_out_time = $realtime;
        status_push(model.status());
      end
    end else begin
      expected = model.step(core_edge, pix_valid, pix_line_start, pix_data);
      if (pix_valid) begin
        beat_edge.push_back(core_edge);
        beat_data.push_back({pix_line_start, pix_data});
      end
      status_push(model.status());
    end
  end

  // outputs are read between edges, so what the block drives after edge n is
  // what a receiver samples at edge n + 1
  outputs_t actual;
  int out_beat;
  int out_line;
  bit out_map_hit [1024];
  int out_map_drift [1024];
  int out_map_score [1024];

  always @(negedge clk_core) begin
    if (checking) begin
      actual = {det_valid, det_line_start, det_pixel, det_hit, det_drift, det_score};
      if (forward_only) begin
        actual.hit = expected.hit;
        actual.drift = expected.drift;
        actual.score = expected.score;
      end
      if (actual !== expected) begin
        mismatches++;
        if (mismatches <= 20)
          $display("MISMATCH edge %0d beat %0d column %0d active %0d: expected valid %b start %b pixel %h hit %b drift %o score %h, got valid %b start %b pixel %h hit %b drift %o score %h",
                   core_edge + 1, model.emitted_beat, 2 * model.emitted_beat, model.emitted_active,
                   expected.valid, expected.line_start, expected.pixel, expected.hit, expected.drift, expected.score,
                   actual.valid, actual.line_start, actual.pixel, actual.hit, actual.drift, actual.score);
      end
      if (det_hit[0] === 1'b1)
        hits_seen++;
      if (det_hit[1] === 1'b1)
        hits_seen++;
      if (rst_core_n && det_valid === 1'b1)
        check_latency();
      if (beat_edge.size() > 0 && core_edge + 1 - beat_edge[0] > LATENCY) begin
        fail($sformatf("beat taken at edge %0d never reached the east port", beat_edge[0]));
        void'(beat_edge.pop_front());
        void'(beat_data.pop_front());
      end
      if (rst_core_n && det_valid === 1'b1 && det_line_start === 1'b1)
        note_line_out();
      if (rst_core_n && det_valid === 1'b1)
        note_columns();
    end
  end

  function automatic void check_latency();
    longint taken;
    logic [16:0] data;
    int latency;
    if (beat_edge.size() == 0) begin
      fail("det_valid without a beat taken");
      return;
    end
    taken = beat_edge.pop_front();
    data = beat_data.pop_front();
    latency = int'(core_edge + 1 - taken);
    if (latency != LATENCY)
      fail($sformatf("latency %0d cycles for the beat taken at edge %0d", latency, taken));
    if ({det_line_start, det_pixel} !== data)
      fail($sformatf("forwarded beat %h, taken as %h", {det_line_start, det_pixel}, data));
    if (latency > latency_worst)
      latency_worst = latency;
  endfunction

  function automatic void note_line_out();
    if (measure_spacing && last_line_out >= 0 && int'(core_edge - last_line_out) > line_spacing_worst)
      line_spacing_worst = int'(core_edge - last_line_out);
    last_line_out = core_edge;
    check_tracks(out_line);
    out_line++;
    out_beat = 0;
    for (int c = 0; c < 1024; c++) begin
      out_map_hit[c] = 0;
      out_map_drift[c] = 0;
      out_map_score[c] = 0;
    end
  endfunction

  function automatic void note_columns();
    if (out_beat < 512) begin
      for (int i = 0; i < 2; i++) begin
        out_map_hit[2*out_beat+i] = det_hit[i];
        out_map_drift[2*out_beat+i] = int'(det_drift[3*i +: 3]);
        out_map_score[2*out_beat+i] = int'(det_score[12*i +: 12]);
      end
    end
    out_beat++;
  endfunction

  // ring side: a mirror of the ring register, with the bits the bench knows
  logic [143:0] ring_register;
  logic [143:0] ring_known;
  longint ring_edge;
  int ring_high_edges;
  real ring_reset_time;
  real ring_out_time;
  bit ring_checking;
  int busy_state;
  longint busy_certain_until;
  longint last_update_edge;
  config_word_t last_update_word;
  bit update_to_model;
  int updates_accepted;
  int updates_refused;
  longint capture_edge;
  real capture_time;
  int capture_busy;
  int capture_active;

  initial begin
    ring_register = '0;
    ring_known = '1;
    ring_edge = 0;
    ring_high_edges = 0;
    ring_reset_time = 0;
    ring_out_time = 1.0e9;
    ring_checking = 0;
    busy_state = FREE;
    busy_certain_until = -1;
    last_update_edge = -1;
    last_update_word = '0;
    update_to_model = 1;
    updates_accepted = 0;
    updates_refused = 0;
    capture_edge = -1;
    capture_time = 0;
    capture_busy = 2;
    capture_active = 2;
  end

  always @(negedge rst_ring_n) begin
    ring_reset_time = $realtime;
    ring_out_time = 1.0e9;
    ring_register = '0;
    ring_known = '1;
    busy_state = FREE;
    busy_certain_until = -1;
    status_push('0);
  end

  always @(posedge clk_ring) begin
    ring_edge++;
    if (!rst_ring_n) begin
      ring_high_edges = 0;
      ring_register = '0;
      ring_known = '1;
    end else if (ring_high_edges < 2) begin
      ring_high_edges++;
      if (ring_high_edges == 2) begin
        ring_out_time = $realtime;
        status_push(model.status());
      end
    end else begin
      ring_take();
    end
  end

  function automatic int expected_busy();
    if (busy_state == FREE)
      return 0;
    if (ring_edge <= busy_certain_until)
      return 1;
    return 2;
  endfunction

  function automatic int expected_active();
    if (!rst_core_n && $realtime - core_reset_time >= 3 * RING_PERIOD)
      return 0;
    if (rst_core_n && $realtime - core_out_time >= 15 * RING_PERIOD
        && $realtime - ring_out_time >= 15 * RING_PERIOD)
      return 1;
    return 2;
  endfunction

  function automatic void ring_take();
    logic [143:0] previous = ring_register;
    logic [143:0] previous_known = ring_known;
    if (ring_capture) begin
      ring_register = '0;
      ring_known = {96'hffff_ffff_ffff_ffff_ffff_ffff, 48'h0};
      capture_edge = ring_edge;
      capture_time = $realtime;
      capture_busy = expected_busy();
      capture_active = expected_active();
    end else if (ring_shift) begin
      ring_register = {ring_in, ring_register[143:1]};
      ring_known = {1'b1, ring_known[143:1]};
    end
    if (ring_update) begin
      if (busy_state == FREE) begin
        if (previous_known != '1)
          fail("update issued with unknown ring bits");
        busy_state = UNKNOWN;
        busy_certain_until = ring_edge + 1;
        last_update_edge = ring_edge;
        last_update_word = previous;
        updates_accepted++;
        if (update_to_model)
          model.request_update(previous, core_edge + 2, core_edge + 8);
      end else if (ring_edge <= busy_certain_until) begin
        updates_refused++;
      end else begin
        fail("update issued while the busy bit is not known");
      end
    end
  endfunction

  always @(negedge clk_ring) begin
    if (ring_checking && ring_known[0] && ring_out !== ring_register[0])
      fail($sformatf("ring_out %b, ring register bit 0 is %b (ring edge %0d)", ring_out, ring_register[0], ring_edge));
  end

  // ring commands, issued from one negedge of clk_ring to the next
  task automatic ring_align();
    @(negedge clk_ring);
  endtask

  task automatic ring_cycle(input bit shift, input bit capture, input bit update, input bit data,
                            output bit out);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
    @(posedge clk_ring);
    @(negedge clk_ring);
    out = ring_out;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
    ring_in = 0;
  endtask

  task automatic ring_wait(int cycles);
    bit out;
    repeat (cycles) ring_cycle(0, 0, 0, 0, out);
  endtask

  task automatic ring_write(config_word_t word);
    bit out;
    for (int i = 0; i < CONFIG_BITS; i++)
      ring_cycle(1, 0, 0, word[i], out);
  endtask

  task automatic ring_pulse_update();
    bit out;
    ring_cycle(0, 0, 1, 0, out);
  endtask

  // capture, then shift on the next cycle. Bits above 47 come out as 0 and
  // are checked by the mirror.
  task automatic read_status(output status_word_t word, input bit judge = 1);
    bit out;
    longint captured_edge;
    real captured_time;
    int busy_expect;
    int active_expect;
    ring_cycle(0, 1, 0, 0, out);
    captured_edge = capture_edge;
    captured_time = capture_time;
    busy_expect = capture_busy;
    active_expect = capture_active;
    word[0] = out;
    for (int i = 1; i < 56; i++) begin
      ring_cycle(1, 0, 0, 0, out);
      if (i < STATUS_BITS)
        word[i] = out;
    end
    if (busy_expect != 2 && word[0] != busy_expect[0])
      fail($sformatf("busy bit %b, expected %0d", word[0], busy_expect));
    if (word[0] == 0 && busy_state == UNKNOWN && captured_edge > last_update_edge)
      busy_state = FREE;
    if (active_expect != 2 && word[1] != active_expect[0])
      fail($sformatf("core_active bit %b, expected %0d", word[1], active_expect));
    if (judge && !status_plausible(word, captured_time)) begin
      fail($sformatf("status %h captured at %0.1f ns matches no core status of the last %0d ring periods",
                     word[47:2], captured_time, STATUS_AGE_PERIODS));
      for (int i = 0; i < status_time.size(); i++)
        if (status_time[i] > captured_time - 2000.0 && status_time[i] < captured_time + 200.0)
          $display("  core status %h from %0.1f ns", status_value[i][47:2], status_time[i]);
    end
  endtask

  task automatic wait_not_busy();
    status_word_t word;
    int polls = 0;
    do begin
      read_status(word, 0);
      polls++;
      if (polls > 200) begin
        fail("busy never cleared");
        return;
      end
    end while (word[0]);
  endtask

  // write, update and wait for the copy with the camera stopped
  task automatic configure(config_word_t word);
    ring_align();
    wait_not_busy();
    ring_write(word);
    ring_pulse_update();
    wait_not_busy();
  endtask

  // status read once nothing changes any more, which must match exactly
  task automatic check_status_quiet(string where);
    status_word_t word;
    ring_align();
    ring_wait(STATUS_AGE_PERIODS + 2);
    read_status(word);
    if (word[47:2] != model.status() >> 2)
      fail($sformatf("%s: status %h, model %h", where, word[47:2], model.status() >> 2));
  endtask

  // scene of background, noise and straight tracks
  int scene_base;
  int scene_gradient;
  int scene_noise;
  int scene_line;
  int feature_count;
  int feature_first [MAX_FEATURES];
  int feature_last [MAX_FEATURES];
  int feature_column [MAX_FEATURES];
  int feature_slope [MAX_FEATURES];
  int feature_amplitude [MAX_FEATURES];
  int feature_width [MAX_FEATURES];
  bit random_idle;
  bit thread_done;
  bit sequence_done;
  bit outside_beat_pending;
  int traffic_beat;
  int lines_sent;

  function automatic int floor_divide(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic void add_track(int first_line, int last_line, int column, int slope_value,
                                    int amplitude, int width = 1);
    feature_first[feature_count] = first_line;
    feature_last[feature_count] = last_line;
    feature_column[feature_count] = column;
    feature_slope[feature_count] = slope_value;
    feature_amplitude[feature_count] = amplitude;
    feature_width[feature_count] = width;
    feature_count++;
  endfunction

  function automatic int track_column(int feature, int line);
    return feature_column[feature] + floor_divide(feature_slope[feature] * (line - feature_first[feature]), 64);
  endfunction

  function automatic int scene_pixel(int line, int column);
    int value = scene_base + (scene_gradient * column) / 1024;
    if (scene_noise > 0)
      value += int'($urandom_range(2 * scene_noise)) - scene_noise;
    for (int f = 0; f < feature_count; f++)
      if (line >= feature_first[f] && line <= feature_last[f]) begin
        int position = track_column(f, line);
        if (column >= position && column < position + feature_width[f])
          value += feature_amplitude[f];
      end
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  function automatic logic [15:0] line_beat(int line, int beat);
    return {8'(scene_pixel(line, 2 * beat + 1)), 8'(scene_pixel(line, 2 * beat))};
  endfunction

  function automatic logic [15:0] idle_data();
    return random_idle ? 16'($urandom) : 16'h0;
  endfunction

  // traffic, one call per clk_core cycle
  task automatic drive(bit valid, bit line_start, logic [15:0] data);
    @(negedge clk_core);
    pix_valid = valid;
    pix_line_start = line_start;
    pix_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(0, 0, idle_data());
  endtask

  // one line of the scene, with gap_cycles idle cycles after beat gap_after
  task automatic send_line(int beats = 512, int blank = 32, int gap_after = -1, int gap_cycles = 0,
                           bit line_start = 1);
    for (int p = 0; p < beats; p++) begin
      traffic_beat = p;
      drive(1, line_start && p == 0, line_beat(scene_line, p));
      if (p == gap_after)
        idle(gap_cycles);
    end
    traffic_beat = -1;
    scene_line++;
    lines_sent++;
    idle(blank);
  endtask

  task automatic send_lines(int count);
    repeat (count) send_line();
  endtask

  // a ring thread waits for this before an update that must land in the
  // next line gap
  task automatic wait_mid_line();
    wait (traffic_beat >= 40 && traffic_beat < 300);
  endtask

  // resets
  function automatic bit ring_edge_near(real margin);
    real phase = $realtime - RING_PHASE;
    real offset = phase - RING_PERIOD * $floor(phase / RING_PERIOD);
    return offset < margin || offset > RING_PERIOD - margin;
  endfunction

  // core reset of the given length from the current clk_core negedge. Beats
  // at the two edges before the block takes transfers must be ignored.
  task automatic core_reset(real length, bit with_ring = 0);
    real start;
    #(core_period / 4.0);
    rst_core_n = 0;
    if (with_ring)
      rst_ring_n = 0;
    start = $realtime;
    do begin
      @(negedge clk_core);
      pix_valid = $urandom_range(1);
      pix_line_start = $urandom_range(1);
      pix_data = 16'($urandom);
    end while ($realtime - start < length || (with_ring && ring_edge_near(1.0)));
    rst_core_n = 1;
    if (with_ring)
      rst_ring_n = 1;
    pix_valid = 1;
    pix_line_start = 1;
    pix_data = 16'($urandom);
    drive(1, 1, 16'($urandom));
  endtask

  // ring reset from the current time. Commands during the reset and at the
  // two edges after it must be ignored.
  task automatic ring_reset(real length);
    real start = $realtime;
    bit out;
    rst_ring_n = 0;
    ring_shift = 1;
    ring_capture = 1;
    ring_update = 1;
    ring_in = 1;
    while ($realtime - start < length)
      @(negedge clk_ring);
    rst_ring_n = 1;
    ring_cycle(1, 1, 1, 1, out);
    ring_cycle(1, 1, 1, 1, out);
  endtask

  task automatic start_resets();
    rst_core_n = 1;
    rst_ring_n = 1;
    pix_valid = 0;
    pix_line_start = 0;
    pix_data = '0;
    ring_in = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #1;
    rst_core_n = 0;
    rst_ring_n = 0;
    @(negedge clk_core);
    checking = 1;
    ring_checking = 1;
    while ($realtime - 1.0 < RESET_MINIMUM || ring_edge_near(1.0))
      @(negedge clk_core);
    rst_core_n = 1;
    rst_ring_n = 1;
    idle(4);
  endtask

  // tracks that must be reported at their own column
  int expect_count;
  int expect_feature [12];
  int expect_lane [12];
  int expect_from_line [12];
  int expect_to_line [12];
  int expect_tolerance [12];
  int expect_minimum [12];
  int expect_checked [12];
  int expect_found [12];

  // a minimum of 0 asks for the track on every line checked
  function automatic void expect_track(int feature, int lane, int from_line, int to_line, int tolerance,
                                       int minimum = 0);
    expect_feature[expect_count] = feature;
    expect_lane[expect_count] = lane;
    expect_from_line[expect_count] = from_line;
    expect_to_line[expect_count] = to_line;
    expect_tolerance[expect_count] = tolerance;
    expect_minimum[expect_count] = minimum;
    expect_checked[expect_count] = 0;
    expect_found[expect_count] = 0;
    expect_count++;
  endfunction

  // a lane of -1 accepts any lane
  function automatic void check_tracks(int line);
    for (int k = 0; k < expect_count; k++) begin
      int f = expect_feature[k];
      int column;
      bit found = 0;
      if (line < expect_from_line[k] || line > expect_to_line[k])
        continue;
      if (line < feature_first[f] || line > feature_last[f])
        continue;
      column = track_column(f, line);
      if (column < 0 || column > 1023)
        continue;
      expect_checked[k]++;
      for (int c = column - expect_tolerance[k]; c <= column + expect_tolerance[k]; c++)
        if (c >= 0 && c < 1024 && out_map_hit[c] && (expect_lane[k] < 0 || out_map_drift[c] == expect_lane[k]))
          found = 1;
      if (found)
        expect_found[k]++;
      else if (expect_minimum[k] == 0)
        fail($sformatf("line %0d: track %0d not reported at column %0d by lane %0d (hit %0d lane %0d score %0d)",
                       line, f, column, expect_lane[k], out_map_hit[column], out_map_drift[column],
                       out_map_score[column]));
    end
  endfunction

  // configurations
  function automatic config_word_t alternate_config();
    config_word_t word = default_config();
    word = set_field(word, 0, 3, 3);
    word = set_field(word, 3, 3, 4);
    word = set_field(word, 6, 3, 3);
    word = set_field(word, 16, 8, 80);
    word = set_field(word, 24, 16, 600);
    word = set_field(word, 40, 16, 96);
    word = set_field(word, 56, 16, 1500);
    word = set_field(word, 72, 8, 8'hfd);
    word = set_slope(word, 0, 64);
    word = set_slope(word, 1, 48);
    word = set_slope(word, 2, 32);
    word = set_slope(word, 3, 16);
    word = set_slope(word, 4, 0);
    word = set_slope(word, 5, -16);
    word = set_slope(word, 6, -40);
    word = set_slope(word, 7, -64);
    return word;
  endfunction

  function automatic void standard_scene();
    scene_base = 70;
    scene_gradient = 40;
    scene_noise = 3;
    feature_count = 0;
    add_track(0, 100000, 150, 0, 14);
    add_track(0, 100000, 300, 32, 16);
    add_track(0, 100000, 620, -46, -15);
    add_track(0, 100000, 820, 64, 18, 2);
    add_track(20, 100000, 960, -64, 20);
  endfunction

  // lines every 544 cycles, status polled by software
  task automatic test_workload();
    status_word_t word;
    standard_scene();
    hits_required = 500;
    fork
      begin
        send_lines(10);
        measure_spacing = 1;
        send_lines(30);
        while (!thread_done)
          send_line();
      end
      begin
        repeat (10) begin
          ring_align();
          ring_wait(80);
          read_status(word);
        end
        thread_done = 1;
      end
    join
    idle(LATENCY + 8);
    $display("FIGURE line_cycles %0d", line_spacing_worst);
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // slopes of exactly -1 and +1, tracks entering at both tap edges, streaks
  // at columns 0 and 1023, and a dark streak beside a bright one
  task automatic test_edges();
    scene_base = 90;
    scene_gradient = 0;
    scene_noise = 3;
    feature_count = 0;
    add_track(16, 100000, 0, 64, 22);
    add_track(16, 100000, 1023, -64, 22);
    add_track(12, 100000, 200, 64, 20);
    add_track(12, 100000, 800, -64, -20);
    add_track(10, 100000, 0, 0, 24);
    add_track(10, 100000, 1023, 0, -24);
    add_track(10, 100000, 500, 0, -18);
    add_track(10, 100000, 506, 0, 18);
    expect_track(2, 7, 16, 40, 0);
    expect_track(3, 0, 16, 40, 0);
    expect_track(0, 7, 22, 40, 0);
    expect_track(1, 0, 22, 40, 0);
    expect_track(4, -1, 11, 15, 0, 2);
    expect_track(5, -1, 11, 15, 0, 2);
    expect_track(6, -1, 11, 15, 1, 2);
    expect_track(7, -1, 11, 15, 1, 2);
    hits_required = 100;
    send_lines(30);
  endtask

  // configuration updates while idle and while busy, status reads
  task automatic test_config();
    status_word_t word;
    config_word_t first = alternate_config();
    config_word_t second = set_field(first, 16, 8, 112);
    config_word_t third = set_field(default_config(), 24, 16, 900);
    bit out;
    int applied;
    standard_scene();
    hits_required = 50;

    check_status_quiet("idle after reset");

    // update while idle, busy on the next cycle
    ring_align();
    ring_write(first);
    ring_pulse_update();
    read_status(word, 0);
    if (!word[0])
      fail("busy not set on the cycle after an update");
    wait_not_busy();
    check_status_quiet("after an idle update");

    // update with a shift on one edge, refused update on the next edge
    ring_write(second);
    ring_cycle(1, 0, 1, 1, out);
    ring_cycle(0, 0, 1, 0, out);
    wait_not_busy();
    check_status_quiet("after a refused update");

    // update and capture on one edge, the capture showing busy as before the edge
    ring_write(third);
    ring_cycle(0, 1, 1, 0, out);
    if (out)
      fail("capture on the update edge shows busy");
    wait_not_busy();
    check_status_quiet("after an update with a capture");
    applied = model.applied_count;
    if (applied != 3)
      fail($sformatf("model counted %0d updates, expected 3", applied));

    // traffic, with updates landing in line gaps
    fork
      begin
        send_lines(10);
        while (!thread_done) begin
          send_line(512, 10);
          drive(outside_beat_pending, 0, outside_beat_pending ? 16'h5a5a : 16'h0);
          outside_beat_pending = 0;
          idle(21);
        end
        send_lines(2);
      end
      begin
        // status while lines flow, capture then shift on the next cycle
        repeat (4) begin
          ring_align();
          ring_wait(20);
          read_status(word);
        end

        // mid-line update, then a refused one on the next edge
        ring_write(second);
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        ring_pulse_update();
        wait_not_busy();

        // back-to-back updates, the next as soon as busy has cleared
        ring_write(first);
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait_not_busy();
        ring_write(third);
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait_not_busy();

        // a beat outside a line sets a sticky bit, then clear_status
        wait (traffic_beat == 511);
        outside_beat_pending = 1;
        ring_align();
        ring_wait(40);
        read_status(word);
        ring_write(set_field(first, 15, 1, 1));
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait_not_busy();
        repeat (3) begin
          ring_align();
          ring_wait(30);
          read_status(word);
        end
        thread_done = 1;
      end
    join
    check_status_quiet("after traffic");

    // lines 536 cycles apart leave exactly 24 quiet cycles, so the copy
    // falls on the next line start and that line takes the new configuration
    ring_align();
    ring_write(alternate_config());
    fork
      begin
        send_line(512, 24);
        send_line(512, 24);
        send_line(512, 24);
        send_lines(2);
      end
      begin
        ring_align();
        wait_mid_line();
        ring_align();
        ring_pulse_update();
      end
    join
    wait_not_busy();
    check_status_quiet("after the copy on a line start");

    // a low threshold and a score floor inside the bulk of the noise scores,
    // so that the floor decides many columns
    configure(set_field(set_field(alternate_config(), 16, 8, 8), 24, 16, 800));
    send_lines(3);
    configure(set_field(set_field(default_config(), 16, 8, 6), 24, 16, 803));
    send_lines(3);
  endtask

  // malformed lines, each followed by clean lines checked bit-exact
  task automatic test_malformed();
    status_word_t word;
    standard_scene();
    hits_required = 200;
    fork
      begin
        send_line();
        random_idle = 1;
        send_lines(10);

        // early line at beat 300
        send_line(300, 0);
        send_line();
        send_lines(2);

        // short line, timeout, and a line start on the 33rd idle cycle
        send_line(200, 40);
        send_line(100, 32);
        send_lines(2);

        // a line start after 31, 3 and 2 idle cycles: restarted, restarted
        // and early
        send_line(100, 31);
        send_line();
        send_lines(2);
        send_line(200, 3);
        send_line();
        send_lines(2);
        send_line(200, 2);
        send_line();
        send_lines(2);

        // early line interrupted by another early line
        send_line(200, 0);
        send_line(150, 0);
        send_line();
        send_lines(2);

        // 513 beats, and a correct line 544 cycles after the first start
        send_line(513, 31);
        send_lines(2);
        send_line(515, 29);
        send_lines(2);

        // gap after beat 299, and a longer gap
        send_line(512, 32, 299, 1);
        send_lines(2);
        send_line(512, 22, 100, 10);
        send_lines(2);

        // beat outside a line
        send_line(512, 10);
        drive(1, 0, 16'($urandom));
        idle(21);
        send_lines(3);
        sequence_done = 1;
        while (!thread_done)
          send_line();
      end
      begin
        while (!sequence_done) begin
          ring_align();
          ring_wait(50);
          read_status(word);
          if (sequence_done)
            break;
          ring_write(set_field(default_config(), 15, 1, 1));
          wait_mid_line();
          ring_align();
          ring_pulse_update();
          wait_not_busy();
        end
        thread_done = 1;
      end
    join
    check_status_quiet("after malformed lines");

    // each fault alone, its sticky bit read back exactly
    configure(set_field(default_config(), 15, 1, 1));
    send_line(513, 31);
    check_sticky(5'b01000, "long line");
    send_line(512, 10);
    drive(1, 0, 16'h1111);
    idle(21);
    check_sticky(5'b10000, "beat outside a line");
    send_line(512, 32, 200, 1);
    check_sticky(5'b00100, "gap");
    send_line(300, 40);
    check_sticky(5'b00110, "short line");
    send_line(300, 0);
    send_line();
    check_sticky(5'b00011, "early line");
    send_lines(2);
  endtask

  task automatic check_sticky(logic [4:0] bits, string fault);
    status_word_t word;
    ring_align();
    ring_wait(STATUS_AGE_PERIODS + 2);
    read_status(word);
    if (word[7:3] != bits)
      fail($sformatf("%s: sticky bits %b, expected %b", fault, word[7:3], bits));
    configure(set_field(default_config(), 15, 1, 1));
  endtask

  // priming on a short first line, lanes enabled and disabled in traffic
  task automatic test_priming();
    status_word_t word;
    config_word_t start = set_field(default_config(), 72, 8, 8'hef);
    config_word_t enabled = set_field(default_config(), 72, 8, 8'h7f);
    standard_scene();
    hits_required = 100;
    configure(start);

    send_line(300, 40);
    send_line(512, 32, 100, 1);
    check_status_quiet("after two malformed priming lines");
    if (model.primed)
      fail("model primed by a malformed line");
    send_line();
    check_status_quiet("after the first well-formed line");
    if (!model.primed)
      fail("model not primed by a well-formed line");
    send_lines(10);

    // lane 4 enabled and lane 7 disabled in mid-traffic
    fork
      send_lines(14);
      begin
        wait_mid_line();
        ring_align();
        ring_write(enabled);
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait_not_busy();
      end
    join

    // lane 7 enabled again, its first line short
    configure(default_config());
    send_line(250, 40);
    send_lines(12);
    check_status_quiet("after lane changes");
  endtask

  // full-scale step held at the largest k values, then back down
  task automatic test_fullscale();
    config_word_t word = default_config();
    config_word_t slower;
    word = set_field(word, 0, 3, 7);
    word = set_field(word, 3, 3, 7);
    word = set_field(word, 6, 3, 7);
    word = set_field(word, 40, 16, 8);
    slower = set_field(word, 6, 3, 5);
    configure(word);
    scene_base = 0;
    scene_gradient = 0;
    scene_noise = 0;
    feature_count = 0;
    hits_required = 20;
    add_track(10, 100000, 0, 0, 255, 512);
    add_track(10, 100000, 700, 0, 255, 4);
    fork
      begin
        send_lines(40);
        while (!thread_done)
          send_line();
        send_lines(10);
      end
      begin
        wait (lines_sent >= 36);
        ring_align();
        ring_write(slower);
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait_not_busy();
        thread_done = 1;
      end
    join
    feature_last[0] = scene_line - 1;
    feature_last[1] = scene_line - 1;
    send_lines(16);
    if (model.active[8:6] != 3'd5)
      fail("k_lane update not applied");
  endtask

  // each reset alone in mid-traffic, both together, all at the minimum length
  task automatic test_resets();
    status_word_t word;
    standard_scene();
    hits_required = 100;
    send_lines(10);

    // core reset in mid-line, the next line start at the first edge that takes it
    fork
      begin
        send_line(250, 0);
        core_reset(RESET_MINIMUM);
        send_lines(12);
      end
      begin
        wait (!rst_core_n);
        ring_align();
        ring_wait(4);
        read_status(word);
        wait (rst_core_n);
        ring_align();
        ring_wait(16);
        read_status(word);
      end
    join
    check_status_quiet("after a core reset");

    // ring reset in mid-traffic and in the middle of a status read-out
    fork
      send_lines(4);
      begin
        bit out;
        wait_mid_line();
        ring_align();
        ring_cycle(0, 1, 0, 0, out);
        repeat (20)
          ring_cycle(1, 0, 0, 0, out);
        ring_reset(RESET_MINIMUM);
        read_status(word);
        ring_wait(14);
        read_status(word);
      end
    join

    // both resets together, with transfers at the first edges that take them
    fork
      begin
        send_line(300, 0);
        core_reset(RESET_MINIMUM, 1);
        send_lines(12);
      end
      begin
        wait (!rst_ring_n);
        wait (rst_ring_n && ring_high_edges == 2);
        @(negedge clk_ring);
        read_status(word);
        ring_wait(16);
        read_status(word);
      end
    join

    // a longer core reset: the status copy keeps its last value
    idle(10);
    core_reset_long();
    send_lines(11);
    check_status_quiet("after the last reset");

    // in scan mode the core reset bypasses its synchronizer, so the first
    // edge after the release takes a beat. The memories are held off, so
    // only the forwarded beats are judged from here on.
    idle(LATENCY + 4);
    forward_only = 1;
    scan_mode = 1;
    scan_reset_line();
    idle(LATENCY + 4);
    scan_mode = 0;
  endtask

  task automatic scan_reset_line();
    real start;
    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 0;
    start = $realtime;
    do
      @(negedge clk_core);
    while ($realtime - start < RESET_MINIMUM);
    rst_core_n = 1;
    pix_valid = 1;
    pix_line_start = 1;
    pix_data = line_beat(scene_line, 0);
    for (int p = 1; p < 64; p++)
      drive(1, 0, line_beat(scene_line, p));
    idle(1);
  endtask

  task automatic core_reset_long();
    status_word_t word;
    fork
      begin
        @(negedge clk_core);
        core_reset(20 * RING_PERIOD);
        idle(8);
      end
      begin
        wait (!rst_core_n);
        ring_align();
        ring_wait(STATUS_AGE_PERIODS + 1);
        read_status(word);
        if (word[1])
          fail("core_active set during a core reset");
      end
    join
  endtask

  // resets in each cycle of the update and status handshakes
  task automatic test_handshake_resets();
    status_word_t word;
    config_word_t candidate;
    int count_before;
    int applied;
    int taken = 0;
    int dropped = 0;
    standard_scene();
    hits_required = 100;
    send_lines(10);

    // ring reset in ring cycle j after the update edge
    for (int j = 0; j < 10; j++) begin
      candidate = (j % 2 == 0) ? alternate_config() : set_field(default_config(), 16, 8, 72 + j);
      ring_align();
      wait_not_busy();
      ring_write(candidate);
      count_before = model.applied_count;
      update_to_model = 0;
      ring_pulse_update();
      ring_wait(j);
      #(RING_PERIOD / 8.0);
      ring_reset(RESET_MINIMUM);
      update_to_model = 1;
      settle(candidate, count_before, taken, dropped);
      send_lines(2);
    end

    // core reset in core cycle j after the update edge
    for (int j = 0; j < 32; j++) begin
      candidate = (j % 2 == 0) ? alternate_config() : set_field(default_config(), 56, 16, 700 + j);
      ring_align();
      wait_not_busy();
      ring_write(candidate);
      update_to_model = 0;
      fork
        ring_pulse_update();
        begin
          int accepted = updates_accepted;
          wait (updates_accepted != accepted);
          repeat (j) @(negedge clk_core);
          core_reset(RESET_MINIMUM);
          idle(4);
        end
      join
      update_to_model = 1;
      settle(candidate, 0, taken, dropped);
      send_lines(10);
    end
    $display("updates cut by a reset: %0d applied, %0d dropped", taken, dropped);

    // resets across the status round, by steps of about 4 ns
    for (int j = 0; j < 10; j++) begin
      idle(4);
      drive(1, 0, 16'h1234);
      idle(40);
      ring_align();
      #(4.1 * j);
      @(negedge clk_core);
      fork
        begin
          core_reset(RESET_MINIMUM);
          idle(4);
        end
        begin
          ring_align();
          ring_wait(4);
          read_status(word);
        end
      join
      ring_align();
      ring_wait(1);
      read_status(word);
      ring_wait(STATUS_AGE_PERIODS);
      read_status(word);
      send_line();
    end
    for (int j = 0; j < 10; j++) begin
      ring_align();
      #(4.1 * j);
      ring_reset(RESET_MINIMUM);
      read_status(word);
      ring_wait(STATUS_AGE_PERIODS);
      read_status(word);
    end
    check_status_quiet("after the handshake resets");
  endtask

  // random configurations, scenes and malformed lines from +seed
  int unsigned random_state;

  function automatic int pick(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic config_word_t random_config();
    config_word_t word = default_config();
    word = set_field(word, 0, 3, pick(0, 7));
    word = set_field(word, 3, 3, pick(0, 7));
    word = set_field(word, 6, 3, pick(0, 7));
    word = set_field(word, 9, 6, pick(0, 63));
    word = set_field(word, 16, 8, pick(16, 255));
    word = set_field(word, 24, 16, pick(0, 3000));
    word = set_field(word, 40, 16, pick(0, 400));
    word = set_field(word, 56, 16, pick(0, 5000));
    word = set_field(word, 72, 8, pick(1, 255));
    for (int lane = 0; lane < LANES; lane++)
      word = set_slope(word, lane, pick(-128, 127));
    return word;
  endfunction

  task automatic send_random_line();
    int kind = pick(0, 19);
    case (kind)
      1: send_line(pick(1, 511), pick(32, 60));
      2: begin
        int length = pick(1, 5);
        send_line(512, 32 - length, pick(0, 510), length);
      end
      3: begin
        int extra = pick(1, 3);
        send_line(512 + extra, 32 - extra);
      end
      4: send_line(pick(1, 511), 0);
      5: begin
        send_line(512, 10);
        drive(1, 0, 16'($urandom));
        idle(21);
      end
      6: send_line(512, pick(24, 28));
      default: send_line(512, pick(32, 60));
    endcase
  endtask

  task automatic test_random();
    status_word_t word;
    config_word_t first;
    int tracks;
    int seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 32'h9e3779b9 ^ seed_value;
    void'(pick(0, 1));
    scene_base = pick(10, 200);
    scene_gradient = pick(-60, 60);
    scene_noise = pick(0, 8);
    tracks = pick(3, 8);
    feature_count = 0;
    for (int f = 0; f < tracks; f++)
      add_track(pick(0, 20), pick(20, 80), pick(0, 1023), pick(-80, 80), pick(6, 40) * (pick(0, 1) ? 1 : -1),
                pick(1, 3));
    random_idle = 1;
    hits_required = 1;
    first = random_config();
    $display("seed %0d, configuration %h", seed_value, first);
    configure(first);
    fork
      begin
        send_lines(12);
        repeat (30)
          send_random_line();
        while (!thread_done)
          send_random_line();
        send_lines(3);
      end
      begin
        repeat (4) begin
          ring_align();
          ring_wait(pick(1, 60));
          read_status(word);
          ring_write(random_config());
          wait_mid_line();
          ring_align();
          ring_pulse_update();
          if (pick(0, 1))
            ring_pulse_update();
          wait_not_busy();
        end
        thread_done = 1;
      end
    join
    check_status_quiet("after random traffic");
  endtask

  // the applied count tells whether an update cut by a reset was taken
  task automatic settle(config_word_t candidate, int count_before, inout int taken, inout int dropped);
    status_word_t word;
    int applied;
    int polls;
    ring_align();
    ring_wait(STATUS_AGE_PERIODS + 4);
    polls = 0;
    do begin
      read_status(word, 0);
      polls++;
    end while ((word[0] || !word[1]) && polls < 100);
    if (polls >= 100)
      fail("busy or core_active did not settle after a reset");
    applied = int'(word[15:8]);
    if (applied == (count_before + 1) % 256) begin
      model.settle_update(candidate, applied);
      taken++;
    end else if (applied != count_before) begin
      fail($sformatf("applied count %0d after a reset in the handshake, expected %0d or %0d",
                     applied, count_before, count_before + 1));
    end else begin
      dropped++;
    end
    status_push(model.status());
    ring_wait(STATUS_AGE_PERIODS + 2);
    read_status(word);
  endtask

  initial begin
    failures = 0;
    mismatches = 0;
    hits_seen = 0;
    hits_required = 1;
    scene_line = 0;
    lines_sent = 0;
    traffic_beat = -1;
    random_idle = 0;
    thread_done = 0;
    sequence_done = 0;
    outside_beat_pending = 0;
    feature_count = 0;
    expect_count = 0;
    out_beat = 0;
    out_line = -1;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_resets();
    case (test_name)
      "workload": test_workload();
      "edges": test_edges();
      "config": test_config();
      "malformed": test_malformed();
      "priming": test_priming();
      "fullscale": test_fullscale();
      "resets": test_resets();
      "handshake_resets": test_handshake_resets();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    idle(LATENCY + 20);
    if (model.ambiguous)
      fail("a beat was taken while the copy edge of an update was uncertain");
    for (int k = 0; k < expect_count; k++)
      if (expect_checked[k] == 0)
        fail($sformatf("track %0d was never checked", expect_feature[k]));
      else if (expect_found[k] < expect_minimum[k])
        fail($sformatf("track %0d reported on %0d lines, at least %0d expected", expect_feature[k],
                       expect_found[k], expect_minimum[k]));
    if (hits_seen < hits_required)
      fail($sformatf("%0d hits reported, at least %0d expected", hits_seen, hits_required));
    $display("run %s: %0d lines, %0d hits, %0d updates applied, %0d refused, %0d mismatching cycles",
             test_name, lines_sent, hits_seen, updates_accepted, updates_refused, mismatches);
    if (mismatches > 0 || failures > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real limit = 20.0e6;
    #(limit);
    $display("BENCH ERROR watchdog after %0.0f ns", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
