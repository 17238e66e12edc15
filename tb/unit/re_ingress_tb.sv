// RE ingress testbench

`timescale 1ns / 1ps

module re_ingress_tb;

  import sidelink_pkg::*;

  logic        clk = 1'b0;
  logic        reset_pin = 1'b0;
  logic [1:0]  reset_sync = '0;
  logic        rst_n;
  logic [63:0] s_axis_re_tdata = '0;
  logic [2:0]  s_axis_re_tuser = '0;
  logic        s_axis_re_tvalid = 1'b0;
  logic        s_axis_re_tlast = 1'b0;
  logic        s_axis_re_tready;
  config_t     core_config = '0;
  logic        config_valid = 1'b0;
  logic        commit_hold = 1'b0;
  logic        ingress_idle;
  logic        store_wr_en;
  logic [9:0]  store_wr_addr;
  logic [63:0] store_wr_data;
  logic        slot_end;
  logic        pscch_start;
  logic        psfch_start;
  logic [11:0] slot_number;
  logic        store_release = 1'b0;
  logic        count_slot;
  logic        count_dropped;

  always #0.5 clk = ~clk;

  // Release the reset through two flops, as the reset synchronizer does
  always @(posedge clk or negedge reset_pin)
    if (!reset_pin)
      reset_sync <= '0;
    else
      reset_sync <= {reset_sync[0], 1'b1};

  assign rst_n = reset_sync[1];

  re_ingress dut (.*);

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // reference of the stored words and counters
  logic [9:0]  write_address [$];
  logic [63:0] write_data [$];
  int          region_count [4];
  int          dropped_expected = 0;
  int          dropped_seen = 0;
  int          slots_seen = 0;
  int          pscch_starts = 0;
  int          psfch_starts = 0;
  int          pscch_start_cycle;
  int          psfch_start_cycle;
  int          slot_end_cycle;

  task automatic check(string what, bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (store_wr_en) begin
        if (write_address.size() == 0) begin
          failed++;
          $display("FAIL unexpected write %h (cycle %0d)", store_wr_addr, cycle);
        end else begin
          automatic logic [9:0] address = write_address.pop_front();
          automatic logic [63:0] data = write_data.pop_front();
          if (store_wr_addr !== address || store_wr_data !== data) begin
            failed++;
            $display("FAIL write %h %h, expected %h %h (cycle %0d)", store_wr_addr, store_wr_data,
                     address, data, cycle);
          end else begin
            passed++;
          end
        end
      end
      if (count_dropped)
        dropped_seen++;
      if (count_slot)
        slots_seen++;
      if (slot_end)
        slot_end_cycle = cycle;
      if (pscch_start) begin
        pscch_starts++;
        pscch_start_cycle = cycle;
      end
      if (psfch_start) begin
        psfch_starts++;
        psfch_start_cycle = cycle;
      end
    end
  end

  // Predict where an accepted word goes
  task automatic expect_word(logic [63:0] data, logic [2:0] user);
    int region;
    region = user[2] ? 2 + user[0] : user[1];
    if (user[2:1] == 2'd3 || region_count[region] == 256 || (region == 3 && !core_config.two_antennas)) begin
      dropped_expected++;
    end else begin
      write_address.push_back({2'(region), 8'(region_count[region])});
      write_data.push_back(data);
      region_count[region]++;
    end
  endtask

  // Offer one word and wait until it is taken
  task automatic send(logic [63:0] data, logic [2:0] user, logic last, bit counted = 1);
    @(negedge clk);
    s_axis_re_tdata = data;
    s_axis_re_tuser = user;
    s_axis_re_tlast = last;
    s_axis_re_tvalid = 1'b1;
    @(posedge clk);
    while (!s_axis_re_tready)
      @(posedge clk);
    if (counted)
      expect_word(data, user);
    @(negedge clk);
    s_axis_re_tvalid = 1'b0;
    s_axis_re_tlast = 1'b0;
  endtask

  task automatic release_store();
    @(negedge clk);
    store_release = 1'b1;
    @(negedge clk);
    store_release = 1'b0;
    for (int r = 0; r < 4; r++)
      region_count[r] = 0;
  endtask

  task automatic commit(int prbs, bit two, int subchannels);
    @(negedge clk);
    commit_hold = 1'b1;
    while (!ingress_idle)
      @(negedge clk);
    #0.1;
    check("ready low while a commit is applied", !s_axis_re_tready);
    @(negedge clk);
    core_config.num_prbs = 6'(prbs);
    core_config.two_antennas = two;
    core_config.num_subchannels = 3'(subchannels);
    config_valid = 1'b1;
    commit_hold = 1'b0;
    @(negedge clk);
  endtask

  task automatic settle();
    repeat (4) @(negedge clk);
  endtask

  initial begin
    logic [63:0] word;
    int ready_edge;

    // Raise ready right after the second edge of the released reset
    $display("reset release and flush");
    repeat (3) @(negedge clk);
    check("ready low in reset", !s_axis_re_tready);
    reset_pin = 1'b1;
    @(posedge clk);
    #0.1;
    check("ready low after the first edge", !s_axis_re_tready);
    @(posedge clk);
    #0.1;
    check("ready high after the second edge", s_axis_re_tready);
    send(64'h1111, 3'b000, 1'b0, 0);
    send(64'h2222, 3'b100, 1'b0, 0);
    send(64'h3333, 3'b010, 1'b1, 0);
    settle();
    check("flushed words not stored or counted", write_address.size() == 0 && dropped_seen == 0 && slots_seen == 0);
    check("ready low without a configuration", !s_axis_re_tready);

    // Store a slot with interleaved regions and drops
    $display("slot with every region, interleaved");
    commit(2, 1'b1, 1);
    check("ready high once configured", s_axis_re_tready);
    for (int w = 0; w < 45; w++) begin
      send({32'(w), 32'h0a0a}, 3'b000, 1'b0);
      send({32'(w), 32'h0b0b}, 3'b011, 1'b0);
      if (w < 12) begin
        send({32'(w), 32'h0c0c}, 3'b100, 1'b0);
        send({32'(w), 32'h0d0d}, 3'b101, 1'b0);
      end
      if (w == 3)
        send({32'(w), 32'h0e0e}, 3'b110, 1'b0);
      if (w == 11) begin
        settle();
        check("PSFCH starts once both antennas are complete", psfch_starts == 1);
        check("PSCCH waits for its regions", pscch_starts == 0);
      end
    end
    settle();
    check("PSCCH starts once both symbols are complete", pscch_starts == 1);
    check("no slot end before tlast", slots_seen == 0);
    send(64'hffff, 3'b111, 1'b1);
    settle();
    check("slot counted", slots_seen == 1 && slot_end_cycle > 0);
    check("each start once a slot", pscch_starts == 1 && psfch_starts == 1);
    check("dropped words counted", dropped_seen == dropped_expected && dropped_expected == 2);
    check("ready low until release", !s_axis_re_tready);
    check("slot number 0", slot_number == 12'd0);
    repeat (20) @(negedge clk);
    check("ready still low", !s_axis_re_tready);
    release_store();
    check("ready high after release", s_axis_re_tready);
    check("slot number 1", slot_number == 12'd1);

    // Starts at tlast for short regions, and overflow past 256 words
    $display("short PSFCH, long PSCCH, one antenna");
    commit(4, 1'b0, 2);
    for (int w = 0; w < 260; w++)
      send(64'(w), 3'b000, 1'b0);
    send(64'h5, 3'b101, 1'b0);
    for (int w = 0; w < 90; w++)
      send(64'(w + 1000), 3'b010, 1'b0);
    settle();
    check("PSCCH starts", pscch_starts == 2);
    for (int w = 0; w < 10; w++)
      send(64'(w + 2000), 3'b100, 1'b0);
    settle();
    check("short PSFCH waits", psfch_starts == 1);
    send(64'h77, 3'b100, 1'b1);
    settle();
    check("short PSFCH starts at tlast", psfch_starts == 2 && psfch_start_cycle > slot_end_cycle);
    check("overflow and second antenna dropped", dropped_seen == dropped_expected && dropped_expected == 7);
    release_store();

    // A commit that waits holds ready low only between slots
    $display("commit hold");
    @(negedge clk);
    commit_hold = 1'b1;
    #0.1;
    check("ready low while a commit waits in idle", !s_axis_re_tready);
    @(negedge clk);
    commit_hold = 1'b0;
    send(64'h1, 3'b000, 1'b0);
    @(negedge clk);
    commit_hold = 1'b1;
    #0.1;
    check("ready stays high inside a slot", s_axis_re_tready);
    send(64'h2, 3'b000, 1'b1);
    @(negedge clk);
    commit_hold = 1'b0;
    release_store();

    // Reset in the middle of a slot, then a word in the first cycle the ingress takes one
    $display("reset in mid-slot");
    send(64'h10, 3'b000, 1'b0);
    send(64'h11, 3'b000, 1'b0);
    settle();
    @(posedge clk);
    #0.05;
    reset_pin = 1'b0;
    #0.01;
    check("ready low as soon as reset falls", !s_axis_re_tready);
    config_valid = 1'b0;
    core_config = '0;
    write_address.delete();
    write_data.delete();
    for (int r = 0; r < 4; r++)
      region_count[r] = 0;
    dropped_expected = dropped_seen;
    slots_seen = 0;
    repeat (3) @(negedge clk);
    reset_pin = 1'b1;
    s_axis_re_tvalid = 1'b1;
    s_axis_re_tdata = 64'h99;
    s_axis_re_tuser = 3'b110;
    ready_edge = 0;
    for (int e = 1; e <= 3; e++) begin
      @(posedge clk);
      if (s_axis_re_tready && ready_edge == 0)
        ready_edge = e;
    end
    check("word taken at the third edge after reset", ready_edge == 3);
    @(negedge clk);
    s_axis_re_tvalid = 1'b0;
    send(64'h12, 3'b000, 1'b0, 0);
    send(64'h13, 3'b000, 1'b1, 0);
    settle();
    check("flush stores and counts nothing", write_address.size() == 0 && dropped_seen == dropped_expected
          && slots_seen == 0);
    check("slot number restarts", slot_number == 12'd0);
    commit(1, 1'b0, 0);
    send(64'h14, 3'b100, 1'b0);
    send(64'h15, 3'b100, 1'b1);
    settle();
    check("slot after the flush", slots_seen == 1 && write_address.size() == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
