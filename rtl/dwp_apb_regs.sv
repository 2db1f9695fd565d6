// ============================================================================
// dwp_apb_regs.sv      APB registers, interrupt and job handshake
// ============================================================================

module dwp_apb_regs (
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // APB slave
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:2]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    // Job request and configuration to the core
    output logic         start_request,
    output logic         abort_request,
    output logic         epoch,
    output logic [33:0]  src_base,
    output logic [9:0]   src_width,
    output logic [9:0]   src_height,
    output logic [9:0]   src_stride,
    output logic [8:0]   tiles_x,
    output logic [8:0]   tiles_y,
    output logic [287:0] homography,
    output logic [7:0]   border,
    output logic [3:0]   arcache,
    output logic [2:0]   arprot,
    output logic [3:0]   arqos,
    output logic [2:0]   arid_high,

    // Status from the core
    input  logic         start_ack,
    input  logic         done_toggle,
    input  logic         aborted,
    input  logic         axi_error,
    input  logic         core_reset_state,
    input  logic [15:0]  refused_count,
    input  logic [15:0]  window_count
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_STATUS      = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] ADDR_REFUSED     = 12'h014;
    localparam logic [11:0] ADDR_WINDOW      = 12'h018;
    localparam logic [11:0] ADDR_SRC_BASE_LO = 12'h020;
    localparam logic [11:0] ADDR_SRC_BASE_HI = 12'h024;
    localparam logic [11:0] ADDR_SRC_SIZE    = 12'h028;
    localparam logic [11:0] ADDR_SRC_STRIDE  = 12'h02C;
    localparam logic [11:0] ADDR_OUT_SIZE    = 12'h030;
    localparam logic [11:0] ADDR_BORDER      = 12'h034;
    localparam logic [11:0] ADDR_AXI_ATTR    = 12'h038;
    localparam logic [11:0] ADDR_H00         = 12'h040;

    localparam logic [31:0] ID_VALUE         = 32'h4457_5031;

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------

    logic ack_sync;
    logic done_sync;
    logic aborted_sync;
    logic axi_error_sync;
    logic core_reset_sync;

    dwp_sync #(.WIDTH(1)) u_ack_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (start_ack),
        .sync_out (ack_sync)
    );

    dwp_sync #(.WIDTH(1)) u_done_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (done_toggle),
        .sync_out (done_sync)
    );

    dwp_sync #(.WIDTH(1)) u_aborted_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (aborted),
        .sync_out (aborted_sync)
    );

    dwp_sync #(.WIDTH(1)) u_axi_error_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (axi_error),
        .sync_out (axi_error_sync)
    );

    dwp_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (core_reset_state),
        .sync_out (core_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Ready after reset
    // ------------------------------------------------------------------------

    // Ready is held low for three cycles after reset so that every status
    // synchronizer holds a real sample before the first transfer is decoded.
    logic [2:0] ready_stage;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            ready_stage <= 3'b000;
        end else begin
            ready_stage <= {ready_stage[1:0], 1'b1};
        end
    end

    assign apb_pready = ready_stage[2] & rst_n;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic [11:0] address;
    logic        select_id;
    logic        select_ctrl;
    logic        select_status;
    logic        select_irq_status;
    logic        select_irq_enable;
    logic        select_refused;
    logic        select_window;
    logic        select_src_base_lo;
    logic        select_src_base_hi;
    logic        select_src_size;
    logic        select_src_stride;
    logic        select_out_size;
    logic        select_border;
    logic        select_axi_attr;
    logic [8:0]  select_h;
    logic        select_job;
    logic        select_read_only;
    logic        mapped;

    assign address = {apb_paddr[11:2], 2'b00};

    assign select_id          = address == ADDR_ID;
    assign select_ctrl        = address == ADDR_CTRL;
    assign select_status      = address == ADDR_STATUS;
    assign select_irq_status  = address == ADDR_IRQ_STATUS;
    assign select_irq_enable  = address == ADDR_IRQ_ENABLE;
    assign select_refused     = address == ADDR_REFUSED;
    assign select_window      = address == ADDR_WINDOW;
    assign select_src_base_lo = address == ADDR_SRC_BASE_LO;
    assign select_src_base_hi = address == ADDR_SRC_BASE_HI;
    assign select_src_size    = address == ADDR_SRC_SIZE;
    assign select_src_stride  = address == ADDR_SRC_STRIDE;
    assign select_out_size    = address == ADDR_OUT_SIZE;
    assign select_border      = address == ADDR_BORDER;
    assign select_axi_attr    = address == ADDR_AXI_ATTR;

    for (genvar n = 0; n < 9; n++) begin : g_select_h
        assign select_h[n] = address == ADDR_H00 + 12'(4 * n);
    end

    assign select_job = select_src_base_lo
                      | select_src_base_hi
                      | select_src_size
                      | select_src_stride
                      | select_out_size
                      | select_border
                      | select_axi_attr
                      | (|select_h);

    assign select_read_only = select_id
                            | select_status
                            | select_refused
                            | select_window;

    assign mapped = select_read_only
                  | select_ctrl
                  | select_irq_status
                  | select_irq_enable
                  | select_job;

    // ------------------------------------------------------------------------
    // Register storage
    // ------------------------------------------------------------------------

    logic [31:6]  src_base_lo_q;
    logic [7:0]   src_base_hi_q;
    logic [9:0]   src_width_q;
    logic [9:0]   src_height_q;
    logic [9:0]   src_stride_q;
    logic [8:0]   tiles_x_q;
    logic [8:0]   tiles_y_q;
    logic [7:0]   border_q;
    logic [13:0]  axi_attr_q;
    logic [1:0]   irq_enable_q;
    logic [1:0]   irq_status_q;
    logic         busy_q;
    logic         aborted_q;
    logic         axi_error_q;
    logic [15:0]  refused_q;
    logic [15:0]  window_q;

    // ------------------------------------------------------------------------
    // Read data and error response
    // ------------------------------------------------------------------------

    logic [31:0] read_value;
    logic [31:0] homography_read;
    logic        start_bit;
    logic        abort_bit;
    logic        job_valid;
    logic        transfer_error;
    logic [14:0] axi_attr_read;

    assign axi_attr_read = {axi_attr_q[13:7], 1'b0, axi_attr_q[6:0]};

    always_comb begin
        homography_read = '0;
        for (int n = 0; n < 9; n++) begin
            if (select_h[n]) begin
                homography_read = homography[32 * n +: 32];
            end
        end
    end

    always_comb begin
        read_value = '0;
        if (select_id) begin
            read_value = ID_VALUE;
        end
        if (select_status) begin
            read_value[3:0] = {axi_error_q, aborted_q, core_reset_sync, busy_q};
        end
        if (select_irq_status) begin
            read_value[1:0] = irq_status_q;
        end
        if (select_irq_enable) begin
            read_value[1:0] = irq_enable_q;
        end
        if (select_refused) begin
            read_value[15:0] = refused_q;
        end
        if (select_window) begin
            read_value[15:0] = window_q;
        end
        if (select_src_base_lo) begin
            read_value[31:6] = src_base_lo_q;
        end
        if (select_src_base_hi) begin
            read_value[7:0] = src_base_hi_q;
        end
        if (select_src_size) begin
            read_value[9:0] = src_width_q;
            read_value[25:16] = src_height_q;
        end
        if (select_src_stride) begin
            read_value[9:0] = src_stride_q;
        end
        if (select_out_size) begin
            read_value[8:0] = tiles_x_q;
            read_value[24:16] = tiles_y_q;
        end
        if (select_border) begin
            read_value[7:0] = border_q;
        end
        if (select_axi_attr) begin
            read_value[14:0] = axi_attr_read;
        end
        read_value = read_value | homography_read;
    end

    // START together with ABORT is taken as ABORT alone
    assign start_bit = apb_pstrb[0] & apb_pwdata[0] & !apb_pwdata[1];
    assign abort_bit = apb_pstrb[0] & apb_pwdata[1];

    assign job_valid = (src_width_q != 10'd0)
                     & (src_width_q <= 10'd512)
                     & (src_height_q != 10'd0)
                     & (src_height_q <= 10'd512)
                     & (src_stride_q >= src_width_q)
                     & (tiles_x_q != 9'd0)
                     & (tiles_x_q <= 9'd256)
                     & (tiles_y_q != 9'd0)
                     & (tiles_y_q <= 9'd256);

    always_comb begin
        transfer_error = !mapped;
        if (select_ctrl & !apb_pwrite) begin
            transfer_error = 1'b1;
        end
        if (select_read_only & apb_pwrite) begin
            transfer_error = 1'b1;
        end
        if (select_job & apb_pwrite & busy_q) begin
            transfer_error = 1'b1;
        end
        if (select_ctrl & apb_pwrite & start_bit & (busy_q | core_reset_sync | !job_valid)) begin
            transfer_error = 1'b1;
        end
        if ((select_refused | select_window) & !apb_pwrite & core_reset_sync) begin
            transfer_error = 1'b1;
        end
    end

    // Response registers, reloaded in every selected cycle so that the access
    // phase presents what the previous cycle decoded. The transfer's effect
    // follows the registered error, so the response and the effect agree.
    logic [31:0] prdata_q;
    logic        pslverr_q;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            prdata_q <= '0;
            pslverr_q <= 1'b0;
        end else begin
            prdata_q <= (apb_psel & !apb_pwrite & !transfer_error) ? read_value : '0;
            pslverr_q <= apb_psel & transfer_error;
        end
    end

    assign apb_prdata = prdata_q;
    assign apb_pslverr = pslverr_q;

    // ------------------------------------------------------------------------
    // Write strobes
    // ------------------------------------------------------------------------

    logic        write_access;
    logic [31:0] byte_mask;
    logic        start_accepted;
    logic        abort_accepted;

    assign write_access = apb_psel & apb_penable & apb_pready & apb_pwrite & !pslverr_q;

    assign byte_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

    assign start_accepted = write_access & select_ctrl & start_bit;
    assign abort_accepted = write_access & select_ctrl & abort_bit & busy_q;

    // ------------------------------------------------------------------------
    // Job registers
    // ------------------------------------------------------------------------

    // Each job register has its own clock gate, opened by its write and by
    // reset, because the registers hold still for whole jobs.
    localparam int JOB_REGISTERS = 16;

    logic [JOB_REGISTERS-1:0] job_write;
    logic [JOB_REGISTERS-1:0] job_clock;

    assign job_write[0] = select_src_base_lo;
    assign job_write[1] = select_src_base_hi;
    assign job_write[2] = select_src_size;
    assign job_write[3] = select_src_stride;
    assign job_write[4] = select_out_size;
    assign job_write[5] = select_border;
    assign job_write[6] = select_axi_attr;
    assign job_write[15:7] = select_h;

    for (genvar n = 0; n < JOB_REGISTERS; n++) begin : g_job_gate
        dwp_clock_gate u_gate (
            .clk         (pclk),
            .enable      ((write_access & job_write[n]) | !rst_n),
            .test_enable (scan_enable),
            .gated_clk   (job_clock[n])
        );
    end

    always_ff @(posedge job_clock[0]) begin
        if (!rst_n) begin
            src_base_lo_q <= '0;
        end else begin
            src_base_lo_q <= (apb_pwdata[31:6] & byte_mask[31:6]) | (src_base_lo_q & ~byte_mask[31:6]);
        end
    end

    always_ff @(posedge job_clock[1]) begin
        if (!rst_n) begin
            src_base_hi_q <= '0;
        end else begin
            src_base_hi_q <= (apb_pwdata[7:0] & byte_mask[7:0]) | (src_base_hi_q & ~byte_mask[7:0]);
        end
    end

    always_ff @(posedge job_clock[2]) begin
        if (!rst_n) begin
            src_width_q <= '0;
            src_height_q <= '0;
        end else begin
            src_width_q <= (apb_pwdata[9:0] & byte_mask[9:0]) | (src_width_q & ~byte_mask[9:0]);
            src_height_q <= (apb_pwdata[25:16] & byte_mask[25:16]) | (src_height_q & ~byte_mask[25:16]);
        end
    end

    always_ff @(posedge job_clock[3]) begin
        if (!rst_n) begin
            src_stride_q <= '0;
        end else begin
            src_stride_q <= (apb_pwdata[9:0] & byte_mask[9:0]) | (src_stride_q & ~byte_mask[9:0]);
        end
    end

    always_ff @(posedge job_clock[4]) begin
        if (!rst_n) begin
            tiles_x_q <= '0;
            tiles_y_q <= '0;
        end else begin
            tiles_x_q <= (apb_pwdata[8:0] & byte_mask[8:0]) | (tiles_x_q & ~byte_mask[8:0]);
            tiles_y_q <= (apb_pwdata[24:16] & byte_mask[24:16]) | (tiles_y_q & ~byte_mask[24:16]);
        end
    end

    always_ff @(posedge job_clock[5]) begin
        if (!rst_n) begin
            border_q <= '0;
        end else begin
            border_q <= (apb_pwdata[7:0] & byte_mask[7:0]) | (border_q & ~byte_mask[7:0]);
        end
    end

    always_ff @(posedge job_clock[6]) begin
        if (!rst_n) begin
            axi_attr_q <= '0;
        end else begin
            axi_attr_q[13:7] <= (apb_pwdata[14:8] & byte_mask[14:8]) | (axi_attr_q[13:7] & ~byte_mask[14:8]);
            axi_attr_q[6:0] <= (apb_pwdata[6:0] & byte_mask[6:0]) | (axi_attr_q[6:0] & ~byte_mask[6:0]);
        end
    end

    for (genvar n = 0; n < 9; n++) begin : g_homography
        logic [31:0] value_q;

        always_ff @(posedge job_clock[7 + n]) begin
            if (!rst_n) begin
                value_q <= '0;
            end else begin
                value_q <= (apb_pwdata & byte_mask) | (value_q & ~byte_mask);
            end
        end

        assign homography[32 * n +: 32] = value_q;
    end

    // ------------------------------------------------------------------------
    // Start and abort handshake
    // ------------------------------------------------------------------------

    logic start_request_q;
    logic abort_request_q;
    logic acked_q;
    logic done_previous_q;
    logic end_pending_q;
    logic job_end;

    // A done toggle counts only for a job the core has acknowledged, so the
    // end of a job aborted by an APB reset is never taken for a later one.
    // It is confirmed one cycle later, when a core reset that flipped the
    // toggle is already visible on its own synchronizer.
    assign job_end = end_pending_q & !core_reset_sync;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            done_previous_q <= 1'b0;
            end_pending_q <= 1'b0;
        end else begin
            done_previous_q <= done_sync;
            end_pending_q <= (done_sync ^ done_previous_q) & busy_q & acked_q;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (job_end | core_reset_sync) begin
            busy_q <= 1'b0;
        end else if (start_accepted) begin
            busy_q <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            start_request_q <= 1'b0;
        end else if (ack_sync | core_reset_sync) begin
            start_request_q <= 1'b0;
        end else if (start_accepted) begin
            start_request_q <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            acked_q <= 1'b0;
        end else if (!busy_q) begin
            acked_q <= 1'b0;
        end else if (ack_sync) begin
            acked_q <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            abort_request_q <= 1'b0;
        end else if (job_end | core_reset_sync) begin
            abort_request_q <= 1'b0;
        end else if (abort_accepted) begin
            abort_request_q <= 1'b1;
        end
    end

    assign start_request = start_request_q;
    assign abort_request = abort_request_q;

    // ------------------------------------------------------------------------
    // Read epoch
    // ------------------------------------------------------------------------

    logic core_reset_previous_q;
    logic epoch_q;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            core_reset_previous_q <= 1'b0;
            epoch_q <= 1'b0;
        end else begin
            core_reset_previous_q <= core_reset_sync;
            if (core_reset_previous_q & !core_reset_sync) begin
                epoch_q <= !epoch_q;
            end
        end
    end

    assign epoch = epoch_q;

    // ------------------------------------------------------------------------
    // Status of the last job
    // ------------------------------------------------------------------------

    // The core holds its counters and flags from one core cycle before the
    // done toggle until its next start, so they are stable when copied here.
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            aborted_q <= 1'b0;
            axi_error_q <= 1'b0;
        end else if (start_accepted) begin
            aborted_q <= 1'b0;
            axi_error_q <= 1'b0;
        end else if (job_end) begin
            aborted_q <= aborted_sync;
            axi_error_q <= axi_error_sync;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            refused_q <= '0;
            window_q <= '0;
        end else if (job_end) begin
            refused_q <= refused_count;
            window_q <= window_count;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    logic [1:0] irq_set;
    logic [1:0] irq_clear;
    logic [1:0] irq_status_next;
    logic [1:0] irq_enable_next;
    logic       irq_q;

    assign irq_set = {job_end & axi_error_sync, job_end};
    assign irq_clear = (write_access & select_irq_status & apb_pstrb[0]) ? apb_pwdata[1:0] : 2'b00;
    assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
    assign irq_enable_next = (write_access & select_irq_enable & apb_pstrb[0]) ? apb_pwdata[1:0] : irq_enable_q;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            irq_status_q <= '0;
            irq_enable_q <= '0;
            irq_q <= 1'b0;
        end else begin
            irq_status_q <= irq_status_next;
            irq_enable_q <= irq_enable_next;
            irq_q <= |(irq_status_next & irq_enable_next);
        end
    end

    assign irq = irq_q & rst_n;

    // ------------------------------------------------------------------------
    // Configuration to the core
    // ------------------------------------------------------------------------

    assign src_base = {src_base_hi_q, src_base_lo_q};
    assign src_width = src_width_q;
    assign src_height = src_height_q;
    assign src_stride = src_stride_q;
    assign tiles_x = tiles_x_q;
    assign tiles_y = tiles_y_q;
    assign border = border_q;
    assign arcache = axi_attr_q[3:0];
    assign arprot = axi_attr_q[6:4];
    assign arqos = axi_attr_q[10:7];
    assign arid_high = axi_attr_q[13:11];

endmodule
