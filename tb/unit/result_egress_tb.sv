// Result egress unit testbench

module result_egress_tb;
  import sidelink_pkg::*;

  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic psfch_valid = 1'b0;
  logic psfch_ready;
  logic [63:0] psfch_header = '0;
  logic [63:0] psfch_decisions = '0;

  logic result_valid = 1'b0;
  logic result_ready;
  descriptor_t result_descriptor = '0;
  logic result_crc_pass = 1'b0;
  logic [11:0] result_metric = '0;
  logic [MAX_PAYLOAD-1:0] result_payload = '0;

  logic [63:0] m_axis_sl_tdata;
  logic m_axis_sl_tuser;
  logic m_axis_sl_tvalid;
  logic m_axis_sl_tlast;
  logic m_axis_sl_tready = 1'b0;

  result_egress dut (
    .clk(clk),
    .rst_n(rst_n),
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

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;

  // expected beats of each source, {tuser, tlast, tdata}
  logic [65:0] psfch_expected [MAX_BEATS];
  logic [65:0] sci_expected [MAX_BEATS];
  int psfch_written = 0;
  int sci_written = 0;
  int psfch_read = 0;
  int sci_read = 0;

  // source and sink behaviour
  int psfch_percent = 0;
  int sci_percent = 0;
  int ready_percent = 100;
  int psfch_to_send = 0;
  int sci_to_send = 0;
  logic monitor_on = 1'b1;

  // received stream state
  logic in_record = 1'b0;
  logic record_is_sci = 1'b0;
  int records_seen = 0;
  logic [3:0] record_types [4];
  int beats_seen = 0;
  int transfer_cycles = 0;
  logic [65:0] held_beat;
  logic stalled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string text);
    if (errors < 10) begin
      $display("  cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // make a PSFCH record and queue its expected beats
  task automatic make_psfch();
    psfch_header = {RECORD_PSFCH, 12'($urandom), 31'd0, 1'($urandom), 2'd0, 6'($urandom), 2'd0, 6'($urandom)};
    psfch_decisions = {$urandom, $urandom};
    psfch_expected[psfch_written] = {1'b1, 1'b0, psfch_header};
    psfch_expected[psfch_written + 1] = {1'b0, 1'b1, psfch_decisions};
    psfch_written += 2;
  endtask

  // make a decoder result and queue its expected beats
  task automatic make_sci();
    int size;
    int beats;
    logic [63:0] header;
    logic [191:0] padded;
    case ($urandom_range(5))
      0: size = 16;
      1: size = 64;
      2: size = 65;
      3: size = 128;
      4: size = 129;
      default: size = $urandom_range(MAX_PAYLOAD, MIN_PAYLOAD);
    endcase
    result_descriptor = '0;
    result_descriptor.payload_size = 8'(size);
    result_descriptor.subchannel = 3'($urandom_range(4));
    result_descriptor.slot = 12'($urandom);
    result_descriptor.energy = 23'($urandom);
    result_descriptor.last = 1'($urandom);
    result_crc_pass = $urandom_range(3) != 0;
    result_metric = 12'($urandom);
    padded = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = size; i < 192; i++) begin
      padded[i] = 1'b0;
    end
    result_payload = padded[MAX_PAYLOAD-1:0];
    header = {RECORD_SCI, result_descriptor.slot, 1'b0, result_descriptor.energy, result_metric,
              result_descriptor.payload_size, result_crc_pass, result_descriptor.subchannel};
    beats = result_crc_pass ? (size + 63) / 64 : 0;
    sci_expected[sci_written] = {1'b1, beats == 0, header};
    sci_written++;
    for (int b = 1; b <= beats; b++) begin
      sci_expected[sci_written] = {1'b0, b == beats, padded[64 * (b - 1) +: 64]};
      sci_written++;
    end
  endtask

  // drive the sources, each holding its record until taken
  initial begin : psfch_source
    logic taken;
    taken = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        psfch_valid = 1'b0;
      end else begin
        if (taken) begin
          psfch_valid = 1'b0;
        end
        if (!psfch_valid && psfch_to_send > 0 && $urandom_range(99) < psfch_percent) begin
          make_psfch();
          psfch_to_send--;
          psfch_valid = 1'b1;
        end
      end
      taken = psfch_valid && psfch_ready;
    end
  end

  initial begin : sci_source
    logic taken;
    taken = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        result_valid = 1'b0;
      end else begin
        if (taken) begin
          result_valid = 1'b0;
        end
        if (!result_valid && sci_to_send > 0 && $urandom_range(99) < sci_percent) begin
          make_sci();
          sci_to_send--;
          result_valid = 1'b1;
        end
      end
      taken = result_valid && result_ready;
    end
  end

  // drive the MAC's ready
  always @(negedge clk) begin
    if (ready_percent >= 0) begin
      m_axis_sl_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // check every beat that is taken, and stability under back-pressure
  always @(posedge clk) begin
    logic [65:0] beat;
    logic [65:0] want;
    beat = {m_axis_sl_tuser, m_axis_sl_tlast, m_axis_sl_tdata};
    if (monitor_on && rst_n) begin
      if (stalled && !m_axis_sl_tvalid) begin
        error("valid fell under back-pressure");
      end else if (stalled && beat !== held_beat) begin
        error("beat changed under back-pressure");
      end
      if (in_record && !m_axis_sl_tvalid) begin
        transfer_cycles++;
      end
      if (m_axis_sl_tvalid && m_axis_sl_tready) begin
        beats_seen++;
        if (m_axis_sl_tuser) begin
          if (in_record) begin
            error("record started inside a record");
          end
          record_is_sci = m_axis_sl_tdata[63:60] == RECORD_SCI;
          record_types[records_seen % 4] = m_axis_sl_tdata[63:60];
          in_record = 1'b1;
          records_seen++;
        end else if (!in_record) begin
          error("beat outside a record");
        end
        if (record_is_sci) begin
          want = sci_read < sci_written ? sci_expected[sci_read] : 'x;
          sci_read++;
        end else begin
          want = psfch_read < psfch_written ? psfch_expected[psfch_read] : 'x;
          psfch_read++;
        end
        if (beat !== want) begin
          error($sformatf("beat %h, expected %h", beat, want));
        end
        if (m_axis_sl_tlast) begin
          in_record = 1'b0;
        end
      end
      stalled = m_axis_sl_tvalid && !m_axis_sl_tready;
      held_beat = beat;
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((psfch_to_send > 0 || sci_to_send > 0 || psfch_valid || result_valid || m_axis_sl_tvalid
            || psfch_read < psfch_written || sci_read < sci_written) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      error("stream did not drain");
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic finish_check(input string name);
    if (errors == 0) begin
      passed++;
      $display("  %s passed (%0d records, %0d beats)", name, records_seen, beats_seen);
    end else begin
      failed++;
      $display("  %s failed with %0d errors", name, errors);
    end
    errors = 0;
    records_seen = 0;
    beats_seen = 0;
  endtask

  task automatic traffic(input string name, input int records, input int psfch_chance, input int sci_chance,
                         input int ready_chance);
    $display("test %s", name);
    psfch_percent = psfch_chance;
    sci_percent = sci_chance;
    ready_percent = ready_chance;
    psfch_to_send = records / 4;
    sci_to_send = records - records / 4;
    wait_drained(100000);
    finish_check(name);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // records under light and heavy traffic and back-pressure
    traffic("sparse records, no back-pressure", 400, 5, 5, 100);
    traffic("dense records, no back-pressure", 800, 100, 100, 100);
    traffic("dense records, back-pressure", 800, 100, 100, 40);
    traffic("sparse records, heavy back-pressure", 400, 20, 20, 10);

    // back-to-back records with the MAC always ready leave no gap inside a record
    transfer_cycles = 0;
    traffic("full rate", 400, 100, 100, 100);
    if (transfer_cycles != 0) begin
      $display("  %0d idle cycles inside records", transfer_cycles);
      failed++;
    end else begin
      $display("  no idle cycle inside a record");
      passed++;
    end

    // PSFCH first when both are waiting, from idle and at a record boundary
    $display("test PSFCH priority");
    ready_percent = -1;
    m_axis_sl_tready <= 1'b0;
    records_seen = 0;
    psfch_percent = 100;
    sci_percent = 100;
    psfch_to_send = 2;
    sci_to_send = 1;
    while (!m_axis_sl_tvalid) begin
      @(negedge clk);
    end
    m_axis_sl_tready <= 1'b1;
    @(negedge clk);
    m_axis_sl_tready <= 1'b0;
    repeat (6) @(negedge clk);
    if (!(psfch_valid && result_valid)) begin
      error("both sources should be waiting");
    end
    m_axis_sl_tready <= 1'b1;
    ready_percent = 100;
    wait_drained(1000);
    if (records_seen != 3 || record_types[0] != RECORD_PSFCH || record_types[1] != RECORD_PSFCH
        || record_types[2] != RECORD_SCI) begin
      error($sformatf("record order %0d %0d %0d of %0d records, expected 1 1 2", record_types[0], record_types[1],
                      record_types[2], records_seen));
    end
    finish_check("PSFCH priority");

    // a core reset in mid-record drops valid at once and the next record starts clean
    $display("test core reset in mid-record");
    ready_percent = 50;
    psfch_percent = 100;
    sci_percent = 100;
    psfch_to_send = 50;
    sci_to_send = 50;
    repeat (37) @(negedge clk);
    while (!(m_axis_sl_tvalid && !m_axis_sl_tuser)) begin
      @(negedge clk);
    end
    #2;
    monitor_on = 1'b0;
    rst_n = 1'b0;
    #1;
    if (m_axis_sl_tvalid !== 1'b0) begin
      error("valid high in the cycle in which the reset arrived");
    end
    psfch_to_send = 0;
    sci_to_send = 0;
    repeat (3) @(negedge clk);
    if (m_axis_sl_tvalid !== 1'b0) begin
      error("valid high during reset");
    end
    psfch_written = 0;
    psfch_read = 0;
    sci_written = 0;
    sci_read = 0;
    in_record = 1'b0;
    stalled = 1'b0;
    rst_n = 1'b1;
    monitor_on = 1'b1;
    repeat (4) @(negedge clk);
    if (m_axis_sl_tvalid !== 1'b0) begin
      error("valid high after reset without a record");
    end
    psfch_to_send = 20;
    sci_to_send = 20;
    wait_drained(10000);
    finish_check("core reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
