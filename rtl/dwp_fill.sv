// ============================================================================
// dwp_fill.sv          Beat gather and block fill
// ============================================================================

module dwp_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         beat_valid,
  input  logic [7:0]   beat_line,
  input  logic [1:0]   beat_index,
  input  logic [127:0] beat_data,

  output logic         bank_write_valid,
  output logic [7:0]   bank_write_line,
  output logic [511:0] bank_write_data,

  output logic         fill_done_valid,
  output logic [7:0]   fill_done_line,
  output logic [511:0] fill_done_data
);

  // ==========================================================================
  // Gather
  // ==========================================================================

  // Beats 0 to 2 of a block wait here. Beat 3 goes straight to the banks.
  wire [383:0] gathered;

  for (genvar word = 0; word < 3; word++) begin : g_word
    logic         word_enable;
    logic         word_clock;
    logic [127:0] word_data;

    assign word_enable = (beat_valid & (beat_index == 2'(word))) | !rst_n;

    dwp_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word_data <= 128'd0;
      end
      else begin
        word_data <= beat_data;
      end
    end

    assign gathered[128 * word +: 128] = word_data;
  end

  // ==========================================================================
  // Bank write and fill done
  // ==========================================================================

  assign bank_write_valid = beat_valid & (beat_index == 2'd3);
  assign bank_write_line = beat_line;
  assign bank_write_data = {beat_data, gathered};

  assign fill_done_valid = bank_write_valid;
  assign fill_done_line = beat_line;
  assign fill_done_data = bank_write_data;

endmodule
