// ============================================================================
// dwp_reset_x_tb.sv    Four-state reset bench of dwp control outputs
// ============================================================================

`timescale 1ns/1ps

module dwp_reset_x_tb;

  localparam real CLK_PERIOD_NS  = 0.943;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLKS    = 5;
  localparam int  SETTLE_PCLKS   = 4;
  localparam int  IDLE_PCLKS     = 200;
  localparam int  JOB_CLKS       = 5000;
  localparam int  READ_LATENCY   = 20;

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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // pclk starts out of phase with clk, as the two are unrelated
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  string  phase = "reset";
  bit     checking;
  bit     failed;
  longint clk_checks;
  longint pclk_checks;

  task automatic fail(string what);
    if (!failed) begin
      failed = 1;
      $display("%10.3f ns  %s during %s", $realtime, what, phase);
      $display("RESET_X FAIL %s during %s at %0.3f ns", what, phase, $realtime);
      $finish;
    end
  endtask

  // Every unknown output is named, so one failure shows them all. Icarus
  // misjudges $isunknown on concatenations and array words, and a string
  // from ?:, so an unknown is found by reduction under a plain if.
  function automatic string unknown(string name, logic [127:0] value);
    if (^value === 1'bx)
      return $sformatf(" %s=%0h", name, value);
    return "";
  endfunction

  function automatic string unknown_outputs(bit clk_side);
    string names = "";
    if (clk_side) begin
      names = {names, unknown("m_axi_arvalid", m_axi_arvalid), unknown("m_axi_rready", m_axi_rready),
               unknown("out_valid", out_valid), unknown("out_last", out_last)};
      if (m_axi_arvalid === 1'b1)
        names = {names, unknown("m_axi_arid", m_axi_arid), unknown("m_axi_araddr", m_axi_araddr),
                 unknown("m_axi_arlen", m_axi_arlen), unknown("m_axi_arsize", m_axi_arsize),
                 unknown("m_axi_arburst", m_axi_arburst), unknown("m_axi_arlock", m_axi_arlock),
                 unknown("m_axi_arcache", m_axi_arcache), unknown("m_axi_arprot", m_axi_arprot),
                 unknown("m_axi_arqos", m_axi_arqos)};
      if (out_valid === 1'b1)
        names = {names, unknown("out_data", out_data), unknown("out_tile_x", out_tile_x),
                 unknown("out_tile_y", out_tile_y), unknown("out_row", out_row)};
    end else begin
      names = {names, unknown("apb_pready", apb_pready), unknown("apb_pslverr", apb_pslverr),
               unknown("irq", irq)};
      if (apb_psel && apb_penable && apb_pready === 1'b1)
        names = {names, unknown("apb_prdata", apb_prdata)};
    end
    return {names, unknown("scan_out", scan_out)};
  endfunction

  string clk_unknown;

  always @(posedge clk) begin
    if (checking) begin
      clk_unknown = unknown_outputs(1);
      clk_checks++;
      if (clk_unknown != "")
        fail({"unknown at a clk edge:", clk_unknown});
    end
  end

  string pclk_unknown;

  always @(posedge pclk) begin
    if (checking) begin
      pclk_unknown = unknown_outputs(0);
      pclk_checks++;
      if (pclk_unknown != "")
        fail({"unknown at a pclk edge:", pclk_unknown});
    end
  end

  // --------------------------------------------------------------------------
  // AXI read responder
  // --------------------------------------------------------------------------

  // Bursts are answered in order after a fixed latency, with data made from
  // the address so that every beat is known.
  logic [39:0] burst_address [$];
  int          burst_beats   [$];
  longint      burst_due     [$];
  longint      clk_cycle;
  int          beat;
  longint      bursts_read;
  longint      rows_seen;
  logic        epoch_of_reads = 1'b0;

  assign m_axi_arready = 1'b1;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready)
      rows_seen <= rows_seen + 1;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (m_axi_arvalid === 1'b1) begin
      burst_address.push_back(m_axi_araddr);
      burst_beats.push_back(int'(m_axi_arlen) + 1);
      burst_due.push_back(clk_cycle + READ_LATENCY);
      bursts_read <= bursts_read + 1;
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (m_axi_rlast) begin
        void'(burst_address.pop_front());
        void'(burst_beats.pop_front());
        void'(burst_due.pop_front());
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
  end

  logic [39:0] beat_address;

  always @(negedge clk) begin
    if (burst_due.size() > 0 && burst_due[0] <= clk_cycle) begin
      beat_address = burst_address[0];
      m_axi_rvalid <= 1'b1;
      m_axi_rid    <= {3'b000, epoch_of_reads};
      m_axi_rdata  <= {4{beat_address[31:0] ^ 32'(beat * 32'h9E37_79B9)}};
      m_axi_rlast  <= beat == burst_beats[0] - 1;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast  <= 1'b0;
    end
  end

  // Beats carry the epoch of the latest burst, as the responder only echoes it
  always @(posedge clk) begin
    if (m_axi_arvalid === 1'b1)
      epoch_of_reads <= m_axi_arid[0];
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_SRC_BASE   = 12'h020;
  localparam logic [11:0] REG_SRC_SIZE   = 12'h028;
  localparam logic [11:0] REG_SRC_STRIDE = 12'h02C;
  localparam logic [11:0] REG_OUT_SIZE   = 12'h030;
  localparam logic [11:0] REG_BORDER     = 12'h034;
  localparam logic [11:0] REG_AXI_ATTR   = 12'h038;
  localparam logic [11:0] REG_H00        = 12'h040;

  // Inputs change 100 ps after an edge and the response is taken by a
  // clocked block, so the result does not depend on process order at the edge.
  localparam real DRIVE_NS = 0.1;

  logic [31:0] read_data;
  bit          read_error;
  bit          apb_done;

  always @(posedge pclk) begin
    apb_done   <= apb_psel && apb_penable && apb_pready === 1'b1;
    read_data  <= apb_prdata;
    read_error <= apb_pslverr;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      #(DRIVE_NS);
      waits++;
      if (waits > 100)
        fail($sformatf("APB transfer to %h never completed", address));
    end while (!apb_done);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;
    apb_pwdata  = 32'h0;
    apb_pstrb   = 4'h0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1, address, data);
    if (read_error !== 1'b0)
      fail($sformatf("APB write of %h to %h answered pslverr=%b", data, address, read_error));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n         = 1'b0;
    presetn       = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'h00;
    m_axi_rid     = 4'h0;
    m_axi_rdata   = 128'h0;
    m_axi_rresp   = 2'b00;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;
    out_ready     = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = 12'h000;
    apb_pwdata    = 32'h0;
    apb_pstrb     = 4'h0;
    apb_pprot     = 3'b000;

    // Reset and release
    repeat (RESET_PCLKS) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    phase = "settling after release";
    repeat (SETTLE_PCLKS) @(posedge pclk);
    checking = 1;

    // Idle
    phase = "idle";
    repeat (IDLE_PCLKS) @(posedge pclk);
    $display("idle: %0d clk and %0d pclk edges checked", clk_checks, pclk_checks);

    // Tiny job: identity map of a 2x2-block plane onto one tile
    phase = "job";
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_SRC_BASE, 32'h0001_0000);
    apb_write(REG_SRC_BASE + 12'h4, 32'h0);
    apb_write(REG_SRC_SIZE, {6'h0, 10'd2, 6'h0, 10'd2});
    apb_write(REG_SRC_STRIDE, 32'd2);
    apb_write(REG_OUT_SIZE, {7'h0, 9'd1, 7'h0, 9'd1});
    apb_write(REG_BORDER, 32'h80);
    apb_write(REG_AXI_ATTR, 32'h0);
    for (int n = 0; n < 9; n++)
      apb_write(REG_H00 + 12'(4 * n), n == 0 || n == 4 ? 32'h0001_0000 : n == 8 ? 32'h4000_0000 : 32'h0);
    apb_write(REG_CTRL, 32'h1);

    fork
      begin
        wait (irq === 1'b1);
      end
      begin
        repeat (JOB_CLKS) @(posedge clk);
      end
    join_any
    disable fork;
    if (irq !== 1'b1)
      fail($sformatf("no irq within %0d clk cycles of the start, %0d bursts and %0d rows seen",
                     JOB_CLKS, bursts_read, rows_seen));
    $display("job: irq after %0d bursts and %0d rows", bursts_read, rows_seen);

    phase = "idle after the job";
    repeat (20) @(posedge pclk);

    $display("RESET_X PASS %0d clk and %0d pclk edges checked", clk_checks, pclk_checks);
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    #((RESET_PCLKS + SETTLE_PCLKS + IDLE_PCLKS + 200) * PCLK_PERIOD_NS + JOB_CLKS * CLK_PERIOD_NS);
    fail("watchdog expired");
  end

endmodule
