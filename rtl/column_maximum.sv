module column_maximum (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [1:0][15:0] s21_maximum,
    input  logic [1:0][2:0]  s21_lane,
    input  logic             s22_report_ok,
    output logic [1:0]       det_hit,
    output logic [23:0]      det_score,
    output logic [5:0]       det_drift
);

  logic [1:0][15:0] s22_maximum;
  logic [1:0][2:0]  s22_lane;
  logic [15:0]      s23_previous_odd;
  logic             odd_above_even;
  logic [1:0]       peak;

  // M > 0 is implied, since each peak is strictly above one neighbour
  assign odd_above_even = s22_maximum[1] >= s22_maximum[0];
  assign peak[0] = (s22_maximum[0] >= s23_previous_odd) & ~odd_above_even;
  assign peak[1] = odd_above_even & (s22_maximum[1] > s21_maximum[0]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s22_maximum <= '0;
      s22_lane <= '0;
      s23_previous_odd <= '0;
      det_hit <= '0;
      det_score <= '0;
      det_drift <= '0;
    end else begin
      s22_maximum <= s21_maximum;
      s22_lane <= s21_lane;
      s23_previous_odd <= s22_maximum[1];
      det_hit <= peak & {2{s22_report_ok}};
      det_score <= {s22_maximum[1][15:4], s22_maximum[0][15:4]};
      det_drift <= {s22_lane[1], s22_lane[0]};
    end
  end

endmodule
