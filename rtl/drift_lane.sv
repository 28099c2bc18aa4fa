module drift_lane #(
    parameter int LANE = 0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_mode,
    input  logic             lane_enable,
    input  logic             read_enable,
    input  logic [8:0]       read_address,
    input  logic             s2_active,
    input  logic [8:0]       s2_beat,
    input  logic             s2_left_edge,
    input  logic [1:0]       s2_shift,
    input  logic             s2_prime,
    input  logic             s2_live,
    input  logic [1:0][11:0] s3_residual,
    input  logic [1:0][7:0]  s4_recip_q,
    input  logic [1:0][3:0]  s4_recip_e,
    input  logic [2:0]       k_lane,
    input  logic [7:0]       alpha,
    input  logic [15:0]      score_floor,
    output logic [1:0][15:0] s19_candidate
);

  localparam logic [1:0] SHIFT_UP = 2'b01;
  localparam logic [1:0] SHIFT_DOWN = 2'b11;
  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [8:0] EDGE_CELLS = 9'd9;

  logic             lane_clk;
  logic             write_enable;
  logic [31:0]      s2_word;
  logic [2:0]       decay_shift;
  logic [1:0][15:0] recalled;
  logic [1:0][15:0] updated;
  logic [1:0][15:0] magnitude;
  logic [1:0][27:0] scaled;

  logic             s3_active;
  logic [8:0]       s3_beat;
  logic [1:0]       s3_shift;
  logic [1:0]       s3_clear;
  logic             s3_live;
  logic             s3_near_start;
  logic             s3_near_end;
  logic [31:0]      s3_word;
  logic [15:0]      s3_previous_high;

  logic             s4_active;
  logic [8:0]       s4_beat;
  logic             s4_live;
  logic             s4_near_start;
  logic             s4_near_end;
  logic [1:0][15:0] s4_accumulator;

  logic             s5_active;
  logic             s5_live;
  logic             s5_near_start;
  logic             s5_near_end;
  logic [1:0][14:0] s5_magnitude;
  logic [1:0][7:0]  s5_recip_q;
  logic [1:0][3:0]  s5_recip_e;

  logic             s6_active;
  logic             s6_live;
  logic             s6_near_start;
  logic             s6_near_end;
  logic [1:0][22:0] s6_product;
  logic [1:0][3:0]  s6_recip_e;

  logic             s7_live;
  logic             s7_near_start;
  logic             s7_near_end;
  logic [1:0][15:0] s7_score;

  // lane registers stop while the configuration disables the lane
  clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
  );

  assign write_enable = s4_active & lane_enable;

  sram_2p_512x32 u_accumulator_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (write_enable),
      .write_address (s4_beat),
      .write_data    (s4_accumulator),
      .write_mask    (4'hf),
      .read_enable   (read_enable & lane_enable),
      .read_address  (read_address),
      .read_data     (s2_word)
  );

  // stage 3: own word, previous beat's word and the edge cases of the shift
  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_active <= 1'b0;
      s3_beat <= '0;
      s3_shift <= '0;
      s3_clear <= '0;
      s3_live <= 1'b0;
      s3_near_start <= 1'b0;
      s3_near_end <= 1'b0;
      s3_word <= '0;
      s3_previous_high <= '0;
    end else begin
      s3_active <= s2_active;
      s3_beat <= s2_beat;
      s3_shift <= s2_shift;
      s3_clear[0] <= s2_prime | ((s2_shift == SHIFT_UP) & s2_left_edge);
      s3_clear[1] <= s2_prime | ((s2_shift == SHIFT_DOWN) & (s2_beat == LAST_BEAT));
      s3_live <= s2_live;
      s3_near_start <= s2_beat < EDGE_CELLS;
      s3_near_end <= s2_beat > LAST_BEAT - EDGE_CELLS;
      s3_word <= s2_word;
      if (s3_active) begin
        s3_previous_high <= s3_word[31:16];
      end
    end
  end

  // shifted read of the previous line
  // For a shift of -1 the odd column takes the next word, which is the read
  // data of the following slot and sits in the SRAM output register now.
  always_comb begin
    case (s3_shift)
      SHIFT_UP: begin
        recalled[0] = s3_previous_high;
        recalled[1] = s3_word[15:0];
      end
      SHIFT_DOWN: begin
        recalled[0] = s3_word[31:16];
        recalled[1] = s2_word[15:0];
      end
      default: begin
        recalled[0] = s3_word[15:0];
        recalled[1] = s3_word[31:16];
      end
    endcase
  end

  // local copies of configuration fields
  // The configuration changes only after 24 cycles without an active beat,
  // so a copy one cycle late is never used by an active slot. The copies take
  // the long wire from the configuration registers off the arithmetic paths.
  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      decay_shift <= '0;
    end else if (k_lane > 3'd4) begin
      decay_shift <= 3'd4;
    end else begin
      decay_shift <= k_lane;
    end
  end

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic signed [15:0] previous;
    logic signed [15:0] decay;
    logic [15:0]        negated;

    // leaky update
    // No saturation is built: with a shift of at most 4 the decayed value
    // stays within +-30720, so adding a 12-bit residual never leaves 16 bits.
    assign previous = s3_clear[column] ? 16'sd0 : signed'(recalled[column]);
    assign decay = previous >>> decay_shift;
    assign updated[column] = previous - decay + 16'(signed'(s3_residual[column]));

    // magnitude
    assign negated = 16'd0 - s4_accumulator[column];
    assign magnitude[column] = s4_accumulator[column][15] ? negated : s4_accumulator[column];

    // normalization shift by the noise exponent
    assign scaled[column] = {s6_product[column], 5'd0} >> s6_recip_e[column];
  end

  // stage 4: accumulator write data
  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      s4_active <= 1'b0;
      s4_beat <= '0;
      s4_live <= 1'b0;
      s4_near_start <= 1'b0;
      s4_near_end <= 1'b0;
      s4_accumulator <= '0;
    end else begin
      s4_active <= s3_active;
      s4_beat <= s3_beat;
      s4_live <= s3_live;
      s4_near_start <= s3_near_start;
      s4_near_end <= s3_near_end;
      s4_accumulator <= updated;
    end
  end

  // stages 5 to 7: magnitude, product and score
  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      s5_active <= 1'b0;
      s5_live <= 1'b0;
      s5_near_start <= 1'b0;
      s5_near_end <= 1'b0;
      s5_magnitude <= '0;
      s5_recip_q <= '0;
      s5_recip_e <= '0;
      s6_active <= 1'b0;
      s6_live <= 1'b0;
      s6_near_start <= 1'b0;
      s6_near_end <= 1'b0;
      s6_product <= '0;
      s6_recip_e <= '0;
      s7_live <= 1'b0;
      s7_near_start <= 1'b0;
      s7_near_end <= 1'b0;
      s7_score <= '0;
    end else begin
      s5_active <= s4_active;
      s5_live <= s4_live;
      s5_near_start <= s4_near_start;
      s5_near_end <= s4_near_end;
      s5_recip_q <= s4_recip_q;
      s5_recip_e <= s4_recip_e;
      s6_active <= s5_active;
      s6_live <= s5_live;
      s6_near_start <= s5_near_start;
      s6_near_end <= s5_near_end;
      s6_recip_e <= s5_recip_e;
      s7_live <= s6_live;
      s7_near_start <= s6_near_start;
      s7_near_end <= s6_near_end;
      for (int column = 0; column < 2; column++) begin
        s5_magnitude[column] <= magnitude[column][15] ? 15'h7fff : magnitude[column][14:0];
        s6_product[column] <= 23'(s5_magnitude[column]) * 23'(s5_recip_q[column]);
        if (!s6_active) begin
          s7_score[column] <= '0;
        end else if (scaled[column][27:16] != '0) begin
          s7_score[column] <= 16'hffff;
        end else begin
          s7_score[column] <= scaled[column][15:0];
        end
      end
    end
  end

  lane_cfar u_cfar (
      .clk           (lane_clk),
      .reset_n       (reset_n),
      .s7_score      (s7_score),
      .s7_live       (s7_live),
      .s7_near_start (s7_near_start),
      .s7_near_end   (s7_near_end),
      .alpha         (alpha),
      .score_floor   (score_floor),
      .s19_candidate (s19_candidate)
  );

`ifndef SYNTHESIS
  // checks
  // The lane clock stops only at a copy 25 edges or more after the last
  // active beat. Stages 7 to 25 then hold a score of 0 and no candidate, so
  // the stopped lane looks at the ports like one that sees every edge.
  logic lane_running;
  logic stages_idle;

  always_comb begin
    stages_idle = s7_score == '0 && s19_candidate == '0;
    stages_idle &= u_cfar.right_window == '0 && u_cfar.left_window == '0;
    for (int stage = 8; stage <= 25; stage++) begin
      stages_idle &= u_cfar.score[stage] == '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_running <= lane_enable;
    if (reset_n & ~test_mode & lane_running & ~lane_enable) begin
      assert (stages_idle)
      else $error("lane %0d: clock gate closed with a score or a candidate in stages 7 to 25", LANE);
    end
  end
`endif

endmodule
