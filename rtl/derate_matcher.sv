// De-rate-matcher and ping-pong buffer

module derate_matcher
  import sidelink_pkg::*;
(
  input  logic clk,
  input  logic decoder_clk,
  input  logic rst_n,

  // candidate queue head
  input  logic cand_valid,
  output logic cand_ready,
  input  logic [2:0] cand_subchannel,
  input  logic [22:0] cand_energy,
  input  logic [11:0] cand_slot,
  input  logic cand_last,

  // shadow configuration
  input  logic [7:0] payload_size,
  input  logic [POLAR_N-1:0] frozen,

  // store reader
  output logic rd_req,
  output logic [9:0] rd_addr,
  input  logic rd_grant,
  input  logic rd_valid,
  input  logic [63:0] rd_data,

  // ping-pong state
  output logic [1:0] half_full,
  input  logic half_release,
  input  logic half_release_index,

  // decoder read port, on decoder_clk
  input  logic pp_read_enable,
  input  logic pp_read_half,
  input  logic [6:0] pp_read_address,
  output logic [63:0] pp_read_data,

  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    FILL,
    FROZEN_SET,
    DESCRIPTOR,
    FINISH
  } state_t;

  state_t state;
  logic fill_half;
  logic punctured;
  logic start_punctured;
  logic [6:0] count;
  logic [6:0] group;
  logic [6:0] reads_granted;
  logic reads_done;
  logic region;
  logic [7:0] offset;
  logic [7:0] subchannel_base;
  logic [4:0] block_position;
  logic write_now;
  logic [23:0] data_llrs;
  logic [63:0] frozen_word;
  descriptor_t descriptor;

  logic [1:0] write_enable;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic write_lower;
  logic write_upper;
  logic [63:0] write_mask;
  logic [1:0] read_enable;
  logic read_half;
  logic [63:0] read_data [2];

  // sub-block pattern of the rate matching, indexed by block of 16 positions
  function automatic logic [4:0] subblock_pattern(input logic [4:0] block);
    case (block)
      5'd0: subblock_pattern = 5'd0;
      5'd1: subblock_pattern = 5'd1;
      5'd2: subblock_pattern = 5'd2;
      5'd3: subblock_pattern = 5'd4;
      5'd4: subblock_pattern = 5'd3;
      5'd5: subblock_pattern = 5'd5;
      5'd6: subblock_pattern = 5'd6;
      5'd7: subblock_pattern = 5'd7;
      5'd8: subblock_pattern = 5'd8;
      5'd9: subblock_pattern = 5'd16;
      5'd10: subblock_pattern = 5'd9;
      5'd11: subblock_pattern = 5'd17;
      5'd12: subblock_pattern = 5'd10;
      5'd13: subblock_pattern = 5'd18;
      5'd14: subblock_pattern = 5'd11;
      5'd15: subblock_pattern = 5'd19;
      5'd16: subblock_pattern = 5'd12;
      5'd17: subblock_pattern = 5'd20;
      5'd18: subblock_pattern = 5'd13;
      5'd19: subblock_pattern = 5'd21;
      5'd20: subblock_pattern = 5'd14;
      5'd21: subblock_pattern = 5'd22;
      5'd22: subblock_pattern = 5'd15;
      5'd23: subblock_pattern = 5'd23;
      5'd24: subblock_pattern = 5'd24;
      5'd25: subblock_pattern = 5'd25;
      5'd26: subblock_pattern = 5'd26;
      5'd27: subblock_pattern = 5'd28;
      5'd28: subblock_pattern = 5'd27;
      5'd29: subblock_pattern = 5'd29;
      5'd30: subblock_pattern = 5'd30;
      default: subblock_pattern = 5'd31;
    endcase
  endfunction

  // top six bits of a 16-bit sample, rounded half up, saturated at 31
  function automatic logic [5:0] llr(input logic [15:0] sample);
    if (sample[15:9] == 7'b0111111) begin
      llr = 6'd31;
    end else begin
      llr = sample[15:10] + {5'd0, sample[9]};
    end
  endfunction

  // find the first store word of the subchannel in its region
  always_comb begin
    case (cand_subchannel)
      3'd1: subchannel_base = 8'd45;
      3'd2: subchannel_base = 8'd90;
      3'd3: subchannel_base = 8'd135;
      3'd4: subchannel_base = 8'd180;
      default: subchannel_base = 8'd0;
    endcase
  end

  // puncture while 16 K is at most 7 E
  assign start_punctured = payload_size <= 8'd133;

  // Groups of four positions are visited from the first received one, 90 data
  // groups and then 38 fill groups, wrapping past group 127 when punctured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_half <= 1'b0;
      punctured <= 1'b0;
      count <= '0;
      group <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cand_valid && !half_full[fill_half]) begin
            state <= DATA;
            count <= '0;
            punctured <= start_punctured;
            group <= start_punctured ? 7'd38 : 7'd0;
          end
        end
        DATA: begin
          if (write_now) begin
            count <= count + 7'd1;
            group <= group + 7'd1;
            if (count == 7'd89) begin
              state <= FILL;
              count <= '0;
            end
          end
        end
        FILL: begin
          count <= count + 7'd1;
          group <= group + 7'd1;
          if (count == 7'd37) begin
            state <= FROZEN_SET;
            count <= '0;
          end
        end
        FROZEN_SET: begin
          count <= count + 7'd1;
          if (count == 7'd7) begin
            state <= DESCRIPTOR;
          end
        end
        DESCRIPTOR: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
          fill_half <= !fill_half;
        end
      endcase
    end
  end

  assign cand_ready = state == DESCRIPTOR;

  // Ask for the clock in a release cycle too, because the clock of this unit is
  // gated while it is idle and the decoder can release a half then.
  assign busy = state != IDLE || half_release;

  // issue the 90 store reads, first symbol then second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_granted <= '0;
      reads_done <= 1'b0;
      region <= 1'b0;
      offset <= '0;
    end else if (state == IDLE) begin
      reads_granted <= '0;
      reads_done <= 1'b0;
      region <= 1'b0;
      offset <= subchannel_base;
    end else if (rd_req && rd_grant) begin
      reads_granted <= reads_granted + 7'd1;
      if (reads_granted == 7'd44) begin
        region <= 1'b1;
        offset <= subchannel_base;
      end else begin
        offset <= offset + 8'd1;
      end
      if (reads_granted == 7'd89) begin
        reads_done <= 1'b1;
      end
    end
  end

  assign rd_req = state == DATA && !reads_done;
  assign rd_addr = {1'b0, region, offset};

  // convert one store word to four LLRs in code order
  assign data_llrs = {llr(rd_data[63:48]), llr(rd_data[47:32]), llr(rd_data[31:16]), llr(rd_data[15:0])};

  // write each returned word, then one fill, frozen or descriptor word a cycle
  assign write_now = state == DATA ? rd_valid : state == FILL || state == FROZEN_SET || state == DESCRIPTOR;
  assign block_position = subblock_pattern(group[6:2]);
  assign frozen_word = frozen[count[2:0]*64 +: 64];

  always_comb begin
    descriptor = '0;
    descriptor.last = cand_last;
    descriptor.energy = cand_energy;
    descriptor.slot = cand_slot;
    descriptor.subchannel = cand_subchannel;
    descriptor.payload_size = payload_size;
  end

  // Four consecutive rate-matched positions stay together through the sub-block
  // deinterleaver, so each store word or fill group is one 24-bit field of a half word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
      write_lower <= 1'b0;
      write_upper <= 1'b0;
    end else begin
      write_enable <= '0;
      if (write_now) begin
        write_enable[fill_half] <= 1'b1;
      end
      case (state)
        DATA, FILL: begin
          write_address <= {1'b0, block_position[3:0], group[1:0]};
          write_lower <= !block_position[4];
          write_upper <= block_position[4];
          write_data[63:48] <= '0;
          if (state == DATA) begin
            write_data[47:0] <= {data_llrs, data_llrs};
          end else if (punctured) begin
            write_data[47:0] <= '0;
          end else begin
            write_data[47:0] <= {8{6'd31}};
          end
        end
        FROZEN_SET: begin
          write_address <= {4'd8, count[2:0]};
          write_lower <= 1'b1;
          write_upper <= 1'b1;
          write_data <= frozen_word;
        end
        default: begin
          write_address <= 7'd72;
          write_lower <= 1'b1;
          write_upper <= 1'b1;
          write_data <= {{(64 - $bits(descriptor_t)){1'b0}}, descriptor};
        end
      endcase
    end
  end

  assign write_mask = {16'hFFFF, {24{write_upper}}, {24{write_lower}}};

  // track full halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (state == FINISH && fill_half == 1'(h)) begin
          half_full[h] <= 1'b1;
        end else if (half_release && half_release_index == 1'(h)) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // select the read half one cycle after the read
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (pp_read_enable) begin
      read_half <= pp_read_half;
    end
  end

  assign read_enable[0] = pp_read_enable && !pp_read_half;
  assign read_enable[1] = pp_read_enable && pp_read_half;
  assign pp_read_data = read_half ? read_data[1] : read_data[0];

  // place the ping-pong halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    regfile_128x64 u_half (
      .wclk(clk),
      .wen(write_enable[h]),
      .waddr(write_address),
      .wdata(write_data),
      .wmask(write_mask),
      .rclk(decoder_clk),
      .ren(read_enable[h]),
      .raddr(pp_read_address),
      .rdata(read_data[h])
    );
  end

endmodule
