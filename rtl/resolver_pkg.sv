// Shared widths and encodings
package resolver_pkg;

  // addresses
  localparam int LINE_BITS = 38;
  localparam int TAG_BITS = 28;
  localparam int SET_BITS = 8;
  localparam int BANKS = 4;
  localparam int WAYS = 8;

  // macros
  localparam int MACROS = 16;
  localparam int TAG_WORD = 128;
  localparam int BP_WORD = 32;
  localparam int TAG_WAY_BITS = 32;
  localparam int BP_WAY_BITS = 4;

  // macro index is 4*bank + kind
  localparam int MACRO_TAG_A = 0;
  localparam int MACRO_TAG_B = 1;
  localparam int MACRO_BP_D = 2;
  localparam int MACRO_BP_I = 3;

  // ports
  localparam int REQ_BITS = 56;
  localparam int RSP_BITS = 48;
  localparam int BINV_BITS = 48;
  localparam int SNP_BITS = 52;
  localparam int STATUS_BITS = 7;

  // queues and credits
  localparam int REQ_QUEUE_DEPTH = 4;
  localparam int CLASS_CREDITS = 8;
  localparam int RSP_QUEUE_DEPTH = 8;
  localparam int BINV_QUEUE_DEPTH = 8;
  localparam int WRITE_QUEUE_DEPTH = 6;
  localparam int SWEEP_WORDS = 256;

  // tracker entry numbers travel in the 6-bit way and state fields
  localparam int ENTRY_BITS = 6;

  // request opcodes
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_OWN = 3'd1;
  localparam logic [2:0] OP_FETCH = 3'd2;

  // result outcomes
  localparam logic [1:0] OUT_HIT = 2'd0;
  localparam logic [1:0] OUT_HIT_BINV = 2'd1;
  localparam logic [1:0] OUT_MISS = 2'd2;
  localparam logic [1:0] OUT_MERGED = 2'd3;

  // line states
  localparam logic [2:0] ST_INVALID = 3'd0;
  localparam logic [2:0] ST_SHARED = 3'd1;
  localparam logic [2:0] ST_EXCLUSIVE = 3'd2;
  localparam logic [2:0] ST_MODIFIED = 3'd3;

  // east input message types
  localparam logic [1:0] SNP_PROBE_INV = 2'd0;
  localparam logic [1:0] SNP_PROBE_SHARE = 2'd1;
  localparam logic [1:0] SNP_EVICT = 2'd2;
  localparam logic [1:0] SNP_FILL = 2'd3;

  // back-invalidate kinds
  localparam logic BINV_INVALIDATE = 1'b0;
  localparam logic BINV_DOWNGRADE = 1'b1;

  // AHB-Lite register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_REQUESTS = 12'h010;
  localparam logic [11:0] REG_PROBES = 12'h014;
  localparam logic [11:0] REG_MISSES = 12'h018;
  localparam logic [11:0] REG_BACKINVS = 12'h01C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL = 12'h024;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0001_0105;

  // kinds of transfer on the register crossing
  localparam logic [1:0] ACCESS_READ = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_CONFIG = 2'd2;

  // lookup sources, in falling arbitration priority
  localparam int SRC_REPLACEMENT = 0;
  localparam int SRC_REPLAY = 1;
  localparam int SRC_PROBE = 2;
  localparam int SRC_REQUEST = 3;
  localparam int SOURCES = 4;

  // a queue head offered to the bank arbiters
  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic l1;
    logic own;
    logic [1:0] synonym;
    logic share;
    logic fill;
    logic [2:0] way;
    logic [1:0] state;
  } lookup_t;

endpackage
