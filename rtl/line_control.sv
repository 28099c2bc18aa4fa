module line_control #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  pix_valid,
    input  logic                  pix_line_start,
    input  logic [15:0]           pix_data,
    input  logic [LANES-1:0]      lane_enable,
    input  logic [LANES-1:0][7:0] slope,
    output logic [8:0]            read_address,
    output logic                  read_enable,
    output logic [8:0]            ahead_address,
    output logic                  ahead_enable,
    output logic                  s1_active,
    output logic [8:0]            s1_beat,
    output logic                  s1_prime,
    output logic                  s2_valid,
    output logic                  s2_line_start,
    output logic [15:0]           s2_pixels,
    output logic                  s2_active,
    output logic [8:0]            s2_beat,
    output logic                  s2_left_edge,
    output logic                  s2_prime,
    output logic                  s2_report_ok,
    output logic [LANES-1:0][1:0] s2_lane_shift,
    output logic [LANES-1:0]      s2_lane_prime,
    output logic [LANES-1:0]      s2_lane_live,
    output logic                  copy_allowed,
    output logic                  primed,
    output logic                  line_start_event,
    output logic                  early_line_event,
    output logic                  short_line_event,
    output logic                  gap_event,
    output logic                  long_line_event,
    output logic                  outside_beat_event
);

  import nushagak_pkg::*;

  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [3:0] WARMUP_COUNT = 4'(WARMUP_LINES);
  localparam logic [4:0] IDLE_LIMIT = 5'(IDLE_TIMEOUT - 1);
  localparam logic [4:0] RESTART_IDLE = 5'd3;
  localparam logic [4:0] QUIET_COUNT = 5'(QUIET_CYCLES);
  localparam logic signed [7:0] SLOPE_MIN = -8'sd64;
  localparam logic signed [7:0] SLOPE_MAX = 8'sd64;

  logic [8:0]  beat_count;
  logic [8:0]  count_next;
  logic        line_active;
  logic        line_restarted;
  logic        line_priming;
  logic        line_warm;
  logic        line_fault;
  logic [3:0]  warmup_count;
  logic [4:0]  idle_count;
  logic [4:0]  quiet_wait;
  logic        long_window;

  logic        count_zero;
  logic        start_beat;
  logic        line_begin;
  logic        early_begin;
  logic        restart_begin;
  logic        new_line;
  logic        active_beat;
  logic        next_beat;
  logic        stray_beat;
  logic        gap_cycle;
  logic        timeout;
  logic        last_beat;
  logic        line_end;

  logic        s1_valid;
  logic        s1_line_start;
  logic [15:0] s1_pixels;
  logic        s1_left_edge;
  logic        s1_report_ok;
  logic        s1_line_begin;
  logic        s1_line_end;

  // beat classification against the count before the edge
  assign count_zero = beat_count == 9'd0;
  assign start_beat = pix_valid & pix_line_start;
  assign line_begin = start_beat & count_zero;
  assign early_begin = start_beat & ~count_zero;
  assign next_beat = pix_valid & ~pix_line_start & ~count_zero;
  assign stray_beat = pix_valid & ~pix_line_start & count_zero;
  assign gap_cycle = ~pix_valid & ~count_zero;
  assign timeout = gap_cycle & (idle_count == IDLE_LIMIT);
  assign last_beat = next_beat & (beat_count == LAST_BEAT);
  assign line_end = last_beat & line_active & ~line_fault & ~line_restarted;

  // Three quiet cycles let every write of the interrupted line land before
  // beat 1 reads, so such a start keeps all but its beat 0, which read the
  // word at the old count.
  assign restart_begin = early_begin & (idle_count >= RESTART_IDLE);
  assign new_line = line_begin | restart_begin;
  assign active_beat = line_begin | (next_beat & line_active);

  assign read_address = beat_count;

  always_comb begin
    if (start_beat) begin
      count_next = 9'd1;
    end else if (next_beat) begin
      count_next = beat_count + 9'd1;
    end else if (timeout) begin
      count_next = '0;
    end else begin
      count_next = beat_count;
    end
  end

  // the boxcar memory reads one edge ahead, at the count being taken
  assign ahead_address = count_next;
  assign ahead_enable = count_next != beat_count;

  // A word is read only when the count moves to it. While the count stands
  // still (blanking at 0, a gap) each SRAM's read data register holds the
  // word, and no write can reach that word before the beat that uses it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= count_next != beat_count;
    end
  end

  // beat count and line state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_count <= '0;
      line_active <= 1'b0;
      line_restarted <= 1'b0;
      line_priming <= 1'b0;
      line_warm <= 1'b0;
      line_fault <= 1'b0;
    end else begin
      beat_count <= count_next;

      if (new_line) begin
        line_active <= 1'b1;
        line_restarted <= restart_begin;
        line_priming <= ~primed;
        line_warm <= ~primed | (warmup_count != 4'd0);
      end else if (early_begin) begin
        line_active <= 1'b0;
      end

      if (new_line) begin
        line_fault <= 1'b0;
      end else if (gap_cycle) begin
        line_fault <= 1'b1;
      end
    end
  end

  // integrator priming and warm-up
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      primed <= 1'b0;
      warmup_count <= '0;
    end else begin
      if (line_end & line_priming) begin
        primed <= 1'b1;
        warmup_count <= WARMUP_COUNT;
      end else if (new_line & primed & (warmup_count != 4'd0)) begin
        warmup_count <= warmup_count - 4'd1;
      end
    end
  end

  // idle timeout, quiet time before a copy, long-line window
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= '0;
      quiet_wait <= '0;
      long_window <= 1'b0;
    end else begin
      if (gap_cycle & ~timeout) begin
        idle_count <= idle_count + 5'd1;
      end else begin
        idle_count <= '0;
      end

      if (active_beat) begin
        quiet_wait <= QUIET_COUNT;
      end else if (quiet_wait != 5'd0) begin
        quiet_wait <= quiet_wait - 5'd1;
      end

      long_window <= last_beat | (stray_beat & long_window);
    end
  end

  assign copy_allowed = count_zero & (quiet_wait == 5'd0);

  // status events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_start_event <= 1'b0;
      early_line_event <= 1'b0;
      short_line_event <= 1'b0;
      gap_event <= 1'b0;
      long_line_event <= 1'b0;
      outside_beat_event <= 1'b0;
    end else begin
      line_start_event <= new_line;
      early_line_event <= early_begin;
      short_line_event <= early_begin | timeout;
      gap_event <= gap_cycle;
      long_line_event <= stray_beat & long_window;
      outside_beat_event <= stray_beat & ~long_window;
    end
  end

  // stage 1: input register and beat tags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_line_start <= 1'b0;
      s1_pixels <= '0;
      s1_active <= 1'b0;
      s1_beat <= '0;
      s1_left_edge <= 1'b0;
      s1_prime <= 1'b0;
      s1_report_ok <= 1'b0;
      s1_line_begin <= 1'b0;
      s1_line_end <= 1'b0;
    end else begin
      s1_valid <= pix_valid;
      s1_line_start <= pix_line_start;
      s1_pixels <= pix_data;
      s1_active <= active_beat;
      s1_beat <= beat_count;
      s1_left_edge <= start_beat | (next_beat & line_restarted & (beat_count == 9'd1));
      s1_prime <= line_begin ? ~primed : line_priming;
      s1_report_ok <= line_begin ? (primed & (warmup_count == 4'd0)) : (next_beat & line_active & ~line_warm & ~line_fault);
      s1_line_begin <= new_line;
      s1_line_end <= line_end;
    end
  end

  // stage 2: beat tags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_line_start <= 1'b0;
      s2_pixels <= '0;
      s2_active <= 1'b0;
      s2_beat <= '0;
      s2_left_edge <= 1'b0;
      s2_prime <= 1'b0;
      s2_report_ok <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_line_start <= s1_line_start;
      s2_pixels <= s1_pixels;
      s2_active <= s1_active;
      s2_beat <= s1_beat;
      s2_left_edge <= s1_left_edge;
      s2_prime <= s1_prime;
      s2_report_ok <= s1_report_ok;
    end
  end

  // Lane state moves one edge after the line state, so that a line start
  // sampled at the copying edge already sees the new slopes and enables.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              enabled;
    logic signed [7:0] lane_slope;
    logic signed [7:0] clamped_slope;
    logic signed [7:0] phase_sum;
    logic [5:0]        phase;
    logic              lane_primed;
    logic [3:0]        lane_warmup;

    assign enabled = lane_enable[lane];
    assign lane_slope = slope[lane];
    assign clamped_slope = (lane_slope < SLOPE_MIN) ? SLOPE_MIN : ((lane_slope > SLOPE_MAX) ? SLOPE_MAX : lane_slope);
    assign phase_sum = signed'({2'b00, phase}) + clamped_slope;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        phase <= '0;
        s2_lane_shift[lane] <= '0;
        s2_lane_prime[lane] <= 1'b0;
        s2_lane_live[lane] <= 1'b0;
      end else if (s1_line_begin) begin
        phase <= phase_sum[5:0];
        s2_lane_shift[lane] <= phase_sum[7:6];
        s2_lane_prime[lane] <= enabled & ~lane_primed;
        s2_lane_live[lane] <= enabled & lane_primed & (lane_warmup == 4'd0);
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        lane_primed <= 1'b0;
        lane_warmup <= '0;
      end else if (!enabled) begin
        lane_primed <= 1'b0;
        lane_warmup <= '0;
      end else if (s1_line_end & s2_lane_prime[lane]) begin
        lane_primed <= 1'b1;
        lane_warmup <= WARMUP_COUNT;
      end else if (s1_line_begin & lane_primed & (lane_warmup != 4'd0)) begin
        lane_warmup <= lane_warmup - 4'd1;
      end
    end
  end

endmodule
