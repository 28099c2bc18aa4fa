module drift_maximum #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        reset_n,
    input  logic [LANES-1:0][1:0][15:0] s19_candidate,
    output logic [1:0][15:0]            s21_maximum,
    output logic [1:0][2:0]             s21_lane
);

  import nushagak_pkg::MAX_LANES;

  localparam int PAIRS = MAX_LANES / 2;
  localparam int LIVE_PAIRS = (LANES + 1) / 2;
  localparam int PADDED_BITS = MAX_LANES * 2 * 16;

  // missing lanes read as 0 and never win, because ties go to the lower lane
  logic [MAX_LANES-1:0][1:0][15:0] candidate;
  logic [PAIRS-1:0][1:0]           upper_wins;
  logic [1:0][15:0]                maximum;
  logic [1:0][2:0]                 lane;

  // only pairs with a lane are registered; the rest read 0
  logic [LIVE_PAIRS-1:0][1:0][15:0] s20_maximum;
  logic [LIVE_PAIRS-1:0][1:0]       s20_upper;
  logic [PAIRS-1:0][1:0][15:0]      s20_padded_maximum;
  logic [PAIRS-1:0][1:0]            s20_padded_upper;

  assign candidate = PADDED_BITS'(s19_candidate);

  // first round: neighbouring lanes
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    for (genvar column = 0; column < 2; column++) begin : g_column
      assign upper_wins[pair][column] = candidate[2*pair+1][column] > candidate[2*pair][column];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s20_maximum <= '0;
      s20_upper <= '0;
    end else begin
      s20_upper <= upper_wins[LIVE_PAIRS-1:0];
      for (int pair = 0; pair < LIVE_PAIRS; pair++) begin
        for (int column = 0; column < 2; column++) begin
          s20_maximum[pair][column] <= upper_wins[pair][column] ? candidate[2*pair+1][column] : candidate[2*pair][column];
        end
      end
    end
  end

  assign s20_padded_maximum = (PAIRS * 2 * 16)'(s20_maximum);
  assign s20_padded_upper = (PAIRS * 2)'(s20_upper);

  // second and third rounds
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic        low_upper;
    logic        high_upper;
    logic        high_wins;
    logic [15:0] low_maximum;
    logic [15:0] high_maximum;
    logic [1:0]  low_lane;
    logic [1:0]  high_lane;

    assign low_upper = s20_padded_maximum[1][column] > s20_padded_maximum[0][column];
    assign low_maximum = low_upper ? s20_padded_maximum[1][column] : s20_padded_maximum[0][column];
    assign low_lane = low_upper ? {1'b1, s20_padded_upper[1][column]} : {1'b0, s20_padded_upper[0][column]};

    assign high_upper = s20_padded_maximum[3][column] > s20_padded_maximum[2][column];
    assign high_maximum = high_upper ? s20_padded_maximum[3][column] : s20_padded_maximum[2][column];
    assign high_lane = high_upper ? {1'b1, s20_padded_upper[3][column]} : {1'b0, s20_padded_upper[2][column]};

    assign high_wins = high_maximum > low_maximum;
    assign maximum[column] = high_wins ? high_maximum : low_maximum;
    assign lane[column] = high_wins ? {1'b1, high_lane} : {1'b0, low_lane};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s21_maximum <= '0;
      s21_lane <= '0;
    end else begin
      s21_maximum <= maximum;
      s21_lane <= lane;
    end
  end

endmodule
