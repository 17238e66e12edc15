// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_axis_re_tdata = '0;
  logic [2:0] s_axis_re_tuser = '0;
  logic s_axis_re_tvalid = 1'b0;
  logic s_axis_re_tlast = 1'b0;
  wire s_axis_re_tready;
  logic [271:0] pst_in_data = '0;
  wire [271:0] pst_out_data;
  wire [63:0] m_axis_sl_tdata;
  wire m_axis_sl_tuser;
  wire m_axis_sl_tvalid;
  wire m_axis_sl_tlast;
  logic m_axis_sl_tready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_strobe = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_strobe;
  logic [3:0] ring_node_id = 4'd3;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  sidelink_detector dut (.*);

  // Run the clocks at 1 GHz and 250 MHz, out of phase
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Outputs under check
  // Control outputs must be known in every cycle. A data output must be known whenever its
  // valid or strobe is high, since the receiver ignores it otherwise.
  localparam int OUTPUTS = 8;
  localparam int TREADY = 0;
  localparam int TVALID = 1;
  localparam int TLAST = 2;
  localparam int TUSER = 3;
  localparam int SCAN_OUT = 4;
  localparam int STROBE = 5;
  localparam int TDATA = 6;
  localparam int RING_DATA = 7;

  string output_name [OUTPUTS];
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  int qualified_count [OUTPUTS];
  int ignored_unknown [OUTPUTS];
  logic core_running = 1'b0;
  logic ring_running = 1'b0;
  int core_cycle = 0;
  int ring_cycle = 0;
  logic [271:0] pst_history [0:1];
  int pst_edges = 0;
  int pst_checked = 0;
  int pst_errors = 0;

  // Count the unknown cycles of one output
  task automatic observe(int index, logic known, logic qualified, int cycle);
    if (qualified)
      qualified_count[index]++;
    if (!known && qualified) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = cycle;
      unknown_count[index]++;
    end
    if (!known && !qualified)
      ignored_unknown[index]++;
  endtask

  // Drive the pass-through with a new word after each core edge
  always @(posedge clk) begin
    pst_history[1] <= pst_history[0];
    pst_history[0] <= pst_in_data;
    if (core_running)
      pst_edges <= pst_edges + 1;
    #0.2;
    pst_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom};
  end

  // Check the core outputs between core edges
  always @(negedge clk) begin
    if (core_running) begin
      core_cycle++;
      observe(TREADY, !$isunknown(s_axis_re_tready), 1'b1, core_cycle);
      observe(TVALID, !$isunknown(m_axis_sl_tvalid), 1'b1, core_cycle);
      observe(TLAST, !$isunknown(m_axis_sl_tlast), 1'b1, core_cycle);
      observe(TUSER, !$isunknown(m_axis_sl_tuser), 1'b1, core_cycle);
      observe(SCAN_OUT, !$isunknown(scan_out), 1'b1, core_cycle);
      observe(TDATA, !$isunknown(m_axis_sl_tdata), m_axis_sl_tvalid !== 1'b0, core_cycle);

      // Compare the pass-through once two known words have entered it
      if (pst_edges >= 3) begin
        pst_checked++;
        if (pst_out_data !== pst_history[1])
          pst_errors++;
      end
    end
  end

  // Check the ring outputs between ring edges
  always @(negedge ring_clk) begin
    if (ring_running) begin
      ring_cycle++;
      observe(STROBE, !$isunknown(ring_out_strobe), 1'b1, ring_cycle);
      observe(RING_DATA, !$isunknown(ring_out_data), ring_out_strobe !== 1'b0, ring_cycle);
    end
  end

  // Report one output
  function automatic logic report(int index);
    string qualifier;
    string valid_name;
    valid_name = "";
    qualifier = "";
    if (index == TDATA)
      valid_name = "m_axis_sl_tvalid";
    if (index == RING_DATA)
      valid_name = "ring_out_strobe";
    if (valid_name != "")
      qualifier = {" with ", valid_name, " high"};
    if (qualified_count[index] == 0) begin
      $display("PASS %s: %s never high, so never judged", output_name[index], valid_name);
    end else if (unknown_count[index] == 0) begin
      $display("PASS %s: known in all %0d cycles%s", output_name[index], qualified_count[index],
               qualifier);
    end else begin
      $display("FAIL %s: unknown in %0d of %0d cycles%s, first in cycle %0d after release",
               output_name[index], unknown_count[index], qualified_count[index], qualifier,
               first_unknown[index]);
    end
    if (ignored_unknown[index] != 0)
      $display("Four-state: %s unknown in %0d cycles while not valid", output_name[index],
               ignored_unknown[index]);
    return unknown_count[index] == 0;
  endfunction

  // Apply both resets, release them and run
  initial begin
    int failures;
    output_name[TREADY] = "s_axis_re_tready";
    output_name[TVALID] = "m_axis_sl_tvalid";
    output_name[TLAST] = "m_axis_sl_tlast";
    output_name[TUSER] = "m_axis_sl_tuser";
    output_name[SCAN_OUT] = "scan_out";
    output_name[STROBE] = "ring_out_strobe";
    output_name[TDATA] = "m_axis_sl_tdata";
    output_name[RING_DATA] = "ring_out_data";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
      qualified_count[index] = 0;
      ignored_unknown[index] = 0;
    end

    $display("Four-state: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_running = 1'b1;
    $display("Four-state: ring reset released at %0.1f ns", $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    core_running = 1'b1;
    $display("Four-state: core reset released at %0.1f ns", $realtime);

    // Offer one flushing word on the RE input
    repeat (5) @(negedge clk);
    s_axis_re_tvalid = 1'b1;
    s_axis_re_tlast = 1'b1;
    s_axis_re_tdata = 64'h0123_4567_89AB_CDEF;
    do @(posedge clk); while (s_axis_re_tready !== 1'b1);
    #0.2;
    s_axis_re_tvalid = 1'b0;
    s_axis_re_tlast = 1'b0;
    $display("Four-state: flushing word accepted at %0.1f ns", $realtime);

    // Read the ID register through the ring
    repeat (3) @(negedge ring_clk);
    ring_in_strobe = 1'b1;
    ring_in_data = {2'd1, 4'd3, 10'h000};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_strobe = 1'b0;
    $display("Four-state: ring read of the ID register sent at %0.1f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    $display("Four-state: %0d core and %0d ring cycles checked after release", core_cycle,
             ring_cycle);

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++)
      failures += !report(index);
    if (pst_checked > 0 && pst_errors == 0) begin
      $display("PASS pst_out_data: equals pst_in_data of two cycles earlier in %0d cycles",
               pst_checked);
    end else begin
      failures++;
      $display("FAIL pst_out_data: %0d of %0d cycles differ from pst_in_data of two cycles earlier",
               pst_errors, pst_checked);
    end
    $display("Four-state: %0d passed, %0d failed", OUTPUTS + 1 - failures, failures);
    $finish;
  end

endmodule
