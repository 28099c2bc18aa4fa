`timescale 1ns/1ps

// a derivative level is named after its lane count (nushagak_sld_l4)
`ifdef NUSHAGAK_LANES
`define NUSHAGAK_LEVEL(count) nushagak_sld_l``count
`define NUSHAGAK_DUT `NUSHAGAK_LEVEL(`NUSHAGAK_LANES)
`else
`define NUSHAGAK_DUT nushagak_sld
`endif

module four_state_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 8 * RING_PERIOD;
  localparam int LATENCY = 23;
  localparam int BEATS = 512;
  localparam int LINE_CYCLES = 544;
  localparam int RING_BITS = 144;
`ifdef NUSHAGAK_LANES
  localparam int LANES = `NUSHAGAK_LANES;
`else
  localparam int LANES = 8;
`endif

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

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(11.3);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // checking state
  bit   core_checked;
  bit   ring_checked;
  bit   data_checked;
  int   core_samples;
  int   ring_samples;
  int   data_samples;
  int   unknown_cycles;
  int   beats_sent;
  int   beats_seen;
  int   cycle;
  int   first_beat_cycle;
  logic [47:0] status;

  function automatic void report_unknown(string what);
    unknown_cycles++;
    if (unknown_cycles <= 20)
      $error("unknown %s at %0t, core cycle %0d", what, $realtime, cycle);
  endfunction

  // Outputs are sampled at the falling edge of their own clock, half a
  // period away from every change.
  always @(negedge clk_core) begin
    cycle++;
    if (core_checked) begin
      core_samples++;
      if ($isunknown({det_valid, det_line_start, det_hit}))
        report_unknown($sformatf("det_valid %b, det_line_start %b, det_hit %b", det_valid, det_line_start, det_hit));
    end
    if (data_checked) begin
      data_samples++;
      if ($isunknown(det_score))
        report_unknown($sformatf("det_score %h", det_score));
      if ($isunknown(det_drift))
        report_unknown($sformatf("det_drift %b", det_drift));
      if ($isunknown(det_pixel))
        report_unknown($sformatf("det_pixel %h", det_pixel));
    end
    if (core_checked && det_valid === 1'b1)
      beats_seen++;
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out))
        report_unknown("ring_out");
    end
  end

  // The first beat after reset leaves at the 23rd edge after it was taken.
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && pix_valid === 1'b1 && first_beat_cycle < 0)
      first_beat_cycle = cycle;
    if (first_beat_cycle >= 0 && cycle == first_beat_cycle + LATENCY)
      data_checked = 1'b1;
  end

  // stimulus helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drive_beat(bit line_start);
    pix_valid <= 1'b1;
    pix_line_start <= line_start;
    pix_data <= 16'($urandom);
    beats_sent++;
    @(posedge clk_core);
    pix_valid <= 1'b0;
    pix_line_start <= 1'b0;
    pix_data <= 16'($urandom);
  endtask

  task automatic idle(int count);
    pix_valid <= 1'b0;
    pix_line_start <= 1'b0;
    core_cycles(count);
  endtask

  task automatic send_line(int beats);
    for (int beat = 0; beat < beats; beat++)
      drive_beat(beat == 0);
  endtask

  task automatic ring_cycle(bit data, bit shift, bit capture, bit update);
    ring_in <= data;
    ring_shift <= shift;
    ring_capture <= capture;
    ring_update <= update;
    @(posedge clk_ring);
    ring_in <= 1'b0;
    ring_shift <= 1'b0;
    ring_capture <= 1'b0;
    ring_update <= 1'b0;
  endtask

  // configuration at its defaults with alpha lowered, shifted in bit 0 first
  task automatic ring_configure();
    logic [RING_BITS-1:0] word;
    word = '0;
    word[2:0] = 3'd4;
    word[5:3] = 3'd5;
    word[8:6] = 3'd4;
    word[23:16] = 8'd80;
    word[39:24] = 16'd768;
    word[55:40] = 16'd64;
    word[71:56] = 16'd1024;
    for (int lane = 0; lane < LANES; lane++) begin
      word[72 + lane] = 1'b1;
      word[80 + 8 * lane +: 8] = 8'((128 * lane) / (LANES - 1) - 64);
    end
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
      ring_cycle(word[bit_index], 1'b1, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic ring_read_status(output logic [47:0] word);
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      @(negedge clk_ring);
      word[bit_index] = ring_out;
      ring_cycle(1'b0, 1'b1, 1'b0, 1'b0);
    end
  endtask

  task automatic both_resets();
    rst_core_n <= 1'b0;
    rst_ring_n <= 1'b0;
    #(RESET_LENGTH);
    rst_core_n <= 1'b1;
    rst_ring_n <= 1'b1;
  endtask

  initial begin
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    first_beat_cycle = -1;
    void'($urandom(7));
    $timeformat(-9, 3, " ns", 0);

    // both resets from an unknown state
    #(CORE_PERIOD);
    fork
      both_resets();
      begin
        @(posedge clk_core);
        core_checked = 1'b1;
      end
      begin
        @(posedge clk_ring);
        ring_checked = 1'b1;
      end
    join
    core_cycles(4);

    // ring traffic beside the first lines
    fork
      begin
        repeat (4) @(posedge clk_ring);
        ring_configure();
        ring_read_status(status);
      end
      begin
        // priming line and one more, well formed
        send_line(BEATS);
        idle(LINE_CYCLES - BEATS);
        send_line(BEATS);
        idle(LINE_CYCLES - BEATS);
      end
    join

    // early line: a line start at beat 100
    send_line(100);
    send_line(BEATS);
    idle(LINE_CYCLES - BEATS);

    // gap in the middle of a line
    send_line(200);
    idle(3);
    for (int beat = 200; beat < BEATS; beat++)
      drive_beat(1'b0);
    idle(LINE_CYCLES - BEATS);

    // Beat 1 is written at the fifth edge after it, when the early line
    // start has set the beat count back to 1, so word 1 is read and
    // written at the same edge.
    drive_beat(1'b1);
    drive_beat(1'b0);
    idle(2);
    drive_beat(1'b1);
    idle(40);

    // beat outside a line, and a long line
    drive_beat(1'b0);
    idle(5);
    send_line(BEATS);
    drive_beat(1'b0);
    drive_beat(1'b0);
    idle(LINE_CYCLES - BEATS);

    // a short line that times out, then a well-formed one
    send_line(64);
    idle(40);
    send_line(BEATS);
    idle(LINE_CYCLES - BEATS);

    // every malformed case above has left its sticky bit
    repeat (16) @(posedge clk_ring);
    ring_read_status(status);
    $display("four-state: status word %h", status);
    if (status[7:3] !== 5'b11111)
      $error("status bits 7:3 read %b, not all set by the malformed lines", status[7:3]);

    // core reset alone in mid-line
    send_line(150);
    rst_core_n <= 1'b0;
    #(RESET_LENGTH);
    rst_core_n <= 1'b1;
    core_cycles(3);
    send_line(BEATS);
    ring_read_status(status);
    idle(LATENCY + 10);

    // a run that checked nothing fails as well
    if (core_samples < 1000 || ring_samples < 100 || data_samples < 1000 || beats_seen == 0)
      $error("too little was checked: %0d core, %0d ring, %0d data samples, %0d beats out",
             core_samples, ring_samples, data_samples, beats_seen);
    $display("four-state: %0d beats in, %0d out, %0d core, %0d ring, %0d data samples, %0d unknown",
             beats_sent, beats_seen, core_samples, ring_samples, data_samples, unknown_cycles);
    if (unknown_cycles == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    #(2.0e6);
    $error("watchdog");
    $finish;
  end

endmodule
