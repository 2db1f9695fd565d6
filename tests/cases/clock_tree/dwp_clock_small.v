// ============================================================================
// dwp_clock_small.v    Small placed-design netlist for the clock tree check
// ============================================================================

// A chain of twelve core flops, four port registers on clk (AXI and stream)
// and two on pclk (APB), written by hand in the style of a flow netlist.
module dwp (clk,
    pclk,
    m_axi_arready,
    m_axi_arvalid,
    out_ready,
    out_valid,
    apb_psel,
    apb_pready);
 input clk;
 input pclk;
 input m_axi_arready;
 output m_axi_arvalid;
 input out_ready;
 output out_valid;
 input apb_psel;
 output apb_pready;

 wire \ring[0] ;
 wire \ring[1] ;
 wire \ring[2] ;
 wire \ring[3] ;
 wire \ring[4] ;
 wire \ring[5] ;
 wire \ring[6] ;
 wire \ring[7] ;
 wire \ring[8] ;
 wire \ring[9] ;
 wire \ring[10] ;
 wire \ring[11] ;
 wire axi_ready;
 wire axi_valid;
 wire stream_ready;
 wire stream_valid;
 wire apb_select;
 wire apb_ready;

 // Core ring
 DFFHQNx1_ASAP7_75t_L \ring_reg[0]  (.CLK(clk),
    .D(axi_ready),
    .QN(\ring[0] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[1]  (.CLK(clk),
    .D(\ring[0] ),
    .QN(\ring[1] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[2]  (.CLK(clk),
    .D(\ring[1] ),
    .QN(\ring[2] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[3]  (.CLK(clk),
    .D(\ring[2] ),
    .QN(\ring[3] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[4]  (.CLK(clk),
    .D(\ring[3] ),
    .QN(\ring[4] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[5]  (.CLK(clk),
    .D(\ring[4] ),
    .QN(\ring[5] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[6]  (.CLK(clk),
    .D(\ring[5] ),
    .QN(\ring[6] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[7]  (.CLK(clk),
    .D(\ring[6] ),
    .QN(\ring[7] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[8]  (.CLK(clk),
    .D(\ring[7] ),
    .QN(\ring[8] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[9]  (.CLK(clk),
    .D(\ring[8] ),
    .QN(\ring[9] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[10]  (.CLK(clk),
    .D(\ring[9] ),
    .QN(\ring[10] ));
 DFFHQNx1_ASAP7_75t_L \ring_reg[11]  (.CLK(clk),
    .D(\ring[10] ),
    .QN(\ring[11] ));

 // Port registers on clk
 DFFHQNx1_ASAP7_75t_L axi_ready_reg (.CLK(clk),
    .D(m_axi_arready),
    .QN(axi_ready));
 DFFHQNx1_ASAP7_75t_L axi_valid_reg (.CLK(clk),
    .D(\ring[11] ),
    .QN(axi_valid));
 DFFHQNx1_ASAP7_75t_L stream_ready_reg (.CLK(clk),
    .D(out_ready),
    .QN(stream_ready));
 DFFHQNx1_ASAP7_75t_L stream_valid_reg (.CLK(clk),
    .D(stream_ready),
    .QN(stream_valid));
 BUFx2_ASAP7_75t_L output_axi_valid (.A(axi_valid),
    .Y(m_axi_arvalid));
 BUFx2_ASAP7_75t_L output_stream_valid (.A(stream_valid),
    .Y(out_valid));

 // Port registers on pclk
 DFFHQNx1_ASAP7_75t_L apb_select_reg (.CLK(pclk),
    .D(apb_psel),
    .QN(apb_select));
 DFFHQNx1_ASAP7_75t_L apb_ready_reg (.CLK(pclk),
    .D(apb_select),
    .QN(apb_ready));
 BUFx2_ASAP7_75t_L output_apb_ready (.A(apb_ready),
    .Y(apb_pready));
endmodule
