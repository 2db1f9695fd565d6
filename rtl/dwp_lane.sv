// ============================================================================
// dwp_lane.sv          Bilinear interpolation lane
// ============================================================================

module dwp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_clear,
  input  logic        scan_enable,
  input  logic        advance,      // every stage holds while low
  input  logic        in_valid,     // taps present this cycle
  input  logic [31:0] taps,         // T00, T10, T01, T11 from bit 0, unregistered
  input  logic [3:0]  tap_valid,    // tap k inside the box, same order
  input  logic [4:0]  fx,
  input  logic [4:0]  fy,
  input  logic        span_border,  // window rule or refused tile
  input  logic [7:0]  border,
  output logic        out_valid,    // two cycles after the tap register
  output logic [7:0]  out_pixel
);

  // --------------------------------------------------------------------------
  // Tap register
  // --------------------------------------------------------------------------

  // The taps come straight from the register file read ports, so nothing is
  // placed ahead of this register. A span under the border rule clears every
  // tap valid, and four border taps interpolate to the border value exactly.
  // Data registers load only with valid data, through clock gates, and carry
  // no reset.
  logic        tap_loaded;
  logic        blend_valid;
  logic        tap_clk;
  logic        blend_clk;
  logic        output_clk;
  logic [7:0]  tap_pixel [4];
  logic [3:0]  tap_inside;
  logic [4:0]  tap_fx;
  logic [4:0]  tap_fy;

  always_ff @(posedge clk) begin
    if (!rst_n | job_clear) begin
      tap_loaded <= 1'b0;
      blend_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      tap_loaded <= in_valid;
      blend_valid <= tap_loaded;
      out_valid <= blend_valid;
    end
  end

  dwp_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_enable),
    .gated_clk   (tap_clk)
  );

  dwp_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (advance & tap_loaded),
    .test_enable (scan_enable),
    .gated_clk   (blend_clk)
  );

  dwp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance & blend_valid),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_inside <= tap_valid & {4{~span_border}};
    tap_fx <= fx;
    tap_fy <= fy;
    for (int k = 0; k < 4; k++) begin
      tap_pixel[k] <= taps[8*k +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal blend
  // --------------------------------------------------------------------------

  // The top row is 32 T00 + fx (T10 - T00). The bottom row minus the top row
  // is 32 (T01 - T00) + fx (T11 - T01 - T10 + T00), so the vertical blend
  // needs a single product.
  logic [7:0]         source [4];
  logic signed [8:0]  across_top;
  logic signed [8:0]  down_left;
  logic signed [9:0]  twist;
  logic [12:0]        row_top;
  logic signed [13:0] row_change;

  for (genvar k = 0; k < 4; k++) begin : g_source
    assign source[k] = tap_inside[k] ? tap_pixel[k] : border;
  end

  assign across_top = $signed({1'b0, source[1]}) - $signed({1'b0, source[0]});
  assign down_left = $signed({1'b0, source[2]}) - $signed({1'b0, source[0]});
  assign twist = 10'($signed({1'b0, source[3]}) - $signed({1'b0, source[2]})) - 10'(across_top);
  assign row_top = 13'({source[0], 5'd0} + 15'(across_top * $signed({1'b0, tap_fx})));
  assign row_change = 14'((16'(down_left) <<< 5) + 16'(twist * $signed({1'b0, tap_fx})));

  logic [12:0]        blend_top;
  logic signed [13:0] blend_change;
  logic [4:0]         blend_fy;

  always_ff @(posedge blend_clk) begin
    blend_top <= row_top;
    blend_change <= row_change;
    blend_fy <= tap_fy;
  end

  // --------------------------------------------------------------------------
  // Vertical blend and rounding
  // --------------------------------------------------------------------------

  logic [7:0] rounded;

  assign rounded = 8'(($signed({2'b00, blend_top, 5'd0}) + 20'(blend_change * $signed({1'b0, blend_fy})) + 20'sd512) >>> 10);

  always_ff @(posedge output_clk) begin
    out_pixel <= rounded;
  end

endmodule
