// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  logic cell_enable;

  // Keep the clock running through reset, because the gated flops reset synchronously
  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
