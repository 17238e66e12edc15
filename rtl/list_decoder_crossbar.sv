// Path-pointer crossbar

module list_decoder_crossbar (
  input  logic             clk,
  input  logic             start,
  input  logic [3:0][63:0] macro_data,
  input  logic             read_level,
  input  logic [1:0]       read_level_index,
  input  logic             read_partial,
  input  logic [1:0]       read_partial_index,
  input  logic             write_level,
  input  logic [1:0]       write_level_index,
  input  logic             write_partial,
  input  logic [1:0]       write_partial_index,
  input  logic             read_payload,
  input  logic [3:0][3:0]  read_payload_parent,
  input  logic             read_result,
  input  logic [1:0]       read_result_path,
  input  logic [1:0]       read_payload_index,
  input  logic             write_payload,
  input  logic [1:0]       write_payload_index,
  input  logic             info_update,
  input  logic [3:0][3:0]  parent,
  output logic [3:0][63:0] path_word
);

  // Owner of each stored level (256, 128, 64, 32), partial-sum word and payload word, per path
  logic [3:0][3:0][1:0] level_owner;
  logic [3:0][2:0][1:0] partial_owner;
  logic [3:0][2:0][1:0] payload_owner;
  logic [3:0][3:0][1:0] next_level_owner;
  logic [3:0][2:0][1:0] next_partial_owner;
  logic [3:0][2:0][1:0] next_payload_owner;
  logic [3:0][1:0] word_owner;
  logic [3:0][63:0] data_register;
  logic [3:0][3:0] select;
  logic [3:0][3:0] owner_select;
  logic [3:0][3:0] parent_select;

  // Owner of the payload word that is read, seen from each path and from each path's parent
  for (genvar q = 0; q < 4; q++) begin : owner
    assign word_owner[q] = payload_owner[q][read_payload_index];
    assign owner_select[q] = 4'(1 << word_owner[q]);
  end

  for (genvar p = 0; p < 4; p++) begin : path

    // Decode the owners before the parent is known, because the choice of parent comes late
    always_comb begin
      parent_select[p] = '0;
      for (int q = 0; q < 4; q++)
        parent_select[p] |= {4{read_payload_parent[p][q]}} & owner_select[q];
    end

    // Copy the parent's row on cloning, own a level once it is written
    always_comb begin
      next_level_owner[p] = level_owner[p];
      next_partial_owner[p] = partial_owner[p];
      next_payload_owner[p] = payload_owner[p];
      if (start) begin
        next_level_owner[p] = {4{2'(p)}};
        next_partial_owner[p] = {3{2'(p)}};
        next_payload_owner[p] = {3{2'(p)}};
      end else if (info_update) begin
        next_level_owner[p] = '0;
        next_partial_owner[p] = '0;
        next_payload_owner[p] = '0;
        for (int q = 0; q < 4; q++) begin
          next_level_owner[p] |= {8{parent[p][q]}} & level_owner[q];
          next_partial_owner[p] |= {6{parent[p][q]}} & partial_owner[q];
          next_payload_owner[p] |= {6{parent[p][q]}} & payload_owner[q];
        end
        if (write_payload)
          next_payload_owner[p][write_payload_index] = 2'(p);
      end else begin
        if (write_level)
          next_level_owner[p][write_level_index] = 2'(p);
        if (write_partial)
          next_partial_owner[p][write_partial_index] = 2'(p);
      end
    end

    always_ff @(posedge clk) begin
      level_owner[p] <= next_level_owner[p];
      partial_owner[p] <= next_partial_owner[p];
      payload_owner[p] <= next_payload_owner[p];
    end

    // Pick the path's macro one cycle ahead, from the table as it will be then; a payload word
    // comes from the macro of the parent, the result from that of the reported path
    always_ff @(posedge clk) begin
      if (read_payload)
        select[p] <= parent_select[p];
      else if (read_result)
        select[p] <= owner_select[read_result_path];
      else if (read_partial)
        select[p] <= 4'(1 << next_partial_owner[p][read_partial_index]);
      else if (read_level)
        select[p] <= 4'(1 << next_level_owner[p][read_level_index]);
    end

    always_comb begin
      path_word[p] = '0;
      for (int m = 0; m < 4; m++)
        path_word[p] |= {64{select[p][m]}} & data_register[m];
    end
  end

  // Register the macro outputs once, then switch
  always_ff @(posedge clk) begin
    data_register <= macro_data;
  end

endmodule
