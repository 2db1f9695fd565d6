// ============================================================================
// dwp_patch_rf.sv      Patch register file of four block slots
// ============================================================================

module dwp_patch_rf #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                scan_enable,

    input  logic                write_valid,
    input  logic [1:0]          write_slot,
    input  logic [511:0]        write_data,

    input  logic [LANES*4-1:0]  read_row0,
    input  logic [LANES*4-1:0]  read_row1,
    input  logic [LANES*4-1:0]  read_pixel0,
    input  logic [LANES*4-1:0]  read_pixel1,
    output logic [LANES*32-1:0] taps
);

    // ------------------------------------------------------------------------
    // Block slots
    // ------------------------------------------------------------------------

    // Slot {by[0], bx[0]} holds one block, row r at [64r+63:64r]. The slots
    // carry no reset, because a slot is read only after a load has written it.
    logic [3:0]   slot_write;
    logic [3:0]   slot_clk;
    logic [511:0] slot_data [4];

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [511:0] data;

        assign slot_write[s] = write_valid && write_slot == 2'(s);

        dwp_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[s]),
            .test_enable (scan_enable),
            .gated_clk   (slot_clk[s])
        );

        always_ff @(posedge slot_clk[s]) begin
            data <= write_data;
        end

        assign slot_data[s] = data;
    end

    // ------------------------------------------------------------------------
    // Row sources
    // ------------------------------------------------------------------------

    // Source row r comes from slots {r[3], 0} (even block column, low half)
    // and {r[3], 1} (odd block column, high half), row r[2:0] of each.
    logic [63:0] even_rows [16];
    logic [63:0] odd_rows  [16];

    for (genvar r = 0; r < 16; r++) begin : g_row
        assign even_rows[r] = slot_data[(r / 8) * 2][64 * (r % 8) +: 64];
        assign odd_rows[r]  = slot_data[(r / 8) * 2 + 1][64 * (r % 8) +: 64];
    end

    // ------------------------------------------------------------------------
    // Row ports and pixel choice
    // ------------------------------------------------------------------------

    // Each choice is a one-hot AND-OR over its sixteen sources, which maps
    // to about half the cells of a binary multiplexer tree.
    // Taps of lane n: T00 [7:0], T10 [15:8], T01 [23:16], T11 [31:24]
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        logic [15:0]  row0_select;
        logic [15:0]  row1_select;
        logic [15:0]  pixel0_select;
        logic [15:0]  pixel1_select;
        logic [127:0] word0;
        logic [127:0] word1;
        logic [7:0]   tap00;
        logic [7:0]   tap10;
        logic [7:0]   tap01;
        logic [7:0]   tap11;

        assign row0_select   = 16'd1 << read_row0[4*n +: 4];
        assign row1_select   = 16'd1 << read_row1[4*n +: 4];
        assign pixel0_select = 16'd1 << read_pixel0[4*n +: 4];
        assign pixel1_select = 16'd1 << read_pixel1[4*n +: 4];

        always_comb begin
            word0 = '0;
            word1 = '0;
            for (int r = 0; r < 16; r++) begin
                word0 = word0 | ({128{row0_select[r]}} & {odd_rows[r], even_rows[r]});
                word1 = word1 | ({128{row1_select[r]}} & {odd_rows[r], even_rows[r]});
            end
        end

        always_comb begin
            tap00 = '0;
            tap10 = '0;
            tap01 = '0;
            tap11 = '0;
            for (int x = 0; x < 16; x++) begin
                tap00 = tap00 | ({8{pixel0_select[x]}} & word0[8*x +: 8]);
                tap10 = tap10 | ({8{pixel1_select[x]}} & word0[8*x +: 8]);
                tap01 = tap01 | ({8{pixel0_select[x]}} & word1[8*x +: 8]);
                tap11 = tap11 | ({8{pixel1_select[x]}} & word1[8*x +: 8]);
            end
        end

        assign taps[32*n +: 32] = {tap11, tap01, tap10, tap00};
    end

endmodule
