// ============================================================================
// dwp_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module dwp_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic [1:0] stage;

    // Asserts without a clock, releases on the second edge
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    assign sync_rst_n = stage[1] | test_mode;

endmodule
