// List decoder unit testbench

`timescale 1ns/1ps

module list_decoder_tb;

  import sidelink_pkg::*;

  localparam int MAX_LINES = 32768;
  localparam int MAX_CANDIDATES = 512;
  localparam int HALF_WORDS = 73;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Vectors, one candidate after another
  logic [79:0] lines [0:MAX_LINES-1];
  logic [63:0] half_image [0:MAX_CANDIDATES-1][0:HALF_WORDS-1];
  logic expected_pass [0:MAX_CANDIDATES-1];
  logic [11:0] expected_metric [0:MAX_CANDIDATES-1];
  logic [1:0] expected_path [0:MAX_CANDIDATES-1];
  logic [191:0] expected_payload [0:MAX_CANDIDATES-1];
  int candidates = 0;

  // Ping-pong halves as the de-rate-matcher keeps them
  logic [63:0] pp_memory [0:255];
  logic [1:0] half_full = 2'b00;
  logic half_release;
  logic half_release_index;
  logic pp_read_enable;
  logic pp_read_half;
  logic [6:0] pp_read_address;
  logic [63:0] pp_read_data;

  logic candidate_start;
  logic candidate_start_last;
  logic result_valid;
  logic result_ready = 1'b0;
  descriptor_t result_descriptor;
  logic result_crc_pass;
  logic [11:0] result_metric;
  logic [139:0] result_payload;
  logic busy;

  list_decoder dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .half_full            (half_full),
    .half_release         (half_release),
    .half_release_index   (half_release_index),
    .pp_read_enable       (pp_read_enable),
    .pp_read_half         (pp_read_half),
    .pp_read_address      (pp_read_address),
    .pp_read_data         (pp_read_data),
    .candidate_start      (candidate_start),
    .candidate_start_last (candidate_start_last),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_descriptor    (result_descriptor),
    .result_crc_pass      (result_crc_pass),
    .result_metric        (result_metric),
    .result_payload       (result_payload),
    .busy                 (busy)
  );

  // Answer a read in the next cycle
  always_ff @(posedge clk) begin
    if (pp_read_enable)
      pp_read_data <= pp_memory[{pp_read_half, pp_read_address}];
  end

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int results = 0;
  int starts = 0;
  int first_read_cycle = -1;
  int previous_start_cycle = -1;
  int interval_sum = 0;
  int interval_count = 0;
  int cycles_min [0:255];
  int cycles_max [0:255];
  int cycles_sum [0:255];
  int cycles_count [0:255];
  int interval_by_size [0:255];
  int interval_count_by_size [0:255];
  logic reading = 1'b0;
  logic sustained = 1'b0;
  logic result_seen = 1'b0;
  int result_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input string what, input logic [191:0] seen, input logic [191:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL candidate %0d %s: got %h, expected %h", results, what, seen, expected);
    end
  endtask

  // Split the vector file into candidates
  task automatic load_vectors(input string path);
    int n;
    int words;
    int payload_words;
    logic [7:0] tag;
    for (int i = 0; i < MAX_LINES; i++)
      lines[i] = {8'hFF, 72'd0};
    $readmemh(path, lines);
    words = 0;
    payload_words = 0;
    n = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      tag = lines[i][79:72];
      if (tag === 8'h10) begin
        if (words == 0)
          expected_payload[n] = '0;
        half_image[n][words] = lines[i][63:0];
        words++;
      end else if (tag === 8'h11) begin
        expected_pass[n] = lines[i][0];
        expected_metric[n] = lines[i][13:2];
        expected_path[n] = lines[i][15:14];
        payload_words = 0;
        words = 0;
        n++;
      end else if (tag === 8'h12) begin
        expected_payload[n - 1][64 * payload_words +: 64] = lines[i][63:0];
        payload_words++;
      end
    end
    candidates = n;
  endtask

  // Fill the free halves in turn, with a random fill time
  initial begin : producer
    string path;
    int fill_half;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/decoder_units.hex";
    sustained = $test$plusargs("sustained");
    load_vectors(path);
    $display("loaded %0d candidates from %s", candidates, path);
    if (candidates == 0) begin
      $display("0 passed, 1 failed");
      $finish;
    end
    repeat (4) @(posedge clk);
    check("control outputs in reset", 192'((^{result_valid, busy, half_release, half_release_index, pp_read_enable,
          pp_read_half, candidate_start}) === 1'bx), 192'(0));
    rst_n = 1'b1;
    fill_half = 0;
    for (int n = 0; n < candidates; n++) begin
      while (half_full[fill_half])
        @(posedge clk);
      if (!sustained)
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 200) : 1) @(posedge clk);
      for (int w = 0; w < HALF_WORDS; w++)
        pp_memory[{fill_half[0], 7'(w)}] = half_image[n][w];
      half_full[fill_half] = 1'b1;
      fill_half = 1 - fill_half;
    end
  end

  // Free a half when the decoder releases it
  always @(posedge clk) begin
    if (half_release) begin
      if (!half_full[half_release_index]) begin
        failed++;
        $display("FAIL release of an empty half %0d", half_release_index);
      end
      half_full[half_release_index] <= 1'b0;
    end
  end

  // Time each candidate from its first read to its result being offered
  always @(posedge clk) begin
    if (pp_read_enable && !reading) begin
      reading <= 1'b1;
      first_read_cycle <= cycle;
      if (previous_start_cycle >= 0 && starts > 0) begin
        interval_sum += cycle - previous_start_cycle;
        interval_count++;
        interval_by_size[half_image[starts - 1][72][7:0]] += cycle - previous_start_cycle;
        interval_count_by_size[half_image[starts - 1][72][7:0]]++;
      end
      previous_start_cycle <= cycle;
      starts++;
    end
    if (candidate_start && candidate_start_last !== half_image[starts - 1][72][48]) begin
      failed++;
      $display("FAIL candidate %0d start flag", starts - 1);
    end
  end

  // Take results with some back-pressure and compare them
  always @(posedge clk) begin
    result_ready <= sustained || $urandom_range(0, 3) != 0;
    if (result_valid && !result_seen) begin
      result_seen <= 1'b1;
      result_cycle <= cycle;
    end
    if (result_valid && result_ready) begin
      int a;
      int spent;
      a = int'(half_image[results][72][7:0]);
      spent = (result_seen ? result_cycle : cycle) - first_read_cycle;
      reading <= 1'b0;
      result_seen <= 1'b0;
      check("crc pass", 192'(result_crc_pass), 192'(expected_pass[results]));
      check("metric", 192'(result_metric), 192'(expected_metric[results]));
      check("path", 192'(dut.reported), 192'(expected_path[results]));
      check("payload", 192'(result_payload), expected_payload[results]);
      check("descriptor", 192'(result_descriptor), 192'(half_image[results][72][48:0]));
      if (cycles_count[a] == 0 || spent < cycles_min[a])
        cycles_min[a] = spent;
      if (cycles_count[a] == 0 || spent > cycles_max[a])
        cycles_max[a] = spent;
      cycles_sum[a] += spent;
      cycles_count[a]++;
      results++;
      if (results % 25 == 0)
        $display("%0d of %0d candidates decoded, %0d checks failed", results, candidates, failed);
      if (results == candidates) begin
        for (int i = 0; i < 256; i++)
          if (cycles_count[i] > 0)
            $display("A %0d: %0d candidates, cycles per candidate %0d to %0d, mean %0d, mean interval to the next start %0d",
                     i, cycles_count[i], cycles_min[i], cycles_max[i], cycles_sum[i] / cycles_count[i],
                     interval_count_by_size[i] > 0 ? interval_by_size[i] / interval_count_by_size[i] : 0);
        if (interval_count > 0)
          $display("mean interval between candidate starts %0d cycles", interval_sum / interval_count);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  end

  // Give up on a hang
  initial begin
    for (int i = 0; i < 256; i++) begin
      cycles_count[i] = 0;
      cycles_sum[i] = 0;
      interval_by_size[i] = 0;
      interval_count_by_size[i] = 0;
    end
    #5000000;
    $display("FAIL timeout after %0d results", results);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
