// De-rate-matcher unit testbench

module derate_matcher_tb;
  import sidelink_pkg::*;

  localparam int MAX_LINES = 20000;
  localparam int MAX_CANDIDATES = 64;
  localparam int HALF_WORDS = 73;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [2:0] cand_subchannel = '0;
  logic [22:0] cand_energy = '0;
  logic [11:0] cand_slot = '0;
  logic cand_last = 1'b0;
  logic [7:0] payload_size = '0;
  logic [POLAR_N-1:0] frozen = '0;

  logic rd_req;
  logic [9:0] rd_addr;
  logic rd_grant;
  logic rd_valid;
  logic [63:0] rd_data;

  logic [1:0] half_full;
  logic half_release = 1'b0;
  logic half_release_index = 1'b0;
  logic pp_read_enable = 1'b0;
  logic pp_read_half = 1'b0;
  logic [6:0] pp_read_address = '0;
  logic [63:0] pp_read_data;
  logic busy;

  // vectors
  logic [79:0] lines [MAX_LINES];
  int candidate_count;
  logic [7:0] sizes [MAX_CANDIDATES];
  logic [63:0] store_words [MAX_CANDIDATES][90];
  logic [63:0] expected [MAX_CANDIDATES][HALF_WORDS];
  logic [2:0] subchannels [MAX_CANDIDATES];
  logic [22:0] energies [MAX_CANDIDATES];
  logic [11:0] slots [MAX_CANDIDATES];
  logic lasts [MAX_CANDIDATES];

  // store model
  logic [63:0] store [1024];
  logic [1:0] grant_pipe;
  logic [9:0] addr_pipe [2];
  int grant_percent = 100;
  logic grant_random = 1'b1;

  int passed = 0;
  int failed = 0;
  int worst_cycles = 0;
  int decoder_wait = 0;
  logic sparse_queue = 1'b0;
  int queue_index = 0;
  int decode_index = 0;
  int round_first = 0;
  int round_count = 0;

  // Model the clock gate of the top, so that a pulse the unit must see while
  // idle is only caught when the unit asks for its clock in time.
  logic gate_open;
  logic derate_clk;

  always_latch begin
    if (!clk) begin
      gate_open = busy || cand_valid || !rst_n;
    end
  end

  assign derate_clk = clk && gate_open;

  derate_matcher dut (
    .clk(derate_clk),
    .decoder_clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_subchannel(cand_subchannel),
    .cand_energy(cand_energy),
    .cand_slot(cand_slot),
    .cand_last(cand_last),
    .payload_size(payload_size),
    .frozen(frozen),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .half_full(half_full),
    .half_release(half_release),
    .half_release_index(half_release_index),
    .pp_read_enable(pp_read_enable),
    .pp_read_half(pp_read_half),
    .pp_read_address(pp_read_address),
    .pp_read_data(pp_read_data),
    .busy(busy)
  );

  always #1 clk = !clk;

  // grant the reader at random and return data two cycles later
  assign rd_grant = rd_req && grant_random;

  always @(negedge clk) begin
    grant_random <= $urandom_range(99) < grant_percent;
  end

  always @(posedge clk) begin
    grant_pipe <= {grant_pipe[0], rd_req && rd_grant};
    addr_pipe[0] <= rd_addr;
    addr_pipe[1] <= addr_pipe[0];
  end

  assign rd_valid = grant_pipe[1];
  assign rd_data = rd_valid ? store[addr_pipe[1]] : 64'hx;

  // read the vector file
  task automatic load_vectors(input string path);
    int index;
    int word;
    logic [7:0] tag;
    for (int i = 0; i < MAX_LINES; i++) begin
      lines[i] = {8'hFF, 72'd0};
    end
    $readmemh(path, lines);
    candidate_count = -1;
    index = 0;
    word = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      tag = lines[i][79:72];
      if (tag == 8'hFF) begin
        break;
      end
      case (tag)
        8'h30: begin
          candidate_count++;
          sizes[candidate_count] = lines[i][7:0];
          index = 0;
          word = 0;
        end
        8'h31: begin
          store_words[candidate_count][index] = lines[i][63:0];
          index++;
        end
        8'h10: begin
          expected[candidate_count][word] = lines[i][63:0];
          word++;
        end
        default: begin
          $display("unknown tag %h at line %0d", tag, i);
          failed++;
        end
      endcase
    end
    candidate_count++;
  endtask

  // present one candidate, placing its words in its subchannel's store rows
  task automatic offer(input int c);
    for (int k = 0; k < 45; k++) begin
      store[{2'd0, 8'(45 * subchannels[c] + k)}] = store_words[c][k];
      store[{2'd1, 8'(45 * subchannels[c] + k)}] = store_words[c][45 + k];
    end
    for (int q = 0; q < 8; q++) begin
      frozen[64 * q +: 64] = expected[c][64 + q];
    end
    payload_size = sizes[c];
    cand_subchannel = subchannels[c];
    cand_energy = energies[c];
    cand_slot = slots[c];
    cand_last = lasts[c];
    cand_valid = 1'b1;
  endtask

  // feed the queue, one candidate after another
  initial begin : queue
    logic taken;
    taken = 1'b0;
    forever begin
      @(negedge clk);
      if (taken) begin
        cand_valid = 1'b0;
        queue_index++;
      end
      if (rst_n && !cand_valid && queue_index < round_first + round_count
          && (!sparse_queue || decode_index == queue_index)) begin
        offer(queue_index);
      end
      taken = cand_valid && cand_ready;
    end
  end

  // read back each full half as the decoder would, then release it
  task automatic decode_one(input int c, input logic h);
    logic [63:0] word;
    int errors;
    errors = 0;
    for (int w = 0; w < HALF_WORDS; w++) begin
      @(negedge clk);
      pp_read_enable = 1'b1;
      pp_read_half = h;
      pp_read_address = 7'(w);
      @(negedge clk);
      pp_read_enable = 1'b0;
      word = pp_read_data;
      if (word !== expected[c][w]) begin
        if (errors < 4) begin
          $display("  candidate %0d half %0d word %0d: got %h, expected %h", c, h, w, word, expected[c][w]);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    repeat (decoder_wait) @(negedge clk);
    half_release = 1'b1;
    half_release_index = h;
    @(negedge clk);
    half_release = 1'b0;
  endtask

  logic decode_half = 1'b0;

  initial begin : decoder
    forever begin
      @(negedge clk);
      if (rst_n && half_full[decode_half] && decode_index < round_first + round_count) begin
        decode_one(decode_index, decode_half);
        decode_index++;
        decode_half = !decode_half;
      end
    end
  end

  // count the busy cycles of each candidate, release pulses aside
  int active_cycles = 0;
  always @(negedge clk) begin
    if (!rst_n) begin
      active_cycles <= 0;
    end else if (cand_valid && cand_ready) begin
      if (active_cycles + 1 > worst_cycles) begin
        worst_cycles <= active_cycles + 1;
      end
      active_cycles <= 0;
    end else if (busy && !half_release) begin
      active_cycles <= active_cycles + 1;
    end
  end

  task automatic run_round(input string name, input int first, input int count, input int percent, input int wait_cycles);
    $display("round %s: candidates %0d to %0d, grant %0d%%, decoder release delay %0d", name, first, first + count - 1,
             percent, wait_cycles);
    grant_percent = percent;
    decoder_wait = wait_cycles;
    worst_cycles = 0;
    round_first = first;
    round_count = count;
    queue_index = first;
    decode_index = first;
    while (decode_index < first + count) begin
      @(negedge clk);
    end
    $display("  worst de-rate-matching time %0d cycles", worst_cycles);

    // check that an uncontended candidate takes far less than a decoder candidate
    if (percent == 100) begin
      if (worst_cycles > 0 && worst_cycles < 300) begin
        passed++;
      end else begin
        $display("  fill time outside 1 to 299 cycles");
        failed++;
      end
    end
    $display("  passed %0d, failed %0d so far", passed, failed);
  endtask

  initial begin
    string path;
    int half;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/derate_units.hex";
    end
    $display("reading %s", path);
    load_vectors(path);
    if (candidate_count < 1) begin
      $display("no candidates in %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("%0d candidates", candidate_count);

    // fold varied descriptor fields into the expected word 72
    for (int c = 0; c < candidate_count; c++) begin
      subchannels[c] = 3'(c % 5);
      energies[c] = 23'($urandom);
      slots[c] = 12'($urandom);
      lasts[c] = c % 3 == 2;
      expected[c][72] = expected[c][72] | 64'({lasts[c], energies[c], slots[c], 2'b00, subchannels[c], 8'd0});
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    half = candidate_count / 3;
    run_round("fast decoder", 0, half, 100, 0);

    // reset in the middle of a candidate, then start again from half 0
    $display("round core reset in mid-candidate");
    round_first = 0;
    round_count = 1;
    queue_index = 0;
    decode_index = 1;
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    round_count = 0;
    cand_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    decode_half = 1'b0;
    @(negedge clk);
    if (half_full == 2'b00 && !busy) begin
      passed++;
    end else begin
      $display("  unit not idle after reset: half_full %b, busy %b", half_full, busy);
      failed++;
    end
    run_round("after reset", 0, half, 100, 0);
    run_round("store contention", half, half, 40, 5);
    run_round("slow decoder", 2 * half, (candidate_count - 2 * half) / 2, 100, 400);

    // offer each candidate only after the previous one is released, so that
    // every release reaches an idle unit with its clock gated
    sparse_queue = 1'b1;
    run_round("idle unit", 2 * half + (candidate_count - 2 * half) / 2, candidate_count - 2 * half
              - (candidate_count - 2 * half) / 2, 100, 20);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
