// Back-pointer macro model: a write replaces the word, and an idle cycle scrambles the read port
`ifndef SRAM_BACKDOOR_PKG
`define SRAM_BACKDOOR_PKG
// Bit flips planted by the bench. Both macro models carry this package under one guard, so the
// first one read declares it and neither depends on the order in which they are read.
package sram_backdoor_pkg;
  int requests = 0;
  int flips = 0;
  string macro = "";
  int word = 0;
  int bit_index = 0;

  function automatic void count_flip();
    flips = flips + 1;
  endfunction

  function automatic bit names(string path, string key);
    if (key.len() == 0) return 0;
    for (int k = 0; k + key.len() <= path.len(); k++)
      if (path.substr(k, k + key.len() - 1) == key) return 1;
    return 0;
  endfunction
endpackage
`endif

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
   int                      flips_seen = 0;
   import sram_backdoor_pkg::count_flip;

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

      // bench bit flip
      if (sram_backdoor_pkg::requests != flips_seen) begin
         flips_seen = sram_backdoor_pkg::requests;
         if (sram_backdoor_pkg::names($sformatf("%m"), sram_backdoor_pkg::macro)) begin
            mem[sram_backdoor_pkg::word][sram_backdoor_pkg::bit_index] <=
               ~mem[sram_backdoor_pkg::word][sram_backdoor_pkg::bit_index];
            count_flip();
         end
      end
   end

endmodule
