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

  // March C- monitor on the macro pins
  int march_requests = 0;
  bit march_wanted = 0;
  int march_complete = 0;
  int march_mismatches = 0;
  string march_first = "";

  function automatic void march_finished();
    march_complete = march_complete + 1;
  endfunction

  function automatic void march_mismatch(string text);
    if (march_mismatches == 0) march_first = text;
    march_mismatches = march_mismatches + 1;
  endfunction

  // Operation op of the run as {element, write, data, address}. Elements 1 to 4 read and then
  // write each address, so an address takes two operations there.
  function automatic logic [12:0] march_step(int op);
    int element;
    int index;
    logic [7:0] address;
    logic write;
    logic data;
    if (op < 256) return {3'd0, 1'b1, 1'b0, 8'(op)};
    if (op >= 2304) return {3'd5, 1'b0, 1'b0, 8'(op - 2304)};
    element = 1 + (op - 256) / 512;
    index = (op - 256) % 512;
    address = element >= 3 ? 8'(255 - index / 2) : 8'(index / 2);
    write = index % 2;
    data = element == 1 || element == 3;
    return {3'(element), write, data, address};
  endfunction

  function automatic string march_name(logic [12:0] step);
    if (step[9]) return $sformatf("M%0d w%0d at 0x%h", step[12:10], step[8], step[7:0]);
    return $sformatf("M%0d r%0d at 0x%h", step[12:10], step[12:10] == 2 || step[12:10] == 4, step[7:0]);
  endfunction

  // stuck-at cell planted by the bench
  int stuck_requests = 0;
  int stuck_planted = 0;
  string stuck_macro = "";
  int stuck_word = 0;
  int stuck_bit = 0;
  bit stuck_value = 0;

  function automatic void count_stuck();
    stuck_planted = stuck_planted + 1;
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
   reg    [BITS-1:0]        read_word;
   int                      flips_seen = 0;
   int                      march_seen = 0;
   bit                      march_on = 0;
   int                      march_op = 0;
   logic  [12:0]            march_expect;
   string                   march_data;
   string                   march_want;
   int                      stuck_seen = 0;
   bit                      stuck_here = 0;
   import sram_backdoor_pkg::count_flip;
   import sram_backdoor_pkg::march_finished;
   import sram_backdoor_pkg::march_mismatch;
   import sram_backdoor_pkg::count_stuck;

   // The first idle cycle inverts the last read word and later ones hold it, so the output
   // never shows the stored word again until the next enabled cycle.
   always @(posedge clk) begin
      // bench stuck-at cell
      if (sram_backdoor_pkg::stuck_requests != stuck_seen) begin
         stuck_seen = sram_backdoor_pkg::stuck_requests;
         stuck_here = sram_backdoor_pkg::names($sformatf("%m"), sram_backdoor_pkg::stuck_macro);
         if (stuck_here) count_stuck();
      end

      if (ce_in) begin
         read_word = mem[addr_in];
         if (stuck_here && addr_in == sram_backdoor_pkg::stuck_word)
            read_word[sram_backdoor_pkg::stuck_bit] = sram_backdoor_pkg::stuck_value;
         rd_out <= read_word;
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

      // bench March C- monitor
      // It takes the first enabled write after it is armed as operation 0, since the scrub before the
      // March only reads, then expects every operation of the run in consecutive cycles and an idle
      // cycle after the last one.
      if (sram_backdoor_pkg::march_requests != march_seen) begin
         march_seen = sram_backdoor_pkg::march_requests;
         march_on = sram_backdoor_pkg::march_wanted;
         march_op = 0;
      end
      if (march_on && (march_op > 0 || (ce_in !== 1'b0 && we_in !== 1'b0))) begin
         if (march_op == 2560) begin
            if (ce_in !== 1'b0)
               march_mismatch($sformatf("%m: enable %b in the cycle after March C- operation 2559, expected the macro idle after the run", ce_in));
            else
               march_finished();
            march_on = 0;
         end else begin
            march_expect = sram_backdoor_pkg::march_step(march_op);
            if (ce_in !== 1'b1 || we_in !== march_expect[9] || addr_in !== march_expect[7:0] ||
                (march_expect[9] && wd_in !== {BITS{march_expect[8]}})) begin
               if (wd_in === {BITS{1'b0}}) march_data = "all zeros";
               else if (wd_in === {BITS{1'b1}}) march_data = "all ones";
               else march_data = "mixed";
               if (!march_expect[9]) march_want = "";
               else if (march_expect[8]) march_want = ", write data all ones";
               else march_want = ", write data all zeros";
               march_mismatch($sformatf("%m: March C- operation %0d (%s) has enable %b, write enable %b, address 0x%h, write data %s; expected enable 1, write enable %b, address 0x%h%s",
                                        march_op, sram_backdoor_pkg::march_name(march_expect), ce_in, we_in, addr_in,
                                        march_data, march_expect[9], march_expect[7:0], march_want));
               march_on = 0;
            end
            march_op++;
         end
      end
   end

endmodule
