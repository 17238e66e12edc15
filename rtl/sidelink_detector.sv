// Sidelink detector

module sidelink_detector
  import sidelink_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // RE input stream
  input  logic [63:0] s_axis_re_tdata,
  input  logic [2:0] s_axis_re_tuser,
  input  logic s_axis_re_tvalid,
  input  logic s_axis_re_tlast,
  output logic s_axis_re_tready,

  // PSSCH soft-bit pass-through
  input  logic [271:0] pst_in_data,
  output logic [271:0] pst_out_data,

  // result stream
  output logic [63:0] m_axis_sl_tdata,
  output logic m_axis_sl_tuser,
  output logic m_axis_sl_tvalid,
  output logic m_axis_sl_tlast,
  input  logic m_axis_sl_tready,

  // register ring
  input  logic [15:0] ring_in_data,
  input  logic ring_in_strobe,
  output logic [15:0] ring_out_data,
  output logic ring_out_strobe,
  input  logic [3:0] ring_node_id,

  // test
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  localparam int NUM_READERS = NUM_LANES + 2;
  localparam int ENERGY_READER = NUM_LANES;
  localparam int DERATE_READER = NUM_LANES + 1;

  logic core_rst_n;
  logic ring_reset_n;

  // configuration and status
  config_t ring_config;
  config_t shadow_config;
  status_t core_snapshot;
  logic commit_request;
  logic snapshot_request;
  logic commit_acknowledge;
  logic snapshot_acknowledge;
  logic core_alive;
  logic config_valid;
  logic commit_hold;
  logic ingress_idle;
  logic count_slot;
  logic count_dropped;
  logic count_candidate;
  logic count_crc_pass;
  logic count_crc_fail;

  // ingress to store and decision unit
  logic store_wr_en;
  logic [9:0] store_wr_addr;
  logic [63:0] store_wr_data;
  logic slot_end;
  logic pscch_start;
  logic psfch_start;
  logic [11:0] slot_number;
  logic store_release;

  // store readers
  logic [NUM_READERS-1:0] rd_req;
  logic [NUM_READERS-1:0][9:0] rd_addr;
  logic [NUM_READERS-1:0] rd_grant;
  logic [NUM_READERS-1:0] rd_valid;
  logic [NUM_READERS-1:0][63:0] rd_data;

  // correlator lanes
  logic [NUM_LANES-1:0] lane_clk;
  logic [NUM_LANES-1:0] lane_clock_enable;
  logic [NUM_LANES-1:0] lane_job_valid;
  logic [NUM_LANES-1:0] lane_job_ready;
  logic [5:0] lane_job_prb;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] lane_energy_valid;
  logic [NUM_LANES-1:0][31:0] lane_energy;
  logic [NUM_LANES-1:0][3:0] lane_energy_shift;
  logic [NUM_LANES-1:0] lane_energy_antenna;
  logic [NUM_LANES-1:0][5:0] lane_energy_prb;

  // candidate queue and PSFCH record
  logic cand_valid;
  logic cand_ready;
  logic [2:0] cand_subchannel;
  logic [22:0] cand_energy;
  logic [11:0] cand_slot;
  logic cand_last;
  logic psfch_valid;
  logic psfch_ready;
  logic [63:0] psfch_header;
  logic [63:0] psfch_decisions;

  // de-rate-matcher and decoder
  logic derate_clk;
  logic decoder_clk;
  logic derate_busy;
  logic decoder_busy;
  logic [1:0] half_full;
  logic half_release;
  logic half_release_index;
  logic pp_read_enable;
  logic pp_read_half;
  logic [6:0] pp_read_address;
  logic [63:0] pp_read_data;
  logic candidate_start;
  logic candidate_start_last;
  logic decoder_last_started;
  logic result_valid;
  logic result_ready;
  descriptor_t result_descriptor;
  logic result_crc_pass;
  logic [11:0] result_metric;
  logic [MAX_PAYLOAD-1:0] result_payload;

  // reset synchronizers
  reset_sync core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync ring_reset_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  // pass-through
  pst_pipeline pst (
    .clk(clk),
    .in_data(pst_in_data),
    .out_data(pst_out_data)
  );

  // register ring and configuration
  ring_node ring (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .node_id(ring_node_id),
    .ring_in_strobe(ring_in_strobe),
    .ring_in_data(ring_in_data),
    .ring_out_strobe(ring_out_strobe),
    .ring_out_data(ring_out_data),
    .ring_config(ring_config),
    .commit_request(commit_request),
    .snapshot_request(snapshot_request),
    .commit_acknowledge(commit_acknowledge),
    .snapshot_acknowledge(snapshot_acknowledge),
    .core_snapshot(core_snapshot),
    .core_alive(core_alive)
  );

  core_config configuration (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_config(ring_config),
    .commit_request(commit_request),
    .snapshot_request(snapshot_request),
    .commit_acknowledge(commit_acknowledge),
    .snapshot_acknowledge(snapshot_acknowledge),
    .core_snapshot(core_snapshot),
    .core_alive(core_alive),
    .core_config_out(shadow_config),
    .config_valid(config_valid),
    .commit_hold(commit_hold),
    .ingress_idle(ingress_idle),
    .count_slot(count_slot),
    .count_candidate(count_candidate),
    .count_crc_pass(count_crc_pass),
    .count_crc_fail(count_crc_fail),
    .count_dropped(count_dropped)
  );

  // RE input and store
  re_ingress ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_re_tdata(s_axis_re_tdata),
    .s_axis_re_tuser(s_axis_re_tuser),
    .s_axis_re_tvalid(s_axis_re_tvalid),
    .s_axis_re_tlast(s_axis_re_tlast),
    .s_axis_re_tready(s_axis_re_tready),
    .core_config(shadow_config),
    .config_valid(config_valid),
    .commit_hold(commit_hold),
    .ingress_idle(ingress_idle),
    .store_wr_en(store_wr_en),
    .store_wr_addr(store_wr_addr),
    .store_wr_data(store_wr_data),
    .slot_end(slot_end),
    .pscch_start(pscch_start),
    .psfch_start(psfch_start),
    .slot_number(slot_number),
    .store_release(store_release),
    .count_slot(count_slot),
    .count_dropped(count_dropped)
  );

  symbol_store #(
    .NUM_READERS(NUM_READERS)
  ) store (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_en(store_wr_en),
    .wr_addr(store_wr_addr),
    .wr_data(store_wr_data),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // correlator lanes, each on its own gated clock
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    clock_gate lane_gate (
      .clk(clk),
      .enable(lane_clock_enable[i]),
      .test_enable(scan_en),
      .rst_n(core_rst_n),
      .gated_clk(lane_clk[i])
    );

    correlator_lane lane (
      .clk(lane_clk[i]),
      .rst_n(core_rst_n),
      .base_phase(shadow_config.base_phase),
      .two_antennas(shadow_config.two_antennas),
      .job_valid(lane_job_valid[i]),
      .job_ready(lane_job_ready[i]),
      .job_prb(lane_job_prb),
      .rd_req(rd_req[i]),
      .rd_addr(rd_addr[i]),
      .rd_grant(rd_grant[i]),
      .rd_valid(rd_valid[i]),
      .rd_data(rd_data[i]),
      .energy_valid(lane_energy_valid[i]),
      .energy(lane_energy[i]),
      .energy_shift(lane_energy_shift[i]),
      .energy_antenna(lane_energy_antenna[i]),
      .energy_prb(lane_energy_prb[i]),
      .busy(lane_busy[i])
    );
  end

  // decisions and candidate queue
  decision_unit #(
    .NUM_LANES(NUM_LANES)
  ) decision (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_config(shadow_config),
    .pscch_start(pscch_start),
    .psfch_start(psfch_start),
    .slot_end(slot_end),
    .slot_number(slot_number),
    .store_release(store_release),
    .lane_clock_enable(lane_clock_enable),
    .lane_job_valid(lane_job_valid),
    .lane_job_ready(lane_job_ready),
    .lane_job_prb(lane_job_prb),
    .lane_busy(lane_busy),
    .lane_energy_valid(lane_energy_valid),
    .lane_energy(lane_energy),
    .lane_energy_shift(lane_energy_shift),
    .lane_energy_antenna(lane_energy_antenna),
    .lane_energy_prb(lane_energy_prb),
    .energy_rd_req(rd_req[ENERGY_READER]),
    .energy_rd_addr(rd_addr[ENERGY_READER]),
    .energy_rd_grant(rd_grant[ENERGY_READER]),
    .energy_rd_valid(rd_valid[ENERGY_READER]),
    .energy_rd_data(rd_data[ENERGY_READER]),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_subchannel(cand_subchannel),
    .cand_energy(cand_energy),
    .cand_slot(cand_slot),
    .cand_last(cand_last),
    .decoder_last_started(decoder_last_started),
    .psfch_valid(psfch_valid),
    .psfch_ready(psfch_ready),
    .psfch_header(psfch_header),
    .psfch_decisions(psfch_decisions)
  );

  // de-rate-matcher on its own gated clock
  clock_gate derate_gate (
    .clk(clk),
    .enable(derate_busy | cand_valid),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .gated_clk(derate_clk)
  );

  derate_matcher derate (
    .clk(derate_clk),
    .decoder_clk(decoder_clk),
    .rst_n(core_rst_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_subchannel(cand_subchannel),
    .cand_energy(cand_energy),
    .cand_slot(cand_slot),
    .cand_last(cand_last),
    .payload_size(shadow_config.payload_size),
    .frozen(shadow_config.frozen),
    .rd_req(rd_req[DERATE_READER]),
    .rd_addr(rd_addr[DERATE_READER]),
    .rd_grant(rd_grant[DERATE_READER]),
    .rd_valid(rd_valid[DERATE_READER]),
    .rd_data(rd_data[DERATE_READER]),
    .half_full(half_full),
    .half_release(half_release),
    .half_release_index(half_release_index),
    .pp_read_enable(pp_read_enable),
    .pp_read_half(pp_read_half),
    .pp_read_address(pp_read_address),
    .pp_read_data(pp_read_data),
    .busy(derate_busy)
  );

  // list decoder on its own gated clock
  clock_gate decoder_gate (
    .clk(clk),
    .enable(decoder_busy | (|half_full)),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .gated_clk(decoder_clk)
  );

  list_decoder decoder (
    .clk(decoder_clk),
    .rst_n(core_rst_n),
    .half_full(half_full),
    .half_release(half_release),
    .half_release_index(half_release_index),
    .pp_read_enable(pp_read_enable),
    .pp_read_half(pp_read_half),
    .pp_read_address(pp_read_address),
    .pp_read_data(pp_read_data),
    .candidate_start(candidate_start),
    .candidate_start_last(candidate_start_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_descriptor(result_descriptor),
    .result_crc_pass(result_crc_pass),
    .result_metric(result_metric),
    .result_payload(result_payload),
    .busy(decoder_busy)
  );

  assign decoder_last_started = candidate_start & candidate_start_last;

  // count candidates at the result handshake
  assign count_candidate = result_valid & result_ready;
  assign count_crc_pass = count_candidate & result_crc_pass;
  assign count_crc_fail = count_candidate & ~result_crc_pass;

  // north result stream
  result_egress egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .psfch_valid(psfch_valid),
    .psfch_ready(psfch_ready),
    .psfch_header(psfch_header),
    .psfch_decisions(psfch_decisions),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_descriptor(result_descriptor),
    .result_crc_pass(result_crc_pass),
    .result_metric(result_metric),
    .result_payload(result_payload),
    .m_axis_sl_tdata(m_axis_sl_tdata),
    .m_axis_sl_tuser(m_axis_sl_tuser),
    .m_axis_sl_tvalid(m_axis_sl_tvalid),
    .m_axis_sl_tlast(m_axis_sl_tlast),
    .m_axis_sl_tready(m_axis_sl_tready)
  );

  // Tie the scan outputs low until the chains are stitched after placement.
  assign scan_out = '0;

endmodule
