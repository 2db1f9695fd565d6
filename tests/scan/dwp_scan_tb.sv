// ============================================================================
// dwp_scan_tb.sv       Scan shift bench of the stitched dwp netlist
// ============================================================================

`timescale 1ns/1ps

module dwp_scan_tb;

  localparam real PERIOD_NS  = 10.0;
  localparam int  CHAINS     = 8;
  localparam int  PCLK_CHAIN = 7;
  localparam int  MAX_CYCLES = 1 << 16;
  localparam int  TAIL       = 64;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk;
  logic         pclk;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arlock;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire  [3:0]   m_axi_arqos;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire  [7:0]   out_tile_x;
  wire  [7:0]   out_tile_y;
  wire  [3:0]   out_row;
  wire          out_last;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  // Functional inputs are held at rest, since shift selects SI everywhere
  dwp dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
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
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'h0),
    .m_axi_rdata   (128'h0),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_tile_x    (out_tile_x),
    .out_tile_y    (out_tile_y),
    .out_row       (out_row),
    .out_last      (out_last),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h000),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_pprot     (3'b000),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chains as traced in the netlist
  // --------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int value;
  bit failed;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value < 1 || value + TAIL > MAX_CYCLES) begin
        $display("SCAN FAIL no usable length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      invert[i] = $value$plusargs($sformatf("invert%0d=%%d", i), value) ? value[0] : 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // One clock shifts at a time, so a chain that crosses into the other
  // domain loses its pattern.
  logic sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  int   cycles   [CHAINS];

  task automatic shift(input bit on_pclk);
    int   count = 0;
    int   first;
    int   last;
    logic [15:0] lfsr [CHAINS];

    first = on_pclk ? PCLK_CHAIN : 0;
    last  = on_pclk ? PCLK_CHAIN : PCLK_CHAIN - 1;
    for (int i = first; i <= last; i++) begin
      count = length[i] + TAIL > count ? length[i] + TAIL : count;
      lfsr[i] = 16'hACE1 ^ 16'(i * 16'h1F35);
    end

    for (int k = 0; k < count; k++) begin
      for (int i = first; i <= last; i++) begin
        sent[i][k] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
        lfsr[i] = (lfsr[i] >> 1) ^ (lfsr[i][0] ? 16'hB400 : 16'h0000);
      end
      #(PERIOD_NS / 2.0);
      if (on_pclk)
        pclk = 1'b1;
      else
        clk = 1'b1;
      #(PERIOD_NS / 2.0);
      if (on_pclk)
        pclk = 1'b0;
      else
        clk = 1'b0;
      for (int i = first; i <= last; i++)
        received[i][k] = scan_out[i];
    end
    for (int i = first; i <= last; i++)
      cycles[i] = count;
  endtask

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // After shift k + 1 the last of L flops holds the bit sent in cycle
  // k + 1 - L, inverted once for every flop and inverter on the way.
  task automatic compare(input int i);
    int compared   = 0;
    int mismatches = 0;
    int unknown    = 0;
    int first_bad  = -1;
    logic expected;

    for (int k = length[i] - 1; k < cycles[i]; k++) begin
      expected = sent[i][k + 1 - length[i]] ^ invert[i];
      compared++;
      if (received[i][k] !== 1'b0 && received[i][k] !== 1'b1)
        unknown++;
      if (received[i][k] !== expected) begin
        mismatches++;
        if (first_bad < 0)
          first_bad = k;
      end
    end
    $display("CHAIN %0d length %0d invert %0d compared %0d mismatches %0d unknown %0d first_bad_cycle %0d",
             i, length[i], invert[i], compared, mismatches, unknown, first_bad);
    if (mismatches != 0)
      failed = 1;
  endtask

  initial begin
    clk     = 1'b0;
    pclk    = 1'b0;
    scan_in = 8'h00;
    #1;
    shift(0);
    shift(1);
    for (int i = 0; i < CHAINS; i++)
      compare(i);
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
