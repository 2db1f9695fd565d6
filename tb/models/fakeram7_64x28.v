// ============================================================================
// fakeram7_64x28.v     Simulation model of the 64x28 tag array
// ============================================================================

module fakeram7_64x28 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS       = 28;
   parameter WORD_DEPTH = 64;
   parameter ADDR_WIDTH = 6;

   output reg [BITS-1:0]       rd_out;
   input      [ADDR_WIDTH-1:0] addr_in;
   input                       we_in;
   input      [BITS-1:0]       wd_in;
   input                       clk;
   input                       ce_in;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];

   integer j;

   // Unknown controls spoil the whole array, so that a four-state run shows
   // them. A write replaces the word.
   always @(posedge clk) begin
      if (ce_in === 1'bx || (ce_in === 1'b1 && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
         for (j = 0; j < WORD_DEPTH; j = j + 1)
            mem[j] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end
      else if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
   end

endmodule
