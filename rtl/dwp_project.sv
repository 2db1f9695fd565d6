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
  localparam int STAGES = 8;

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
  // complement. These need only the low 28 bits of m * r0, formed from the
  // low six and the high six bits of r0.
  logic [23:0] mantissa_full;

  assign mantissa_full = {1'b1, stage2_mantissa};

  logic [TAG_WIDTH-1:0] stage3_tag;
  logic                 stage3_positive;
  logic [27:0]          stage3_low;
  logic [21:0]          stage3_high;
  logic [10:0]          stage3_seed;
  logic signed [23:0]   stage3_su;
  logic signed [23:0]   stage3_sv;

  always_ff @(posedge stage_clk[3]) begin
    stage3_tag <= stage2_tag;
    stage3_positive <= stage2_positive;
    stage3_low <= 28'(mantissa_full * stage2_seed[5:0]);
    stage3_high <= 22'(mantissa_full * {1'b1, stage2_seed[10:6]});
    stage3_seed <= stage2_seed;
    stage3_su <= stage2_su;
    stage3_sv <= stage2_sv;
  end

  logic [15:0] seed_product;

  assign seed_product = 16'((stage3_low + {stage3_high, 6'd0} - 28'd1) >> 12);

  logic [TAG_WIDTH-1:0] stage4_tag;
  logic                 stage4_positive;
  logic signed [15:0]   stage4_delta;
  logic [10:0]          stage4_seed;
  logic signed [23:0]   stage4_su;
  logic signed [23:0]   stage4_sv;

  always_ff @(posedge stage_clk[4]) begin
    stage4_tag <= stage3_tag;
    stage4_positive <= stage3_positive;
    stage4_delta <= ~seed_product;
    stage4_seed <= stage3_seed;
    stage4_su <= stage3_su;
    stage4_sv <= stage3_sv;
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: reciprocal r = (r0 * t) >> 11
  // --------------------------------------------------------------------------

  // With t = 2^23 + delta the product is r0 * 2^23 + r0 * delta, taken here
  // with the low and the high byte of delta. Over every mantissa the result
  // stays below 2^24, so the clamp to 2^24 - 1 never acts.
  logic [11:0]        seed_full;
  logic signed [12:0] seed_signed;

  assign seed_full = {1'b1, stage4_seed};
  assign seed_signed = $signed({1'b0, seed_full});

  logic [TAG_WIDTH-1:0] stage5_tag;
  logic                 stage5_positive;
  logic [19:0]          stage5_low;
  logic signed [20:0]   stage5_high;
  logic [10:0]          stage5_seed;
  logic signed [23:0]   stage5_su;
  logic signed [23:0]   stage5_sv;

  always_ff @(posedge stage_clk[5]) begin
    stage5_tag <= stage4_tag;
    stage5_positive <= stage4_positive;
    stage5_low <= seed_full * stage4_delta[7:0];
    stage5_high <= seed_signed * $signed(stage4_delta[15:8]);
    stage5_seed <= stage4_seed;
    stage5_su <= stage4_su;
    stage5_sv <= stage4_sv;
  end

  logic signed [35:0] seed_aligned;
  logic signed [35:0] correction_low;
  logic signed [35:0] correction_high;
  logic [23:0]        reciprocal;

  assign seed_aligned = $signed({2'b01, stage5_seed, 23'd0});
  assign correction_low = $signed({16'd0, stage5_low});
  assign correction_high = 36'(stage5_high) <<< 8;
  assign reciprocal = 24'((seed_aligned + correction_low + correction_high) >>> 11);

  logic [TAG_WIDTH-1:0] stage6_tag;
  logic                 stage6_positive;
  logic [23:0]          stage6_reciprocal;
  logic signed [23:0]   stage6_su;
  logic signed [23:0]   stage6_sv;

  always_ff @(posedge stage_clk[6]) begin
    stage6_tag <= stage5_tag;
    stage6_positive <= stage5_positive;
    stage6_reciprocal <= reciprocal;
    stage6_su <= stage5_su;
    stage6_sv <= stage5_sv;
  end

  // --------------------------------------------------------------------------
  // Stages 7 and 8: coordinates (s * r + 2^26) >> 27
  // --------------------------------------------------------------------------

  // Each 24x24 product is formed from the three bytes of r and summed in the
  // next stage, with 2^26 added to round to the nearest 1/32 pixel.
  logic signed [8:0] reciprocal_byte [3];

  for (genvar b = 0; b < 3; b++) begin : g_byte
    assign reciprocal_byte[b] = $signed({1'b0, stage6_reciprocal[8*b +: 8]});
  end

  logic [TAG_WIDTH-1:0] stage7_tag;
  logic                 stage7_positive;
  logic signed [31:0]   stage7_x [3];
  logic signed [31:0]   stage7_y [3];

  always_ff @(posedge stage_clk[7]) begin
    stage7_tag <= stage6_tag;
    stage7_positive <= stage6_positive;
    for (int b = 0; b < 3; b++) begin
      stage7_x[b] <= stage6_su * reciprocal_byte[b];
      stage7_y[b] <= stage6_sv * reciprocal_byte[b];
    end
  end

  localparam logic signed [47:0] HALF_STEP = 48'sd67108864;

  logic signed [20:0] x_coordinate;
  logic signed [20:0] y_coordinate;

  assign x_coordinate = 21'((48'(stage7_x[0]) + (48'(stage7_x[1]) <<< 8) + (48'(stage7_x[2]) <<< 16) + HALF_STEP) >>> 27);
  assign y_coordinate = 21'((48'(stage7_y[0]) + (48'(stage7_y[1]) <<< 8) + (48'(stage7_y[2]) <<< 16) + HALF_STEP) >>> 27);

  always_ff @(posedge stage_clk[8]) begin
    out_tag <= stage7_tag;
    out_w_positive <= stage7_positive;
    out_x32 <= x_coordinate;
    out_y32 <= y_coordinate;
  end

endmodule
