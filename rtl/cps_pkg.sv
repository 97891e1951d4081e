package cps_pkg;

  // field widths
  localparam int PAGE_W = 32;
  localparam int PTR_W = 28;
  localparam int ADDR_W = 40;
  localparam int TAG_SLOTS = 16;
  localparam int TAG_W = 4;

  // command opcodes
  localparam logic [7:0] OP_STORE = 8'h01;
  localparam logic [7:0] OP_LOAD = 8'h02;
  localparam logic [7:0] OP_FREE = 8'h03;

  // response status
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_TOO_LARGE = 4'd1;
  localparam logic [3:0] ST_RANGE = 4'd2;
  localparam logic [3:0] ST_ABSENT = 4'd3;
  localparam logic [3:0] ST_NO_SECTOR = 4'd4;
  localparam logic [3:0] ST_BUS_ERROR = 4'd5;
  localparam logic [3:0] ST_INVALID = 4'd6;

  // translation-cache operations
  localparam logic [2:0] TOP_NOP = 3'd0;
  localparam logic [2:0] TOP_LOOKUP_STORE = 3'd1;
  localparam logic [2:0] TOP_LOOKUP_LOAD = 3'd2;
  localparam logic [2:0] TOP_LOOKUP_FREE = 3'd3;
  localparam logic [2:0] TOP_FILL_STORE = 3'd4;
  localparam logic [2:0] TOP_FILL_LOAD = 3'd5;
  localparam logic [2:0] TOP_DROP_STORE = 3'd6;

  // read IDs on the AXI4 master
  localparam logic [3:0] RID_SECTOR = 4'h0;
  localparam logic [3:0] RID_SPILL = 4'h1;
  localparam logic [3:0] RID_STORE_STT = 4'h2;
  localparam logic [3:0] RID_WALK_STT = 4'h4;
  localparam logic [3:0] RID_WALK_LINK = 4'h8;

  // write IDs on the AXI4 master
  localparam logic [3:0] WID_STORE = 4'h0;
  localparam logic [3:0] WID_SPILL = 4'h1;
  localparam logic [3:0] WID_STORE_STT = 4'h2;
  localparam logic [3:0] WID_FREE_STT = 4'h3;

  // sector translation table entry, one 64-bit word per page
  typedef struct packed {
    logic valid;
    logic [14:0] reserved;
    logic [15:0] length;
    logic [3:0] count;
    logic [PTR_W-1:0] head;
  } stt_entry_t;

  // core-domain copy of the configuration
  typedef struct packed {
    logic [ADDR_W-1:0] stt_base;
    logic [ADDR_W-1:0] link_base;
    logic [ADDR_W-1:0] sector_base;
    logic [ADDR_W-1:0] spill_base;
    logic [PAGE_W-1:0] page_count;
    logic [PTR_W-1:0] sector_count;
    logic [3:0] sector_limit;
    logic [1:0] rank_store_fill;
    logic [1:0] rank_load_fill;
    logic [1:0] rank_load_hit;
    logic [1:0] rank_store_hit;
  } cfg_t;

  // item leaving the translation cache towards the engines
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [7:0] opcode;
    logic [PAGE_W-1:0] page;
    logic [3:0] status;
    logic hit;
    stt_entry_t entry;
  } lookup_t;

  // completion report from an engine
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [3:0] status;
    logic [3:0] count;
    logic [15:0] length;
  } done_t;

endpackage
