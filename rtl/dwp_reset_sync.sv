// ============================================================================
// dwp_reset_sync.sv    Reset synchronizer, retiming flops and test bypass
// ============================================================================

module dwp_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic sync_rst_n,
    output logic next_rst_n
);

    logic [1:0] stage;
    logic [1:0] retime;

    // Asserts without a clock, releases on the second edge
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Two plain flops move the assertion onto a clock edge as well, so every
    // synchronous-reset flop sees it in the same cycle and the reset tree is
    // timed as an ordinary path.
    always_ff @(posedge clk) begin
        retime <= {retime[0], stage[1]};
    end

    assign sync_rst_n = retime[1] | test_mode;

    // The reset of the next cycle, for logic that must not start anything
    // in the cycle the reset asserts
    assign next_rst_n = retime[0] | test_mode;

endmodule
