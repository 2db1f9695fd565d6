// ============================================================================
// dwp_out_row.sv       Output row assembly and tile stream
// ============================================================================

module dwp_out_row #(
    parameter int LANES = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               job_clear,
    input  logic               job_abort,
    input  logic               scan_enable,

    // Span results from the lanes
    input  logic               result_valid,
    input  logic [2:0]         result_slot,
    input  logic [3:0]         result_row,
    input  logic [1:0]         result_group,
    input  logic               result_tile_last,
    input  logic               result_phase,
    input  logic [LANES*8-1:0] lane_pixel,

    // Line list tile port
    output logic [2:0]         tile_slot,
    input  logic [7:0]         tile_x,
    input  logic [7:0]         tile_y,

    // Tile stream
    output logic               out_valid,
    input  logic               out_ready,
    output logic [127:0]       out_data,
    output logic [7:0]         out_tile_x,
    output logic [7:0]         out_tile_y,
    output logic [3:0]         out_row,
    output logic               out_last,

    // Credits, retirement and status
    output logic               row_credit,
    output logic               retire_tile_valid,
    output logic [2:0]         retire_tile_slot,
    output logic               row_done,
    output logic               tile_done
);

    localparam int PHASES   = 4 / LANES;
    localparam int SEGMENTS = 16 / LANES;
    localparam int ENTRIES  = 3;

    logic clear;

    assign clear = !rst_n || job_clear;

    // ========================================================================
    // Row assembly
    // ========================================================================

    // Rows are assembled in a ring of three behind the stream register, four
    // rows in all. The span sequencer starts a row only against one of four
    // credits, so nothing overflows and the lanes never stall.
    logic [1:0]                  write_pointer;
    logic [1:0]                  read_pointer;
    logic [ENTRIES-1:0]          complete;
    logic                        part_last;
    logic                        row_end;
    logic [$clog2(SEGMENTS)-1:0] segment;

    assign part_last = PHASES == 1 || result_phase;
    assign row_end   = result_valid && part_last && result_group == (result_row[0] ? 2'd0 : 2'd3);

    if (PHASES == 1) begin : g_four_lanes
        assign segment = result_group;
    end else begin : g_two_lanes
        assign segment = {result_group, result_phase};
    end

    // Segment k of a row holds pixels LANES*k to LANES*k + LANES - 1
    logic [LANES*8-1:0]          segment_data [ENTRIES*SEGMENTS];
    logic [ENTRIES*SEGMENTS-1:0] segment_write;
    logic [ENTRIES*SEGMENTS-1:0] segment_clk;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
            logic [LANES*8-1:0] data;

            assign segment_write[e*SEGMENTS + k] = result_valid && write_pointer == 2'(e) && segment == ($clog2(SEGMENTS))'(k);

            dwp_clock_gate u_gate (
                .clk         (clk),
                .enable      (segment_write[e*SEGMENTS + k]),
                .test_enable (scan_enable),
                .gated_clk   (segment_clk[e*SEGMENTS + k])
            );

            always_ff @(posedge segment_clk[e*SEGMENTS + k]) begin
                data <= lane_pixel;
            end

            assign segment_data[e*SEGMENTS + k] = data;
        end
    end

    // Tile position is taken while the tile still owns its slot
    logic [7:0] entry_tile_x [ENTRIES];
    logic [7:0] entry_tile_y [ENTRIES];
    logic [3:0] entry_row    [ENTRIES];

    assign tile_slot = result_slot;

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (clear) begin
                entry_tile_x[e] <= '0;
                entry_tile_y[e] <= '0;
                entry_row[e]    <= '0;
            end else if (result_valid && write_pointer == 2'(e)) begin
                entry_tile_x[e] <= tile_x;
                entry_tile_y[e] <= tile_y;
                entry_row[e]    <= result_row;
            end
        end
    end

    // ========================================================================
    // Stream register
    // ========================================================================

    // The register takes the oldest complete row when it is empty, or the
    // row completing in this cycle with its last segment merged in. Loading
    // only when empty keeps out_ready off the load path, at the cost of one
    // idle cycle after a stalled row, which the four-cycle row time hides.
    logic         transfer;
    logic         take_complete;
    logic         take_ending;
    logic         take;
    logic         out_clk;
    logic [127:0] next_data;

    assign transfer      = out_valid && out_ready;
    assign take_complete = !out_valid && !job_abort && complete[read_pointer];
    assign take_ending   = !out_valid && !job_abort && !complete[read_pointer] && row_end && write_pointer == read_pointer;
    assign take          = take_complete || take_ending;

    always_comb begin
        for (int k = 0; k < SEGMENTS; k++) begin
            if (take_ending && segment == ($clog2(SEGMENTS))'(k)) begin
                next_data[LANES*8*k +: LANES*8] = lane_pixel;
            end else begin
                next_data[LANES*8*k +: LANES*8] = segment_data[read_pointer*SEGMENTS + k];
            end
        end
    end

    dwp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= next_data;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            out_valid  <= 1'b0;
            out_tile_x <= '0;
            out_tile_y <= '0;
            out_row    <= '0;
            out_last   <= 1'b0;
        end else if (take_ending) begin
            out_valid  <= 1'b1;
            out_tile_x <= tile_x;
            out_tile_y <= tile_y;
            out_row    <= result_row;
            out_last   <= result_row == 4'd15;
        end else if (take_complete) begin
            out_valid  <= 1'b1;
            out_tile_x <= entry_tile_x[read_pointer];
            out_tile_y <= entry_tile_y[read_pointer];
            out_row    <= entry_row[read_pointer];
            out_last   <= entry_row[read_pointer] == 4'd15;
        end else if (transfer) begin
            out_valid <= 1'b0;
        end
    end

    // Ring pointers
    always_ff @(posedge clk) begin
        if (clear) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            complete      <= '0;
        end else begin
            if (row_end) begin
                write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
                if (!take_ending) begin
                    complete[write_pointer] <= 1'b1;
                end
            end
            if (take) begin
                read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
            end
            if (take_complete) begin
                complete[read_pointer] <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Credits, retirement and status
    // ========================================================================

    always_ff @(posedge clk) begin
        if (clear) begin
            row_credit        <= 1'b0;
            row_done          <= 1'b0;
            tile_done         <= 1'b0;
            retire_tile_valid <= 1'b0;
            retire_tile_slot  <= '0;
        end else begin
            row_credit        <= transfer;
            row_done          <= transfer;
            tile_done         <= transfer && out_last;
            retire_tile_valid <= result_valid && part_last && result_tile_last;
            if (result_valid && part_last && result_tile_last) begin
                retire_tile_slot <= result_slot;
            end
        end
    end

endmodule
