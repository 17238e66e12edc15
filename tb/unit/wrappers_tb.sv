// Wrapper and macro model testbench

`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;
  int passed = 0;
  int failed = 0;

  always #0.5 clk = ~clk;

  // Check one value
  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
    end
  endtask

  // Store bank
  logic ram_ce = 1'b0;
  logic ram_we = 1'b0;
  logic [7:0] ram_addr = '0;
  logic [63:0] ram_wdata = '0;
  logic [63:0] ram_rdata;

  sram_256x64 ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Two-port register file on one clock
  logic rf_wen = 1'b0;
  logic rf_ren = 1'b0;
  logic [6:0] rf_waddr = '0;
  logic [6:0] rf_raddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '0;
  logic [63:0] rf_rdata;

  regfile_128x64 regfile (
    .wclk  (clk),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .wmask (rf_wmask),
    .rclk  (clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  logic small_wen = 1'b0;
  logic small_ren = 1'b0;
  logic [5:0] small_addr = '0;
  logic [63:0] small_wdata = '0;
  logic [63:0] small_rdata;

  regfile_64x64 small_regfile (
    .wclk  (clk),
    .wen   (small_wen),
    .waddr (small_addr),
    .wdata (small_wdata),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (small_ren),
    .raddr (small_addr),
    .rdata (small_rdata)
  );

  // Clock gate and its count of gated edges
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gate_rst_n = 1'b1;
  logic gated_clk;
  int gated_edges = 0;

  clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .rst_n       (gate_rst_n),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // Reset synchronizer and pass-through
  logic reset_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_out_n;
  logic [271:0] pst_in = '0;
  logic [271:0] pst_out;
  logic [271:0] pst_history [0:1];

  reset_sync reset_synchronizer (
    .clk       (clk),
    .rst_in_n  (reset_pin_n),
    .test_mode (test_mode),
    .rst_out_n (reset_out_n)
  );

  pst_pipeline pass_through (
    .clk      (clk),
    .in_data  (pst_in),
    .out_data (pst_out)
  );

  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  sync_2ff #(.WIDTH(4)) synchronizer (
    .clk   (clk),
    .rst_n (reset_out_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // Drive inputs just after each edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    int edges_before;

    $display("wrappers_tb: store bank");
    step();
    ram_ce = 1'b1;
    ram_we = 1'b1;
    for (int a = 0; a < 256; a++) begin
      ram_addr = a[7:0];
      ram_wdata = {a[7:0], 56'h0123_4567_89ab_cd} ^ {8{a[7:0]}};
      step();
    end
    ram_we = 1'b0;
    for (int a = 0; a < 256; a++) begin
      ram_addr = a[7:0];
      step();
      check("ram read", ram_rdata, {a[7:0], 56'h0123_4567_89ab_cd} ^ {8{a[7:0]}});
    end

    // Read the old word while writing a new one
    ram_addr = 8'd7;
    ram_we = 1'b1;
    ram_wdata = 64'hdead_beef_0000_0007;
    step();
    check("ram read during write", ram_rdata, {8'd7, 56'h0123_4567_89ab_cd} ^ {8{8'd7}});
    ram_we = 1'b0;
    step();
    check("ram plain overwrite", ram_rdata, 64'hdead_beef_0000_0007);

    // Hold the output while idle
    ram_ce = 1'b0;
    ram_addr = 8'd9;
    step();
    step();
    check("ram holds output", ram_rdata, 64'hdead_beef_0000_0007);

    $display("wrappers_tb: register files");
    rf_wen = 1'b1;
    rf_wmask = {64{1'b1}};
    rf_waddr = 7'd5;
    rf_wdata = 64'h1111_2222_3333_4444;
    step();
    rf_wmask = 64'h0000_0000_ffff_0000;
    rf_wdata = 64'haaaa_bbbb_cccc_dddd;
    step();
    rf_wen = 1'b0;
    rf_ren = 1'b1;
    rf_raddr = 7'd5;
    step();
    check("regfile masked write", rf_rdata, 64'h1111_2222_cccc_4444);

    // Collide a read and a write on one address
    rf_wen = 1'b1;
    rf_wmask = {64{1'b1}};
    rf_wdata = 64'h5555_6666_7777_8888;
    step();
    check("regfile collision returns old word", rf_rdata, 64'h1111_2222_cccc_4444);
    rf_wen = 1'b0;
    step();
    check("regfile read after collision", rf_rdata, 64'h5555_6666_7777_8888);
    rf_ren = 1'b0;
    step();
    check("regfile holds output", rf_rdata, 64'h5555_6666_7777_8888);

    small_wen = 1'b1;
    small_addr = 6'd63;
    small_wdata = 64'hfeed_face_cafe_f00d;
    step();
    small_wen = 1'b0;
    small_ren = 1'b1;
    step();
    check("small regfile read", small_rdata, 64'hfeed_face_cafe_f00d);

    $display("wrappers_tb: clock gate");
    edges_before = gated_edges;
    repeat (4) step();
    check("gate closed", 64'(gated_edges - edges_before), 64'd0);
    gate_enable = 1'b1;
    edges_before = gated_edges;
    repeat (4) step();
    check("gate open", 64'(gated_edges - edges_before), 64'd4);
    gate_enable = 1'b0;
    step();
    edges_before = gated_edges;
    gate_rst_n = 1'b0;
    repeat (4) step();
    check("gate open in reset", 64'(gated_edges - edges_before), 64'd4);
    gate_rst_n = 1'b1;
    step();
    edges_before = gated_edges;
    gate_test = 1'b1;
    repeat (4) step();
    check("gate open in scan", 64'(gated_edges - edges_before), 64'd4);
    gate_test = 1'b0;

    $display("wrappers_tb: reset synchronizer and synchronizer");
    check("reset held", 64'(reset_out_n), 64'd0);
    reset_pin_n = 1'b1;
    check("reset low before E1", 64'(reset_out_n), 64'd0);
    step();
    check("reset low after E1", 64'(reset_out_n), 64'd0);
    step();
    check("reset released after E2", 64'(reset_out_n), 64'd1);
    sync_d = 4'ha;
    step();
    check("sync after one edge", 64'(sync_q), 64'd0);
    step();
    check("sync after two edges", 64'(sync_q), 64'ha);
    #0.1;
    reset_pin_n = 1'b0;
    #0.01;
    check("reset asserts at once", 64'(reset_out_n), 64'd0);
    step();
    check("sync cleared by reset", 64'(sync_q), 64'd0);
    test_mode = 1'b1;
    #0.01;
    check("test mode follows pin low", 64'(reset_out_n), 64'd0);
    reset_pin_n = 1'b1;
    #0.01;
    check("test mode follows pin high", 64'(reset_out_n), 64'd1);
    test_mode = 1'b0;

    $display("wrappers_tb: pass-through");
    for (int n = 0; n < 20; n++) begin
      pst_in = {17{n[15:0] * 16'd40503}};
      pst_history[1] = pst_history[0];
      pst_history[0] = pst_in;
      step();
      if (n >= 1)
        check("pass-through latency", 64'(pst_out == pst_history[1]), 64'd1);
    end

    $display("wrappers_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
