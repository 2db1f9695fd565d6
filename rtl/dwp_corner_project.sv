// ============================================================================
// dwp_corner_project.sv  Tile corner sums and serial projection
// ============================================================================

module dwp_corner_project (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               job_clear,
  input  logic               scan_enable,
  input  logic [287:0]       cfg_h,
  input  logic               start,
  input  logic               job_first,
  input  logic               row_first,
  output logic               result_valid,
  output logic               result_y,
  output logic [1:0]         result_corner,
  output logic               result_positive,
  output logic signed [20:0] result_value
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // A tile takes 46 cycles: two set-up cycles, then rounds 0 to 4 of ten
  // phases, the last one ending at phase 3. Round k < 4 walks the sums to
  // corner k and starts its projection (head), and round k > 0 finishes
  // corner k - 1 (tail). Corners go in the order (0, 0), (15, 0), (15, 15),
  // (0, 15), and round 4 walks back to (0, 0) of the tile. P is the
  // registered product and B the registered multiplier.
  //
  //   phase  sums  head                              tail
  //   0      w                                       P = s(v) r[11:0], X
  //   1      u     lead of w                         P = s(v) r[23:12], X out
  //   2      v     m                                 Y
  //   3            B = r0 = SEED[m]                  Y out
  //   4            P = m r0
  //   5            delta
  //   6            P = delta r0
  //   7            r, s(u)
  //   8            P = s(u) r[11:0]
  //   9            P = s(u) r[23:12], s(v)
  //
  // Phase and round are one-hot, so every step above is enabled by one or
  // two flops. Round bit 0 is the set-up, which runs as phases 8 and 9.
  logic [9:0] phase;
  logic [5:0] round;
  logic       busy;
  logic       head;
  logic       tail;
  logic       first_job;
  logic       first_row;

  assign busy = |round;
  assign head = |round[4:1];
  assign tail = |round[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 10'd0;
      round <= 6'd0;
      first_job <= 1'b0;
      first_row <= 1'b0;
    end else if (job_clear) begin
      phase <= 10'd0;
      round <= 6'd0;
    end else if (start) begin
      phase <= 10'h100;
      round <= 6'h01;
      first_job <= job_first;
      first_row <= row_first;
    end else if (round[5] & phase[3]) begin
      phase <= 10'd0;
      round <= 6'd0;
    end else if (busy) begin
      phase <= {phase[8:0], phase[9]};
      round <= phase[9] ? {round[4:0], 1'b0} : round;
    end
  end

  // --------------------------------------------------------------------------
  // Walk step
  // --------------------------------------------------------------------------

  // Steps from the previous position: 16 h0 to the next tile, 15 h0 or
  // 15 h1 between corners, and 15 h1 back up in round 4. The walk in phase
  // 0, 1 or 2 takes its coefficient chosen two cycles ahead and its step
  // formed one cycle ahead, so neither the choice nor the step is in front
  // of the sum adder.
  logic               choice_opening;
  logic               choice_down;
  logic               choice_back;
  logic [1:0]         choice_row;
  logic [1:0]         choice_column;
  logic signed [31:0] choice;
  logic signed [31:0] coefficient;
  logic               step_shift;
  logic               step_flip;
  logic               step_second;

  // The walk of phase 0 or 1 is in the next round.
  assign choice_opening = phase[0] ? round[1] : round[0];
  assign choice_down = phase[0] ? (round[3] | round[5]) : (round[2] | round[4]);
  assign choice_back = phase[0] ? (round[4] | round[5]) : (round[3] | round[4]);

  always_comb begin
    choice_row = 2'd1;
    if (phase[8]) begin
      choice_row = 2'd2;
    end else if (phase[9]) begin
      choice_row = 2'd0;
    end
    choice_column = 2'd0;
    if (choice_opening) begin
      if (first_job) begin
        choice_column = 2'd2;
      end else if (first_row) begin
        choice_column = 2'd1;
      end
    end else if (choice_down) begin
      choice_column = 2'd1;
    end
  end

  always_comb begin
    case ({choice_row, choice_column})
      4'h0:    choice = cfg_h[0 +: 32];
      4'h1:    choice = cfg_h[32 +: 32];
      4'h2:    choice = cfg_h[64 +: 32];
      4'h4:    choice = cfg_h[96 +: 32];
      4'h5:    choice = cfg_h[128 +: 32];
      4'h6:    choice = cfg_h[160 +: 32];
      4'h8:    choice = cfg_h[192 +: 32];
      4'h9:    choice = cfg_h[224 +: 32];
      default: choice = cfg_h[256 +: 32];
    endcase
  end

  logic choice_clk;

  dwp_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (phase[8] | phase[9] | phase[0]),
    .test_enable (scan_enable),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    coefficient <= choice;
    step_shift <= ~(choice_opening & first_job);
    step_flip <= choice_back;
    step_second <= ~choice_opening;
  end

  // A negative term is inverted and its one comes in as the carry. At most
  // one of the two terms is negative.
  logic signed [36:0] step_first;
  logic signed [36:0] step_other;
  logic signed [36:0] step;

  assign step_first = step_shift ? (37'(coefficient) <<< 4) : 37'(coefficient);
  assign step_other = step_flip ? 37'(coefficient) : ~37'(coefficient);

  logic step_clk;

  dwp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (phase[9] | phase[0] | phase[1]),
    .test_enable (scan_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= (step_flip ? ~step_first : step_first) + (step_second ? step_other : 37'sd0) + 37'(step_flip | step_second);
  end

  // --------------------------------------------------------------------------
  // Corner sums
  // --------------------------------------------------------------------------

  // The sums of w, u and v (rows 2, 0 and 1 of H) rotate through three
  // registers in phases 0 to 2, so the adder always reads the front one and
  // the order is back to w, u, v from phase 3 on. The row origins rotate
  // with them and are rewritten at the first tile of a row. A job clear in
  // mid-tile leaves the order rotated, which is harmless because the job's
  // first tile reads neither sums nor origins.
  logic signed [45:0] sum_front;
  logic signed [45:0] sum_middle;
  logic signed [45:0] sum_back;
  logic signed [45:0] origin_front;
  logic signed [45:0] origin_middle;
  logic signed [45:0] origin_back;
  logic signed [45:0] walk_base;
  logic signed [45:0] walk_sum;
  logic               walk_origin;

  assign walk_origin = round[1] & (first_job | first_row);

  always_comb begin
    walk_base = sum_front;
    if (round[1] & first_job) begin
      walk_base = 46'sd0;
    end else if (walk_origin) begin
      walk_base = origin_front;
    end
  end

  assign walk_sum = walk_base + 46'(step);

  // Sums and origins carry no reset, because a job's first tile writes all
  // of them before any is read.
  logic walk_clk;

  dwp_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (|phase[2:0]),
    .test_enable (scan_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    sum_front <= sum_middle;
    sum_middle <= sum_back;
    sum_back <= walk_sum;
    origin_front <= origin_middle;
    origin_middle <= origin_back;
    origin_back <= walk_origin ? walk_sum : origin_front;
  end

  // --------------------------------------------------------------------------
  // Leading one of w
  // --------------------------------------------------------------------------

  // Phase 1 reads w at the back register, just after its walk.
  logic [5:0] lead_index;
  logic [5:0] lead;
  logic       positive;
  logic       lead_clk;

  always_comb begin
    lead_index = 6'd0;
    for (int b = 0; b < 45; b++) begin
      if (sum_back[b]) begin
        lead_index = 6'(b);
      end
    end
  end

  dwp_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (head & phase[1]),
    .test_enable (scan_enable),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead <= lead_index;
    positive <= ~sum_back[45] & (|sum_back[44:0]);
  end

  assign result_positive = positive;

  // --------------------------------------------------------------------------
  // Normalizing shifter
  // --------------------------------------------------------------------------

  // One shifter forms floor(a 2^(23 - lead)). For w (phase 2) this is the
  // mantissa m with bit 23 set. For u (phase 7) and v (phase 9) half of it
  // is s(a), clamped when bits of a above the lead differ from its sign.
  logic signed [45:0] shift_input;
  logic [24:0]        shifted;
  logic [45:0]        above_lead;
  logic               overflow;
  logic [23:0]        scaled;

  assign shift_input = phase[9] ? sum_back : sum_middle;
  assign shifted = 25'($signed({shift_input, 23'd0}) >>> lead);
  assign above_lead = ~46'd1 << lead;
  assign overflow = |((shift_input ^ {46{shift_input[45]}}) & above_lead);
  assign scaled = overflow ? {shift_input[45], {23{~shift_input[45]}}} : shifted[24:1];

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  // A holds m, then delta, then s(u), then s(v). B holds r0 from phase 4 to
  // phase 7, and then the halves of r, each loaded in the cycle before its
  // product.
  logic signed [24:0] operand;
  logic [11:0]        multiplier;
  logic [23:0]        reciprocal;
  logic signed [15:0] delta;
  logic signed [25:0] total;
  logic               operand_clk;
  logic               multiplier_clk;

  dwp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (head & (phase[2] | phase[5] | phase[7] | phase[9])),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (phase[2]) begin
      operand <= shifted;
    end else if (phase[5]) begin
      operand <= 25'(delta);
    end else begin
      operand <= 25'(signed'(scaled));
    end
  end

  // Entry k is floor(2^21 / (513 + 2k) + 1/2). Every entry has bit 11 set,
  // so it is not stored.
  function automatic logic [2815:0] seed_rom();
    logic [2815:0] entries;
    for (int k = 0; k < 256; k++) begin
      entries[11*k +: 11] = 11'((4194304 + 513 + 2 * k) / (1026 + 4 * k));
    end
    return entries;
  endfunction

  localparam logic [2815:0] SEED = seed_rom();

  dwp_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      ((head & (phase[3] | phase[7] | phase[8] | phase[9])) | (tail & phase[0])),
    .test_enable (scan_enable),
    .gated_clk   (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    if (phase[3]) begin
      multiplier <= {1'b1, SEED[11 * operand[22:15] +: 11]};
    end else if (phase[7]) begin
      multiplier <= total[11:0];
    end else if (phase[9]) begin
      multiplier <= reciprocal[11:0];
    end else begin
      multiplier <= reciprocal[23:12];
    end
  end

  // --------------------------------------------------------------------------
  // Product and accumulator
  // --------------------------------------------------------------------------

  // The product is registered every busy cycle as a carry-save pair and
  // resolved in the next, together with the addend.
  logic [11:0][36:0] product_terms;
  logic [73:0]       product_pair;
  logic [36:0]       product_sum;
  logic [36:0]       product_carry;
  logic              product_clk;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      product_terms[j] = ({{12{operand[24]}}, operand} & {37{multiplier[j]}}) << j;
    end
  end

  assign product_pair = carry_save(product_terms);

  dwp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product_pair[36:0];
    product_carry <= product_pair[73:37];
  end

  // The total is (P + addend) >> 11, the low bits serving only as carries.
  // Phase 5: t - 2^23 = delta = ~((m r0 - 1) >> 12), from the low 28 bits
  // of m r0. Over every mantissa delta lies within 2^15 of zero.
  // Phase 7: r = (r0 2^23 + delta r0) >> 11, which stays below 2^24, so the
  // clamp of r never acts.
  // Phases 9 and 1: partial = (s r[11:0] + 2^26) >> 12.
  // Phases 0 and 2: X or Y = (partial + s r[23:12]) >> 15.
  logic signed [24:0] partial;
  logic signed [36:0] addend;
  logic [36:0]        merged_sum;
  logic [36:0]        merged_carry;
  logic [36:0]        resolved;

  always_comb begin
    if (phase[5]) begin
      addend = -37'sd1;
    end else if (phase[7]) begin
      addend = 37'({multiplier, 23'd0});
    end else if (phase[0] | phase[2]) begin
      addend = 37'(partial);
    end else begin
      addend = 37'sd67108864;
    end
  end

  assign merged_sum = product_sum ^ product_carry ^ addend;
  assign merged_carry = ((product_sum & product_carry) | (product_sum & addend) | (product_carry & addend)) << 1;
  assign resolved = merged_sum + merged_carry;
  assign total = 26'($signed(resolved) >>> 11);
  assign delta = ~total[16:1];

  logic reciprocal_clk;
  logic partial_clk;

  dwp_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (head & phase[7]),
    .test_enable (scan_enable),
    .gated_clk   (reciprocal_clk)
  );

  dwp_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((head & phase[9]) | (tail & (|phase[2:0]))),
    .test_enable (scan_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= total[23:0];
  end

  always_ff @(posedge partial_clk) begin
    partial <= (phase[9] | phase[1]) ? total[25:1] : 25'(signed'(total[24:4]));
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // X of a corner is in the partial register in phase 1 of the next round
  // and Y in phase 3. The sign of w is valid with X only.
  assign result_valid = tail & (phase[1] | phase[3]);
  assign result_y = phase[3];
  assign result_corner = {round[4] | round[5], round[3] | round[5]};
  assign result_value = partial[20:0];

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  // Twelve sign-extended rows reduce to a sum and a carry, modulo 2^37.
  function automatic logic [73:0] carry_save(input logic [11:0][36:0] terms);
    logic [11:0][36:0] rows;
    logic [11:0][36:0] reduced;
    int size;
    int kept;
    rows = terms;
    size = 12;
    while (size > 2) begin
      kept = 0;
      reduced = '0;
      for (int i = 0; i < 12; i++) begin
        if (i % 3 == 0 && i + 2 < size) begin
          reduced[kept] = rows[i] ^ rows[i+1] ^ rows[i+2];
          reduced[kept+1] = ((rows[i] & rows[i+1]) | (rows[i] & rows[i+2]) | (rows[i+1] & rows[i+2])) << 1;
          kept = kept + 2;
        end else if (i >= size - size % 3 && i < size) begin
          reduced[kept] = rows[i];
          kept = kept + 1;
        end
      end
      rows = reduced;
      size = kept;
    end
    return {rows[1], rows[0]};
  endfunction

endmodule
