// Sizes, field layouts and register addresses shared by the units.
package bhs_pkg;

  // SIZING
  localparam int NUM_BEAMS = 46;                     // set once from the first synthesis, allowed 16 to 72
  localparam int BEAM_W = 7;
  localparam int NUM_CARRIERS = 4;
  localparam int NUM_CELLS = 1024;
  localparam int CELL_W = 10;
  localparam int DESC_ROWS = 512;
  localparam int DESC_PER_BEAM = DESC_ROWS / NUM_BEAMS;
  localparam int DESC_PTR_W = $clog2(DESC_PER_BEAM);
  localparam int FRAME_COUNT_W = $clog2(DESC_PER_BEAM + 1);
  localparam int PLAN_ENTRIES = 128;
  localparam int LEN_W = 10;                         // frame length in slots, 1 to 512
  localparam int MODCOD_W = 7;
  localparam int OFFSET_W = 10;                      // delay offset in slots
  localparam int SLOT_W = 20;                        // slot position within a superframe
  localparam int DWELL_W = 13;
  localparam int GUARD_W = 8;
  localparam int OCC_W = 11;                         // cell count, 0 to 1024
  localparam int PIECE_W = 32;
  localparam int CELL_BITS = 512;

  // CARRIER WORD KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DUMMY = 2'd1;
  localparam logic [1:0] KIND_GUARD = 2'd2;
  localparam logic [1:0] KIND_IDLE = 2'd3;

  // MAP ENTRY
  // Bit 2 maps the beam, bits 1:0 name its carrier.
  localparam int MAP_W = 3;

  // PLAN ENTRY
  localparam int PLAN_BEAM_LSB = 0;
  localparam int PLAN_DWELL_LSB = 7;
  localparam int PLAN_GUARD_LSB = 20;
  localparam int PLAN_LAST_BIT = 31;
  localparam int PLAN_FIELDS_W = PLAN_GUARD_LSB + GUARD_W;  // beam, D and G

  // PLAN RECORD
  // The walk of the armed plan rewrites a row without a data part into a record of the part after it, marked by
  // bit 31. A far record gives the part's T in bits 19:0, and the part's own row follows it unchanged. A short
  // record stands for a part whose sod slot is DE, the end of the part before it: the G field holds DS - DE, the
  // D field E - DE, and bit 29 tells that S lies inside the part before it. Bit 28 stays 0.
  localparam int PLAN_RECORD_BIT = 31;
  localparam int PLAN_FAR_BIT = 30;
  localparam int PLAN_INSIDE_BIT = 29;

  // ROW KIND
  // The plan store hands each row read to a carrier over with its kind in place of bits 31:28.
  localparam int ROW_KIND_W = 2;
  localparam logic [ROW_KIND_W-1:0] ROW_PLAIN = 2'd0;       // a dwell as software wrote it
  localparam logic [ROW_KIND_W-1:0] ROW_SHORT = 2'd1;
  localparam logic [ROW_KIND_W-1:0] ROW_INSIDE = 2'd2;      // short record whose S lies inside the part before it
  localparam logic [ROW_KIND_W-1:0] ROW_FAR = 2'd3;
  localparam int PLAN_ENTRY_W = PLAN_FIELDS_W + ROW_KIND_W;

  // DESCRIPTOR ROW
  localparam int DESC_HEAD_LSB = 0;
  localparam int DESC_LEN_LSB = 10;
  localparam int DESC_MODCOD_LSB = 20;

  // RING WORD
  localparam logic [3:0] RING_NODE = 4'd2;
  localparam int RING_NODE_LSB = 60;
  localparam int RING_READ_BIT = 59;
  localparam int RING_RESPONSE_BIT = 58;
  localparam int RING_REFUSED_BIT = 57;
  localparam int RING_ADDR_LSB = 32;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_COMMIT = 16'h0002;
  localparam logic [15:0] REG_CELL_QUOTA = 16'h0003;
  localparam logic [15:0] REG_SF_SLOTS = 16'h0004;
  localparam logic [15:0] REG_COUNTER_BASE = 16'h0010;
  localparam logic [15:0] REG_MAP_BASE = 16'h0100;
  localparam logic [15:0] REG_OFFSET_BASE = 16'h0200;
  localparam logic [15:0] REG_LONGEST_BASE = 16'h0300;
  localparam logic [15:0] REG_PLAN_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4248_5301;

  // COUNTERS
  localparam int CNT_REFUSED_MAP = 0;
  localparam int CNT_REFUSED_LENGTH = 1;
  localparam int CNT_REFUSED_CELLS = 2;
  localparam int CNT_REFUSED_DESC = 3;
  localparam int CNT_REFUSED_QUOTA = 4;
  localparam int CNT_EARLY_TLAST = 5;
  localparam int CNT_LATE_TLAST = 6;
  localparam int CNT_DROPPED = 7;
  localparam int CNT_FLUSHED = 8;
  localparam int CNT_CUT = 9;
  localparam int CNT_WRITES_REFUSED = 10;
  localparam int CNT_ADMITTED = 11;
  localparam int CNT_SENT = 12;
  localparam int NUM_COUNTERS = 13;

  // BANK SCHEDULE
  // Phase in which each requester presents its bank request.
  localparam int SCHED_LEN = 6;
  localparam logic [2:0] PHASE_CARRIER0 = 3'd0;
  localparam logic [2:0] PHASE_CARRIER1 = 3'd1;
  localparam logic [2:0] PHASE_INGRESS_A = 3'd2;
  localparam logic [2:0] PHASE_CARRIER2 = 3'd3;
  localparam logic [2:0] PHASE_CARRIER3 = 3'd4;
  localparam logic [2:0] PHASE_INGRESS_B = 3'd5;

endpackage
