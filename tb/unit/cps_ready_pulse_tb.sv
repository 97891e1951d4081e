module cps_ready_pulse_tb;
  import cps_ref_pkg::*;

  // register offsets
  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_UNMAPPED = 12'h00c;
  localparam bit [11:0] A_STT_LO = 12'h010;
  localparam bit [11:0] A_STT_HI = 12'h014;
  localparam bit [11:0] A_LINK_LO = 12'h018;
  localparam bit [11:0] A_LINK_HI = 12'h01c;
  localparam bit [11:0] A_SECTOR_LO = 12'h020;
  localparam bit [11:0] A_SECTOR_HI = 12'h024;
  localparam bit [11:0] A_SPILL_LO = 12'h028;
  localparam bit [11:0] A_SPILL_HI = 12'h02c;
  localparam bit [11:0] A_PAGE_COUNT = 12'h030;
  localparam bit [11:0] A_SECTOR_COUNT = 12'h034;
  localparam bit [11:0] A_SECTOR_LIMIT = 12'h038;
  localparam bit [11:0] A_POLICY = 12'h03c;
  localparam bit [11:0] A_STORES = 12'h040;
  localparam bit [11:0] A_LOADS = 12'h044;
  localparam bit [11:0] A_FREES = 12'h048;
  localparam bit [11:0] A_ERRORS = 12'h04c;
  localparam bit [11:0] A_BEYOND = 12'h070;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // configuration
  localparam bit [39:0] STT_BASE = 40'h01_2000_0000;
  localparam bit [39:0] LINK_BASE = 40'h02_4000_0000;
  localparam bit [39:0] SECTOR_BASE = 40'h10_0000_0000;
  localparam bit [39:0] SPILL_BASE = 40'h03_6000_0000;
  localparam int PAGE_COUNT = 1024;
  localparam int SECTOR_COUNT = 4096;
  localparam int SECTOR_LIMIT = 8;
  localparam bit [7:0] POLICY = 8'h42;

  // run length and limits
  localparam int RANDOM_COMMANDS = 1600;
  localparam int POOL_PAGES = 40;
  localparam longint CYCLE_LIMIT = 1_500_000;
  localparam longint PROGRESS_LIMIT = 20_000;

  // channels whose ready the bench drives
  localparam int C_AW = 0;
  localparam int C_W = 1;
  localparam int C_AR = 2;
  localparam int C_RSP = 3;
  localparam int C_PGO = 4;
  localparam int C_LITE_R = 5;
  localparam int C_LITE_B = 6;
  localparam int CHANNELS = 7;
  localparam string CHANNEL_NAME[CHANNELS] = '{"AW", "W", "AR", "rsp", "pgo", "AXI4-Lite R",
                                               "AXI4-Lite B"};

  // ready patterns, changed every few hundred cycles
  class ready_pattern;
    prng rand_gen;
    int mode;
    int left;
    int gap;
    int count;
    int stall_left;
    int stall_max;

    function new(bit [63:0] seed, int longest);
      rand_gen = new(seed);
      stall_max = longest;
      left = 0;
    endfunction

    function void choose();
      int unsigned pick;
      pick = rand_gen.below(100);
      if (pick < 30) begin
        mode = 3;
      end else if (pick < 45) begin
        mode = 4;
      end else if (pick < 60) begin
        mode = 2;
      end else if (pick < 75) begin
        mode = 1;
      end else if (pick < 85) begin
        mode = 5;
      end else if (pick < 90) begin
        mode = 0;
      end else begin
        mode = 6;
      end
      left = rand_gen.range(30, 400);
      gap = rand_gen.range(2, 6);
      count = 0;
      stall_left = 0;
    endfunction

    function bit next();
      if (left == 0) begin
        choose();
      end
      left--;
      count++;
      case (mode)
        0: return 1'b1;
        1: return rand_gen.chance(50);
        2: return rand_gen.chance(10);
        3: return count % gap == 0;
        4: begin
          // a long stall ended by a one-cycle pulse
          if (stall_left == 0) begin
            stall_left = rand_gen.range(20, stall_max);
            return 1'b1;
          end
          stall_left--;
          return 1'b0;
        end
        5: return count[0];
        default: return rand_gen.chance(90);
      endcase
    endfunction
  endclass

  typedef struct {
    bit [95:0] word;
    bit [63:0] response;
    int image;
  } command_t;

  typedef struct {
    int image;
    int unsigned count;
    int unsigned length;
  } stored_t;

  typedef struct {
    bit [3:0] id;
    bit [39:0] addr;
    int unsigned len;
    int unsigned beats;
    bit [255:0] data[$];
    bit [31:0] strb[$];
  } write_t;

  typedef struct {
    bit [3:0] id;
    bit [39:0] addr;
    int unsigned len;
    longint unsigned due;
  } read_t;

  typedef struct {
    bit [3:0] id;
    longint unsigned due;
  } bresp_t;

  logic clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic cmd_valid;
  logic cmd_ready;
  logic [95:0] cmd_data;
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_data;
  logic pgi_valid;
  logic pgi_ready;
  logic [255:0] pgi_data;
  logic pgi_last;
  logic pgo_valid;
  logic pgo_ready;
  logic [255:0] pgo_data;
  logic pgo_last;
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
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic reg_clk_phase;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #0.5 clk = ~clk;

  cps dut (.*);

  // bench state
  int errors = 0;
  longint unsigned cycle = 0;
  bit started = 1'b0;
  bit traffic = 1'b0;
  longint unsigned last_progress = 0;
  prng rnd = new(64'h5eed_0016);
  prng noise = new(64'h0bad_cafe);
  ready_pattern pattern[CHANNELS];

  // commands, pages and expectations
  page_image images[$];
  command_t commands[$];
  int store_images[$];
  int pgo_images[$];
  int cmd_index = 0;
  bit cmd_shown = 1'b0;
  int cmd_gap = 0;
  int pgi_page = 0;
  int pgi_beat = 0;
  bit pgi_shown = 1'b0;
  int pgi_gap = 0;
  int rsp_index = 0;
  int pgo_page = 0;
  int pgo_beat = 0;
  int pgo_waits[int];
  int statuses[8];

  // memory
  bit [255:0] lines[bit [34:0]];
  write_t aw_q[$];
  bit [255:0] early_data[$];
  bit [31:0] early_strb[$];
  bit early_last[$];
  bresp_t b_q[$];
  read_t r_q[$];
  int unsigned r_beat = 0;
  bit b_shown = 1'b0;
  bit r_shown = 1'b0;
  int unsigned aw_count = 0;
  int unsigned w_beats = 0;
  int unsigned w_wanted = 0;
  int unsigned b_count = 0;
  int unsigned ar_count = 0;
  int unsigned r_beats = 0;
  int unsigned sector_bursts = 0;
  int unsigned writes_by_id[16];
  int unsigned reads_by_id[16];

  // handshake statistics by channel
  int unsigned moves[CHANNELS];
  int unsigned pulse_moves[CHANNELS];
  int unsigned waits[CHANNELS];
  int unsigned longest_wait[CHANNELS];
  int unsigned wait_run[CHANNELS];

  // previous sample of each channel, for the hold rule
  bit last_valid[CHANNELS];
  bit last_ready[CHANNELS];
  bit [511:0] last_payload[CHANNELS];

  // outputs just after the edge
  bit [1023:0] early_outputs;

  // AXI4-Lite master
  bit lite_allowed = 1'b0;
  bit lite_start = 1'b0;
  bit lite_busy = 1'b0;
  bit lite_write;
  bit [11:0] lite_addr;
  bit [31:0] lite_wdata;
  bit lite_aw_done;
  bit lite_w_done;
  bit lite_ar_done;
  bit [31:0] lite_rdata;
  bit [1:0] lite_resp;
  bit lite_loop_done = 1'b0;
  int unsigned lite_reads = 0;
  int unsigned lite_writes = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("FAIL cycle %0d: %0s", cycle, what);
    end
    if (errors == 200) begin
      $display("FAIL cps_ready_pulse_tb: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // the STT reads as cleared and every other line not yet written as a
  // pattern
  function automatic bit [255:0] read_line(bit [39:0] addr);
    bit [34:0] key;
    bit [255:0] value;
    key = addr[39:5];
    if (lines.exists(key)) begin
      return lines[key];
    end
    if (addr >= STT_BASE && addr < STT_BASE + 40'(PAGE_COUNT) * 8) begin
      return '0;
    end
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = 32'(key) * 32'h9e37_79b1 + 32'(i) * 32'h0101_0101 + 32'h2545_f491;
    end
    return value;
  endfunction

  function automatic bit [63:0] response_word(bit [7:0] id, bit [7:0] opcode, int status,
                                              int unsigned count, int unsigned length);
    return {24'h0, 16'(length), 4'(count), 4'(status), opcode, id};
  endfunction

  // every output as one vector, to see that none follows an input
  function automatic bit [1023:0] all_outputs();
    return 1024'({cmd_ready, rsp_valid, rsp_data, pgi_ready, pgo_valid, pgo_data, pgo_last,
            m_axi_awvalid, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
            m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bready,
            m_axi_arvalid, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
            m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
            s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp, reg_clk_phase});
  endfunction

  function automatic bit [511:0] payload_of(int channel);
    case (channel)
      C_AW: return 512'({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst});
      C_W: return 512'({m_axi_wdata, m_axi_wstrb, m_axi_wlast});
      C_AR: return 512'({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst});
      C_RSP: return 512'(rsp_data);
      C_PGO: return 512'({pgo_data, pgo_last});
      C_LITE_R: return 512'({s_axil_rdata, s_axil_rresp});
      default: return 512'(s_axil_bresp);
    endcase
  endfunction

  function automatic bit valid_of(int channel);
    case (channel)
      C_AW: return m_axi_awvalid;
      C_W: return m_axi_wvalid;
      C_AR: return m_axi_arvalid;
      C_RSP: return rsp_valid;
      C_PGO: return pgo_valid;
      C_LITE_R: return s_axil_rvalid;
      default: return s_axil_bvalid;
    endcase
  endfunction

  function automatic bit ready_of(int channel);
    case (channel)
      C_AW: return m_axi_awready;
      C_W: return m_axi_wready;
      C_AR: return m_axi_arready;
      C_RSP: return rsp_ready;
      C_PGO: return pgo_ready;
      C_LITE_R: return s_axil_rready;
      default: return s_axil_bready;
    endcase
  endfunction

  // a raised valid holds, with its payload, until the handshake
  function automatic void watch_channel(int channel);
    bit valid;
    bit ready;
    bit [511:0] payload;
    valid = valid_of(channel);
    ready = ready_of(channel);
    payload = payload_of(channel);
    if ($isunknown(valid)) begin
      fail($sformatf("%0s valid is unknown", CHANNEL_NAME[channel]));
    end
    if (last_valid[channel] && !last_ready[channel]) begin
      if (!valid) begin
        fail($sformatf("%0s valid fell before its handshake", CHANNEL_NAME[channel]));
      end else if (payload != last_payload[channel]) begin
        fail($sformatf("%0s payload changed before its handshake: %0h, then %0h",
                       CHANNEL_NAME[channel], last_payload[channel], payload));
      end
    end
    if (valid && ready) begin
      moves[channel]++;
      if (!last_ready[channel]) begin
        pulse_moves[channel]++;
      end
    end
    if (valid && !ready) begin
      waits[channel]++;
      wait_run[channel]++;
      if (wait_run[channel] > longest_wait[channel]) begin
        longest_wait[channel] = wait_run[channel];
      end
    end else begin
      wait_run[channel] = 0;
    end
    last_valid[channel] = valid;
    last_ready[channel] = ready;
    last_payload[channel] = payload;
  endfunction

  // random traffic on a pool of pages, then a LOAD and a FREE of every
  // page still stored

  function automatic page_image new_page();
    page_image page;
    int unsigned pick;
    pick = rnd.below(100);
    if (pick < 4) begin
      page = mixed_page(rnd, 100, 0);
    end else if (pick < 14) begin
      page = sparse_page(rnd, rnd.below(300));
    end else if (pick < 24) begin
      page = match_page(rnd);
    end else begin
      page = mixed_page(rnd, rnd.below(45), rnd.below(50));
    end
    images.push_back(page);
    return page;
  endfunction

  function automatic void add_command(bit [7:0] opcode, bit [31:0] page, ref stored_t stored[bit [31:0]]);
    command_t item;
    bit [7:0] id;
    id = 8'(commands.size());
    item.word = {48'h0, page, id, opcode};
    item.image = -1;
    if (page >= PAGE_COUNT) begin
      item.response = response_word(id, opcode, S_RANGE, 0, 0);
      if (opcode == OPC_STORE) begin
        void'(new_page());
        store_images.push_back(images.size() - 1);
      end
    end else if (opcode == OPC_STORE) begin
      page_code code;
      page_image image;
      image = new_page();
      store_images.push_back(images.size() - 1);
      code = encode_page(image);
      if (code.sectors > SECTOR_LIMIT) begin
        item.response = response_word(id, opcode, S_TOO_LARGE, code.sectors, code.length);
      end else begin
        item.response = response_word(id, opcode, S_OK, code.sectors, code.length);
        stored[page] = '{image: images.size() - 1, count: code.sectors, length: code.length};
      end
    end else if (stored.exists(page)) begin
      item.response = response_word(id, opcode, S_OK, stored[page].count, stored[page].length);
      if (opcode == OPC_LOAD) begin
        item.image = stored[page].image;
      end else begin
        stored.delete(page);
      end
    end else begin
      item.response = response_word(id, opcode, S_ABSENT, 0, 0);
    end
    if (item.image >= 0) begin
      pgo_waits[commands.size()] = pgo_images.size();
      pgo_images.push_back(item.image);
    end
    commands.push_back(item);
  endfunction

  function automatic void build_commands();
    bit [31:0] pool[$];
    stored_t stored[bit [31:0]];
    bit [31:0] left[$];
    // pages sharing a cache set and pages sharing an STT line
    for (int i = 0; i < 4; i++) begin
      pool.push_back(32'h015 + 32'(256 * i));
      pool.push_back(32'h040 + 32'(i));
    end
    while (pool.size() < POOL_PAGES) begin
      pool.push_back(rnd.below(PAGE_COUNT));
    end
    for (int n = 0; n < RANDOM_COMMANDS; n++) begin
      int unsigned pick;
      bit [31:0] page;
      bit [7:0] opcode;
      pick = rnd.below(100);
      page = pool[rnd.below(pool.size())];
      if (n < 10 || pick < 42) begin
        opcode = OPC_STORE;
      end else if (pick < 82) begin
        opcode = OPC_LOAD;
      end else if (pick < 96) begin
        opcode = OPC_FREE;
      end else begin
        opcode = 8'(1 + rnd.below(3));
        page = PAGE_COUNT + rnd.below(5000);
      end
      add_command(opcode, page, stored);
    end
    foreach (stored[page]) begin
      left.push_back(page);
    end
    foreach (left[i]) begin
      add_command(OPC_LOAD, left[i], stored);
    end
    foreach (left[i]) begin
      add_command(OPC_FREE, left[i], stored);
    end
  endfunction

  // memory side of AXI4

  function automatic void match_beats();
    while (early_data.size() > 0) begin
      int index;
      index = -1;
      foreach (aw_q[i]) begin
        if (aw_q[i].beats <= aw_q[i].len) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        break;
      end
      if (early_last[0] != (aw_q[index].beats == aw_q[index].len)) begin
        fail($sformatf("WLAST %0d on beat %0d of the burst at %010h with AWLEN %0d", early_last[0],
                       aw_q[index].beats, aw_q[index].addr, aw_q[index].len));
      end
      if (aw_q[index].len == 15 && early_strb[0] != '1) begin
        fail($sformatf("sector beat %0d at %010h has strobes %08h", aw_q[index].beats,
                       aw_q[index].addr, early_strb[0]));
      end
      aw_q[index].data.push_back(early_data.pop_front());
      aw_q[index].strb.push_back(early_strb.pop_front());
      void'(early_last.pop_front());
      aw_q[index].beats++;
    end
    while (aw_q.size() > 0 && aw_q[0].beats > aw_q[0].len) begin
      commit(aw_q.pop_front());
    end
  endfunction

  function automatic void commit(write_t entry);
    for (int beat = 0; beat <= entry.len; beat++) begin
      bit [39:0] addr;
      bit [255:0] line;
      addr = entry.addr + 40'(beat) * 32;
      line = read_line(addr);
      for (int b = 0; b < 32; b++) begin
        if (entry.strb[beat][b]) begin
          line[8*b +: 8] = entry.data[beat][8*b +: 8];
        end
      end
      lines[addr[39:5]] = line;
    end
    b_q.push_back('{id: entry.id, due: cycle + 4 + 64'(noise.below(30))});
  endfunction

  function automatic void accept_write();
    write_t entry;
    if (m_axi_awsize != 3'b101 || m_axi_awburst != 2'b01) begin
      fail($sformatf("write at %010h has size %0d burst %0d", m_axi_awaddr, m_axi_awsize,
                     m_axi_awburst));
    end
    if (m_axi_awlen != 0 && m_axi_awlen != 15) begin
      fail($sformatf("write at %010h has AWLEN %0d", m_axi_awaddr, m_axi_awlen));
    end
    if (m_axi_awlen == 15) begin
      sector_bursts++;
      if (m_axi_awaddr < SECTOR_BASE || m_axi_awaddr >= SECTOR_BASE + 40'(SECTOR_COUNT) * 512 ||
          m_axi_awaddr[8:0] != 0) begin
        fail($sformatf("16-beat write at %010h is not a sector", m_axi_awaddr));
      end
    end
    entry.id = m_axi_awid;
    entry.addr = m_axi_awaddr;
    entry.len = 32'(m_axi_awlen);
    entry.beats = 0;
    aw_q.push_back(entry);
    aw_count++;
    writes_by_id[m_axi_awid]++;
    w_wanted += 32'(m_axi_awlen) + 1;
    match_beats();
  endfunction

  function automatic void accept_read();
    longint unsigned due;
    if (m_axi_arsize != 3'b101 || m_axi_arburst != 2'b01) begin
      fail($sformatf("read at %010h has size %0d burst %0d", m_axi_araddr, m_axi_arsize,
                     m_axi_arburst));
    end
    if (m_axi_arlen != 0 && m_axi_arlen != 15) begin
      fail($sformatf("read at %010h has ARLEN %0d", m_axi_araddr, m_axi_arlen));
    end
    due = cycle + 8 + 64'(noise.below(32));
    if (r_q.size() > 0 && r_q[$].due > due) begin
      due = r_q[$].due;
    end
    r_q.push_back('{id: m_axi_arid, addr: m_axi_araddr, len: 32'(m_axi_arlen), due: due});
    ar_count++;
    reads_by_id[m_axi_arid]++;
  endfunction

  function automatic bit memory_idle();
    return aw_q.size() == 0 && early_data.size() == 0 && b_q.size() == 0 && r_q.size() == 0;
  endfunction

  // drivers, after the edge

  function automatic void drive();
    // command port
    if (!cmd_shown && traffic && cmd_index < commands.size()) begin
      if (cmd_gap > 0) begin
        cmd_gap--;
      end else begin
        cmd_shown = 1'b1;
      end
    end
    cmd_valid = cmd_shown;
    cmd_data = cmd_shown ? commands[cmd_index].word : {noise.next(), noise.next64()};

    // page input, in the order of the STOREs
    if (!pgi_shown && traffic && pgi_page < store_images.size()) begin
      if (pgi_gap > 0) begin
        pgi_gap--;
      end else begin
        pgi_shown = 1'b1;
      end
    end
    pgi_valid = pgi_shown;
    pgi_data = pgi_shown ? images[store_images[pgi_page]].beat[pgi_beat] : noise.beat();
    pgi_last = pgi_shown ? pgi_beat == 127 : noise.chance(50);

    // readies of the driven channels
    m_axi_awready = pattern[C_AW].next();
    m_axi_wready = pattern[C_W].next();
    m_axi_arready = pattern[C_AR].next();
    rsp_ready = pattern[C_RSP].next();
    pgo_ready = pattern[C_PGO].next();

    // write responses and read data
    if (!b_shown && b_q.size() > 0 && b_q[0].due <= cycle) begin
      b_shown = 1'b1;
    end
    m_axi_bvalid = b_shown;
    m_axi_bid = b_shown ? b_q[0].id : 4'(noise.next());
    m_axi_bresp = b_shown ? OKAY : 2'(noise.next());
    if (!r_shown && r_q.size() > 0 && r_q[0].due <= cycle) begin
      r_shown = 1'b1;
    end
    m_axi_rvalid = r_shown;
    if (r_shown) begin
      m_axi_rid = r_q[0].id;
      m_axi_rdata = read_line(r_q[0].addr + 40'(r_beat) * 32);
      m_axi_rresp = OKAY;
      m_axi_rlast = r_beat == r_q[0].len;
    end else begin
      m_axi_rid = 4'(noise.next());
      m_axi_rdata = noise.beat();
      m_axi_rresp = 2'(noise.next());
      m_axi_rlast = noise.chance(50);
    end

    // the register port changes only after a cycle that ends on a clk_reg edge
    if (lite_allowed) begin
      if (lite_start) begin
        lite_start = 1'b0;
        if (lite_write) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = lite_addr;
          s_axil_wvalid = 1'b1;
          s_axil_wdata = lite_wdata;
          s_axil_wstrb = 4'hf;
        end else begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr = lite_addr;
        end
      end
      if (lite_aw_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(noise.next());
      end
      if (lite_w_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = noise.next();
      end
      if (lite_ar_done) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'(noise.next());
      end
      s_axil_rready = pattern[C_LITE_R].next();
      s_axil_bready = pattern[C_LITE_B].next();
    end
  endfunction

  // monitors, before the next edge

  function automatic void take_command_and_pages();
    if (cmd_valid && cmd_ready) begin
      cmd_index++;
      cmd_shown = 1'b0;
      cmd_gap = noise.chance(50) ? 0 : int'(noise.below(12));
      last_progress = cycle;
    end
    if (pgi_valid && pgi_ready) begin
      pgi_shown = 1'b0;
      pgi_gap = noise.chance(80) ? 0 : int'(noise.below(6));
      pgi_beat++;
      if (pgi_beat == 128) begin
        pgi_beat = 0;
        pgi_page++;
      end
    end
  endfunction

  function automatic void take_response();
    bit [63:0] wanted;
    if (!(rsp_valid && rsp_ready)) begin
      return;
    end
    last_progress = cycle;
    if (rsp_index >= commands.size()) begin
      fail($sformatf("response %016h with no command left", rsp_data));
      return;
    end
    wanted = commands[rsp_index].response;
    if (rsp_data != wanted) begin
      fail($sformatf("response %0d is %016h (id %0d opcode %0d status %0s count %0d length %0d), %016h (status %0s count %0d length %0d) wanted",
                     rsp_index, rsp_data, rsp_data[7:0], rsp_data[15:8], status_name(int'(rsp_data[19:16])),
                     rsp_data[23:20], rsp_data[39:24], wanted, status_name(int'(wanted[19:16])),
                     wanted[23:20], wanted[39:24]));
    end
    if (pgo_waits.exists(rsp_index) && pgo_page <= pgo_waits[rsp_index]) begin
      fail($sformatf("LOAD response %0d left before the last beat of its page", rsp_index));
    end
    statuses[rsp_data[18:16]]++;
    rsp_index++;
  endfunction

  function automatic void take_page_beat();
    if (!(pgo_valid && pgo_ready)) begin
      return;
    end
    last_progress = cycle;
    if (pgo_page >= pgo_images.size()) begin
      fail($sformatf("pgo beat %016h... with no LOAD page due", pgo_data[255:192]));
      return;
    end
    if (pgo_data != images[pgo_images[pgo_page]].beat[pgo_beat]) begin
      fail($sformatf("pgo page %0d beat %0d differs from the stored page (words 7..0 %064h, %064h wanted)",
                     pgo_page, pgo_beat, pgo_data, images[pgo_images[pgo_page]].beat[pgo_beat]));
    end
    if (pgo_last != (pgo_beat == 127)) begin
      fail($sformatf("pgo_last %0d on beat %0d of page %0d", pgo_last, pgo_beat, pgo_page));
    end
    pgo_beat++;
    if (pgo_beat == 128) begin
      pgo_beat = 0;
      pgo_page++;
    end
  endfunction

  function automatic void take_memory();
    if (m_axi_bvalid) begin
      if (!m_axi_bready) begin
        fail("BREADY low outside the core reset");
      end else begin
        void'(b_q.pop_front());
        b_shown = 1'b0;
        b_count++;
      end
    end
    if (m_axi_rvalid) begin
      if (!m_axi_rready) begin
        fail("RREADY low outside the core reset");
      end else begin
        r_beats++;
        if (r_beat == r_q[0].len) begin
          void'(r_q.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
        r_shown = 1'b0;
      end
    end
    if (m_axi_arvalid && m_axi_arready) begin
      accept_read();
    end
    if (m_axi_awvalid && m_axi_awready) begin
      accept_write();
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_beats++;
      early_data.push_back(m_axi_wdata);
      early_strb.push_back(m_axi_wstrb);
      early_last.push_back(m_axi_wlast);
      match_beats();
    end
  endfunction

  // the register port is sampled only in cycles that end on a clk_reg edge
  function automatic void take_register_port();
    bit b_move;
    bit r_move;
    lite_allowed = reg_clk_phase;
    if (!reg_clk_phase) begin
      return;
    end
    watch_channel(C_LITE_R);
    watch_channel(C_LITE_B);
    b_move = s_axil_bvalid && s_axil_bready;
    r_move = s_axil_rvalid && s_axil_rready;
    if (b_move) begin
      if (!lite_busy || !lite_write) begin
        fail("AXI4-Lite B with no write outstanding");
      end else if (!lite_aw_done || !lite_w_done) begin
        fail("AXI4-Lite B before its address and data");
      end else begin
        lite_resp = s_axil_bresp;
        lite_busy = 1'b0;
        lite_writes++;
      end
    end
    if (r_move) begin
      if (!lite_busy || lite_write) begin
        fail("AXI4-Lite R with no read outstanding");
      end else if (!lite_ar_done) begin
        fail("AXI4-Lite R before its address");
      end else begin
        lite_rdata = s_axil_rdata;
        lite_resp = s_axil_rresp;
        lite_busy = 1'b0;
        lite_reads++;
      end
    end
    if (s_axil_awvalid && s_axil_awready) begin
      lite_aw_done = 1'b1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      lite_w_done = 1'b1;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      lite_ar_done = 1'b1;
    end
  endfunction

  function automatic void monitor();
    bit [1023:0] outputs;
    outputs = all_outputs();
    if (outputs != early_outputs) begin
      fail($sformatf("an output changed between clock edges, as the inputs changed (bits %0h)",
                     outputs ^ early_outputs));
    end
    if (!started) begin
      return;
    end
    watch_channel(C_AW);
    watch_channel(C_W);
    watch_channel(C_AR);
    watch_channel(C_RSP);
    watch_channel(C_PGO);
    take_command_and_pages();
    take_response();
    take_page_beat();
    take_memory();
    take_register_port();
  endfunction

  // one pass a cycle: outputs after the edge, inputs, then the checks
  always @(posedge clk) begin
    cycle++;
    #0.1;
    early_outputs = all_outputs();
    #0.1;
    if (started) begin
      drive();
    end
    #0.6;
    monitor();
    if (started && cycle > CYCLE_LIMIT) begin
      $display("FAIL cycle %0d: watchdog, the run took too long", cycle);
      $fatal(1, "watchdog");
    end
    if (traffic && cycle - last_progress > PROGRESS_LIMIT) begin
      $display("FAIL cycle %0d: no progress for %0d cycles: command %0d of %0d, response %0d, pgo page %0d of %0d beat %0d, pgi page %0d beat %0d, memory %0d writes open, %0d early beats, %0d B, %0d reads",
               cycle, PROGRESS_LIMIT, cmd_index, commands.size(), rsp_index, pgo_page,
               pgo_images.size(), pgo_beat, pgi_page, pgi_beat, aw_q.size(), early_data.size(),
               b_q.size(), r_q.size());
      $fatal(1, "no progress");
    end
  end

  // register access through the bench's master
  task automatic lite_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata,
                             output bit [1:0] resp);
    int waited;
    lite_write = write;
    lite_addr = addr;
    lite_wdata = data;
    lite_aw_done = !write;
    lite_w_done = !write;
    lite_ar_done = write;
    lite_busy = 1'b1;
    lite_start = 1'b1;
    waited = 0;
    while (lite_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI4-Lite access to %03h not answered", addr));
        lite_busy = 1'b0;
      end
    end
    #0.9;
    rdata = lite_rdata;
    resp = lite_resp;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] wanted = OKAY);
    bit [31:0] unused;
    bit [1:0] resp;
    lite_access(1'b1, addr, data, unused, resp);
    if (resp != wanted) begin
      fail($sformatf("register write %03h = %08h answered %0d, %0d wanted", addr, data, resp, wanted));
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] wanted = OKAY);
    bit [1:0] resp;
    lite_access(1'b0, addr, 32'h0, data, resp);
    if (resp != wanted) begin
      fail($sformatf("register read %03h answered %0d, %0d wanted", addr, resp, wanted));
    end
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] wanted, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != wanted) begin
      fail($sformatf("%0s: register %03h reads %08h, %08h wanted", what, addr, value, wanted));
    end
  endtask

  task automatic configure();
    bit [11:0] addr[12];
    bit [31:0] value[12];
    bit [31:0] readback;
    int polls;
    addr = '{A_STT_LO, A_STT_HI, A_LINK_LO, A_LINK_HI, A_SECTOR_LO, A_SECTOR_HI, A_SPILL_LO,
             A_SPILL_HI, A_PAGE_COUNT, A_SECTOR_COUNT, A_SECTOR_LIMIT, A_POLICY};
    value = '{STT_BASE[31:0], 32'(STT_BASE[39:32]), LINK_BASE[31:0], 32'(LINK_BASE[39:32]),
              SECTOR_BASE[31:0], 32'(SECTOR_BASE[39:32]), SPILL_BASE[31:0],
              32'(SPILL_BASE[39:32]), PAGE_COUNT, SECTOR_COUNT, SECTOR_LIMIT, 32'(POLICY)};
    for (int i = 0; i < 12; i++) begin
      reg_write(addr[i], value[i]);
    end
    for (int i = 0; i < 12; i++) begin
      expect_reg(addr[i], value[i], "configuration read back");
    end
    reg_write(A_UNMAPPED, 32'hffff_ffff, SLVERR);
    reg_read(A_BEYOND, readback, SLVERR);
    if (readback != 0) begin
      fail($sformatf("read outside the table returned %08h", readback));
    end

    // INIT, with the STT region reading as cleared
    reg_write(A_CTRL, 32'h2);
    polls = 0;
    do begin
      reg_read(A_CTRL, readback);
      polls++;
      if (polls > 400) begin
        fail("CTRL.INIT still reads 1");
        break;
      end
    end while (readback[1]);
    reg_read(A_STATUS, readback);
    if (!readback[0] || readback[2]) begin
      fail($sformatf("STATUS %08h after INIT, READY 1 and SWEEP 0 wanted", readback));
    end
    reg_write(A_CTRL, 32'h1);
  endtask

  // register traffic beside the commands, with POLICY written and read
  // back and STATUS and the response counters read
  task automatic register_loop();
    bit [31:0] value;
    bit [31:0] stores_seen;
    stores_seen = 0;
    while (traffic) begin
      bit [7:0] policy;
      policy = 8'(noise.next());
      reg_write(A_POLICY, 32'(policy));
      expect_reg(A_POLICY, 32'(policy), "POLICY during traffic");
      reg_read(A_STATUS, value);
      if (!value[0]) begin
        fail($sformatf("STATUS %08h during traffic, READY 0", value));
      end
      reg_read(A_STORES, value);
      if (value < stores_seen) begin
        fail($sformatf("STORES went back from %0d to %0d", stores_seen, value));
      end
      stores_seen = value;
    end
    lite_loop_done = 1'b1;
  endtask

  task automatic final_checks();
    bit [31:0] value;
    int unsigned stores;
    int unsigned loads;
    int unsigned frees;
    int unsigned failed;
    int waited;
    waited = 0;
    while (!memory_idle() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    #0.9;
    if (aw_q.size() > 0) begin
      fail($sformatf("%0d write addresses never got all their beats (first at %010h, %0d of %0d)",
                     aw_q.size(), aw_q[0].addr, aw_q[0].beats, aw_q[0].len + 1));
    end
    if (early_data.size() > 0) begin
      fail($sformatf("%0d W beats with no write address", early_data.size()));
    end
    if (w_beats != w_wanted) begin
      fail($sformatf("%0d W beats for bursts of %0d beats in all", w_beats, w_wanted));
    end
    if (b_count != aw_count || b_q.size() > 0) begin
      fail($sformatf("%0d B responses taken for %0d write addresses", b_count, aw_count));
    end
    if (r_q.size() > 0) begin
      fail($sformatf("%0d reads not returned", r_q.size()));
    end
    if (rsp_index != commands.size() || pgo_page != pgo_images.size()) begin
      fail($sformatf("%0d responses of %0d, %0d pages of %0d", rsp_index, commands.size(),
                     pgo_page, pgo_images.size()));
    end
    reg_read(A_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS %08h at the end, READY and IDLE wanted", value));
    end
    stores = 0;
    loads = 0;
    frees = 0;
    failed = 0;
    foreach (commands[i]) begin
      case (commands[i].word[7:0])
        OPC_STORE: stores++;
        OPC_LOAD: loads++;
        default: frees++;
      endcase
      if (int'(commands[i].response[19:16]) != S_OK) begin
        failed++;
      end
    end
    expect_reg(A_STORES, stores, "STORES at the end");
    expect_reg(A_LOADS, loads, "LOADS at the end");
    expect_reg(A_FREES, frees, "FREES at the end");
    expect_reg(A_ERRORS, failed, "ERRORS at the end");
    for (int c = 0; c < CHANNELS; c++) begin
      $display("%-12s %6d handshakes, %6d on a ready low the cycle before, %6d cycles waited, longest wait %0d",
               CHANNEL_NAME[c], moves[c], pulse_moves[c], waits[c], longest_wait[c]);
      if (pulse_moves[c] == 0 || longest_wait[c] < 20) begin
        fail($sformatf("the %0s channel met no pulse or no long stall", CHANNEL_NAME[c]));
      end
    end
  endtask

  // watchdog on simulated time as well
  initial begin
    #(CYCLE_LIMIT + 5000);
    $display("FAIL cps_ready_pulse_tb: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      pattern[c] = new(64'h1600 + 64'(c) * 64'h101, c >= C_LITE_R ? 40 : 120);
      moves[c] = 0;
      pulse_moves[c] = 0;
      waits[c] = 0;
      longest_wait[c] = 0;
      wait_run[c] = 0;
      last_valid[c] = 1'b0;
      last_ready[c] = 1'b0;
      last_payload[c] = '0;
    end
    foreach (statuses[i]) begin
      statuses[i] = 0;
    end
    foreach (writes_by_id[i]) begin
      writes_by_id[i] = 0;
      reads_by_id[i] = 0;
    end
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b0;
    pgi_valid = 1'b0;
    pgi_data = '0;
    pgi_last = 1'b0;
    pgo_ready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    build_commands();

    // both resets from power-up, released together between edges
    repeat (16) @(posedge clk);
    #0.35;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (30) @(posedge clk);
    #0.9;
    if ({cmd_ready, rsp_valid, pgo_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid} != 0) begin
      fail("a port is active before the slice is started");
    end
    started = 1'b1;
    configure();

    traffic = 1'b1;
    last_progress = cycle;
    fork
      register_loop();
    join_none
    while (rsp_index < commands.size() || pgo_page < pgo_images.size()) begin
      @(posedge clk);
    end
    traffic = 1'b0;
    while (!lite_loop_done) begin
      @(posedge clk);
    end
    final_checks();

    $display("%0d commands, %0d LOAD pages; responses %0d OK, %0d TOO_LARGE, %0d RANGE, %0d ABSENT",
             commands.size(), pgo_images.size(), statuses[S_OK], statuses[S_TOO_LARGE],
             statuses[S_RANGE], statuses[S_ABSENT]);
    $display("AXI4: %0d writes (%0d sector bursts), %0d W beats, %0d B, %0d reads, %0d R beats; AXI4-Lite: %0d writes, %0d reads; %0d cycles",
             aw_count, sector_bursts, w_beats, b_count, ar_count, r_beats, lite_writes, lite_reads,
             cycle);
    $display("writes by ID 0..3: %0d %0d %0d %0d; reads by ID 0, 1, 2, 4-7, 8-11: %0d %0d %0d %0d %0d",
             writes_by_id[0], writes_by_id[1], writes_by_id[2], writes_by_id[3], reads_by_id[0],
             reads_by_id[1], reads_by_id[2],
             reads_by_id[4] + reads_by_id[5] + reads_by_id[6] + reads_by_id[7],
             reads_by_id[8] + reads_by_id[9] + reads_by_id[10] + reads_by_id[11]);
    if (errors == 0) begin
      $display("PASS cps_ready_pulse_tb");
    end else begin
      $display("FAIL cps_ready_pulse_tb: %0d errors", errors);
      $fatal(1, "cps_ready_pulse_tb failed");
    end
    $finish;
  end

endmodule
