module cps_tec
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  cfg_t cfg,

  input  logic sweep_valid,
  input  logic [7:0] sweep_index,

  input  logic lookup_valid,
  input  logic lookup_pending,
  output logic lookup_ready,
  input  lookup_t lookup_req,

  input  logic store_fill_valid,
  output logic store_fill_ready,
  input  logic [PAGE_W-1:0] store_fill_page,
  input  stt_entry_t store_fill_entry,
  input  logic store_fill_drop,

  input  logic load_fill_valid,
  output logic load_fill_ready,
  input  logic [PAGE_W-1:0] load_fill_page,
  input  stt_entry_t load_fill_entry,

  output logic result_valid,
  output lookup_t result,
  output logic hit_event,
  output logic miss_event
);

  localparam int WAYS = 4;

  // start rule and fill priority
  logic compare_valid;
  logic write_pending;
  logic can_start;
  logic start_store_fill;
  logic start_load_fill;
  logic start_lookup;
  logic start;
  logic [2:0] start_op;
  logic [2:0] lookup_op;
  logic [PAGE_W-1:0] start_page;
  stt_entry_t start_entry;

  assign can_start = ~core_reset & ~sweep_valid & ~compare_valid & ~write_pending;
  assign store_fill_ready = can_start;
  assign load_fill_ready = can_start & ~store_fill_valid;
  assign lookup_ready = can_start & ~store_fill_valid & ~load_fill_valid;

  assign start_store_fill = store_fill_valid & store_fill_ready;
  assign start_load_fill = load_fill_valid & load_fill_ready;
  assign start_lookup = lookup_valid & lookup_ready;
  assign start = start_store_fill | start_load_fill | start_lookup;

  always_comb begin
    lookup_op = TOP_NOP;
    if (lookup_req.status == ST_OK) begin
      case (lookup_req.opcode)
        OP_STORE: lookup_op = TOP_LOOKUP_STORE;
        OP_LOAD: lookup_op = TOP_LOOKUP_LOAD;
        OP_FREE: lookup_op = TOP_LOOKUP_FREE;
        default: lookup_op = TOP_NOP;
      endcase
    end
  end

  always_comb begin
    if (store_fill_valid) begin
      start_op = store_fill_drop ? TOP_DROP_STORE : TOP_FILL_STORE;
      start_page = store_fill_page;
      start_entry = store_fill_entry;
    end else if (load_fill_valid) begin
      start_op = TOP_FILL_LOAD;
      start_page = load_fill_page;
      start_entry = load_fill_entry;
    end else begin
      start_op = lookup_op;
      start_page = lookup_req.page;
      start_entry = '0;
    end
  end

  // stage registers
  logic [2:0] compare_op;
  logic [PAGE_W-1:0] compare_page;
  logic [TAG_W-1:0] compare_item_tag;
  logic [7:0] compare_opcode;
  logic [3:0] compare_status;
  stt_entry_t compare_entry;
  logic compare_bypass;

  logic select_valid;
  logic [2:0] select_op;
  logic [PAGE_W-1:0] select_page;
  logic [TAG_W-1:0] select_item_tag;
  logic [7:0] select_opcode;
  logic [3:0] select_status;
  stt_entry_t select_entry;
  logic [WAYS-1:0] select_hit;
  logic [127:0] select_tag_line;
  logic [255:0] select_data_line;

  logic [7:0] write_set;
  logic write_data_pending;
  logic [127:0] write_tag_line;
  logic [255:0] write_data_line;

  // sram ports
  logic [127:0] tag_rdata;
  logic [255:0] data_rdata;
  logic tag_ce;
  logic tag_we;
  logic data_ce;
  logic data_we;
  logic [7:0] ram_addr;
  logic [127:0] tag_wdata;
  logic [255:0] data_wdata;
  logic [127:0] sweep_line;
  logic start_read;

  always_comb begin
    sweep_line = '0;
    for (int w = 0; w < WAYS; w++) begin
      sweep_line[32*w+25 +: 2] = 2'(w);
    end
  end

  assign start_read = start & (start_op != TOP_NOP);
  assign tag_we = sweep_valid | write_pending;
  assign data_we = sweep_valid | write_data_pending;
  assign tag_ce = tag_we | start_read;
  assign data_ce = data_we | start_read;

  always_comb begin
    if (sweep_valid) begin
      ram_addr = sweep_index;
      tag_wdata = sweep_line;
      data_wdata = '0;
    end else if (write_pending) begin
      ram_addr = write_set;
      tag_wdata = write_tag_line;
      data_wdata = write_data_line;
    end else begin
      ram_addr = start_page[7:0];
      tag_wdata = write_tag_line;
      data_wdata = write_data_line;
    end
  end

  // sram clock gates
  // a start needs a fill request of an engine or lookup_pending, the
  // command front end's registered term that covers lookup_valid, and the
  // writes come from the sweep counter and the write stage
  logic start_open;
  logic tag_open;
  logic data_open;

  assign start_open = store_fill_valid | load_fill_valid | lookup_pending;
  assign tag_open = sweep_valid | write_pending | start_open;
  assign data_open = sweep_valid | write_data_pending | start_open;

  cps_sram_256x128 u_tag_ram (
    .clk          (clk),
    .clock_enable (tag_open),
    .ce           (tag_ce),
    .we           (tag_we),
    .addr         (ram_addr),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata)
  );

  cps_sram_256x256 u_data_ram (
    .clk          (clk),
    .clock_enable (data_open),
    .ce           (data_ce),
    .we           (data_we),
    .addr         (ram_addr),
    .wdata        (data_wdata),
    .rdata        (data_rdata)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= start;
    end
  end

  // the operation two ahead is in the select stage now and writes its lines while
  // this one compares, so this one takes those lines instead of the sram output
  always_ff @(posedge clk) begin
    if (start) begin
      compare_op <= start_op;
      compare_page <= start_page;
      compare_item_tag <= lookup_req.tag;
      compare_opcode <= lookup_req.opcode;
      compare_status <= lookup_req.status;
      compare_entry <= start_entry;
      compare_bypass <= select_valid & (select_op != TOP_NOP) & (select_page[7:0] == start_page[7:0]);
    end
  end

  // compare stage
  logic [127:0] compare_tag_line;
  logic [255:0] compare_data_line;
  logic [WAYS-1:0] compare_hit;

  assign compare_tag_line = compare_bypass ? write_tag_line : tag_rdata;
  assign compare_data_line = compare_bypass ? write_data_line : data_rdata;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      compare_hit[w] = compare_tag_line[32*w+24] & (compare_tag_line[32*w +: 24] == compare_page[31:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      select_op <= compare_op;
      select_page <= compare_page;
      select_item_tag <= compare_item_tag;
      select_opcode <= compare_opcode;
      select_status <= compare_status;
      select_entry <= compare_entry;
      select_hit <= compare_hit;
      select_tag_line <= compare_tag_line;
      select_data_line <= compare_data_line;
    end
  end

  // select stage
  logic [1:0] rank [WAYS];
  logic [WAYS-1:0] way_valid;
  logic any_hit;
  logic is_lookup;
  logic is_fill;
  logic is_drop;
  logic [WAYS-1:0] invalid_first;
  logic [WAYS-1:0] rank_last;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] chosen;
  logic [1:0] old_rank;
  logic [1:0] new_rank;
  logic move;
  logic [1:0] moved_rank [WAYS];
  logic [127:0] next_tag_line;
  logic [255:0] next_data_line;
  logic [63:0] hit_entry;
  logic tag_change;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      rank[w] = select_tag_line[32*w+25 +: 2];
      way_valid[w] = select_tag_line[32*w+24];
      rank_last[w] = (rank[w] == 2'd3);
    end
  end

  assign any_hit = |select_hit;
  assign is_lookup = (select_op == TOP_LOOKUP_STORE) | (select_op == TOP_LOOKUP_LOAD) | (select_op == TOP_LOOKUP_FREE);
  assign is_fill = (select_op == TOP_FILL_STORE) | (select_op == TOP_FILL_LOAD);
  assign is_drop = select_op == TOP_DROP_STORE;

  // lowest invalid way, else the way at rank 3
  always_comb begin
    invalid_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w]) begin
        invalid_first = '0;
        invalid_first[w] = 1'b1;
      end
    end
  end

  assign victim = (&way_valid) ? rank_last : invalid_first;
  assign chosen = any_hit ? select_hit : victim;

  always_comb begin
    old_rank = '0;
    for (int w = 0; w < WAYS; w++) begin
      old_rank = old_rank | ({2{chosen[w]}} & rank[w]);
    end
  end

  always_comb begin
    new_rank = old_rank;
    move = 1'b0;
    case (select_op)
      TOP_LOOKUP_STORE: begin
        new_rank = cfg.rank_store_hit;
        move = any_hit;
      end
      TOP_LOOKUP_LOAD: begin
        new_rank = cfg.rank_load_hit;
        move = any_hit;
      end
      TOP_LOOKUP_FREE, TOP_DROP_STORE: begin
        new_rank = 2'd3;
        move = any_hit;
      end
      TOP_FILL_STORE: begin
        new_rank = cfg.rank_store_fill;
        move = ~any_hit;
      end
      TOP_FILL_LOAD: begin
        new_rank = cfg.rank_load_fill;
        move = ~any_hit;
      end
      default: begin
        new_rank = old_rank;
        move = 1'b0;
      end
    endcase
  end

  // ranks between the old and the new one shift by one
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      moved_rank[w] = rank[w];
      if (chosen[w]) begin
        moved_rank[w] = new_rank;
      end else if ((new_rank < old_rank) && (rank[w] >= new_rank) && (rank[w] < old_rank)) begin
        moved_rank[w] = rank[w] + 2'd1;
      end else if ((new_rank > old_rank) && (rank[w] > old_rank) && (rank[w] <= new_rank)) begin
        moved_rank[w] = rank[w] - 2'd1;
      end
    end
  end

  always_comb begin
    next_tag_line = select_tag_line;
    next_data_line = select_data_line;
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (move) begin
        next_tag_line[32*w+25 +: 2] = moved_rank[w];
      end
      if (chosen[w] && is_fill) begin
        next_data_line[64*w +: 64] = select_entry;
        next_tag_line[32*w +: 24] = select_page[31:8];
        next_tag_line[32*w+24] = 1'b1;
      end
      if (chosen[w] && any_hit && ((select_op == TOP_LOOKUP_FREE) || is_drop)) begin
        next_tag_line[32*w+24] = 1'b0;
      end
      if (select_hit[w]) begin
        hit_entry = hit_entry | select_data_line[64*w +: 64];
      end
    end
  end

  assign tag_change = is_fill | ((is_lookup | is_drop) & any_hit);

  // write stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pending <= 1'b0;
      write_data_pending <= 1'b0;
    end else begin
      write_pending <= select_valid & tag_change;
      write_data_pending <= select_valid & is_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      write_set <= select_page[7:0];
      write_tag_line <= next_tag_line;
      write_data_line <= next_data_line;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      result_valid <= select_valid & ~is_fill & ~is_drop;
      hit_event <= select_valid & is_lookup & any_hit;
      miss_event <= select_valid & is_lookup & ~any_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && !is_fill && !is_drop) begin
      result.tag <= select_item_tag;
      result.opcode <= select_opcode;
      result.page <= select_page;
      result.status <= select_status;
      result.hit <= is_lookup & any_hit;
      result.entry <= is_lookup ? hit_entry : '0;
    end
  end

  // ranks of every written tag line form a permutation
  logic [WAYS-1:0] rank_seen;

  always_comb begin
    rank_seen = '0;
    for (int w = 0; w < WAYS; w++) begin
      rank_seen[write_tag_line[32*w+25 +: 2]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && !sweep_valid && write_pending) begin
      assert (&rank_seen);
    end
  end

endmodule
