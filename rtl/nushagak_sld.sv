module nushagak_sld #(
    parameter int LANES = 8
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        pix_valid,
    input  logic        pix_line_start,
    input  logic [15:0] pix_data,
    output logic        det_valid,
    output logic        det_line_start,
    output logic [15:0] det_pixel,
    output logic [1:0]  det_hit,
    output logic [5:0]  det_drift,
    output logic [23:0] det_score,
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_out,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  import nushagak_pkg::*;

  logic                        core_reset_n;
  logic                        ring_reset_n;
  logic                        gates_open;

  config_t                     active_config;
  config_t                     shadow;
  logic                        shadow_clear_status;
  logic                        update_request;
  logic                        update_acknowledge;
  logic                        status_request;
  logic                        status_acknowledge;
  logic [47:2]                 status_hold;
  logic                        core_active;

  logic [8:0]                  read_address;
  logic                        read_enable;
  logic [8:0]                  ahead_address;
  logic                        ahead_enable;
  logic                        s1_active;
  logic [8:0]                  s1_beat;
  logic                        s1_prime;
  logic                        copy_allowed;
  logic                        primed;
  logic                        line_start_event;
  logic                        early_line_event;
  logic                        short_line_event;
  logic                        gap_event;
  logic                        long_line_event;
  logic                        outside_beat_event;

  logic                        s2_valid;
  logic                        s2_line_start;
  logic [15:0]                 s2_pixels;
  logic                        s2_active;
  logic [8:0]                  s2_beat;
  logic                        s2_left_edge;
  logic                        s2_prime;
  logic                        s2_report_ok;
  logic [LANES-1:0][1:0]       s2_lane_shift;
  logic [LANES-1:0]            s2_lane_prime;
  logic [LANES-1:0]            s2_lane_live;
  logic [1:0][11:0]            s3_residual;
  logic [1:0][15:0]            s3_abs_residual;
  logic [1:0][7:0]             s4_recip_q;
  logic [1:0][3:0]             s4_recip_e;
  logic [LANES-1:0][1:0][15:0] s19_candidate;
  logic [1:0][15:0]            s21_maximum;
  logic [1:0][2:0]             s21_lane;
  logic                        s22_report_ok;

  // resets
  reset_synchronizer u_core_reset (
      .clk         (clk_core),
      .reset_in_n  (rst_core_n),
      .test_mode   (scan_mode),
      .reset_out_n (core_reset_n)
  );

  // the ring stays off the scan chains, so its reset is never bypassed
  reset_synchronizer u_ring_reset (
      .clk         (clk_ring),
      .reset_in_n  (rst_ring_n),
      .test_mode   (1'b0),
      .reset_out_n (ring_reset_n)
  );

  // Clock gates stay open while the core is in reset, so that every gated
  // register sees clock edges during reset. A simulation that starts from
  // zeros sees no falling edge of the synchronized reset, and would leave
  // those registers at 0 in place of their reset values.
  assign gates_open = scan_mode | ~core_reset_n;

  // beat count, line state and tags
  line_control #(
      .LANES (LANES)
  ) u_line (
      .clk                (clk_core),
      .reset_n            (core_reset_n),
      .pix_valid          (pix_valid),
      .pix_line_start     (pix_line_start),
      .pix_data           (pix_data),
      .lane_enable        (active_config.lane_enable[LANES-1:0]),
      .slope              (active_config.slope[LANES-1:0]),
      .read_address       (read_address),
      .read_enable        (read_enable),
      .ahead_address      (ahead_address),
      .ahead_enable       (ahead_enable),
      .s1_active          (s1_active),
      .s1_beat            (s1_beat),
      .s1_prime           (s1_prime),
      .s2_valid           (s2_valid),
      .s2_line_start      (s2_line_start),
      .s2_pixels          (s2_pixels),
      .s2_active          (s2_active),
      .s2_beat            (s2_beat),
      .s2_left_edge       (s2_left_edge),
      .s2_prime           (s2_prime),
      .s2_report_ok       (s2_report_ok),
      .s2_lane_shift      (s2_lane_shift),
      .s2_lane_prime      (s2_lane_prime),
      .s2_lane_live       (s2_lane_live),
      .copy_allowed       (copy_allowed),
      .primed             (primed),
      .line_start_event   (line_start_event),
      .early_line_event   (early_line_event),
      .short_line_event   (short_line_event),
      .gap_event          (gap_event),
      .long_line_event    (long_line_event),
      .outside_beat_event (outside_beat_event)
  );

  // background, boxcar and residual
  column_integrator u_integrator (
      .clk             (clk_core),
      .reset_n         (core_reset_n),
      .test_mode       (gates_open),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .ahead_enable    (ahead_enable),
      .ahead_address   (ahead_address),
      .s1_active       (s1_active),
      .s1_beat         (s1_beat),
      .s1_prime        (s1_prime),
      .s2_active       (s2_active),
      .s2_beat         (s2_beat),
      .s2_prime        (s2_prime),
      .s2_pixels       (s2_pixels),
      .k_exp           (active_config.k_exp),
      .s3_residual     (s3_residual),
      .s3_abs_residual (s3_abs_residual)
  );

  // column noise and its reciprocal
  noise_estimator u_noise (
      .clk             (clk_core),
      .reset_n         (core_reset_n),
      .test_mode       (gates_open),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .s2_active       (s2_active),
      .s2_beat         (s2_beat),
      .s2_prime        (s2_prime),
      .s3_abs_residual (s3_abs_residual),
      .k_noise         (active_config.k_noise),
      .noise_floor     (active_config.noise_floor),
      .noise_init      (active_config.noise_init),
      .s4_recip_q      (s4_recip_q),
      .s4_recip_e      (s4_recip_e)
  );

  // drift lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drift_lane #(
        .LANE (lane)
    ) u_lane (
        .clk           (clk_core),
        .reset_n       (core_reset_n),
        .test_mode     (gates_open),
        .lane_enable   (active_config.lane_enable[lane]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .s2_active     (s2_active),
        .s2_beat       (s2_beat),
        .s2_left_edge  (s2_left_edge),
        .s2_shift      (s2_lane_shift[lane]),
        .s2_prime      (s2_lane_prime[lane]),
        .s2_live       (s2_lane_live[lane]),
        .s3_residual   (s3_residual),
        .s4_recip_q    (s4_recip_q),
        .s4_recip_e    (s4_recip_e),
        .k_lane        (active_config.k_lane),
        .alpha         (active_config.alpha),
        .score_floor   (active_config.score_floor),
        .s19_candidate (s19_candidate[lane])
    );
  end

  // maxima over lanes and columns
  drift_maximum #(
      .LANES (LANES)
  ) u_drift (
      .clk           (clk_core),
      .reset_n       (core_reset_n),
      .s19_candidate (s19_candidate),
      .s21_maximum   (s21_maximum),
      .s21_lane      (s21_lane)
  );

  delay_line #(
      .WIDTH  (1),
      .STAGES (20)
  ) u_report_delay (
      .clk      (clk_core),
      .reset_n  (core_reset_n),
      .data_in  (s2_report_ok),
      .data_out (s22_report_ok)
  );

  column_maximum u_column (
      .clk           (clk_core),
      .reset_n       (core_reset_n),
      .s21_maximum   (s21_maximum),
      .s21_lane      (s21_lane),
      .s22_report_ok (s22_report_ok),
      .det_hit       (det_hit),
      .det_score     (det_score),
      .det_drift     (det_drift)
  );

  // forwarded pixels, stages 3 to 23
  delay_line #(
      .WIDTH  (18),
      .STAGES (21)
  ) u_pixel_delay (
      .clk      (clk_core),
      .reset_n  (core_reset_n),
      .data_in  ({s2_valid, s2_line_start, s2_pixels}),
      .data_out ({det_valid, det_line_start, det_pixel})
  );

  // configuration ring and status
  ring_interface #(
      .LANES (LANES)
  ) u_ring (
      .clk                 (clk_ring),
      .reset_n             (ring_reset_n),
      .ring_in             (ring_in),
      .ring_shift          (ring_shift),
      .ring_capture        (ring_capture),
      .ring_update         (ring_update),
      .ring_out            (ring_out),
      .update_request      (update_request),
      .shadow              (shadow),
      .shadow_clear_status (shadow_clear_status),
      .update_acknowledge  (update_acknowledge),
      .status_request      (status_request),
      .status_hold         (status_hold),
      .status_acknowledge  (status_acknowledge),
      .core_active         (core_active)
  );

  config_control #(
      .LANES (LANES)
  ) u_config (
      .clk                 (clk_core),
      .reset_n             (core_reset_n),
      .test_mode           (gates_open),
      .update_request      (update_request),
      .shadow              (shadow),
      .shadow_clear_status (shadow_clear_status),
      .update_acknowledge  (update_acknowledge),
      .status_request      (status_request),
      .status_hold         (status_hold),
      .status_acknowledge  (status_acknowledge),
      .core_active         (core_active),
      .copy_allowed        (copy_allowed),
      .primed              (primed),
      .early_line_event    (early_line_event),
      .short_line_event    (short_line_event),
      .gap_event           (gap_event),
      .long_line_event     (long_line_event),
      .outside_beat_event  (outside_beat_event),
      .line_start_event    (line_start_event),
      .hit                 (det_hit),
      .config_copy         (),
      .active_config       (active_config)
  );

  // scan insertion rewires the chain outputs
  assign scan_out = '0;

endmodule
