// Correlator lane testbench

`timescale 1ns / 1ps

module correlator_lane_tb;

  localparam int MAX_LINES = 8192;
  localparam int MAX_ENTRIES = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        gated_clk;
  logic        gate_latch;
  logic [23:0] base_phase = '0;
  logic        two_antennas = 1'b0;
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [5:0]  job_prb = '0;
  logic        rd_req;
  logic [9:0]  rd_addr;
  logic        rd_grant;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        energy_valid;
  logic [31:0] energy;
  logic [3:0]  energy_shift;
  logic        energy_antenna;
  logic [5:0]  energy_prb;
  logic        busy;

  logic [79:0] lines [MAX_LINES];
  logic [23:0] entry_codes [MAX_ENTRIES];
  logic [63:0] entry_words [MAX_ENTRIES][6];
  logic [31:0] entry_energies [MAX_ENTRIES][12];
  int          entry_count;

  logic [63:0] memory [1024];
  logic [1:0]  grant_pipe;
  logic [9:0]  address_pipe [2];
  int          grant_percent = 100;

  // expected energies of the jobs in flight, by PRB and antenna
  int          expected_entry [64][2];
  int          received [64][2];
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  int          first_energy_cycle = -1;
  int          last_energy_cycle = -1;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Gate the lane clock the way the integrated clock gate does
  always @(clk or job_valid or busy or rst_n)
    if (!clk)
      gate_latch <= job_valid | busy | ~rst_n;

  assign gated_clk = clk & gate_latch;

  correlator_lane dut (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .base_phase     (base_phase),
    .two_antennas   (two_antennas),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_prb        (job_prb),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .energy_valid   (energy_valid),
    .energy         (energy),
    .energy_shift   (energy_shift),
    .energy_antenna (energy_antenna),
    .energy_prb     (energy_prb),
    .busy           (busy)
  );

  // Answer reads two cycles after the grant, and refuse some grants
  logic grant_draw;

  always @(posedge clk)
    grant_draw <= ($urandom_range(99) < grant_percent);

  assign rd_grant = rd_req & grant_draw;

  always @(posedge clk) begin
    grant_pipe <= {grant_pipe[0], rd_grant};
    address_pipe[0] <= rd_addr;
    address_pipe[1] <= address_pipe[0];
  end

  assign rd_valid = grant_pipe[1];
  assign rd_data = rd_valid ? memory[address_pipe[1]] : 64'hx;

  // Check every energy against the vector of its PRB and antenna
  always @(posedge gated_clk) begin
    if (rst_n && energy_valid) begin
      automatic int index = expected_entry[energy_prb][energy_antenna];
      automatic logic [31:0] expected = entry_energies[index][energy_shift];
      if (energy === expected) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL entry %0d prb %0d antenna %0d shift %0d: energy %0d, expected %0d",
                 index, energy_prb, energy_antenna, energy_shift, energy, expected);
      end
      received[energy_prb][energy_antenna]++;
      if (first_energy_cycle < 0)
        first_energy_cycle = cycle;
      last_energy_cycle = cycle;
    end
  end

  task automatic load_vectors();
    int entry;
    int word;
    int shift;
    $readmemh("tests/cases/correlator_units.hex", lines);
    entry = -1;
    entry_count = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (lines[i] === 80'hx)
        break;
      case (lines[i][79:72])
        8'h20: begin
          entry++;
          entry_codes[entry] = lines[i][23:0];
          word = 0;
          shift = 0;
        end
        8'h21: begin
          entry_words[entry][word] = lines[i][63:0];
          word++;
        end
        8'h22: begin
          entry_energies[entry][shift] = lines[i][31:0];
          shift++;
        end
        default: ;
      endcase
    end
    entry_count = entry + 1;
    $display("loaded %0d PRB-antennas", entry_count);
  endtask

  task automatic place(int entry, int prb, int antenna);
    for (int w = 0; w < 6; w++)
      memory[{1'b1, antenna[0], 8'(6 * prb + w)}] = entry_words[entry][w];
    expected_entry[prb][antenna] = entry;
    received[prb][antenna] = 0;
  endtask

  task automatic issue(int prb);
    @(negedge clk);
    job_prb = 6'(prb);
    job_valid = 1'b1;
    do @(posedge clk); while (!job_ready);
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  task automatic drain();
    @(negedge clk);
    while (busy) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  task automatic check_received(int prb, int antenna);
    if (received[prb][antenna] != 12) begin
      failed++;
      $display("FAIL prb %0d antenna %0d: %0d energies", prb, antenna, received[prb][antenna]);
    end
  endtask

  int first;
  int pending;
  int count;
  logic [31:0] held_energy;

  initial begin
    load_vectors();
    for (int i = 0; i < 1024; i++)
      memory[i] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // One antenna, one PRB at a time, with refused grants
    $display("single PRB-antennas, 70%% grants");
    grant_percent = 70;
    two_antennas = 1'b0;
    for (int e = 0; e < entry_count; e++) begin
      base_phase = entry_codes[e];
      place(e, e % 40, 0);
      issue(e % 40);
      drain();
      check_received(e % 40, 0);
      if (e % 50 == 49)
        $display("  %0d entries, %0d passed, %0d failed", e + 1, passed, failed);
    end

    // Check that the outputs hold while the clock is stopped
    held_energy = energy;
    repeat (20) @(negedge clk);
    if (energy !== held_energy || energy_valid !== 1'b0 || busy !== 1'b0 || rd_req !== 1'b0) begin
      failed++;
      $display("FAIL outputs moved while the lane clock was stopped");
    end else begin
      passed++;
    end

    // Two antennas back to back on the entries that share one base sequence
    $display("two antennas, back to back, all grants");
    grant_percent = 100;
    two_antennas = 1'b1;
    first = 0;
    for (int e = 0; e < entry_count; e++) begin
      count = 0;
      for (int f = 0; f < entry_count; f++)
        if (entry_codes[f] == entry_codes[e])
          count++;
      if (count > 1 && first == 0)
        first = e;
    end
    base_phase = entry_codes[first];
    count = 0;
    pending = -1;
    for (int e = 0; e < entry_count && count < 40; e++) begin
      if (entry_codes[e] == base_phase) begin
        if (pending < 0) begin
          pending = e;
        end else begin
          place(pending, count, 0);
          place(e, count, 1);
          count++;
          pending = -1;
        end
      end
    end
    $display("  %0d PRBs", count);
    first_energy_cycle = -1;
    for (int p = 0; p < count; p++)
      issue(p);
    drain();
    $display("  %0d PRB-antennas, energies from cycle %0d to %0d (%0.2f cycles each)",
             2 * count, first_energy_cycle, last_energy_cycle,
             real'(last_energy_cycle - first_energy_cycle + 1) / (2 * count));
    if (last_energy_cycle - first_energy_cycle + 1 > 24 * count) begin
      failed++;
      $display("FAIL throughput below one PRB-antenna every 12 cycles");
    end
    for (int p = 0; p < count; p++) begin
      check_received(p, 0);
      check_received(p, 1);
    end

    // Same jobs again with refused grants
    $display("two antennas, 60%% grants");
    grant_percent = 60;
    for (int p = 0; p < count; p++) begin
      received[p][0] = 0;
      received[p][1] = 0;
    end
    for (int p = 0; p < count; p++)
      issue(p);
    drain();
    for (int p = 0; p < count; p++) begin
      check_received(p, 0);
      check_received(p, 1);
    end

    // Reset in the middle of a job, then a job in the first cycle after it
    $display("reset during a job");
    grant_percent = 100;
    issue(0);
    repeat (7) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (busy !== 1'b0 || energy_valid !== 1'b0 || rd_req !== 1'b0) begin
      failed++;
      $display("FAIL lane not idle in reset");
    end
    rst_n = 1'b1;
    received[1][0] = 0;
    received[1][1] = 0;
    issue(1);
    drain();
    check_received(1, 0);
    check_received(1, 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
