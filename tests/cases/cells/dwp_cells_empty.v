// ============================================================================
// dwp_cells_empty.v    Netlist without a standard cell
// ============================================================================

module dwp (clk);
 input clk;

 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
