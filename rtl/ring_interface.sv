module ring_interface #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  ring_in,
    input  logic                  ring_shift,
    input  logic                  ring_capture,
    input  logic                  ring_update,
    output logic                  ring_out,
    output logic                  update_request,
    output nushagak_pkg::config_t shadow,
    output logic                  shadow_clear_status,
    input  logic                  update_acknowledge,
    input  logic                  status_request,
    input  logic [47:2]           status_hold,
    output logic                  status_acknowledge,
    input  logic                  core_active
);

  import nushagak_pkg::*;

  logic [RING_BITS-1:0]   ring;
  logic [STATUS_BITS-1:0] status_word;
  logic [47:2]            status_copy;
  logic                   status_current;
  logic [1:0]             request_settle;
  logic                   status_armed;
  logic                   update_acknowledge_seen;
  logic                   status_request_seen;
  logic                   core_active_seen;
  logic                   busy;
  logic                   update_accept;
  logic                   status_take;
  logic [2:0]             absent_lanes;

  // crossings from the core
  synchronizer u_update_acknowledge_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .data_in  (update_acknowledge),
      .data_out (update_acknowledge_seen)
  );

  synchronizer u_status_request_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .data_in  (status_request),
      .data_out (status_request_seen)
  );

  synchronizer u_core_active_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .data_in  (core_active),
      .data_out (core_active_seen)
  );

  // ring register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring <= '0;
    end else if (ring_capture) begin
      ring <= RING_BITS'({absent_lanes, status_word});
    end else if (ring_shift) begin
      ring <= {ring_in, ring[RING_BITS-1:1]};
    end
  end

  assign ring_out = ring[0];

  // update handshake
  assign busy = update_request | update_acknowledge_seen;

  // The shadow has no reset, so the update is also held off by the ring
  // reset itself. The core may still be copying the shadow just after the
  // reset has withdrawn the request.
  assign update_accept = ring_update & ~busy & reset_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_request <= 1'b0;
    end else if (update_accept) begin
      update_request <= 1'b1;
    end else if (update_acknowledge_seen) begin
      update_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_accept) begin
      shadow <= ring_to_config(ring);
      shadow_clear_status <= ring[CLEAR_STATUS_BIT];
    end
  end

  // status handshake
  // A request already raised when the ring leaves reset may hold a snapshot
  // from before an update that the core applied during the reset, so that
  // round is acknowledged without a copy. The request is judged only once
  // the synchronizer holds a sample taken after the reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_settle <= '0;
      status_armed <= 1'b0;
    end else begin
      request_settle <= {request_settle[0], 1'b1};
      if (request_settle[1] & ~status_request_seen) begin
        status_armed <= 1'b1;
      end
    end
  end

  assign status_take = status_request_seen & ~status_acknowledge & status_armed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_acknowledge <= 1'b0;
      status_copy <= '0;
    end else begin
      status_acknowledge <= status_request_seen;
      if (status_take) begin
        status_copy <= status_hold;
      end
    end
  end

  // Core-active stays low after either reset until a status copy has
  // arrived, so that a set bit always comes with status taken after the
  // core left reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_current <= 1'b0;
    end else if (status_take) begin
      status_current <= 1'b1;
    end else if (!core_active_seen) begin
      status_current <= 1'b0;
    end
  end

  // status word; a build with all eight lanes reads 0 above bit 47
  assign absent_lanes = 3'(MAX_LANES - LANES);
  assign status_word = {status_copy, core_active_seen & status_current, busy};

endmodule
