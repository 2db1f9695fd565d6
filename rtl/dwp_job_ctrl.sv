// ============================================================================
// dwp_job_ctrl.sv      Job start, configuration copy, status and abort
// ============================================================================

module dwp_job_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // Request and configuration from the APB side
    input  logic         start_request,
    input  logic         abort_request,
    input  logic         apb_reset_n,
    input  logic         epoch,
    input  logic [33:0]  src_base,
    input  logic [9:0]   src_width,
    input  logic [9:0]   src_height,
    input  logic [9:0]   src_stride,
    input  logic [8:0]   tiles_x,
    input  logic [8:0]   tiles_y,
    input  logic [287:0] homography,
    input  logic [7:0]   border,
    input  logic [3:0]   arcache,
    input  logic [2:0]   arprot,
    input  logic [3:0]   arqos,
    input  logic [2:0]   arid_high,

    // Status to the APB side
    output logic         start_ack,
    output logic         done_toggle,
    output logic         aborted,
    output logic         axi_error,
    output logic         core_reset_state,
    output logic [15:0]  refused_count,
    output logic [15:0]  window_count,

    // Job configuration
    output logic [33:0]  cfg_src_base,
    output logic [9:0]   cfg_src_width,
    output logic [9:0]   cfg_src_height,
    output logic [9:0]   cfg_src_stride,
    output logic [8:0]   cfg_tiles_x,
    output logic [8:0]   cfg_tiles_y,
    output logic [287:0] cfg_h,
    output logic [7:0]   cfg_border,
    output logic [3:0]   cfg_arcache,
    output logic [2:0]   cfg_arprot,
    output logic [3:0]   cfg_arqos,
    output logic [2:0]   cfg_arid_high,
    output logic         cfg_epoch,

    // Job state
    output logic         job_clear,
    output logic         job_active,
    output logic         job_abort,

    // Events from the units
    input  logic         tile_done,
    input  logic         refused_pulse,
    input  logic         window_pulse,
    input  logic         axi_error_pulse,
    input  logic         read_idle,
    input  logic         stream_valid
);

    localparam logic [2:0] STATE_IDLE   = 3'd0;
    localparam logic [2:0] STATE_START  = 3'd1;
    localparam logic [2:0] STATE_RUN    = 3'd2;
    localparam logic [2:0] STATE_ABORT  = 3'd3;
    localparam logic [2:0] STATE_FLUSH  = 3'd4;
    localparam logic [2:0] STATE_FINISH = 3'd5;

    // ------------------------------------------------------------------------
    // Request synchronizers
    // ------------------------------------------------------------------------

    logic request_sync;
    logic abort_sync;
    logic apb_reset_n_sync;

    dwp_sync #(.WIDTH(1)) u_start_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (start_request),
        .sync_out (request_sync)
    );

    dwp_sync #(.WIDTH(1)) u_abort_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (abort_request),
        .sync_out (abort_sync)
    );

    dwp_sync #(.WIDTH(1)) u_apb_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (apb_reset_n),
        .sync_out (apb_reset_n_sync)
    );

    // ------------------------------------------------------------------------
    // Reset state
    // ------------------------------------------------------------------------

    // The reset state is held for 31 cycles after the core reset ends. A core
    // reset pulse of a few cycles is then still longer than two APB clock
    // periods, so the APB side always sees it and flips the read epoch.
    logic [4:0] reset_hold_q;
    logic       core_reset_state_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_hold_q <= 5'd31;
            core_reset_state_q <= 1'b1;
        end else begin
            if (reset_hold_q != 5'd0) begin
                reset_hold_q <= reset_hold_q - 5'd1;
            end
            core_reset_state_q <= reset_hold_q != 5'd0;
        end
    end

    assign core_reset_state = core_reset_state_q;

    // ------------------------------------------------------------------------
    // Start handshake
    // ------------------------------------------------------------------------

    logic [2:0] state_q;
    logic       armed_q;
    logic       start_ack_q;
    logic       accept;

    // A request counts only after it has been seen low since reset, so a
    // request left high across a core reset never starts a job.
    assign accept = (state_q == STATE_IDLE) & armed_q & request_sync & !core_reset_state_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
        end else if (accept) begin
            armed_q <= 1'b0;
        end else if (!request_sync & !core_reset_state_q) begin
            armed_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_ack_q <= 1'b0;
        end else if (accept) begin
            start_ack_q <= 1'b1;
        end else if (!request_sync) begin
            start_ack_q <= 1'b0;
        end
    end

    assign start_ack = start_ack_q;

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    logic config_clock;

    dwp_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (accept | !rst_n),
        .test_enable (scan_enable),
        .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (!rst_n) begin
            cfg_src_base <= '0;
            cfg_src_width <= '0;
            cfg_src_height <= '0;
            cfg_src_stride <= '0;
            cfg_tiles_x <= '0;
            cfg_tiles_y <= '0;
            cfg_h <= '0;
            cfg_border <= '0;
            cfg_arcache <= '0;
            cfg_arprot <= '0;
            cfg_arqos <= '0;
            cfg_arid_high <= '0;
            cfg_epoch <= 1'b0;
        end else begin
            cfg_src_base <= src_base;
            cfg_src_width <= src_width;
            cfg_src_height <= src_height;
            cfg_src_stride <= src_stride;
            cfg_tiles_x <= tiles_x;
            cfg_tiles_y <= tiles_y;
            cfg_h <= homography;
            cfg_border <= border;
            cfg_arcache <= arcache;
            cfg_arprot <= arprot;
            cfg_arqos <= arqos;
            cfg_arid_high <= arid_high;
            cfg_epoch <= epoch;
        end
    end

    // ------------------------------------------------------------------------
    // Tile count
    // ------------------------------------------------------------------------

    logic [8:0] tile_column_q;
    logic [8:0] tile_row_q;
    logic       tiles_complete_q;
    logic       last_column;
    logic       last_row;

    assign last_column = (tile_column_q + 9'd1) == cfg_tiles_x;
    assign last_row = (tile_row_q + 9'd1) == cfg_tiles_y;

    always_ff @(posedge clk) begin
        if (!rst_n || state_q == STATE_START) begin
            tile_column_q <= '0;
            tile_row_q <= '0;
            tiles_complete_q <= 1'b0;
        end else if (tile_done & job_active) begin
            if (last_column) begin
                tile_column_q <= '0;
                tile_row_q <= tile_row_q + 9'd1;
                if (last_row) begin
                    tiles_complete_q <= 1'b1;
                end
            end else begin
                tile_column_q <= tile_column_q + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------

    logic abort_in;
    logic done_toggle_q;
    logic job_clear_q;
    logic job_active_q;
    logic job_abort_q;

    assign abort_in = abort_sync | !apb_reset_n_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= STATE_IDLE;
            done_toggle_q <= 1'b0;
            job_clear_q <= 1'b0;
            job_active_q <= 1'b0;
            job_abort_q <= 1'b0;
        end else begin
            job_clear_q <= 1'b0;
            case (state_q)
                STATE_IDLE: begin
                    if (accept) begin
                        state_q <= STATE_START;
                        job_clear_q <= 1'b1;
                    end
                end
                STATE_START: begin
                    state_q <= STATE_RUN;
                    job_active_q <= 1'b1;
                end
                STATE_RUN: begin
                    if (abort_in) begin
                        state_q <= STATE_ABORT;
                        job_abort_q <= 1'b1;
                    end else if (tiles_complete_q & read_idle) begin
                        state_q <= STATE_FINISH;
                        job_active_q <= 1'b0;
                    end
                end
                STATE_ABORT: begin
                    if (read_idle & !stream_valid) begin
                        state_q <= STATE_FLUSH;
                        job_clear_q <= 1'b1;
                        job_active_q <= 1'b0;
                        job_abort_q <= 1'b0;
                    end
                end
                STATE_FLUSH: begin
                    state_q <= STATE_FINISH;
                end
                default: begin
                    // The toggle waits for the start handshake to return to
                    // idle, so the APB side never sees the end of a job
                    // before it has seen its acknowledge fall.
                    if (!start_ack_q) begin
                        state_q <= STATE_IDLE;
                        done_toggle_q <= !done_toggle_q;
                    end
                end
            endcase
        end
    end

    assign done_toggle = done_toggle_q;
    assign job_clear = job_clear_q;
    assign job_active = job_active_q;
    assign job_abort = job_abort_q;

    // ------------------------------------------------------------------------
    // Counters and flags of the job
    // ------------------------------------------------------------------------

    logic [15:0] refused_q;
    logic [15:0] window_q;
    logic        aborted_q;
    logic        axi_error_q;

    // The status of a job is cleared only when the next job is accepted, and
    // no reset clears it, because the APB side can still copy the status of
    // an ended job after a core reset has begun. It is always cleared before
    // it can be copied, so it needs no reset of its own.
    always_ff @(posedge clk) begin
        if (accept) begin
            refused_q <= '0;
            window_q <= '0;
        end else if (job_active_q) begin
            if (refused_pulse & (refused_q != 16'hFFFF)) begin
                refused_q <= refused_q + 16'd1;
            end
            if (window_pulse & (window_q != 16'hFFFF)) begin
                window_q <= window_q + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            aborted_q <= 1'b0;
            axi_error_q <= 1'b0;
        end else if (job_active_q) begin
            if (axi_error_pulse) begin
                axi_error_q <= 1'b1;
            end
            if (state_q == STATE_RUN & abort_in) begin
                aborted_q <= 1'b1;
            end
        end
    end

    assign refused_count = refused_q;
    assign window_count = window_q;
    assign aborted = aborted_q;
    assign axi_error = axi_error_q;

endmodule
