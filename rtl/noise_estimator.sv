module noise_estimator (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_mode,
    input  logic             read_enable,
    input  logic [8:0]       read_address,
    input  logic             s2_active,
    input  logic [8:0]       s2_beat,
    input  logic             s2_prime,
    input  logic [1:0][15:0] s3_abs_residual,
    input  logic [2:0]       k_noise,
    input  logic [15:0]      noise_floor,
    input  logic [15:0]      noise_init,
    output logic [1:0][7:0]  s4_recip_q,
    output logic [1:0][3:0]  s4_recip_e
);

  import nushagak_pkg::RECIPROCAL_TABLE;

  logic [31:0]      noise_word;
  logic [15:0]      floor_limit;
  logic [15:0]      initial_retained;

  logic [2:0]       noise_shift;
  logic [15:0]      low_mask;
  logic [15:0]      initial_noise;
  logic [15:0]      floor_value;
  logic [3:0]       floor_exponent;
  logic [7:0]       floor_mantissa;

  logic             s3_active;
  logic [8:0]       s3_beat;
  logic [1:0][15:0] s3_retained;
  logic [1:0][15:0] s3_low_bits;
  logic [1:0][3:0]  s3_exponent;
  logic [1:0][7:0]  s3_mantissa;

  logic             s4_active;
  logic [8:0]       s4_beat;
  logic [1:0][15:0] s4_noise;

  sram_2p_512x32 u_noise_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (s4_active),
      .write_address (s4_beat),
      .write_data    ({s4_noise[1], s4_noise[0]}),
      .write_mask    (4'hf),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (noise_word)
  );

  // leading one and the eight bits from it down, zero-filled below bit 0
  function automatic logic [3:0] leading_one(input logic [15:0] value);
    logic [3:0] position;
    position = '0;
    for (int index = 0; index < 16; index++) begin
      if (value[index]) begin
        position = 4'(index);
      end
    end
    return position;
  endfunction

  function automatic logic [7:0] mantissa(input logic [15:0] value, input logic [3:0] position);
    return 8'({value, 7'd0} >> position);
  endfunction

  // Settings and the values derived from them are registered here, which
  // keeps the wires from the configuration out of the arithmetic. The
  // configuration changes only at an edge that follows 24 cycles without an
  // active beat, and a beat taken at that edge reaches stage 3 two edges
  // later, so the extra cycle is never seen.
  assign floor_limit = (noise_floor == 16'd0) ? 16'd1 : noise_floor;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      noise_shift <= '0;
      low_mask <= '0;
      initial_noise <= '0;
      floor_value <= '0;
      floor_exponent <= '0;
      floor_mantissa <= '0;
    end else begin
      noise_shift <= k_noise;
      low_mask <= ~(16'hffff << k_noise);
      initial_noise <= noise_init;
      floor_value <= floor_limit;
      floor_exponent <= leading_one(floor_limit);
      floor_mantissa <= mantissa(floor_limit, leading_one(floor_limit));
    end
  end

  // The update is split as N' = N - (N >> k) + (ra >> k) - borrow, with the
  // borrow taken from the bits that both shifts drop, so that the first
  // chain runs before ra arrives. This equals N + ((ra - N) >>> k) exactly.
  // The larger of floor and noise is picked after both are normalized, and
  // a zero floor acts as 1, which covers the lower bound of Ne.
  assign initial_retained = initial_noise - (initial_noise >> noise_shift);

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [15:0] stored;
    logic [15:0] noise;
    logic [3:0]  noise_exponent;
    logic [7:0]  noise_mantissa;
    logic        below_floor;
    logic [15:0] retained;
    logic [15:0] gain;
    logic        borrow;

    assign stored = noise_word[16*column +: 16];
    assign noise = s2_prime ? initial_noise : stored;
    assign noise_exponent = leading_one(noise);
    assign noise_mantissa = mantissa(noise, noise_exponent);
    assign below_floor = noise < floor_value;
    assign retained = stored - (stored >> noise_shift);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s3_retained[column] <= '0;
        s3_low_bits[column] <= '0;
        s3_exponent[column] <= '0;
        s3_mantissa[column] <= '0;
      end else begin
        s3_retained[column] <= s2_prime ? initial_retained : retained;
        s3_low_bits[column] <= noise & low_mask;
        s3_exponent[column] <= below_floor ? floor_exponent : noise_exponent;
        s3_mantissa[column] <= below_floor ? floor_mantissa : noise_mantissa;
      end
    end

    // noise update and reciprocal
    assign gain = s3_abs_residual[column] >> noise_shift;
    assign borrow = (s3_abs_residual[column] & low_mask) < s3_low_bits[column];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s4_noise[column] <= '0;
        s4_recip_q[column] <= '0;
        s4_recip_e[column] <= '0;
      end else begin
        s4_noise[column] <= s3_retained[column] + gain - 16'(borrow);
        s4_recip_q[column] <= RECIPROCAL_TABLE[s3_mantissa[column][6:0]];
        s4_recip_e[column] <= s3_exponent[column];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_active <= 1'b0;
      s3_beat <= '0;
      s4_active <= 1'b0;
      s4_beat <= '0;
    end else begin
      s3_active <= s2_active;
      s3_beat <= s2_beat;
      s4_active <= s3_active;
      s4_beat <= s3_beat;
    end
  end

endmodule
