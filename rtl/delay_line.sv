module delay_line #(
    parameter int WIDTH = 1,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage[0] <= data_in;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
