package nushagak_pkg;

  localparam int MAX_LANES = 8;
  localparam int RING_BITS = 144;
  localparam int STATUS_BITS = 48;
  localparam int LATENCY = 23;
  localparam int WARMUP_LINES = 8;
  localparam int IDLE_TIMEOUT = 32;
  localparam int QUIET_CYCLES = 24;

  // active configuration, in ring-register order from the top bit down
  typedef struct packed {
    logic [MAX_LANES-1:0][7:0] slope;
    logic [MAX_LANES-1:0]      lane_enable;
    logic [15:0]               noise_init;
    logic [15:0]               noise_floor;
    logic [15:0]               score_floor;
    logic [7:0]                alpha;
    logic [2:0]                k_lane;
    logic [2:0]                k_noise;
    logic [2:0]                k_exp;
  } config_t;

  function automatic logic [7:0] default_slope(input int lane, input int lanes);
    int value;
    value = (128 * lane) / (lanes - 1) - 64;
    return 8'(value);
  endfunction

  function automatic config_t default_config(input int lanes);
    config_t result;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      if (lane < lanes) begin
        result.slope[lane] = default_slope(lane, lanes);
      end else begin
        result.slope[lane] = 8'd0;
      end
    end
    result.lane_enable = MAX_LANES'((1 << lanes) - 1);
    result.noise_init = 16'd1024;
    result.noise_floor = 16'd64;
    result.score_floor = 16'd768;
    result.alpha = 8'd96;
    result.k_lane = 3'd4;
    result.k_noise = 3'd5;
    result.k_exp = 3'd4;
    return result;
  endfunction

  // ring register bits to configuration fields
  function automatic config_t ring_to_config(input logic [RING_BITS-1:0] ring);
    config_t result;
    result.k_exp = ring[2:0];
    result.k_noise = ring[5:3];
    result.k_lane = ring[8:6];
    result.alpha = ring[23:16];
    result.score_floor = ring[39:24];
    result.noise_floor = ring[55:40];
    result.noise_init = ring[71:56];
    result.lane_enable = ring[79:72];
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      result.slope[lane] = ring[80 + 8 * lane +: 8];
    end
    return result;
  endfunction

  localparam int CLEAR_STATUS_BIT = 15;

  // reciprocal mantissa, floor(32767 / m) for m in 128..255
  function automatic logic [127:0][7:0] reciprocal_table();
    logic [127:0][7:0] table_out;
    for (int index = 0; index < 128; index++) begin
      table_out[index] = 8'(32767 / (index + 128));
    end
    return table_out;
  endfunction

  localparam logic [127:0][7:0] RECIPROCAL_TABLE = reciprocal_table();

endpackage
