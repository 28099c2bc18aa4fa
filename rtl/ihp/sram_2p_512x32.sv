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
  logic [31:0] bit_mask;
  logic [31:0] macro_dout;
  logic [31:0] dout_q;
  logic        collision_q;
  logic        collision_late_q;
  logic [8:0]  last_read_address;
  logic        last_read_known;
  logic        last_read_written;

  // memory enables held low through scan test
  // A read of the word being written is not issued, since the macro has no
  // conflict handling; its result reads as 0.
  assign write_active = write_enable & ~test_mode;
  assign collision = write_active & read_enable & (write_address == read_address);
  assign read_active = read_enable & ~test_mode & ~collision;

  // one mask bit a byte
  for (genvar index = 0; index < 32; index++) begin : g_mask
    assign bit_mask[index] = write_mask[index / 8];
  end

  // port A writes, port B reads; BIST inputs inactive, delay select at 1
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_active),
      .A_WEN       (1'b1),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (9'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk),
      .B_MEN       (read_active),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (read_address),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_dout),
      .B_BM        (32'd0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (9'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
  );

  // The macro holds its output while no read is issued, so the register
  // keeps the last word read.
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
    collision_q <= collision;
    collision_late_q <= collision_q;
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
