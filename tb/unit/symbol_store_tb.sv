// Symbol store testbench

`timescale 1ns / 1ps

module symbol_store_tb;

  localparam int NUM_READERS = 6;
  localparam int CYCLES = 20000;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         wr_en = 1'b0;
  logic [9:0]                   wr_addr = '0;
  logic [63:0]                  wr_data = '0;
  logic [NUM_READERS-1:0]       rd_req = '0;
  logic [NUM_READERS-1:0][9:0]  rd_addr = '0;
  logic [NUM_READERS-1:0]       rd_grant;
  logic [NUM_READERS-1:0]       rd_valid;
  logic [NUM_READERS-1:0][63:0] rd_data;

  always #0.5 clk = ~clk;

  symbol_store #(.NUM_READERS(NUM_READERS)) dut (.*);

  logic [63:0] memory [1024];
  // pending reads of every reader, kept in small circular lists
  logic [63:0] expected [NUM_READERS][8];
  int          due [NUM_READERS][8];
  int          head [NUM_READERS];
  int          tail [NUM_READERS];
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  int          grants = 0;
  int          waits [NUM_READERS];
  logic [NUM_READERS-1:0] was_granted = '0;

  // Check the arbitration in every cycle against the fixed priority
  always @(negedge clk) begin
    if (rst_n) begin
      logic [3:0] taken;
      logic       ok;
      taken = '0;
      ok = 1'b1;
      if (wr_en)
        taken[wr_addr[1:0]] = 1'b1;
      for (int i = 0; i < NUM_READERS; i++) begin
        logic want;
        want = rd_req[i] && !taken[rd_addr[i][1:0]];
        if (rd_grant[i] !== want)
          ok = 1'b0;
        if (want)
          taken[rd_addr[i][1:0]] = 1'b1;
        if (rd_req[i] && !want)
          waits[i]++;
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL grants %b for requests %b (cycle %0d)", rd_grant, rd_req, cycle);
      end
    end
  end

  // Predict each granted read from the words written before it, and check it two cycles later
  logic [63:0] word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int i = 0; i < NUM_READERS; i++) begin
        if (rd_valid[i]) begin
          if (head[i] == tail[i] || due[i][head[i] % 8] != cycle) begin
            failed++;
            $display("FAIL reader %0d data at cycle %0d, not two cycles after a grant", i, cycle);
          end else begin
            word = expected[i][head[i] % 8];
            head[i]++;
            if (rd_data[i] === word) begin
              passed++;
            end else begin
              failed++;
              $display("FAIL reader %0d read %h, expected %h", i, rd_data[i], word);
            end
          end
        end
        was_granted[i] <= rd_grant[i];
        if (rd_grant[i]) begin
          expected[i][tail[i] % 8] = memory[rd_addr[i]];
          due[i][tail[i] % 8] = cycle + 2;
          tail[i]++;
          grants++;
        end
      end
      if (wr_en)
        memory[wr_addr] = wr_data;
    end
  end

  // Drive random writes and hold every request until it is granted
  initial begin
    // Fill the store through the write port before the random traffic
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = 10'(i);
      wr_data = {$urandom, $urandom};
    end
    @(negedge clk);
    wr_en = 1'b0;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      wr_en = ($urandom_range(2) == 0);
      wr_addr = 10'($urandom);
      wr_data = {$urandom, $urandom};
      for (int i = 0; i < NUM_READERS; i++) begin
        if (!rd_req[i] || was_granted[i]) begin
          rd_req[i] = ($urandom_range(3) != 0);
          rd_addr[i] = 10'($urandom);
        end
      end
      if (c % 5000 == 4999)
        $display("  %0d cycles, %0d grants, %0d passed, %0d failed", c + 1, grants, passed, failed);
    end
    @(negedge clk);
    rd_req = '0;
    wr_en = 1'b0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < NUM_READERS; i++) begin
      $display("  reader %0d waited %0d cycles", i, waits[i]);
      if (head[i] != tail[i]) begin
        failed++;
        $display("FAIL reader %0d: %0d reads never returned", i, tail[i] - head[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
