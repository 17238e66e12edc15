// RE ingress

module re_ingress
  import sidelink_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_re_tdata,
  input  logic [2:0]  s_axis_re_tuser,
  input  logic        s_axis_re_tvalid,
  input  logic        s_axis_re_tlast,
  output logic        s_axis_re_tready,
  input  config_t     core_config,
  input  logic        config_valid,
  input  logic        commit_hold,
  output logic        ingress_idle,
  output logic        store_wr_en,
  output logic [9:0]  store_wr_addr,
  output logic [63:0] store_wr_data,
  output logic        slot_end,
  output logic        pscch_start,
  output logic        psfch_start,
  output logic [11:0] slot_number,
  input  logic        store_release,
  output logic        count_slot,
  output logic        count_dropped
);

  typedef enum logic [1:0] {
    FLUSH,
    IDLE,
    RECEIVE,
    ENDED
  } state_t;

  state_t          state;
  logic            ready_state;
  logic            accept;
  logic            word_valid;
  logic [63:0]     word_data;
  logic [2:0]      word_user;
  logic            word_last;
  logic [1:0]      region;
  logic            drop;
  logic [8:0]      region_count [4];
  logic [7:0]      pscch_expected;
  logic [8:0]      psfch_expected;
  logic            pscch_complete;
  logic            psfch_complete;
  logic            slot_active;
  logic            slot_ended;
  logic            pscch_started;
  logic            psfch_started;

  // Accept words while flushing or receiving, and between slots once configured
  assign ready_state = (state == FLUSH) | (state == RECEIVE) | ((state == IDLE) & config_valid);
  assign ingress_idle = (state == FLUSH) | (state == IDLE);

  // Gate ready with the asynchronously asserted reset, so no word is taken in the reset cycle
  assign s_axis_re_tready = rst_n & ready_state & ~(ingress_idle & commit_hold);
  assign accept = s_axis_re_tvalid & s_axis_re_tready;

  // Step the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH;
    end else begin
      case (state)
        FLUSH:
          if (accept & s_axis_re_tlast)
            state <= IDLE;
        IDLE:
          if (accept & s_axis_re_tlast)
            state <= ENDED;
          else if (accept)
            state <= RECEIVE;
        RECEIVE:
          if (accept & s_axis_re_tlast)
            state <= ENDED;
        default:
          if (store_release)
            state <= IDLE;
      endcase
    end
  end

  // Register the accepted word, leaving out the words of the flush
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= accept & (state != FLUSH);
  end

  always_ff @(posedge clk) begin
    word_data <= s_axis_re_tdata;
    word_user <= s_axis_re_tuser;
    word_last <= s_axis_re_tlast;
  end

  // Decode the region and the drop conditions
  assign region = word_user[2] ? {1'b1, word_user[0]} : {1'b0, word_user[1]};
  assign drop = (word_user[2:1] == 2'd3)
              | region_count[region][8]
              | ((region == 2'd3) & ~core_config.two_antennas);

  assign store_wr_en = word_valid & ~drop;
  assign store_wr_addr = {region, region_count[region][7:0]};
  assign store_wr_data = word_data;
  assign count_dropped = word_valid & drop;

  // Count the stored words of every region
  always_ff @(posedge clk) begin
    if (!rst_n | store_release) begin
      for (int r = 0; r < 4; r++)
        region_count[r] <= '0;
    end else if (store_wr_en) begin
      region_count[region] <= region_count[region] + 9'd1;
    end
  end

  // Derive the expected region sizes from the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pscch_expected <= '0;
      psfch_expected <= '0;
    end else begin
      pscch_expected <= 8'(core_config.num_subchannels) * 8'd45;
      psfch_expected <= 9'(core_config.num_prbs) * 9'd6;
    end
  end

  assign pscch_complete = (region_count[0] >= 9'(pscch_expected))
                        & (region_count[1] >= 9'(pscch_expected));
  assign psfch_complete = (region_count[2] >= psfch_expected)
                        & (~core_config.two_antennas | (region_count[3] >= psfch_expected));

  // Start each kind of work once a slot, when its regions are complete or at the slot end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_ended <= 1'b0;
      pscch_started <= 1'b0;
      psfch_started <= 1'b0;
      pscch_start <= 1'b0;
      psfch_start <= 1'b0;
      slot_end <= 1'b0;
    end else if (store_release) begin
      slot_active <= 1'b0;
      slot_ended <= 1'b0;
      pscch_started <= 1'b0;
      psfch_started <= 1'b0;
      pscch_start <= 1'b0;
      psfch_start <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      slot_active <= slot_active | word_valid;
      slot_ended <= slot_ended | (word_valid & word_last);
      slot_end <= word_valid & word_last;
      pscch_start <= slot_active & ~pscch_started & (pscch_complete | slot_ended);
      psfch_start <= slot_active & ~psfch_started & (psfch_complete | slot_ended);
      pscch_started <= pscch_started | (slot_active & (pscch_complete | slot_ended));
      psfch_started <= psfch_started | (slot_active & (psfch_complete | slot_ended));
    end
  end

  assign count_slot = slot_end;

  // Number the slots from the reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_number <= '0;
    else if (store_release)
      slot_number <= slot_number + 12'd1;
  end

endmodule
