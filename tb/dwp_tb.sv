// ============================================================================
// dwp_tb.sv            Self-checking top-level testbench of dwp
// ============================================================================

`timescale 1ns/1ps

module dwp_tb;

  localparam int LANES = 2;

  // The core enters reset at the second rising clk edge after rst_n falls and
  // works normally until then. m_axi_rready is high again from the fifth edge
  // at which rst_n is sampled high.
  localparam int RESET_ENTRY_EDGE = 2;
  localparam int RESET_EXIT_EDGES = 4;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [7:0]   out_tile_x;
  logic [7:0]   out_tile_y;
  logic [3:0]   out_row;
  logic         out_last;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dwp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tile_x    (out_tile_x),
    .out_tile_y    (out_tile_y),
    .out_row       (out_row),
    .out_last      (out_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "dwp_tb_golden.svh"

  texture_t texture;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string  test_name;
  bit     verbose;
  longint clk_cycle;
  bit     failed;
  int     rst_n_low_edges;
  int     rst_n_high_edges;
  int     core_era;
  bit     reset_acted;
  int     presetn_held;
  bit     scan_out_open;

  job_t   running_job;
  bit     job_running;
  int     job_count;
  longint job_start_cycle;
  longint job_error_beats;
  int     expected_refused;
  int     expected_window;
  longint job_tiles;
  longint perf_cycles;
  longint perf_tiles;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("%10.1f ns  %s", $realtime, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic void note(string text);
    $display("%10.1f ns  %s", $realtime, text);
  endfunction

  `include "dwp_tb_apb.svh"
  `include "dwp_tb_axi.svh"
  `include "dwp_tb_stream.svh"

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // pclk starts out of phase with clk, as the two are unrelated. A run moves
  // it against clk by setting pclk_delay_ns, which lengthens one low phase.
  real pclk_delay_ns;

  initial begin
    pclk = 1'b0;
    pclk_delay_ns = 0.0;
    #3.3;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
      if (pclk_delay_ns > 0.0) begin
        #(pclk_delay_ns);
        pclk_delay_ns = 0.0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reset as seen at the ports
  // --------------------------------------------------------------------------

  // The edge counts are registered, so every check at an edge sees the counts
  // of the edge before, which matches the port values it samples.
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (rst_n === 1'b0 && test_mode !== 1'b1) begin
      if (rst_n_low_edges < 1000000)
        rst_n_low_edges <= rst_n_low_edges + 1;
      if (rst_n_low_edges == RESET_ENTRY_EDGE - 1)
        core_era <= core_era + 1;
      rst_n_high_edges <= 0;
    end
    else begin
      rst_n_low_edges <= 0;
      if (rst_n_high_edges < 1000000)
        rst_n_high_edges <= rst_n_high_edges + 1;
    end

    // rready and out_valid are low from the entry edge on
    if (rst_n_low_edges >= RESET_ENTRY_EDGE && (m_axi_rready !== 1'b0 || out_valid !== 1'b0))
      fail("m_axi_rready or out_valid high while the core is in reset");

    // The registers start at random values in a netlist, so the stream and
    // AR monitors start once the power-on reset has reached its entry edge.
    if (rst_n_low_edges >= RESET_ENTRY_EDGE)
      reset_acted <= 1'b1;
  end

  function automatic bit core_settled();
    return rst_n === 1'b1 && rst_n_high_edges > RESET_EXIT_EDGES;
  endfunction

  // Asserts rst_n off a clock edge, waits until the core is in reset and drops
  // what the bench still expected of the job it cuts short. Rows and
  // addresses transferred before the entry edge are checked as usual.
  task automatic enter_core_reset(real offset_ns);
    #(offset_ns) rst_n = 1'b0;
    while (rst_n_low_edges <= RESET_ENTRY_EDGE)
      @(posedge clk);
    job_running = 0;
    expected_rows.delete();
  endtask

  task automatic leave_core_reset(real offset_ns);
    @(posedge pclk);
    #(offset_ns) rst_n = 1'b1;
  endtask

  // rst_n low across a number of clk edges, asserted and released off an edge
  task automatic pulse_core_reset(int edges, real offset_ns);
    #(offset_ns) rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(offset_ns) rst_n = 1'b1;
    job_running = 0;
    expected_rows.delete();
  endtask

  // --------------------------------------------------------------------------
  // Port timing
  // --------------------------------------------------------------------------

  // Every output changes only at a rising edge of its own clock, reset
  // assertion included.
  realtime clk_edge_ns;
  realtime pclk_edge_ns;

  always @(posedge clk) clk_edge_ns = $realtime;
  always @(posedge pclk) pclk_edge_ns = $realtime;

  always @(m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
           m_axi_arcache, m_axi_arprot, m_axi_arqos, m_axi_arvalid, m_axi_rready,
           out_valid, out_data, out_tile_x, out_tile_y, out_row, out_last) begin
    if ($realtime > 0 && $realtime != clk_edge_ns)
      fail($sformatf("AXI or stream output changed %0.3f ns after a clk edge (arvalid %b rready %b out_valid %b)",
                     $realtime - clk_edge_ns, m_axi_arvalid, m_axi_rready, out_valid));
  end

  always @(apb_prdata, apb_pready, apb_pslverr, irq) begin
    if ($realtime > 0 && $realtime != pclk_edge_ns)
      fail($sformatf("APB output or irq changed %0.3f ns after a pclk edge", $realtime - pclk_edge_ns));
  end

  // In test mode scan_out shows the chains of either clock, and it falls
  // with test_mode, so its timing is not checked until shortly after.
  always @(scan_out) begin
    if ($realtime > 0 && $realtime != pclk_edge_ns && !scan_out_open)
      fail($sformatf("scan_out changed %0.3f ns after a pclk edge", $realtime - pclk_edge_ns));
  end

  // test_mode holds every internal reset inactive, so the bench stops
  // counting reset edges while it is high.
  task automatic set_test_mode(bit value);
    if (value) begin
      scan_out_open = 1;
      test_mode = 1'b1;
    end
    else begin
      test_mode = 1'b0;
      #20;
      scan_out_open = 0;
    end
  endtask

  always @(posedge pclk) begin
    if (presetn_held < 1000000)
      presetn_held <= presetn_held + 1;
  end

  always @(negedge presetn) presetn_held = 0;
  always @(posedge presetn) presetn_held = 0;

  // The epoch flips each time the core leaves reset, and presetn clears it.
  always @(posedge rst_n) begin
    if (epoch_known && test_mode !== 1'b1)
      epoch_expected = !epoch_expected;
  end

  always @(negedge presetn) epoch_known = 0;

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  real watchdog_ns;

  initial begin
    watchdog_ns = 2.0e6;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog at %0.0f ns in run %s", watchdog_ns, test_name));
  end

  `include "dwp_tb_jobs.svh"
  `include "dwp_tb_runs.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    clk_cycle         = 0;
    failed            = 0;
    rst_n_low_edges   = 0;
    rst_n_high_edges  = 0;
    core_era          = 0;
    reset_acted       = 0;
    clk_edge_ns       = 0;
    pclk_edge_ns      = 0;
    presetn_held      = 0;
    scan_out_open     = 0;
    job_running       = 0;
    apb_issued        = 0;
    apb_completed     = 0;
    job_issued        = 0;
    job_completed     = 0;
    job_count         = 0;
    perf_cycles       = 0;
    perf_tiles        = 0;
    epoch_known       = 0;
    epoch_expected    = 0;
    r_busy            = 0;
    r_pause           = 0;
    ar_waiting        = 0;
    stale_accepted    = 0;
    beats_accepted    = 0;
    blocks_read       = 0;
    error_beats       = 0;
    rows_received     = 0;
    rows_of_job       = 0;
    first_valid_cycle = -1;
    out_holding       = 0;
    ready_low_run     = 0;
    texture.enable    = 0;
    responder_defaults();
    sink_defaults();

    rst_n         = 1'b0;
    presetn       = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'h00;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = 12'h000;
    apb_pwdata    = 32'h0;
    apb_pstrb     = 4'h0;
    apb_pprot     = 3'h0;
    m_axi_arready = 1'b0;
    m_axi_rvalid  = 1'b0;
    m_axi_rid     = 4'h0;
    m_axi_rdata   = 128'h0;
    m_axi_rresp   = 2'h0;
    m_axi_rlast   = 1'b0;
    out_ready     = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    power_on_reset();
    case (test_name)
      "workload":     run_workload();
      "peak":         run_peak();
      "fill_latency": run_fill_latency();
      "random":       run_random();
      "border":       run_border();
      "errors":       run_errors();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "apb":          run_apb();
      "cache":        run_cache();
      "vectors":      run_vectors();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    end_of_run();
  end

endmodule
