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
  logic        collision;
  logic [31:0] macro_dout;
  logic [31:0] dout_q;
  logic        collision_q;
  logic        collision_late_q;

  // a read of the word being written is not issued and reads as 0
  assign write_active = write_enable & ~test_mode;
  assign collision = write_active & read_enable & (write_address == read_address);
  assign read_active = read_enable & ~test_mode & ~collision;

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

  // read data register, fed by the macro alone
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
    collision_q <= collision;
    collision_late_q <= collision_q;
  end

  assign read_data = collision_late_q ? 32'd0 : dout_q;

endmodule
