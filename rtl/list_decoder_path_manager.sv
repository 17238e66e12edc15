// Path metrics and survivor choice

module list_decoder_path_manager (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 frozen_bit,
  input  logic                 info_metric,
  input  logic                 info_choose,
  input  logic                 info_update,
  input  logic [3:0][1:0][7:0] bit_pair,
  input  logic [3:0][1:0][7:0] frozen_pair,
  output logic [3:0][3:0]      parent,
  output logic [3:0][3:0]      chosen_parent,
  output logic [3:0]           bit_value,
  output logic [3:0][3:0][3:0] group_parent,
  output logic [3:0]           group_bit,
  output logic [3:0]           active,
  output logic [3:0][11:0]     metric
);

  localparam logic [11:0] METRIC_LIMIT = 12'd4095;

  logic [3:0][6:0] pending;
  logic [7:0][11:0] candidate;
  logic [3:0] hard_bit;
  logic [3:0] next_active;
  logic [3:0] chosen_active;
  logic [3:0] chosen_bit;
  logic [3:0] hard;
  logic [3:0][6:0] upper_magnitude;
  logic [3:0][6:0] lower_magnitude;
  logic [3:0] upper_smaller;
  logic [3:0] frozen_hard;
  logic [3:0][6:0] frozen_magnitude;
  logic [3:0][11:0] kept;
  logic [3:0][11:0] flipped;
  logic [3:0][11:0] inherited;
  logic [7:0] survive;

  // Take the bit's LLR as the min-sum of its pair
  // A frozen bit that opens a group forms its pair in its own cycle, so its penalty comes from a
  // pair of its own and the metric adders see only the registered pair.
  for (genvar p = 0; p < 4; p++) begin : split
    logic [6:0] frozen_upper;
    logic [6:0] frozen_lower;

    assign upper_magnitude[p] = bit_pair[p][0][6:0];
    assign lower_magnitude[p] = bit_pair[p][1][6:0];
    assign upper_smaller[p] = !(lower_magnitude[p] < upper_magnitude[p]);
    assign hard[p] = (bit_pair[p][0][7] ^ bit_pair[p][1][7]) && upper_magnitude[p] != 7'd0 && lower_magnitude[p] != 7'd0;

    assign frozen_upper = frozen_pair[p][0][6:0];
    assign frozen_lower = frozen_pair[p][1][6:0];
    assign frozen_magnitude[p] = frozen_lower < frozen_upper ? frozen_lower : frozen_upper;
    assign frozen_hard[p] = (frozen_pair[p][0][7] ^ frozen_pair[p][1][7]) && frozen_upper != 7'd0 && frozen_lower != 7'd0;
  end

  // Add penalties to a metric, saturating
  function automatic logic [11:0] add_metric(input logic [11:0] base, input logic [6:0] first,
                                             input logic [6:0] second);
    logic [12:0] total;
    total = {1'b0, base} + {6'd0, first} + {6'd0, second};
    add_metric = total[12] ? METRIC_LIMIT : total[11:0];
  endfunction

  // Offer the hard decision at the path metric, the other value with the LLR magnitude added
  // Both magnitudes of the pair are added while they are compared, because the smaller one is
  // known only after the comparison.
  for (genvar p = 0; p < 4; p++) begin : offer
    assign kept[p] = add_metric(metric[p], pending[p], 7'd0);
    assign flipped[p] = upper_smaller[p] ? add_metric(metric[p], pending[p], upper_magnitude[p])
                                         : add_metric(metric[p], pending[p], lower_magnitude[p]);
  end

  always_ff @(posedge clk) begin
    if (info_metric) begin
      for (int p = 0; p < 4; p++) begin
        candidate[2 * p] <= hard[p] ? flipped[p] : kept[p];
        candidate[2 * p + 1] <= hard[p] ? kept[p] : flipped[p];
        hard_bit[p] <= hard[p];
      end
    end
  end

  // Rank the candidates, ties to the lower index
  always_comb begin
    logic [7:0][2:0] beaten;
    logic [7:0] valid;
    logic [2:0] active_count;
    logic wins;
    for (int c = 0; c < 8; c++) begin
      valid[c] = active[c / 2];
      beaten[c] = 3'd0;
    end
    active_count = 3'd0;
    for (int p = 0; p < 4; p++)
      active_count = active_count + {2'd0, active[p]};
    for (int c = 0; c < 8; c++) begin
      for (int d = 0; d < 8; d++) begin
        // The hard decision of a path never ranks below its other value
        if (d / 2 == c / 2)
          wins = d < c ? !hard_bit[c / 2] || candidate[c] == METRIC_LIMIT : hard_bit[c / 2] && candidate[d] != METRIC_LIMIT;
        else
          wins = d < c ? candidate[d] <= candidate[c] : candidate[d] < candidate[c];
        if (d != c && valid[d] && wins)
          beaten[c] = beaten[c] + 3'd1;
      end
    end
    for (int c = 0; c < 8; c++)
      survive[c] = valid[c] && (active_count <= 3'd2 || beaten[c] < 3'd4);
  end

  // Keep or free each path, then place the clones in the lowest free paths
  always_comb begin
    logic [3:0] continues;
    logic [3:0][1:0] clone_parent;
    logic [2:0] clones;
    logic [2:0] placed;
    continues = '0;
    clone_parent = '0;
    clones = 3'd0;
    placed = 3'd0;
    chosen_parent = '0;
    chosen_bit = '0;
    chosen_active = '0;
    for (int l = 0; l < 4; l++) begin
      continues[l] = survive[2 * l] || survive[2 * l + 1];
      if (survive[2 * l] && survive[2 * l + 1]) begin
        clone_parent[clones[1:0]] = 2'(l);
        clones = clones + 3'd1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (continues[p]) begin
        chosen_parent[p] = 4'(1 << p);
        chosen_bit[p] = !survive[2 * p];
        chosen_active[p] = 1'b1;
      end else if (placed < clones) begin
        chosen_parent[p] = 4'(1 << clone_parent[placed[1:0]]);
        chosen_bit[p] = 1'b1;
        chosen_active[p] = 1'b1;
        placed = placed + 3'd1;
      end else begin
        chosen_parent[p] = 4'(1 << p);
      end
    end
  end

  // Take the metric of the chosen candidate
  for (genvar p = 0; p < 4; p++) begin : inherit
    always_comb begin
      inherited[p] = '0;
      for (int q = 0; q < 4; q++)
        inherited[p] |= {12{parent[p][q]}} & (bit_value[p] ? candidate[2 * q + 1] : candidate[2 * q]);
    end
  end

  // Hold the choice for the update cycle; outside it every path selects itself and adds no bit
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      parent[p] <= info_choose ? chosen_parent[p] : 4'(1 << p);
      bit_value[p] <= info_choose && chosen_bit[p];
    end
    if (info_choose)
      next_active <= chosen_active;
  end

  // Keep four more copies of the choice for the node-16 sums and the start of a right group of 16
  // Those copies feed the leaf units in the same cycle, so they get flops of their own, one for
  // each pair of node-8 LLRs, with keep against merging, instead of a buffer tree over the 136
  // loads of a path.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      group_parent[p] <= {4{info_choose ? chosen_parent[p] : 4'(1 << p)}};
      group_bit[p] <= info_choose && chosen_bit[p];
    end
  end

  // Update the metrics, adding each frozen bit's penalty a cycle late
  for (genvar p = 0; p < 4; p++) begin : update
    always_ff @(posedge clk) begin
      if (start) begin
        metric[p] <= 12'd0;
        pending[p] <= 7'd0;
      end else if (info_update) begin
        metric[p] <= inherited[p];
        pending[p] <= 7'd0;
      end else begin
        metric[p] <= kept[p];
        pending[p] <= frozen_bit && frozen_hard[p] ? frozen_magnitude[p] : 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 4'b0001;
    else if (start)
      active <= 4'b0001;
    else if (info_update)
      active <= next_active;
  end

endmodule
