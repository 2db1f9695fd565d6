// ============================================================================
// dwp_span_seq.sv      Span sequencer, patch loads and span issue
// ============================================================================

module dwp_span_seq #(
    parameter int LANES       = 4,
    parameter int QUEUE_DEPTH = 8,
    parameter int LANE_STAGES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                job_clear,
    input  logic                scan_enable,

    // Spans from the coordinate unit
    input  logic                span_valid,
    output logic                span_ready,
    input  logic [2:0]          span_slot,
    input  logic [3:0]          span_row,
    input  logic [1:0]          span_group,
    input  logic                span_tile_last,
    input  logic                span_refused,
    input  logic [83:0]         span_x32,
    input  logic [83:0]         span_y32,

    // Line list box port
    output logic [2:0]          box_slot,
    input  logic [8:0]          box_bx0,
    input  logic [8:0]          box_bx1,
    input  logic [8:0]          box_by0,
    input  logic [8:0]          box_by1,
    input  logic                box_empty,
    input  logic                box_refused,

    // Line list query port
    output logic [2:0]          query_slot,
    output logic [5:0]          query_set,
    input  logic                query_valid,
    input  logic [1:0]          query_way,

    // Tag lookup and fill
    input  logic [255:0]        line_filling,
    input  logic                fill_done_valid,
    input  logic [7:0]          fill_done_line,
    input  logic [511:0]        fill_done_data,

    // Bank read
    output logic                bank_read_valid,
    input  logic                bank_read_ready,
    output logic [7:0]          bank_read_line,
    input  logic [511:0]        bank_read_data,

    // Register file write and read addresses
    output logic                rf_write_valid,
    output logic [1:0]          rf_write_slot,
    output logic [511:0]        rf_write_data,
    output logic [LANES*4-1:0]  rf_read_row0,
    output logic [LANES*4-1:0]  rf_read_row1,
    output logic [LANES*4-1:0]  rf_read_pixel0,
    output logic [LANES*4-1:0]  rf_read_pixel1,

    // Lane controls, aligned with the register file read
    output logic                lane_valid,
    output logic [LANES*5-1:0]  lane_fx,
    output logic [LANES*5-1:0]  lane_fy,
    output logic [LANES*4-1:0]  lane_tap_valid,
    output logic                lane_span_border,

    // Span results, aligned with the lane outputs
    output logic                result_valid,
    output logic [2:0]          result_slot,
    output logic [3:0]          result_row,
    output logic [1:0]          result_group,
    output logic                result_tile_last,
    output logic                result_phase,

    // Row credits and status
    input  logic                row_credit,
    output logic                window_pulse
);

    localparam int PHASES      = 4 / LANES;
    localparam int ROW_CREDITS = 4;
    localparam int DELAY       = LANE_STAGES + 1;
    localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);

    // Pixel fields
    localparam int PIXEL_WIDTH = 22;
    localparam int PX_XI       = 0;
    localparam int PX_YI       = 4;
    localparam int PX_FX       = 8;
    localparam int PX_FY       = 13;
    localparam int PX_TAPS     = 18;

    // Look-ahead fields of a queue entry
    localparam int LA_COL_EVEN  = 0;
    localparam int LA_COL_ODD   = 8;
    localparam int LA_ROW_EVEN  = 16;
    localparam int LA_ROW_ODD   = 24;
    localparam int LA_SLOT      = 32;
    localparam int LA_ROW_FIRST = 35;
    localparam int LOOK_WIDTH   = 36;

    // Issue fields of a queue entry
    localparam int PL_PIXELS    = 0;
    localparam int PL_BORDER    = 88;
    localparam int PL_SLOT      = 89;
    localparam int PL_ROW       = 92;
    localparam int PL_GROUP     = 96;
    localparam int PL_LAST      = 98;
    localparam int ISSUE_WIDTH  = 99;

    // Load states of a context
    localparam logic [2:0] IDLE   = 3'd0;
    localparam logic [2:0] QUERY  = 3'd1;
    localparam logic [2:0] LINE   = 3'd2;
    localparam logic [2:0] READ   = 3'd3;
    localparam logic [2:0] LOADED = 3'd4;

    logic clear;

    assign clear = !rst_n || job_clear;

    // Smallest and largest of four from the six pairwise compares in
    // parallel, one compare deep
    function automatic logic [31:0] extremes(input logic signed [15:0] a, input logic signed [15:0] b,
                                             input logic signed [15:0] c, input logic signed [15:0] d);
        logic ab, ac, ad, bc, bd, cd;
        logic [15:0] low, high;
        ab = a < b;
        ac = a < c;
        ad = a < d;
        bc = b < c;
        bd = b < d;
        cd = c < d;
        low = ({16{ab && ac && ad}} & a)
            | ({16{!ab && bc && bd}} & b)
            | ({16{!ac && !bc && cd}} & c)
            | ({16{!ad && !bd && !cd}} & d);
        high = ({16{!ab && !ac && !ad}} & a)
             | ({16{ab && !bc && !bd}} & b)
             | ({16{ac && bc && !cd}} & c)
             | ({16{ad && bd && cd}} & d);
        return {high, low};
    endfunction

    // ========================================================================
    // Stage 1: tap validity and group extent
    // ========================================================================

    // The coordinate unit holds its span in its own output register, so the
    // first stage works on span_* directly and takes the span as it advances.
    logic                   advance;
    logic                   push;
    logic                   pop;
    logic [QUEUE_DEPTH-1:0] entry_valid;

    // The input side moves only while the queue has room, so span_ready
    // comes from a register and never from the issue decision.
    assign advance    = !entry_valid[QUEUE_DEPTH-1];
    assign span_ready = advance;

    // The box of the span's tile is only registered here. Its compares with
    // the tap blocks wait for stage 2, which keeps them off the line list's
    // box choice.
    assign box_slot = span_slot;

    // Pixel positions
    logic signed [15:0] pixel_x  [4];
    logic signed [15:0] pixel_y  [4];
    logic [4:0]         pixel_fx [4];
    logic [4:0]         pixel_fy [4];

    for (genvar q = 0; q < 4; q++) begin : g_pixel
        assign pixel_x[q]  = span_x32[21*q + 5 +: 16];
        assign pixel_y[q]  = span_y32[21*q + 5 +: 16];
        assign pixel_fx[q] = span_x32[21*q +: 5];
        assign pixel_fy[q] = span_y32[21*q +: 5];
    end

    // Pixel extent of the group
    logic signed [15:0] min_x;
    logic signed [15:0] max_x;
    logic signed [15:0] min_y;
    logic signed [15:0] max_y;

    assign {max_x, min_x} = extremes(pixel_x[0], pixel_x[1], pixel_x[2], pixel_x[3]);
    assign {max_y, min_y} = extremes(pixel_y[0], pixel_y[1], pixel_y[2], pixel_y[3]);

    // ========================================================================
    // Stage 2: window clipped to the box
    // ========================================================================

    logic               stage2_valid;
    logic               stage2_clk;
    logic [2:0]         stage2_slot;
    logic [3:0]         stage2_row;
    logic [1:0]         stage2_group;
    logic               stage2_tile_last;
    logic               stage2_refused;
    logic               stage2_empty;
    logic [8:0]         stage2_bx0;
    logic [8:0]         stage2_bx1;
    logic [8:0]         stage2_by0;
    logic [8:0]         stage2_by1;
    logic signed [15:0] stage2_min_x;
    logic signed [15:0] stage2_max_x;
    logic signed [15:0] stage2_min_y;
    logic signed [15:0] stage2_max_y;
    logic signed [15:0] stage2_x  [4];
    logic signed [15:0] stage2_y  [4];
    logic [4:0]         stage2_fx [4];
    logic [4:0]         stage2_fy [4];

    always_ff @(posedge clk) begin
        if (clear) begin
            stage2_valid <= 1'b0;
        end else if (advance) begin
            stage2_valid <= span_valid;
        end
    end

    dwp_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (advance && span_valid),
        .test_enable (scan_enable),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2_slot      <= span_slot;
        stage2_row       <= span_row;
        stage2_group     <= span_group;
        stage2_tile_last <= span_tile_last;
        stage2_refused   <= span_refused || box_refused;
        stage2_empty     <= box_empty;
        stage2_bx0       <= box_bx0;
        stage2_bx1       <= box_bx1;
        stage2_by0       <= box_by0;
        stage2_by1       <= box_by1;
        stage2_min_x     <= min_x;
        stage2_max_x     <= max_x;
        stage2_min_y     <= min_y;
        stage2_max_y     <= max_y;
        for (int q = 0; q < 4; q++) begin
            stage2_x[q]  <= pixel_x[q];
            stage2_y[q]  <= pixel_y[q];
            stage2_fx[q] <= pixel_fx[q];
            stage2_fy[q] <= pixel_fy[q];
        end
    end

    // Block range of the taps: min(xi) >> 3 to (max(xi) + 1) >> 3
    logic signed [16:0] max_x_next;
    logic signed [16:0] max_y_next;
    logic signed [13:0] span_x0;
    logic signed [13:0] span_x1;
    logic signed [13:0] span_y0;
    logic signed [13:0] span_y1;
    logic signed [13:0] clip_x0;
    logic signed [13:0] clip_x1;
    logic signed [13:0] clip_y0;
    logic signed [13:0] clip_y1;
    logic signed [13:0] stage2_box_x0;
    logic signed [13:0] stage2_box_x1;
    logic signed [13:0] stage2_box_y0;
    logic signed [13:0] stage2_box_y1;

    assign stage2_box_x0 = {5'd0, stage2_bx0};
    assign stage2_box_x1 = {5'd0, stage2_bx1};
    assign stage2_box_y0 = {5'd0, stage2_by0};
    assign stage2_box_y1 = {5'd0, stage2_by1};

    // Tap blocks inside the box. Fields kept per pixel: xi[3:0], yi[3:0],
    // fx, fy and the four tap flags T00, T10, T01, T11 from bit 0 up.
    logic [87:0] stage2_pixels;

    for (genvar q = 0; q < 4; q++) begin : g_tap
        logic signed [13:0] block_x0;
        logic signed [13:0] block_x1;
        logic signed [13:0] block_y0;
        logic signed [13:0] block_y1;
        logic               inside_x;
        logic               inside_x1;
        logic               inside_y;
        logic               inside_y1;

        assign block_x0 = 14'(stage2_x[q] >>> 3);
        assign block_y0 = 14'(stage2_y[q] >>> 3);
        assign block_x1 = (stage2_x[q][2:0] == 3'd7) ? block_x0 + 14'sd1 : block_x0;
        assign block_y1 = (stage2_y[q][2:0] == 3'd7) ? block_y0 + 14'sd1 : block_y0;

        assign inside_x  = block_x0 >= stage2_box_x0 && block_x0 <= stage2_box_x1;
        assign inside_x1 = block_x1 >= stage2_box_x0 && block_x1 <= stage2_box_x1;
        assign inside_y  = block_y0 >= stage2_box_y0 && block_y0 <= stage2_box_y1;
        assign inside_y1 = block_y1 >= stage2_box_y0 && block_y1 <= stage2_box_y1;

        assign stage2_pixels[PIXEL_WIDTH*q + PX_XI +: 4]   = stage2_x[q][3:0];
        assign stage2_pixels[PIXEL_WIDTH*q + PX_YI +: 4]   = stage2_y[q][3:0];
        assign stage2_pixels[PIXEL_WIDTH*q + PX_FX +: 5]   = stage2_fx[q];
        assign stage2_pixels[PIXEL_WIDTH*q + PX_FY +: 5]   = stage2_fy[q];
        assign stage2_pixels[PIXEL_WIDTH*q + PX_TAPS + 0] = !stage2_empty && inside_x && inside_y;
        assign stage2_pixels[PIXEL_WIDTH*q + PX_TAPS + 1] = !stage2_empty && inside_x1 && inside_y;
        assign stage2_pixels[PIXEL_WIDTH*q + PX_TAPS + 2] = !stage2_empty && inside_x && inside_y1;
        assign stage2_pixels[PIXEL_WIDTH*q + PX_TAPS + 3] = !stage2_empty && inside_x1 && inside_y1;
    end

    assign max_x_next = stage2_max_x + 17'sd1;
    assign max_y_next = stage2_max_y + 17'sd1;
    assign span_x0    = 14'(stage2_min_x >>> 3);
    assign span_y0    = 14'(stage2_min_y >>> 3);
    assign span_x1    = 14'(max_x_next >>> 3);
    assign span_y1    = 14'(max_y_next >>> 3);

    assign clip_x0 = (span_x0 > stage2_box_x0) ? span_x0 : stage2_box_x0;
    assign clip_x1 = (span_x1 < stage2_box_x1) ? span_x1 : stage2_box_x1;
    assign clip_y0 = (span_y0 > stage2_box_y0) ? span_y0 : stage2_box_y0;
    assign clip_y1 = (span_y1 < stage2_box_y1) ? span_y1 : stage2_box_y1;

    // ========================================================================
    // Stage 3: window rule and needed blocks
    // ========================================================================

    logic               stage3_valid;
    logic               stage3_clk;
    logic [2:0]         stage3_slot;
    logic [3:0]         stage3_row;
    logic [1:0]         stage3_group;
    logic               stage3_tile_last;
    logic               stage3_refused;
    logic               stage3_empty;
    logic signed [13:0] stage3_clip_x0;
    logic signed [13:0] stage3_clip_x1;
    logic signed [13:0] stage3_clip_y0;
    logic signed [13:0] stage3_clip_y1;
    logic [87:0]        stage3_pixels;

    always_ff @(posedge clk) begin
        if (clear) begin
            stage3_valid <= 1'b0;
        end else if (advance) begin
            stage3_valid <= stage2_valid;
        end
    end

    dwp_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (advance && stage2_valid),
        .test_enable (scan_enable),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        stage3_slot      <= stage2_slot;
        stage3_row       <= stage2_row;
        stage3_group     <= stage2_group;
        stage3_tile_last <= stage2_tile_last;
        stage3_refused   <= stage2_refused;
        stage3_empty     <= stage2_empty;
        stage3_clip_x0   <= clip_x0;
        stage3_clip_x1   <= clip_x1;
        stage3_clip_y0   <= clip_y0;
        stage3_clip_y1   <= clip_y1;
        stage3_pixels    <= stage2_pixels;
    end

    logic signed [14:0] extent_x;
    logic signed [14:0] extent_y;
    logic               window;
    logic               covered;
    logic [1:0]         need_column;
    logic [1:0]         need_row;
    logic [7:0]         column_even;
    logic [7:0]         column_odd;
    logic [7:0]         row_even;
    logic [7:0]         row_odd;
    logic [3:0]         need;
    logic               row_first;
    logic [LOOK_WIDTH-1:0]  new_look;
    logic [ISSUE_WIDTH-1:0] new_issue;

    assign extent_x = stage3_clip_x1 - stage3_clip_x0;
    assign extent_y = stage3_clip_y1 - stage3_clip_y0;

    assign window  = !stage3_refused && (extent_x > 15'sd1 || extent_y > 15'sd1);
    assign covered = !stage3_refused && !stage3_empty && !window && extent_x >= 15'sd0 && extent_y >= 15'sd0;

    // Slot {p, q} takes the block of the window whose row and column have
    // parities p and q. Only bits [8:1] are kept, the parity is the slot.
    assign need_column[0] = !stage3_clip_x0[0] || extent_x == 15'sd1;
    assign need_column[1] = stage3_clip_x0[0] || extent_x == 15'sd1;
    assign need_row[0]    = !stage3_clip_y0[0] || extent_y == 15'sd1;
    assign need_row[1]    = stage3_clip_y0[0] || extent_y == 15'sd1;

    assign column_odd  = stage3_clip_x0[8:1];
    assign column_even = stage3_clip_x0[0] ? stage3_clip_x0[8:1] + 8'd1 : stage3_clip_x0[8:1];
    assign row_odd     = stage3_clip_y0[8:1];
    assign row_even    = stage3_clip_y0[0] ? stage3_clip_y0[8:1] + 8'd1 : stage3_clip_y0[8:1];

    assign need[0] = covered && need_row[0] && need_column[0];
    assign need[1] = covered && need_row[0] && need_column[1];
    assign need[2] = covered && need_row[1] && need_column[0];
    assign need[3] = covered && need_row[1] && need_column[1];

    // Rows run left to right when even and right to left when odd
    assign row_first = stage3_row[0] ? stage3_group == 2'd3 : stage3_group == 2'd0;

    assign new_look = {row_first, stage3_slot, row_odd, row_even, column_odd, column_even};
    assign new_issue = {stage3_tile_last, stage3_group, stage3_row, stage3_slot, stage3_refused || window, stage3_pixels};

    assign push = advance && stage3_valid;

    // The pulse is registered twice, so the long wire to the status count
    // starts from a flop of its own. WINDOW counts a cycle later.
    logic window_seen;

    always_ff @(posedge clk) begin
        if (clear) begin
            window_seen  <= 1'b0;
            window_pulse <= 1'b0;
        end else begin
            window_seen  <= push && window;
            window_pulse <= window_seen;
        end
    end

    // ========================================================================
    // Span queue
    // ========================================================================

    // The look-ahead fields shift down as the head issues, so entry 0 is
    // always the oldest span. The issue fields are written once into a ring
    // and read at the head.
    logic [LOOK_WIDTH-1:0]  look_entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] look_load;
    logic [QUEUE_DEPTH-1:0] look_enable;
    logic [QUEUE_DEPTH-1:0] look_clk;
    logic [ISSUE_WIDTH-1:0] issue_entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] issue_write;
    logic [QUEUE_DEPTH-1:0] issue_entry_clk;
    logic [INDEX_WIDTH-1:0] write_pointer;
    logic [INDEX_WIDTH-1:0] read_pointer;
    logic [QUEUE_DEPTH-1:0] first_free;
    logic [QUEUE_DEPTH-1:0] last_valid;

    // Valid entries form a run from entry 0, so the tail is found from it
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_tail_position
        if (i == 0) begin : g_bottom
            assign first_free[i] = !entry_valid[i];
        end else begin : g_above
            assign first_free[i] = !entry_valid[i] && entry_valid[i - 1];
        end
        if (i == QUEUE_DEPTH - 1) begin : g_top
            assign last_valid[i] = entry_valid[i];
        end else begin : g_below
            assign last_valid[i] = entry_valid[i] && !entry_valid[i + 1];
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
        end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic [LOOK_WIDTH-1:0]  look;
        logic [LOOK_WIDTH-1:0]  above;
        logic [ISSUE_WIDTH-1:0] fields;

        assign look_load[i]   = push && (pop ? last_valid[i] : first_free[i]);
        assign look_enable[i] = look_load[i] || (pop && entry_valid[i]);
        assign issue_write[i] = push && write_pointer == INDEX_WIDTH'(i);

        dwp_clock_gate u_look_gate (
            .clk         (clk),
            .enable      (look_enable[i]),
            .test_enable (scan_enable),
            .gated_clk   (look_clk[i])
        );

        dwp_clock_gate u_issue_gate (
            .clk         (clk),
            .enable      (issue_write[i]),
            .test_enable (scan_enable),
            .gated_clk   (issue_entry_clk[i])
        );

        if (i == QUEUE_DEPTH - 1) begin : g_tail
            assign above = new_look;
        end else begin : g_body
            assign above = look_entry[i + 1];
        end

        always_ff @(posedge look_clk[i]) begin
            look <= look_load[i] ? new_look : above;
        end

        always_ff @(posedge issue_entry_clk[i]) begin
            fields <= new_issue;
        end

        assign look_entry[i]  = look;
        assign issue_entry[i] = fields;
    end

    logic [ISSUE_WIDTH-1:0] head;

    assign head = issue_entry[read_pointer];

    // Valid entries, kept as a register
    always_ff @(posedge clk) begin
        if (clear) begin
            entry_valid <= '0;
        end else begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (look_load[i]) begin
                    entry_valid[i] <= 1'b1;
                end else if (pop) begin
                    entry_valid[i] <= (i < QUEUE_DEPTH - 1) ? entry_valid[(i + 1) % QUEUE_DEPTH] : 1'b0;
                end
            end
        end
    end

    // Entry fields
    logic [2:0]             entry_tile   [QUEUE_DEPTH];
    logic [15:0]            entry_block  [QUEUE_DEPTH][4];

    // A block is named by {row[8:1], column[8:1]} within its slot
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_field
        assign entry_tile[i]     = look_entry[i][LA_SLOT +: 3];
        assign entry_block[i][0] = {look_entry[i][LA_ROW_EVEN +: 8], look_entry[i][LA_COL_EVEN +: 8]};
        assign entry_block[i][1] = {look_entry[i][LA_ROW_EVEN +: 8], look_entry[i][LA_COL_ODD +: 8]};
        assign entry_block[i][2] = {look_entry[i][LA_ROW_ODD +: 8], look_entry[i][LA_COL_EVEN +: 8]};
        assign entry_block[i][3] = {look_entry[i][LA_ROW_ODD +: 8], look_entry[i][LA_COL_ODD +: 8]};
    end

    // ========================================================================
    // Slot targets and write holds
    // ========================================================================

    // Every slot has two load contexts, 2s and 2s + 1. The leading one loads
    // the next block of the slot and the trailing one the block after it, so
    // a slot that swaps back and forth along a serpentine row reads ahead.
    logic [3:0]             present_valid;
    logic [15:0]            present_block [4];
    logic [3:0]             lead;
    logic [2:0]             context_state [8];
    logic [15:0]            context_block [8];
    logic [7:0]             context_line  [8];
    logic [7:0]             context_ready;
    logic [15:0]            lead_block    [4];
    logic [3:0]             lead_busy;

    logic [3:0]             target_any;
    logic [3:0]             hold;
    logic [3:0]             head_mismatch;
    logic [15:0]            target_block [4];
    logic [2:0]             target_tile  [4];
    logic [QUEUE_DEPTH-1:0] target_age   [4];
    logic [3:0]             after_any;
    logic [15:0]            after_block  [4];
    logic [2:0]             after_tile   [4];
    logic [QUEUE_DEPTH-1:0] after_age    [4];
    logic [3:0]             after_any_reg;
    logic [15:0]            after_block_reg [4];
    logic [2:0]             after_tile_reg  [4];
    logic [QUEUE_DEPTH-1:0] after_age_reg   [4];

    // An entry mismatches a slot when it needs a block other than the
    // present one. The leading target is the block of the oldest mismatching
    // entry, and its write is held while an older entry still reads the
    // slot. The trailing target is the first later block that differs from
    // the one the leading context loads.
    //
    // Whether an entry's block is the present one is kept in a flop per
    // entry and slot. It is found on entry by a compare with the present
    // block, and on a write of the slot from the compare with the leading
    // block, which is the block written. The targets and holds then start
    // from flops.
    for (genvar s = 0; s < 4; s++) begin : g_target
        logic [QUEUE_DEPTH-1:0] needed;
        logic [QUEUE_DEPTH-1:0] same;
        logic [QUEUE_DEPTH-1:0] same_now;
        logic [QUEUE_DEPTH-1:0] lead_match;
        logic                   written;
        logic [15:0]            new_block;
        logic                   new_same;
        logic [QUEUE_DEPTH-1:0] mismatch;
        logic [QUEUE_DEPTH-1:0] mismatch_before;
        logic [QUEUE_DEPTH-1:0] first_need;
        logic [QUEUE_DEPTH-1:0] later;
        logic [QUEUE_DEPTH-1:0] later_before;
        logic [QUEUE_DEPTH-1:0] first_later;
        logic [15:0]            block_choice;
        logic [2:0]             tile_choice;
        logic [15:0]            later_block;
        logic [2:0]             later_tile;

        assign lead_block[s] = context_block[2*s + lead[s]];
        assign lead_busy[s]  = context_state[2*s + lead[s]] != IDLE;
        assign written       = rf_write_valid && rf_write_slot == 2'(s);
        assign new_block     = {(s >= 2) ? row_odd : row_even, (s % 2 == 1) ? column_odd : column_even};
        assign new_same      = written ? new_block == lead_block[s] : present_valid[s] && new_block == present_block[s];

        for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
            assign lead_match[i]      = entry_block[i][s] == lead_block[s];
            assign same_now[i]        = written ? lead_match[i] : same[i];
            assign mismatch[i]        = needed[i] && !same[i];
            assign mismatch_before[i] = |mismatch[i:0];
            assign later_before[i]    = |later[i:0];

            if (i == 0) begin : g_first
                assign first_need[i]  = mismatch[i];
                assign later[i]       = 1'b0;
                assign first_later[i] = 1'b0;
            end else begin : g_next
                assign first_need[i]  = mismatch[i] && !mismatch_before[i - 1];
                assign later[i]       = needed[i] && mismatch_before[i - 1] && !lead_match[i];
                assign first_later[i] = later[i] && !later_before[i - 1];
            end
        end

        always_comb begin
            block_choice = '0;
            tile_choice  = '0;
            later_block  = '0;
            later_tile   = '0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                block_choice = block_choice | ({16{first_need[i]}} & entry_block[i][s]);
                tile_choice  = tile_choice | ({3{first_need[i]}} & entry_tile[i]);
                later_block  = later_block | ({16{first_later[i]}} & entry_block[i][s]);
                later_tile   = later_tile | ({3{first_later[i]}} & entry_tile[i]);
            end
        end

        assign target_any[s]    = mismatch_before[QUEUE_DEPTH-1];
        assign hold[s]          = target_any[s] && |(needed & ~mismatch_before);
        assign head_mismatch[s] = mismatch[0];
        assign target_block[s]  = block_choice;
        assign target_tile[s]   = tile_choice;
        assign target_age[s]    = first_need;
        assign after_age[s]     = first_later;
        assign after_any[s]     = later_before[QUEUE_DEPTH-1] && lead_busy[s];
        assign after_block[s]   = later_block;
        assign after_tile[s]    = later_tile;

        // Entries shift with the look-ahead fields
        always_ff @(posedge clk) begin
            if (clear) begin
                needed <= '0;
                same   <= '0;
            end else begin
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    if (look_load[i]) begin
                        needed[i] <= need[s];
                        same[i]   <= new_same;
                    end else if (pop && i < QUEUE_DEPTH - 1) begin
                        needed[i] <= needed[(i + 1) % QUEUE_DEPTH];
                        same[i]   <= same_now[(i + 1) % QUEUE_DEPTH];
                    end else if (pop) begin
                        needed[i] <= 1'b0;
                        same[i]   <= same_now[i];
                    end else begin
                        same[i]   <= same_now[i];
                    end
                end
            end
        end
    end

    // The trailing target is taken from a register, which keeps its compare
    // off the query choice. It only changes when its slot is written, so it
    // is dropped for the cycle after a write.
    always_ff @(posedge clk) begin
        if (clear) begin
            after_any_reg <= '0;
            for (int s = 0; s < 4; s++) begin
                after_block_reg[s] <= '0;
                after_tile_reg[s]  <= '0;
                after_age_reg[s]   <= '0;
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                after_any_reg[s]   <= after_any[s] && !(rf_write_valid && rf_write_slot == 2'(s));
                after_block_reg[s] <= after_block[s];
                after_tile_reg[s]  <= after_tile[s];
                after_age_reg[s]   <= after_age[s];
            end
        end
    end

    // Context view of the targets
    logic [7:0]             context_lead;
    logic [7:0]             context_wants;
    logic [15:0]            context_target [8];
    logic [2:0]             context_tile   [8];
    logic [INDEX_WIDTH-1:0] context_index  [8];
    logic [QUEUE_DEPTH-1:0] context_age    [8];
    logic [5:0]             context_set    [8];

    for (genvar c = 0; c < 8; c++) begin : g_context
        assign context_lead[c]   = lead[c / 2] == 1'(c % 2);
        assign context_wants[c]  = context_state[c] == IDLE && (context_lead[c] ? target_any[c / 2] : after_any_reg[c / 2]);
        assign context_target[c] = context_lead[c] ? target_block[c / 2] : after_block_reg[c / 2];
        assign context_tile[c]   = context_lead[c] ? target_tile[c / 2] : after_tile_reg[c / 2];
        assign context_age[c]    = context_lead[c] ? target_age[c / 2] : after_age_reg[c / 2];
        assign context_set[c]    = {context_target[c][9:8], 1'(c / 4), context_target[c][1:0], 1'((c / 2) % 2)};
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            context_index[c] = '0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                context_index[c] = context_index[c] | ({INDEX_WIDTH{context_age[c][i]}} & INDEX_WIDTH'(i));
            end
        end
    end

    // ========================================================================
    // Loads: line query
    // ========================================================================

    logic [7:0]             query_win;
    logic [7:0]             query_hit;
    logic [QUEUE_DEPTH-1:0] query_any;
    logic [QUEUE_DEPTH-1:0] query_oldest;
    logic [2:0]             query_choice;
    logic [2:0]             query_tile_next;
    logic [5:0]             query_set_next;
    logic                   query_pending;
    logic [2:0]             query_context;
    logic [2:0]             query_tile;
    logic [5:0]             query_set_reg;
    logic                   answer_pending;
    logic [2:0]             answer_context;
    logic [5:0]             answer_set;
    logic                   answer_valid;
    logic [1:0]             answer_way;
    logic [7:0]             query_line;
    logic                   query_filling;
    logic                   query_filled;

    // Oldest need first, then the lower context. Ages are one-hot entry
    // positions, and the winner's fields are taken by AND-OR.
    always_comb begin
        query_any = '0;
        for (int c = 0; c < 8; c++) begin
            query_any = query_any | ({QUEUE_DEPTH{context_wants[c]}} & context_age[c]);
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            query_oldest[i] = query_any[i];
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                if (j < i) begin
                    query_oldest[i] = query_oldest[i] && !query_any[j];
                end
            end
        end
        for (int c = 0; c < 8; c++) begin
            query_hit[c] = context_wants[c] && |(context_age[c] & query_oldest);
        end
        for (int c = 0; c < 8; c++) begin
            query_win[c] = query_hit[c];
            for (int r = 0; r < 8; r++) begin
                if (r < c) begin
                    query_win[c] = query_win[c] && !query_hit[r];
                end
            end
        end
        query_choice    = '0;
        query_tile_next = '0;
        query_set_next  = '0;
        for (int c = 0; c < 8; c++) begin
            query_choice    = query_choice | ({3{query_win[c]}} & 3'(c));
            query_tile_next = query_tile_next | ({3{query_win[c]}} & context_tile[c]);
            query_set_next  = query_set_next | ({6{query_win[c]}} & context_set[c]);
        end
    end

    // The set is {row[2:0], column[2:0]}, whose low bits are the slot
    always_ff @(posedge clk) begin
        if (clear) begin
            query_pending <= 1'b0;
            query_context <= '0;
            query_tile    <= '0;
            query_set_reg <= '0;
        end else begin
            query_pending <= |query_win;
            query_context <= query_choice;
            query_tile    <= query_tile_next;
            query_set_reg <= query_set_next;
        end
    end

    assign query_slot = query_tile;
    assign query_set  = query_set_reg;

    // The line list answer is registered before the filling flag is chosen,
    // which keeps its 512-way choice and the 256-way flag choice in separate
    // cycles. The context stays in QUERY for the extra cycle. A fill that
    // completes meanwhile has already cleared its flag when it is read.
    always_ff @(posedge clk) begin
        if (clear) begin
            answer_pending <= 1'b0;
            answer_context <= '0;
            answer_set     <= '0;
            answer_valid   <= 1'b0;
            answer_way     <= '0;
        end else begin
            answer_pending <= query_pending;
            answer_context <= query_context;
            answer_set     <= query_set_reg;
            answer_valid   <= query_valid;
            answer_way     <= query_way;
        end
    end

    assign query_line    = {answer_set, answer_way};
    assign query_filling = line_filling[query_line];
    assign query_filled  = fill_done_valid && fill_done_line == query_line;

    // ========================================================================
    // Loads: bank read, load register and forwarding
    // ========================================================================

    logic [INDEX_WIDTH+1:0] read_key   [8];
    logic [7:0]             read_beats [8];
    logic [7:0]             read_candidate;
    logic [7:0]             read_win;
    logic [2:0]             read_choice;
    logic [7:0]             read_line;
    logic                   read_accept;

    logic                   inflight_valid;
    logic [2:0]             inflight_context;
    logic [1:0]             inflight_slot;
    logic                   load_valid;
    logic [2:0]             load_context;
    logic [1:0]             load_slot;
    logic [511:0]           load_data;
    logic                   load_clk;
    logic                   load_write;
    logic                   evict;
    logic                   capture;
    logic                   drop;

    logic [7:0]             forward_hit;
    logic [7:0]             forward_go;
    logic                   forward_select;
    logic                   forward_write;
    logic [2:0]             forward_context;
    logic [2:0]             write_context;

    // Leading loads whose write is free go first, then held leading loads,
    // then trailing loads. The order is found a cycle ahead and kept in
    // flops (read_beats[r][c] when r goes before c), so the request comes
    // from registers. A hold only falls while its load waits.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            read_key[c] = {!context_lead[c], !context_lead[c] || hold[c / 2], context_index[c]};
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int r = 0; r < 8; r++) begin
                read_beats[r] <= '0;
            end
        end else begin
            for (int r = 0; r < 8; r++) begin
                for (int c = 0; c < 8; c++) begin
                    read_beats[r][c] <= r != c && (read_key[r] < read_key[c] || (read_key[r] == read_key[c] && r < c));
                end
            end
        end
    end

    // Reads go ahead as soon as the line is known. Data that finds the load
    // register taken is dropped and read again, which costs a bank read but
    // lets a held block wait in the register while the next one is fetched.
    // A trailing load reads only behind its own leading block, with no other
    // read in flight.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            read_candidate[c] = context_state[c] == LINE && context_ready[c] && (context_lead[c] || (context_state[c ^ 1] == LOADED && !inflight_valid));
        end
        for (int c = 0; c < 8; c++) begin
            read_win[c] = read_candidate[c];
            for (int r = 0; r < 8; r++) begin
                read_win[c] = read_win[c] && !(read_candidate[r] && read_beats[r][c]);
            end
        end
        read_choice = '0;
        read_line   = '0;
        for (int c = 0; c < 8; c++) begin
            read_choice = read_choice | ({3{read_win[c]}} & 3'(c));
            read_line   = read_line | ({8{read_win[c]}} & context_line[c]);
        end
    end

    assign inflight_slot   = inflight_context[2:1];
    assign load_slot       = load_context[2:1];
    assign bank_read_valid = |read_win;
    assign bank_read_line  = read_line;
    assign read_accept     = bank_read_valid && bank_read_ready;

    // A fill that completes for a waiting leading line goes straight to its slot
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            forward_hit[c] = fill_done_valid && context_state[c] == LINE && !context_ready[c] && context_line[c] == fill_done_line;
            forward_go[c]  = forward_hit[c] && context_lead[c] && !hold[c / 2];
        end
        forward_context = '0;
        for (int c = 0; c < 8; c++) begin
            forward_context = forward_context | ({3{forward_go[c]}} & 3'(c));
        end
    end

    // The data choice follows a leading hit whether or not it is held, so
    // the 512-bit select stays off the hold logic. A held hit then also
    // keeps the load register from writing in that cycle.
    assign forward_select = |(forward_hit & context_lead);
    assign forward_write  = |forward_go;

    // Read data lands in the load register when it is free or holds a
    // block whose write is held. A trailing block lands only as its leading
    // block leaves. Otherwise the read is made again later.
    assign load_write = load_valid && !hold[load_slot] && !forward_select;
    assign evict      = inflight_valid && context_lead[inflight_context] && load_valid && !load_write && hold[load_slot] && !hold[inflight_slot];

    always_comb begin
        if (!inflight_valid) begin
            capture = 1'b0;
        end else if (context_lead[inflight_context]) begin
            capture = !load_valid || load_write || evict;
        end else begin
            capture = load_write && load_slot == inflight_slot;
        end
    end

    assign drop = inflight_valid && !capture;

    always_ff @(posedge clk) begin
        if (clear) begin
            inflight_valid   <= 1'b0;
            inflight_context <= '0;
            load_valid       <= 1'b0;
            load_context     <= '0;
        end else begin
            inflight_valid   <= read_accept;
            inflight_context <= read_choice;
            if (capture) begin
                load_valid   <= 1'b1;
                load_context <= inflight_context;
            end else if (load_write) begin
                load_valid <= 1'b0;
            end
        end
    end

    dwp_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_enable),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        load_data <= bank_read_data;
    end

    // Register file write port
    assign write_context  = forward_write ? forward_context : load_context;
    assign rf_write_valid = forward_write || load_write;
    assign rf_write_slot  = write_context[2:1];
    assign rf_write_data  = forward_select ? fill_done_data : load_data;

    // ========================================================================
    // Context and slot state
    // ========================================================================

    logic [2:0] state_next [8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            state_next[c] = context_state[c];
            if (query_win[c]) begin
                state_next[c] = QUERY;
            end
            if (answer_pending && answer_context == 3'(c)) begin
                state_next[c] = answer_valid ? LINE : IDLE;
            end
            if (read_accept && read_choice == 3'(c)) begin
                state_next[c] = READ;
            end
            if (drop && inflight_context == 3'(c)) begin
                state_next[c] = LINE;
            end
            if (capture && inflight_context == 3'(c)) begin
                state_next[c] = LOADED;
            end
            if (evict && load_context == 3'(c)) begin
                state_next[c] = LINE;
            end
            if (rf_write_valid && write_context == 3'(c)) begin
                state_next[c] = IDLE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int c = 0; c < 8; c++) begin
                context_state[c] <= IDLE;
                context_line[c]  <= '0;
            end
            context_ready <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                context_state[c] <= state_next[c];
                if (answer_pending && answer_context == 3'(c) && answer_valid) begin
                    context_line[c]  <= query_line;
                    context_ready[c] <= !query_filling || query_filled;
                end else if (forward_hit[c]) begin
                    context_ready[c] <= 1'b1;
                end
            end
        end
    end

    // The block of a context loads through its own clock gate, so the late
    // query choice drives one enable and not a multiplexer on every bit.
    for (genvar c = 0; c < 8; c++) begin : g_context_block
        logic        block_clk;
        logic [15:0] block;

        dwp_clock_gate u_block_gate (
            .clk         (clk),
            .enable      (query_win[c] || clear),
            .test_enable (scan_enable),
            .gated_clk   (block_clk)
        );

        always_ff @(posedge block_clk) begin
            if (clear) begin
                block <= '0;
            end else begin
                block <= context_target[c];
            end
        end

        assign context_block[c] = block;
    end

    // A write retires the leading context and hands the lead to the other
    always_ff @(posedge clk) begin
        if (clear) begin
            for (int s = 0; s < 4; s++) begin
                present_block[s] <= '0;
            end
            present_valid <= '0;
            lead          <= '0;
        end else if (rf_write_valid) begin
            present_block[rf_write_slot] <= context_block[write_context];
            present_valid[rf_write_slot] <= 1'b1;
            lead[rf_write_slot]          <= !lead[rf_write_slot];
        end
    end

    // ========================================================================
    // Issue
    // ========================================================================

    logic [3:0]  head_ready;
    logic        head_row_first;
    logic        phase;
    logic        credit_ok;
    logic        credit_take;
    logic [2:0]  credit_count;
    logic        issue;

    // A block written in this cycle is readable by the span issued with it.
    // When the head lacks a slot's block, that block is the slot's target
    // and nothing older holds it, so a forward or a waiting load of the slot
    // is written now. That is read without the hold logic.
    for (genvar s = 0; s < 4; s++) begin : g_ready
        assign head_ready[s] = !head_mismatch[s] || forward_hit[2*s + lead[s]] || (load_valid && load_slot == 2'(s) && !forward_select);
    end

    assign head_row_first = look_entry[0][LA_ROW_FIRST];
    assign credit_ok      = credit_count != 3'd0 || !head_row_first || phase;
    assign issue          = entry_valid[0] && &head_ready && credit_ok;
    assign credit_take    = issue && !phase && head_row_first;

    // The second half of a span always issues in the cycle after the first,
    // because the first half's blocks are present and held by then. At two
    // lanes the queue therefore shifts on phase alone, which keeps the fill
    // path off the queue registers.
    assign pop = (PHASES == 1) ? issue : phase;

    always_ff @(posedge clk) begin
        if (clear) begin
            phase        <= 1'b0;
            credit_count <= 3'(ROW_CREDITS);
        end else begin
            if (PHASES == 2 && issue) begin
                phase <= !phase;
            end
            credit_count <= credit_count - 3'(credit_take) + 3'(row_credit);
        end
    end

    // ========================================================================
    // Read-address register
    // ========================================================================

    logic                issue_valid;
    logic                issue_clk;
    logic [LANES*4-1:0]  issue_row0;
    logic [LANES*4-1:0]  issue_row1;
    logic [LANES*4-1:0]  issue_pixel0;
    logic [LANES*4-1:0]  issue_pixel1;
    logic [LANES*5-1:0]  issue_fx;
    logic [LANES*5-1:0]  issue_fy;
    logic [LANES*4-1:0]  issue_taps;
    logic                issue_border;
    logic [2:0]          issue_slot;
    logic [3:0]          issue_row;
    logic [1:0]          issue_group;
    logic                issue_tile_last;
    logic                issue_phase;

    always_ff @(posedge clk) begin
        if (clear) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    dwp_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_enable),
        .gated_clk   (issue_clk)
    );

    // Lane n takes pixel n, or pixels n and n + 2 over two cycles at two lanes
    always_ff @(posedge issue_clk) begin
        for (int n = 0; n < LANES; n++) begin
            issue_row0[4*n +: 4]   <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_YI +: 4];
            issue_row1[4*n +: 4]   <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_YI +: 4] + 4'd1;
            issue_pixel0[4*n +: 4] <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_XI +: 4];
            issue_pixel1[4*n +: 4] <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_XI +: 4] + 4'd1;
            issue_fx[5*n +: 5]     <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_FX +: 5];
            issue_fy[5*n +: 5]     <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_FY +: 5];
            issue_taps[4*n +: 4]   <= head[PL_PIXELS + PIXEL_WIDTH*(n + LANES*phase) + PX_TAPS +: 4];
        end
        issue_border    <= head[PL_BORDER];
        issue_slot      <= head[PL_SLOT +: 3];
        issue_row       <= head[PL_ROW +: 4];
        issue_group     <= head[PL_GROUP +: 2];
        issue_tile_last <= head[PL_LAST];
        issue_phase     <= phase;
    end

    assign rf_read_row0     = issue_row0;
    assign rf_read_row1     = issue_row1;
    assign rf_read_pixel0   = issue_pixel0;
    assign rf_read_pixel1   = issue_pixel1;
    assign lane_valid       = issue_valid;
    assign lane_fx          = issue_fx;
    assign lane_fy          = issue_fy;
    assign lane_tap_valid   = issue_taps;
    assign lane_span_border = issue_border;

    // ========================================================================
    // Result sideband, delayed to the lane outputs
    // ========================================================================

    logic [DELAY-1:0] delay_valid;
    logic [10:0]      delay_side [DELAY];

    always_ff @(posedge clk) begin
        if (clear) begin
            delay_valid <= '0;
            for (int d = 0; d < DELAY; d++) begin
                delay_side[d] <= '0;
            end
        end else begin
            delay_valid   <= {delay_valid[DELAY-2:0], issue_valid};
            delay_side[0] <= issue_valid ? {issue_phase, issue_tile_last, issue_group, issue_row, issue_slot} : '0;
            for (int d = 1; d < DELAY; d++) begin
                delay_side[d] <= delay_side[d - 1];
            end
        end
    end

    assign result_valid     = delay_valid[DELAY-1];
    assign result_slot      = delay_side[DELAY-1][2:0];
    assign result_row       = delay_side[DELAY-1][6:3];
    assign result_group     = delay_side[DELAY-1][8:7];
    assign result_tile_last = delay_side[DELAY-1][9];
    assign result_phase     = delay_side[DELAY-1][10];

endmodule
