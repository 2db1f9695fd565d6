// ============================================================================
// ICGx1_ASAP7_75t_L.v  Simulation model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // Enable latch, transparent while CLK is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
