module cps_load_engine
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  cfg_t cfg,

  input  logic item_valid,
  input  lookup_t item,
  output logic room,

  input  logic chain_free_valid,
  output logic chain_free_ready,
  input  logic [PTR_W-1:0] chain_free_head,
  input  logic [3:0] chain_free_count,
  output logic chain_free_done,
  output logic chain_free_error,
  output logic [3:0] walk_lost,

  output logic fill_valid,
  input  logic fill_ready,
  output logic [PAGE_W-1:0] fill_page,
  output stt_entry_t fill_entry,

  output logic link_lookup_valid,
  input  logic link_lookup_ready,
  output logic [PTR_W-1:0] link_lookup_sector,
  output logic [1:0] link_lookup_slot,
  input  logic link_result_valid,
  input  logic [1:0] link_result_slot,
  input  logic link_result_hit,
  input  logic [PTR_W-1:0] link_result_next,
  output logic link_fill_valid,
  input  logic link_fill_ready,
  output logic [PTR_W-1:0] link_fill_sector,
  output logic [PTR_W-1:0] link_fill_next,

  output logic push_valid,
  input  logic push_ready,
  output logic [PTR_W-1:0] push_ptr,

  output logic ar_valid,
  input  logic ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [3:0] ar_id,
  output logic [7:0] ar_len,
  output logic ar_table,
  input  logic r_valid,
  input  logic [3:0] r_id,
  input  logic [255:0] r_data,
  input  logic [1:0] r_resp,
  input  logic r_last,

  output logic aw_valid,
  input  logic aw_ready,
  output logic [ADDR_W-1:0] aw_addr,
  output logic [3:0] aw_id,
  output logic [7:0] aw_len,
  output logic aw_table,
  output logic [255:0] aw_data,
  output logic [31:0] aw_strb,
  input  logic b_valid,
  input  logic [3:0] b_id,
  input  logic [1:0] b_resp,

  output logic word_valid,
  input  logic word_ready,
  output logic [255:0] word_data,
  output logic word_last,
  input  logic page_done,

  output logic done_valid,
  output done_t done
);

  localparam int SLOTS = 4;
  localparam int CHAIN = 8;

  // link walk state of a slot
  localparam logic [1:0] LINK_IDLE = 2'd0;
  localparam logic [1:0] LINK_LOOKUP = 2'd1;
  localparam logic [1:0] LINK_READ = 2'd2;
  localparam logic [1:0] LINK_READ_WAIT = 2'd3;

  localparam logic [7:0] SECTOR_WORDS = 8'd16;
  localparam logic [7:0] STAGE_WORDS = 8'd128;

  // four sector reads in flight carry the page rate without delaying the
  // walk reads that return behind them in memory order
  localparam logic [3:0] SECTOR_READS = 4'd4;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic load;
    logic [PAGE_W-1:0] page;
    logic hit;
    logic valid;
    logic [15:0] length;
    logic [3:0] count;
    logic [2:0] last;
    logic [6:0] final_word;
    logic [PTR_W-1:0] head;
  } request_t;

  function automatic logic [1:0] first_of(input logic [SLOTS-1:0] mask);
    logic [1:0] index;
    index = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // a count outside 1 to 8 is walked as the nearest bound, so a damaged
  // entry cannot overrun the pointer list or leave a page without a last word
  function automatic logic [2:0] last_of(input logic [3:0] count);
    logic [2:0] last;
    last = 3'(count - 4'd1);
    if (count == 4'd0) begin
      last = 3'd0;
    end
    if (count > 4'd8) begin
      last = 3'd7;
    end
    return last;
  endfunction

  // index of the page's last code word, after which padding is dropped on
  // arrival so that the decompressor need not drain it
  function automatic logic [6:0] final_of(input logic [15:0] length, input logic [2:0] last);
    logic [10:0] words;
    logic [6:0] bound;
    logic [6:0] final_word;
    words = length[15:5];
    bound = {last, 4'hF};
    final_word = bound;
    if (words - 11'd1 < {4'd0, bound}) begin
      final_word = 7'(words - 11'd1);
    end
    if (words == 11'd0) begin
      final_word = 7'd0;
    end
    return final_word;
  endfunction

  // address sums as a carry select over 7-bit pieces, which keeps them
  // shallow enough for the hit path to form one from the item in a cycle
  function automatic logic [34:0] wide_sum(input logic [34:0] a, input logic [34:0] b, input logic carry_in);
    logic [7:0] piece [5];
    logic [7:0] piece_up [5];
    logic carry;
    logic [34:0] sum;
    for (int i = 0; i < 5; i++) begin
      piece[i] = {1'b0, a[7 * i +: 7]} + {1'b0, b[7 * i +: 7]};
      piece_up[i] = {1'b0, a[7 * i +: 7]} + {1'b0, b[7 * i +: 7]} + 8'd1;
    end
    carry = carry_in;
    for (int i = 0; i < 5; i++) begin
      sum[7 * i +: 7] = carry ? piece_up[i][6:0] : piece[i][6:0];
      carry = carry ? piece_up[i][7] : piece[i][7];
    end
    return sum;
  endfunction

  // base + 512 x sector
  function automatic logic [ADDR_W-1:0] sector_address(input logic [ADDR_W-1:0] base, input logic [PTR_W-1:0] sector);
    logic [34:0] sum;
    sum = wide_sum({4'd0, base[ADDR_W-1:9]}, {7'd0, sector}, 1'b0);
    return {sum[30:0], base[8:0]};
  endfunction

  // 32-byte line holding base + offset
  function automatic logic [ADDR_W-1:0] line_address(input logic [ADDR_W-1:0] base, input logic [ADDR_W-1:0] offset);
    logic [5:0] low;
    logic [34:0] sum;
    low = {1'b0, base[4:0]} + {1'b0, offset[4:0]};
    sum = wide_sum(base[ADDR_W-1:5], offset[ADDR_W-1:5], low[5]);
    return {sum, 5'd0};
  endfunction

  // code beats of a page's first sector
  function automatic logic [4:0] first_keep_of(input logic [15:0] length);
    logic [4:0] keep;
    keep = 5'd16;
    if (length[15:9] == 7'd0) begin
      keep = {1'b0, length[8:5]};
    end
    if (length[15:5] == 11'd0) begin
      keep = 5'd1;
    end
    return keep;
  endfunction

  // beats of sector read index that hold code
  function automatic logic [4:0] keep_of(input logic [2:0] index, input logic [6:0] final_word);
    logic [4:0] keep;
    keep = 5'd0;
    if (index == final_word[6:4]) begin
      keep = {1'b0, final_word[3:0]} + 5'd1;
    end
    if (index < final_word[6:4]) begin
      keep = 5'd16;
    end
    return keep;
  endfunction

  // input queue

  logic item_take;
  request_t item_request;
  request_t queue_entry [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic queue_push;
  logic queue_pop;
  request_t candidate;
  logic candidate_valid;

  assign item_take = item_valid && (item.opcode == OP_LOAD || item.opcode == OP_FREE);

  assign item_request.tag = item.tag;
  assign item_request.load = item.opcode == OP_LOAD;
  assign item_request.page = item.page;
  assign item_request.hit = item.hit;
  assign item_request.valid = item.entry.valid;
  assign item_request.length = item.entry.length;
  assign item_request.count = item.entry.count;
  assign item_request.head = item.entry.head;
  assign item_request.last = last_of(item.entry.count);
  assign item_request.final_word = final_of(item.entry.length, last_of(item.entry.count));

  assign candidate_valid = queue_count != 3'd0 || item_take;
  assign candidate = queue_count != 3'd0 ? queue_entry[queue_head] : item_request;

  // the tail place is free, so it takes the item bus whatever it carries
  always_ff @(posedge clk) begin
    if (!queue_count[2]) begin
      queue_entry[queue_tail] <= item_request;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      room <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      room <= queue_count_next <= 3'd1;
    end
  end

  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  // slot state

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_free;
  logic [TAG_W-1:0] slot_tag [SLOTS];
  logic [PAGE_W-1:0] slot_page [SLOTS];
  logic [SLOTS-1:0] slot_known;
  logic [SLOTS-1:0] slot_stt_read;
  logic [SLOTS-1:0] slot_stt_error;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0] slot_entry_valid;
  logic [3:0] slot_count [SLOTS];
  logic [15:0] slot_length [SLOTS];
  logic [2:0] slot_last [SLOTS];
  logic [6:0] slot_final [SLOTS];
  logic [PTR_W-1:0] slot_ptr [SLOTS][CHAIN];
  logic [3:0] slot_listed [SLOTS];
  logic [PTR_W-1:0] slot_tail [SLOTS];
  logic [PTR_W-1:0] slot_fill_sector [SLOTS];
  logic [PTR_W-1:0] slot_fill_next [SLOTS];
  logic [SLOTS-1:0] slot_walking;
  logic [SLOTS-1:0] slot_repeat;
  logic [1:0] slot_link [SLOTS];
  logic [SLOTS-1:0] slot_link_fill;
  logic [SLOTS-1:0] slot_tec_fill;
  logic [SLOTS-1:0] slot_stt_write;
  logic [SLOTS-1:0] slot_write_wait;
  logic [3:0] slot_pushed [SLOTS];
  logic [SLOTS-1:0] slot_read_done;

  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_quiet;

  assign slot_open = ~slot_busy;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_quiet[s] = !slot_walking[s] && !slot_tec_fill[s] && !slot_link_fill[s];
    end
  end

  // slot allocation, chain frees first

  logic chain_take;
  logic [1:0] chain_slot;
  logic [SLOTS-1:0] open_after_chain;
  logic candidate_take;
  logic [1:0] candidate_slot;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_release;

  assign chain_take = chain_free_valid && chain_free_ready;
  assign chain_slot = first_of(slot_open);

  always_comb begin
    open_after_chain = slot_open;
    if (chain_take) begin
      open_after_chain[chain_slot] = 1'b0;
    end
  end

  assign candidate_take = candidate_valid && open_after_chain != '0;
  assign candidate_slot = first_of(open_after_chain);

  assign queue_pop = candidate_take && queue_count != 3'd0;
  assign queue_push = item_take && !(candidate_take && queue_count == 3'd0);

  always_comb begin
    slot_taken = slot_open & ~open_after_chain;
    if (candidate_take) begin
      slot_taken[candidate_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chain_free_ready <= 1'b0;
    end else begin
      chain_free_ready <= ((slot_open & ~slot_taken) | slot_release) != '0;
    end
  end

  // read address register: hit fast path, then walk reads, then sectors

  logic ar_sector;
  logic [7:0] held;
  logic [3:0] sector_head;
  logic [3:0] sector_tail;
  logic stage_room;
  logic reader_active;
  logic start_active;
  logic [1:0] reader_slot;
  logic [3:0] reader_index;
  logic reader_idle;
  logic [2:0] order_count;
  logic [2:0] track_head;
  logic [2:0] track_out;
  logic [2:0] track_tail;
  logic [2:0] track_used;
  logic track_room;
  logic walk_stage_valid;
  logic fast;

  assign stage_room = held <= STAGE_WORDS - SECTOR_WORDS;
  assign reader_idle = !reader_active && order_count == 3'd0;
  assign track_used = track_tail - track_head;
  assign track_room = !track_used[2];

  // a hit LOAD meeting an empty queue and an idle sector reader issues its
  // head sector from the item itself, in the cycle it arrives
  assign fast = candidate_take
             && queue_count == 3'd0
             && item_request.load
             && item_request.hit
             && item_request.valid
             && reader_idle
             && stage_room
             && track_room
             && !ar_valid
             && !walk_stage_valid;

  // walk reads, staged once so that the address sum starts from registers
  logic [SLOTS-1:0] walk_request;
  logic [PTR_W-1:0] line_link [SLOTS][8];
  logic [PTR_W-4:0] line_index [SLOTS];
  logic [SLOTS-1:0] line_valid;
  logic [SLOTS-1:0] in_line;
  logic [SLOTS-1:0] line_take;
  logic [PTR_W-1:0] line_next [SLOTS];
  logic [1:0] walk_slot;
  logic walk_stt;
  logic walk_take;
  logic walk_go;
  logic [ADDR_W-1:0] walk_base;
  logic [ADDR_W-1:0] walk_offset;
  logic [ADDR_W-1:0] walk_sum;
  logic [ADDR_W-1:0] walk_stage_addr;
  logic [3:0] walk_stage_id;

  // a link in the line of the walk's last link read is taken from there
  // once the cache has missed it, without a read of its own
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_line[s] = line_valid[s] && slot_tail[s][PTR_W-1:3] == line_index[s];
      line_next[s] = line_link[s][slot_tail[s][2:0]];
      line_take[s] = in_line[s]
                  && !slot_link_fill[s]
                  && ((link_result_valid && link_result_slot == 2'(s) && !link_result_hit) || slot_link[s] == LINK_READ);
      walk_request[s] = slot_stt_read[s] || (slot_link[s] == LINK_READ && !slot_link_fill[s] && !in_line[s]);
    end
  end

  assign walk_slot = first_of(walk_request);
  assign walk_stt = slot_stt_read[walk_slot];
  assign walk_take = !walk_stage_valid && walk_request != '0;
  assign walk_go = walk_stage_valid && !ar_valid;
  assign walk_base = walk_stt ? cfg.stt_base : cfg.link_base;
  assign walk_offset = walk_stt ? {5'd0, slot_page[walk_slot], 3'd0} : {10'd0, slot_tail[walk_slot], 2'd0};
  assign walk_sum = line_address(walk_base, walk_offset);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_stage_valid <= 1'b0;
    end else if (walk_take) begin
      walk_stage_valid <= 1'b1;
    end else if (walk_go) begin
      walk_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walk_stage_addr <= walk_sum;
      walk_stage_id <= (walk_stt ? RID_WALK_STT : RID_WALK_LINK) + {2'd0, walk_slot};
    end
  end

  // sector reads; the address is formed a cycle ahead
  logic [ADDR_W-1:0] reader_addr;
  logic [PTR_W-1:0] reader_ptr;
  logic reader_armed;
  logic reader_copied;
  logic reader_copy;
  logic [PTR_W-1:0] reader_list [CHAIN];
  logic [2:0] reader_kept_last;
  logic [2:0] reader_last;
  logic reader_ready;
  logic reader_go;
  logic reader_finish;
  logic [ADDR_W-1:0] fast_addr;
  logic [ADDR_W-1:0] sector_addr;
  logic sector_issue;

  // the list is copied once the walk and its fills are done, and the slot
  // let go early to give the next walks more time
  assign reader_copy = reader_active && !reader_copied && slot_quiet[reader_slot];
  assign reader_last = reader_copied ? reader_kept_last : slot_last[reader_slot];
  assign reader_finish = reader_active && reader_copied && reader_index == {1'b0, reader_kept_last} + 4'd1;

  // the last sector comes from the copy, when the error bit is final
  assign reader_ready = reader_armed && (reader_index[2:0] != reader_last || reader_copied);
  assign reader_go = reader_ready
                  && stage_room
                  && sector_tail - sector_head < SECTOR_READS
                  && !ar_valid
                  && !walk_stage_valid;

  always_ff @(posedge clk) begin
    if (reader_copy) begin
      reader_list <= slot_ptr[reader_slot];
      reader_kept_last <= slot_last[reader_slot];
    end
  end

  // pointer at the reader's index listed
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reader_armed <= 1'b0;
      reader_copied <= 1'b0;
    end else begin
      if (reader_copied) begin
        reader_armed <= reader_active && !reader_go && reader_index <= {1'b0, reader_kept_last};
      end else begin
        reader_armed <= reader_active && !reader_go && reader_index < slot_listed[reader_slot];
      end
      if (fast || start_active) begin
        reader_copied <= 1'b0;
      end else if (reader_copy) begin
        reader_copied <= 1'b1;
      end
    end
  end

  assign reader_ptr = reader_copied ? reader_list[reader_index[2:0]] : slot_ptr[reader_slot][reader_index[2:0]];

  always_ff @(posedge clk) begin
    reader_addr <= sector_address(cfg.sector_base, reader_ptr);
  end

  // fast requires an inactive reader, so the reader state picks the address
  assign fast_addr = sector_address(cfg.sector_base, item_request.head);
  assign sector_addr = reader_active ? reader_addr : fast_addr;
  assign sector_issue = fast || reader_go;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ar_valid <= 1'b0;
    end else if (ar_valid && ar_ready) begin
      ar_valid <= 1'b0;
    end else if (sector_issue || walk_go) begin
      ar_valid <= 1'b1;
    end
  end

  // an empty register takes its candidate, and only the valid bit waits
  // for the whole decision
  always_ff @(posedge clk) begin
    if (!ar_valid && !walk_stage_valid) begin
      ar_addr <= sector_addr;
      ar_id <= RID_SECTOR;
      ar_sector <= 1'b1;
    end else if (!ar_valid) begin
      ar_addr <= walk_stage_addr;
      ar_id <= walk_stage_id;
      ar_sector <= 1'b0;
    end
  end

  assign ar_len = ar_sector ? 8'd15 : 8'd0;
  assign ar_table = !ar_sector;

  // read data for the walks

  logic r_stt;
  logic r_link;
  logic r_sector;
  logic r_error;
  logic [1:0] r_slot;
  logic [1:0] r_stt_lane;
  logic [2:0] r_link_lane;
  stt_entry_t r_entry;
  logic [PTR_W-1:0] r_next;

  assign r_slot = r_id[1:0];
  assign r_stt = r_valid && r_id == RID_WALK_STT + {2'd0, r_slot};
  assign r_link = r_valid && r_id == RID_WALK_LINK + {2'd0, r_slot};
  assign r_sector = r_valid && r_id == RID_SECTOR;
  assign r_error = r_resp != 2'b00;
  assign r_stt_lane = slot_page[r_slot][1:0];
  assign r_link_lane = slot_tail[r_slot][2:0];
  assign r_entry = r_data[64 * r_stt_lane +: 64];
  assign r_next = r_data[32 * r_link_lane +: PTR_W];

  // table returns are registered once, lane selected, so that the R bus
  // does not drive the pointer list writes directly
  logic table_stt;
  logic table_link;
  logic [1:0] table_slot;
  logic table_error;
  logic [63:0] table_word;
  stt_entry_t table_entry;
  logic [PTR_W-1:0] table_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_stt <= 1'b0;
      table_link <= 1'b0;
    end else begin
      table_stt <= r_stt;
      table_link <= r_link;
    end
  end

  always_ff @(posedge clk) begin
    if (r_stt || r_link) begin
      table_slot <= r_slot;
      table_error <= r_error;
      table_word <= r_link ? {36'd0, r_next} : r_entry;
    end
  end

  assign table_entry = table_word;
  assign table_next = table_word[PTR_W-1:0];

  // last link line of each walk
  // Only the links of the walk's own chain are taken from it, since those
  // were all written before the page's STT entry and stay until the walk
  // ends, while the line's other links can change in the meantime.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (r_link && r_slot == 2'(s) && !r_error) begin
        for (int lane = 0; lane < 8; lane++) begin
          line_link[s][lane] <= r_data[32 * lane +: PTR_W];
        end
        line_index[s] <= slot_tail[s][PTR_W-1:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (core_reset || slot_taken[s]) begin
        line_valid[s] <= 1'b0;
      end else if (r_link && r_slot == 2'(s)) begin
        line_valid[s] <= !r_error;
      end
    end
  end

  // link cache lookups

  logic [SLOTS-1:0] lookup_need;
  logic lookup_load;
  logic [1:0] lookup_pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lookup_need[s] = slot_walking[s] && !slot_repeat[s] && slot_link[s] == LINK_IDLE;
    end
  end

  assign lookup_pick = first_of(lookup_need);
  assign lookup_load = !link_lookup_valid && lookup_need != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_lookup_valid <= 1'b0;
    end else if (link_lookup_valid && link_lookup_ready) begin
      link_lookup_valid <= 1'b0;
    end else if (lookup_load) begin
      link_lookup_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_lookup_valid) begin
      link_lookup_sector <= slot_tail[lookup_pick];
      link_lookup_slot <= lookup_pick;
    end
  end

  // link cache fills

  logic link_fill_load;
  logic [1:0] link_fill_pick;
  logic [1:0] link_fill_owner;

  // a fill waits a cycle for a lookup loaded with it, which the cache
  // would otherwise hold behind the fill on the way to the next link read
  assign link_fill_pick = first_of(slot_link_fill);
  assign link_fill_load = !link_fill_valid && slot_link_fill != '0 && !lookup_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_fill_valid <= 1'b0;
    end else if (link_fill_valid && link_fill_ready) begin
      link_fill_valid <= 1'b0;
    end else if (link_fill_load) begin
      link_fill_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_fill_valid) begin
      link_fill_sector <= slot_fill_sector[link_fill_pick];
      link_fill_next <= slot_fill_next[link_fill_pick];
      link_fill_owner <= link_fill_pick;
    end
  end

  // translation cache fills

  logic tec_fill_load;
  logic [1:0] tec_fill_pick;
  logic [1:0] tec_fill_owner;

  assign tec_fill_pick = first_of(slot_tec_fill);
  assign tec_fill_load = !fill_valid && slot_tec_fill != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid <= 1'b0;
    end else if (fill_valid && fill_ready) begin
      fill_valid <= 1'b0;
    end else if (tec_fill_load) begin
      fill_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_valid) begin
      fill_page <= slot_page[tec_fill_pick];
      fill_entry.valid <= 1'b1;
      fill_entry.reserved <= '0;
      fill_entry.length <= slot_length[tec_fill_pick];
      fill_entry.count <= slot_count[tec_fill_pick];
      fill_entry.head <= slot_ptr[tec_fill_pick][0];
      tec_fill_owner <= tec_fill_pick;
    end
  end

  // sector pushes of FREE and chain-free walks

  logic [SLOTS-1:0] pushable;
  logic [PTR_W-1:0] push_next [SLOTS];
  logic push_load;
  logic [1:0] push_pick;
  logic [1:0] push_owner;

  // a pointer goes back once the next one is listed, which means its own
  // link has been read, and the last one once the walk has ended
  // a FREE pushes only after its STT clear is answered OKAY, because a clear
  // answered with an error may or may not have reached DRAM
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pushable[s] = slot_busy[s]
                 && !slot_load[s]
                 && slot_known[s]
                 && slot_pushed[s] < slot_listed[s]
                 && (slot_pushed[s] + 4'd1 < slot_listed[s] || !slot_walking[s])
                 && !slot_link_fill[s]
                 && !slot_stt_write[s]
                 && !slot_write_wait[s]
                 && !slot_stt_error[s];
      push_next[s] = slot_ptr[s][slot_pushed[s][2:0]];
    end
  end

  assign push_pick = first_of(pushable);
  assign push_load = !push_valid && pushable != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_valid <= 1'b0;
    end else if (push_valid && push_ready) begin
      push_valid <= 1'b0;
    end else if (push_load) begin
      push_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!push_valid) begin
      push_ptr <= push_next[push_pick];
      push_owner <= push_pick;
    end
  end

  // STT clears of FREE, answered in order on one ID

  logic aw_take;
  logic aw_load;
  logic [1:0] aw_pick;
  logic aw_stage_valid;
  logic [1:0] aw_slot;
  logic [ADDR_W-1:0] aw_sum;
  logic [1:0] write_order [SLOTS];
  logic [2:0] write_head;
  logic [2:0] write_tail;
  logic b_free;
  logic [1:0] b_slot;

  assign aw_pick = first_of(slot_stt_write);
  assign aw_take = !aw_stage_valid && slot_stt_write != '0;
  assign aw_load = !aw_valid && aw_stage_valid;
  assign aw_sum = line_address(cfg.stt_base, {5'd0, slot_page[aw_slot], 3'd0});

  always_ff @(posedge clk) begin
    if (core_reset) begin
      aw_stage_valid <= 1'b0;
    end else if (aw_take) begin
      aw_stage_valid <= 1'b1;
    end else if (aw_load) begin
      aw_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_slot <= aw_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      aw_valid <= 1'b0;
    end else if (aw_valid && aw_ready) begin
      aw_valid <= 1'b0;
    end else if (aw_load) begin
      aw_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!aw_valid) begin
      aw_addr <= aw_sum;
      aw_strb <= 32'h0000_00FF << {slot_page[aw_slot][1:0], 3'd0};
    end
  end

  assign aw_id = WID_FREE_STT;
  assign aw_len = 8'd0;
  assign aw_table = 1'b1;
  assign aw_data = '0;

  assign b_free = b_valid && b_id == WID_FREE_STT;
  assign b_slot = write_order[write_head[1:0]];

  always_ff @(posedge clk) begin
    if (aw_load) begin
      write_order[write_tail[1:0]] <= aw_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_head <= '0;
      write_tail <= '0;
    end else begin
      if (aw_load) begin
        write_tail <= write_tail + 3'd1;
      end
      if (b_free) begin
        write_head <= write_head + 3'd1;
      end
    end
  end

  // LOAD order for the sector reader

  logic [1:0] order_slot [SLOTS];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic order_push;
  logic [1:0] start_slot;
  logic start_absent;
  logic reader_start;
  logic start_track;

  assign order_push = candidate_take && candidate.load && !fast;
  assign start_slot = order_slot[order_head];
  assign start_absent = !slot_entry_valid[start_slot] && !slot_stt_error[start_slot];
  assign reader_start = !reader_active
                     && order_count != 3'd0
                     && slot_known[start_slot]
                     && (start_absent || track_room);
  assign start_track = reader_start && !start_absent;
  assign start_active = start_track && !slot_stt_error[start_slot];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot[order_tail] <= candidate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 2'd1;
      end
      if (reader_start) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(order_push) - 3'(reader_start);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reader_active <= 1'b0;
      reader_slot <= '0;
      reader_index <= '0;
    end else begin
      if (fast) begin
        reader_active <= 1'b1;
        reader_slot <= candidate_slot;
        reader_index <= 4'd1;
      end else if (start_active) begin
        reader_active <= 1'b1;
        reader_slot <= start_slot;
        reader_index <= 4'd0;
      end else if (reader_finish) begin
        reader_active <= 1'b0;
      end
      if (reader_go) begin
        reader_index <= reader_index + 4'd1;
      end
    end
  end

  // page track in decompression order

  logic [TAG_W-1:0] track_tag [4];
  logic [3:0] track_count [4];
  logic [15:0] track_length [4];
  logic [6:0] track_final [4];
  logic [6:0] fast_final;
  logic [4:0] sector_keep;
  logic [3:0] track_zero;
  logic [3:0] track_error;
  logic track_create;
  logic [1:0] track_new;
  logic [1:0] track_current;
  logic [1:0] sector_track [8];
  logic [4:0] sector_beats [8];
  logic [3:0] r_beat;
  logic r_keep;
  logic r_drop;
  logic stage_in_valid;
  logic r_sector_end;

  assign track_create = fast || start_track;
  assign track_new = track_tail[1:0];
  assign track_current = track_tail[1:0] - 2'd1;
  assign r_sector_end = r_sector && r_last;
  assign fast_final = item_request.final_word;
  assign sector_keep = reader_active ? keep_of(reader_index[2:0], track_final[track_current]) : first_keep_of(item_request.length);

  // the free tail entry loads what a fast start or an ordered start would
  // write there, which never happen together
  always_ff @(posedge clk) begin
    if (track_room) begin
      if (order_count == 3'd0) begin
        track_tag[track_new] <= item_request.tag;
        track_count[track_new] <= item_request.count;
        track_length[track_new] <= item_request.length;
        track_final[track_new] <= fast_final;
        track_zero[track_new] <= 1'b0;
        track_error[track_new] <= 1'b0;
      end else begin
        track_tag[track_new] <= slot_tag[start_slot];
        track_count[track_new] <= slot_count[start_slot];
        track_length[track_new] <= slot_length[start_slot];
        track_final[track_new] <= slot_final[start_slot];
        track_zero[track_new] <= slot_stt_error[start_slot];
        track_error[track_new] <= slot_error[start_slot];
      end
    end
    if (reader_copy && slot_error[reader_slot]) begin
      track_error[track_current] <= 1'b1;
    end
    if (r_sector && r_error) begin
      track_error[sector_track[sector_head[2:0]]] <= 1'b1;
    end
  end

  // track index and code beats of every sector read in flight
  always_ff @(posedge clk) begin
    if (sector_tail - sector_head != 4'd8) begin
      sector_track[sector_tail[2:0]] <= reader_active ? track_current : track_new;
      sector_beats[sector_tail[2:0]] <= sector_keep;
    end
  end

  assign r_keep = {1'b0, r_beat} < sector_beats[sector_head[2:0]];
  assign r_drop = r_sector && !r_keep;
  assign stage_in_valid = r_sector && r_keep;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sector_head <= '0;
      sector_tail <= '0;
      r_beat <= '0;
    end else begin
      if (r_sector) begin
        r_beat <= r_last ? 4'd0 : r_beat + 4'd1;
      end
      if (sector_issue) begin
        sector_tail <= sector_tail + 4'd1;
      end
      if (r_sector_end) begin
        sector_head <= sector_head + 4'd1;
      end
    end
  end

  // staging buffer and words to the decompressor

  logic stage_in_ready;
  logic stage_out_valid;
  logic stage_out_ready;
  logic [255:0] stage_out_data;
  logic [7:0] stage_count;
  logic stage_pop;
  logic [6:0] out_word;
  logic out_busy;
  logic out_zero;
  logic out_last;
  logic word_take;

  cps_stage_fifo u_stage (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (stage_in_valid),
    .in_ready   (stage_in_ready),
    .in_data    (r_data),
    .out_valid  (stage_out_valid),
    .out_ready  (stage_out_ready),
    .out_data   (stage_out_data),
    .count      (stage_count)
  );

  // a LOAD whose STT line came back with an error has no chain to read, so
  // it is given one zero word, which the decompressor expands to a zero page
  assign out_busy = track_out != track_tail;
  assign out_zero = track_zero[track_out[1:0]];
  assign out_last = out_zero || out_word == track_final[track_out[1:0]];

  assign word_valid = out_busy && (out_zero || stage_out_valid);
  assign word_data = out_zero ? '0 : stage_out_data;
  assign word_last = out_last;
  assign stage_out_ready = word_ready && out_busy && !out_zero;
  assign stage_pop = stage_out_valid && stage_out_ready;
  assign word_take = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_word <= '0;
      track_out <= '0;
      held <= '0;
    end else begin
      if (word_take) begin
        out_word <= out_last ? 7'd0 : out_word + 7'd1;
      end
      if (word_take && out_last) begin
        track_out <= track_out + 3'd1;
      end
      held <= held + (sector_issue ? SECTOR_WORDS : 8'd0) - 8'(stage_pop) - 8'(r_drop);
    end
  end

  // completions

  logic [2:0] pages_finished;
  logic track_report;
  logic [SLOTS-1:0] slot_complete;
  logic completion_go;
  logic [1:0] completion_slot;
  logic completion_report;
  logic [3:0] completion_status;
  logic [3:0] completion_walked;

  // a page is reported once the decompressor has ended it and every beat of
  // its sector reads has arrived, the dropped padding beats included: an
  // error on any of them is its own status, and its sectors stay held until
  // then. Reads return in issue order, so the oldest read in flight tells
  // whether the head page has one, and the reader on the newest page may
  // still have reads to issue. Later pages can end meanwhile (a zero page
  // needs no read), so ended pages are counted.
  logic head_reading;

  assign head_reading = (sector_head != sector_tail && sector_track[sector_head[2:0]] == track_head[1:0])
                     || (reader_active && track_tail - 3'd1 == track_head);
  assign track_report = pages_finished != 3'd0 && track_out != track_head && !head_reading;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_load[s]) begin
        slot_complete[s] = slot_busy[s] && slot_read_done[s];
      end else begin
        slot_complete[s] = slot_busy[s]
                        && slot_known[s]
                        && !slot_walking[s]
                        && slot_link[s] == LINK_IDLE
                        && !slot_link_fill[s]
                        && (slot_pushed[s] == slot_listed[s] || slot_stt_error[s])
                        && !slot_stt_write[s]
                        && !slot_write_wait[s];
      end
    end
  end

  assign completion_slot = first_of(slot_complete);
  assign completion_go = slot_complete != '0 && !track_report;
  assign completion_report = slot_free[completion_slot]
                          || (slot_load[completion_slot]
                              && !slot_entry_valid[completion_slot]
                              && !slot_stt_error[completion_slot]);

  always_comb begin
    completion_status = ST_OK;
    if (!slot_entry_valid[completion_slot]) begin
      completion_status = ST_ABSENT;
    end
    if (slot_error[completion_slot]) begin
      completion_status = ST_BUS_ERROR;
    end
  end

  // sectors of a FREE or chain free that never went back
  assign completion_walked = slot_entry_valid[completion_slot] ? {1'b0, slot_last[completion_slot]} + 4'd1 : 4'd0;

  always_comb begin
    slot_release = '0;
    if (completion_go) begin
      slot_release[completion_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      track_head <= '0;
      track_tail <= '0;
      pages_finished <= '0;
      done_valid <= 1'b0;
      chain_free_done <= 1'b0;
      walk_lost <= '0;
    end else begin
      if (track_create) begin
        track_tail <= track_tail + 3'd1;
      end
      if (track_report) begin
        track_head <= track_head + 3'd1;
      end
      pages_finished <= pages_finished + 3'(page_done) - 3'(track_report);
      done_valid <= track_report || (completion_go && completion_report);
      chain_free_done <= completion_go && !slot_load[completion_slot] && !slot_free[completion_slot];
      walk_lost <= completion_go && !slot_load[completion_slot] ? completion_walked - slot_pushed[completion_slot] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_go) begin
      chain_free_error <= slot_error[completion_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (track_report) begin
      done.tag <= track_tag[track_head[1:0]];
      done.status <= track_error[track_head[1:0]] ? ST_BUS_ERROR : ST_OK;
      done.count <= track_count[track_head[1:0]];
      done.length <= track_length[track_head[1:0]];
    end else begin
      done.tag <= slot_tag[completion_slot];
      done.status <= completion_status;
      done.count <= slot_count[completion_slot];
      done.length <= slot_length[completion_slot];
    end
  end

  // slot updates

  logic [SLOTS-1:0] append;
  logic [PTR_W-1:0] append_ptr [SLOTS];
  logic [SLOTS-1:0] read_done_set;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      append[s] = 1'b0;
      append_ptr[s] = slot_tail[s];
      if (link_result_valid && link_result_slot == 2'(s) && link_result_hit) begin
        append[s] = 1'b1;
        append_ptr[s] = link_result_next;
      end
      if (table_link && table_slot == 2'(s) && !table_error) begin
        append[s] = 1'b1;
        append_ptr[s] = table_next;
      end
      if (line_take[s]) begin
        append[s] = 1'b1;
        append_ptr[s] = line_next[s];
      end
      // after a link error a LOAD repeats its last good sector, whose
      // content then stands for the rest of a page reported as BUS_ERROR
      if (slot_walking[s] && slot_repeat[s] && slot_link[s] == LINK_IDLE) begin
        append[s] = 1'b1;
      end
    end
  end

  always_comb begin
    read_done_set = '0;
    if (reader_copy) begin
      read_done_set[reader_slot] = 1'b1;
    end
    if (reader_start && !start_active) begin
      read_done_set[start_slot] = 1'b1;
    end
  end

  // data fields; an open slot loads the request it would be given, so that
  // only the control fields wait for the allocation decision
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_open[s]) begin
        if (!(chain_take && chain_slot == 2'(s))) begin
          slot_load[s] <= candidate.load;
          slot_free[s] <= !candidate.load;
          slot_tag[s] <= candidate.tag;
          slot_page[s] <= candidate.page;
          slot_entry_valid[s] <= candidate.valid;
          slot_count[s] <= candidate.valid ? candidate.count : 4'd0;
          slot_length[s] <= candidate.valid ? candidate.length : 16'd0;
          slot_last[s] <= candidate.last;
          slot_final[s] <= candidate.final_word;
          slot_ptr[s][0] <= candidate.head;
          slot_tail[s] <= candidate.head;
        end else begin
          slot_load[s] <= 1'b0;
          slot_free[s] <= 1'b0;
          slot_entry_valid[s] <= 1'b1;
          slot_count[s] <= chain_free_count;
          slot_length[s] <= '0;
          slot_last[s] <= last_of(chain_free_count);
          slot_ptr[s][0] <= chain_free_head;
          slot_tail[s] <= chain_free_head;
        end
      end
      if (table_stt && table_slot == 2'(s)) begin
        slot_entry_valid[s] <= table_entry.valid && !table_error;
        slot_count[s] <= table_entry.valid && !table_error ? table_entry.count : 4'd0;
        slot_length[s] <= table_entry.valid && !table_error ? table_entry.length : 16'd0;
        slot_last[s] <= last_of(table_entry.count);
        slot_final[s] <= final_of(table_entry.length, last_of(table_entry.count));
        slot_ptr[s][0] <= table_entry.head;
        slot_tail[s] <= table_entry.head;
      end
      if (append[s]) begin
        slot_ptr[s][slot_listed[s][2:0]] <= append_ptr[s];
        slot_tail[s] <= append_ptr[s];
      end
      // link fill data
      if (table_link && table_slot == 2'(s)) begin
        slot_fill_sector[s] <= slot_tail[s];
        slot_fill_next[s] <= table_next;
      end
      if (line_take[s]) begin
        slot_fill_sector[s] <= slot_tail[s];
        slot_fill_next[s] <= line_next[s];
      end
    end
  end

  // control fields
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (core_reset) begin
        slot_busy[s] <= 1'b0;
        slot_known[s] <= 1'b0;
        slot_stt_read[s] <= 1'b0;
        slot_stt_error[s] <= 1'b0;
        slot_error[s] <= 1'b0;
        slot_listed[s] <= '0;
        slot_walking[s] <= 1'b0;
        slot_repeat[s] <= 1'b0;
        slot_link[s] <= LINK_IDLE;
        slot_link_fill[s] <= 1'b0;
        slot_tec_fill[s] <= 1'b0;
        slot_stt_write[s] <= 1'b0;
        slot_write_wait[s] <= 1'b0;
        slot_pushed[s] <= '0;
        slot_read_done[s] <= 1'b0;
      end else begin
        // allocation
        if (slot_taken[s]) begin
          slot_busy[s] <= 1'b1;
          slot_stt_error[s] <= 1'b0;
          slot_error[s] <= 1'b0;
          slot_repeat[s] <= 1'b0;
          slot_link[s] <= LINK_IDLE;
          slot_link_fill[s] <= 1'b0;
          slot_tec_fill[s] <= 1'b0;
          slot_write_wait[s] <= 1'b0;
          slot_pushed[s] <= '0;
          slot_read_done[s] <= 1'b0;
          if (candidate_take && candidate_slot == 2'(s)) begin
            slot_known[s] <= candidate.hit;
            slot_stt_read[s] <= !candidate.hit;
            slot_listed[s] <= {3'd0, candidate.hit && candidate.valid};
            slot_walking[s] <= candidate.hit && candidate.valid && candidate.last != 3'd0;
            slot_stt_write[s] <= candidate.hit && candidate.valid && !candidate.load;
          end else begin
            slot_known[s] <= 1'b1;
            slot_stt_read[s] <= 1'b0;
            slot_listed[s] <= 4'd1;
            slot_walking[s] <= last_of(chain_free_count) != 3'd0;
            slot_stt_write[s] <= 1'b0;
          end
        end
        if (slot_release[s]) begin
          slot_busy[s] <= 1'b0;
        end

        // STT line
        if (walk_take && walk_slot == 2'(s) && walk_stt) begin
          slot_stt_read[s] <= 1'b0;
        end
        if (table_stt && table_slot == 2'(s)) begin
          slot_known[s] <= 1'b1;
          slot_stt_error[s] <= table_error;
          slot_error[s] <= table_error;
          if (table_entry.valid && !table_error) begin
            slot_listed[s] <= 4'd1;
            slot_walking[s] <= last_of(table_entry.count) != 3'd0;
            slot_tec_fill[s] <= slot_load[s];
            slot_stt_write[s] <= slot_free[s];
          end
        end

        // link walk
        if (lookup_load && lookup_pick == 2'(s)) begin
          slot_link[s] <= LINK_LOOKUP;
        end
        if (link_result_valid && link_result_slot == 2'(s)) begin
          slot_link[s] <= link_result_hit ? LINK_IDLE : LINK_READ;
        end
        if (walk_take && walk_slot == 2'(s) && !walk_stt) begin
          slot_link[s] <= LINK_READ_WAIT;
        end
        if (table_link && table_slot == 2'(s)) begin
          slot_link[s] <= LINK_IDLE;
          if (table_error) begin
            slot_error[s] <= 1'b1;
            if (slot_load[s]) begin
              slot_repeat[s] <= 1'b1;
            end else begin
              slot_walking[s] <= 1'b0;
            end
          end else begin
            slot_link_fill[s] <= 1'b1;
          end
        end
        if (line_take[s]) begin
          slot_link[s] <= LINK_IDLE;
          slot_link_fill[s] <= 1'b1;
        end
        if (append[s]) begin
          slot_listed[s] <= slot_listed[s] + 4'd1;
          if (slot_listed[s][2:0] == slot_last[s]) begin
            slot_walking[s] <= 1'b0;
          end
        end

        // cache fills
        if (link_fill_valid && link_fill_ready && link_fill_owner == 2'(s)) begin
          slot_link_fill[s] <= 1'b0;
        end
        if (fill_valid && fill_ready && tec_fill_owner == 2'(s)) begin
          slot_tec_fill[s] <= 1'b0;
        end

        // STT clear
        if (aw_take && aw_pick == 2'(s)) begin
          slot_stt_write[s] <= 1'b0;
          slot_write_wait[s] <= 1'b1;
        end
        if (b_free && b_slot == 2'(s)) begin
          slot_write_wait[s] <= 1'b0;
          if (b_resp != 2'b00) begin
            slot_error[s] <= 1'b1;
            slot_stt_error[s] <= 1'b1;
          end
        end

        // pushes and sector reads
        if (push_valid && push_ready && push_owner == 2'(s)) begin
          slot_pushed[s] <= slot_pushed[s] + 4'd1;
        end
        if (read_done_set[s]) begin
          slot_read_done[s] <= 1'b1;
        end
      end
    end
  end

  // checks

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(queue_push && queue_count == 3'd4 && !queue_pop));

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    item_take |-> item.status == ST_OK);

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    stage_in_valid |-> stage_in_ready);

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    held >= stage_count && held <= STAGE_WORDS);

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    page_done |-> pages_finished < track_used);

endmodule
