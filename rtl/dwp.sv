// ============================================================================
// dwp.sv               Projective warp engine top level
// ============================================================================

module dwp #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // AXI4 read master
    output logic [3:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arlock,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,
    output logic [3:0]   m_axi_arqos,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [3:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,

    // Tile stream
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    output logic [7:0]   out_tile_x,
    output logic [7:0]   out_tile_y,
    output logic [3:0]   out_row,
    output logic         out_last,

    // APB slave and interrupt
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    // Scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic core_next_rst_n;
    logic apb_rst_n;
    logic power_rst_n;

    dwp_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n),
        .next_rst_n  (core_next_rst_n)
    );

    dwp_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .sync_rst_n  (apb_rst_n),
        .next_rst_n  ()
    );

    // The AR port stage and its burst count survive either reset alone,
    // because the NoC keeps their bursts. Only both resets together, the
    // power-on reset, clear them.
    dwp_reset_sync u_power_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n | presetn),
        .test_mode   (test_mode),
        .sync_rst_n  (power_rst_n),
        .next_rst_n  ()
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // APB side to job control
    logic         start_request;
    logic         abort_request;
    logic         epoch;
    logic [33:0]  src_base;
    logic [9:0]   src_width;
    logic [9:0]   src_height;
    logic [9:0]   src_stride;
    logic [8:0]   tiles_x;
    logic [8:0]   tiles_y;
    logic [287:0] homography;
    logic [7:0]   border;
    logic [3:0]   arcache;
    logic [2:0]   arprot;
    logic [3:0]   arqos;
    logic [2:0]   arid_high;
    logic         start_ack;
    logic         done_toggle;
    logic         aborted;
    logic         axi_error;
    logic         core_reset_state;
    logic [15:0]  refused_count;
    logic [15:0]  window_count;

    // Job configuration and state
    logic [33:0]  cfg_src_base;
    logic [9:0]   cfg_src_width;
    logic [9:0]   cfg_src_height;
    logic [9:0]   cfg_src_stride;
    logic [8:0]   cfg_tiles_x;
    logic [8:0]   cfg_tiles_y;
    logic [287:0] cfg_h;
    logic [7:0]   cfg_border;
    logic [3:0]   cfg_arcache;
    logic [2:0]   cfg_arprot;
    logic [3:0]   cfg_arqos;
    logic [2:0]   cfg_arid_high;
    logic         cfg_epoch;
    logic         job_clear;
    logic         job_active;
    logic         job_abort;

    // Planner to line list and tag lookup
    logic         slot_available;
    logic         desc_valid;
    logic [2:0]   desc_slot;
    logic [7:0]   desc_tile_x;
    logic [7:0]   desc_tile_y;
    logic         desc_refused;
    logic         desc_empty;
    logic [8:0]   desc_bx0;
    logic [8:0]   desc_bx1;
    logic [8:0]   desc_by0;
    logic [8:0]   desc_by1;
    logic         desc_last;
    logic         lookup_valid;
    logic         lookup_ready;
    logic [8:0]   lookup_bx;
    logic [8:0]   lookup_by;
    logic [2:0]   lookup_slot;
    logic         lookup_row_first;
    logic         lookup_row_last;
    logic         refused_pulse;

    // Tag lookup results and misses
    logic         result_valid;
    logic [2:0]   result_slot;
    logic [5:0]   result_set;
    logic [1:0]   result_way;
    logic         miss_valid;
    logic         miss_ready;
    logic [7:0]   miss_line;
    logic [8:0]   miss_bx;
    logic [8:0]   miss_by;
    logic         miss_merge;
    logic         miss_close;
    logic [255:0] line_filling;
    logic         retire_valid;
    logic [7:0]   retire_line;

    // Line list ports
    logic         head_valid;
    logic [2:0]   head_slot;
    logic [7:0]   head_tile_x;
    logic [7:0]   head_tile_y;
    logic         head_refused;
    logic         head_take;
    logic [2:0]   query_slot;
    logic [5:0]   query_set;
    logic         query_valid;
    logic [1:0]   query_way;
    logic [2:0]   box_slot;
    logic [8:0]   box_bx0;
    logic [8:0]   box_bx1;
    logic [8:0]   box_by0;
    logic [8:0]   box_by1;
    logic         box_empty;
    logic         box_refused;
    logic [2:0]   tile_slot;
    logic [7:0]   tile_x;
    logic [7:0]   tile_y;
    logic         retire_tile_valid;
    logic [2:0]   retire_tile_slot;

    // Read master, fill and banks
    logic         beat_valid;
    logic [7:0]   beat_line;
    logic [1:0]   beat_index;
    logic [127:0] beat_data;
    logic         axi_error_pulse;
    logic         read_idle;
    logic         bank_write_valid;
    logic [7:0]   bank_write_line;
    logic [511:0] bank_write_data;
    logic         fill_done_valid;
    logic [7:0]   fill_done_line;
    logic [511:0] fill_done_data;
    logic         bank_read_valid;
    logic [7:0]   bank_read_line;
    logic         bank_read_ready;
    logic [511:0] bank_read_data;

    // Spans
    logic         span_valid;
    logic         span_ready;
    logic [2:0]   span_slot;
    logic [3:0]   span_row;
    logic [1:0]   span_group;
    logic         span_tile_last;
    logic         span_refused;
    logic [83:0]  span_x32;
    logic [83:0]  span_y32;

    // Register file and lanes
    logic               rf_write_valid;
    logic [1:0]         rf_write_slot;
    logic [511:0]       rf_write_data;
    logic [LANES*4-1:0] rf_read_row0;
    logic [LANES*4-1:0] rf_read_row1;
    logic [LANES*4-1:0] rf_read_pixel0;
    logic [LANES*4-1:0] rf_read_pixel1;
    logic [LANES*32-1:0] taps;
    logic               lane_valid;
    logic [LANES*5-1:0] lane_fx;
    logic [LANES*5-1:0] lane_fy;
    logic [LANES*4-1:0] lane_tap_valid;
    logic               lane_span_border;
    logic [LANES*8-1:0] lane_pixel;

    // Span results and output
    logic         span_result_valid;
    logic [2:0]   span_result_slot;
    logic [3:0]   span_result_row;
    logic [1:0]   span_result_group;
    logic         span_result_tile_last;
    logic         span_result_phase;
    logic         row_credit;
    logic         window_pulse;
    logic         stream_valid;
    logic         tile_done;

    // ------------------------------------------------------------------------
    // APB registers
    // ------------------------------------------------------------------------

    dwp_apb_regs u_apb_regs (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .scan_enable      (scan_en),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr[11:2]),
        .apb_pwdata       (apb_pwdata),
        .apb_pstrb        (apb_pstrb),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq              (irq),
        .start_request    (start_request),
        .abort_request    (abort_request),
        .epoch            (epoch),
        .src_base         (src_base),
        .src_width        (src_width),
        .src_height       (src_height),
        .src_stride       (src_stride),
        .tiles_x          (tiles_x),
        .tiles_y          (tiles_y),
        .homography       (homography),
        .border           (border),
        .arcache          (arcache),
        .arprot           (arprot),
        .arqos            (arqos),
        .arid_high        (arid_high),
        .start_ack        (start_ack),
        .done_toggle      (done_toggle),
        .aborted          (aborted),
        .axi_error        (axi_error),
        .core_reset_state (core_reset_state),
        .refused_count    (refused_count),
        .window_count     (window_count)
    );

    // ------------------------------------------------------------------------
    // Job control
    // ------------------------------------------------------------------------

    dwp_job_ctrl u_job_ctrl (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_enable      (scan_en),
        .start_request    (start_request),
        .abort_request    (abort_request),
        .apb_reset_n      (apb_rst_n),
        .epoch            (epoch),
        .src_base         (src_base),
        .src_width        (src_width),
        .src_height       (src_height),
        .src_stride       (src_stride),
        .tiles_x          (tiles_x),
        .tiles_y          (tiles_y),
        .homography       (homography),
        .border           (border),
        .arcache          (arcache),
        .arprot           (arprot),
        .arqos            (arqos),
        .arid_high        (arid_high),
        .start_ack        (start_ack),
        .done_toggle      (done_toggle),
        .aborted          (aborted),
        .axi_error        (axi_error),
        .core_reset_state (core_reset_state),
        .refused_count    (refused_count),
        .window_count     (window_count),
        .cfg_src_base     (cfg_src_base),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_src_stride   (cfg_src_stride),
        .cfg_tiles_x      (cfg_tiles_x),
        .cfg_tiles_y      (cfg_tiles_y),
        .cfg_h            (cfg_h),
        .cfg_border       (cfg_border),
        .cfg_arcache      (cfg_arcache),
        .cfg_arprot       (cfg_arprot),
        .cfg_arqos        (cfg_arqos),
        .cfg_arid_high    (cfg_arid_high),
        .cfg_epoch        (cfg_epoch),
        .job_clear        (job_clear),
        .job_active       (job_active),
        .job_abort        (job_abort),
        .tile_done        (tile_done),
        .refused_pulse    (refused_pulse),
        .window_pulse     (window_pulse),
        .axi_error_pulse  (axi_error_pulse),
        .read_idle        (read_idle),
        .stream_valid     (stream_valid)
    );

    // ------------------------------------------------------------------------
    // Tile planner
    // ------------------------------------------------------------------------

    dwp_planner u_planner (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_enable      (scan_en),
        .job_clear        (job_clear),
        .job_active       (job_active),
        .job_abort        (job_abort),
        .cfg_h            (cfg_h),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_tiles_x      (cfg_tiles_x),
        .cfg_tiles_y      (cfg_tiles_y),
        .slot_available   (slot_available),
        .desc_valid       (desc_valid),
        .desc_slot        (desc_slot),
        .desc_tile_x      (desc_tile_x),
        .desc_tile_y      (desc_tile_y),
        .desc_refused     (desc_refused),
        .desc_empty       (desc_empty),
        .desc_bx0         (desc_bx0),
        .desc_bx1         (desc_bx1),
        .desc_by0         (desc_by0),
        .desc_by1         (desc_by1),
        .desc_last        (desc_last),
        .lookup_valid     (lookup_valid),
        .lookup_ready     (lookup_ready),
        .lookup_bx        (lookup_bx),
        .lookup_by        (lookup_by),
        .lookup_slot      (lookup_slot),
        .lookup_row_first (lookup_row_first),
        .refused_pulse    (refused_pulse)
    );

    // The planner holds the tile's box on its descriptor outputs until the
    // tile's last lookup is taken, so the end of a box row is found there.
    assign lookup_row_last = lookup_bx == desc_bx1;

    // ------------------------------------------------------------------------
    // Tag lookup and line list
    // ------------------------------------------------------------------------

    dwp_tag_lookup u_tag_lookup (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .job_clear        (job_clear),
        .lookup_valid     (lookup_valid),
        .lookup_ready     (lookup_ready),
        .lookup_bx        (lookup_bx),
        .lookup_by        (lookup_by),
        .lookup_slot      (lookup_slot),
        .lookup_row_first (lookup_row_first),
        .lookup_row_last  (lookup_row_last),
        .result_valid     (result_valid),
        .result_slot      (result_slot),
        .result_set       (result_set),
        .result_way       (result_way),
        .miss_valid       (miss_valid),
        .miss_ready       (miss_ready),
        .miss_line        (miss_line),
        .miss_bx          (miss_bx),
        .miss_by          (miss_by),
        .miss_merge       (miss_merge),
        .miss_close       (miss_close),
        .line_filling     (line_filling),
        .retire_valid     (retire_valid),
        .retire_line      (retire_line),
        .fill_done_valid  (fill_done_valid),
        .fill_done_line   (fill_done_line)
    );

    dwp_line_list u_line_list (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .job_clear         (job_clear),
        .scan_enable       (scan_en),
        .desc_valid        (desc_valid),
        .desc_slot         (desc_slot),
        .desc_tile_x       (desc_tile_x),
        .desc_tile_y       (desc_tile_y),
        .desc_refused      (desc_refused),
        .desc_empty        (desc_empty),
        .desc_bx0          (desc_bx0),
        .desc_bx1          (desc_bx1),
        .desc_by0          (desc_by0),
        .desc_by1          (desc_by1),
        .desc_last         (desc_last),
        .slot_available    (slot_available),
        .result_valid      (result_valid),
        .result_slot       (result_slot),
        .result_set        (result_set),
        .result_way        (result_way),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .head_tile_x       (head_tile_x),
        .head_tile_y       (head_tile_y),
        .head_refused      (head_refused),
        .head_empty        (),
        .head_bx0          (),
        .head_bx1          (),
        .head_by0          (),
        .head_by1          (),
        .head_last         (),
        .head_take         (head_take),
        .query_slot        (query_slot),
        .query_set         (query_set),
        .query_valid       (query_valid),
        .query_way         (query_way),
        .box_slot          (box_slot),
        .box_bx0           (box_bx0),
        .box_bx1           (box_bx1),
        .box_by0           (box_by0),
        .box_by1           (box_by1),
        .box_empty         (box_empty),
        .box_refused       (box_refused),
        .tile_slot         (tile_slot),
        .tile_x            (tile_x),
        .tile_y            (tile_y),
        .retire_tile_valid (retire_tile_valid),
        .retire_tile_slot  (retire_tile_slot),
        .retire_valid      (retire_valid),
        .retire_line       (retire_line),
        .outstanding_tiles (),
        .list_empty        ()
    );

    // ------------------------------------------------------------------------
    // Read master, fill and data banks
    // ------------------------------------------------------------------------

    dwp_axi_read u_axi_read (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .next_rst_n       (core_next_rst_n),
        .power_rst_n      (power_rst_n),
        .job_clear        (job_clear),
        .job_abort        (job_abort),
        .scan_enable      (scan_en),
        .cfg_src_base     (cfg_src_base),
        .cfg_src_stride   (cfg_src_stride),
        .cfg_arcache      (cfg_arcache),
        .cfg_arprot       (cfg_arprot),
        .cfg_arqos        (cfg_arqos),
        .cfg_arid_high    (cfg_arid_high),
        .cfg_epoch        (cfg_epoch),
        .miss_valid       (miss_valid),
        .miss_ready       (miss_ready),
        .miss_line        (miss_line),
        .miss_bx          (miss_bx),
        .miss_by          (miss_by),
        .miss_merge       (miss_merge),
        .miss_close       (miss_close),
        .m_axi_arid       (m_axi_arid),
        .m_axi_araddr     (m_axi_araddr),
        .m_axi_arlen      (m_axi_arlen),
        .m_axi_arsize     (m_axi_arsize),
        .m_axi_arburst    (m_axi_arburst),
        .m_axi_arlock     (m_axi_arlock),
        .m_axi_arcache    (m_axi_arcache),
        .m_axi_arprot     (m_axi_arprot),
        .m_axi_arqos      (m_axi_arqos),
        .m_axi_arvalid    (m_axi_arvalid),
        .m_axi_arready    (m_axi_arready),
        .m_axi_rid        (m_axi_rid),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rresp      (m_axi_rresp),
        .m_axi_rlast      (m_axi_rlast),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .beat_valid       (beat_valid),
        .beat_line        (beat_line),
        .beat_index       (beat_index),
        .beat_data        (beat_data),
        .axi_error_pulse  (axi_error_pulse),
        .read_idle        (read_idle)
    );

    dwp_fill u_fill (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_enable      (scan_en),
        .beat_valid       (beat_valid),
        .beat_line        (beat_line),
        .beat_index       (beat_index),
        .beat_data        (beat_data),
        .bank_write_valid (bank_write_valid),
        .bank_write_line  (bank_write_line),
        .bank_write_data  (bank_write_data),
        .fill_done_valid  (fill_done_valid),
        .fill_done_line   (fill_done_line),
        .fill_done_data   (fill_done_data)
    );

    dwp_data_banks u_banks (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .bank_write_valid     (bank_write_valid),
        .bank_write_line      (bank_write_line),
        .bank_write_data      (bank_write_data),
        .bank_read_valid      (bank_read_valid),
        .bank_read_line       (bank_read_line),
        .bank_read_ready      (bank_read_ready),
        .bank_read_data       (bank_read_data),
        .bank_read_data_valid ()
    );

    // ------------------------------------------------------------------------
    // Coordinate unit and span sequencer
    // ------------------------------------------------------------------------

    dwp_coord u_coord (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_enable    (scan_en),
        .job_clear      (job_clear),
        .cfg_h          (cfg_h),
        .head_valid     (head_valid),
        .head_slot      (head_slot),
        .head_tile_x    (head_tile_x),
        .head_tile_y    (head_tile_y),
        .head_refused   (head_refused),
        .head_take      (head_take),
        .span_valid     (span_valid),
        .span_ready     (span_ready),
        .span_slot      (span_slot),
        .span_row       (span_row),
        .span_group     (span_group),
        .span_tile_last (span_tile_last),
        .span_refused   (span_refused),
        .span_x32       (span_x32),
        .span_y32       (span_y32)
    );

    dwp_span_seq #(
        .LANES (LANES)
    ) u_span_seq (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .job_clear        (job_clear),
        .scan_enable      (scan_en),
        .span_valid       (span_valid),
        .span_ready       (span_ready),
        .span_slot        (span_slot),
        .span_row         (span_row),
        .span_group       (span_group),
        .span_tile_last   (span_tile_last),
        .span_refused     (span_refused),
        .span_x32         (span_x32),
        .span_y32         (span_y32),
        .box_slot         (box_slot),
        .box_bx0          (box_bx0),
        .box_bx1          (box_bx1),
        .box_by0          (box_by0),
        .box_by1          (box_by1),
        .box_empty        (box_empty),
        .box_refused      (box_refused),
        .query_slot       (query_slot),
        .query_set        (query_set),
        .query_valid      (query_valid),
        .query_way        (query_way),
        .line_filling     (line_filling),
        .fill_done_valid  (fill_done_valid),
        .fill_done_line   (fill_done_line),
        .fill_done_data   (fill_done_data),
        .bank_read_valid  (bank_read_valid),
        .bank_read_ready  (bank_read_ready),
        .bank_read_line   (bank_read_line),
        .bank_read_data   (bank_read_data),
        .rf_write_valid   (rf_write_valid),
        .rf_write_slot    (rf_write_slot),
        .rf_write_data    (rf_write_data),
        .rf_read_row0     (rf_read_row0),
        .rf_read_row1     (rf_read_row1),
        .rf_read_pixel0   (rf_read_pixel0),
        .rf_read_pixel1   (rf_read_pixel1),
        .lane_valid       (lane_valid),
        .lane_fx          (lane_fx),
        .lane_fy          (lane_fy),
        .lane_tap_valid   (lane_tap_valid),
        .lane_span_border (lane_span_border),
        .result_valid     (span_result_valid),
        .result_slot      (span_result_slot),
        .result_row       (span_result_row),
        .result_group     (span_result_group),
        .result_tile_last (span_result_tile_last),
        .result_phase     (span_result_phase),
        .row_credit       (row_credit),
        .window_pulse     (window_pulse)
    );

    // ------------------------------------------------------------------------
    // Patch register file and lanes
    // ------------------------------------------------------------------------

    dwp_patch_rf #(
        .LANES (LANES)
    ) u_patch_rf (
        .clk         (clk),
        .scan_enable (scan_en),
        .write_valid (rf_write_valid),
        .write_slot  (rf_write_slot),
        .write_data  (rf_write_data),
        .read_row0   (rf_read_row0),
        .read_row1   (rf_read_row1),
        .read_pixel0 (rf_read_pixel0),
        .read_pixel1 (rf_read_pixel1),
        .taps        (taps)
    );

    // The lanes never stall, because a row is issued only with a free place
    // in the output stage.
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        dwp_lane u_lane (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .scan_enable (scan_en),
            .job_clear   (job_clear),
            .advance     (1'b1),
            .in_valid    (lane_valid),
            .taps        (taps[32 * n +: 32]),
            .tap_valid   (lane_tap_valid[4 * n +: 4]),
            .fx          (lane_fx[5 * n +: 5]),
            .fy          (lane_fy[5 * n +: 5]),
            .span_border (lane_span_border),
            .border      (cfg_border),
            .out_valid   (),
            .out_pixel   (lane_pixel[8 * n +: 8])
        );
    end

    // ------------------------------------------------------------------------
    // Output rows
    // ------------------------------------------------------------------------

    dwp_out_row #(
        .LANES (LANES)
    ) u_out_row (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .job_clear         (job_clear),
        .job_abort         (job_abort),
        .scan_enable       (scan_en),
        .result_valid      (span_result_valid),
        .result_slot       (span_result_slot),
        .result_row        (span_result_row),
        .result_group      (span_result_group),
        .result_tile_last  (span_result_tile_last),
        .result_phase      (span_result_phase),
        .lane_pixel        (lane_pixel),
        .tile_slot         (tile_slot),
        .tile_x            (tile_x),
        .tile_y            (tile_y),
        .out_valid         (stream_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_tile_x        (out_tile_x),
        .out_tile_y        (out_tile_y),
        .out_row           (out_row),
        .out_last          (out_last),
        .row_credit        (row_credit),
        .retire_tile_valid (retire_tile_valid),
        .retire_tile_slot  (retire_tile_slot),
        .row_done          (),
        .tile_done         (tile_done)
    );

    // ------------------------------------------------------------------------
    // Port gating and scan
    // ------------------------------------------------------------------------

    // The registered core reset holds the stream low from the edge it asserts
    // on, a cycle before the output stage's own flops clear.
    assign out_valid = stream_valid & core_rst_n;

    // The chains are stitched after placement
    assign scan_out = 8'b0;

endmodule
