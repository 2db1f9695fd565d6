// ============================================================================
// dwp_sync.sv          Two-stage synchronizer
// ============================================================================

module dwp_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage[0] <= '0;
            stage[1] <= '0;
        end else begin
            stage[0] <= async_in;
            stage[1] <= stage[0];
        end
    end

    assign sync_out = stage[1];

endmodule
