module sram_2p_512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

  logic        write_active;
  logic        read_active;
  logic [31:0] macro_dout;
  logic        collision_q;
  logic [31:0] collision_data_q;

  assign write_active = write_enable & ~test_mode;
  assign read_active = read_enable & ~test_mode;

  // port 0 writes, port 1 reads; read data follows the falling edge
  // and is caught by the rising edge after it, as on the other kit
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (~write_active),
      .web0   (~write_active),
      .wmask0 (4'hf),
      .addr0  (write_address),
      .din0   (write_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (~read_active),
      .addr1  (read_address),
      .dout1  (macro_dout)
  );

  always_ff @(posedge clk) begin
    collision_q <= write_active & read_active & (write_address == read_address);
    collision_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    if (collision_q) begin
      read_data <= collision_data_q;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
