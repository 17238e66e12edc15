// Per-path node LLRs and partial sums

module list_decoder_llr (
  input  logic                 clk,
  input  logic                 channel_step,
  input  logic                 word_step,
  input  logic                 chunk_step,
  input  logic [3:0]           word,
  input  logic                 g_step,
  input  logic                 chunk_16_step,
  input  logic                 step_16,
  input  logic                 step_16_lower,
  input  logic                 group_start,
  input  logic                 select_step,
  input  logic                 frozen_first,
  input  logic                 info_first,
  input  logic                 info_metric,
  input  logic                 info_choose,
  input  logic                 info_update,
  input  logic                 pair_hold,
  input  logic                 next_frozen,
  input  logic                 next_metric,
  input  logic                 half_update,
  input  logic                 group_update,
  input  logic [2:0]           next_bit,
  input  logic                 next_choose,
  input  logic                 next_frozen_first,
  input  logic                 next_group_update,
  input  logic                 partial_step,
  input  logic                 block_start,
  input  logic                 partial_write,
  input  logic                 step_32,
  input  logic                 node_write,
  input  logic [5:0]           position,
  input  logic                 channel_load,
  input  logic [63:0]          channel_word,
  input  logic [3:0][63:0]     path_word,
  input  logic [3:0][3:0]      copy_select,
  input  logic [3:0]           bit_value,
  input  logic [3:0][3:0][3:0] group_parent,
  input  logic [3:0]           group_bit,
  output logic [3:0][1:0][7:0] bit_pair,
  output logic [3:0][1:0][7:0] frozen_pair,
  output logic [3:0][63:0]     write_word
);

  // copied on cloning
  logic [3:0][7:0][7:0] sum_16;
  logic [3:0][7:0][7:0] difference_16;
  logic [3:0][3:0][7:0] node_4;
  logic [3:0][3:0][7:0] sum_8;
  logic [3:0][3:0][7:0] difference_8;
  logic [3:0][7:0] group_sum;
  logic [3:0][1:0][7:0] pair_zero;
  logic [3:0][1:0][7:0] pair_one;

  // cascade registers of each path
  logic [3:0][3:0][7:0] chunk_32;
  logic [3:0][3:0][7:0] held_32;
  logic [3:0][3:0][7:0] chunk_16;
  logic [3:0][3:0][7:0] held_16;
  logic [3:0][3:0][7:0] lower_8;
  logic [3:0][63:0] partial_sum;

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
  logic [3:0][3:0][7:0] leaf_upper;
  logic [3:0][3:0][7:0] leaf_lower;
  logic [3:0][3:0][7:0] leaf_f;
  logic [3:0][3:0][7:0] leaf_sum;
  logic [3:0][3:0][7:0] leaf_difference;

  // Convert the 6-bit channel LLRs to sign and magnitude
  function automatic logic [7:0] channel_llr(input logic [5:0] code);
    logic [6:0] extended;
    extended = {code[5], code};
    channel_llr = {code[5], code[5] ? 7'(-extended) : extended};
  endfunction

  // Take the sign product and the smaller magnitude, as the node units do
  function automatic logic [7:0] min_sum(input logic [7:0] upper, input logic [7:0] lower);
    min_sum = {upper[7] ^ lower[7], lower[6:0] < upper[6:0] ? lower[6:0] : upper[6:0]};
  endfunction

  // Convert the channel LLRs as they are registered, so that the node units start from flops
  always_ff @(posedge clk) begin
    if (channel_load) begin
      for (int j = 0; j < 4; j++) begin
        channel_llrs[8 * j +: 8] <= channel_llr(channel_word[6 * j +: 6]);
        channel_llrs[32 + 8 * j +: 8] <= channel_llr(channel_word[24 + 6 * j +: 6]);
      end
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
    logic [7:0] group_sum_copy;
    logic [63:0] partial_copy;
    logic [1:0][7:0] pair_copy;
    logic [7:0] group_partial;
    logic [7:0] group_sum_next;
    logic [7:0] group_sum_following;
    logic [63:0] partial_next;
    logic [3:0] half_partial;
    logic [1:0] level_partial;
    logic [3:0] half_node;
    logic [3:0] half_difference;
    logic [3:0] half_sum;
    logic [3:0] group_select;
    logic pair_input;
    logic first_input;
    logic [2:0] pair_select;
    logic [2:0] node_f_select;
    logic [2:0][1:0] node_sum_select;
    logic [2:0][1:0] node_difference_select;
    logic [2:0] load_select;
    logic [1:0][1:0][7:0] pair_g;
    logic [3:0][63:0] group_mask;
    logic [3:0][7:0] group_partial_mask;
    logic [7:0][7:0] group_llrs;
    logic [3:0][7:0] half_input;
    logic [1:0][7:0] first_pair;
    logic [2:0][1:0][7:0] next_pair;
    logic [3:0][7:0] a_out;
    logic [3:0][7:0] node_word;
    logic [3:0][7:0] selected_16;

    // Spread each copy of the choice over the two node-8 LLRs that it serves
    for (genvar q = 0; q < 4; q++) begin : spread
      for (genvar i = 0; i < 8; i++) begin : llr
        assign group_mask[q][8 * i +: 8] = {8{group_parent[p][i % 4][q]}};
        assign group_partial_mask[q][i] = group_parent[p][i % 4][q];
      end
    end

    // Copy the parent's state on cloning
    always_comb begin
      sum_16_copy = '0;
      difference_16_copy = '0;
      node_4_copy = '0;
      sum_8_copy = '0;
      difference_8_copy = '0;
      group_sum_copy = '0;
      partial_copy = '0;
      pair_copy = '0;
      for (int q = 0; q < 4; q++) begin
        pair_copy |= {16{copy_select[p][q]}} & (bit_value[p] ? pair_one[q] : pair_zero[q]);
        sum_16_copy |= group_mask[q] & sum_16[q];
        difference_16_copy |= group_mask[q] & difference_16[q];
        node_4_copy |= {32{copy_select[p][q]}} & node_4[q];
        sum_8_copy |= {32{copy_select[p][q]}} & sum_8[q];
        difference_8_copy |= {32{copy_select[p][q]}} & difference_8[q];
        group_sum_copy |= {8{copy_select[p][q]}} & group_sum[q];
        partial_copy |= {64{copy_select[p][q]}} & partial_sum[q];
      end
    end

    // Add the decided bit to the partial sums of the block and of the group of 8
    always_comb begin
      group_sum_next = group_sum_copy ^ (bit_mask[7:0] & {8{bit_value[p]}});
      partial_next = partial_copy ^ (partial_step ? path_word[p] : bit_mask & {64{bit_value[p]}});
    end

    assign group_sum_following = group_start || group_update ? 8'd0 : group_sum_next;

    // Take the partial sums that the next cycle's g steps need
    // A bit flips the sums of every earlier position that it covers, so the choice cycle, which
    // works for a current bit of one, inverts each of them.
    always_comb begin
      for (int i = 0; i < 4; i++)
        half_partial[i] = group_sum_following[i] ^ next_choose;
      level_partial[0] = group_sum_following[{next_bit[2], 2'd0}];
      level_partial[1] = group_sum_following[{next_bit[2], 2'd1}];
    end

    // Register the leaf units' selects a cycle ahead, one-hot, a copy for each LLR
    // The copies of equal selects carry keep, because one merged flop would drive every bit of
    // the units' inputs.
    for (genvar i = 0; i < 4; i++) begin : half
      (* keep *)
      always_ff @(posedge clk) begin
        half_node[i] <= !next_group_update && next_bit != 3'd3;
        half_difference[i] <= next_bit == 3'd3 && half_partial[i];
        half_sum[i] <= next_bit == 3'd3 && !half_partial[i];
        group_select[i] <= next_group_update;
      end
    end

    always_ff @(posedge clk) begin
      pair_input <= !next_group_update && !next_frozen_first;
      first_input <= next_frozen_first;
    end

    // Register the next pair's selects for each of its three registers
    // Each select is qualified by the cycle that loads its register, so that every register takes
    // one flat AND-OR after the leaf units. A frozen bit loads the bit's pair and the metric cycle
    // the pair for zero, both with the current bit at zero, and the choice cycle the pair for one.
    assign load_select[0] = next_frozen;
    assign load_select[1] = next_metric;
    assign load_select[2] = next_choose;

    for (genvar r = 0; r < 3; r++) begin : next
      always_ff @(posedge clk) begin
        pair_select[r] <= load_select[r] && !next_bit[0];
        node_f_select[r] <= load_select[r] && next_bit == 3'd3;
        for (int i = 0; i < 2; i++) begin
          node_sum_select[r][i] <= load_select[r] && next_bit[1:0] == 2'd1 && level_partial[i] == (r == 2);
          node_difference_select[r][i] <= load_select[r] && next_bit[1:0] == 2'd1 && level_partial[i] != (r == 2);
        end
      end
    end

    // Start the right group of a node of 16 from its sums and differences, after the last bit of
    // the left group has flipped all eight of its partial sums
    always_comb begin
      group_partial = '0;
      for (int q = 0; q < 4; q++)
        group_partial |= group_partial_mask[q] & group_sum[q];
      for (int i = 0; i < 8; i++)
        group_llrs[i] = group_partial[i] ^ group_bit[p] ? difference_16_copy[i] : sum_16_copy[i];
    end

    // Feed node function units A: upper levels, then the first split of a group
    // The selects are one-hot and registered, so the inputs are a flat AND-OR.
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        a_upper[p][i] = ({8{channel_step}} & channel_llrs[8 * i +: 8])
                      | ({8{word_step}} & path_word[p][8 * i +: 8])
                      | ({8{group_start}} & lower_8[p][i]);
        a_lower[p][i] = ({8{channel_step}} & channel_llrs[32 + 8 * i +: 8])
                      | ({8{word_step}} & path_word[p][32 + 8 * i +: 8])
                      | ({8{group_start}} & chunk_16[p][i]);
      end
    end

    // Feed node function units B: the cascade of nodes 32 and 16
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        b_upper[p][i] = step_16 ? held_16[p][i] : held_32[p][i];
        b_lower[p][i] = step_16 ? chunk_16[p][i] : chunk_32[p][i];
      end
    end

    // Pair the node-4 LLRs for the first bit of a group of 8, ahead of the leaf units
    assign first_pair[0] = min_sum(node_4[p][0], node_4[p][2]);
    assign first_pair[1] = min_sum(node_4[p][1], node_4[p][3]);

    // Feed the leaf units with node-4 pairs, the bit's pair or the split of a right group of 8
    always_comb begin
      for (int i = 0; i < 4; i++)
        half_input[i] = ({8{half_node[i]}} & node_4[p][i])
                      | ({8{half_difference[i]}} & difference_8[p][i])
                      | ({8{half_sum[i]}} & sum_8[p][i]);
      for (int i = 0; i < 2; i++) begin
        leaf_upper[p][i] = half_input[i] | ({8{group_select[i]}} & group_llrs[i]);
        leaf_lower[p][i] = half_input[i + 2] | ({8{group_select[i + 2]}} & group_llrs[i + 4]);
      end
      leaf_upper[p][2] = ({8{pair_input}} & bit_pair[p][0])
                       | ({8{first_input}} & first_pair[0])
                       | ({8{group_select[2]}} & group_llrs[2]);
      leaf_lower[p][2] = ({8{pair_input}} & bit_pair[p][1])
                       | ({8{first_input}} & first_pair[1])
                       | ({8{group_select[3]}} & group_llrs[6]);
      leaf_upper[p][3] = group_llrs[3];
      leaf_lower[p][3] = group_llrs[7];
    end

    for (genvar i = 0; i < 4; i++) begin : leaf
      list_decoder_pe pe (
        .upper            (leaf_upper[p][i]),
        .lower            (leaf_lower[p][i]),
        .f_value          (leaf_f[p][i]),
        .sum_value        (leaf_sum[p][i]),
        .difference_value (leaf_difference[p][i])
      );
    end

    // Form the next bit's pair
    // An odd bit's LLR stands beside 127, which the min-sum passes unchanged, so that every bit's
    // LLR is the min-sum of its pair.
    assign pair_g[0] = {8'd127, leaf_sum[p][2]};
    assign pair_g[1] = {8'd127, leaf_difference[p][2]};

    for (genvar r = 0; r < 3; r++) begin : form
      for (genvar i = 0; i < 2; i++) begin : llr
        assign next_pair[r][i] = ({8{pair_select[r]}} & pair_g[r == 2][i])
                               | ({8{node_f_select[r]}} & leaf_f[p][i])
                               | ({8{node_sum_select[r][i]}} & leaf_sum[p][i])
                               | ({8{node_difference_select[r][i]}} & leaf_difference[p][i]);
      end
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

    // Select the macro write data in one flat AND-OR, since the node units are late
    always_comb begin
      for (int i = 0; i < 4; i++)
        node_word[i] = ({8{node_write && !g_step}} & a_f[p][i])
                     | ({8{node_write && g_step && partial_sum[p][{word, 2'(i)}]}} & a_difference[p][i])
                     | ({8{node_write && g_step && !partial_sum[p][{word, 2'(i)}]}} & a_sum[p][i]);
      write_word[p] = ({64{partial_write}} & partial_sum[p])
                    | ({64{step_32}} & {b_difference[p], b_sum[p]})
                    | {node_word, node_word};
    end
    assign frozen_pair[p] = frozen_first ? first_pair : bit_pair[p];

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
      if (group_start) begin
        node_4[p] <= a_f[p];
        sum_8[p] <= a_sum[p];
        difference_8[p] <= a_difference[p];
      end else if (group_update) begin
        node_4[p] <= leaf_f[p];
        sum_8[p] <= leaf_sum[p];
        difference_8[p] <= leaf_difference[p];
      end else if (half_update) begin
        for (int i = 0; i < 4; i++)
          node_4[p][i] <= group_sum_next[i] ? difference_8_copy[i] : sum_8_copy[i];
      end

      group_sum[p] <= group_sum_following;
    end

    // Update the partial sums of the block, and clear them as the next block starts
    always_ff @(posedge clk) begin
      if (block_start)
        partial_sum[p] <= 64'd0;
      else
        partial_sum[p] <= partial_next;
    end

    // Keep the pair of the current bit, and the next bit's pair for both values of an information bit
    always_ff @(posedge clk) begin
      bit_pair[p] <= next_pair[0]
                   | ({16{info_first}} & first_pair)
                   | ({16{info_update}} & pair_copy)
                   | ({16{pair_hold}} & bit_pair[p]);
      pair_zero[p] <= next_pair[1] | ({16{!info_metric}} & pair_zero[p]);
      pair_one[p] <= next_pair[2] | ({16{!info_choose}} & pair_one[p]);
    end
  end

endmodule
