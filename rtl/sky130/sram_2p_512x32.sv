module sram_2p_512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

  logic        write_active;
  logic        read_active;
  logic        collision;
  logic [31:0] macro_dout;
  logic        read_issued;
  logic        read_clk;
  logic [31:0] dout_q;
  logic        collision_q;
  logic        collision_late_q;
  logic [8:0]  last_read_address;
  logic        last_read_known;
  logic        last_read_written;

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
      .wmask0 (write_mask),
      .addr0  (write_address),
      .din0   (write_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (~read_active),
      .addr1  (read_address),
      .dout1  (macro_dout)
  );

  always_ff @(posedge clk) begin
    read_issued <= read_active;
    collision_q <= collision;
    collision_late_q <= collision_q;
  end

  // The macro's read data turns unknown after every edge, so the register
  // is clocked only after a read and holds the last word read otherwise.
  clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout_q <= macro_dout;
  end

  assign read_data = collision_late_q ? 32'd0 : dout_q;

  // checks
  // A read never repeats the word of the last read unless that word was
  // written since, because the read data register still holds it. A read
  // withheld on a collision counts as a read of the word being written, so
  // the check forgets its last read there.
  always_ff @(posedge clk) begin
    if (test_mode | collision) begin
      last_read_known <= 1'b0;
    end else if (read_active) begin
      if (last_read_known === 1'b1) begin
        assert ((read_address != last_read_address) | last_read_written);
      end
      last_read_address <= read_address;
      last_read_known <= 1'b1;
      last_read_written <= 1'b0;
    end else if (write_active & (write_address == last_read_address)) begin
      last_read_written <= 1'b1;
    end
  end

endmodule
