// North result stream

module result_egress
  import sidelink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // PSFCH decision record
  input  logic psfch_valid,
  output logic psfch_ready,
  input  logic [63:0] psfch_header,
  input  logic [63:0] psfch_decisions,

  // decoder result
  input  logic result_valid,
  output logic result_ready,
  input  descriptor_t result_descriptor,
  input  logic result_crc_pass,
  input  logic [11:0] result_metric,
  input  logic [MAX_PAYLOAD-1:0] result_payload,

  // north AXI4-Stream
  output logic [63:0] m_axis_sl_tdata,
  output logic m_axis_sl_tuser,
  output logic m_axis_sl_tvalid,
  output logic m_axis_sl_tlast,
  input  logic m_axis_sl_tready
);

  logic out_valid;
  logic load;
  logic sending;
  logic sending_sci;
  logic [1:0] beat;
  logic [1:0] last_beat;
  logic psfch_pending;
  logic result_pending;
  logic next_sci;
  logic [1:0] next_beat;
  logic [1:0] next_last_beat;
  logic [1:0] sci_last_beat;
  logic [63:0] sci_header;
  logic [63:0] next_data;

  // A source is popped one cycle after its last beat is loaded, so its valid is
  // ignored in that cycle to avoid sending the record twice.
  assign psfch_pending = psfch_valid && !psfch_ready;
  assign result_pending = result_valid && !result_ready;

  // count payload beats, ceil(A / 64) when the CRC passes
  always_comb begin
    if (!result_crc_pass) begin
      sci_last_beat = 2'd0;
    end else if (result_descriptor.payload_size > 8'd128) begin
      sci_last_beat = 2'd3;
    end else if (result_descriptor.payload_size > 8'd64) begin
      sci_last_beat = 2'd2;
    end else begin
      sci_last_beat = 2'd1;
    end
  end

  // format the SCI header
  always_comb begin
    sci_header = '0;
    sci_header[63:60] = RECORD_SCI;
    sci_header[59:48] = result_descriptor.slot;
    sci_header[46:24] = result_descriptor.energy;
    sci_header[23:12] = result_metric;
    sci_header[11:4] = result_descriptor.payload_size;
    sci_header[3] = result_crc_pass;
    sci_header[2:0] = result_descriptor.subchannel;
  end

  // choose the next beat, PSFCH first at a record boundary
  always_comb begin
    if (sending) begin
      next_sci = sending_sci;
      next_beat = beat;
      next_last_beat = last_beat;
    end else if (psfch_pending) begin
      next_sci = 1'b0;
      next_beat = 2'd0;
      next_last_beat = 2'd1;
    end else begin
      next_sci = 1'b1;
      next_beat = 2'd0;
      next_last_beat = sci_last_beat;
    end
  end

  // select the beat data
  always_comb begin
    case ({next_sci, next_beat})
      3'b000: next_data = psfch_header;
      3'b001: next_data = psfch_decisions;
      3'b100: next_data = sci_header;
      3'b101: next_data = result_payload[63:0];
      3'b110: next_data = result_payload[127:64];
      default: next_data = {{(128 + 64 - MAX_PAYLOAD){1'b0}}, result_payload[MAX_PAYLOAD-1:128]};
    endcase
  end

  // load a beat whenever the output register is empty or being taken
  assign load = !out_valid || m_axis_sl_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      sending <= 1'b0;
      sending_sci <= 1'b0;
      beat <= '0;
      last_beat <= '0;
      psfch_ready <= 1'b0;
      result_ready <= 1'b0;
      m_axis_sl_tdata <= '0;
      m_axis_sl_tuser <= 1'b0;
      m_axis_sl_tlast <= 1'b0;
    end else begin
      psfch_ready <= 1'b0;
      result_ready <= 1'b0;
      if (load) begin
        out_valid <= sending || psfch_pending || result_pending;
        m_axis_sl_tdata <= next_data;
        m_axis_sl_tuser <= next_beat == 2'd0;
        m_axis_sl_tlast <= next_beat == next_last_beat;
        if (sending || psfch_pending || result_pending) begin
          sending_sci <= next_sci;
          last_beat <= next_last_beat;
          if (next_beat == next_last_beat) begin
            sending <= 1'b0;
            beat <= '0;
            psfch_ready <= !next_sci;
            result_ready <= next_sci;
          end else begin
            sending <= 1'b1;
            beat <= next_beat + 2'd1;
          end
        end
      end
    end
  end

  // Drop the valid in the cycle in which a core reset arrives, because the
  // synchronized reset falls asynchronously and the flops clear only at the next edge.
  assign m_axis_sl_tvalid = out_valid && rst_n;

endmodule
