// ============================================================================
// dwp_project.sv       Homography projection pipeline
// ============================================================================

module dwp_project #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 job_clear,
  input  logic                 scan_enable,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic signed [45:0]   in_u,
  input  logic signed [45:0]   in_v,
  input  logic signed [45:0]   in_w,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [20:0]   out_x32,
  output logic signed [20:0]   out_y32,
  output logic                 out_w_positive,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // --------------------------------------------------------------------------
  // Stage valids and clocks
  // --------------------------------------------------------------------------

  // Stage k holds the result of stage k - 1 when advance is high. Its data
  // registers load only with valid data, through a clock gate, and carry no
  // reset, because nothing reads them while the stage valid is low.
  localparam int STAGES = 9;

  logic [STAGES:0] stage_valid;
  logic [STAGES:1] stage_clk;

  assign stage_valid[0] = in_valid;
  assign out_valid = stage_valid[STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n | job_clear) begin
      stage_valid[STAGES:1] <= '0;
    end else if (advance) begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    dwp_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & stage_valid[k-1]),
      .test_enable (scan_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Reciprocal seed table
  // --------------------------------------------------------------------------

  // Entry k is floor(2^21 / (513 + 2k) + 1/2), packed 12 bits an entry.
  function automatic logic [3071:0] seed_rom();
    logic [3071:0] entries;
    for (int k = 0; k < 256; k++) begin
      entries[12*k +: 12] = 12'((4194304 + 513 + 2 * k) / (1026 + 4 * k));
    end
    return entries;
  endfunction

  localparam logic [3071:0] SEED = seed_rom();

  // --------------------------------------------------------------------------
  // Stage 1: leading one of w and mantissa
  // --------------------------------------------------------------------------

  logic [5:0]  lead_index;
  logic [22:0] w_mantissa;

  always_comb begin
    lead_index = 6'd0;
    for (int b = 0; b < 45; b++) begin
      if (in_w[b]) begin
        lead_index = 6'(b);
      end
    end
  end

  assign w_mantissa = 23'({in_w, 23'd0} >> lead_index);

  logic [TAG_WIDTH-1:0] stage1_tag;
  logic                 stage1_positive;
  logic [5:0]           stage1_lead;
  logic [22:0]          stage1_mantissa;
  logic signed [45:0]   stage1_u;
  logic signed [45:0]   stage1_v;

  always_ff @(posedge stage_clk[1]) begin
    stage1_tag <= in_tag;
    stage1_positive <= ~in_w[45] & (|in_w[44:0]);
    stage1_lead <= lead_index;
    stage1_mantissa <= w_mantissa;
    stage1_u <= in_u;
    stage1_v <= in_v;
  end

  // --------------------------------------------------------------------------
  // Stage 2: seed and numerator scaling
  // --------------------------------------------------------------------------

  // The mantissa and every seed have their top bit set, so neither is stored.
  // A numerator scaled by 2^(22 - lead) fits 24 bits when its bits above the
  // lead all equal its sign, otherwise it is clamped.
  logic [45:0]        above_lead;
  logic [23:0]        u_shifted;
  logic [23:0]        v_shifted;
  logic               u_overflow;
  logic               v_overflow;
  logic signed [23:0] u_scaled;
  logic signed [23:0] v_scaled;

  assign above_lead = ~46'd1 << stage1_lead;
  assign u_shifted = 24'($signed({stage1_u, 22'd0}) >>> stage1_lead);
  assign v_shifted = 24'($signed({stage1_v, 22'd0}) >>> stage1_lead);
  assign u_overflow = |((stage1_u ^ {46{stage1_u[45]}}) & above_lead);
  assign v_overflow = |((stage1_v ^ {46{stage1_v[45]}}) & above_lead);
  assign u_scaled = u_overflow ? {stage1_u[45], {23{~stage1_u[45]}}} : u_shifted;
  assign v_scaled = v_overflow ? {stage1_v[45], {23{~stage1_v[45]}}} : v_shifted;

  logic [TAG_WIDTH-1:0] stage2_tag;
  logic                 stage2_positive;
  logic [22:0]          stage2_mantissa;
  logic [10:0]          stage2_seed;
  logic signed [23:0]   stage2_su;
  logic signed [23:0]   stage2_sv;

  always_ff @(posedge stage_clk[2]) begin
    stage2_tag <= stage1_tag;
    stage2_positive <= stage1_positive;
    stage2_mantissa <= stage1_mantissa;
    stage2_seed <= SEED[12*stage1_mantissa[22:15] +: 11];
    stage2_su <= u_scaled;
    stage2_sv <= v_scaled;
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: Newton residual
  // --------------------------------------------------------------------------

  // Over all mantissas t = (2^36 - m * r0) >> 12 lies within 2^15 of 2^23, so
  // only t - 2^23 is kept, as bits 27 to 12 of -(m * r0) in 16-bit two's
  // complement. These need only the low 28 bits of m * r0 - 1, which stage 3
  // reduces to a carry-save pair and stage 4 adds.
  logic [23:0]       mantissa_full;
  logic [11:0]       seed_mantissa;
  logic [24:0][47:0] residual_terms;
  logic [95:0]       residual_pair;

  assign mantissa_full = {1'b1, stage2_mantissa};
  assign seed_mantissa = {1'b1, stage2_seed};

  always_comb begin
    residual_terms = '0;
    for (int j = 0; j < 12; j++) begin
      residual_terms[j] = 48'(mantissa_full & {24{seed_mantissa[j]}}) << j;
    end
    residual_terms[12] = 48'hfff_ffff;
  end

  assign residual_pair = carry_save(residual_terms, 13);

  logic [TAG_WIDTH-1:0] stage3_tag;
  logic                 stage3_positive;
  logic [27:0]          stage3_sum;
  logic [27:0]          stage3_carry;
  logic [10:0]          stage3_seed;
  logic signed [23:0]   stage3_su;
  logic signed [23:0]   stage3_sv;

  always_ff @(posedge stage_clk[3]) begin
    stage3_tag <= stage2_tag;
    stage3_positive <= stage2_positive;
    stage3_sum <= residual_pair[27:0];
    stage3_carry <= residual_pair[75:48];
    stage3_seed <= stage2_seed;
    stage3_su <= stage2_su;
    stage3_sv <= stage2_sv;
  end

  logic [47:0] seed_product;

  assign seed_product = prefix_sum(48'(stage3_sum), 48'(stage3_carry), 1'b0);

  logic [TAG_WIDTH-1:0] stage4_tag;
  logic                 stage4_positive;
  logic signed [15:0]   stage4_delta;
  logic [10:0]          stage4_seed;
  logic signed [23:0]   stage4_su;
  logic signed [23:0]   stage4_sv;

  always_ff @(posedge stage_clk[4]) begin
    stage4_tag <= stage3_tag;
    stage4_positive <= stage3_positive;
    stage4_delta <= ~seed_product[27:12];
    stage4_seed <= stage3_seed;
    stage4_su <= stage3_su;
    stage4_sv <= stage3_sv;
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: reciprocal r = (r0 * t) >> 11
  // --------------------------------------------------------------------------

  // With t = 2^23 + delta the product is r0 * 2^23 + r0 * delta. Stage 5
  // reduces it to a carry-save pair and stage 6 adds. Over every mantissa the
  // result stays below 2^24, so the clamp to 2^24 - 1 never acts.
  logic [11:0]       seed_full;
  logic [24:0][47:0] reciprocal_terms;
  logic [95:0]       reciprocal_pair;

  assign seed_full = {1'b1, stage4_seed};

  always_comb begin
    reciprocal_terms = '0;
    for (int j = 0; j < 12; j++) begin
      reciprocal_terms[j] = signed_term(24'(stage4_delta & {16{seed_full[j]}}), 16) << j;
    end
    reciprocal_terms[12] = 48'({2'b01, stage4_seed, 23'd0});
    reciprocal_terms[13] = sign_constant(16, 12);
  end

  assign reciprocal_pair = carry_save(reciprocal_terms, 14);

  logic [TAG_WIDTH-1:0] stage5_tag;
  logic                 stage5_positive;
  logic [34:0]          stage5_sum;
  logic [34:0]          stage5_carry;
  logic signed [23:0]   stage5_su;
  logic signed [23:0]   stage5_sv;

  always_ff @(posedge stage_clk[5]) begin
    stage5_tag <= stage4_tag;
    stage5_positive <= stage4_positive;
    stage5_sum <= reciprocal_pair[34:0];
    stage5_carry <= reciprocal_pair[82:48];
    stage5_su <= stage4_su;
    stage5_sv <= stage4_sv;
  end

  logic [47:0] reciprocal;

  assign reciprocal = prefix_sum(48'(stage5_sum), 48'(stage5_carry), 1'b0);

  logic [TAG_WIDTH-1:0] stage6_tag;
  logic                 stage6_positive;
  logic [23:0]          stage6_reciprocal;
  logic signed [23:0]   stage6_su;
  logic signed [23:0]   stage6_sv;

  always_ff @(posedge stage_clk[6]) begin
    stage6_tag <= stage5_tag;
    stage6_positive <= stage5_positive;
    stage6_reciprocal <= reciprocal[34:11];
    stage6_su <= stage5_su;
    stage6_sv <= stage5_sv;
  end

  // --------------------------------------------------------------------------
  // Stages 7 to 9: coordinates (s * r + 2^26) >> 27
  // --------------------------------------------------------------------------

  // Stage 7 reduces each 24x24 product, with 2^26 added to round to the
  // nearest 1/32 pixel, to a carry-save pair. The low 27 bits of the pair
  // give only a carry, which stage 8 resolves, and stage 9 adds the upper
  // 21 bits with it.
  localparam logic [47:0] HALF_STEP = 48'd67108864;

  logic [24:0][47:0] x_terms;
  logic [24:0][47:0] y_terms;
  logic [95:0]       x_pair;
  logic [95:0]       y_pair;

  always_comb begin
    x_terms = '0;
    y_terms = '0;
    for (int j = 0; j < 24; j++) begin
      x_terms[j] = signed_term(stage6_su & {24{stage6_reciprocal[j]}}, 24) << j;
      y_terms[j] = signed_term(stage6_sv & {24{stage6_reciprocal[j]}}, 24) << j;
    end
    x_terms[24] = sign_constant(24, 24) + HALF_STEP;
    y_terms[24] = sign_constant(24, 24) + HALF_STEP;
  end

  assign x_pair = carry_save(x_terms, 25);
  assign y_pair = carry_save(y_terms, 25);

  logic [TAG_WIDTH-1:0] stage7_tag;
  logic                 stage7_positive;
  logic [47:0]          stage7_x_sum;
  logic [47:0]          stage7_x_carry;
  logic [47:0]          stage7_y_sum;
  logic [47:0]          stage7_y_carry;

  always_ff @(posedge stage_clk[7]) begin
    stage7_tag <= stage6_tag;
    stage7_positive <= stage6_positive;
    stage7_x_sum <= x_pair[47:0];
    stage7_x_carry <= x_pair[95:48];
    stage7_y_sum <= y_pair[47:0];
    stage7_y_carry <= y_pair[95:48];
  end

  logic [47:0] x_low;
  logic [47:0] y_low;

  assign x_low = prefix_sum(48'(stage7_x_sum[26:0]), 48'(stage7_x_carry[26:0]), 1'b0);
  assign y_low = prefix_sum(48'(stage7_y_sum[26:0]), 48'(stage7_y_carry[26:0]), 1'b0);

  logic [TAG_WIDTH-1:0] stage8_tag;
  logic                 stage8_positive;
  logic                 stage8_x_low_carry;
  logic                 stage8_y_low_carry;
  logic [20:0]          stage8_x_sum;
  logic [20:0]          stage8_x_carry;
  logic [20:0]          stage8_y_sum;
  logic [20:0]          stage8_y_carry;

  always_ff @(posedge stage_clk[8]) begin
    stage8_tag <= stage7_tag;
    stage8_positive <= stage7_positive;
    stage8_x_low_carry <= x_low[27];
    stage8_y_low_carry <= y_low[27];
    stage8_x_sum <= stage7_x_sum[47:27];
    stage8_x_carry <= stage7_x_carry[47:27];
    stage8_y_sum <= stage7_y_sum[47:27];
    stage8_y_carry <= stage7_y_carry[47:27];
  end

  logic [47:0] x_coordinate;
  logic [47:0] y_coordinate;

  assign x_coordinate = prefix_sum(48'(stage8_x_sum), 48'(stage8_x_carry), stage8_x_low_carry);
  assign y_coordinate = prefix_sum(48'(stage8_y_sum), 48'(stage8_y_carry), stage8_y_low_carry);

  always_ff @(posedge stage_clk[9]) begin
    out_tag <= stage8_tag;
    out_w_positive <= stage8_positive;
    out_x32 <= x_coordinate[20:0];
    out_y32 <= y_coordinate[20:0];
  end

  // --------------------------------------------------------------------------
  // Product terms and adders
  // --------------------------------------------------------------------------

  // A signed term enters the carry-save sum with its sign bit inverted, and
  // one constant per product takes back the 2^(width - 1) that each such
  // term gains. Every sum is taken modulo 2^48.
  function automatic logic [47:0] signed_term(input logic [23:0] value, input int width);
    logic [47:0] term;
    term = 48'(value) & ((48'd1 << width) - 48'd1);
    term[width-1] = ~value[width-1];
    return term;
  endfunction

  function automatic logic [47:0] sign_constant(input int width, input int count);
    logic [47:0] constant;
    constant = '0;
    for (int j = 0; j < count; j++) begin
      constant = constant - (48'd1 << (width - 1 + j));
    end
    return constant;
  endfunction

  // Wallace reduction to a carry and a sum
  function automatic logic [95:0] carry_save(input logic [24:0][47:0] terms, input int count);
    logic [24:0][47:0] rows;
    logic [24:0][47:0] reduced;
    int size;
    int kept;
    rows = terms;
    size = count;
    while (size > 2) begin
      kept = 0;
      reduced = '0;
      for (int i = 0; i < 25; i++) begin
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

  // Kogge-Stone adder
  function automatic logic [47:0] prefix_sum(input logic [47:0] left, input logic [47:0] right, input logic carry_in);
    logic [47:0] propagate;
    logic [47:0] carry;
    logic [47:0] group_propagate;
    propagate = left ^ right;
    carry = left & right;
    carry[0] = carry[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int i = 47; i >= span; i--) begin
        carry[i] = carry[i] | (group_propagate[i] & carry[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    return propagate ^ {carry[46:0], carry_in};
  endfunction

endmodule
