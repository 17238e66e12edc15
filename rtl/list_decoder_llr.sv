// Per-path node LLRs and partial sums

module list_decoder_llr (
  input  logic             clk,
  input  logic             channel_step,
  input  logic             word_step,
  input  logic             chunk_step,
  input  logic [3:0]       word,
  input  logic             g_step,
  input  logic             chunk_16_step,
  input  logic             step_16,
  input  logic             step_16_lower,
  input  logic             group_start,
  input  logic             select_step,
  input  logic             frozen_first,
  input  logic             info_metric,
  input  logic             info_choose,
  input  logic             info_update,
  input  logic             half_update,
  input  logic             group_update,
  input  logic             next_half,
  input  logic             next_choose_odd,
  input  logic             next_level_4_g,
  input  logic             next_upper_half,
  input  logic             odd_next,
  input  logic             value_sum_load,
  input  logic             value_f_load,
  input  logic             value_hold,
  input  logic [7:0]       group_bit_select,
  input  logic             partial_step,
  input  logic             block_start,
  input  logic [5:0]       position,
  input  logic [63:0]      channel_word,
  input  logic [3:0][63:0] path_word,
  input  logic [3:0][3:0]  copy_select,
  input  logic [3:0]       bit_value,
  input  logic [3:0][3:0]  group_parent,
  input  logic [3:0]       group_bit,
  output logic [3:0][7:0]  current_value,
  output logic [3:0][7:0]  frozen_value,
  output logic [3:0][31:0] node_output,
  output logic [3:0][63:0] level_32_word,
  output logic [3:0][63:0] partial_sum
);

  // copied on cloning
  logic [3:0][7:0][7:0] sum_16;
  logic [3:0][7:0][7:0] difference_16;
  logic [3:0][3:0][7:0] node_4;
  logic [3:0][3:0][7:0] sum_8;
  logic [3:0][3:0][7:0] difference_8;
  logic [3:0][7:0] decided;
  logic [3:0][7:0] value;

  // cascade and look-ahead registers of each path
  logic [3:0][3:0][7:0] chunk_32;
  logic [3:0][3:0][7:0] held_32;
  logic [3:0][3:0][7:0] chunk_16;
  logic [3:0][3:0][7:0] held_16;
  logic [3:0][3:0][7:0] lower_8;
  logic [3:0][7:0] value_zero;
  logic [3:0][7:0] value_one;

  logic [63:0] channel_llrs;
  logic [63:0] bit_mask;

  logic [3:0][3:0][7:0] a_upper;
  logic [3:0][3:0][7:0] a_lower;
  logic [3:0][3:0][7:0] a_f;
  logic [3:0][3:0][7:0] a_sum;
  logic [3:0][3:0][7:0] a_difference;
  logic [3:0][3:0][7:0] b_upper;
  logic [3:0][3:0][7:0] b_lower;
  logic [3:0][3:0][7:0] b_f;
  logic [3:0][3:0][7:0] b_sum;
  logic [3:0][3:0][7:0] b_difference;
  logic [3:0][2:0][7:0] leaf_upper;
  logic [3:0][2:0][7:0] leaf_lower;
  logic [3:0][2:0][7:0] leaf_f;
  logic [3:0][2:0][7:0] leaf_sum;
  logic [3:0][2:0][7:0] leaf_difference;
  logic [3:0][7:0] leaf_even;

  // Convert the 6-bit channel LLRs to sign and magnitude
  function automatic logic [7:0] channel_llr(input logic [5:0] code);
    logic [6:0] extended;
    extended = {code[5], code};
    channel_llr = {code[5], code[5] ? 7'(-extended) : extended};
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      channel_llrs[8 * j +: 8] = channel_llr(channel_word[6 * j +: 6]);
      channel_llrs[32 + 8 * j +: 8] = channel_llr(channel_word[24 + 6 * j +: 6]);
    end
  end

  // Mark the earlier positions of the block that a decided bit flips
  always_comb begin
    for (int i = 0; i < 64; i++)
      bit_mask[i] = (6'(i) & position) == 6'(i);
  end

  for (genvar p = 0; p < 4; p++) begin : path
    logic [7:0][7:0] sum_16_copy;
    logic [7:0][7:0] difference_16_copy;
    logic [3:0][7:0] node_4_copy;
    logic [3:0][7:0] sum_8_copy;
    logic [3:0][7:0] difference_8_copy;
    logic [7:0] decided_copy;
    logic [63:0] partial_copy;
    logic [7:0] group_partial;
    logic [63:0] source_partial;
    logic [7:0] value_copy;
    logic [7:0] decided_next;
    logic [63:0] partial_next;
    logic [7:0] decided_following;
    logic [3:0] partial_4;
    logic [3:0] partial_4_next;
    logic [1:0] partial_2;
    logic [3:0] half_node;
    logic [3:0] half_difference;
    logic [3:0] half_sum;
    logic level_f;
    logic [1:0] level_difference;
    logic [1:0] level_sum;
    logic [7:0][7:0] group_llrs;
    logic [3:0][7:0] half_input;
    logic [1:0][7:0] level_2;
    logic [3:0][7:0] a_out;
    logic [3:0][7:0] selected_16;

    // Copy the parent's state on cloning
    always_comb begin
      sum_16_copy = '0;
      difference_16_copy = '0;
      node_4_copy = '0;
      sum_8_copy = '0;
      difference_8_copy = '0;
      decided_copy = '0;
      partial_copy = '0;
      value_copy = '0;
      for (int q = 0; q < 4; q++) begin
        value_copy |= {8{copy_select[p][q]}} & (bit_value[p] ? value_one[q] : value_zero[q]);
        sum_16_copy |= {64{group_parent[p][q]}} & sum_16[q];
        difference_16_copy |= {64{group_parent[p][q]}} & difference_16[q];
        node_4_copy |= {32{copy_select[p][q]}} & node_4[q];
        sum_8_copy |= {32{copy_select[p][q]}} & sum_8[q];
        difference_8_copy |= {32{copy_select[p][q]}} & difference_8[q];
        decided_copy |= {8{copy_select[p][q]}} & decided[q];
        partial_copy |= {64{copy_select[p][q]}} & partial_sum[q];
      end
    end

    // Add the decided bit
    always_comb begin
      decided_next = decided_copy | (group_bit_select & {8{bit_value[p]}});
      partial_next = partial_copy ^ (partial_step ? path_word[p] : bit_mask & {64{bit_value[p]}});
    end

    // Encode the left halves of the group for the next cycle's g steps
    // Only an odd bit enters the encoding of the next bit's node, so the choice cycle's value of
    // one applies at odd positions alone. The node of 4 is encoded at position 3 only.
    assign decided_following = group_start || group_update ? 8'd0 : decided_next;
    assign partial_4[0] = decided_following[0] ^ decided_following[1] ^ decided_following[2] ^ next_choose_odd;
    assign partial_4[1] = decided_following[1] ^ next_choose_odd;
    assign partial_4[2] = decided_following[2] ^ next_choose_odd;
    assign partial_4[3] = next_choose_odd;
    assign partial_4_next[0] = decided_next[0] ^ decided_next[1] ^ decided_next[2] ^ decided_next[3];
    assign partial_4_next[1] = decided_next[1] ^ decided_next[3];
    assign partial_4_next[2] = decided_next[2] ^ decided_next[3];
    assign partial_4_next[3] = decided_next[3];
    assign partial_2[0] = (next_upper_half ? decided_following[4] ^ decided_following[5] : decided_following[0] ^ decided_following[1]) ^ next_choose_odd;
    assign partial_2[1] = (next_upper_half ? decided_following[5] : decided_following[1]) ^ next_choose_odd;

    // Register the fold's selects a cycle ahead, one-hot, a copy for each LLR
    // The copies of equal selects carry keep, because one merged flop would drive every bit of
    // the fold's first select ahead of two node units.
    for (genvar i = 0; i < 4; i++) begin : half
      (* keep *)
      always_ff @(posedge clk) begin
        half_node[i] <= !next_half;
        half_difference[i] <= next_half && partial_4[i];
        half_sum[i] <= next_half && !partial_4[i];
      end
    end

    always_ff @(posedge clk) begin
      level_f <= !next_level_4_g;
      for (int i = 0; i < 2; i++) begin
        level_difference[i] <= next_level_4_g && partial_2[i];
        level_sum[i] <= next_level_4_g && !partial_2[i];
      end
    end

    // Start the right group of a node of 16 from its sums and differences, after the last bit of
    // the left group has flipped all eight of its partial sums
    always_comb begin
      group_partial = '0;
      for (int q = 0; q < 4; q++) begin
        source_partial = partial_sum[q];
        for (int i = 0; i < 8; i++)
          group_partial[i] |= group_parent[p][q] & source_partial[{position[5:4], 1'b0, 3'(i)}];
      end
      for (int i = 0; i < 8; i++)
        group_llrs[i] = group_partial[i] ^ group_bit[p] ? difference_16_copy[i] : sum_16_copy[i];
    end

    // Feed node function units A: upper levels, then the first split of a group
    // The selects are one-hot and registered, so the inputs are a flat AND-OR.
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        a_upper[p][i] = ({8{channel_step}} & channel_llrs[8 * i +: 8])
                      | ({8{word_step}} & path_word[p][8 * i +: 8])
                      | ({8{group_start}} & lower_8[p][i])
                      | ({8{group_update}} & group_llrs[i]);
        a_lower[p][i] = ({8{channel_step}} & channel_llrs[32 + 8 * i +: 8])
                      | ({8{word_step}} & path_word[p][32 + 8 * i +: 8])
                      | ({8{group_start}} & chunk_16[p][i])
                      | ({8{group_update}} & group_llrs[i + 4]);
      end
    end

    // Feed node function units B: the cascade of nodes 32 and 16
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        b_upper[p][i] = step_16 ? held_16[p][i] : held_32[p][i];
        b_lower[p][i] = step_16 ? chunk_16[p][i] : chunk_32[p][i];
      end
    end

    // Fold levels 4 and 2 of the group, the node of 8 being split already
    always_comb begin
      for (int i = 0; i < 4; i++)
        half_input[i] = ({8{half_node[i]}} & node_4[p][i])
                      | ({8{half_difference[i]}} & difference_8[p][i])
                      | ({8{half_sum[i]}} & sum_8[p][i]);
      for (int i = 0; i < 2; i++) begin
        leaf_upper[p][i] = half_input[i];
        leaf_lower[p][i] = half_input[i + 2];
        level_2[i] = ({8{level_f}} & leaf_f[p][i])
                   | ({8{level_difference[i]}} & leaf_difference[p][i])
                   | ({8{level_sum[i]}} & leaf_sum[p][i]);
      end
      leaf_upper[p][2] = level_2[0];
      leaf_lower[p][2] = level_2[1];
    end

    for (genvar i = 0; i < 3; i++) begin : fold
      list_decoder_pe pe (
        .upper            (leaf_upper[p][i]),
        .lower            (leaf_lower[p][i]),
        .f_value          (leaf_f[p][i]),
        .sum_value        (leaf_sum[p][i]),
        .difference_value (leaf_difference[p][i])
      );
    end

    for (genvar i = 0; i < 4; i++) begin : unit
      list_decoder_pe a (
        .upper            (a_upper[p][i]),
        .lower            (a_lower[p][i]),
        .f_value          (a_f[p][i]),
        .sum_value        (a_sum[p][i]),
        .difference_value (a_difference[p][i])
      );
      list_decoder_pe b (
        .upper            (b_upper[p][i]),
        .lower            (b_lower[p][i]),
        .f_value          (b_f[p][i]),
        .sum_value        (b_sum[p][i]),
        .difference_value (b_difference[p][i])
      );
      assign a_out[i] = ({8{!g_step}} & a_f[p][i])
                      | ({8{g_step && partial_sum[p][{word, 2'(i)}]}} & a_difference[p][i])
                      | ({8{g_step && !partial_sum[p][{word, 2'(i)}]}} & a_sum[p][i]);
      assign selected_16[i] = partial_sum[p][{position[5], 1'b0, word[1:0], 2'(i)}] ? path_word[p][32 + 8 * i +: 8] : path_word[p][8 * i +: 8];
    end

    assign node_output[p] = a_out;
    assign level_32_word[p] = {b_difference[p], b_sum[p]};
    assign leaf_even[p] = leaf_f[p][2];
    assign current_value[p] = value[p];
    assign frozen_value[p] = frozen_first ? leaf_even[p] : value[p];

    // Run the cascade of nodes 32 and 16
    always_ff @(posedge clk) begin
      if (chunk_step) begin
        chunk_32[p] <= a_out;
        held_32[p] <= chunk_32[p];
      end
      if (chunk_16_step) begin
        chunk_16[p] <= b_f[p];
        held_16[p] <= chunk_16[p];
      end else if (select_step) begin
        chunk_16[p] <= selected_16;
        held_16[p] <= chunk_16[p];
      end
      if (step_16_lower)
        lower_8[p] <= b_f[p];
    end

    // Keep the sums and differences of nodes 16 and 8 for the later g steps
    always_ff @(posedge clk) begin
      sum_16[p] <= sum_16_copy;
      difference_16[p] <= difference_16_copy;
      if (step_16_lower) begin
        sum_16[p][3:0] <= b_sum[p];
        difference_16[p][3:0] <= b_difference[p];
      end else if (step_16) begin
        sum_16[p][7:4] <= b_sum[p];
        difference_16[p][7:4] <= b_difference[p];
      end

      node_4[p] <= node_4_copy;
      sum_8[p] <= sum_8_copy;
      difference_8[p] <= difference_8_copy;
      if (group_start || group_update) begin
        node_4[p] <= a_f[p];
        sum_8[p] <= a_sum[p];
        difference_8[p] <= a_difference[p];
      end else if (half_update) begin
        for (int i = 0; i < 4; i++)
          node_4[p][i] <= partial_4_next[i] ? difference_8_copy[i] : sum_8_copy[i];
      end

      decided[p] <= decided_following;
    end

    // Update the partial sums of the block, and clear them as the next block starts
    always_ff @(posedge clk) begin
      if (block_start)
        partial_sum[p] <= 64'd0;
      else
        partial_sum[p] <= partial_next;
    end

    // Compute the next bit's LLR ahead, for both values of an information bit
    always_ff @(posedge clk) begin
      value[p] <= ({8{info_update}} & value_copy)
                | ({8{value_sum_load}} & leaf_sum[p][2])
                | ({8{value_f_load}} & leaf_even[p])
                | ({8{value_hold}} & value[p]);
      if (info_metric)
        value_zero[p] <= odd_next ? leaf_sum[p][2] : leaf_even[p];
      if (info_choose)
        value_one[p] <= odd_next ? leaf_difference[p][2] : leaf_even[p];
    end
  end

endmodule
