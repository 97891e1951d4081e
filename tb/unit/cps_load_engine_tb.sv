module cps_load_engine_tb;
  import cps_pkg::*;

  // bases just below long carries, so that every address sum carries far
  localparam logic [39:0] STT_BASE = 40'h00_FFFF_FF00;
  localparam logic [39:0] LINK_BASE = 40'h01_FFFF_F800;
  localparam logic [39:0] SPILL_BASE = 40'h03_0000_0000;
  localparam logic [39:0] SECTOR_BASE = 40'h0F_FFFC_0000;
  localparam int PAGES = 64;
  localparam int SECTORS = 1024;

  // 40 cycles in memory plus the master's request buffer, pin register
  // and return register
  localparam int LATENCY = 43;

  // design under test

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  cfg_t cfg;

  logic item_valid = 1'b0;
  lookup_t item = '0;
  logic room;
  logic chain_free_valid = 1'b0;
  logic chain_free_ready;
  logic [PTR_W-1:0] chain_free_head = '0;
  logic [3:0] chain_free_count = '0;
  logic chain_free_done;
  logic chain_free_error;
  logic [3:0] walk_lost;
  logic fill_valid;
  logic fill_ready = 1'b0;
  logic [PAGE_W-1:0] fill_page;
  stt_entry_t fill_entry;
  logic link_lookup_valid;
  logic link_lookup_ready = 1'b0;
  logic [PTR_W-1:0] link_lookup_sector;
  logic [1:0] link_lookup_slot;
  logic link_result_valid = 1'b0;
  logic [1:0] link_result_slot = '0;
  logic link_result_hit = 1'b0;
  logic [PTR_W-1:0] link_result_next = '0;
  logic link_fill_valid;
  logic link_fill_ready = 1'b0;
  logic [PTR_W-1:0] link_fill_sector;
  logic [PTR_W-1:0] link_fill_next;
  logic push_valid;
  logic push_ready = 1'b0;
  logic [PTR_W-1:0] push_ptr;
  logic ar_valid;
  logic ar_ready = 1'b0;
  logic [ADDR_W-1:0] ar_addr;
  logic [3:0] ar_id;
  logic [7:0] ar_len;
  logic ar_table;
  logic r_valid = 1'b0;
  logic [3:0] r_id = '0;
  logic [255:0] r_data = '0;
  logic [1:0] r_resp = '0;
  logic r_last = 1'b0;
  logic aw_valid;
  logic aw_ready = 1'b0;
  logic [ADDR_W-1:0] aw_addr;
  logic [3:0] aw_id;
  logic [7:0] aw_len;
  logic aw_table;
  logic [255:0] aw_data;
  logic [31:0] aw_strb;
  logic b_valid = 1'b0;
  logic [3:0] b_id = '0;
  logic [1:0] b_resp = '0;
  logic word_valid;
  logic word_ready = 1'b0;
  logic [255:0] word_data;
  logic word_last;
  logic page_done = 1'b0;
  logic done_valid;
  done_t done;

  cps_load_engine dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .cfg                (cfg),
    .item_valid         (item_valid),
    .item               (item),
    .room               (room),
    .chain_free_valid   (chain_free_valid),
    .chain_free_ready   (chain_free_ready),
    .chain_free_head    (chain_free_head),
    .chain_free_count   (chain_free_count),
    .chain_free_done    (chain_free_done),
    .chain_free_error   (chain_free_error),
    .walk_lost          (walk_lost),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_page          (fill_page),
    .fill_entry         (fill_entry),
    .link_lookup_valid  (link_lookup_valid),
    .link_lookup_ready  (link_lookup_ready),
    .link_lookup_sector (link_lookup_sector),
    .link_lookup_slot   (link_lookup_slot),
    .link_result_valid  (link_result_valid),
    .link_result_slot   (link_result_slot),
    .link_result_hit    (link_result_hit),
    .link_result_next   (link_result_next),
    .link_fill_valid    (link_fill_valid),
    .link_fill_ready    (link_fill_ready),
    .link_fill_sector   (link_fill_sector),
    .link_fill_next     (link_fill_next),
    .push_valid         (push_valid),
    .push_ready         (push_ready),
    .push_ptr           (push_ptr),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_addr            (ar_addr),
    .ar_id              (ar_id),
    .ar_len             (ar_len),
    .ar_table           (ar_table),
    .r_valid            (r_valid),
    .r_id               (r_id),
    .r_data             (r_data),
    .r_resp             (r_resp),
    .r_last             (r_last),
    .aw_valid           (aw_valid),
    .aw_ready           (aw_ready),
    .aw_addr            (aw_addr),
    .aw_id              (aw_id),
    .aw_len             (aw_len),
    .aw_table           (aw_table),
    .aw_data            (aw_data),
    .aw_strb            (aw_strb),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_last          (word_last),
    .page_done          (page_done),
    .done_valid         (done_valid),
    .done               (done)
  );

  always #5 clk = ~clk;

  // records

  class command_c;
    int op;
    int page;
    int tag;
    bit hit;
    stt_entry_t entry;
    int status;
    int count;
    int length;
    int chain[$];
    bit zero_page;
    bit truncated;
    bit fill_expected;
    bit fill_seen;
    bit write_expected;
    bit write_seen;
    bit write_acked;
    int lost;
    bit page_ended;
    int code_words;
    int issue_cycle;
    int item_cycle;
    int reads_seen;
    int reads_open;
    int last_beat_cycle;
    int page_end_cycle;
  endclass

  class chain_c;
    int sectors[$];
    bit seen [int];
    int remaining;
    bit truncated;
    bit chain_free;
    command_c command;
  endclass

  class burst_c;
    int id;
    logic [39:0] addr;
    int beats;
    int next_beat;
    int due;
    int hold;
    bit holding;
    command_c owner;
  endclass

  class response_c;
    int id;
    int resp;
    int due;
    command_c owner;
  endclass

  class lookup_c;
    int due;
    int slot;
    bit hit;
    int sector;
    int next;
  endclass

  class item_c;
    int due;
    command_c command;
  endclass

  // state of the environment

  int cycle;
  int errors;
  int phase_errors;
  int passed;
  int failed;

  // memory and its error marks
  stt_entry_t stt_mem [int];
  int link_mem [int];
  bit error_line [logic [39:0]];
  int error_sector [int];
  bit error_write [int];
  int hold_sector [int];

  // link cache and translation cache models
  bit lc_valid [256];
  int lc_tag [256];
  int lc_next [256];
  stt_entry_t tec [int];

  // sectors
  int pool[$];
  bit in_pool [int];
  chain_c push_owner [int];
  bit owed_fill [int];
  int missed_sector [4];

  // command flow
  command_c pending[$];
  item_c item_pipe[$];
  command_c by_tag [8];
  bit tag_busy [8];
  bit tag_done [8];
  int tag_order[$];
  int page_busy [int];
  command_c page_order[$];
  int issue_gap;
  int chain_busy;
  int chain_taken;
  int chain_done_seen;
  chain_c chain_queue[$];
  chain_c chains_open[$];

  // memory traffic
  burst_c read_queue[$];
  response_c write_queue[$];
  lookup_c lookup_pipe[$];
  int word_index;

  // stand-in decompressor
  int dec_words;
  int dec_beats;
  bit dec_last;
  int dec_code;
  command_c dec_command;
  int page_done_cycles[$];
  int done_pages[$];

  // knobs
  int stall_ar;
  int stall_aw;
  int stall_word;
  int stall_push;
  int stall_fill;
  int stall_lookup;
  int stall_link_fill;
  int stall_pgo;
  bit foreign;
  bit hold_words;
  bit check_fast;
  bit expect_no_sector;
  int padding;

  // fast path probe
  int fast_due;
  logic [39:0] fast_addr;
  int fast_seen;
  int fast_checked;

  // previous cycle for the hold checks
  logic ar_valid_q;
  logic [48:0] ar_q;
  logic aw_valid_q;
  logic [71:0] aw_q;
  logic push_valid_q;
  logic [27:0] push_q;
  logic fill_valid_q;
  logic [95:0] fill_q;
  logic lookup_valid_q;
  logic [29:0] lookup_q;
  logic link_fill_valid_q;
  logic [55:0] link_fill_q;
  logic word_valid_q;
  logic [256:0] word_q;

  int reset_cycles;
  int link_reads;
  int expected_reads;
  int expected_lookups;
  int link_hits;
  int link_misses;

  task automatic fail(input string message);
    errors++;
    phase_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 30) begin
      $fatal(1, "too many errors");
    end
  endtask

  // memory content

  function automatic logic [255:0] sector_beat(input int sector, input int beat);
    logic [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32 * j +: 32] = {4'(j), 4'(beat), 24'(sector)};
    end
    return data;
  endfunction

  function automatic logic [39:0] stt_line(input int page);
    return STT_BASE + {8'd0, 32'(page / 4 * 32)};
  endfunction

  function automatic logic [39:0] link_line(input int sector);
    return LINK_BASE + {8'd0, 32'(sector / 8 * 32)};
  endfunction

  function automatic logic [255:0] line_data(input logic [39:0] addr);
    logic [255:0] data;
    longint offset;
    data = '0;
    if (addr >= STT_BASE && addr < STT_BASE + 40'(PAGES * 8)) begin
      offset = (longint'(addr) - longint'(STT_BASE)) / 32;
      for (int i = 0; i < 4; i++) begin
        if (stt_mem.exists(int'(offset) * 4 + i)) begin
          data[64 * i +: 64] = stt_mem[int'(offset) * 4 + i];
        end
      end
    end else begin
      offset = (longint'(addr) - longint'(LINK_BASE)) / 32;
      for (int i = 0; i < 8; i++) begin
        if (link_mem.exists(int'(offset) * 8 + i)) begin
          data[32 * i +: 32] = {4'd0, 28'(link_mem[int'(offset) * 8 + i])};
        end else begin
          data[32 * i +: 32] = 32'h0BAD_F00D;
        end
      end
    end
    return data;
  endfunction

  function automatic bit link_cached(input int sector);
    return lc_valid[sector % 256] && lc_tag[sector % 256] == sector / 256;
  endfunction

  // page preparation, as a STORE would leave the tables

  // with neighbours set, the sector after the last one taken is taken when
  // it is free, so that chains run through shared link lines
  bit neighbours = 1'b0;
  int last_taken = -2;

  task automatic take_sector(output int sector);
    int pick;
    if (pool.size() == 0) begin
      $fatal(1, "sector pool empty");
    end
    pick = $urandom_range(pool.size() - 1);
    if (neighbours && in_pool.exists(last_taken + 1)) begin
      foreach (pool[i]) begin
        if (pool[i] == last_taken + 1) begin
          pick = i;
        end
      end
    end
    sector = pool[pick];
    pool.delete(pick);
    in_pool.delete(sector);
    last_taken = sector;
  endtask

  task automatic store_page(input int page, input int count, input bit cache_links, input int cache_entry);
    int chain[$];
    int sector;
    int length;
    stt_entry_t entry;
    chain_c old;
    int old_chain[$];
    for (int i = 0; i < count; i++) begin
      take_sector(sector);
      chain.push_back(sector);
    end
    for (int i = 0; i + 1 < count; i++) begin
      // the store writes every link through the link cache; a line that
      // is not to stay cached is then taken as evicted
      link_mem[chain[i]] = chain[i + 1];
      lc_valid[chain[i] % 256] = cache_links;
      lc_tag[chain[i] % 256] = chain[i] / 256;
      lc_next[chain[i] % 256] = chain[i + 1];
    end
    length = 512 * count - 32 * (padding < 0 ? $urandom_range(15) : padding);
    entry = '0;
    entry.valid = 1'b1;
    entry.length = 16'(length);
    entry.count = 4'(count);
    entry.head = 28'(chain[0]);
    // an overwrite returns the old chain through a chain free
    if (stt_mem.exists(page) && stt_mem[page].valid) begin
      old = new();
      walk_into(stt_mem[page], old_chain);
      old.sectors = old_chain;
      old.remaining = old.sectors.size();
      old.chain_free = 1'b1;
      chain_queue.push_back(old);
    end
    stt_mem[page] = entry;
    if (tec.exists(page) || cache_entry == 1 || (cache_entry == 2 && $urandom_range(1) == 1)) begin
      tec[page] = entry;
    end
  endtask

  function automatic void walk_into(input stt_entry_t entry, ref int chain[$]);
    int sector;
    chain.delete();
    sector = int'(entry.head);
    chain.push_back(sector);
    for (int i = 1; i < int'(entry.count); i++) begin
      sector = link_mem[sector];
      chain.push_back(sector);
    end
  endfunction

  // link reads of a cold walk, where a link in the line of the walk's last
  // read comes from that line
  function automatic int cold_link_reads(input int page);
    int chain[$];
    int line;
    int reads;
    walk_into(stt_mem[page], chain);
    line = -1;
    reads = 0;
    for (int i = 0; i + 1 < chain.size(); i++) begin
      if (chain[i] / 8 != line) begin
        line = chain[i] / 8;
        reads++;
      end
    end
    return reads;
  endfunction

  // expectations at issue

  task automatic prepare(input command_c command);
    bit stt_error;
    int full[$];
    int cut;
    command.hit = tec.exists(command.page);
    if (command.hit) begin
      command.entry = tec[command.page];
    end else if (stt_mem.exists(command.page)) begin
      command.entry = stt_mem[command.page];
    end else begin
      command.entry = '0;
    end
    if (command.op == int'(OP_FREE) && command.hit) begin
      tec.delete(command.page);
    end
    stt_error = !command.hit && error_line.exists(stt_line(command.page));
    command.status = int'(ST_OK);
    command.count = 0;
    command.length = 0;
    command.code_words = 1;
    if (stt_error) begin
      command.status = int'(ST_BUS_ERROR);
      command.zero_page = command.op == int'(OP_LOAD);
    end else if (!command.entry.valid) begin
      command.status = int'(ST_ABSENT);
    end else begin
      command.count = int'(command.entry.count);
      command.length = int'(command.entry.length);
      command.code_words = command.length / 32;
      walk_into(command.entry, full);
      cut = -1;
      for (int i = 0; i + 1 < full.size(); i++) begin
        if (cut < 0 && !link_cached(full[i]) && error_line.exists(link_line(full[i]))) begin
          cut = i;
        end
      end
      command.chain.delete();
      for (int i = 0; i < full.size(); i++) begin
        if (cut < 0 || i <= cut) begin
          command.chain.push_back(full[i]);
        end else if (command.op == int'(OP_LOAD)) begin
          command.chain.push_back(full[cut]);
        end
      end
      command.truncated = cut >= 0;
      if (cut >= 0) begin
        command.status = int'(ST_BUS_ERROR);
      end
      if (command.op == int'(OP_LOAD)) begin
        foreach (command.chain[i]) begin
          if (error_sector.exists(command.chain[i])) begin
            command.status = int'(ST_BUS_ERROR);
          end
        end
        command.fill_expected = !command.hit;
      end else begin
        command.write_expected = 1'b1;
        command.lost = int'(command.entry.count) - command.chain.size();
        // after a failed STT clear no sector of the chain goes back
        if (error_write.exists(command.page)) begin
          command.status = int'(ST_BUS_ERROR);
          command.lost = int'(command.entry.count);
        end else begin
          open_chain(command.chain, command.truncated, 1'b0, command);
        end
      end
    end
    if (command.op == int'(OP_LOAD) && command.status != int'(ST_ABSENT)) begin
      page_order.push_back(command);
    end
  endtask

  task automatic open_chain(input int sectors[$], input bit truncated, input bit chain_free,
                            input command_c command = null);
    chain_c owner;
    owner = new();
    owner.command = command;
    owner.sectors = sectors;
    owner.remaining = sectors.size();
    owner.truncated = truncated;
    owner.chain_free = chain_free;
    foreach (sectors[i]) begin
      if (push_owner.exists(sectors[i])) begin
        fail($sformatf("sector %0d owned twice", sectors[i]));
      end
      push_owner[sectors[i]] = owner;
    end
    chains_open.push_back(owner);
  endtask

  // checks at each clock edge

  task automatic check_hold(input string name, input logic valid_before, input logic ready_before,
                            input logic valid_now, input logic [299:0] earlier, input logic [299:0] later);
    if (valid_before && !ready_before) begin
      if (!valid_now) begin
        fail({name, " valid dropped without a transfer"});
      end else if (earlier != later) begin
        fail({name, " payload changed while waiting"});
      end
    end
  endtask

  logic ar_ready_q;
  logic aw_ready_q;
  logic push_ready_q;
  logic fill_ready_q;
  logic lookup_ready_q;
  logic link_fill_ready_q;
  logic word_ready_q;

  task automatic hold_checks();
    check_hold("ar", ar_valid_q, ar_ready_q, ar_valid, 300'(ar_q), 300'({ar_id, ar_addr, ar_len[3:0], ar_table}));
    check_hold("aw", aw_valid_q, aw_ready_q, aw_valid, 300'(aw_q), 300'({aw_addr, aw_strb}));
    check_hold("push", push_valid_q, push_ready_q, push_valid, 300'(push_q), 300'(push_ptr));
    check_hold("fill", fill_valid_q, fill_ready_q, fill_valid, 300'(fill_q), 300'({fill_page, fill_entry}));
    check_hold("lookup", lookup_valid_q, lookup_ready_q, link_lookup_valid, 300'(lookup_q), 300'({link_lookup_slot, link_lookup_sector}));
    check_hold("link fill", link_fill_valid_q, link_fill_ready_q, link_fill_valid, 300'(link_fill_q), 300'({link_fill_sector, link_fill_next}));
    check_hold("word", word_valid_q, word_ready_q, word_valid, 300'(word_q), 300'({word_last, word_data}));
    ar_valid_q <= ar_valid;
    ar_q <= {ar_id, ar_addr, ar_len[3:0], ar_table};
    aw_valid_q <= aw_valid;
    aw_q <= {aw_addr, aw_strb};
    push_valid_q <= push_valid;
    push_q <= push_ptr;
    fill_valid_q <= fill_valid;
    fill_q <= {fill_page, fill_entry};
    lookup_valid_q <= link_lookup_valid;
    lookup_q <= {link_lookup_slot, link_lookup_sector};
    link_fill_valid_q <= link_fill_valid;
    link_fill_q <= {link_fill_sector, link_fill_next};
    word_valid_q <= word_valid;
    word_q <= {word_last, word_data};
    ar_ready_q <= ar_ready;
    aw_ready_q <= aw_ready;
    push_ready_q <= push_ready;
    fill_ready_q <= fill_ready;
    lookup_ready_q <= link_lookup_ready;
    link_fill_ready_q <= link_fill_ready;
    word_ready_q <= word_ready;
  endtask

  task automatic take_read_address();
    burst_c burst;
    int sector;
    if (!(ar_valid && ar_ready)) begin
      return;
    end
    burst = new();
    burst.id = int'(ar_id);
    burst.addr = ar_addr;
    burst.beats = int'(ar_len) + 1;
    burst.next_beat = 0;
    burst.due = cycle + LATENCY;
    if (ar_id == RID_SECTOR) begin
      sector = int'((ar_addr - SECTOR_BASE) >> 9);
      if (ar_len != 8'd15 || ar_table || ar_addr[8:0] != 9'd0 || ar_addr < SECTOR_BASE || sector >= SECTORS) begin
        fail($sformatf("bad sector read %h len %0d", ar_addr, ar_len));
      end
      if (in_pool.exists(sector)) begin
        fail($sformatf("read of free sector %0d", sector));
      end
      if (expect_no_sector) begin
        fail("sector read issued without staging room");
      end
      burst.owner = null;
      foreach (by_tag[t]) begin
        if (tag_busy[t] && !tag_done[t] && by_tag[t].op == int'(OP_LOAD)) begin
          foreach (by_tag[t].chain[i]) begin
            if (by_tag[t].chain[i] == sector) begin
              burst.owner = by_tag[t];
            end
          end
        end
      end
      if (burst.owner == null) begin
        fail($sformatf("read of sector %0d for no LOAD in flight", sector));
      end else begin
        burst.owner.reads_seen++;
        burst.owner.reads_open++;
      end
      if (hold_sector.exists(sector)) begin
        burst.hold = hold_sector[sector];
      end
    end else if (ar_id >= 4'd4 && ar_id <= 4'd7) begin
      if (ar_len != 8'd0 || !ar_table || ar_addr[4:0] != 5'd0 || ar_addr < STT_BASE || ar_addr >= STT_BASE + 40'(PAGES * 8)) begin
        fail($sformatf("bad STT read %h", ar_addr));
      end
    end else if (ar_id >= 4'd8 && ar_id <= 4'd11) begin
      link_reads++;
      if (ar_len != 8'd0 || !ar_table || ar_addr[4:0] != 5'd0 || ar_addr < LINK_BASE || ar_addr >= LINK_BASE + 40'(SECTORS * 4)) begin
        fail($sformatf("bad link read %h", ar_addr));
      end
    end else begin
      fail($sformatf("read with foreign ID %0d", ar_id));
    end
    read_queue.push_back(burst);
  endtask

  task automatic take_write_address();
    response_c response;
    int page;
    int lane;
    command_c owner;
    if (!(aw_valid && aw_ready)) begin
      return;
    end
    lane = -1;
    for (int i = 0; i < 4; i++) begin
      if (aw_strb == 32'h0000_00FF << (8 * i)) begin
        lane = i;
      end
    end
    page = int'((aw_addr - STT_BASE) >> 5) * 4 + lane;
    if (aw_id != WID_FREE_STT || aw_len != 8'd0 || !aw_table || aw_data != '0 || lane < 0 || aw_addr[4:0] != 5'd0) begin
      fail($sformatf("bad STT write %h strb %h", aw_addr, aw_strb));
    end
    owner = null;
    foreach (by_tag[t]) begin
      if (tag_busy[t] && !tag_done[t] && by_tag[t].op == int'(OP_FREE) && by_tag[t].page == page) begin
        owner = by_tag[t];
      end
    end
    if (owner == null || !owner.write_expected || owner.write_seen) begin
      fail($sformatf("unexpected STT write for page %0d", page));
    end else begin
      owner.write_seen = 1'b1;
    end
    stt_mem[page] = '0;
    response = new();
    response.id = int'(WID_FREE_STT);
    response.resp = error_write.exists(page) ? 2 : 0;
    response.due = cycle + LATENCY;
    response.owner = owner;
    write_queue.push_back(response);
  endtask

  task automatic take_lookup();
    lookup_c lookup;
    if (!(link_lookup_valid && link_lookup_ready)) begin
      return;
    end
    lookup = new();
    lookup.due = cycle + 2;
    lookup.slot = int'(link_lookup_slot);
    lookup.sector = int'(link_lookup_sector);
    lookup.hit = link_cached(lookup.sector);
    lookup.next = lc_next[lookup.sector % 256];
    if (lookup.hit) begin
      link_hits++;
    end else begin
      link_misses++;
    end
    lookup_pipe.push_back(lookup);
  endtask

  task automatic take_link_fill();
    int sector;
    if (!(link_fill_valid && link_fill_ready)) begin
      return;
    end
    sector = int'(link_fill_sector);
    if (!link_mem.exists(sector) || link_mem[sector] != int'(link_fill_next)) begin
      fail($sformatf("link fill %0d -> %0d does not match memory", sector, link_fill_next));
    end
    if (in_pool.exists(sector)) begin
      fail($sformatf("link fill of sector %0d after it was returned", sector));
    end
    lc_valid[sector % 256] = 1'b1;
    lc_tag[sector % 256] = sector / 256;
    lc_next[sector % 256] = int'(link_fill_next);
    owed_fill.delete(sector);
  endtask

  task automatic take_fill();
    command_c owner;
    if (!(fill_valid && fill_ready)) begin
      return;
    end
    owner = null;
    foreach (by_tag[t]) begin
      if (tag_busy[t] && by_tag[t].op == int'(OP_LOAD) && by_tag[t].page == int'(fill_page) && by_tag[t].fill_expected) begin
        owner = by_tag[t];
      end
    end
    if (owner == null || owner.fill_seen) begin
      fail($sformatf("unexpected cache fill for page %0d", fill_page));
      return;
    end
    if (owner.entry != fill_entry) begin
      fail($sformatf("cache fill entry %h, expected %h", fill_entry, owner.entry));
    end
    owner.fill_seen = 1'b1;
    tec[owner.page] = fill_entry;
  endtask

  task automatic take_push();
    int sector;
    chain_c owner;
    int position;
    if (!(push_valid && push_ready)) begin
      return;
    end
    sector = int'(push_ptr);
    if (!push_owner.exists(sector)) begin
      fail($sformatf("unexpected push of sector %0d", sector));
      return;
    end
    owner = push_owner[sector];
    if (owner.command != null && !owner.command.write_acked) begin
      fail($sformatf("sector %0d of the FREE of page %0d pushed before its STT clear was answered",
                     sector, owner.command.page));
    end
    position = -1;
    foreach (owner.sectors[i]) begin
      if (owner.sectors[i] == sector) begin
        position = i;
      end
    end
    if (position == owner.sectors.size() - 1 && !owner.truncated) begin
      foreach (owner.sectors[i]) begin
        if (i != position && !owner.seen.exists(owner.sectors[i])) begin
          fail($sformatf("last sector %0d pushed before the walk ended", sector));
        end
      end
    end else if (!owner.seen.exists(sector)) begin
      fail($sformatf("sector %0d pushed before its link was read", sector));
    end
    push_owner.delete(sector);
    owner.remaining--;
    pool.push_back(sector);
    in_pool[sector] = 1'b1;
  endtask

  task automatic take_word();
    command_c command;
    int words;
    logic [255:0] expected;
    if (!(word_valid && word_ready)) begin
      return;
    end
    if (page_order.size() == 0) begin
      fail("word with no LOAD expecting it");
      return;
    end
    command = page_order[0];
    if (dec_command == null) begin
      dec_command = command;
      dec_code = command.code_words < 1 ? 1 : command.code_words;
    end
    words = command.zero_page ? 1 : code_words(command);
    expected = command.zero_page ? '0 : sector_beat(command.chain[word_index / 16], word_index % 16);
    if (word_data != expected) begin
      fail($sformatf("page %0d word %0d: %h, expected %h", command.page, word_index, word_data[31:0], expected[31:0]));
    end
    if (word_last != (word_index == words - 1)) begin
      fail($sformatf("page %0d word %0d: last %0d", command.page, word_index, word_last));
    end
    dec_words++;
    if (word_last) begin
      dec_last = 1'b1;
      page_order.pop_front();
      word_index = 0;
    end else begin
      word_index++;
    end
  endtask

  // words the engine passes on: the code, bounded by the chain
  function automatic int code_words(input command_c command);
    int words;
    words = command.length / 32;
    if (words < 1) begin
      words = 1;
    end
    if (words > 16 * command.chain.size()) begin
      words = 16 * command.chain.size();
    end
    return words;
  endfunction

  // words needed before beat b can leave
  function automatic int words_needed(input int beat);
    return ((beat + 1) * dec_code + 127) / 128;
  endfunction

  task automatic decompress();
    logic pulse;
    pulse = 1'b0;
    if (dec_command != null && dec_beats < 128 && (dec_last || dec_words >= words_needed(dec_beats))
        && $urandom_range(99) >= stall_pgo) begin
      dec_beats++;
      if (dec_beats == 128) begin
        pulse = 1'b1;
        dec_command.page_ended = 1'b1;
        dec_command.page_end_cycle = cycle;
        page_done_cycles.push_back(cycle);
      end
    end
    if (dec_beats == 128 && dec_last) begin
      dec_beats = 0;
      dec_words = 0;
      dec_last = 1'b0;
      dec_command = null;
    end
    page_done <= pulse;
    word_ready <= !hold_words && !dec_last && $urandom_range(99) >= stall_word
               && (dec_command == null || dec_beats >= 128 || dec_words < words_needed(dec_beats) + 3);
  endtask

  task automatic take_done();
    command_c command;
    int tag;
    if (!done_valid) begin
      return;
    end
    tag = int'(done.tag);
    if (!tag_busy[tag] || tag_done[tag]) begin
      fail($sformatf("done for idle tag %0d", tag));
      return;
    end
    command = by_tag[tag];
    if (int'(done.status) != command.status || int'(done.count) != command.count || int'(done.length) != command.length) begin
      fail($sformatf("page %0d op %0d done status %0d count %0d length %0d, expected %0d %0d %0d",
                     command.page, command.op, done.status, done.count, done.length,
                     command.status, command.count, command.length));
    end
    if (command.op == int'(OP_LOAD)) begin
      if (command.status != int'(ST_ABSENT) && !command.page_ended) begin
        fail($sformatf("LOAD of page %0d done before its page ended", command.page));
      end
      if (command.fill_expected && !command.fill_seen) begin
        fail($sformatf("LOAD of page %0d done before its cache fill", command.page));
      end
      // a beat driven at edge n is taken at n + 1, and a report made from it
      // is seen here at n + 3 at the earliest
      if (command.reads_open != 0) begin
        fail($sformatf("LOAD of page %0d done with %0d of its sector reads still returning", command.page,
                       command.reads_open));
      end else if (command.reads_seen != 0 && cycle < command.last_beat_cycle + 2) begin
        fail($sformatf("LOAD of page %0d done %0d cycles after the last beat of its sector reads",
                       command.page, cycle - command.last_beat_cycle));
      end
      if (command.reads_seen != command.chain.size()) begin
        fail($sformatf("LOAD of page %0d done after %0d sector reads, expected %0d", command.page,
                       command.reads_seen, command.chain.size()));
      end
    end else begin
      foreach (command.chain[i]) begin
        if (push_owner.exists(command.chain[i])) begin
          fail($sformatf("FREE of page %0d done before sector %0d was pushed", command.page, command.chain[i]));
        end
      end
      if (command.write_expected && !command.write_acked) begin
        fail($sformatf("FREE of page %0d done before its STT write was answered", command.page));
      end
      if (int'(walk_lost) != command.lost) begin
        fail($sformatf("FREE of page %0d done with walk_lost %0d, expected %0d", command.page,
                       walk_lost, command.lost));
      end
    end
    foreach (command.chain[i]) begin
      if (owed_fill.exists(command.chain[i])) begin
        fail($sformatf("page %0d done before the link fill of sector %0d", command.page, command.chain[i]));
      end
    end
    done_pages.push_back(command.page);
    tag_done[tag] = 1'b1;
    page_busy[command.page]--;
    while (tag_order.size() != 0 && tag_done[tag_order[0]]) begin
      tag_busy[tag_order[0]] = 1'b0;
      tag_done[tag_order[0]] = 1'b0;
      void'(tag_order.pop_front());
    end
  endtask

  task automatic take_chain_done();
    int finished;
    if (!chain_free_done) begin
      return;
    end
    chain_done_seen++;
    if (chain_free_error || walk_lost != 4'd0) begin
      fail($sformatf("chain free done with chain_free_error %0d walk_lost %0d", chain_free_error,
                     walk_lost));
    end
    finished = 0;
    foreach (chains_open[i]) begin
      if (chains_open[i].chain_free && chains_open[i].remaining == 0) begin
        finished++;
      end
    end
    if (finished == 0) begin
      fail("chain free done before its pushes");
    end
    foreach (chains_open[i]) begin
      if (chains_open[i].chain_free && chains_open[i].remaining == 0) begin
        foreach (chains_open[i].sectors[j]) begin
          if (owed_fill.exists(chains_open[i].sectors[j])) begin
            fail("chain free done before a link fill");
          end
        end
      end
    end
    for (int i = 0; i < chains_open.size(); i++) begin
      if (chains_open[i].chain_free && chains_open[i].remaining == 0) begin
        chains_open.delete(i);
        break;
      end
    end
    chain_busy--;
  endtask

  // drivers for the next cycle

  int free_tag;

  task automatic front_end();
    command_c command;
    item_c entry;
    free_tag = -1;
    for (int t = 7; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        free_tag = t;
      end
    end
    if (issue_gap > 0) begin
      issue_gap--;
    end else if (room && free_tag >= 0 && pending.size() != 0
                 && (!page_busy.exists(pending[0].page) || page_busy[pending[0].page] == 0)) begin
      command = pending.pop_front();
      command.tag = free_tag;
      command.issue_cycle = cycle;
      tag_busy[free_tag] = 1'b1;
      tag_done[free_tag] = 1'b0;
      tag_order.push_back(free_tag);
      by_tag[free_tag] = command;
      if (!page_busy.exists(command.page)) begin
        page_busy[command.page] = 0;
      end
      page_busy[command.page]++;
      prepare(command);
      entry = new();
      entry.due = cycle + 3;
      entry.command = command;
      item_pipe.push_back(entry);
      issue_gap = 1;
    end
    if (item_pipe.size() != 0 && item_pipe[0].due == cycle + 1) begin
      entry = item_pipe.pop_front();
      command = entry.command;
      command.item_cycle = cycle + 1;
      item_valid <= 1'b1;
      item.tag <= TAG_W'(command.tag);
      item.opcode <= 8'(command.op);
      item.page <= 32'(command.page);
      item.status <= ST_OK;
      item.hit <= command.hit;
      item.entry <= command.hit ? command.entry : '0;
      if (check_fast && command.op == int'(OP_LOAD) && command.hit) begin
        fast_due = cycle + 2;
        fast_addr = SECTOR_BASE + {3'd0, command.entry.head, 9'd0};
      end
    end else if (foreign && $urandom_range(7) == 0) begin
      // a STORE item passing by
      item_valid <= 1'b1;
      item.tag <= TAG_W'($urandom_range(7));
      item.opcode <= OP_STORE;
      item.page <= 32'($urandom_range(PAGES - 1));
      item.status <= ST_OK;
      item.hit <= 1'b1;
      item.entry <= stt_entry_t'({$urandom, $urandom});
    end else begin
      item_valid <= 1'b0;
    end
  endtask

  task automatic chain_driver();
    chain_c next;
    if (chain_free_valid && chain_free_ready) begin
      chain_free_valid <= 1'b0;
      chain_busy++;
      chain_taken++;
    end else if (!chain_free_valid && chain_queue.size() != 0 && chain_busy < 2 && $urandom_range(3) == 0) begin
      next = chain_queue.pop_front();
      open_chain(next.sectors, 1'b0, 1'b1);
      chain_free_valid <= 1'b1;
      chain_free_head <= 28'(next.sectors[0]);
      chain_free_count <= 4'(next.sectors.size());
    end
  endtask

  // reads are answered in issue order; while a held burst waits, reads of
  // other IDs may pass it, as AXI4 allows
  function automatic int next_read();
    bit blocked [int];
    if (read_queue.size() == 0) begin
      return -1;
    end
    if (read_queue[0].due <= cycle + 1) begin
      return 0;
    end
    if (!read_queue[0].holding) begin
      return -1;
    end
    for (int i = 0; i < read_queue.size(); i++) begin
      if (!blocked.exists(read_queue[i].id) && read_queue[i].due <= cycle + 1) begin
        return i;
      end
      blocked[read_queue[i].id] = 1'b1;
    end
    return -1;
  endfunction

  task automatic read_driver();
    burst_c burst;
    int sector;
    logic [1:0] resp;
    int line;
    int pick;
    pick = next_read();
    if (pick >= 0) begin
      burst = read_queue[pick];
      resp = 2'b00;
      if (burst.id == int'(RID_SECTOR)) begin
        sector = int'((burst.addr - SECTOR_BASE) >> 9);
        r_data <= sector_beat(sector, burst.next_beat);
        if (error_sector.exists(sector) && error_sector[sector] == burst.next_beat) begin
          resp = 2'b10;
        end
      end else begin
        r_data <= line_data(burst.addr);
        if (error_line.exists(burst.addr)) begin
          resp = 2'b10;
        end
        // every link in the line reaches the engine with this beat
        if (burst.id >= 8) begin
          line = int'((burst.addr - LINK_BASE) >> 5);
          for (int i = 0; i < 8; i++) begin
            link_delivered(line * 8 + i);
          end
          if (resp == 2'b00) begin
            owed_fill[missed_sector[burst.id - 8]] = 1'b1;
          end
        end
      end
      r_valid <= 1'b1;
      r_id <= 4'(burst.id);
      r_resp <= resp;
      r_last <= burst.next_beat == burst.beats - 1;
      if (burst.owner != null && burst.next_beat == burst.beats - 1) begin
        burst.owner.reads_open--;
        burst.owner.last_beat_cycle = cycle + 1;
      end
      burst.next_beat++;
      // a held burst waits after its first beat
      if (burst.hold > 0) begin
        burst.due = cycle + burst.hold;
        burst.holding = 1'b1;
        burst.hold = 0;
      end
      if (burst.next_beat == burst.beats) begin
        read_queue.delete(pick);
      end
    end else if (foreign && $urandom_range(5) == 0) begin
      // read data of the store engine or the free stack
      r_valid <= 1'b1;
      r_id <= $urandom_range(1) == 1 ? RID_SPILL : RID_STORE_STT;
      r_data <= {8{$urandom}};
      r_resp <= 2'($urandom_range(3));
      r_last <= 1'b1;
    end else begin
      r_valid <= 1'b0;
    end
  endtask

  task automatic write_driver();
    response_c response;
    if (write_queue.size() != 0 && write_queue[0].due <= cycle + 1) begin
      response = write_queue.pop_front();
      b_valid <= 1'b1;
      b_id <= 4'(response.id);
      b_resp <= 2'(response.resp);
      if (response.owner != null) begin
        response.owner.write_acked = 1'b1;
      end
    end else if (foreign && $urandom_range(5) == 0) begin
      b_valid <= 1'b1;
      b_id <= 4'($urandom_range(2));
      b_resp <= 2'($urandom_range(3));
    end else begin
      b_valid <= 1'b0;
    end
  endtask

  // the engine now holds this sector's link, for the chain that owns it
  function automatic void link_delivered(input int sector);
    if (push_owner.exists(sector)) begin
      push_owner[sector].seen[sector] = 1'b1;
    end
  endfunction

  task automatic lookup_driver();
    lookup_c lookup;
    if (lookup_pipe.size() != 0 && lookup_pipe[0].due == cycle + 1) begin
      lookup = lookup_pipe.pop_front();
      link_result_valid <= 1'b1;
      link_result_slot <= 2'(lookup.slot);
      link_result_hit <= lookup.hit;
      link_result_next <= lookup.hit ? 28'(lookup.next) : 28'($urandom);
      if (lookup.hit) begin
        link_delivered(lookup.sector);
      end else begin
        missed_sector[lookup.slot] = lookup.sector;
      end
    end else begin
      link_result_valid <= 1'b0;
      link_result_slot <= 2'($urandom_range(3));
      link_result_hit <= 1'($urandom_range(1));
      link_result_next <= 28'($urandom);
    end
  endtask

  task automatic ready_driver();
    ar_ready <= $urandom_range(99) >= stall_ar;
    aw_ready <= $urandom_range(99) >= stall_aw;
    push_ready <= $urandom_range(99) >= stall_push;
    fill_ready <= $urandom_range(99) >= stall_fill;
    link_lookup_ready <= $urandom_range(99) >= stall_lookup;
    link_fill_ready <= $urandom_range(99) >= stall_link_fill;
  endtask

  task automatic fast_probe();
    if (fast_due == cycle) begin
      fast_checked++;
      if (!(ar_valid && ar_id == RID_SECTOR && ar_addr == fast_addr)) begin
        fail($sformatf("hit LOAD: no sector read in the cycle after the item (ar_valid %0d addr %h, expected %h)",
                       ar_valid, ar_addr, fast_addr));
      end else begin
        fast_seen++;
      end
      fast_due = -1;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > 3000000 + 400 * mix_commands) begin
      $fatal(1, "watchdog: the run did not finish");
    end
    if (core_reset) begin
      reset_cycles++;
      if (reset_cycles >= 2 && (ar_valid || aw_valid || push_valid || fill_valid || link_lookup_valid
                                || link_fill_valid || word_valid || done_valid || chain_free_done
                                || room || chain_free_ready)) begin
        fail("a handshake output is high during the core reset");
      end
      ar_valid_q <= 1'b0;
      aw_valid_q <= 1'b0;
      push_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      lookup_valid_q <= 1'b0;
      link_fill_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      item_valid <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
      link_result_valid <= 1'b0;
      page_done <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      reset_cycles = 0;
      hold_checks();
      fast_probe();
      take_read_address();
      take_write_address();
      take_lookup();
      take_link_fill();
      take_fill();
      take_push();
      take_done();
      take_chain_done();
      take_word();
      decompress();
      front_end();
      chain_driver();
      read_driver();
      write_driver();
      lookup_driver();
      ready_driver();
    end
  end

  // sequencing

  task automatic command(input int op, input int page);
    command_c entry;
    entry = new();
    entry.op = op;
    entry.page = page;
    pending.push_back(entry);
  endtask

  function automatic bit quiet();
    bit idle;
    idle = pending.size() == 0 && item_pipe.size() == 0 && tag_order.size() == 0
        && chain_queue.size() == 0 && chain_busy == 0 && !chain_free_valid
        && read_queue.size() == 0 && write_queue.size() == 0 && lookup_pipe.size() == 0
        && page_order.size() == 0 && dec_command == null;
    return idle;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d pending, %0d tags, %0d pages, %0d chains, %0d reads",
                       pending.size(), tag_order.size(), page_order.size(), chain_queue.size() + chain_busy,
                       read_queue.size()));
        return;
      end
    end
    repeat (8) @(negedge clk);
    if (dut.slot_busy != '0 || dut.reader_active || dut.held != '0) begin
      fail("engine not idle after its work ended");
    end
    if (chain_done_seen != chain_taken) begin
      fail($sformatf("%0d chain frees taken, %0d done pulses", chain_taken, chain_done_seen));
    end
  endtask

  task automatic set_stalls(input int level);
    stall_ar = level;
    stall_aw = level;
    stall_word = level;
    stall_push = level;
    stall_fill = level;
    stall_lookup = level;
    stall_link_fill = level;
    stall_pgo = level;
  endtask

  task automatic phase_end(input string name);
    if (phase_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, phase_errors);
    end
    phase_errors = 0;
  endtask

  task automatic flush_caches();
    foreach (lc_valid[i]) begin
      lc_valid[i] = 1'b0;
    end
    tec.delete();
  endtask

  // a core reset loses everything in flight, and software then prepares
  // the tables again
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    core_reset = 1'b1;
    repeat (length) @(negedge clk);
    pending.delete();
    item_pipe.delete();
    for (int t = 0; t < 8; t++) begin
      tag_busy[t] = 1'b0;
      tag_done[t] = 1'b0;
    end
    tag_order.delete();
    page_busy.delete();
    page_order.delete();
    read_queue.delete();
    write_queue.delete();
    lookup_pipe.delete();
    chain_queue.delete();
    chains_open.delete();
    push_owner.delete();
    owed_fill.delete();
    chain_busy = 0;
    chain_taken = 0;
    chain_done_seen = 0;
    chain_free_valid = 1'b0;
    issue_gap = 0;
    fast_due = -1;
    dec_words = 0;
    dec_beats = 0;
    dec_last = 1'b0;
    dec_command = null;
    word_index = 0;
    stt_mem.delete();
    link_mem.delete();
    pool.delete();
    in_pool.delete();
    for (int i = 0; i < SECTORS; i++) begin
      pool.push_back(i);
      in_pool[i] = 1'b1;
    end
    flush_caches();
    core_reset = 1'b0;
  endtask

  // a held burst must still be out when its page ends, or its test proves
  // nothing about the report
  task automatic check_held(input command_c command);
    if (command.last_beat_cycle <= command.page_end_cycle) begin
      fail($sformatf("page %0d ended at cycle %0d, after its last beat at %0d: the hold missed",
                     command.page, command.page_end_cycle, command.last_beat_cycle));
    end
  endtask

  function automatic string page_list(input int pages[$]);
    string text;
    text = "";
    foreach (pages[i]) begin
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", pages[i])};
    end
    return text;
  endfunction

  task automatic check_done_order(input string name, input int pages[$]);
    if (done_pages != pages) begin
      fail($sformatf("%s: pages reported in the order %s, expected %s", name, page_list(done_pages),
                     page_list(pages)));
    end
  endtask

  task automatic hold_last_beats(input int page, input int index, input int shortest, input int longest,
                                 input bit error);
    int chain[$];
    walk_into(stt_mem[page], chain);
    hold_sector[chain[index]] = $urandom_range(longest, shortest);
    if (error) begin
      error_sector[chain[index]] = 15;
    end
  endtask

  int seed;
  int mix_commands;
  int figure_start;
  real figure;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("mix=%d", mix_commands)) begin
      mix_commands = 600;
    end
    void'($urandom(seed));
    cfg = '0;
    cfg.stt_base = STT_BASE;
    cfg.link_base = LINK_BASE;
    cfg.sector_base = SECTOR_BASE;
    cfg.spill_base = SPILL_BASE;
    cfg.page_count = PAGES;
    cfg.sector_count = 28'(SECTORS);
    cfg.sector_limit = 4'd8;
    for (int s = 0; s < SECTORS; s++) begin
      pool.push_back(s);
      in_pool[s] = 1'b1;
    end
    fast_due = -1;
    padding = -1;
    set_stalls(0);
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    repeat (4) @(negedge clk);

    // every length of chain, hits and misses, cached and cold links
    set_stalls(20);
    foreign = 1'b1;
    for (int p = 0; p < 32; p++) begin
      store_page(p, p % 8 + 1, p % 3 == 0, 2);
    end
    for (int p = 0; p < 32; p++) begin
      command(int'(OP_LOAD), p);
    end
    for (int p = 40; p < 44; p++) begin
      command(int'(OP_LOAD), p);
    end
    for (int p = 0; p < 32; p += 3) begin
      command(int'(OP_LOAD), p);
    end
    wait_quiet(40000);
    phase_end("load_chains");

    // FREE of hit and missed pages, absent pages, and the LOADs after them
    for (int p = 0; p < 32; p += 2) begin
      command(int'(OP_FREE), p);
    end
    command(int'(OP_FREE), 50);
    for (int p = 0; p < 8; p++) begin
      command(int'(OP_LOAD), p);
    end
    wait_quiet(40000);
    phase_end("free");

    // overwrites give chain frees while LOADs and FREEs run
    for (int p = 1; p < 32; p += 2) begin
      store_page(p, $urandom_range(8, 1), 1'($urandom_range(1)), 2);
      command(int'(OP_LOAD), p);
    end
    for (int p = 1; p < 16; p += 4) begin
      command(int'(OP_FREE), p);
    end
    wait_quiet(40000);
    phase_end("chain_free");

    // AXI4 error responses, one command at a time on cold caches
    set_stalls(10);
    foreign = 1'b0;
    flush_caches();
    for (int p = 0; p < 8; p++) begin
      store_page(p, 4, 0, 0);
    end
    wait_quiet(40000);
    flush_caches();
    error_sector[int'(stt_mem[0].head)] = 3;
    command(int'(OP_LOAD), 0);
    wait_quiet(4000);
    error_sector.delete();
    error_line[stt_line(4)] = 1'b1;
    command(int'(OP_LOAD), 4);
    wait_quiet(4000);
    command(int'(OP_FREE), 4);
    wait_quiet(4000);
    error_line.delete();
    begin
      int chain[$];
      walk_into(stt_mem[1], chain);
      error_line[link_line(chain[1])] = 1'b1;
      command(int'(OP_LOAD), 1);
      wait_quiet(4000);
      flush_caches();
      command(int'(OP_FREE), 1);
      wait_quiet(4000);
      error_line.delete();
    end
    error_write[2] = 1'b1;
    command(int'(OP_FREE), 2);
    wait_quiet(4000);
    error_write.delete();
    command(int'(OP_LOAD), 2);
    wait_quiet(4000);
    phase_end("bus_errors");

    // SLVERR on the last padding beat of a hit LOAD's last sector, the
    // beats after the first held past the page's end
    set_stalls(0);
    padding = 15;
    store_page(48, 4, 0, 1);
    padding = -1;
    wait_quiet(40000);
    hold_last_beats(48, 3, 400, 600, 1'b1);
    done_pages.delete();
    command(int'(OP_LOAD), 48);
    begin
      command_c load;
      load = pending[$];
      wait_quiet(4000);
      check_held(load);
    end
    hold_sector.delete();
    error_sector.delete();
    phase_end("padding_error");

    // the same error with four LOADs behind it, the fourth of which takes
    // the first one's track entry
    padding = 15;
    store_page(49, 3, 0, 1);
    padding = -1;
    for (int p = 50; p < 54; p++) begin
      store_page(p, 1, 0, 1);
    end
    wait_quiet(40000);
    hold_last_beats(49, 2, 300, 600, 1'b1);
    done_pages.delete();
    command(int'(OP_LOAD), 49);
    begin
      command_c load;
      load = pending[$];
      for (int p = 50; p < 54; p++) begin
        command(int'(OP_LOAD), p);
      end
      wait_quiet(4000);
      check_held(load);
    end
    check_done_order("padding_error_reuse", '{49, 50, 51, 52, 53});
    hold_sector.delete();
    error_sector.delete();
    phase_end("padding_error_reuse");

    // zero pages of failed STT reads end behind a head page whose padding
    // is held, so that three ended pages wait for the report at once
    padding = 15;
    store_page(54, 2, 0, 1);
    padding = -1;
    store_page(60, 1, 0, 1);
    store_page(61, 2, 0, 1);
    wait_quiet(40000);
    tec.delete(56);
    tec.delete(57);
    error_line[stt_line(56)] = 1'b1;
    hold_last_beats(54, 1, 400, 600, 1'b0);
    done_pages.delete();
    command(int'(OP_LOAD), 54);
    begin
      command_c load;
      command_c zero[$];
      load = pending[$];
      command(int'(OP_LOAD), 56);
      zero.push_back(pending[$]);
      command(int'(OP_LOAD), 57);
      zero.push_back(pending[$]);
      command(int'(OP_LOAD), 60);
      command(int'(OP_LOAD), 61);
      wait_quiet(4000);
      check_held(load);
      foreach (zero[i]) begin
        if (!zero[i].page_ended || zero[i].page_end_cycle >= load.last_beat_cycle) begin
          fail($sformatf("zero page %0d did not end before the held beats of page 54", zero[i].page));
        end
      end
    end
    check_done_order("zero_page_behind_head", '{54, 56, 57, 60, 61});
    hold_sector.delete();
    error_line.delete();
    phase_end("zero_page_behind_head");

    // damaged entries whose count exceeds what the length needs: the extra
    // sector reads carry no code, and the LOAD waits for their beats
    store_page(62, 4, 0, 1);
    store_page(63, 3, 0, 1);
    stt_mem[62].length = 16'd512;
    tec[62] = stt_mem[62];
    stt_mem[63].length = 16'd64;
    tec[63] = stt_mem[63];
    wait_quiet(40000);
    hold_last_beats(62, 3, 400, 600, 1'b0);
    hold_last_beats(63, 1, 400, 600, 1'b1);
    done_pages.delete();
    command(int'(OP_LOAD), 62);
    begin
      command_c first;
      command_c second;
      first = pending[$];
      command(int'(OP_LOAD), 63);
      second = pending[$];
      wait_quiet(4000);
      check_held(first);
      check_held(second);
    end
    check_done_order("count_over_length", '{62, 63});
    hold_sector.delete();
    error_sector.delete();
    for (int p = 48; p < 64; p++) begin
      if (stt_mem.exists(p) && stt_mem[p].valid) begin
        command(int'(OP_FREE), p);
      end
    end
    wait_quiet(40000);
    phase_end("count_over_length");

    // cache fill ports held off: no LOAD may end before its fills are taken
    set_stalls(0);
    for (int p = 40; p < 46; p++) begin
      store_page(p, p % 2 + 1, 0, 0);
    end
    wait_quiet(40000);
    flush_caches();
    stall_fill = 100;
    stall_link_fill = 100;
    for (int p = 40; p < 46; p++) begin
      command(int'(OP_LOAD), p);
    end
    command(int'(OP_FREE), 41);
    repeat (1500) @(negedge clk);
    stall_fill = 0;
    stall_link_fill = 0;
    wait_quiet(40000);
    phase_end("fill_stall");

    // hit path: first sector read in the cycle after the item
    set_stalls(0);
    for (int p = 8; p < 16; p++) begin
      padding = p == 14 ? 0 : -1;
      store_page(p, p < 12 ? p - 7 : (p == 12 ? 4 : (p == 13 ? 2 : (p == 14 ? 8 : 1))), 0, 1);
    end
    padding = -1;
    wait_quiet(40000);
    check_fast = 1'b1;
    for (int p = 8; p < 12; p++) begin
      command(int'(OP_LOAD), p);
      wait_quiet(4000);
    end
    // with an earlier page still held in the staging buffer
    hold_words = 1'b1;
    command(int'(OP_LOAD), 12);
    repeat (300) @(negedge clk);
    command(int'(OP_LOAD), 13);
    repeat (200) @(negedge clk);
    hold_words = 1'b0;
    wait_quiet(4000);
    check_fast = 1'b0;
    $display("hit path: sector read in the cycle after the item for %0d of %0d hit LOADs", fast_seen, fast_checked);
    if (fast_checked != 6 || fast_seen != 6) begin
      fail("hit path not taken for every hit LOAD on an idle reader");
    end
    // a full staging buffer holds the next sector read back
    hold_words = 1'b1;
    command(int'(OP_LOAD), 14);
    repeat (600) @(negedge clk);
    if (dut.held != 8'd128) begin
      fail($sformatf("staging buffer holds %0d words with eight sectors read", dut.held));
    end
    expect_no_sector = 1'b1;
    command(int'(OP_LOAD), 15);
    repeat (200) @(negedge clk);
    expect_no_sector = 1'b0;
    hold_words = 1'b0;
    wait_quiet(4000);
    phase_end("hit_path");

    // cold six-sector LOADs back to back
    set_stalls(0);
    for (int p = 16; p < 48; p++) begin
      store_page(p, 6, 0, 0);
    end
    wait_quiet(40000);
    flush_caches();
    page_done_cycles.delete();
    link_hits = 0;
    link_misses = 0;
    link_reads = 0;
    expected_reads = 0;
    for (int p = 16; p < 48; p++) begin
      expected_reads += cold_link_reads(p);
      command(int'(OP_LOAD), p);
    end
    wait_quiet(40000);
    figure_start = 4;
    figure = real'(page_done_cycles[31] - page_done_cycles[figure_start]) / real'(31 - figure_start);
    $display("cold six-sector LOADs: %0.1f cycles a page", figure);
    $display("cold walk: %0d link lookups hit, %0d missed, %0d link reads", link_hits, link_misses, link_reads);
    if (link_hits != 0 || link_misses != 32 * 5 || link_reads != expected_reads) begin
      fail("cold LOADs did not walk their chains from memory");
    end
    if (figure > 128.0) begin
      fail($sformatf("cold LOADs take %0.1f cycles a page", figure));
    end
    phase_end("cold_throughput");

    // cold eight-sector LOADs, bound by the read data port
    for (int p = 16; p < 40; p++) begin
      command(int'(OP_FREE), p);
    end
    wait_quiet(40000);
    for (int p = 16; p < 40; p++) begin
      store_page(p, 8, 0, 0);
    end
    wait_quiet(40000);
    flush_caches();
    page_done_cycles.delete();
    for (int p = 16; p < 40; p++) begin
      command(int'(OP_LOAD), p);
    end
    wait_quiet(40000);
    figure = real'(page_done_cycles[23] - page_done_cycles[figure_start]) / real'(23 - figure_start);
    $display("cold eight-sector LOADs: %0.1f cycles a page", figure);
    if (figure > 136.0) begin
      fail($sformatf("cold eight-sector LOADs take %0.1f cycles a page", figure));
    end
    phase_end("cold_full_pages");

    // cold LOADs of chains through neighbouring sectors, most of whose
    // links come from the line of an earlier link read
    for (int p = 16; p < 40; p++) begin
      command(int'(OP_FREE), p);
    end
    wait_quiet(40000);
    neighbours = 1'b1;
    for (int p = 16; p < 40; p++) begin
      store_page(p, 1 + $urandom_range(7), 0, 0);
    end
    neighbours = 1'b0;
    wait_quiet(40000);
    flush_caches();
    link_hits = 0;
    link_misses = 0;
    link_reads = 0;
    expected_reads = 0;
    expected_lookups = 0;
    for (int p = 16; p < 40; p++) begin
      expected_reads += cold_link_reads(p);
      expected_lookups += int'(stt_mem[p].count) - 1;
      command(int'(OP_LOAD), p);
    end
    wait_quiet(40000);
    $display("neighbour chains: %0d link lookups missed, %0d link reads", link_misses, link_reads);
    if (link_hits != 0 || link_misses != expected_lookups || link_reads != expected_reads) begin
      fail($sformatf("neighbour chains: %0d hits, %0d misses, %0d reads, expected 0, %0d and %0d",
                     link_hits, link_misses, link_reads, expected_lookups, expected_reads));
    end
    if (expected_reads * 2 > expected_lookups) begin
      fail("neighbour chains: too few links share a line to test the line");
    end
    phase_end("neighbour_chains");

    // random mix
    set_stalls(30);
    foreign = 1'b1;
    for (int n = 0; n < mix_commands; n++) begin
      int page;
      int choice;
      page = $urandom_range(PAGES - 1);
      choice = $urandom_range(9);
      if (choice < 2 && (!page_busy.exists(page) || page_busy[page] == 0) && pool.size() > 64) begin
        bit queued;
        queued = 1'b0;
        foreach (pending[i]) begin
          if (pending[i].page == page) begin
            queued = 1'b1;
          end
        end
        if (!queued) begin
          store_page(page, $urandom_range(8, 1), 1'($urandom_range(1)), 2);
        end
      end else if (choice < 4) begin
        command(int'(OP_FREE), page);
      end else begin
        command(int'(OP_LOAD), page);
      end
      if (pending.size() > 12) begin
        while (pending.size() > 4) begin
          @(negedge clk);
        end
      end
    end
    wait_quiet(100000);
    if (push_owner.size() != 0) begin
      fail($sformatf("%0d sectors never returned", push_owner.size()));
    end
    phase_end("random_mix");

    // core reset in mid-traffic, then work offered from the first cycle
    set_stalls(20);
    for (int p = 0; p < 24; p++) begin
      command($urandom_range(3) == 0 ? int'(OP_FREE) : int'(OP_LOAD), $urandom_range(PAGES - 1));
    end
    repeat (300) @(negedge clk);
    core_reset_pulse(4);
    for (int p = 0; p < 12; p++) begin
      store_page(p, $urandom_range(8, 1), 1'($urandom_range(1)), 2);
    end
    for (int p = 0; p < 6; p++) begin
      store_page(p, $urandom_range(8, 1), 1'($urandom_range(1)), 2);
    end
    for (int p = 0; p < 12; p++) begin
      command(p % 4 == 3 ? int'(OP_FREE) : int'(OP_LOAD), p);
    end
    wait_quiet(40000);
    if (push_owner.size() != 0) begin
      fail($sformatf("%0d sectors never returned after the reset", push_owner.size()));
    end
    // and once more from idle, where room and the chain-free ready are high
    core_reset_pulse(4);
    store_page(3, 5, 0, 0);
    command(int'(OP_LOAD), 3);
    wait_quiet(4000);
    phase_end("core_reset");

    $display("cps_load_engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cps_load_engine_tb failed");
    end
    $finish;
  end

endmodule
