// ============================================================================
// dwp_scan_small.v     Small stitched dwp netlist for the scan check
// ============================================================================

// Eight chains of 2 to 5 flops (26 in all), written by hand in the style of
// a flow netlist. Chain 1 has an inverter and chain 5 a hold buffer on the
// shift path, chains 1 and 3 sit behind clock gates, and chain 7 is on pclk.
module dwp (clk,
    rst_n,
    pclk,
    presetn,
    m_axi_arid,
    m_axi_araddr,
    m_axi_arlen,
    m_axi_arsize,
    m_axi_arburst,
    m_axi_arlock,
    m_axi_arcache,
    m_axi_arprot,
    m_axi_arqos,
    m_axi_arvalid,
    m_axi_arready,
    m_axi_rid,
    m_axi_rdata,
    m_axi_rresp,
    m_axi_rlast,
    m_axi_rvalid,
    m_axi_rready,
    out_valid,
    out_ready,
    out_data,
    out_tile_x,
    out_tile_y,
    out_row,
    out_last,
    apb_psel,
    apb_penable,
    apb_pwrite,
    apb_paddr,
    apb_pwdata,
    apb_pstrb,
    apb_pprot,
    apb_prdata,
    apb_pready,
    apb_pslverr,
    irq,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 output [3:0] m_axi_arid;
 output [39:0] m_axi_araddr;
 output [7:0] m_axi_arlen;
 output [2:0] m_axi_arsize;
 output [1:0] m_axi_arburst;
 output m_axi_arlock;
 output [3:0] m_axi_arcache;
 output [2:0] m_axi_arprot;
 output [3:0] m_axi_arqos;
 output m_axi_arvalid;
 input m_axi_arready;
 input [3:0] m_axi_rid;
 input [127:0] m_axi_rdata;
 input [1:0] m_axi_rresp;
 input m_axi_rlast;
 input m_axi_rvalid;
 output m_axi_rready;
 output out_valid;
 input out_ready;
 output [127:0] out_data;
 output [7:0] out_tile_x;
 output [7:0] out_tile_y;
 output [3:0] out_row;
 output out_last;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 input [3:0] apb_pstrb;
 input [2:0] apb_pprot;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 output irq;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire tie_low;
 wire scan_enable;
 wire test_mode_buffered;
 wire clknet_0;
 wire \u_core.gated_clk ;
 wire \u_core.slow_gated_clk ;
 wire \u_core.enable ;
 wire _01_;
 wire _02_;
 wire _03_;
 wire \c0[0] ;
 wire \c0[1] ;
 wire \c0[2] ;
 wire \c1[0] ;
 wire \c1[1] ;
 wire \c1[1]_inverted ;
 wire \c1[2] ;
 wire \c1[3] ;
 wire \c2[0] ;
 wire \c2[0]_repeated ;
 wire \c2[1] ;
 wire \c3[0] ;
 wire \c3[1] ;
 wire \c3[2] ;
 wire \c3[3] ;
 wire \c3[4] ;
 wire \c4[0] ;
 wire \c4[1] ;
 wire \c4[2] ;
 wire \c5[0] ;
 wire \c5[0]_held ;
 wire \c5[1] ;
 wire \c6[0] ;
 wire \c6[1] ;
 wire \c6[2] ;
 wire \c6[3] ;
 wire \c7[0] ;
 wire \c7[1] ;
 wire \c7[2] ;
 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire scan_in_buffered_2;
 wire scan_in_buffered_3;
 wire scan_in_buffered_4;
 wire scan_in_buffered_5;
 wire scan_in_buffered_6;
 wire scan_in_buffered_7;
 wire scan_out_gated_0;
 wire scan_out_gated_1;
 wire scan_out_gated_2;
 wire scan_out_gated_3;
 wire scan_out_gated_4;
 wire scan_out_gated_5;
 wire scan_out_gated_6;
 wire scan_out_gated_7;

 TIELOx1_ASAP7_75t_L tie_0 (.L(tie_low));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 BUFx4_ASAP7_75t_L input_scan_en (.A(scan_en),
    .Y(scan_enable));
 BUFx2_ASAP7_75t_L input_test_mode (.A(test_mode),
    .Y(test_mode_buffered));
 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(\u_core.enable ),
    .GCLK(\u_core.gated_clk ),
    .SE(scan_enable));
 ICGx2_ASAP7_75t_SL \u_core.u_slow_gate.u_icg  (.CLK(clk),
    .ENA(_03_),
    .GCLK(\u_core.slow_gated_clk ),
    .SE(scan_enable));

 // Functional logic
 NAND2x1_ASAP7_75t_L _10_ (.A(\c0[0] ),
    .B(\c1[0] ),
    .Y(_01_));
 NOR2x1_ASAP7_75t_SL _11_ (.A(\c3[2] ),
    .B(\c4[1] ),
    .Y(_02_));
 INVx1_ASAP7_75t_R _12_ (.A(\c2[1] ),
    .Y(\u_core.enable ));
 AND2x2_ASAP7_75t_L _13_ (.A(\c6[0] ),
    .B(\c7[1] ),
    .Y(_03_));

 // Scan inputs
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_in_buffered_2));
 BUFx2_ASAP7_75t_L scan_in_buffer_3 (.A(scan_in[3]),
    .Y(scan_in_buffered_3));
 BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]),
    .Y(scan_in_buffered_4));
 BUFx2_ASAP7_75t_L scan_in_buffer_5 (.A(scan_in[5]),
    .Y(scan_in_buffered_5));
 BUFx2_ASAP7_75t_L scan_in_buffer_6 (.A(scan_in[6]),
    .Y(scan_in_buffered_6));
 BUFx2_ASAP7_75t_L scan_in_buffer_7 (.A(scan_in[7]),
    .Y(scan_in_buffered_7));

 // Chain 0
 SDFHx1_ASAP7_75t_L \u_core.c0_reg[0]$_DFF_P_  (.CLK(clknet_0),
    .D(_01_),
    .QN(\c0[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_L \u_core.c0_reg[1]$_DFF_P_  (.CLK(clknet_0),
    .D(\c0[0] ),
    .QN(\c0[1] ),
    .SE(scan_enable),
    .SI(\c0[0] ));
 SDFHx1_ASAP7_75t_L \u_core.c0_reg[2]$_DFF_P_  (.CLK(clknet_0),
    .D(tie_low),
    .QN(\c0[2] ),
    .SE(scan_enable),
    .SI(\c0[1] ));

 // Chain 1
 SDFHx1_ASAP7_75t_L \u_core.c1_reg[0]$_DFF_P_  (.CLK(\u_core.gated_clk ),
    .D(\c0[2] ),
    .QN(\c1[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_L \u_core.c1_reg[1]$_DFF_P_  (.CLK(\u_core.gated_clk ),
    .D(_02_),
    .QN(\c1[1] ),
    .SE(scan_enable),
    .SI(\c1[0] ));
 INVx1_ASAP7_75t_SL rebuffer_1 (.A(\c1[1] ),
    .Y(\c1[1]_inverted ));
 SDFHx1_ASAP7_75t_L \u_core.c1_reg[2]$_DFF_P_  (.CLK(\u_core.gated_clk ),
    .D(\c1[0] ),
    .QN(\c1[2] ),
    .SE(scan_enable),
    .SI(\c1[1]_inverted ));
 SDFHx1_ASAP7_75t_L \u_core.c1_reg[3]$_DFF_P_  (.CLK(\u_core.gated_clk ),
    .D(\c1[2] ),
    .QN(\c1[3] ),
    .SE(scan_enable),
    .SI(\c1[2] ));

 // Chain 2
 SDFHx2_ASAP7_75t_SL \u_core.c2_reg[0]$_DFF_P_  (.CLK(clknet_0),
    .D(tie_low),
    .QN(\c2[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_2));
 BUFx2_ASAP7_75t_R repeater_2 (.A(\c2[0] ),
    .Y(\c2[0]_repeated ));
 SDFHx1_ASAP7_75t_R \u_core.c2_reg[1]$_DFF_P_  (.CLK(clknet_0),
    .D(\c2[0] ),
    .QN(\c2[1] ),
    .SE(scan_enable),
    .SI(\c2[0]_repeated ));

 // Chain 3
 SDFHx1_ASAP7_75t_SL \u_core.c3_reg[0]$_DFF_P_  (.CLK(\u_core.slow_gated_clk ),
    .D(\c3[4] ),
    .QN(\c3[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_3));
 SDFHx1_ASAP7_75t_SL \u_core.c3_reg[1]$_DFF_P_  (.CLK(\u_core.slow_gated_clk ),
    .D(\c3[0] ),
    .QN(\c3[1] ),
    .SE(scan_enable),
    .SI(\c3[0] ));
 SDFHx1_ASAP7_75t_SL \u_core.c3_reg[2]$_DFF_P_  (.CLK(\u_core.slow_gated_clk ),
    .D(\c3[1] ),
    .QN(\c3[2] ),
    .SE(scan_enable),
    .SI(\c3[1] ));
 SDFHx1_ASAP7_75t_SL \u_core.c3_reg[3]$_DFF_P_  (.CLK(\u_core.slow_gated_clk ),
    .D(\c3[2] ),
    .QN(\c3[3] ),
    .SE(scan_enable),
    .SI(\c3[2] ));
 SDFHx1_ASAP7_75t_SL \u_core.c3_reg[4]$_DFF_P_  (.CLK(\u_core.slow_gated_clk ),
    .D(\c3[3] ),
    .QN(\c3[4] ),
    .SE(scan_enable),
    .SI(\c3[3] ));

 // Chain 4
 SDFHx1_ASAP7_75t_L \u_core.c4_reg[0]$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(\c4[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_4));
 SDFHx1_ASAP7_75t_L \u_core.c4_reg[1]$_DFF_P_  (.CLK(clk),
    .D(\c4[0] ),
    .QN(\c4[1] ),
    .SE(scan_enable),
    .SI(\c4[0] ));
 SDFHx1_ASAP7_75t_L \u_core.c4_reg[2]$_DFF_P_  (.CLK(clk),
    .D(\c4[1] ),
    .QN(\c4[2] ),
    .SE(scan_enable),
    .SI(\c4[1] ));

 // Chain 5
 SDFHx1_ASAP7_75t_L \u_core.c5_reg[0]$_DFF_P_  (.CLK(clknet_0),
    .D(_02_),
    .QN(\c5[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_5));
 HB1xp67_ASAP7_75t_L hold1 (.A(\c5[0] ),
    .Y(\c5[0]_held ));
 SDFHx1_ASAP7_75t_L \u_core.c5_reg[1]$_DFF_P_  (.CLK(clknet_0),
    .D(\c5[0] ),
    .QN(\c5[1] ),
    .SE(scan_enable),
    .SI(\c5[0]_held ));

 // Chain 6
 SDFHx1_ASAP7_75t_L \u_core.c6_reg[0]$_DFF_P_  (.CLK(clknet_0),
    .D(\c6[3] ),
    .QN(\c6[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_6));
 SDFHx1_ASAP7_75t_L \u_core.c6_reg[1]$_DFF_P_  (.CLK(clknet_0),
    .D(\c6[0] ),
    .QN(\c6[1] ),
    .SE(scan_enable),
    .SI(\c6[0] ));
 SDFHx1_ASAP7_75t_L \u_core.c6_reg[2]$_DFF_P_  (.CLK(clknet_0),
    .D(\c6[1] ),
    .QN(\c6[2] ),
    .SE(scan_enable),
    .SI(\c6[1] ));
 SDFHx1_ASAP7_75t_L \u_core.c6_reg[3]$_DFF_P_  (.CLK(clknet_0),
    .D(\c6[2] ),
    .QN(\c6[3] ),
    .SE(scan_enable),
    .SI(\c6[2] ));

 // Chain 7
 SDFHx1_ASAP7_75t_L \u_apb.c7_reg[0]$_DFF_P_  (.CLK(pclk),
    .D(apb_psel),
    .QN(\c7[0] ),
    .SE(scan_enable),
    .SI(scan_in_buffered_7));
 SDFHx1_ASAP7_75t_L \u_apb.c7_reg[1]$_DFF_P_  (.CLK(pclk),
    .D(\c7[0] ),
    .QN(\c7[1] ),
    .SE(scan_enable),
    .SI(\c7[0] ));
 SDFHx1_ASAP7_75t_L \u_apb.c7_reg[2]$_DFF_P_  (.CLK(pclk),
    .D(\c7[1] ),
    .QN(\c7[2] ),
    .SE(scan_enable),
    .SI(\c7[1] ));

 // Scan outputs
 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(test_mode_buffered),
    .B(\c0[2] ),
    .Y(scan_out_gated_0));
 AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(test_mode_buffered),
    .B(\c1[3] ),
    .Y(scan_out_gated_1));
 AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(test_mode_buffered),
    .B(\c2[1] ),
    .Y(scan_out_gated_2));
 AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(test_mode_buffered),
    .B(\c3[4] ),
    .Y(scan_out_gated_3));
 AND2x2_ASAP7_75t_L scan_out_gate_4 (.A(test_mode_buffered),
    .B(\c4[2] ),
    .Y(scan_out_gated_4));
 AND2x2_ASAP7_75t_L scan_out_gate_5 (.A(test_mode_buffered),
    .B(\c5[1] ),
    .Y(scan_out_gated_5));
 AND2x2_ASAP7_75t_L scan_out_gate_6 (.A(test_mode_buffered),
    .B(\c6[3] ),
    .Y(scan_out_gated_6));
 AND2x2_ASAP7_75t_L scan_out_gate_7 (.A(test_mode_buffered),
    .B(\c7[2] ),
    .Y(scan_out_gated_7));
 BUFx2_ASAP7_75t_L output_scan_out_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output_scan_out_1 (.A(scan_out_gated_1),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L output_scan_out_2 (.A(scan_out_gated_2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L output_scan_out_3 (.A(scan_out_gated_3),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L output_scan_out_4 (.A(scan_out_gated_4),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_L output_scan_out_5 (.A(scan_out_gated_5),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_L output_scan_out_6 (.A(scan_out_gated_6),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_L output_scan_out_7 (.A(scan_out_gated_7),
    .Y(scan_out[7]));
 assign apb_pready = tie_low;
endmodule
