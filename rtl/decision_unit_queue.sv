// Candidate queue, strongest first

module decision_unit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] threshold,
  input  logic        insert_valid,
  input  logic [2:0]  insert_subchannel,
  input  logic [22:0] insert_energy,
  output logic        inserted,
  input  logic        select,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_last,
  output logic [2:0]  head_subchannel,
  output logic [22:0] head_energy
);

  localparam int DEPTH = 5;

  logic [DEPTH-1:0][22:0] energy;
  logic [DEPTH-1:0]       waiting;
  logic                   scanning;
  logic [2:0]             scan_index;
  logic                   found;
  logic                   better;
  logic [2:0]             waiting_count;

  // Record every subchannel above the threshold
  assign inserted = insert_valid & (insert_energy > threshold);

  always_ff @(posedge clk) begin
    if (insert_valid)
      energy[insert_subchannel] <= insert_energy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      if (insert_valid)
        waiting[insert_subchannel] <= inserted;
      if (pop)
        waiting[head_subchannel] <= 1'b0;
    end
  end

  // Scan the subchannels in ascending order for the strongest one, so that a tie keeps the lower index
  assign better = waiting[scan_index] & (~found | (energy[scan_index] > head_energy));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_index <= '0;
      found <= 1'b0;
      head_valid <= 1'b0;
    end else if (select | pop) begin
      scanning <= 1'b1;
      scan_index <= '0;
      found <= 1'b0;
      head_valid <= 1'b0;
    end else if (scanning) begin
      found <= found | better;
      if (scan_index == 3'(DEPTH - 1)) begin
        scanning <= 1'b0;
        head_valid <= found | better;
      end else begin
        scan_index <= scan_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scanning & better) begin
      head_subchannel <= scan_index;
      head_energy <= energy[scan_index];
    end
  end

  // Mark the head as the slot's last candidate when no other one waits
  always_comb begin
    waiting_count = '0;
    for (int i = 0; i < DEPTH; i++)
      waiting_count = waiting_count + 3'(waiting[i]);
  end

  assign head_last = waiting_count == 3'd1;

endmodule
