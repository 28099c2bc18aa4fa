module lane_cfar (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [1:0][15:0] s7_score,
    input  logic             s7_live,
    input  logic             s7_near_start,
    input  logic             s7_near_end,
    input  logic [7:0]       alpha,
    input  logic [15:0]      score_floor,
    output logic [1:0][15:0] s19_candidate
);

  // score[k] holds the scores of the slot in stage k
  logic [1:0][15:0] score [8:25];
  logic [18:8]      live;
  logic [16:8]      near_start;
  logic [16:8]      near_end;

  // sums of both columns over stages 8 to 14 and over stages 18 to 24
  logic [19:0]      right_window;
  logic [19:0]      left_window;

  logic [7:0]       alpha_copy;
  logic [1:0][20:0] s17_reference;
  logic [1:0][18:0] s18_threshold;

  logic [1:0][2:0][19:0] right_terms;
  logic [1:0][2:0][19:0] left_terms;
  logic [1:0][20:0]      reference;
  logic [1:0][28:0]      product;
  logic [1:0]            hit;

  // look-ahead and look-back
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 8; stage <= 25; stage++) begin
        score[stage] <= '0;
      end
      for (int stage = 8; stage <= 18; stage++) begin
        live[stage] <= 1'b0;
      end
      for (int stage = 8; stage <= 16; stage++) begin
        near_start[stage] <= 1'b0;
        near_end[stage] <= 1'b0;
      end
    end else begin
      score[8] <= s7_score;
      for (int stage = 9; stage <= 25; stage++) begin
        score[stage] <= score[stage-1];
      end
      live[8] <= s7_live;
      for (int stage = 9; stage <= 18; stage++) begin
        live[stage] <= live[stage-1];
      end
      near_start[8] <= s7_near_start;
      near_end[8] <= s7_near_end;
      for (int stage = 9; stage <= 16; stage++) begin
        near_start[stage] <= near_start[stage-1];
        near_end[stage] <= near_end[stage-1];
      end
    end
  end

  // running window sums
  // Both sums are kept by adding the slot that enters and subtracting the one
  // that leaves. They stay exact because every register resets to 0 and a
  // slot that is not active carries a score of 0.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      right_window <= '0;
      left_window <= '0;
    end else begin
      right_window <= right_window + 20'(s7_score[0]) + 20'(s7_score[1]) - 20'(score[14][0]) - 20'(score[14][1]);
      left_window <= left_window + 20'(score[17][0]) + 20'(score[17][1]) - 20'(score[24][0]) - 20'(score[24][1]);
    end
  end

  // reference cells of the slot in stage 16
  assign right_terms[0] = {right_window, 20'(score[15][1]), 20'(s7_score[0])};
  assign right_terms[1] = {right_window, 20'(s7_score[1]), 20'(s7_score[0])};
  assign left_terms[0] = {left_window, 20'(score[25][1]), 20'(score[25][0])};
  assign left_terms[1] = {left_window, 20'(score[25][1]), 20'(score[17][0])};

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [2:0][19:0] first_half;
    logic [2:0][19:0] second_half;

    // one-sided reference near a tap edge
    assign first_half = near_start[16] ? right_terms[column] : left_terms[column];
    assign second_half = near_end[16] ? left_terms[column] : right_terms[column];
    assign reference[column] = 21'(first_half[0]) + 21'(first_half[1]) + 21'(first_half[2]) + 21'(second_half[0]) + 21'(second_half[1]) + 21'(second_half[2]);

    assign product[column] = 29'(alpha_copy) * 29'(s17_reference[column]);

    // A score above the threshold is above 0, so its slot is active.
    assign hit[column] = live[18] & ({3'd0, score[18][column]} > s18_threshold[column]) & (score[18][column] >= score_floor);
  end

  // stages 17 to 19: reference, threshold and test
  // alpha is copied here for the same reason as the lane's decay shift
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alpha_copy <= '0;
      s17_reference <= '0;
      s18_threshold <= '0;
      s19_candidate <= '0;
    end else begin
      alpha_copy <= alpha;
      for (int column = 0; column < 2; column++) begin
        s17_reference[column] <= reference[column];
        s18_threshold[column] <= product[column][28:10];
        s19_candidate[column] <= hit[column] ? score[18][column] : '0;
      end
    end
  end

endmodule
