// Core configuration and status

module core_config
  import sidelink_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  // crossings from and to the ring
  input  config_t ring_config,
  input  logic    commit_request,
  input  logic    snapshot_request,
  output logic    commit_acknowledge,
  output logic    snapshot_acknowledge,
  output status_t core_snapshot,
  output logic    core_alive,

  // configuration for the core
  output config_t core_config_out,
  output logic    config_valid,
  output logic    commit_hold,
  input  logic    ingress_idle,

  // status events
  input  logic    count_slot,
  input  logic    count_candidate,
  input  logic    count_crc_pass,
  input  logic    count_crc_fail,
  input  logic    count_dropped
);

  // Synchronize the ring's requests
  logic commit_requested;
  logic snapshot_requested;

  sync_2ff commit_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (commit_requested)
  );

  sync_2ff snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_requested)
  );

  // Apply a commit while the ingress waits with an empty store
  logic commit_apply;

  assign commit_hold = commit_requested & ~commit_acknowledge;
  assign commit_apply = commit_hold & ingress_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_config_out <= '0;
      config_valid <= 1'b0;
    end else if (commit_apply) begin
      core_config_out <= ring_config;
      config_valid <= 1'b1;
    end
  end

  // Answer the commit until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_acknowledge <= 1'b0;
    else if (commit_apply)
      commit_acknowledge <= 1'b1;
    else if (!commit_requested)
      commit_acknowledge <= 1'b0;
  end

  // Hold the ring's view of the core low for eight cycles after a reset, so the ring sees even a short one
  logic [2:0] alive_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_count <= '0;
      core_alive <= 1'b0;
    end else if (!core_alive) begin
      alive_count <= alive_count + 3'd1;
      core_alive <= (alive_count == 3'd7);
    end
  end

  // Count status events
  status_t counters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      counters.slots <= counters.slots + 16'(count_slot);
      counters.candidates <= counters.candidates + 16'(count_candidate);
      counters.crc_passes <= counters.crc_passes + 16'(count_crc_pass);
      counters.crc_failures <= counters.crc_failures + 16'(count_crc_fail);
      counters.dropped_words <= counters.dropped_words + 16'(count_dropped);
    end
  end

  // Capture the counters once the ring can see the core running
  logic snapshot_capture;

  assign snapshot_capture = snapshot_requested & ~snapshot_acknowledge & core_alive;

  // Keep the captured counters through a core reset, because the ring may still be copying them
  always_ff @(posedge clk) begin
    if (snapshot_capture)
      core_snapshot <= counters;
  end

  // Answer the snapshot until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_acknowledge <= 1'b0;
    else if (snapshot_capture)
      snapshot_acknowledge <= 1'b1;
    else if (!snapshot_requested)
      snapshot_acknowledge <= 1'b0;
  end

endmodule
