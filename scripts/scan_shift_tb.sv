// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 128;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // Hold every functional input still
  sidelink_detector dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .s_axis_re_tdata(64'd0),
    .s_axis_re_tuser(3'd0),
    .s_axis_re_tvalid(1'b0),
    .s_axis_re_tlast(1'b0),
    .s_axis_re_tready(),
    .pst_in_data(272'd0),
    .pst_out_data(),
    .m_axis_sl_tdata(),
    .m_axis_sl_tuser(),
    .m_axis_sl_tvalid(),
    .m_axis_sl_tlast(),
    .m_axis_sl_tready(1'b0),
    .ring_in_data(16'd0),
    .ring_in_strobe(1'b0),
    .ring_out_data(),
    .ring_out_strobe(),
    .ring_node_id(4'd0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  int expected_length [CHAINS];
  logic expected_inverted [CHAINS];
  logic [MAX_CYCLES-1:0] shifted_in [CHAINS];
  logic [MAX_CYCLES-1:0] shifted_out [CHAINS];

  // Find how many shifts a chain delays its input, and whether it inverts it
  // The first lag at which every later output equals the input is the chain's length.
  task automatic measure(int chain, int cycles, output int lag, output logic inverted);
    lag = -1;
    inverted = 1'b0;
    for (int candidate = 0; candidate + MARGIN <= cycles && lag < 0; candidate++) begin
      logic polarity;
      logic matched;
      polarity = shifted_out[chain][candidate] ^ shifted_in[chain][0];
      matched = !$isunknown(polarity);
      for (int cycle = candidate; cycle < cycles && matched; cycle++)
        matched = shifted_out[chain][cycle] === (shifted_in[chain][cycle - candidate] ^ polarity);
      if (matched) begin
        lag = candidate;
        inverted = polarity;
      end
    end
  endtask

  // Name a polarity
  function automatic string polarity_name(logic inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  initial begin
    string table_name;
    int table_file;
    int cycles;
    int failures;
    logic [31:0] pattern;

    // Read the chain lengths and inversions found in the database
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("Scan shift: no +chains= table");
      $finish;
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $display("Scan shift: cannot open %s", table_name);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int length;
      int inverted;
      if ($fscanf(table_file, "%d %d %d", index, length, inverted) != 3 || index != chain) begin
        $display("Scan shift: cannot read chain %0d from %s", chain, table_name);
        $finish;
      end
      expected_length[chain] = length;
      expected_inverted[chain] = inverted[0];
      if (length + MARGIN > cycles)
        cycles = length + MARGIN;
    end
    $fclose(table_file);
    if (cycles > MAX_CYCLES) begin
      $display("Scan shift: %0d shifts needed, at most %0d recorded", cycles, MAX_CYCLES);
      $finish;
    end

    // Shift pseudo-random words and then zeros into the chains at 100 MHz on both clocks
    // The random head marks the pattern. The zeros behind it keep the logic quiet, which
    // makes the simulation several times faster. Each cycle drives scan_in after the falling
    // edge and samples scan_out before the rising edge, so an input reaches the output sampled
    // exactly a chain length later.
    $display("Scan shift: %0d shifts with scan_en and test_mode high", cycles);
    pattern = 32'h5EED_1234;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern ^= pattern << 13;
      pattern ^= pattern >> 17;
      pattern ^= pattern << 5;
      scan_in = cycle < MARGIN ? pattern[15:0] : 16'd0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = scan_in[chain];
        shifted_out[chain][cycle] = scan_out[chain];
      end
      #1;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      if ((cycle + 1) % 200 == 0)
        $display("Scan shift: %0d of %0d shifts", cycle + 1, cycles);
    end

    // Compare each chain with the database
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      logic inverted;
      measure(chain, cycles, lag, inverted);
      if (lag == expected_length[chain] && inverted == expected_inverted[chain]) begin
        $display("PASS chain %0d: %0d flops, out after %0d shifts, %s", chain,
                 expected_length[chain], lag, polarity_name(inverted));
      end else begin
        failures++;
        if (lag < 0)
          $display("FAIL chain %0d: %0d flops, the pattern never comes out", chain,
                   expected_length[chain]);
        else
          $display("FAIL chain %0d: %0d flops, %s expected, out after %0d shifts, %s", chain,
                   expected_length[chain], polarity_name(expected_inverted[chain]), lag,
                   polarity_name(inverted));
      end
    end
    $display("Scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
