`timescale 1ns/1ps

// a derivative level is named after its lane count (nushagak_sld_l4)
`ifdef NUSHAGAK_LANES
`define NUSHAGAK_LEVEL(count) nushagak_sld_l``count
`define NUSHAGAK_DUT `NUSHAGAK_LEVEL(`NUSHAGAK_LANES)
`else
`define NUSHAGAK_DUT nushagak_sld
`endif

module nushagak_sld_tb;
  import nushagak_model_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.371;
  localparam real RESET_MINIMUM = 8 * RING_PERIOD;
  localparam int STATUS_AGE_PERIODS = 12;
  localparam int FREE = 0;
  localparam int UNKNOWN = 1;
  localparam int MAX_FEATURES = 16;
  localparam int MIDDLE_LANE = LANES / 2;
  localparam int LAST_LANE = LANES - 1;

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

  `NUSHAGAK_DUT dut (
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

  // clocks, each of which can be held low on its own grid
  real core_period;
  bit core_clock_stopped;
  bit ring_clock_stopped;

  initial begin
    core_period = 7.692;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clock_stopped = 0;
    clk_core = 0;
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_stopped)
        clk_core = ~clk_core;
    end
  end

  initial begin
    ring_clock_stopped = 0;
    clk_ring = 0;
    #(RING_PHASE);
    clk_ring = 1;
    forever begin
      #(RING_PERIOD / 2.0);
      if (clk_ring || !ring_clock_stopped)
        clk_ring = ~clk_ring;
    end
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

  // where the model copied the last update, for judging the stimulus
  longint last_beat_edge;
  int copy_after_beat;
  bit copy_with_beat;
  bit copy_with_start;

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
    last_beat_edge = -1;
    copy_after_beat = -1;
    copy_with_beat = 0;
    copy_with_start = 0;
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

    // After a ring reset the copy reads 0 until the ring has copied a round
    // that the core started after the ring left reset.
    if (captured > ring_out_time) begin
      if (word[47:2] == '0 && captured < ring_out_time + STATUS_AGE_PERIODS * RING_PERIOD)
        return 1;
      if (earliest < ring_out_time - 8 * core_period)
        earliest = ring_out_time - 8 * core_period;
    end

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
    core_high_edges = 0;
    model.hold_reset(core_edge);
    expected = '0;
    beat_edge.delete();
    beat_data.delete();
  end

  always @(posedge clk_core) begin
    core_edge++;
    model.memories_held = scan_mode;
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
      int applied_before;
      applied_before = model.applied_count;
      expected = model.step(core_edge, pix_valid, pix_line_start, pix_data);
      if (model.applied_count != applied_before) begin
        copy_after_beat = (last_beat_edge < 0) ? -1 : int'(core_edge - last_beat_edge);
        copy_with_beat = pix_valid;
        copy_with_start = pix_valid & pix_line_start;
      end
      if (pix_valid)
        last_beat_edge = core_edge;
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
        // a slot without a beat scores 0 in every lane, whatever the memories hold
        if (det_valid === 1'b0 && {det_hit, det_drift, det_score} !== '0)
          fail($sformatf("hit %b drift %o score %h on a cycle without a beat", det_hit, det_drift, det_score));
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
    ring_high_edges = 0;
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
      ring_register[50:48] = 3'(ABSENT_LANES);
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

  // capture, then shift on the next cycle. Bits above 47 come out as the
  // absent lane count and zeros, and are checked by the mirror.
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

  // status after a clearing copy, each field against the model
  task automatic check_clear(string where);
    status_word_t word;
    status_word_t model_word;
    wait_not_busy();
    ring_align();
    ring_wait(STATUS_AGE_PERIODS + 2);
    read_status(word);
    model_word = model.status();
    if (word[7:3] != model_word[7:3])
      fail($sformatf("%s: sticky bits %b, model %b", where, word[7:3], model_word[7:3]));
    if (word[15:8] != model_word[15:8])
      fail($sformatf("%s: applied count %0d, model %0d", where, word[15:8], model_word[15:8]));
    if (word[31:16] != model_word[31:16])
      fail($sformatf("%s: line count %0d, model %0d", where, word[31:16], model_word[31:16]));
    if (word[47:32] != model_word[47:32])
      fail($sformatf("%s: hit count %0d, model %0d", where, word[47:32], model_word[47:32]));
    if (word[2] != model_word[2])
      fail($sformatf("%s: primed %b, model %b", where, word[2], model_word[2]));
  endtask

  // The model must have copied where the case means it to, or the case
  // tests nothing.
  function automatic void check_copy_place(string where, int after_beat, bit with_beat, bit with_start = 0);
    if (copy_after_beat != after_beat || copy_with_beat != with_beat || copy_with_start != with_start)
      fail($sformatf("%s: stimulus puts the copy %0d edges after the last beat (beat %b, line start %b), not %0d (%b, %b)",
                     where, copy_after_beat, copy_with_beat, copy_with_start, after_beat, with_beat, with_start));
  endfunction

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
  bit camera_stalled;
  bit stall_wanted;
  bit stall_in_line;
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

  // The reset is asserted asynchronously, so it must act with its clock
  // stopped. The clock is held low from before the reset until after its
  // release, so no edge clears anything during the reset.
  task automatic core_reset_stopped(real length);
    core_clock_stopped = 1;
    #(core_period);
    rst_core_n = 0;
    pix_valid = $urandom_range(1);
    pix_line_start = $urandom_range(1);
    pix_data = 16'($urandom);
    #1;
    if ({det_valid, det_line_start, det_pixel, det_hit, det_drift, det_score} !== '0)
      fail("det_* not 0 in a core reset with clk_core stopped");
    #(length);
    rst_core_n = 1;
    #(core_period);
    core_clock_stopped = 0;
    drive($urandom_range(1), $urandom_range(1), 16'($urandom));
  endtask

  task automatic ring_reset_stopped(real length);
    bit out;
    ring_clock_stopped = 1;
    #(RING_PERIOD);
    rst_ring_n = 0;
    ring_shift = 1;
    ring_capture = 1;
    ring_update = 1;
    ring_in = 1;
    #1;
    if (ring_out !== 1'b0)
      fail("ring_out not 0 in a ring reset with clk_ring stopped");
    #(length);
    rst_ring_n = 1;
    #(RING_PERIOD);
    ring_clock_stopped = 0;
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
    expect_track(2, LAST_LANE, 16, 40, 0);
    expect_track(3, 0, 16, 40, 0);
    expect_track(0, LAST_LANE, 22, 40, 0);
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
    config_word_t absent_set;
    config_word_t absent_cleared;
    config_word_t dense;
    logic [143:0] captured;
    bit out;
    int applied;
    int lines_before;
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
    // falls on the next line start and that line takes the new
    // configuration. The clear comes first, so the line is counted.
    ring_align();
    ring_write(set_field(alternate_config(), 15, 1, 1));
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
    check_copy_place("line start at a clearing copy", 25, 1, 1);
    check_clear("line start at a clearing copy");

    // Lines 535 cycles apart put each line start at the edge before the
    // first that could copy, which holds the copy off until a longer gap.
    ring_align();
    ring_write(set_field(set_field(alternate_config(), 16, 8, 88), 15, 1, 1));
    lines_before = lines_sent;
    fork
      begin
        repeat (4)
          send_line(512, 23);
        send_lines(2);
      end
      begin
        ring_align();
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait (lines_sent == lines_before + 3 && traffic_beat >= 100);
        ring_align();
        read_status(word);
        if (!word[0])
          fail("update finished while every line start fell at the edge before a copy");
      end
    join
    check_copy_place("line starts at the edge before a clearing copy", 25, 0);
    check_clear("line starts at the edge before a clearing copy");

    // a low threshold and a score floor inside the bulk of the noise scores,
    // so that the floor decides many columns
    configure(set_field(set_field(alternate_config(), 16, 8, 8), 24, 16, 800));
    send_lines(3);
    configure(set_field(set_field(default_config(), 16, 8, 6), 24, 16, 803));
    send_lines(3);

    // The fields of absent lanes are ignored. They are first set while lane
    // 0 is the only present lane enabled, then given out-of-range slopes
    // while the other lanes return and prime.
    if (ABSENT_LANES > 0) begin
      absent_set = set_field(default_config(), 72, LANES, 1);
      absent_cleared = default_config();
      for (int lane = LANES; lane < 8; lane++) begin
        absent_set = set_field(absent_set, 72 + lane, 1, 1);
        absent_set = set_slope(absent_set, lane, (lane % 2) ? -40 : 40);
        absent_cleared = set_slope(absent_cleared, lane, (lane % 2) ? -128 : 127);
      end
      configure(absent_set);
      send_lines(4);
      configure(absent_cleared);
      send_lines(12);
      check_status_quiet("after updates of absent lanes");
    end

    // cleared counts, no threshold and no floor, so that the hit count
    // passes bit 14
    dense = set_field(default_config(), 15, 1, 1);
    dense = set_field(dense, 16, 8, 0);
    dense = set_field(dense, 24, 16, 0);
    configure(dense);
    for (int lines = 0; lines < 80 && model.hit_count < 16384; lines++)
      send_line();
    if (model.hit_count < 16384)
      fail($sformatf("hit count %0d stayed below 16384", model.hit_count));
    check_status_quiet("after the hit count passed bit 14");

    // whole status capture, with the absent lane count in bits 50:48
    ring_align();
    ring_cycle(0, 1, 0, 0, out);
    captured[0] = out;
    for (int i = 1; i < CONFIG_BITS; i++) begin
      ring_cycle(1, 0, 0, 0, out);
      captured[i] = out;
    end
    if (captured[50:48] != 3'(ABSENT_LANES))
      fail($sformatf("status bits 50:48 read %0d, expected %0d absent lanes", captured[50:48], ABSENT_LANES));
    if (captured[143:51] != '0)
      fail($sformatf("status bits 143:51 read %h, expected 0", captured[143:51]));

    // A hit on beat 511 is sampled 23 edges after the beat, two edges
    // before the earliest copy, so a clear at that copy must remove it. The
    // last lane follows a track at +1 column per line, which reaches column
    // 1023 on the last line before the copy.
    add_track(scene_line, 100000, 1011, 64, 40);
    send_lines(12);
    ring_align();
    ring_write(dense);
    fork
      send_line(512, 40);
      begin
        wait_mid_line();
        ring_align();
        ring_pulse_update();
      end
    join
    if (!out_map_hit[1022] && !out_map_hit[1023])
      fail("no hit reported on beat 511 before the clearing copy");
    check_copy_place("hit two edges before a clearing copy", 25, 0);
    check_clear("hit two edges before a clearing copy");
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
    send_line(4, 0);
    send_line();
    check_sticky(5'b00011, "early line after a line of four beats");
    send_lines(2);

    // A time-out at a count of 4 and a restart at a count of 5 change the
    // count in bit 2 alone, and each must still read the next word ahead. A
    // streak at columns 10 and 11 makes a stale word 5 stand out in word 1.
    add_track(scene_line, 100000, 10, 0, 40, 2);
    send_lines(9);
    send_line(4, 40);
    send_lines(2);
    send_line(5, 3);
    send_line();
    send_lines(3);

    // A fault at the edge before a clearing copy is cleared with the rest,
    // and one at the copying edge is recorded. The copy comes 25 edges
    // after the last active beat, or at the edge after a time-out.
    clear_beside_fault("time-out at the edge before a clearing copy", 301, 0, 0, 1, 33, 0, 5'b00000);
    clear_beside_fault("beat outside a line at the edge before a clearing copy", 512, 23, 1, 0, 1, 0, 5'b00000);
    clear_beside_fault("24th extra beat at the edge before a clearing copy", 536, 40, 0, 0, 1, 0, 5'b00000);
    clear_beside_fault("beat outside a line at a clearing copy", 512, 24, 1, 0, 25, 1, 5'b10000);
    clear_beside_fault("25th extra beat at a clearing copy", 537, 40, 0, 0, 1, 1, 5'b01000);
    send_lines(2);
  endtask

  // one line of the given length and blank, a beat outside a line after it
  // if asked, then a stall; the clearing update comes in mid-line or in the
  // stall
  task automatic clear_beside_fault(string where, int beats, int blank, bit outside_beat, bit in_stall,
                                    int after_beat, bit with_beat, logic [4:0] sticky_bits);
    ring_align();
    wait_not_busy();
    ring_write(set_field(default_config(), 15, 1, 1));
    fork
      begin
        send_line(beats, blank);
        if (outside_beat)
          drive(1, 0, 16'($urandom));
        camera_stalled = 1;
        idle(LINE_TIMEOUT + 40);
        camera_stalled = 0;
      end
      begin
        if (in_stall)
          wait (camera_stalled);
        else
          wait_mid_line();
        ring_align();
        ring_pulse_update();
      end
    join
    check_copy_place(where, after_beat, with_beat);
    if (model.sticky != sticky_bits)
      fail($sformatf("%s: model holds sticky bits %b, the case expects %b", where, model.sticky, sticky_bits));
    check_clear(where);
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
    config_word_t start = set_field(default_config(), 72 + MIDDLE_LANE, 1, 0);
    config_word_t enabled = set_field(default_config(), 72 + LAST_LANE, 1, 0);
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

    // middle lane enabled and last lane disabled in mid-traffic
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

    // last lane enabled again, its first line short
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

    // A ring reset while the core counts a line start. The core's status
    // request stands through the reset with a snapshot from before that
    // line, which the ring must acknowledge without a copy. The capture at
    // the fifth ring edge after the ring left reset would show it.
    fork
      begin
        ring_align();
        ring_reset(RESET_MINIMUM);
        ring_wait(4);
        read_status(word);
      end
      begin
        wait (!rst_ring_n);
        idle(16);
        send_line();
      end
    join
    check_status_quiet("after a ring reset across a line start");
  endtask

  // a noiseless scene under a noise floor of 1 keeps the quiet columns at
  // Ne = 1, where scores are normalized at e = 0 and z is 0 exactly
  task automatic test_low_noise();
    config_word_t word = default_config();
    word = set_field(word, 16, 8, 16);
    word = set_field(word, 24, 16, 1);
    word = set_field(word, 40, 16, 1);
    word = set_field(word, 56, 16, 0);
    configure(word);
    scene_base = 120;
    scene_gradient = 30;
    scene_noise = 0;
    feature_count = 0;
    add_track(10, 100000, 400, 0, 1);
    add_track(10, 100000, 700, 9, 2);
    hits_required = 20;
    send_lines(20);
    $display("live lane scores at e = 0: %0d, %0d of them above 0 and below 65535",
             model.lowest_exponent_scores, model.lowest_exponent_nonzero);
    if (model.lowest_exponent_scores < 10 * LANES * COLUMNS || model.lowest_exponent_nonzero < 100)
      fail("too few live lane scores at e = 0");

    // faint streaks appear on odd columns, whose noise estimates then stay
    // between 1 and 15 for two lines
    add_track(scene_line, 100000, 301, 0, 1);
    add_track(scene_line, 100000, 853, 0, -1);
    send_lines(4);
  endtask

  // core and ring resets with their clocks stopped, core resets in scan
  // mode, where no synchronizer edge clears the pipeline before the first
  // beat is taken, and lines in scan mode
  task automatic test_stopped_clock();
    status_word_t word;
    config_word_t no_threshold = set_field(set_field(default_config(), 16, 8, 0), 24, 16, 0);
    standard_scene();
    hits_required = 100;
    send_lines(10);

    // core reset in mid-line, status read meanwhile
    fork
      begin
        send_line(250, 0);
        core_reset_stopped(RESET_MINIMUM);
        send_lines(11);
      end
      begin
        wait (!rst_core_n);
        ring_align();
        ring_wait(4);
        read_status(word);
      end
    join
    check_status_quiet("after a core reset with clk_core stopped");

    // ring reset with the ring register full of ones
    fork
      send_lines(4);
      begin
        bit out;
        wait_mid_line();
        ring_align();
        repeat (CONFIG_BITS)
          ring_cycle(1, 0, 0, 1, out);
        ring_reset_stopped(RESET_MINIMUM);
        read_status(word);
        ring_wait(14);
        read_status(word);
      end
    join
    check_status_quiet("after a ring reset with clk_ring stopped");

    // the memories are held off in scan mode, so only the forwarded beats
    // are judged there
    idle(LATENCY + 4);
    forward_only = 1;
    scan_mode = 1;
    send_line(64, 0);
    core_reset_stopped(RESET_MINIMUM);
    send_line(64, 0);
    idle(LATENCY + 4);
    scan_mode = 0;

    // Scan test ends with a core reset, because in scan mode the
    // configuration registers follow the shadow register. The lanes then
    // prime again with no threshold and no floor, so that every live lane
    // reports most columns.
    forward_only = 0;
    core_reset(RESET_MINIMUM);
    idle(LINE_TIMEOUT + 8);
    configure(no_threshold);
    send_lines(11);

    // Capture cycles in scan mode with lines flowing. Every clock gate is
    // open and the memories are neither read nor written. An update
    // disables the middle lane in mid-line.
    idle(LATENCY + 4);
    forward_only = 1;
    scan_mode = 1;
    fork
      send_lines(4);
      begin
        ring_align();
        ring_write(set_field(no_threshold, 72 + MIDDLE_LANE, 1, 0));
        wait_mid_line();
        ring_align();
        ring_pulse_update();
        wait_not_busy();
      end
    join

    // Scan mode ends inside an early line, which has no active beat, so no
    // write is left in flight. Its time-out reads word 0 again before the
    // next line uses it. The lines after it must find every memory as it
    // was before scan mode. The hit count of the scan-mode lines is not
    // known, so the update clears the counts.
    send_line(200, 0);
    fork
      send_line(40, LINE_TIMEOUT + LATENCY + 4);
      begin
        wait (traffic_beat == 8);
        scan_mode = 0;
      end
    join
    forward_only = 0;
    configure(set_field(no_threshold, 15, 1, 1));
    send_lines(3);
    check_status_quiet("after capture cycles in scan mode");

    // a core reset with clk_core stopped in scan mode, while maxima above 0
    // are in flight
    idle(LATENCY + 4);
    forward_only = 1;
    scan_mode = 1;
    send_line(64, 0);
    core_reset_stopped(RESET_MINIMUM);
    send_line(64, 0);
    idle(LATENCY + 4);
    scan_mode = 0;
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

  // Clears and stalls come from a generator of their own, so that a change
  // to them moves none of the draws of the configurations and lines.
  int unsigned stall_state;

  function automatic int stall_pick(int low, int high);
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 17;
    stall_state ^= stall_state << 5;
    return low + int'(stall_state % (high - low + 1));
  endfunction

  // The camera stops, after a line or in mid-line, until the ring thread
  // has sent its update. The stall outlasts the update edge by more than the
  // synchronizer's spread, and in mid-line it often ends in a time-out.
  task automatic random_stall();
    if (stall_in_line)
      send_line(stall_pick(1, 511), 0);
    camera_stalled = 1;
    while (stall_wanted)
      idle(1);
    idle(stall_pick(0, 60));
    camera_stalled = 0;
  endtask

  task automatic send_random_line();
    int kind;
    if (stall_wanted)
      random_stall();
    kind = pick(0, 19);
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
    stall_state = 32'h7f4a7c15 ^ seed_value;
    void'(pick(0, 1));
    void'(stall_pick(0, 1));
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

    // Four more rounds follow, with a clear in about half. Rounds 1 and 3
    // send their update while the camera is stopped, after a line in round
    // 1 and in mid-line in round 3.
    thread_done = 0;
    fork
      begin
        while (!thread_done)
          send_random_line();
        send_lines(3);
      end
      begin
        for (int round = 0; round < 4; round++) begin
          ring_align();
          ring_wait(pick(1, 60));
          read_status(word);
          ring_write(set_field(random_config(), 15, 1, stall_pick(0, 1)));
          if (round % 2 == 1) begin
            stall_in_line = round == 3;
            stall_wanted = 1;
            wait (camera_stalled);
            ring_align();
            ring_pulse_update();
            ring_wait(2);
            if (!stall_in_line)
              stall_wanted = 0;
          end else begin
            wait_mid_line();
            ring_align();
            ring_pulse_update();
            if (pick(0, 1))
              ring_pulse_update();
          end
          wait_not_busy();

          // a stall in mid-line lasts until this read, so that no later
          // fault hides what the clear left
          read_status(word);
          stall_wanted = 0;
        end
        thread_done = 1;
      end
    join
    check_status_quiet("after the stalled-camera rounds");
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
    camera_stalled = 0;
    stall_wanted = 0;
    stall_in_line = 0;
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
      "stopped_clock": test_stopped_clock();
      "low_noise": test_low_noise();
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
