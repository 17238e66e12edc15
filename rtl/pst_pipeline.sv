// PSSCH soft-bit pass-through

module pst_pipeline (
  input  logic         clk,
  input  logic [271:0] in_data,
  output logic [271:0] out_data
);

  logic [271:0] west_stage;
  logic [271:0] east_stage;

  // Pass through either reset, so neither stage has one
  always_ff @(posedge clk) begin
    west_stage <= in_data;
    east_stage <= west_stage;
  end

  assign out_data = east_stage;

endmodule
