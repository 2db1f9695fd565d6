// ============================================================================
// dwp_cells_over.v     Netlist over the SLVT and hold-buffer limits
// ============================================================================

// Four of ten cells are SLVT (40%) and two hold buffers take about 17% of
// the cell area, so the cell check must fail on both limits. Tap and fill
// cells are not counted.
module dwp (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_1 ();
 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL _1_ (.A(n1),
    .Y(n2));
 NAND2xp5_ASAP7_75t_SL _2_ (.A(n1),
    .B(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L hold1 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_L hold2 (.A(n4),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_L \q_reg$_DFF_P_  (.CLK(clk),
    .D(n5),
    .QN(n6));
 INVx2_ASAP7_75t_SL _3_ (.A(n6),
    .Y(n7));
 NOR2xp33_ASAP7_75t_SL _4_ (.A(n7),
    .B(n2),
    .Y(n8));
 INVx1_ASAP7_75t_L _5_ (.A(n8),
    .Y(n9));
 BUFx2_ASAP7_75t_L output2 (.A(n8),
    .Y(y));
endmodule
