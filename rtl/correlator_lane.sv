// PSFCH correlator lane

module correlator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] base_phase,
  input  logic        two_antennas,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [5:0]  job_prb,
  output logic        rd_req,
  output logic [9:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        energy_valid,
  output logic [31:0] energy,
  output logic [3:0]  energy_shift,
  output logic        energy_antenna,
  output logic [5:0]  energy_prb,
  output logic        busy
);

  localparam int SHIFTS = 12;
  localparam int TERM_BITS = 18;
  localparam int PARTIAL_BITS = 20;
  localparam int SUM_BITS = 23;

  // fetch
  logic                    fetch_active;
  logic                    fetch_antenna;
  logic [2:0]              fetch_word;
  logic [5:0]              fetch_prb;
  logic [2:0]              credits_used;
  logic                    grant;

  // job tags, one entry per PRB-antenna in flight
  logic [1:0]              tag_count;
  logic [6:0]              tag [2];
  logic                    tag_push;
  logic                    tag_pop;

  // word buffer
  logic [63:0]             buffer [4];
  logic [1:0]              buffer_write;
  logic [1:0]              buffer_read;
  logic [2:0]              buffer_count;
  logic [1:0]              phase;
  logic                    slot_running;
  logic                    half;
  logic [2:0]              consume_word;
  logic                    consume;
  logic                    pop;
  logic [31:0]             element;
  logic [3:0]              element_index;

  // despreading and terms
  logic                    sum_valid;
  logic [3:0]              sum_index;
  logic [1:0]              sum_code;
  logic signed [16:0]      sum_plus;
  logic signed [16:0]      sum_minus;
  logic                    despread_valid;
  logic [3:0]              despread_index;
  logic signed [17:0]      despread_real;
  logic signed [17:0]      despread_imag;
  logic signed [17:0]      despread_real_next;
  logic signed [17:0]      despread_imag_next;
  logic                    factor_valid;
  logic [3:0]              factor_index;
  logic signed [20:0]      factor_seven_real;
  logic signed [20:0]      factor_seven_imag;
  logic signed [23:0]      factor_37_real;
  logic signed [23:0]      factor_37_imag;
  logic signed [17:0]      factor_zr;
  logic signed [17:0]      factor_zi;
  logic signed [28:0]      product_real_full;
  logic signed [28:0]      product_imag_full;
  logic                    product_valid;
  logic [3:0]              product_index;
  logic signed [17:0]      product_real;
  logic signed [17:0]      product_imag;
  logic                    product_real_exact;
  logic                    product_imag_exact;
  logic signed [17:0]      product_zr;
  logic signed [17:0]      product_zi;
  logic signed [18:0]      sum_1;
  logic signed [18:0]      sum_11;
  logic signed [18:0]      sum_2;
  logic signed [18:0]      sum_4;
  logic                    half_real;
  logic                    half_imag;
  logic signed [TERM_BITS-1:0] term_next [SHIFTS];
  logic signed [TERM_BITS-1:0] term [SHIFTS];
  logic                    term_valid;
  logic [SHIFTS-1:0]       term_select;
  logic [3:0]              term_class;
  logic                    term_half_odd;
  logic                    term_half_even;
  logic                    term_first;
  logic                    term_last;

  // partial sums of shifts 0 to 2, one per class n mod 4
  logic signed [TERM_BITS-1:0]    add_real [3];
  logic signed [TERM_BITS-1:0]    add_imag [3];
  logic [2:0]                     flag_real;
  logic [2:0]                     flag_imag;
  logic signed [PARTIAL_BITS-1:0] total_real [3];
  logic signed [PARTIAL_BITS-1:0] total_imag [3];
  logic signed [PARTIAL_BITS-1:0] ring_real [3][4];
  logic signed [PARTIAL_BITS-1:0] ring_imag [3][4];
  logic [1:0]                     count_real [3][4];
  logic [1:0]                     count_imag [3][4];
  logic [1:0]                     count_real_next [3][4];
  logic [1:0]                     count_imag_next [3][4];

  // energies
  logic signed [PARTIAL_BITS-1:0] hold_real [3][4];
  logic signed [PARTIAL_BITS-1:0] hold_imag [3][4];
  logic [1:0]                     hold_count_real [3][4];
  logic [1:0]                     hold_count_imag [3][4];
  logic [3:0]                     unload_remaining;
  logic [3:0]                     unload_position;
  logic [3:0]                     unload_position_next;
  logic [2:0]                     unload_group;
  logic [1:0]                     unload_quarter;
  logic [6:0]                     unload_tag;
  logic signed [PARTIAL_BITS-1:0] pick_real [4];
  logic signed [PARTIAL_BITS-1:0] pick_imag [4];
  logic [1:0]                     pick_count_real [4];
  logic [1:0]                     pick_count_imag [4];
  logic                           swap;
  logic [2:0]                     negate_real;
  logic [2:0]                     negate_imag;
  logic signed [PARTIAL_BITS-1:0] operand_real [4];
  logic signed [PARTIAL_BITS-1:0] operand_imag [4];
  logic [2:0]                     correction_real;
  logic [2:0]                     correction_imag;
  logic signed [SUM_BITS-1:0]     pair_real_next [2];
  logic signed [SUM_BITS-1:0]     pair_imag_next [2];
  logic                           pair_valid;
  logic [3:0]                     pair_shift;
  logic [6:0]                     pair_tag;
  logic signed [SUM_BITS-1:0]     pair_real [2];
  logic signed [SUM_BITS-1:0]     pair_imag [2];
  logic                           amplitude_valid;
  logic [3:0]                     amplitude_shift;
  logic [6:0]                     amplitude_tag;
  logic signed [SUM_BITS-1:0]     amplitude_real;
  logic signed [SUM_BITS-1:0]     amplitude_imag;
  logic signed [21:0]             limited_real;
  logic signed [21:0]             limited_imag;
  logic                           magnitude_valid;
  logic [3:0]                     magnitude_shift;
  logic [6:0]                     magnitude_tag;
  logic [15:0]                    magnitude_real;
  logic [15:0]                    magnitude_imag;
  logic                           square_valid;
  logic [3:0]                     square_shift;
  logic [6:0]                     square_tag;
  logic [30:0]                    square_real;
  logic [30:0]                    square_imag;

  // Limit a shift's sum to 22 bits
  function automatic logic signed [21:0] saturate(input logic signed [SUM_BITS-1:0] value);
    if (value[SUM_BITS-1] != value[21])
      saturate = value[SUM_BITS-1] ? -22'sh200000 : 22'sh1fffff;
    else
      saturate = value[21:0];
  endfunction

  // Square a magnitude from its partial products, each cross product once at double weight
  function automatic logic [30:0] square(input logic [15:0] value);
    square = '0;
    for (int i = 0; i < 16; i++) begin
      square = square + (31'(value[i]) << (2 * i));
      for (int j = i + 1; j < 16; j++)
        square = square + (31'(value[i] & value[j]) << (i + j + 1));
    end
  endfunction

  // Tell whether twiddle k sits on the 30 degree grid (odd k) or the 60 degree grid (even k),
  // which decides the rounding flag that its negation needs
  function automatic logic half_flag(input int k, input logic odd, input logic even);
    if (k % 3 == 0)
      half_flag = 1'b0;
    else
      half_flag = (k % 2 == 1) ? odd : even;
  endfunction

  // Fetch six words per antenna, antenna 0 first
  assign job_ready = ~fetch_active;
  assign rd_req = fetch_active & (credits_used != 3'd4) & ~((fetch_word == 3'd0) & (tag_count == 2'd2));
  assign grant = rd_req & rd_grant;
  assign tag_push = grant & (fetch_word == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_antenna <= 1'b0;
      fetch_word <= '0;
      fetch_prb <= '0;
      rd_addr <= '0;
    end else if (job_valid & job_ready) begin
      fetch_active <= 1'b1;
      fetch_antenna <= 1'b0;
      fetch_word <= '0;
      fetch_prb <= job_prb;
      rd_addr <= {2'b10, {job_prb, 2'b00} + {1'b0, job_prb, 1'b0}};
    end else if (grant) begin
      if (fetch_word != 3'd5) begin
        fetch_word <= fetch_word + 3'd1;
        rd_addr[7:0] <= rd_addr[7:0] + 8'd1;
      end else if (~fetch_antenna & two_antennas) begin
        fetch_antenna <= 1'b1;
        fetch_word <= '0;
        rd_addr <= {2'b11, rd_addr[7:0] - 8'd5};
      end else begin
        fetch_active <= 1'b0;
      end
    end
  end

  // Count the words granted and not yet consumed
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_used <= '0;
    else
      credits_used <= credits_used + 3'(grant) - 3'(pop);
  end

  // Queue the PRB and antenna of every PRB-antenna until its energies are unloaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + 2'(tag_push) - 2'(tag_pop);
    end
  end

  always_ff @(posedge clk) begin
    case ({tag_push, tag_pop})
      2'b10:
        tag[tag_count[0]] <= {fetch_antenna, fetch_prb};
      2'b01:
        tag[0] <= tag[1];
      2'b11:
        if (tag_count == 2'd1) begin
          tag[0] <= {fetch_antenna, fetch_prb};
        end else begin
          tag[0] <= tag[1];
          tag[1] <= {fetch_antenna, fetch_prb};
        end
      default: ;
    endcase
  end

  // Buffer the returned words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (rd_valid)
        buffer_write <= buffer_write + 2'd1;
      if (pop)
        buffer_read <= buffer_read + 2'd1;
      buffer_count <= buffer_count + 3'(rd_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid)
      buffer[buffer_write] <= rd_data;
  end

  // Take two words in every four-cycle slot, so that RE n always meets the partial sum of class n mod 4
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase + 2'd1;
  end

  assign consume = (phase == 2'd0) ? (buffer_count >= 3'd2) : slot_running;
  assign pop = consume & phase[0];
  assign half = phase[0];
  assign element = half ? buffer[buffer_read][63:32] : buffer[buffer_read][31:0];
  assign element_index = {consume_word, half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_running <= 1'b0;
      consume_word <= '0;
    end else begin
      slot_running <= consume & (phase != 2'd3);
      if (pop)
        consume_word <= (consume_word == 3'd5) ? 3'd0 : consume_word + 3'd1;
    end
  end

  // Form the sum and difference of I and Q, and look up the phase code
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= consume;
  end

  always_ff @(posedge clk) begin
    sum_index <= element_index;
    sum_code <= base_phase[2 * element_index +: 2];
    sum_plus <= 17'(signed'(element[15:0])) + 17'(signed'(element[31:16]));
    sum_minus <= 17'(signed'(element[15:0])) - 17'(signed'(element[31:16]));
  end

  // Multiply by the conjugate base sequence
  always_comb begin
    case (sum_code)
      2'd0: begin
        despread_real_next = -18'(sum_plus);
        despread_imag_next = 18'(sum_minus);
      end
      2'd1: begin
        despread_real_next = 18'(sum_minus);
        despread_imag_next = 18'(sum_plus);
      end
      2'd2: begin
        despread_real_next = 18'(sum_plus);
        despread_imag_next = -18'(sum_minus);
      end
      default: begin
        despread_real_next = -18'(sum_minus);
        despread_imag_next = -18'(sum_plus);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      despread_valid <= 1'b0;
    else
      despread_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    despread_index <= sum_index;
    despread_real <= despread_real_next;
    despread_imag <= despread_imag_next;
  end

  // Multiply by 3547 as 512 times 7 less 37, over two stages
  always_ff @(posedge clk) begin
    if (!rst_n)
      factor_valid <= 1'b0;
    else
      factor_valid <= despread_valid;
  end

  always_ff @(posedge clk) begin
    factor_index <= despread_index;
    factor_seven_real <= (21'(despread_real) <<< 3) - 21'(despread_real);
    factor_seven_imag <= (21'(despread_imag) <<< 3) - 21'(despread_imag);
    factor_37_real <= (24'(despread_real) <<< 5) + (24'(despread_real) <<< 2) + 24'(despread_real);
    factor_37_imag <= (24'(despread_imag) <<< 5) + (24'(despread_imag) <<< 2) + 24'(despread_imag);
    factor_zr <= despread_real;
    factor_zi <= despread_imag;
  end

  assign product_real_full = (29'(factor_seven_real) <<< 9) - 29'(factor_37_real);
  assign product_imag_full = (29'(factor_seven_imag) <<< 9) - 29'(factor_37_imag);

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= factor_valid;
  end

  // Keep the product above bit 11, and whether the bits below are zero (3547 is odd)
  always_ff @(posedge clk) begin
    product_index <= factor_index;
    product_real <= product_real_full[28:11];
    product_imag <= product_imag_full[28:11];
    product_real_exact <= factor_zr[10:0] == 11'd0;
    product_imag_exact <= factor_zi[10:0] == 11'd0;
    product_zr <= factor_zr;
    product_zi <= factor_zi;
  end

  // Round the 30 and 60 degree terms half up
  assign sum_1 = 19'(product_real) + 19'(product_zi) + 19'sd1;
  assign sum_11 = 19'(product_real) - 19'(product_zi) + 19'sd1;
  assign sum_2 = 19'(product_imag) + 19'(product_zr) + 19'sd1;
  assign sum_4 = 19'(product_imag) - 19'(product_zr) + 19'sd1;

  // Mark the terms that sit exactly at one half, where negation moves the rounding by one
  assign half_real = product_real_exact & (product_real[0] ^ product_zi[0]);
  assign half_imag = product_imag_exact & (product_imag[0] ^ product_zr[0]);

  // Derive all twelve twiddle terms, where term k + 3 is the imaginary part of term k
  always_comb begin
    term_next[0] = product_zr;
    term_next[1] = sum_1[18:1];
    term_next[2] = sum_2[18:1];
    term_next[3] = product_zi;
    term_next[4] = sum_4[18:1];
    term_next[5] = -sum_11[18:1] + 18'(half_real);
    term_next[6] = -product_zr;
    term_next[7] = -sum_1[18:1] + 18'(half_real);
    term_next[8] = -sum_2[18:1] + 18'(half_imag);
    term_next[9] = -product_zi;
    term_next[10] = -sum_4[18:1] + 18'(half_imag);
    term_next[11] = sum_11[18:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_select <= '0;
      term_class <= '0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= product_valid;
      for (int n = 0; n < SHIFTS; n++)
        term_select[n] <= product_valid & (product_index == 4'(n));
      for (int c = 0; c < 4; c++)
        term_class[c] <= product_valid & (product_index[1:0] == 2'(c));
      term_first <= product_valid & (product_index < 4'd4);
      term_last <= product_valid & (product_index == 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SHIFTS; k++)
      term[k] <= term_next[k];
    term_half_odd <= half_real;
    term_half_even <= half_imag;
  end

  // Select term (m n) mod 12 for shift m and term (m n + 3) mod 12 for its imaginary part, m = 0 to 2
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      add_real[m] = '0;
      add_imag[m] = '0;
      flag_real[m] = 1'b0;
      flag_imag[m] = 1'b0;
      for (int n = 0; n < SHIFTS; n++) begin
        add_real[m] = add_real[m] | ({TERM_BITS{term_select[n]}} & term[(m * n) % SHIFTS]);
        add_imag[m] = add_imag[m] | ({TERM_BITS{term_select[n]}} & term[(m * n + 3) % SHIFTS]);
        flag_real[m] = flag_real[m] | (term_select[n] & half_flag((m * n) % SHIFTS, term_half_odd, term_half_even));
        flag_imag[m] = flag_imag[m] | (term_select[n] & half_flag((m * n + 3) % SHIFTS, term_half_odd, term_half_even));
      end
    end
  end

  // Add each term into the partial sum of its class n mod 4. The four partial sums of a shift
  // circulate in a four-stage ring, and the first visit of a class starts it from zero.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      total_real[m] = (term_first ? '0 : ring_real[m][3]) + PARTIAL_BITS'(add_real[m]);
      total_imag[m] = (term_first ? '0 : ring_imag[m][3]) + PARTIAL_BITS'(add_imag[m]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      ring_real[m][0] <= total_real[m];
      ring_imag[m][0] <= total_imag[m];
      for (int c = 1; c < 4; c++) begin
        ring_real[m][c] <= ring_real[m][c - 1];
        ring_imag[m][c] <= ring_imag[m][c - 1];
      end
    end
  end

  // Count the half flags of the negated terms in every class, because a negated term is one above
  // the negation of the plain term when the flag is set
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      for (int c = 0; c < 4; c++) begin
        count_real_next[m][c] = count_real[m][c];
        count_imag_next[m][c] = count_imag[m][c];
        if (term_class[c]) begin
          count_real_next[m][c] = (term_first ? 2'd0 : count_real[m][c]) + 2'(flag_real[m]);
          count_imag_next[m][c] = (term_first ? 2'd0 : count_imag[m][c]) + 2'(flag_imag[m]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int c = 0; c < 4; c++) begin
        count_real[m][c] <= count_real_next[m][c];
        count_imag[m][c] <= count_imag_next[m][c];
      end
    end
  end

  // Hold the finished partial sums while the next PRB-antenna is summed
  assign tag_pop = term_last;

  always_ff @(posedge clk) begin
    if (term_last) begin
      for (int m = 0; m < 3; m++) begin
        hold_real[m][0] <= ring_real[m][2];
        hold_real[m][1] <= ring_real[m][1];
        hold_real[m][2] <= ring_real[m][0];
        hold_real[m][3] <= total_real[m];
        hold_imag[m][0] <= ring_imag[m][2];
        hold_imag[m][1] <= ring_imag[m][1];
        hold_imag[m][2] <= ring_imag[m][0];
        hold_imag[m][3] <= total_imag[m];
      end
      for (int m = 0; m < 3; m++) begin
        for (int c = 0; c < 4; c++) begin
          hold_count_real[m][c] <= count_real_next[m][c];
          hold_count_imag[m][c] <= count_imag_next[m][c];
        end
      end
      unload_tag <= tag[0];
    end
  end

  // Unload the shifts in the order 0, 6, 1, 7 and so on, so that the shifts of a pair (m, m + 6) are adjacent
  always_comb begin
    if (!rst_n || term_last)
      unload_position_next = '0;
    else if (unload_remaining != 4'd0)
      unload_position_next = unload_position + 4'd1;
    else
      unload_position_next = unload_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      unload_remaining <= '0;
    else if (term_last)
      unload_remaining <= 4'd12;
    else if (unload_remaining != 4'd0)
      unload_remaining <= unload_remaining - 4'd1;
    unload_position <= unload_position_next;
  end

  // Position q unloads shift m + 3 j with m = (q / 2) mod 3 and j = 2 (q mod 2) + q / 6
  // Decode the next position into registers, because the group and quarter selects fan out to
  // every bit of the class sums.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++)
      unload_group[m] <= (unload_position_next[3:1] % 3'd3) == 3'(m);
    unload_quarter <= {unload_position_next[0], unload_position_next >= 4'd6};
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pick_real[c] = '0;
      pick_imag[c] = '0;
      pick_count_real[c] = '0;
      pick_count_imag[c] = '0;
      for (int m = 0; m < 3; m++) begin
        pick_real[c] = pick_real[c] | ({PARTIAL_BITS{unload_group[m]}} & hold_real[m][c]);
        pick_imag[c] = pick_imag[c] | ({PARTIAL_BITS{unload_group[m]}} & hold_imag[m][c]);
        pick_count_real[c] = pick_count_real[c] | ({2{unload_group[m]}} & hold_count_real[m][c]);
        pick_count_imag[c] = pick_count_imag[c] | ({2{unload_group[m]}} & hold_count_imag[m][c]);
      end
    end
  end

  // Rebuild shift m + 3 j from the class sums: twiddle index k + 3 swaps real and imaginary parts
  // and k + 6 negates, so classes 1 to 3 enter swapped or negated by the quarter j. A negated
  // term is one above the negated plain term when its half flag is set, hence the flag counts.
  always_comb begin
    logic [1:0] j;
    j = unload_quarter;
    swap = j[0];
    negate_real = {j[0] ^ j[1], j[0], j[1]};
    negate_imag = {j[1], j[0], j[0] ^ j[1]};
    operand_real[0] = pick_real[0];
    operand_real[1] = swap ? pick_imag[1] : pick_real[1];
    operand_real[2] = pick_real[2];
    operand_real[3] = swap ? pick_imag[3] : pick_real[3];
    operand_imag[0] = pick_imag[0];
    operand_imag[1] = swap ? pick_real[1] : pick_imag[1];
    operand_imag[2] = pick_imag[2];
    operand_imag[3] = swap ? pick_real[3] : pick_imag[3];
    case (j)
      2'd0: begin
        correction_real = '0;
        correction_imag = '0;
      end
      2'd1: begin
        correction_real = 3'(pick_count_real[2]) + 3'(pick_count_imag[3]);
        correction_imag = 3'(pick_count_real[1]) + 3'(pick_count_imag[2]);
      end
      2'd2: begin
        correction_real = 3'(pick_count_real[1]) + 3'(pick_count_real[3]);
        correction_imag = 3'(pick_count_imag[1]) + 3'(pick_count_imag[3]);
      end
      default: begin
        correction_real = 3'(pick_count_imag[1]) + 3'(pick_count_real[2]);
        correction_imag = 3'(pick_count_imag[2]) + 3'(pick_count_real[3]);
      end
    endcase
    pair_real_next[0] = SUM_BITS'(operand_real[0])
                      + SUM_BITS'(signed'(operand_real[1] ^ {PARTIAL_BITS{negate_real[0]}}))
                      + SUM_BITS'(correction_real) + SUM_BITS'(negate_real[0]);
    pair_real_next[1] = SUM_BITS'(signed'(operand_real[2] ^ {PARTIAL_BITS{negate_real[1]}}))
                      + SUM_BITS'(signed'(operand_real[3] ^ {PARTIAL_BITS{negate_real[2]}}))
                      + SUM_BITS'(negate_real[1]) + SUM_BITS'(negate_real[2]);
    pair_imag_next[0] = SUM_BITS'(operand_imag[0])
                      + SUM_BITS'(signed'(operand_imag[1] ^ {PARTIAL_BITS{negate_imag[0]}}))
                      + SUM_BITS'(correction_imag) + SUM_BITS'(negate_imag[0]);
    pair_imag_next[1] = SUM_BITS'(signed'(operand_imag[2] ^ {PARTIAL_BITS{negate_imag[1]}}))
                      + SUM_BITS'(signed'(operand_imag[3] ^ {PARTIAL_BITS{negate_imag[2]}}))
                      + SUM_BITS'(negate_imag[1]) + SUM_BITS'(negate_imag[2]);
  end

  // Add the pair sums
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= unload_remaining != 4'd0;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pair_real[k] <= pair_real_next[k];
      pair_imag[k] <= pair_imag_next[k];
    end
    pair_shift <= 4'(unload_position[3:1] % 3'd3) + 4'(3 * int'(unload_quarter[0]) + 6 * int'(unload_quarter[1]));
    pair_tag <= unload_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      amplitude_valid <= 1'b0;
    else
      amplitude_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    amplitude_real <= pair_real[0] + pair_real[1];
    amplitude_imag <= pair_imag[0] + pair_imag[1];
    amplitude_shift <= pair_shift;
    amplitude_tag <= pair_tag;
  end

  // Take the magnitudes of the amplitudes above bit 6
  assign limited_real = saturate(amplitude_real);
  assign limited_imag = saturate(amplitude_imag);

  always_ff @(posedge clk) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= amplitude_valid;
  end

  always_ff @(posedge clk) begin
    magnitude_shift <= amplitude_shift;
    magnitude_tag <= amplitude_tag;
    magnitude_real <= limited_real[21] ? 16'(-limited_real[21:6]) : limited_real[21:6];
    magnitude_imag <= limited_imag[21] ? 16'(-limited_imag[21:6]) : limited_imag[21:6];
  end

  // Square the magnitudes
  always_ff @(posedge clk) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= magnitude_valid;
  end

  always_ff @(posedge clk) begin
    square_real <= square(magnitude_real);
    square_imag <= square(magnitude_imag);
    square_shift <= magnitude_shift;
    square_tag <= magnitude_tag;
  end

  // Add the two squares
  always_ff @(posedge clk) begin
    if (!rst_n)
      energy_valid <= 1'b0;
    else
      energy_valid <= square_valid;
  end

  always_ff @(posedge clk) begin
    energy <= {1'b0, square_real} + {1'b0, square_imag};
    energy_shift <= square_shift;
    energy_antenna <= square_tag[6];
    energy_prb <= square_tag[5:0];
  end

  assign busy = fetch_active | (credits_used != 3'd0) | sum_valid | despread_valid | factor_valid | product_valid
              | term_valid | (unload_remaining != 4'd0) | pair_valid | amplitude_valid | magnitude_valid
              | square_valid | energy_valid;

endmodule
