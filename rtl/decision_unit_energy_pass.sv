// PSCCH energy pass

module decision_unit_energy_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  num_subchannels,
  output logic        rd_req,
  output logic [9:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        subchannel_valid,
  output logic [2:0]  subchannel_index,
  output logic [22:0] subchannel_energy,
  output logic        done
);

  logic             grant;
  logic [2:0]       request_subchannel;
  logic [5:0]       request_word;
  logic [7:0]       request_base;
  logic [2:0]       return_subchannel;
  logic [6:0]       return_word;
  logic             square_valid;
  logic             square_last;
  logic [2:0]       square_subchannel;
  logic [3:0][14:0] squared;
  logic             word_valid;
  logic             word_last;
  logic [2:0]       word_subchannel;
  logic [16:0]      word_energy;
  logic [22:0]      accumulator;
  logic [3:0][7:0]  top_byte;

  // Read the 45 words of the first symbol, then the second, for every subchannel
  assign grant = rd_req & rd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= '0;
      request_subchannel <= '0;
      request_word <= '0;
      request_base <= '0;
    end else if (start) begin
      rd_req <= num_subchannels != 3'd0;
      rd_addr <= '0;
      request_subchannel <= '0;
      request_word <= '0;
      request_base <= '0;
    end else if (grant) begin
      if (request_word != 6'd44) begin
        request_word <= request_word + 6'd1;
        rd_addr[7:0] <= rd_addr[7:0] + 8'd1;
      end else if (~rd_addr[8]) begin
        request_word <= '0;
        rd_addr <= {2'b01, request_base};
      end else begin
        request_word <= '0;
        request_subchannel <= request_subchannel + 3'd1;
        request_base <= request_base + 8'd45;
        rd_addr <= {2'b00, request_base + 8'd45};
        rd_req <= request_subchannel + 3'd1 != num_subchannels;
      end
    end
  end

  // Count the returned words, 90 to a subchannel
  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      return_subchannel <= '0;
      return_word <= '0;
    end else if (rd_valid) begin
      if (return_word != 7'd89) begin
        return_word <= return_word + 7'd1;
      end else begin
        return_word <= '0;
        return_subchannel <= return_subchannel + 3'd1;
      end
    end
  end

  // Square a magnitude from its partial products, each cross product once at double weight
  function automatic logic [14:0] square(input logic [7:0] value);
    square = '0;
    for (int i = 0; i < 8; i++) begin
      square = square + (15'(value[i]) << (2 * i));
      for (int k = i + 1; k < 8; k++)
        square = square + (15'(value[i] & value[k]) << (i + k + 1));
    end
  endfunction

  // Square the top byte of every I and Q
  for (genvar j = 0; j < 4; j++) begin : g_square
    assign top_byte[j] = rd_data[16 * j + 15] ? 8'(-rd_data[16 * j + 8 +: 8]) : rd_data[16 * j + 8 +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_last <= return_word == 7'd89;
    square_subchannel <= return_subchannel;
    for (int j = 0; j < 4; j++)
      squared[j] <= square(top_byte[j]);
  end

  // Add the four squares of a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= square_last;
    word_subchannel <= square_subchannel;
    word_energy <= 17'(squared[0]) + 17'(squared[1]) + 17'(squared[2]) + 17'(squared[3]);
  end

  // Accumulate the words of a subchannel and hand its energy on
  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      accumulator <= '0;
      subchannel_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      subchannel_valid <= word_valid & word_last;
      done <= word_valid & word_last & (word_subchannel + 3'd1 == num_subchannels);
      if (word_valid)
        accumulator <= word_last ? '0 : accumulator + 23'(word_energy);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & word_last) begin
      subchannel_energy <= accumulator + 23'(word_energy);
      subchannel_index <= word_subchannel;
    end
  end

endmodule
