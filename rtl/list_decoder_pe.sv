// Min-sum node functions

module list_decoder_pe (
  input  logic [7:0] upper,
  input  logic [7:0] lower,
  output logic [7:0] f_value,
  output logic [7:0] sum_value,
  output logic [7:0] difference_value
);

  // LLRs are sign and magnitude, so -127 to 127 needs no saturating negation
  logic upper_sign;
  logic lower_sign;
  logic [6:0] upper_magnitude;
  logic [6:0] lower_magnitude;
  logic [7:0] sum;
  logic [7:0] lower_minus_upper;
  logic [6:0] upper_minus_lower;
  logic lower_not_smaller;
  logic [7:0] saturated_sum;
  logic [7:0] difference;

  assign upper_sign = upper[7];
  assign lower_sign = lower[7];
  assign upper_magnitude = upper[6:0];
  assign lower_magnitude = lower[6:0];

  // Compare and combine the magnitudes
  assign sum = {1'b0, upper_magnitude} + {1'b0, lower_magnitude};
  assign lower_minus_upper = {1'b0, lower_magnitude} - {1'b0, upper_magnitude};
  assign upper_minus_lower = upper_magnitude - lower_magnitude;
  assign lower_not_smaller = !lower_minus_upper[7];
  assign saturated_sum = {lower_sign, sum[7] ? 7'd127 : sum[6:0]};
  assign difference = lower_not_smaller ? {lower_sign, lower_minus_upper[6:0]} : {!lower_sign, upper_minus_lower};

  // Take the sign product and the smaller magnitude
  assign f_value = {upper_sign ^ lower_sign, lower_not_smaller ? upper_magnitude : lower_magnitude};

  // Give g for both partial sums: lower + upper and lower - upper
  assign sum_value = upper_sign == lower_sign ? saturated_sum : difference;
  assign difference_value = upper_sign == lower_sign ? difference : saturated_sum;

endmodule
