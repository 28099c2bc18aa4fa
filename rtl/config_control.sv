module config_control #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  test_mode,
    input  logic                  update_request,
    input  nushagak_pkg::config_t shadow,
    input  logic                  shadow_clear_status,
    output logic                  update_acknowledge,
    output logic                  status_request,
    output logic [47:2]           status_hold,
    input  logic                  status_acknowledge,
    output logic                  core_active,
    input  logic                  copy_allowed,
    input  logic                  primed,
    input  logic                  early_line_event,
    input  logic                  short_line_event,
    input  logic                  gap_event,
    input  logic                  long_line_event,
    input  logic                  outside_beat_event,
    input  logic                  line_start_event,
    input  logic [1:0]            hit,
    output logic                  config_copy,
    output nushagak_pkg::config_t active_config
);

  import nushagak_pkg::*;

  localparam config_t DEFAULTS = default_config(LANES);

  logic                  update_request_seen;
  logic                  status_acknowledge_seen;
  logic                  config_clk;
  logic                  clear;
  logic                  snapshot;
  logic [4:0]            events;
  logic [4:0]            errors;
  logic [7:0]            applied_count;
  logic [15:0]           line_count;
  logic [15:0]           hit_count;
  logic [1:0]            hit_increment;
  logic [2:0]            k_exp;
  logic [2:0]            k_noise;
  logic [2:0]            k_lane;
  logic [7:0]            alpha;
  logic [15:0]           score_floor;
  logic [15:0]           noise_floor;
  logic [15:0]           noise_init;
  logic [LANES-1:0]      lane_enable;
  logic [LANES-1:0][7:0] slope;

  // crossings from the ring
  synchronizer u_update_request_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .data_in  (update_request),
      .data_out (update_request_seen)
  );

  synchronizer u_status_acknowledge_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .data_in  (status_acknowledge),
      .data_out (status_acknowledge_seen)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // update handshake
  assign config_copy = update_request_seen & ~update_acknowledge & copy_allowed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_acknowledge <= 1'b0;
    end else if (config_copy) begin
      update_acknowledge <= 1'b1;
    end else if (!update_request_seen) begin
      update_acknowledge <= 1'b0;
    end
  end

  // active configuration
  clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (config_copy),
      .test_enable (test_mode),
      .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      k_exp <= DEFAULTS.k_exp;
      k_noise <= DEFAULTS.k_noise;
      k_lane <= DEFAULTS.k_lane;
      alpha <= DEFAULTS.alpha;
      score_floor <= DEFAULTS.score_floor;
      noise_floor <= DEFAULTS.noise_floor;
      noise_init <= DEFAULTS.noise_init;
      lane_enable <= DEFAULTS.lane_enable[LANES-1:0];
      slope <= DEFAULTS.slope[LANES-1:0];
    end else begin
      k_exp <= shadow.k_exp;
      k_noise <= shadow.k_noise;
      k_lane <= shadow.k_lane;
      alpha <= shadow.alpha;
      score_floor <= shadow.score_floor;
      noise_floor <= shadow.noise_floor;
      noise_init <= shadow.noise_init;
      lane_enable <= shadow.lane_enable[LANES-1:0];
      slope <= shadow.slope[LANES-1:0];
    end
  end

  assign active_config.k_exp = k_exp;
  assign active_config.k_noise = k_noise;
  assign active_config.k_lane = k_lane;
  assign active_config.alpha = alpha;
  assign active_config.score_floor = score_floor;
  assign active_config.noise_floor = noise_floor;
  assign active_config.noise_init = noise_init;
  assign active_config.lane_enable = MAX_LANES'(lane_enable);
  assign active_config.slope = (MAX_LANES * 8)'(slope);

  // sticky errors and counts, cleared at the copying edge
  // The events arrive one edge after they were sampled, so the clear drops
  // those of the edge before the copy, and events sampled at the copying
  // edge join at the next edge. No line start or hit arrives at a copy,
  // which comes 25 edges or more after the last active beat.
  assign clear = config_copy & shadow_clear_status;

  assign events = {outside_beat_event, long_line_event, gap_event, short_line_event, early_line_event};

  assign hit_increment = 2'(hit[0]) + 2'(hit[1]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      errors <= '0;
      line_count <= '0;
      hit_count <= '0;
    end else if (clear) begin
      errors <= '0;
      line_count <= 16'(line_start_event);
      hit_count <= 16'(hit_increment);
    end else begin
      errors <= errors | events;
      line_count <= line_count + 16'(line_start_event);
      hit_count <= hit_count + 16'(hit_increment);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      applied_count <= '0;
    end else if (config_copy) begin
      applied_count <= applied_count + 8'd1;
    end
  end

  // status handshake
  assign snapshot = core_active & ~status_request & ~status_acknowledge_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_request <= 1'b0;
    end else if (snapshot) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  // The holding register has no reset and is held through a core reset,
  // because the ring may still be copying it when the reset arrives. The
  // first snapshot after the reset comes with the first request.
  always_ff @(posedge clk) begin
    if (snapshot) begin
      status_hold <= {hit_count, line_count, applied_count, errors, primed};
    end
  end

endmodule
