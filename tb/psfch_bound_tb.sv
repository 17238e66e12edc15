// PSFCH readiness bound testbench

`timescale 1ns/1ps

module psfch_bound_tb;
  parameter int NUM_LANES = 4;

  // connect the design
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
  wire [15:0] scan_out;

  sidelink_detector #(.NUM_LANES(NUM_LANES)) dut (
    .clk,
    .rst_n,
    .ring_clk,
    .ring_rst_n,
    .s_axis_re_tdata,
    .s_axis_re_tuser,
    .s_axis_re_tvalid,
    .s_axis_re_tlast,
    .s_axis_re_tready,
    .pst_in_data,
    .pst_out_data,
    .m_axis_sl_tdata,
    .m_axis_sl_tuser,
    .m_axis_sl_tvalid,
    .m_axis_sl_tlast,
    .m_axis_sl_tready,
    .ring_in_data,
    .ring_in_strobe,
    .ring_out_data,
    .ring_out_strobe,
    .ring_node_id(4'h5),
    .scan_in(16'h0),
    .scan_out,
    .scan_en(1'b0),
    .test_mode(1'b0));

  // run the clocks
  // The ring clock starts 0.37 ns after the core clock, so that their edges never meet.
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // view the lanes and force their phases
  logic [9:0] lane_address [NUM_LANES];
  logic lane_request [NUM_LANES];
  logic [1:0] lane_phase [NUM_LANES];
  logic [1:0] forced_phase [NUM_LANES];
  event force_phases;
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_view
    assign lane_address[i] = dut.g_lane[i].lane.rd_addr;
    assign lane_request[i] = dut.g_lane[i].lane.rd_req;
    assign lane_phase[i] = dut.g_lane[i].lane.phase;
    always @(force_phases) begin
      force dut.g_lane[i].lane.phase = forced_phase[i];
      #0.1;
      release dut.g_lane[i].lane.phase;
    end
  end

  // send one ring frame
  task automatic frame(input logic [1:0] kind, input logic [9:0] address, input logic [15:0] data);
    @(posedge ring_clk);
    #0.5;
    ring_in_strobe = 1'b1;
    ring_in_data = {kind, 4'h5, address};
    @(posedge ring_clk);
    #0.5;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.5;
    ring_in_strobe = 1'b0;
    repeat (3) @(posedge ring_clk);
  endtask

  // name the plan codes
  // A plan entry is a region (0 to 3), a dropped word, a bubble or a chase marker, with LAST
  // added on the word that carries tlast.
  localparam int REGION_DROP = 4;
  localparam int BUBBLE = 5;
  localparam int CHASE = 6;
  localparam int LAST = 16;
  localparam int SLOTS = 4096;
  localparam int WAIT_LIMIT = 50000;

  // name the chase targets past the lane numbers
  localparam int TARGET_DISPATCH = NUM_LANES;
  localparam int TARGET_LAST_PRB = NUM_LANES + 1;
  localparam int TARGET_REQUEST = NUM_LANES + 2;

  // name the phase modes
  localparam int PHASES_NATURAL = 0;
  localparam int PHASES_REACHABLE = 1;
  int phase_mode = PHASES_NATURAL;
  int forced_used = 0;

  int plan [$];
  int prbs = 0;
  int antennas = 1;
  int subchannels = 0;
  int pushed [4];
  longint cycle = 0;
  int chase_target = 0;
  int chase_offset = 0;
  int chase_budget = 0;
  int chase_sent = 0;
  bit chase_fallback_drop = 1'b0;

  // keep the events of each slot by its number modulo SLOTS
  longint tlast_cycle [SLOTS];
  longint ready_cycle [SLOTS];
  longint offer_cycle [SLOTS];
  longint take_cycle [SLOTS];
  string begin_phases [SLOTS];
  int slot_count = 0;
  bit flushed = 1'b0;

  function automatic int index(input int slot);
    return slot % SLOTS;
  endfunction

  function automatic void clear_slot(input int slot);
    tlast_cycle[index(slot)] = -1;
    ready_cycle[index(slot)] = -1;
    offer_cycle[index(slot)] = -1;
    take_cycle[index(slot)] = -1;
    begin_phases[index(slot)] = "";
  endfunction

  // hold the MAC
  // The header of hold_slot is held until release_words words of the next slot are left to
  // send, or until release_delay cycles after the next slot's tlast.
  int hold_slot = -1;
  int release_words = -1;
  int release_delay = -1;
  bit holding = 1'b0;
  bit released = 1'b0;
  longint hold_release_at = -1;

  function automatic logic [2:0] region_user(input int region);
    case (region)
      0: return 3'b000;
      1: return 3'b010;
      2: return 3'b100;
      3: return 3'b101;
      default: return 3'b110;
    endcase
  endfunction

  // Pick a chase word whose write lands in the bank that the target lane is expected to want
  function automatic int chase_region();
    int lane;
    int target;
    int pick;
    int regions;
    regions = (antennas == 2) ? 4 : 3;
    case (chase_target)
      TARGET_DISPATCH: lane = int'(dut.decision.dispatch_lane);
      TARGET_LAST_PRB: lane = (prbs - 1) % NUM_LANES;
      TARGET_REQUEST: begin
        lane = 0;
        for (int i = 0; i < NUM_LANES; i++)
          if (lane_request[i])
            lane = i;
      end
      default: lane = chase_target;
    endcase
    target = (int'(lane_address[lane][1:0]) + chase_offset) % 4;
    pick = -1;
    for (int r = 0; r < regions; r++)
      if (pick < 0 && pushed[r] < 256 && (pushed[r] % 4) == target)
        pick = r;
    if (pick < 0 && !chase_fallback_drop)
      for (int r = 0; r < regions; r++)
        if (pick < 0 && pushed[r] < 256)
          pick = r;
    if (pick < 0)
      pick = REGION_DROP;
    return pick;
  endfunction

  // Drive the RE stream and the MAC, and record the events
  // Design signals are read before the edge updates them, so each event is counted in the
  // cycle that ends with it.
  int in_flight = -1;
  int sent [$];
  always @(posedge clk) begin
    int slot;
    int next;
    int region;
    bit last;

    // count the accepted word
    if (s_axis_re_tvalid && s_axis_re_tready) begin
      if (!flushed) begin
        flushed = s_axis_re_tlast;
      end else if (s_axis_re_tlast) begin
        tlast_cycle[index(slot_count)] = cycle;
        slot_count++;
        if (holding && release_delay >= 0 && slot_count == hold_slot + 2)
          hold_release_at = cycle + release_delay;
      end
      in_flight = -1;
    end

    // record events
    if (dut.decision.psfch_begin) begin
      begin_phases[dut.slot_number] = "";
      for (int i = 0; i < NUM_LANES; i++)
        begin_phases[dut.slot_number] = $sformatf("%s%0d", begin_phases[dut.slot_number], lane_phase[i]);
    end
    if (dut.decision.psfch_valid && ready_cycle[dut.decision.record_slot] < 0)
      ready_cycle[dut.decision.record_slot] = cycle;
    slot = int'(m_axis_sl_tdata[59:48]);
    if (m_axis_sl_tvalid && m_axis_sl_tuser && m_axis_sl_tdata[63:60] == 4'd1) begin
      if (offer_cycle[slot] < 0)
        offer_cycle[slot] = cycle;
      if (m_axis_sl_tready)
        take_cycle[slot] = cycle;
    end

    // drive the MAC ready
    if (dut.decision.psfch_valid && int'(dut.decision.record_slot) == index(hold_slot)
        && take_cycle[index(hold_slot)] < 0 && !released)
      holding = 1'b1;
    if (holding && release_words >= 0 && slot_count >= hold_slot + 1 && plan.size() <= release_words
        && flushed && in_flight < 0) begin
      holding = 1'b0;
      released = 1'b1;
    end
    if (holding && hold_release_at >= 0 && cycle + 1 >= hold_release_at) begin
      holding = 1'b0;
      released = 1'b1;
      hold_release_at = -1;
    end
    m_axis_sl_tready <= !holding;

    // send the next word
    if (!(s_axis_re_tvalid && !s_axis_re_tready)) begin
      next = -1;
      while (next < 0 && plan.size() > 0) begin
        next = plan.pop_front();
        if ((next & 15) == CHASE) begin
          if (chase_budget > 0 && chase_sent >= chase_budget - 1 || ready_cycle[index(slot_count)] >= 0) begin
            next = chase_region() | LAST;
          end else begin
            next = chase_region();
            plan.push_front(CHASE);
          end
          chase_sent++;
        end
      end
      if (next >= 0)
        sent.push_back(next);
      if (next < 0 || (next & 15) == BUBBLE) begin
        s_axis_re_tvalid <= 1'b0;
        s_axis_re_tlast <= 1'b0;
      end else begin
        region = next & 15;
        last = (next & LAST) != 0;
        if (region < 4)
          pushed[region]++;
        s_axis_re_tvalid <= 1'b1;
        s_axis_re_tlast <= last;
        s_axis_re_tuser <= region_user(region);
        s_axis_re_tdata <= {$urandom, $urandom};
        in_flight = next;
      end
    end
    cycle++;
  end

  // keep the results per antenna count
  int tighten = 0;
  int failures = 0;
  int over_count = 0;
  int confirmations = 0;
  int measured [3];
  int worst [3];
  int worst_prbs [3];
  int worst_offered [3];
  string worst_label [3];
  string worst_phases [3];
  int least_margin [3];
  int margin_prbs [3];
  bit counted [3];
  string label;

  function automatic int ceiling(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int bound(input int slot_prbs, input int slot_antennas);
    int remainder;
    remainder = (slot_prbs - 1) % NUM_LANES;
    if (NUM_LANES == 2)
      return 12 * slot_antennas * ceiling(slot_prbs, NUM_LANES) + remainder + 44 - tighten;
    return 16 * slot_antennas * ceiling(slot_prbs, NUM_LANES) + 4 * remainder + 44 - tighten;
  endfunction

  // Print the summary lines and the verdict, then stop
  task automatic conclude();
    int total;
    total = 0;
    for (int r = 1; r <= 2; r++) begin
      if (!counted[r])
        continue;
      total += measured[r];
      if (measured[r] == 0) begin
        $display("PSFCH bound L %0d R %0d: no slot measured", NUM_LANES, r);
        failures++;
        continue;
      end
      $write("PSFCH bound L %0d R %0d: %0d slots, worst %0d at P %0d (bound %0d, offered %0d, %s, phases %s),",
             NUM_LANES, r, measured[r], worst[r], worst_prbs[r], bound(worst_prbs[r], r), worst_offered[r],
             worst_label[r], worst_phases[r]);
      $display(" least margin %0d at P %0d", least_margin[r], margin_prbs[r]);
    end
    if (total == 0) begin
      $display("ERROR no slot measured");
      failures++;
    end
    if (failures == 0)
      $display("PSFCH BOUND PASS");
    else
      $display("PSFCH BOUND FAIL (%0d failures, %0d slots over the bound)", failures, over_count);

    // hold the caller until the simulation stops
    $finish;
    forever
      @(posedge clk);
  endtask

  // Count a slot's time from the later of its tlast and the MAC taking the previous header
  function automatic longint start_cycle(input int slot);
    longint previous;
    previous = (slot > 0) ? take_cycle[index(slot - 1)] : -1;
    return (previous > tlast_cycle[index(slot)]) ? previous : tlast_cycle[index(slot)];
  endfunction

  function automatic string start_event(input int slot);
    if (start_cycle(slot) > tlast_cycle[index(slot)])
      return "the previous take";
    return "tlast";
  endfunction

  // Measure one slot against the bound
  task automatic check(input int slot, input bit tally, input bit replayable);
    int n;
    int measure;
    int margin;
    n = index(slot);
    if (ready_cycle[n] < 0 || offer_cycle[n] < 0) begin
      $display("ERROR slot %0d L %0d R %0d P %0d S %0d %s: no PSFCH record", slot, NUM_LANES, antennas, prbs,
               subchannels, label);
      failures++;
      return;
    end
    measure = int'(ready_cycle[n] - start_cycle(slot));
    margin = bound(prbs, antennas) - measure;

    // tally the slot
    if (tally) begin
      measured[antennas]++;
      if (measured[antennas] == 1 || measure > worst[antennas]) begin
        worst[antennas] = measure;
        worst_prbs[antennas] = prbs;
        worst_offered[antennas] = int'(offer_cycle[n] - start_cycle(slot));
        worst_label[antennas] = label;
        worst_phases[antennas] = begin_phases[n];
      end
      if (measured[antennas] == 1 || margin < least_margin[antennas]) begin
        least_margin[antennas] = margin;
        margin_prbs[antennas] = prbs;
      end
    end

    // report a slot over the bound
    if (margin >= 0)
      return;
    over_count++;
    failures++;
    if (over_count > 20)
      return;
    $display("OVER slot %0d L %0d R %0d P %0d S %0d %s: ready %0d cycles after %s, bound %0d, phases %s", slot,
             NUM_LANES, antennas, prbs, subchannels, label, measure, start_event(slot), bound(prbs, antennas),
             begin_phases[n]);
    if (phase_mode == PHASES_REACHABLE && replayable && confirmations < 5)
      confirm();
  endtask

  // Replay an over-bound slot after a core reset and a slot that leaves the forced phases
  // Forcing leaves the rest of the design as the previous slot left it, so only this replay
  // shows that the slot can occur.
  task automatic confirm();
    int stream [$];
    int slot_prbs;
    int slot_antennas;
    int slot_subchannels;
    int slot;
    int measure;
    string slot_label;
    confirmations++;
    stream = sent;
    slot_prbs = prbs;
    slot_antennas = antennas;
    slot_subchannels = subchannels;
    slot_label = label;
    phase_mode = PHASES_NATURAL;

    // prime the lanes below the used count
    reset_core();
    if (forced_used > 0) begin
      configure(forced_used, 1, 0);
      start_slot();
      add_psfch(0, 0);
      mark_last();
      label = "confirm_prime";
      run_slot(1'b0);
    end

    // play the recorded stream
    configure(slot_prbs, slot_antennas, slot_subchannels);
    start_slot();
    foreach (stream[k])
      plan.push_back(stream[k]);
    slot = slot_count;
    finish(slot);
    measure = int'(ready_cycle[index(slot)] - start_cycle(slot));
    $display("OVER replayed after a core reset with %0d lanes primed: ready %0d cycles after %s, bound %0d, phases %s",
             forced_used, measure, start_event(slot), bound(slot_prbs, slot_antennas), begin_phases[index(slot)]);
    label = slot_label;
    phase_mode = PHASES_REACHABLE;
  endtask

  // configure one slot shape
  task automatic configure(input int slot_prbs, input int slot_antennas, input int slot_subchannels);
    int waited;
    frame(0, 10'h001, 16'(slot_prbs | ((slot_antennas - 1) << 8)));
    frame(0, 10'h002, 16'(slot_subchannels));
    frame(0, 10'h080, 16'd0);

    // wait for the commit to open and close
    waited = 0;
    while (dut.ring.commit_open !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    while (dut.ring.commit_open !== 1'b0 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      $display("ERROR commit of P %0d R %0d S %0d did not complete", slot_prbs, slot_antennas, slot_subchannels);
      failures++;
      conclude();
    end

    // compare the applied configuration
    if (dut.shadow_config.num_prbs != 6'(slot_prbs) || dut.shadow_config.two_antennas != 1'(slot_antennas - 1)
        || dut.shadow_config.num_subchannels != 3'(slot_subchannels)) begin
      $display("ERROR configuration P %0d R %0d S %0d not applied", slot_prbs, slot_antennas, slot_subchannels);
      failures++;
    end
    prbs = slot_prbs;
    antennas = slot_antennas;
    subchannels = slot_subchannels;
  endtask

  task automatic configure_once();
    frame(0, 10'h003, 16'd64);
    frame(0, 10'h004, 16'h1b6c);
    frame(0, 10'h005, 16'h00e4);
    frame(0, 10'h006, 16'h1000);
    frame(0, 10'h008, 16'hFFFF);
    frame(0, 10'h009, 16'h007F);
    frame(0, 10'h00A, 16'd32);
    for (int r = 0; r < 32; r++)
      frame(0, 10'(16 + r), 16'(((r % 12) << 8) | r));
  endtask

  // build the slot plans
  function automatic void add(input int region, input int count);
    repeat (count) plan.push_back(region);
  endfunction

  function automatic void mark_last();
    int k;
    k = plan.size() - 1;
    while ((plan[k] & 15) == BUBBLE)
      k--;
    plan[k] = plan[k] | LAST;
  endfunction

  // Order 0 sends antenna 0 first, order 1 sends antenna 1 first, and order 2 alternates them
  function automatic void add_psfch(input int order, input int short_words);
    int left [2];
    left[0] = 6 * prbs;
    left[1] = (antennas == 2) ? 6 * prbs : 0;
    if (order == 0) begin
      add(2, left[0]);
      add(3, left[1]);
    end else if (order == 1) begin
      add(3, left[1]);
      add(2, left[0]);
    end else begin
      while (left[0] + left[1] > 0) begin
        if (left[0] > 0) begin
          plan.push_back(2);
          left[0]--;
        end
        if (left[1] > 0) begin
          plan.push_back(3);
          left[1]--;
        end
      end
    end
    repeat (short_words) void'(plan.pop_back());
  endfunction

  function automatic void add_pscch();
    add(0, 45 * subchannels);
    add(1, 45 * subchannels);
  endfunction

  // Pattern 0 alternates regions 0 and 1, pattern 1 fills region 0 and then 1, and pattern 2
  // picks any region with room
  function automatic void add_trailing(input int count, input int pattern);
    int room [4];
    int regions;
    regions = (antennas == 2) ? 4 : 3;
    room[0] = 256 - 45 * subchannels;
    room[1] = 256 - 45 * subchannels;
    room[2] = 256 - 6 * prbs;
    room[3] = (antennas == 2) ? 256 - 6 * prbs : 0;
    for (int k = 0; k < count; k++) begin
      int r;
      case (pattern)
        0: r = (room[k % 2] > 0) ? k % 2 : 1 - k % 2;
        1: r = (room[0] > 0) ? 0 : 1;
        default: r = $urandom_range(regions - 1);
      endcase
      if (room[r] <= 0)
        r = REGION_DROP;
      else
        room[r]--;
      plan.push_back(r);
    end
  endfunction

  function automatic void start_slot();
    sent.delete();
    for (int r = 0; r < 4; r++)
      pushed[r] = 0;
    clear_slot(slot_count);
    clear_slot(slot_count + 1);
  endfunction

  // Wait until the slot's record has been taken and the store is free again
  task automatic finish(input int slot);
    int waited;
    waited = 0;
    while (!(take_cycle[index(slot)] >= 0 && tlast_cycle[index(slot)] >= 0 && plan.size() == 0
             && !s_axis_re_tvalid && dut.ingress.state == 2'd1 && !dut.decision.psfch_busy
             && !dut.decision.psfch_valid)) begin
      @(posedge clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        $display("ERROR slot %0d L %0d R %0d P %0d S %0d %s: no PSFCH record taken within %0d cycles", slot,
                 NUM_LANES, antennas, prbs, subchannels, label, WAIT_LIMIT);
        failures++;
        conclude();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Set the lane phases at the start of a slot
  // An idle lane holds the reset phase 0 if it has not run since the core reset, and the
  // frozen phase 2 otherwise.
  function automatic void set_phases();
    if (phase_mode == PHASES_NATURAL)
      return;
    forced_used = $urandom_range(NUM_LANES);
    for (int i = 0; i < NUM_LANES; i++)
      forced_phase[i] = (i < forced_used) ? 2'd2 : 2'd0;
    -> force_phases;
  endfunction

  // Play one slot to the end and check it
  task automatic run_slot(input bit tally);
    int slot;
    slot = slot_count;
    set_phases();
    finish(slot);
    check(slot, tally, 1'b1);
  endtask

  int trailing_counts [] = '{1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64};
  int chase_budgets [] = '{4, 6, 8, 12, 24};
  bit chase_drops [] = '{1, 0, 1, 0, 0};

  // Play every scenario for one configuration
  task automatic play_scenarios();

    // send the PSFCH last, with up to three bubbles ahead of its words
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 4; delay++) begin
        start_slot();
        add_pscch();
        add(BUBBLE, delay);
        add_psfch(order, 0);
        mark_last();
        $sformat(label, "last_order%0d_delay%0d", order, delay);
        run_slot(1'b1);
      end
    end

    // cut the PSFCH regions short, with tlast on the last word sent
    for (int short_words = 1; short_words <= 13; short_words += 4) begin
      if (short_words >= 6 * prbs * antennas)
        continue;
      start_slot();
      add_pscch();
      add_psfch(short_words % 3, short_words);
      mark_last();
      $sformat(label, "short%0d", short_words);
      run_slot(1'b1);
    end

    // send the PSFCH first, then words written while the lanes read
    for (int pattern = 0; pattern < 3; pattern++) begin
      foreach (trailing_counts[k]) begin
        start_slot();
        add_psfch((pattern == 2) ? 2 : 0, 0);
        add(BUBBLE, k % 4);
        add_trailing(trailing_counts[k], pattern);
        mark_last();
        $sformat(label, "first_pattern%0d_trailing%0d", pattern, trailing_counts[k]);
        run_slot(1'b1);
      end
    end

    // chase the bank that a lane wants next
    for (int target = 0; target < NUM_LANES + 3; target++) begin
      for (int offset = 0; offset < 4; offset++) begin
        foreach (chase_budgets[k]) begin
          start_slot();
          add_psfch(offset % 3, 0);
          chase_target = target;
          chase_offset = offset;
          chase_budget = chase_budgets[k];
          chase_fallback_drop = chase_drops[k];
          chase_sent = 0;
          plan.push_back(CHASE);
          $sformat(label, "chase_target%0d_offset%0d_budget%0d_drop%0d", target, offset, chase_budget,
                   chase_fallback_drop);
          run_slot(1'b1);
        end
      end
    end

    // interleave every region at random, with random bubbles
    for (int k = 0; k < 12; k++) begin
      int left [4];
      int full;
      full = k % 2;
      start_slot();
      left[0] = full ? 256 : 45 * subchannels;
      left[1] = full ? 256 : 45 * subchannels;
      left[2] = 6 * prbs;
      left[3] = (antennas == 2) ? 6 * prbs : 0;
      while (left[0] + left[1] + left[2] + left[3] > 0) begin
        int r;
        r = $urandom_range(3);
        if (left[r] > 0) begin
          plan.push_back(r);
          left[r]--;
          if ($urandom_range(15) == 0)
            plan.push_back(BUBBLE);
        end
      end
      mark_last();
      $sformat(label, "random%0d_full%0d", k, full);
      run_slot(1'b1);
    end

    // hold the previous header around the next slot's tlast
    for (int k = 0; k < 14; k++) begin
      int words [7] = '{64, 16, 8, 4, 2, 1, 0};
      int delays [7] = '{0, 1, 2, 3, 5, 10, 40};
      int first;
      first = slot_count;
      start_slot();
      add_pscch();
      add_psfch(0, 0);
      mark_last();
      hold_slot = first;
      released = 1'b0;
      release_words = (k < 7) ? words[k] : -1;
      release_delay = (k < 7) ? -1 : delays[k - 7];
      add_psfch(k % 3, 0);
      add_trailing((k % 2) ? 64 : 0, 0);
      if (k % 2 == 0)
        add_pscch();
      mark_last();
      $sformat(label, "hold_words%0d_delay%0d", release_words, release_delay);
      set_phases();
      finish(first);
      finish(first + 1);
      check(first, 1'b1, 1'b0);
      check(first + 1, 1'b1, 1'b0);
      hold_slot = -1;
    end
  endtask

  // Reset the core and flush the stream
  task automatic reset_core();
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    flushed = 1'b0;
    slot_count = 0;
    for (int n = 0; n < 4; n++)
      clear_slot(n);
    plan.push_back(REGION_DROP | LAST);
  endtask

  // Replay the reachable phases without forcing
  // A core reset and one slot of fewer PRBs than lanes leave the lanes of that slot at the
  // frozen phase and the rest at the reset phase.
  task automatic play_core_reset(input int first_prbs, input int last_prbs, input int slot_antennas);
    phase_mode = PHASES_NATURAL;
    for (int used = 1; used < NUM_LANES; used++) begin
      for (int p = first_prbs; p <= last_prbs; p++) begin
        $display("PROGRESS core reset L %0d R %0d lanes used %0d P %0d slot %0d cycle %0d", NUM_LANES,
                 slot_antennas, used, p, slot_count, cycle);
        for (int variant = -1; variant < 27; variant++) begin
          int pattern;
          int k;
          pattern = (variant < 0) ? 0 : variant / 9;
          k = (variant < 0) ? 0 : variant % 9;

          // prime the lanes below the used count
          reset_core();
          configure(used, 1, 0);
          start_slot();
          add_psfch(0, 0);
          mark_last();
          $sformat(label, "reset_prime%0d", used);
          run_slot(1'b0);

          // play the slot
          configure(p, slot_antennas, 5);
          start_slot();
          if (variant < 0) begin
            add_pscch();
            add_psfch(0, 0);
            $sformat(label, "reset_used%0d_last", used);
          end else begin
            add_psfch((pattern == 2) ? 2 : 0, 0);
            add(BUBBLE, k % 4);
            add_trailing(trailing_counts[k], pattern);
            $sformat(label, "reset_used%0d_first_pattern%0d_trailing%0d", used, pattern, trailing_counts[k]);
          end
          mark_last();
          run_slot(1'b1);
        end
      end
    end
  endtask

  initial begin
    int seed;
    int first_antennas;
    int last_antennas;
    int first_prbs;
    int last_prbs;
    bit reset_only;
    seed = 1;
    first_antennas = 1;
    last_antennas = 2;
    first_prbs = 1;
    last_prbs = 40;
    if ($value$plusargs("antennas=%d", first_antennas))
      last_antennas = first_antennas;
    void'($value$plusargs("min_prbs=%d", first_prbs));
    void'($value$plusargs("max_prbs=%d", last_prbs));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tighten=%d", tighten));
    reset_only = $test$plusargs("replay");
    void'($urandom(seed));
    for (int n = 0; n < SLOTS; n++)
      clear_slot(n);
    for (int r = 0; r < 3; r++) begin
      measured[r] = 0;
      counted[r] = 1'b0;
    end

    // check the arguments
    if (NUM_LANES < 2 || NUM_LANES > 8 || first_antennas < 1 || last_antennas > 2 || first_prbs < 1
        || last_prbs > 40 || first_prbs > last_prbs) begin
      $display("ERROR no bound for L %0d R %0d to %0d P %0d to %0d", NUM_LANES, first_antennas, last_antennas,
               first_prbs, last_prbs);
      failures++;
      conclude();
    end
    for (int r = first_antennas; r <= last_antennas; r++)
      counted[r] = 1'b1;

    // reset, flush and write the fixed registers
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    plan.push_back(REGION_DROP | LAST);
    configure_once();
    $display("PROGRESS L %0d seed %0d tighten %0d", NUM_LANES, seed, tighten);

    // sweep once with natural and twice with reachable lane phases
    if (!reset_only) begin
      for (int pass = 0; pass < 3; pass++) begin
        string mode_name;
        phase_mode = (pass == 0) ? PHASES_NATURAL : PHASES_REACHABLE;
        mode_name = (pass == 0) ? "natural" : "reachable";
        for (int r = first_antennas; r <= last_antennas; r++) begin
          for (int s = 0; s <= 5; s += 5) begin
            for (int p = first_prbs; p <= last_prbs; p++) begin
              configure(p, r, s);
              $display("PROGRESS pass %0d, %s phases, L %0d R %0d S %0d P %0d, slot %0d cycle %0d", pass,
                       mode_name, NUM_LANES, r, s, p, slot_count, cycle);
              play_scenarios();
            end
          end
        end
      end
    end

    // replay after core resets
    for (int r = first_antennas; r <= last_antennas; r++)
      play_core_reset(first_prbs, last_prbs, r);
    conclude();
  end

endmodule
