// CRC-24C per path

module list_decoder_crc (
  input  logic            clk,
  input  logic            start,
  input  logic            info_update,
  input  logic [3:0][3:0] parent,
  input  logic [3:0]      bit_value,
  output logic [3:0]      crc_zero
);

  localparam logic [23:0] GENERATOR = 24'hB2B117;

  logic [3:0][23:0] crc;

  // Shift one decided bit into a CRC register
  function automatic logic [23:0] crc_step(input logic [23:0] value, input logic data);
    crc_step = {value[22:0], 1'b0} ^ ((value[23] ^ data) ? GENERATOR : 24'd0);
  endfunction

  // Copy the parent's CRC, then shift in the decided bit
  for (genvar p = 0; p < 4; p++) begin : path
    logic [23:0] inherited;

    always_comb begin
      inherited = '0;
      for (int q = 0; q < 4; q++)
        inherited |= {24{parent[p][q]}} & crc[q];
    end

    always_ff @(posedge clk) begin
      if (start)
        crc[p] <= 24'hFFFFFF;
      else if (info_update)
        crc[p] <= crc_step(inherited, bit_value[p]);
    end

    assign crc_zero[p] = crc[p] == 24'd0;
  end

endmodule
