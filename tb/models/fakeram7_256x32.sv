// Back-pointer macro model: a write replaces the word, and an idle cycle scrambles the read port
module fakeram7_256x32
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 32;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];
   reg                      idle;

   // The first idle cycle inverts the last read word and later ones hold it, so the output
   // never shows the stored word again until the next enabled cycle.
   always @(posedge clk) begin
      if (ce_in) begin
         rd_out <= mem[addr_in];
         idle <= 1'b0;
         if (we_in) begin
            mem[addr_in] <= wd_in;
         end
      end else if (!idle) begin
         rd_out <= ~rd_out;
         idle <= 1'b1;
      end
   end

endmodule
