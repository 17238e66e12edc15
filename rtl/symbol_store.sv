// Symbol store

module symbol_store #(
  parameter int NUM_READERS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         wr_en,
  input  logic [9:0]                   wr_addr,
  input  logic [63:0]                  wr_data,
  input  logic [NUM_READERS-1:0]       rd_req,
  input  logic [NUM_READERS-1:0][9:0]  rd_addr,
  output logic [NUM_READERS-1:0]       rd_grant,
  output logic [NUM_READERS-1:0]       rd_valid,
  output logic [NUM_READERS-1:0][63:0] rd_data
);

  logic [NUM_READERS-1:0] bank_request [4];
  logic [NUM_READERS-1:0] bank_grant [4];
  logic [3:0]             bank_write;
  logic [3:0]             bank_enable;
  logic [7:0]             bank_address [4];
  logic [63:0]            bank_rdata [4];
  logic [63:0]            bank_output [4];
  logic [NUM_READERS-1:0] granted_first;
  logic [NUM_READERS-1:0] granted_second;
  logic [3:0]             bank_first [NUM_READERS];
  logic [7:0]             reader_row [NUM_READERS];
  logic [3:0]             bank_second [NUM_READERS];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // Sort the requests by bank
    assign bank_write[b] = wr_en & (wr_addr[1:0] == 2'(b));

    for (genvar i = 0; i < NUM_READERS; i++) begin : g_reader
      assign bank_request[b][i] = rd_req[i] & (rd_addr[i][1:0] == 2'(b));

      // Grant the bank to the write, else to the lowest requesting reader
      if (i == 0) begin : g_first
        assign bank_grant[b][i] = bank_request[b][i] & ~bank_write[b];
      end else begin : g_later
        assign bank_grant[b][i] = bank_request[b][i] & ~bank_write[b] & ~(|bank_request[b][i-1:0]);
      end
    end

    // Drive the bank address from the write or the granted reader
    always_comb begin
      bank_address[b] = bank_write[b] ? wr_addr[9:2] : 8'd0;
      for (int i = 0; i < NUM_READERS; i++)
        bank_address[b] = bank_address[b] | ({8{bank_grant[b][i]}} & reader_row[i]);
    end

    assign bank_enable[b] = bank_write[b] | (|bank_request[b]);

    sram_256x64 bank (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );

    // Register every bank output
    always_ff @(posedge clk)
      bank_output[b] <= bank_rdata[b];
  end

  for (genvar i = 0; i < NUM_READERS; i++) begin : g_port
    assign reader_row[i] = rd_addr[i][9:2];
    assign rd_grant[i] = bank_grant[0][i] | bank_grant[1][i] | bank_grant[2][i] | bank_grant[3][i];

    // Track each grant to its data two cycles later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted_first[i] <= 1'b0;
        granted_second[i] <= 1'b0;
      end else begin
        granted_first[i] <= rd_grant[i];
        granted_second[i] <= granted_first[i];
      end
    end

    always_ff @(posedge clk) begin
      bank_first[i] <= 4'b0001 << rd_addr[i][1:0];
      bank_second[i] <= bank_first[i];
    end

    // Steer the registered bank outputs to their readers
    assign rd_valid[i] = granted_second[i];
    assign rd_data[i] = ({64{bank_second[i][0]}} & bank_output[0]) | ({64{bank_second[i][1]}} & bank_output[1])
                      | ({64{bank_second[i][2]}} & bank_output[2]) | ({64{bank_second[i][3]}} & bank_output[3]);
  end

endmodule
