module nushagak_sld_l4 (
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

  nushagak_sld #(
      .LANES (`NUSHAGAK_LANES)
  ) u_core (
      .*
  );

endmodule
