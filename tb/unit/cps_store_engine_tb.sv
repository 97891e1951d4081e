module cps_store_engine_tb;
  import cps_pkg::*;

  localparam logic [39:0] STT_BASE = 40'h01_0000_0000;
  localparam logic [39:0] LINK_BASE = 40'h02_0000_0000;
  localparam logic [39:0] SECTOR_BASE = 40'h04_0000_0000;
  localparam int PAGES = 64;
  localparam int SECTORS = 4096;
  localparam int LATENCY = 40;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic reset_request = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #5 clk = !clk;

  // the reset follows its request at the next edge, clear of the sampling edge
  always @(posedge clk)
    core_reset <= reset_request;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  cfg_t cfg;
  logic item_valid;
  lookup_t item;
  logic room;
  logic code_valid;
  logic code_ready;
  logic [255:0] code_data;
  logic code_last;
  logic [15:0] code_length;
  logic [TAG_W-1:0] oldest_tag;
  logic [TAG_SLOTS-1:0] free_open;
  logic pop_valid;
  logic pop_ready;
  logic pop_empty;
  logic [PTR_W-1:0] pop_ptr;
  logic push_valid;
  logic push_ready;
  logic [PTR_W-1:0] push_ptr;
  logic link_write_valid;
  logic link_write_ready;
  logic [PTR_W-1:0] link_write_sector;
  logic [PTR_W-1:0] link_write_next;
  logic fill_valid;
  logic fill_ready;
  logic [PAGE_W-1:0] fill_page;
  stt_entry_t fill_entry;
  logic fill_drop;
  logic chain_free_valid;
  logic chain_free_ready;
  logic [PTR_W-1:0] chain_free_head;
  logic [3:0] chain_free_count;
  logic chain_free_done;
  logic chain_free_error = 1'b0;
  logic [4:0] store_lost;
  logic done_valid;
  done_t done;

  logic st_ar_valid;
  logic st_ar_ready;
  logic [ADDR_W-1:0] st_ar_addr;
  logic [3:0] st_ar_id;
  logic [7:0] st_ar_len;
  logic st_ar_table;
  logic st_aw_valid;
  logic st_aw_ready;
  logic [ADDR_W-1:0] st_aw_addr;
  logic [3:0] st_aw_id;
  logic [7:0] st_aw_len;
  logic st_aw_table;
  logic [255:0] st_aw_data;
  logic [31:0] st_aw_strb;
  logic ws_valid;
  logic ws_ready;
  logic [255:0] ws_data;
  logic ws_last;
  logic r_valid;
  logic [3:0] r_id;
  logic [255:0] r_data;
  logic [1:0] r_resp;
  logic r_last;
  logic b_valid;
  logic [3:0] b_id;
  logic [1:0] b_resp;
  logic slverr_event;
  logic decerr_event;

  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [3:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  logic ld_ar_ready;
  logic fs_ar_ready;
  logic ld_aw_ready;
  logic fs_aw_ready;

  cps_store_engine dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .cfg               (cfg),
    .item_valid        (item_valid),
    .item              (item),
    .room              (room),
    .code_valid        (code_valid),
    .code_ready        (code_ready),
    .code_data         (code_data),
    .code_last         (code_last),
    .code_length       (code_length),
    .oldest_tag        (oldest_tag),
    .free_open         (free_open),
    .pop_valid         (pop_valid),
    .pop_ready         (pop_ready),
    .pop_empty         (pop_empty),
    .pop_ptr           (pop_ptr),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_ptr          (push_ptr),
    .link_write_valid  (link_write_valid),
    .link_write_ready  (link_write_ready),
    .link_write_sector (link_write_sector),
    .link_write_next   (link_write_next),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_page         (fill_page),
    .fill_entry        (fill_entry),
    .fill_drop         (fill_drop),
    .chain_free_valid  (chain_free_valid),
    .chain_free_ready  (chain_free_ready),
    .chain_free_head   (chain_free_head),
    .chain_free_count  (chain_free_count),
    .chain_free_done   (chain_free_done),
    .chain_free_error  (chain_free_error),
    .store_lost        (store_lost),
    .ar_valid          (st_ar_valid),
    .ar_ready          (st_ar_ready),
    .ar_addr           (st_ar_addr),
    .ar_id             (st_ar_id),
    .ar_len            (st_ar_len),
    .ar_table          (st_ar_table),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_resp            (r_resp),
    .r_last            (r_last),
    .aw_valid          (st_aw_valid),
    .aw_ready          (st_aw_ready),
    .aw_addr           (st_aw_addr),
    .aw_id             (st_aw_id),
    .aw_len            (st_aw_len),
    .aw_table          (st_aw_table),
    .aw_data           (st_aw_data),
    .aw_strb           (st_aw_strb),
    .ws_valid          (ws_valid),
    .ws_ready          (ws_ready),
    .ws_data           (ws_data),
    .ws_last           (ws_last),
    .b_valid           (b_valid),
    .b_id              (b_id),
    .b_resp            (b_resp),
    .done_valid        (done_valid),
    .done              (done)
  );

  cps_axi_master u_master (
    .clk           (clk),
    .core_reset    (core_reset),
    .ld_ar_valid   (1'b0),
    .ld_ar_ready   (ld_ar_ready),
    .ld_ar_addr    ('0),
    .ld_ar_id      ('0),
    .ld_ar_len     ('0),
    .ld_ar_table   (1'b0),
    .st_ar_valid   (st_ar_valid),
    .st_ar_ready   (st_ar_ready),
    .st_ar_addr    (st_ar_addr),
    .st_ar_id      (st_ar_id),
    .st_ar_len     (st_ar_len),
    .st_ar_table   (st_ar_table),
    .fs_ar_valid   (1'b0),
    .fs_ar_ready   (fs_ar_ready),
    .fs_ar_addr    ('0),
    .fs_ar_id      ('0),
    .fs_ar_len     ('0),
    .fs_ar_table   (1'b0),
    .st_aw_valid   (st_aw_valid),
    .st_aw_ready   (st_aw_ready),
    .st_aw_addr    (st_aw_addr),
    .st_aw_id      (st_aw_id),
    .st_aw_len     (st_aw_len),
    .st_aw_table   (st_aw_table),
    .st_aw_data    (st_aw_data),
    .st_aw_strb    (st_aw_strb),
    .ld_aw_valid   (1'b0),
    .ld_aw_ready   (ld_aw_ready),
    .ld_aw_addr    ('0),
    .ld_aw_id      ('0),
    .ld_aw_len     ('0),
    .ld_aw_table   (1'b0),
    .ld_aw_data    ('0),
    .ld_aw_strb    ('0),
    .fs_aw_valid   (1'b0),
    .fs_aw_ready   (fs_aw_ready),
    .fs_aw_addr    ('0),
    .fs_aw_id      ('0),
    .fs_aw_len     ('0),
    .fs_aw_table   (1'b0),
    .fs_aw_data    ('0),
    .fs_aw_strb    ('0),
    .ws_valid      (ws_valid),
    .ws_ready      (ws_ready),
    .ws_data       (ws_data),
    .ws_last       (ws_last),
    .r_valid       (r_valid),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .slverr_event  (slverr_event),
    .decerr_event  (decerr_event),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  // page contents, a function of the command and word index
  function automatic logic [255:0] word_of(input int index, input int w);
    logic [255:0] value;
    logic [31:0] x;
    x = 32'(index) * 32'h9E37_79B1 + 32'(w) * 32'h85EB_CA77 + 32'h0123_4567;
    for (int k = 0; k < 8; k++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      value[32*k +: 32] = x;
    end
    return value;
  endfunction

  function automatic int sectors_of(input int words);
    return (words + 15) / 16;
  endfunction

  // DRAM
  logic [255:0] memory [logic [34:0]];

  function automatic logic [255:0] line_of(input logic [34:0] line);
    if (memory.exists(line))
      return memory[line];
    return '0;
  endfunction

  function automatic stt_entry_t stt_of(input int page);
    logic [39:0] address;
    logic [255:0] value;
    address = STT_BASE + 40'(page) * 8;
    value = line_of(address[39:5]);
    return value[64*(page % 4) +: 64];
  endfunction

  function automatic int link_of(input int sector);
    logic [39:0] address;
    logic [255:0] value;
    address = LINK_BASE + 40'(sector) * 4;
    value = line_of(address[39:5]);
    return int'(value[32*(sector % 8) +: 28]);
  endfunction

  // commands, in command order
  localparam int KIND_STORE = 0;
  localparam int KIND_OTHER = 1;

  typedef struct {
    int kind;
    int page;
    int words;
    logic [3:0] item_status;
    int hit_policy;
    logic hit;
    stt_entry_t old_entry;
    int allowed;
    logic release_done;
    logic frees;
    logic issued;
    logic done;
    int done_cycle;
    logic responded;
    logic [3:0] status;
  } command_t;

  command_t commands [$];
  int pack_list [$];
  int issue_next = 0;
  int respond_next = 0;
  int last_issue = -10;
  stt_entry_t reference [int];
  int owner [int];
  int stt_b_cycle [int];
  int expected_reads [$];
  int done_log [$];
  int status_count [16];

  function automatic int allow(input logic [3:0] status);
    return 1 << status;
  endfunction

  task automatic add_store(input int page, input int words, input logic [3:0] item_status, input int hit_policy, input int allowed);
    command_t command;
    command.kind = KIND_STORE;
    command.page = page;
    command.words = words;
    command.item_status = item_status;
    command.hit_policy = hit_policy;
    command.hit = 1'b0;
    command.old_entry = '0;
    command.allowed = allowed;
    command.release_done = 1'b0;
    command.frees = 1'b0;
    command.issued = 1'b0;
    command.done = 1'b0;
    command.done_cycle = 0;
    command.responded = 1'b0;
    command.status = 4'd15;
    pack_list.push_back(commands.size());
    commands.push_back(command);
  endtask

  task automatic add_other(input logic release_now, input logic frees = 1'b1);
    command_t command;
    command.kind = KIND_OTHER;
    command.page = -1;
    command.words = 0;
    command.item_status = ST_OK;
    command.hit_policy = 0;
    command.hit = 1'b0;
    command.old_entry = '0;
    command.allowed = 0;
    command.release_done = release_now;
    command.frees = frees;
    command.issued = 1'b0;
    command.done = 1'b0;
    command.done_cycle = 0;
    command.responded = 1'b0;
    command.status = 4'd15;
    commands.push_back(command);
  endtask

  function automatic logic [3:0] expected_status(input int index);
    command_t command;
    command = commands[index];
    if (command.item_status != ST_OK)
      return command.item_status;
    if (sectors_of(command.words) > int'(cfg.sector_limit))
      return ST_TOO_LARGE;
    return ST_OK;
  endfunction

  // command issue, lookup pipeline and in-order responses
  typedef struct {
    int due;
    lookup_t value;
  } pending_item_t;

  pending_item_t item_pipe [$];
  int hit_rate = 50;

  function automatic logic page_busy(input int page);
    for (int k = respond_next; k < issue_next; k++) begin
      if (commands[k].kind == KIND_STORE && commands[k].page == page && !commands[k].responded)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      item_valid <= 1'b0;
      free_open <= '0;
    end else begin
      item_valid <= 1'b0;
      if (item_pipe.size() != 0 && item_pipe[0].due <= cycle) begin
        item_valid <= 1'b1;
        item <= item_pipe[0].value;
        void'(item_pipe.pop_front());
      end
      if (issue_next < commands.size() && issue_next - respond_next < TAG_SLOTS && cycle - last_issue >= 2) begin
        command_t command;
        logic go;
        command = commands[issue_next];
        go = 1'b1;
        if (command.kind == KIND_STORE)
          go = room && !page_busy(command.page);
        if (go) begin
          pending_item_t entry;
          entry.due = cycle + 3;
          entry.value.tag = TAG_W'(issue_next % TAG_SLOTS);
          entry.value.page = 32'(command.page);
          entry.value.status = command.item_status;
          entry.value.hit = 1'b0;
          entry.value.entry = '0;
          if (command.kind == KIND_STORE) begin
            entry.value.opcode = OP_STORE;
            if (command.item_status == ST_OK) begin
              stt_entry_t known;
              known = reference.exists(command.page) ? reference[command.page] : '0;
              command.old_entry = known;
              if ((command.hit_policy == 1) || (command.hit_policy == 2 && $urandom_range(99) < hit_rate)) begin
                command.hit = 1'b1;
                entry.value.hit = 1'b1;
                entry.value.entry = known;
              end else begin
                expected_reads.push_back(command.page);
              end
            end
          end else begin
            entry.value.opcode = OP_LOAD;
            entry.value.page = 32'($urandom_range(PAGES - 1));
          end
          command.issued = 1'b1;
          commands[issue_next] = command;
          item_pipe.push_back(entry);
          issue_next <= issue_next + 1;
          last_issue <= cycle;
        end
      end
      // the oldest command leaves a few cycles after it is done
      for (int k = respond_next; k < issue_next; k++) begin
        if (commands[k].kind == KIND_OTHER && commands[k].release_done && !commands[k].done && k == respond_next) begin
          commands[k].done = 1'b1;
          commands[k].done_cycle = cycle;
        end
      end
      if (respond_next < issue_next && commands[respond_next].done && cycle >= commands[respond_next].done_cycle + 2) begin
        commands[respond_next].responded = 1'b1;
        respond_next <= respond_next + 1;
        oldest_tag <= TAG_W'((respond_next + 1) % TAG_SLOTS);
      end else begin
        oldest_tag <= TAG_W'(respond_next % TAG_SLOTS);
      end
      // other commands stand for FREEs unless marked, as the response table
      // reports a FREE in flight
      for (int t = 0; t < TAG_SLOTS; t++) begin
        logic open;
        open = 1'b0;
        for (int k = respond_next; k < issue_next; k++) begin
          if (k % TAG_SLOTS == t && commands[k].kind == KIND_OTHER && commands[k].frees && !commands[k].done)
            open = 1'b1;
        end
        free_open[t] <= open;
      end
    end
  end

  // code packer
  int pack_index = 0;
  int pack_word = 0;
  int pack_rate = 100;
  logic pack_paced = 1'b0;
  int pace_start = 0;
  int pace_page = 0;
  int code_stall = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      code_valid <= 1'b0;
    end else begin
      int index;
      int word;
      index = pack_index;
      word = pack_word;
      if (code_valid && !code_ready)
        code_stall <= code_stall + 1;
      if (code_valid && code_ready) begin
        word++;
        if (word == commands[pack_list[index]].words) begin
          index++;
          word = 0;
        end
      end
      pack_index <= index;
      pack_word <= word;
      if (!code_valid || code_ready) begin
        logic offer;
        offer = index < pack_list.size() && $urandom_range(99) < pack_rate;
        if (offer && pack_paced)
          offer = cycle >= pace_start + 128 * (index - pace_page) + (word * 128) / commands[pack_list[index]].words;
        code_valid <= offer;
        if (offer) begin
          code_data <= word_of(pack_list[index], word);
          code_last <= word == commands[pack_list[index]].words - 1;
          code_length <= 16'(commands[pack_list[index]].words * 32);
        end
      end
    end
  end

  // free-sector stack
  int free_list [$];
  int pop_rate = 100;
  int push_rate = 100;
  int walk_pushes [$];
  int pop_count = 0;
  int pending_writes [$];
  logic [39:0] pending_address [int];
  logic [31:0] pending_strobe [int];
  int grant_serial = 0;
  int pin_serial = 0;

  function automatic logic sector_quiet(input int sector);
    logic [39:0] data_address;
    logic [39:0] link_address;
    data_address = SECTOR_BASE + 40'(sector) * 512;
    link_address = LINK_BASE + 40'(sector) * 4;
    foreach (pending_writes[k]) begin
      int serial;
      serial = pending_writes[k];
      if (pending_address[serial] == data_address)
        return 1'b0;
      if (pending_address[serial][39:5] == link_address[39:5] && pending_strobe[serial][4*(sector % 8)])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      pop_valid <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      if (pop_valid && pop_ready) begin
        if (pop_empty || free_list.size() == 0) begin
          fail("pop taken while empty");
        end else begin
          int sector;
          sector = free_list.pop_front();
          pop_count++;
          if (sector != int'(pop_ptr))
            fail("pop pointer mismatch");
        end
      end
      if (push_valid && push_ready) begin
        foreach (free_list[k]) begin
          if (free_list[k] == int'(push_ptr))
            fail($sformatf("sector %0d pushed twice", push_ptr));
        end
        if (!sector_quiet(int'(push_ptr)))
          fail($sformatf("sector %0d pushed before its writes were acknowledged", push_ptr));
        free_list.push_back(int'(push_ptr));
      end
      if (walk_pushes.size() != 0)
        free_list.push_back(walk_pushes.pop_front());
      if (!pop_valid || (pop_valid && pop_ready) || pop_empty)
        pop_valid <= $urandom_range(99) < pop_rate;
      pop_empty <= free_list.size() == 0;
      pop_ptr <= (free_list.size() != 0) ? PTR_W'(free_list[0]) : '0;
      push_ready <= $urandom_range(99) < push_rate;
    end
  end

  // link cache, translation cache fills and chain frees
  int link_cache [int];
  int fill_rate = 100;
  int link_rate = 100;
  int chain_rate = 100;
  typedef struct {
    int page;
    stt_entry_t entry;
    int at;
  } fill_t;
  fill_t fills [$];
  int drops [$];
  int damaged_counts [3] = '{0, 12, 15};
  typedef struct {
    int head;
    int count;
    int at;
    int done_at;
  } chain_t;
  chain_t chains [$];
  int chain_busy = 0;
  int chain_due = 0;
  chain_t chain_now;

  always @(posedge clk) begin
    if (core_reset) begin
      link_write_ready <= 1'b0;
      fill_ready <= 1'b0;
      chain_free_ready <= 1'b0;
      chain_free_done <= 1'b0;
    end else begin
      chain_free_done <= 1'b0;
      if (link_write_valid && link_write_ready)
        link_cache[int'(link_write_sector)] = int'(link_write_next);
      if (fill_valid && fill_ready && fill_drop)
        drops.push_back(int'(fill_page));
      if (fill_valid && fill_ready && !fill_drop) begin
        fill_t fill;
        fill.page = int'(fill_page);
        fill.entry = fill_entry;
        fill.at = cycle;
        fills.push_back(fill);
      end
      if (chain_free_valid && chain_free_ready) begin
        if (chain_busy != 0)
          fail("second chain free while one runs");
        chain_now.head = int'(chain_free_head);
        chain_now.count = int'(chain_free_count);
        chain_now.at = cycle;
        chain_busy = 1;
        chain_due = cycle + $urandom_range(40, 10);
      end
      if (chain_busy != 0 && cycle >= chain_due) begin
        int sector;
        sector = chain_now.head;
        for (int k = 0; k < chain_now.count; k++) begin
          walk_pushes.push_back(sector);
          if (k < chain_now.count - 1)
            sector = link_of(sector);
        end
        chain_now.done_at = cycle;
        chains.push_back(chain_now);
        chain_free_done <= 1'b1;
        chain_busy = 0;
      end
      link_write_ready <= $urandom_range(99) < link_rate;
      fill_ready <= $urandom_range(99) < fill_rate;
      chain_free_ready <= chain_busy == 0 && $urandom_range(99) < chain_rate;
    end
  end

  // writes seen at the engine's port until their B at the pins
  always @(posedge clk) begin
    if (!core_reset && st_aw_valid && st_aw_ready) begin
      // the entry goes out only after its whole chain is acknowledged
      if (st_aw_id == WID_STORE_STT) begin
        stt_entry_t entry;
        int sector;
        entry = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (st_aw_strb[8*lane])
            entry = st_aw_data[64*lane +: 64];
        end
        sector = int'(entry.head);
        for (int s = 0; s < int'(entry.count); s++) begin
          if (!sector_quiet(sector))
            fail($sformatf("STT write while sector %0d of its chain has a write outstanding", sector));
          if (s < int'(entry.count) - 1)
            sector = link_of(sector);
        end
      end
      pending_writes.push_back(grant_serial);
      pending_address[grant_serial] = st_aw_addr;
      pending_strobe[grant_serial] = st_aw_strb;
      grant_serial++;
    end
  end

  // memory with a fixed latency
  int ready_rate = 100;
  int bad_burst = -1;
  logic stt_read_error = 1'b0;
  logic stt_write_error = 1'b0;
  int burst_count = 0;
  int aw_count = 0;
  int w_beats = 0;
  int w_write = 0;
  int w_busy_cycles = 0;
  typedef struct {
    logic [39:0] addr;
    logic [3:0] id;
    logic [7:0] len;
    int serial;
    logic [1:0] resp;
  } write_t;
  write_t writes [$];
  typedef struct {
    int due;
    logic [3:0] id;
    logic [1:0] resp;
    int serial;
    logic [39:0] addr;
    logic [31:0] strb;
  } response_t;
  response_t responses [$];
  typedef struct {
    int due;
    logic [3:0] id;
    logic [39:0] addr;
    logic [1:0] resp;
  } read_t;
  read_t reads [$];
  typedef struct {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } beat_t;
  beat_t beats [$];

  always @(posedge clk) begin
    if (core_reset) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        write_t write;
        write.addr = m_axi_awaddr;
        write.id = m_axi_awid;
        write.len = m_axi_awlen;
        write.serial = pin_serial;
        write.resp = 2'b00;
        pin_serial++;
        if (m_axi_awsize != 3'b101 || m_axi_awburst != 2'b01)
          fail("write size or burst type");
        if (m_axi_awid == WID_STORE && m_axi_awlen == 8'd15) begin
          if (m_axi_awaddr < SECTOR_BASE || m_axi_awaddr >= SECTOR_BASE + 40'(SECTORS) * 512 || m_axi_awaddr[8:0] != 9'd0)
            fail($sformatf("sector write outside the sector area: %h", m_axi_awaddr));
          if (burst_count == bad_burst)
            write.resp = 2'b10;
          burst_count++;
        end else if (m_axi_awid == WID_STORE && m_axi_awlen == 8'd0) begin
          if (m_axi_awaddr < LINK_BASE || m_axi_awaddr >= LINK_BASE + 40'(SECTORS) * 4)
            fail($sformatf("link write outside the link table: %h", m_axi_awaddr));
        end else if (m_axi_awid == WID_STORE_STT && m_axi_awlen == 8'd0) begin
          if (m_axi_awaddr < STT_BASE || m_axi_awaddr >= STT_BASE + 40'(PAGES) * 8)
            fail($sformatf("STT write outside the STT: %h", m_axi_awaddr));
          if (stt_write_error) begin
            write.resp = 2'b11;
            stt_write_error = 1'b0;
          end
        end else begin
          fail($sformatf("unexpected write id %0d len %0d", m_axi_awid, m_axi_awlen));
        end
        if (m_axi_awaddr[4:0] != 5'd0)
          fail("unaligned write address");
        writes.push_back(write);
        aw_count++;
      end
      if (m_axi_wvalid)
        w_busy_cycles++;
      if (m_axi_wvalid && m_axi_wready) begin
        beat_t beat;
        beat.data = m_axi_wdata;
        beat.strb = m_axi_wstrb;
        beat.last = m_axi_wlast;
        beats.push_back(beat);
      end
      // beats may arrive ahead of their address
      while (beats.size() != 0 && w_write < writes.size()) begin
        write_t write;
        beat_t beat;
        logic [255:0] value;
        beat = beats.pop_front();
        write = writes[w_write];
        value = line_of(write.addr[39:5] + 35'(w_beats));
        // a write answered with an error changes nothing
        for (int b = 0; b < 32; b++) begin
          if (beat.strb[b] && write.resp == 2'b00)
            value[8*b +: 8] = beat.data[8*b +: 8];
        end
        memory[write.addr[39:5] + 35'(w_beats)] = value;
        if (write.len == 8'd0) begin
          if (write.id == WID_STORE && $countones(beat.strb) != 4)
            fail("link write strobe count");
          if (write.id == WID_STORE_STT && $countones(beat.strb) != 8)
            fail("STT write strobe count");
        end
        if (beat.last != (w_beats == int'(write.len)))
          fail("wlast misplaced");
        if (beat.last) begin
          response_t response;
          response.due = cycle + LATENCY;
          response.id = write.id;
          response.resp = write.resp;
          response.serial = write.serial;
          response.addr = write.addr;
          response.strb = beat.strb;
          responses.push_back(response);
          w_write++;
          w_beats = 0;
        end else begin
          w_beats++;
        end
      end
      if (m_axi_arvalid && m_axi_arready) begin
        read_t read;
        read.due = cycle + LATENCY;
        read.id = m_axi_arid;
        read.addr = m_axi_araddr;
        read.resp = 2'b00;
        if (m_axi_arid != RID_STORE_STT || m_axi_arlen != 8'd0)
          fail("unexpected read");
        if (expected_reads.size() == 0) begin
          fail("STT read that no missed item asked for");
        end else begin
          logic [39:0] expected;
          expected = STT_BASE + 40'(expected_reads[0]) * 8;
          if (m_axi_araddr != {expected[39:5], 5'd0})
            fail($sformatf("STT read of %h, expected page %0d", m_axi_araddr, expected_reads[0]));
          void'(expected_reads.pop_front());
        end
        if (stt_read_error) begin
          read.resp = 2'b10;
          stt_read_error = 1'b0;
        end
        reads.push_back(read);
      end
      m_axi_bvalid <= 1'b0;
      if (responses.size() != 0 && responses[0].due <= cycle) begin
        response_t response;
        response = responses.pop_front();
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= response.id;
        m_axi_bresp <= response.resp;
        foreach (pending_writes[k]) begin
          if (pending_writes[k] == response.serial) begin
            pending_writes.delete(k);
            break;
          end
        end
        if (response.id == WID_STORE_STT) begin
          int page;
          page = int'((response.addr - STT_BASE) / 8);
          for (int lane = 0; lane < 4; lane++) begin
            if (response.strb[8*lane])
              stt_b_cycle[page + lane] = cycle;
          end
        end
      end
      m_axi_rvalid <= 1'b0;
      if (reads.size() != 0 && reads[0].due <= cycle) begin
        read_t read;
        read = reads.pop_front();
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= read.id;
        m_axi_rdata <= line_of(read.addr[39:5]);
        m_axi_rresp <= read.resp;
        m_axi_rlast <= 1'b1;
      end
      m_axi_awready <= $urandom_range(99) < ready_rate;
      m_axi_wready <= $urandom_range(99) < ready_rate;
      m_axi_arready <= $urandom_range(99) < ready_rate;
    end
  end

  // completion checks
  int chain_checked = 0;

  always @(posedge clk) begin
    if (!core_reset && done_valid) begin
      int index;
      command_t command;
      logic [3:0] expected;
      index = -1;
      for (int k = respond_next; k < issue_next; k++) begin
        if (TAG_W'(k % TAG_SLOTS) == done.tag && !commands[k].done)
          index = k;
      end
      if (index < 0 || commands[index].kind != KIND_STORE) begin
        fail($sformatf("done for tag %0d that has no store in flight", done.tag));
      end else begin
        int needed;
        int length;
        command = commands[index];
        needed = sectors_of(command.words);
        length = command.words * 32;
        expected = expected_status(index);
        status_count[done.status]++;
        if (((command.allowed >> done.status) & 1) == 0 && done.status != expected)
          fail($sformatf("command %0d page %0d: status %0d, expected %0d", index, command.page, done.status, expected));
        if (done.status == ST_RANGE || done.status == ST_INVALID) begin
          if (done.count != 4'd0 || done.length != 16'd0)
            fail("refused item reports a count or length");
        end else begin
          if (int'(done.count) != needed || int'(done.length) != length)
            fail($sformatf("command %0d: count %0d length %0d, expected %0d %0d", index, done.count, done.length, needed, length));
        end
        if (done.status == ST_OK) begin
          stt_entry_t entry;
          int sector;
          int fill_index;
          entry = stt_of(command.page);
          if (!entry.valid || entry.reserved != 15'd0 || int'(entry.length) != length || int'(entry.count) != needed)
            fail($sformatf("command %0d: STT entry %h", index, entry));
          // the chain holds the page's words, zero-padded
          sector = int'(entry.head);
          for (int s = 0; s < needed; s++) begin
            if (owner.exists(sector) && owner[sector] != command.page)
              fail($sformatf("sector %0d already belongs to page %0d", sector, owner[sector]));
            for (int b = 0; b < 16; b++) begin
              logic [39:0] address;
              logic [255:0] expected_word;
              address = SECTOR_BASE + 40'(sector) * 512 + 40'(b) * 32;
              expected_word = (16 * s + b < command.words) ? word_of(index, 16 * s + b) : '0;
              if (line_of(address[39:5]) !== expected_word)
                fail($sformatf("command %0d: sector %0d beat %0d differs", index, sector, b));
            end
            if (s < needed - 1) begin
              int next;
              next = link_of(sector);
              if (!link_cache.exists(sector) || link_cache[sector] != next)
                fail($sformatf("link cache write for sector %0d", sector));
              sector = next;
            end
          end
          // the old chain leaves the live set, the new one enters it
          if (command.old_entry.valid) begin
            sector = int'(command.old_entry.head);
            for (int s = 0; s < int'(command.old_entry.count); s++) begin
              owner.delete(sector);
              if (s < int'(command.old_entry.count) - 1)
                sector = link_of(sector);
            end
          end
          sector = int'(entry.head);
          for (int s = 0; s < needed; s++) begin
            owner[sector] = command.page;
            if (s < needed - 1)
              sector = link_of(sector);
          end
          fill_index = -1;
          foreach (fills[k]) begin
            if (fills[k].page == command.page)
              fill_index = k;
          end
          if (fill_index < 0) begin
            fail($sformatf("command %0d: no cache fill", index));
          end else begin
            if (fills[fill_index].entry != entry)
              fail("cache fill entry differs from the STT");
            if (!stt_b_cycle.exists(command.page) || stt_b_cycle[command.page] >= fills[fill_index].at)
              fail("cache fill before the STT write was acknowledged");
            if (command.old_entry.valid) begin
              if (chains.size() == 0) begin
                fail($sformatf("command %0d: old chain not freed before done", index));
              end else begin
                if (chains[0].head != int'(command.old_entry.head) || chains[0].count != int'(command.old_entry.count))
                  fail("chain free of the wrong chain");
                if (chains[0].at <= fills[fill_index].at)
                  fail("chain free before the cache fill");
                void'(chains.pop_front());
                chain_checked++;
              end
            end
            fills.delete(fill_index);
          end
          reference[command.page] = entry;
        end else begin
          if (stt_of(command.page) != (reference.exists(command.page) ? reference[command.page] : '0))
            fail($sformatf("command %0d: refused store changed the STT", index));
          foreach (fills[k]) begin
            if (fills[k].page == command.page)
              fail("refused store filled the cache");
          end
        end
        if (command.old_entry.valid == 1'b0 || done.status != ST_OK) begin
          if (chains.size() != 0)
            fail($sformatf("command %0d: unexpected chain free", index));
        end
        commands[index].done = 1'b1;
        commands[index].done_cycle = cycle;
        commands[index].status = done.status;
        done_log.push_back(cycle);
      end
    end
  end

  // phase control
  task automatic reset_free(input int first, input int count);
    free_list.delete();
    for (int s = 0; s < count; s++)
      free_list.push_back(first + s);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (respond_next == commands.size() && chain_busy == 0 && walk_pushes.size() == 0 && pending_writes.size() == 0 && beats.size() == 0 && !dut.push_valid && pack_index == pack_list.size())
        break;
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("did not finish: issued %0d responded %0d of %0d, packed %0d of %0d", issue_next, respond_next, commands.size(), pack_index, pack_list.size()));
      $display("  front busy %b stopped %b taken %0d words %0d ended %b, back phase %0d, records %0d, pointers %0d, free %0d",
               dut.front_busy, dut.front_stopped, dut.front_taken, dut.front_words, dut.front_ended, dut.phase, dut.rec_count, dut.pointer_count, free_list.size());
    end
    repeat (5) @(posedge clk);
  endtask

  // every sector is free or in a live chain, exactly once
  task automatic check_sectors(input int universe);
    int seen [int];
    foreach (free_list[k]) begin
      if (seen.exists(free_list[k]))
        fail($sformatf("sector %0d free twice", free_list[k]));
      seen[free_list[k]] = 1;
    end
    foreach (reference[page]) begin
      if (reference[page].valid) begin
        int sector;
        sector = int'(reference[page].head);
        for (int s = 0; s < int'(reference[page].count); s++) begin
          if (seen.exists(sector))
            fail($sformatf("sector %0d of page %0d also free or shared", sector, page));
          seen[sector] = 1;
          if (s < int'(reference[page].count) - 1)
            sector = link_of(sector);
        end
      end
      if (stt_of(page) != reference[page])
        fail($sformatf("STT entry of page %0d differs at the end", page));
    end
    if (seen.num() != universe)
      fail($sformatf("%0d of %0d sectors accounted for", seen.num(), universe));
    if (expected_reads.size() != 0)
      fail("an expected STT read did not happen");
    if (fills.size() != 0 || chains.size() != 0)
      fail("cache fills or chain frees left unmatched");
  endtask

  // a core reset drops everything in flight, so the models start again
  task automatic restart_models();
    commands.delete();
    pack_list.delete();
    item_pipe.delete();
    expected_reads.delete();
    reference.delete();
    owner.delete();
    stt_b_cycle.delete();
    walk_pushes.delete();
    pending_writes.delete();
    pending_address.delete();
    pending_strobe.delete();
    link_cache.delete();
    fills.delete();
    chains.delete();
    writes.delete();
    responses.delete();
    reads.delete();
    beats.delete();
    memory.delete();
    issue_next = 0;
    respond_next = 0;
    last_issue = -10;
    pack_index = 0;
    pack_word = 0;
    grant_serial = 0;
    pin_serial = 0;
    chain_busy = 0;
    w_write = 0;
    w_beats = 0;
  endtask

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset && reset_seen) begin
      if (st_ar_valid || st_aw_valid || ws_valid || push_valid || fill_valid || chain_free_valid || link_write_valid || done_valid || pop_ready || room)
        fail("engine handshake output high in reset");
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_rready || m_axi_bready)
        fail("master handshake output high in reset");
    end
    reset_seen <= core_reset;
  end

  function automatic real mean_interval(input int first, input int last);
    return real'(done_log[last] - done_log[first]) / real'(last - first);
  endfunction

  int lost_total = 0;

  always @(posedge clk) begin
    if (!core_reset)
      lost_total += int'(store_lost);
  end

  initial begin
    int universe;
    cfg = '0;
    cfg.stt_base = STT_BASE;
    cfg.link_base = LINK_BASE;
    cfg.sector_base = SECTOR_BASE;
    cfg.page_count = 32'(PAGES);
    cfg.sector_count = 28'(SECTORS);
    cfg.sector_limit = 4'd8;
    universe = 800;
    reset_free(0, universe);
    repeat (5) @(posedge clk);
    reset_request = 1'b0;
    repeat (5) @(posedge clk);

    // new pages of every size class, refused items, other opcodes between
    add_store(0, 8, ST_OK, 0, 0);
    add_store(1, 16, ST_OK, 0, 0);
    add_other(1'b1);
    add_store(2, 17, ST_OK, 0, 0);
    add_store(3, 100, ST_RANGE, 0, 0);
    add_store(4, 128, ST_OK, 0, 0);
    add_store(5, 136, ST_OK, 0, 0);
    add_store(6, 33, ST_INVALID, 0, 0);
    add_store(7, 48, ST_OK, 0, 0);
    add_other(1'b1);
    add_store(8, 9, ST_OK, 0, 0);
    add_store(9, 121, ST_OK, 0, 0);
    add_store(10, 64, ST_OK, 0, 0);
    add_store(11, 65, ST_OK, 0, 0);
    wait_quiet(20000);
    check_sectors(universe);
    $display("basic: %0d commands", commands.size());

    // overwrites, found in the cache and read from the STT
    add_store(0, 40, ST_OK, 1, 0);
    add_store(1, 90, ST_OK, 0, 0);
    add_store(2, 8, ST_OK, 1, 0);
    add_store(4, 20, ST_OK, 0, 0);
    add_store(5, 30, ST_OK, 1, 0);
    add_store(7, 136, ST_OK, 0, 0);
    add_store(8, 77, ST_OK, 0, 0);
    add_store(8, 12, ST_OK, 1, 0);
    add_store(8, 112, ST_OK, 0, 0);
    wait_quiet(20000);
    check_sectors(universe);
    $display("overwrite: %0d chain frees checked", chain_checked);

    // a lower sector limit
    cfg.sector_limit = 4'd3;
    add_store(12, 48, ST_OK, 0, 0);
    add_store(13, 49, ST_OK, 0, 0);
    add_store(12, 60, ST_OK, 1, 0);
    add_store(14, 20, ST_OK, 0, 0);
    wait_quiet(20000);
    // pages still arriving when the limit is reached
    pack_rate = 15;
    add_store(13, 80, ST_OK, 0, 0);
    add_store(14, 48, ST_OK, 0, 0);
    add_store(15, 49, ST_OK, 0, 0);
    wait_quiet(20000);
    pack_rate = 100;
    check_sectors(universe);
    cfg.sector_limit = 4'd8;

    // bus errors on a sector write, the STT read and the STT write
    bad_burst = burst_count + 2;
    add_store(15, 70, ST_OK, 0, allow(ST_BUS_ERROR));
    wait_quiet(20000);
    if (commands[commands.size() - 1].status != ST_BUS_ERROR)
      fail("sector write error did not end the store with BUS_ERROR");
    stt_read_error = 1'b1;
    add_store(16, 40, ST_OK, 0, allow(ST_BUS_ERROR));
    wait_quiet(20000);
    if (commands[commands.size() - 1].status != ST_BUS_ERROR)
      fail("STT read error did not end the store with BUS_ERROR");
    // after an STT write error neither chain goes back, and both count as lost
    begin
      int old_count;
      old_count = (reference.exists(0) && reference[0].valid) ? int'(reference[0].count) : 0;
      lost_total = 0;
      stt_write_error = 1'b1;
      add_store(0, 50, ST_OK, 1, allow(ST_BUS_ERROR));
      wait_quiet(20000);
      if (commands[commands.size() - 1].status != ST_BUS_ERROR)
        fail("STT write error did not end the store with BUS_ERROR");
      if (lost_total != sectors_of(50) + old_count)
        fail($sformatf("store_lost gave %0d after an STT write error, expected %0d", lost_total,
                       sectors_of(50) + old_count));
      if (drops.size() != 1 || drops[0] != 0)
        fail($sformatf("STT write error dropped %0d cache lines, expected page 0's alone", drops.size()));
      drops.delete();
      universe -= sectors_of(50);
    end

    // a damaged old entry counts the sectors a walk would take, a count of
    // 0 as 1 and one above 8 as 8
    foreach (damaged_counts[d]) begin
      stt_entry_t damaged;
      logic [39:0] address;
      int walked;
      damaged = '{valid: 1'b1, reserved: 15'd0, length: 16'd64, count: 4'(damaged_counts[d]), head: 28'd3};
      address = STT_BASE + 40'(20 + d) * 8;
      memory[address[39:5]][64*((20 + d) % 4) +: 64] = damaged;
      reference[20 + d] = damaged;
      walked = damaged_counts[d] == 0 ? 1 : (damaged_counts[d] > 8 ? 8 : damaged_counts[d]);
      lost_total = 0;
      stt_write_error = 1'b1;
      add_store(20 + d, 30, ST_OK, d % 2 == 0 ? 1 : 0, allow(ST_BUS_ERROR));
      wait_quiet(20000);
      if (commands[commands.size() - 1].status != ST_BUS_ERROR)
        fail("STT write error over a damaged entry did not end the store with BUS_ERROR");
      if (lost_total != sectors_of(30) + walked)
        fail($sformatf("store_lost gave %0d over an entry of count %0d, expected %0d", lost_total,
                       damaged_counts[d], sectors_of(30) + walked));
      drops.delete();
      universe -= sectors_of(30);
      memory[address[39:5]][64*((20 + d) % 4) +: 64] = '0;
      reference.delete(20 + d);
    end
    lost_total = 0;
    add_store(17, 20, ST_OK, 0, 0);
    wait_quiet(20000);
    check_sectors(universe);
    if (lost_total != 0)
      fail("store_lost counted a store without an STT write error");
    if (drops.size() != 0)
      fail("a store without an STT write error dropped a cache line");
    $display("bus errors: done");

    // empty supply: wait while an earlier FREE is in flight, and take a
    // sector that comes back meanwhile
    begin
      int held;
      int kept [$];
      int waited_to;
      int pops_before;
      while (free_list.size() > 2)
        kept.push_back(free_list.pop_front());
      add_other(1'b0);
      held = commands.size() - 1;
      add_store(20, 40, ST_OK, 0, 0);
      repeat (400) @(posedge clk);
      if (commands[held + 1].done)
        fail("store ended while an earlier command was in flight");
      pops_before = pop_count;
      walk_pushes.push_back(kept.pop_front());
      repeat (100) @(posedge clk);
      if (pop_count == pops_before)
        fail("store did not take a sector returned while the earlier FREE was in flight");
      commands[held].release_done = 1'b1;
      wait_quiet(20000);
      if (commands[held + 1].status != ST_OK)
        fail("store did not take the returned sector");
      // nothing returned: NO_SECTOR once it is the oldest
      while (free_list.size() > 0)
        kept.push_back(free_list.pop_front());
      add_other(1'b0);
      held = commands.size() - 1;
      add_store(21, 20, ST_OK, 0, allow(ST_NO_SECTOR));
      repeat (300) @(posedge clk);
      if (commands[held + 1].done)
        fail("store ended while an earlier command was in flight");
      waited_to = cycle;
      commands[held].release_done = 1'b1;
      wait_quiet(20000);
      if (commands[held + 1].status != ST_NO_SECTOR)
        fail("empty supply did not end with NO_SECTOR");
      // an earlier command that is no FREE does not hold the refusal
      add_other(1'b0, 1'b0);
      held = commands.size() - 1;
      add_store(23, 20, ST_OK, 0, allow(ST_NO_SECTOR));
      repeat (300) @(posedge clk);
      if (commands[held + 1].status != ST_NO_SECTOR)
        fail("empty supply waited for an earlier command that returns no sector");
      commands[held].release_done = 1'b1;
      wait_quiet(20000);
      // a sector taken, then none: pushed back after its write is acknowledged
      walk_pushes.push_back(kept.pop_front());
      repeat (5) @(posedge clk);
      add_store(22, 40, ST_OK, 0, allow(ST_NO_SECTOR));
      wait_quiet(20000);
      if (commands[commands.size() - 1].status != ST_NO_SECTOR)
        fail("partial store did not end with NO_SECTOR");
      if (free_list.size() != 1)
        fail("taken sector not returned");
      while (kept.size() != 0)
        walk_pushes.push_back(kept.pop_front());
      wait_quiet(2000);
      check_sectors(universe);
      $display("empty supply: waited until cycle %0d", waited_to);
    end

    // random traffic with back pressure everywhere
    pack_rate = 70;
    pop_rate = 80;
    push_rate = 60;
    fill_rate = 50;
    link_rate = 70;
    chain_rate = 50;
    ready_rate = 70;
    for (int n = 0; n < 400; n++) begin
      int roll;
      logic [3:0] item_status;
      roll = $urandom_range(99);
      item_status = (roll < 5) ? ST_RANGE : (roll < 8) ? ST_INVALID : ST_OK;
      if ($urandom_range(99) < 8)
        add_other(1'b1);
      add_store($urandom_range(39), $urandom_range(136, 8), item_status, 2, allow(ST_NO_SECTOR));
    end
    wait_quiet(400000);
    check_sectors(universe);
    $display("random: OK %0d, TOO_LARGE %0d, NO_SECTOR %0d, RANGE %0d, INVALID %0d, chain frees %0d",
             status_count[ST_OK], status_count[ST_TOO_LARGE], status_count[ST_NO_SECTOR], status_count[ST_RANGE], status_count[ST_INVALID], chain_checked);

    // throughput with six-sector pages, everything ready, latency 40
    pack_rate = 100;
    pop_rate = 100;
    push_rate = 100;
    fill_rate = 100;
    link_rate = 100;
    chain_rate = 100;
    ready_rate = 100;
    begin
      int first;
      int stall_before;
      int busy_before;
      int start_cycle;
      first = done_log.size();
      for (int n = 0; n < 40; n++)
        add_store(40 + (n % 24), $urandom_range(96, 81), ST_OK, 2, 0);
      wait_quiet(40000);
      $display("FIGURE store_six_sector_cycles %0.1f (pages ready, one page a command)", mean_interval(first + 8, first + 39));
      if (mean_interval(first + 8, first + 39) > 128.0)
        fail("six-sector pages slower than 128 cycles");
      first = done_log.size();
      for (int n = 0; n < 30; n++)
        add_store(40 + (n % 24), 128, ST_OK, 2, 0);
      wait_quiet(40000);
      $display("FIGURE store_eight_sector_cycles %0.1f", mean_interval(first + 8, first + 29));
      // input paced at one page in 128 cycles: the engine must never hold the packer back
      pack_paced = 1'b1;
      pace_page = pack_index;
      pace_start = cycle + 10;
      stall_before = code_stall;
      busy_before = w_busy_cycles;
      start_cycle = cycle;
      first = done_log.size();
      for (int n = 0; n < 30; n++)
        add_store(40 + (n % 24), $urandom_range(96, 81), ST_OK, 2, 0);
      wait_quiet(40000);
      pack_paced = 1'b0;
      $display("FIGURE store_paced_cycles %0.1f, packer held back %0d cycles, W busy %0.2f",
               mean_interval(first + 8, first + 29), code_stall - stall_before, real'(w_busy_cycles - busy_before) / real'(cycle - start_cycle));
      if (code_stall != stall_before)
        fail("paced input was held back");
    end
    check_sectors(universe);

    // core reset in mid-traffic, then traffic again from cleared tables
    pack_rate = 70;
    ready_rate = 70;
    for (int n = 0; n < 40; n++)
      add_store($urandom_range(39), $urandom_range(136, 8), ST_OK, 2, 0);
    repeat (1500) @(posedge clk);
    $display("core reset with %0d of %0d commands answered", respond_next, commands.size());
    reset_request = 1'b1;
    repeat (4) @(posedge clk);
    restart_models();
    reset_free(0, universe);
    @(posedge clk);
    reset_request = 1'b0;
    for (int n = 0; n < 60; n++)
      add_store($urandom_range(39), $urandom_range(136, 8), ST_OK, 2, 0);
    wait_quiet(100000);
    check_sectors(universe);
    $display("after reset: %0d commands answered", respond_next);

    if (errors == 0)
      $display("PASS cps_store_engine_tb");
    else
      $display("FAIL cps_store_engine_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL cps_store_engine_tb: timeout");
    $finish;
  end

endmodule
