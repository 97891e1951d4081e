`timescale 1ns/1ps

module cps_procedure_tb;
  import cps_ref_pkg::*;

  // register offsets
  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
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

  localparam int IDLE_BIT = 1;

  // tables
  localparam bit [39:0] STT_BASE = 40'h00_0001_0000;
  localparam bit [39:0] LINK_BASE = 40'h00_0002_0000;
  localparam bit [39:0] SPILL_BASE = 40'h00_0003_0000;
  localparam bit [39:0] SECTOR_BASE = 40'h00_0010_0000;
  localparam int unsigned PAGES = 1024;
  localparam int unsigned SECTORS = 4096;

  localparam int REG_RESET_CYCLES = 12;
  localparam int CORE_RESET_CYCLES = 6;

  class command_item;
    bit [95:0] data;
    longint unsigned earliest;
    int status;
    int unsigned count;
    int unsigned length;
    page_image image;
    longint unsigned accepted;
    longint unsigned responded;
  endclass

  class input_page;
    page_image image;
    longint unsigned earliest;
  endclass

  // clock
  real period_ns;
  real quarter_ns;
  logic clk;
  longint unsigned cycle;
  longint unsigned last_reg_edge;
  bit phase_sampled;

  // ports of the slice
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

  cps dut (.*);

  cps_mem_model u_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  // bench state
  string run_name;
  // the wait before the STT clear: the interface's procedure waits for the
  // responses of every accepted command; wait_on_idle waits for STATUS.IDLE
  // alone and clear_at_once does not wait (both kept as fault cases)
  bit clear_at_once;
  bit wait_on_idle;
  bit verbose;
  prng rnd = new(64'h5);
  page_image stored[bit [31:0]];
  page_code stored_code[bit [31:0]];
  command_item cmd_q[$];
  command_item sent_q[$];
  command_item load_q[$];
  input_page pgi_q[$];
  input_page pgi_current;
  int pgi_beat;
  bit pgi_hold;
  int pgo_beat;
  int unsigned accepted_count;
  int unsigned responded_count;
  longint unsigned response_edges[$];
  longint unsigned accept_edges[$];
  bit [7:0] next_id;

  // STT writes against the clear
  typedef struct {
    bit [39:0] addr;
    longint unsigned edge_taken;
  } write_t;
  write_t aw_q[$];
  longint unsigned wlast_q[$];
  longint unsigned clear_start;
  bit clear_window;
  int unsigned clear_window_end;
  int unsigned stt_writes_before_clear;

  string trial;

  function automatic void fail(string msg);
    bench_fail($sformatf("[%0s%0s cycle %0d] %0s", run_name, trial, cycle, msg));
  endfunction

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter_ns = period_ns / 4;
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  // clk_reg edges, from reg_clk_phase of the cycle that ends on them
  always @(negedge clk) begin
    phase_sampled = reg_clk_phase;
  end

  always @(posedge clk) begin
    cycle++;
    if (phase_sampled) begin
      last_reg_edge = cycle;
    end
  end

  // a run that stops making progress ends here rather than at the
  // make target's time limit, with a message
  longint unsigned max_cycles;

  always @(posedge clk) begin
    if (max_cycles != 0 && cycle == max_cycles) begin
      fail($sformatf("watchdog: the run took %0d cycles", max_cycles));
    end
  end

  task automatic tick();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic mid_cycle();
    #(period_ns * 0.35);
  endtask

  // to the drive point just after a clk_reg edge
  task automatic reg_edge();
    do begin
      tick();
    end while (last_reg_edge != cycle);
  endtask

  // register port, qualified by reg_clk_phase

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;
    reg_edge();
    s_axil_awvalid = 1;
    s_axil_awaddr = addr;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!aw_done || !w_done) begin
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now = s_axil_wvalid && s_axil_wready;
      reg_edge();
      if (aw_now) begin
        s_axil_awvalid = 0;
        aw_done = 1;
      end
      if (w_now) begin
        s_axil_wvalid = 0;
        w_done = 1;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("register write of %03h not taken", addr));
        return;
      end
    end
    while (!s_axil_bvalid) begin
      reg_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("register write of %03h has no response", addr));
        return;
      end
    end
    reg_edge();
    if (s_axil_bresp != 2'b00) begin
      fail($sformatf("register write of %03h answered %0d", addr, s_axil_bresp));
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    int waited;
    reg_edge();
    s_axil_arvalid = 1;
    s_axil_araddr = addr;
    waited = 0;
    while (s_axil_arvalid) begin
      bit ar_now;
      ar_now = s_axil_arready;
      reg_edge();
      if (ar_now) begin
        s_axil_arvalid = 0;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("register read of %03h not taken", addr));
        return;
      end
    end
    while (!s_axil_rvalid) begin
      reg_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("register read of %03h has no response", addr));
        return;
      end
    end
    data = s_axil_rdata;
    reg_edge();
  endtask

  // commands

  function automatic bit [95:0] command_word(bit [7:0] opcode, bit [31:0] page);
    next_id++;
    return {48'd0, page, next_id, opcode};
  endfunction

  function automatic command_item queue_command(bit [7:0] opcode, bit [31:0] page,
                                                longint unsigned earliest = 0);
    command_item item;
    item = new();
    item.data = command_word(opcode, page);
    item.earliest = earliest;
    cmd_q.push_back(item);
    return item;
  endfunction

  function automatic void queue_page(page_image image, longint unsigned earliest = 0);
    input_page entry;
    entry = new();
    entry.image = image;
    entry.earliest = earliest;
    pgi_q.push_back(entry);
  endfunction

  // a STORE and its page; the page may follow from a given cycle
  function automatic command_item store(bit [31:0] page, page_image image,
                                        longint unsigned earliest = 0,
                                        longint unsigned page_earliest = 0);
    command_item item;
    item = queue_command(OPC_STORE, page, earliest);
    item.image = image;
    queue_page(image, page_earliest);
    return item;
  endfunction

  function automatic command_item load(bit [31:0] page, longint unsigned earliest = 0);
    return queue_command(OPC_LOAD, page, earliest);
  endfunction

  function automatic command_item free(bit [31:0] page, longint unsigned earliest = 0);
    return queue_command(OPC_FREE, page, earliest);
  endfunction

  // the outcome of an accepted command, from the pages stored before it;
  // commands on one page are issued in order, so accept order is enough
  function automatic void accept(command_item item, longint unsigned edge_taken);
    bit [7:0] opcode;
    bit [31:0] page;
    page_code code;
    opcode = item.data[7:0];
    page = item.data[47:16];
    item.accepted = edge_taken;
    case (opcode)
      OPC_STORE: begin
        code = encode_page(item.image);
        item.status = S_OK;
        item.count = code.sectors;
        item.length = code.length;
        stored[page] = item.image;
        stored_code[page] = code;
      end
      OPC_LOAD: begin
        if (stored.exists(page)) begin
          item.status = S_OK;
          item.count = stored_code[page].sectors;
          item.length = stored_code[page].length;
          item.image = stored[page];
          load_q.push_back(item);
        end else begin
          item.status = S_ABSENT;
        end
      end
      default: begin
        if (stored.exists(page)) begin
          item.status = S_OK;
          item.count = stored_code[page].sectors;
          item.length = stored_code[page].length;
          stored.delete(page);
          stored_code.delete(page);
        end else begin
          item.status = S_ABSENT;
        end
      end
    endcase
    sent_q.push_back(item);
    accepted_count++;
    accept_edges.push_back(edge_taken);
  endfunction

  // everything in flight is lost in a core reset
  function automatic void drop_traffic();
    cmd_q.delete();
    sent_q.delete();
    load_q.delete();
    pgi_q.delete();
    pgi_current = null;
    pgi_beat = 0;
    pgo_beat = 0;
    aw_q.delete();
    wlast_q.delete();
    cmd_valid = 0;
    pgi_valid = 0;
  endfunction

  // port drivers, at the drive point of every cycle; the outputs of the
  // slice are flip-flops, so a handshake at the next edge is known here
  command_item cmd_current;

  always begin
    tick();
    if (!core_rst_n) begin
      cmd_valid = 0;
      pgi_valid = 0;
      cmd_current = null;
    end else begin
      drive_cmd();
      drive_pgi();
    end
  end

  function automatic void drive_cmd();
    if (cmd_current == null && cmd_q.size() > 0 && cmd_q[0].earliest <= cycle) begin
      cmd_current = cmd_q.pop_front();
    end
    cmd_valid = cmd_current != null;
    if (cmd_current != null) begin
      cmd_data = cmd_current.data;
    end else begin
      cmd_data = '0;
    end
    if (cmd_current != null && cmd_ready) begin
      accept(cmd_current, cycle + 1);
      cmd_current = null;
    end
  endfunction

  function automatic void drive_pgi();
    if (pgi_current == null && pgi_q.size() > 0 && pgi_q[0].earliest <= cycle && !pgi_hold) begin
      pgi_current = pgi_q.pop_front();
      pgi_beat = 0;
    end
    pgi_valid = pgi_current != null && !pgi_hold;
    if (pgi_current != null) begin
      pgi_data = pgi_current.image.beat[pgi_beat];
    end else begin
      pgi_data = '0;
    end
    pgi_last = pgi_current != null && pgi_beat == 127;
    if (pgi_valid && pgi_ready) begin
      pgi_beat++;
      if (pgi_beat == 128) begin
        pgi_current = null;
      end
    end
  endfunction

  // monitors, at the falling edge, where every input has settled; a
  // transfer seen here completes at the next rising edge
  always @(negedge clk) begin
    if (core_rst_n) begin
      watch_rsp();
      watch_pgo();
      watch_stt_writes();
    end
  end

  function automatic void watch_rsp();
    command_item expected;
    int status;
    if (!(rsp_valid && rsp_ready)) begin
      return;
    end
    responded_count++;
    response_edges.push_back(cycle + 1);
    if (clear_window && responded_count >= clear_window_end) begin
      clear_window = 0;
    end
    if (sent_q.size() == 0) begin
      fail($sformatf("response %016h with no command outstanding", rsp_data));
      return;
    end
    expected = sent_q.pop_front();
    expected.responded = cycle + 1;
    status = rsp_data[19:16];
    if (rsp_data[15:0] != {expected.data[7:0], expected.data[15:8]}) begin
      fail($sformatf("response id %02h opcode %02h, expected id %02h opcode %02h", rsp_data[7:0],
                     rsp_data[15:8], expected.data[15:8], expected.data[7:0]));
    end
    if (status != expected.status || rsp_data[23:20] != expected.count[3:0] ||
        rsp_data[39:24] != expected.length[15:0]) begin
      fail($sformatf("page %0h opcode %0d: status %0s count %0d length %0d, expected %0s %0d %0d",
                     expected.data[47:16], expected.data[7:0], status_name(status), rsp_data[23:20],
                     rsp_data[39:24], status_name(expected.status), expected.count,
                     expected.length));
    end
    if (verbose) begin
      $display("response page %0h opcode %0d status %0s at edge %0d", expected.data[47:16],
               expected.data[7:0], status_name(status), cycle + 1);
    end
  endfunction

  function automatic void watch_pgo();
    if (!(pgo_valid && pgo_ready)) begin
      return;
    end
    if (load_q.size() == 0) begin
      fail("page output beat with no LOAD outstanding");
      return;
    end
    if (pgo_data != load_q[0].image.beat[pgo_beat]) begin
      fail($sformatf("LOAD of page %0h: beat %0d differs from the stored page", load_q[0].data[47:16],
                     pgo_beat));
    end
    pgo_beat++;
    if (pgo_beat == 128) begin
      pgo_beat = 0;
      void'(load_q.pop_front());
    end
  endfunction

  // An STT write lands when the memory controller has its address and its
  // data beat. No such write may land from the cycle in which software
  // starts to clear the STT.
  function automatic bit in_stt(bit [39:0] addr);
    return addr >= STT_BASE && addr < STT_BASE + 40'(PAGES) * 8;
  endfunction

  function automatic void watch_stt_writes();
    if (m_axi_awvalid && m_axi_awready) begin
      aw_q.push_back('{addr: m_axi_awaddr, edge_taken: cycle + 1});
    end
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast) begin
      wlast_q.push_back(cycle + 1);
    end
    while (aw_q.size() > 0 && wlast_q.size() > 0) begin
      write_t write;
      longint unsigned landed;
      write = aw_q.pop_front();
      landed = wlast_q.pop_front();
      if (write.edge_taken > landed) begin
        landed = write.edge_taken;
      end
      if (in_stt(write.addr)) begin
        if (clear_window) begin
          fail($sformatf("STT write at %010h lands at edge %0d, after the STT clear began at cycle %0d",
                         write.addr, landed, clear_start));
        end else begin
          stt_writes_before_clear++;
        end
        if (verbose) begin
          $display("STT write at %010h lands at edge %0d", write.addr, landed);
        end
      end
    end
  endfunction

  // software steps

  task automatic write_config();
    reg_write(A_STT_LO, STT_BASE[31:0]);
    reg_write(A_STT_HI, {24'd0, STT_BASE[39:32]});
    reg_write(A_LINK_LO, LINK_BASE[31:0]);
    reg_write(A_LINK_HI, {24'd0, LINK_BASE[39:32]});
    reg_write(A_SECTOR_LO, SECTOR_BASE[31:0]);
    reg_write(A_SECTOR_HI, {24'd0, SECTOR_BASE[39:32]});
    reg_write(A_SPILL_LO, SPILL_BASE[31:0]);
    reg_write(A_SPILL_HI, {24'd0, SPILL_BASE[39:32]});
    reg_write(A_PAGE_COUNT, PAGES);
    reg_write(A_SECTOR_COUNT, SECTORS);
  endtask

  // software clears the STT region in DRAM
  // the commands accepted before the clear must write no STT entry after
  // it, so the check holds until the last of them has responded
  function automatic void clear_stt();
    clear_start = cycle;
    clear_window_end = responded_count + sent_q.size();
    clear_window = sent_q.size() > 0;
    u_mem.clear_stt(STT_BASE, PAGES);
    u_mem.clear_owners();
    stored.delete();
    stored_code.delete();
  endfunction

  task automatic run_init();
    bit [31:0] value;
    int polls;
    reg_write(A_CTRL, 32'h2);
    polls = 0;
    do begin
      reg_read(A_CTRL, value);
      polls++;
      if (polls > 2000) begin
        fail("INIT does not end");
        return;
      end
    end while (value[1]);
    reg_read(A_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("STATUS %08h after INIT, READY must be 1", value));
    end
  endtask

  // start-up: configuration, STT clear, INIT, ENABLE
  task automatic start_slice();
    write_config();
    clear_stt();
    run_init();
    reg_write(A_CTRL, 32'h1);
  endtask

  task automatic wait_responses(int limit = 100000);
    int waited;
    waited = 0;
    while (cmd_q.size() > 0 || cmd_current != null || sent_q.size() > 0 || load_q.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d commands queued, %0d without response after %0d cycles",
                       cmd_q.size(), sent_q.size(), limit));
        return;
      end
    end
    while (!u_mem.idle()) begin
      tick();
    end
  endtask

  function automatic int unsigned responses_by(longint unsigned edge_at);
    int unsigned count;
    count = 0;
    foreach (response_edges[i]) begin
      if (response_edges[i] <= edge_at) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic page_image page_of(int unsigned sectors);
    return sized_page(rnd, sectors);
  endfunction

  // ENABLE = 0 and the wait on IDLE
  //
  // Let R0 be the clk_reg edge at which ENABLE falls and the B response
  // becomes valid. The last command is offered only in the core cycle that
  // starts at R0, so it is taken at R0 + 1. A STATUS read has its AR taken
  // at R0 + 2k and samples IDLE in the cycle before R0 + 2k + 2. For k = 0
  // the read was issued before the B response and is only recorded, with
  // the cycle argument's value checked: IDLE is 1 when no tag was busy
  // before the last command. For k >= 1, IDLE must read 1 exactly when
  // every accepted command has had its response transferred by the
  // sampling edge (rsp_ready is held high, so a response transfers one
  // cycle after its tag is freed), or when the sampled cycle is the one in
  // which a command held for an earlier one on its page is issued.
  int unsigned idle_checks;
  int unsigned idle_misses;
  int unsigned window_reads;
  int unsigned late_reads;

  task automatic idle_trial(string variant, int k, bit [31:0] page, page_image image,
                            output bit idle_read, output bit all_done);
    longint unsigned start;
    longint unsigned r0;
    longint unsigned ar_edge;
    longint unsigned sample;
    longint unsigned b_rise;
    longint unsigned last_accept;
    command_item last;
    command_item first;
    bit in_window;
    bit late_window;
    int unsigned base_accepted;
    int unsigned base_responded;
    bit expected_idle;
    bit r_seen;
    bit cmd_ready_late;

    // the variant's earlier command, still in flight at R0
    first = null;
    if (variant != "alone" && variant != "store") begin
      reg_edge();
      start = cycle;
      first = store(variant == "busy" ? page + 1 : page, image, 0,
                    start + 40 + (variant == "conflict_late" || variant == "conflict_store_late" ? 1 : 0));
      while (first.accepted == 0) begin
        tick();
      end
    end

    reg_edge();
    start = cycle;
    if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
      fail("register port not ready at the start of a trial");
    end
    base_accepted = accepted_count - sent_q.size();
    base_responded = responded_count;
    s_axil_awvalid = 1;
    s_axil_awaddr = A_CTRL;
    s_axil_wvalid = 1;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hf;
    r0 = start + 4;
    ar_edge = r0 + 2 * k;
    sample = ar_edge + 2;
    if (variant == "store" || variant == "conflict_store" || variant == "conflict_store_late") begin
      last = store(page, variant == "store" ? image : page_of(2), r0);
    end else begin
      last = load(page, r0);
    end
    r_seen = 0;
    b_rise = 0;
    cmd_ready_late = 0;
    while (!r_seen || cycle < sample + 4) begin
      tick();
      if (cycle == start + 2) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      if (cycle == ar_edge - 2) begin
        if (!s_axil_arready) begin
          fail("arready low where the trial takes its AR");
        end
        s_axil_arvalid = 1;
        s_axil_araddr = A_STATUS;
      end
      if (cycle == ar_edge) begin
        s_axil_arvalid = 0;
      end
      if (s_axil_bvalid && b_rise == 0) begin
        b_rise = cycle;
      end
      if (s_axil_rvalid && !r_seen) begin
        r_seen = 1;
        idle_read = s_axil_rdata[IDLE_BIT];
        if (cycle != sample) begin
          fail($sformatf("STATUS sampled at edge %0d, the trial planned %0d", cycle, sample));
        end
      end
      if (cycle >= r0 + 1 && cmd_ready) begin
        cmd_ready_late = 1;
      end
    end
    if (b_rise != r0) begin
      fail($sformatf("B response valid from edge %0d, the trial planned R0 = %0d", b_rise, r0));
    end
    last_accept = accept_edges[accept_edges.size() - 1];
    if (last.accepted != r0 + 1 || last_accept != r0 + 1) begin
      fail($sformatf("last command taken at edge %0d, the trial planned R0 + 1 = %0d",
                     last.accepted, r0 + 1));
    end
    if (cmd_ready_late) begin
      fail("cmd_ready high after R0 + 1 with ENABLE 0");
    end

    all_done = responses_by(sample) - base_responded == accepted_count - base_accepted;
    // the held command is issued in the cycle after the first one's tag is
    // freed, which is the cycle before that response's transfer, or a LOAD
    // one cycle later while the cache still writes the STORE's fill
    in_window = first != null && first.data[47:16] == last.data[47:16] && first.responded == sample;
    late_window = first != null && first.data[47:16] == last.data[47:16] && first.responded + 1 == sample
               && !(variant == "store" || variant == "conflict_store" || variant == "conflict_store_late");
    if (k == 0) begin
      expected_idle = variant == "alone" || variant == "store";
      if (idle_read != expected_idle) begin
        fail($sformatf("%0s: read with AR at R0 saw IDLE %0d, the cycle argument gives %0d",
                       variant, idle_read, expected_idle));
      end
    end else begin
      idle_checks++;
      expected_idle = all_done || in_window || (late_window && idle_read);
      if (in_window) begin
        window_reads++;
      end
      if (late_window && idle_read) begin
        late_reads++;
      end
      if (idle_read != expected_idle) begin
        idle_misses++;
        bench_fail_later($sformatf("[%0s] %0s: read with AR at R0 + %0d saw IDLE %0d with %0d of %0d commands responded by edge R0 + %0d",
                                   run_name, variant, 2 * k, idle_read,
                                   responses_by(sample) - base_responded,
                                   accepted_count - base_accepted, 2 * k + 2));
      end
    end
    if (verbose || idle_read != expected_idle || in_window) begin
      $display("idle_wait: %0s AR at R0 + %0d, IDLE %0d, %0d of %0d responded by the sample%0s", variant,
               2 * k, idle_read, responses_by(sample) - base_responded,
               accepted_count - base_accepted, in_window ? ", the held command issues in the sampled cycle" : "");
    end

    wait_responses();
    reg_write(A_CTRL, 32'h1);
  endtask

  task automatic run_idle_wait();
    page_image image;
    string variants[$];
    start_slice();
    image = page_of(2);
    void'(store(32'h40, image));
    wait_responses();
    variants = '{"alone", "store", "busy", "conflict", "conflict_late", "conflict_store",
                 "conflict_store_late"};
    foreach (variants[v]) begin
      int k;
      int after_done;
      int offsets;
      bit idle_read;
      bit all_done;
      trial = {" ", variants[v]};
      k = 0;
      after_done = 0;
      offsets = 0;
      while (after_done < 3) begin
        if (variants[v] != "alone" && variants[v] != "busy") begin
          image = page_of(2);
        end
        idle_trial(variants[v], k, variants[v] == "store" ? 32'h41 : 32'h40, image, idle_read,
                   all_done);
        if (all_done && idle_read) begin
          after_done++;
        end
        offsets++;
        k++;
        if (k > 400) begin
          fail($sformatf("%0s: IDLE never read 1 after the responses", variants[v]));
          break;
        end
      end
      $display("idle_wait: %0s: AR at R0 to R0 + %0d, %0d reads", variants[v], 2 * (k - 1), offsets);
    end
    trial = "";
    $display("idle_wait: %0d reads with AR at R0 + 2 or later checked, %0d in the first cycle after a held command's page is freed, %0d IDLE in the second, %0d wrong",
             idle_checks, window_reads, late_reads, idle_misses);
    if (window_reads == 0) begin
      fail("no read sampled the first cycle after a held command's page is freed");
    end
  endtask

  // register reset alone, then the procedure that follows it
  task automatic reg_reset_now();
    mid_cycle();
    reg_rst_n = 0;
    #(period_ns * REG_RESET_CYCLES);
    reg_rst_n = 1;
    // the port opens 11 edges after the rise; the master waits for
    // reg_clk_phase to have been low once
    repeat (16) begin
      tick();
    end
  endtask

  // software's wait before it clears the STT, while the drivers keep
  // taking responses and pgo beats and supplying pages
  task automatic wait_before_clear(output int polls);
    bit [31:0] value;
    int waited;
    polls = 0;
    waited = 0;
    if (clear_at_once) begin
      return;
    end
    if (wait_on_idle) begin
      do begin
        reg_read(A_STATUS, value);
        polls++;
        if (polls > 5000) begin
          fail("IDLE never read 1");
          return;
        end
      end while (!value[IDLE_BIT]);
      return;
    end
    while (sent_q.size() > 0) begin
      tick();
      waited++;
      if (waited > 100000) begin
        fail($sformatf("%0d accepted commands without response", sent_q.size()));
        return;
      end
    end
  endtask

  task automatic clear_and_init();
    int polls;
    wait_before_clear(polls);
    if (verbose || run_name != "reinit_conflict" && run_name != "reset_conflict_store") begin
      $display("%0s: STT clear starts at cycle %0d after %0d reads of STATUS, %0d STT writes landed before it, %0d commands without response",
               run_name, cycle, polls, stt_writes_before_clear, sent_q.size());
    end
    clear_stt();
    write_config();
    run_init();
    reg_write(A_CTRL, 32'h1);
  endtask

  task automatic after_reg_reset();
    bit [31:0] value;
    reg_read(A_STATUS, value);
    if (value[0]) begin
      fail($sformatf("STATUS %08h after a register reset, READY must be 0", value));
    end
    clear_and_init();
  endtask

  task automatic run_reset_mid_store();
    page_image image;
    start_slice();
    stt_writes_before_clear = 0;
    image = page_of(3);
    void'(store(32'h80, image));
    while (!(pgi_current != null && pgi_beat >= 64)) begin
      tick();
    end
    reg_reset_now();
    after_reg_reset();
    void'(store(32'h81, page_of(3)));
    void'(load(32'h80));
    void'(load(32'h81));
    wait_responses();
  endtask

  // With the page input held back, the store path takes a few STOREs and
  // the park one more; the next two then wait in the input buffer.
  task automatic run_reset_buffered_store();
    longint unsigned last_accept;
    bit [31:0] waiting;
    start_slice();
    stt_writes_before_clear = 0;
    pgi_hold = 1;
    for (int i = 0; i < 8; i++) begin
      void'(store(32'h90 + 32'(i), page_of(2)));
    end
    last_accept = cycle;
    while (cycle < last_accept + 100) begin
      tick();
      if (accept_edges.size() > 0 && accept_edges[accept_edges.size() - 1] > last_accept) begin
        last_accept = accept_edges[accept_edges.size() - 1];
      end
    end
    waiting = dut.u_cmd.head_cmd[47:16];
    $display("%0s: %0d STOREs taken, command register %0d (page %0h), spare entry %0d, park %0d",
             run_name, accepted_count, dut.u_cmd.head_valid, waiting, dut.u_cmd.spare_valid,
             dut.u_cmd.park_valid);
    if (dut.u_cmd.head_valid !== 1'b1 || dut.u_cmd.park_valid !== 1'b1) begin
      fail("the setup left no STORE in the input buffer");
    end
    reg_reset_now();
    pgi_hold = 0;
    after_reg_reset();
    void'(load(waiting));
    void'(store(32'ha0, page_of(2)));
    void'(load(32'ha0));
    wait_responses();
  endtask

  // A STORE of page P waits in the command register behind a STORE of P in
  // flight, and traffic stops by ENABLE = 0 (reinit_conflict) or by a
  // register reset (reset_conflict_store). The held STORE is issued in the
  // cycle after the first one's tag is freed, and reads of STATUS sample
  // every eighth cycle, so each trial moves the first page's
  // supply by one cycle to bring that cycle under a read.
  task automatic run_held_store(bit by_reset);
    command_item first;
    command_item held;
    bit [31:0] page;
    start_slice();
    for (int shift = 0; shift < 16; shift++) begin
      trial = $sformatf(" trial %0d", shift);
      page = 32'hb0 + 32'(shift);
      stt_writes_before_clear = 0;
      first = store(page, page_of(2), 0, cycle + 30 + longint'(shift));
      held = store(page, page_of(2));
      while (held.accepted == 0) begin
        tick();
      end
      repeat (4) begin
        tick();
      end
      if (dut.u_cmd.head_valid !== 1'b1 || dut.u_cmd.head_cmd[47:16] !== page) begin
        fail("the setup left no STORE in the command register");
      end
      if (by_reset) begin
        reg_reset_now();
        after_reg_reset();
      end else begin
        reg_write(A_CTRL, 32'h0);
        clear_and_init();
      end
      wait_responses();
    end
    trial = "";
    $display("%0s: 16 trials, every STT write of the held STOREs landed before the clear", run_name);
  endtask

  // A core reset that starts while a link cache lookup is in its read
  // stage must not deliver that lookup's result inside the reset. The LOAD
  // of a page of four sectors, preloaded as software-kept tables, walks
  // three links through the link cache, and each trial starts the reset
  // one cycle later.
  int unsigned reset_cycles;
  int unsigned lookups_cut;
  int unsigned results_in_reset;
  bit core_reset_q;

  always @(negedge clk) begin
    if (dut.core_reset === 1'b1 && core_reset_q !== 1'b1 && dut.u_link_cache.read_valid === 1'b1) begin
      lookups_cut++;
    end
    if (dut.core_reset === 1'b1 && core_reset_q === 1'b1) begin
      reset_cycles++;
      if (dut.u_link_cache.result_valid !== 1'b0) begin
        results_in_reset++;
        fail("the link cache gives a result in a cycle of a core reset");
      end
    end
    core_reset_q = dut.core_reset;
  end

  task automatic core_reset_now();
    mid_cycle();
    core_rst_n = 0;
    drop_traffic();
    #(period_ns * CORE_RESET_CYCLES);
    core_rst_n = 1;
  endtask

  task automatic run_link_reset();
    page_image image;
    page_code code;
    int unsigned chain[$];
    bit [31:0] value;
    int polls;
    command_item walk;
    image = page_of(4);
    code = encode_page(image);
    for (int s = 0; s < 4; s++) begin
      chain.push_back(3000 + 2 * s);
    end
    for (int offset = 20; offset < 200; offset++) begin
      trial = $sformatf(" reset %0d cycles after the LOAD", offset);
      start_slice();
      u_mem.preload_page(32'h20, chain, code);
      stored[32'h20] = image;
      stored_code[32'h20] = code;
      walk = load(32'h20);
      while (walk.accepted == 0 || walk.accepted + longint'(offset) > cycle) begin
        tick();
      end
      core_reset_now();
      // the sweep after the release
      polls = 0;
      do begin
        reg_read(A_STATUS, value);
        polls++;
        if (polls > 1000) begin
          fail("the sweep after the core reset does not end");
          return;
        end
      end while (value[2]);
    end
    trial = "";
    $display("link_reset: %0d lookups in the read stage at the first cycle of a core reset, %0d reset cycles checked",
             lookups_cut, reset_cycles);
    if (lookups_cut == 0) begin
      fail("no core reset began with a link cache lookup in its read stage");
    end
  endtask

  // FREE, STORE and FREE of one page are taken back to back, and ENABLE is
  // written 0 while they run. The translation cache still writes the
  // STORE's fill in the cycle after the STORE's tag is freed, so the second
  // FREE (or a LOAD of the page in its place), which needs the cache's
  // lookup ready, can wait one cycle with no tag busy and is issued in the
  // next. The monitor counts the cycles in which a command waits in the
  // input buffer with no tag busy, and more than two in a row fail. A
  // trial's longest wait counts only waits that begin as a tag is freed,
  // two cycles or more after ENABLE fell. Trials vary the memory's ready
  // stalls, the cycle at which the STORE's page is supplied and the cycle
  // at which ENABLE falls, before or after the STORE is issued.
  bit wait_watch;
  bit wait_busy_q;
  bit wait_after_free;
  int unsigned enable_low;
  longint unsigned enable_fall;
  longint unsigned store_issue;
  int unsigned wait_cycles;
  int unsigned wait_longest;

  always @(negedge clk) begin
    bit waiting;
    waiting = wait_watch && dut.core_reset === 1'b0 &&
              (dut.u_cmd.head_valid === 1'b1 || dut.u_cmd.spare_valid === 1'b1) &&
              dut.u_cmd.busy === '0 && dut.u_cmd.init_req !== 1'b1 && dut.u_cmd.sweep_active !== 1'b1;
    if (waiting) begin
      if (wait_cycles == 0) begin
        wait_after_free = wait_busy_q && enable_low >= 2;
      end
      wait_cycles++;
      if (wait_cycles > 2) begin
        fail($sformatf("a command waits %0d cycles in the input buffer with no tag busy", wait_cycles));
      end
    end
    if (wait_cycles != 0 && (!waiting || dut.u_cmd.issue === 1'b1)) begin
      if (wait_after_free && wait_cycles > wait_longest) begin
        wait_longest = wait_cycles;
      end
      wait_cycles = 0;
    end
    wait_busy_q = dut.u_cmd.busy !== '0;
    enable_low = dut.u_cmd.enable === 1'b0 ? enable_low + 1 : 0;
    if (enable_low == 1) begin
      enable_fall = cycle;
    end
    if (dut.u_cmd.issue === 1'b1 && dut.u_cmd.head_cmd[7:0] === OPC_STORE) begin
      store_issue = cycle;
    end
  end

  task automatic idle_fill_trial(string variant, int unsigned supply, int unsigned enable_delay,
                                 output int unsigned longest, output bit store_running);
    command_item first;
    command_item filled;
    command_item held;
    longint unsigned start;
    bit [31:0] page;
    page = 32'h53;
    wait_longest = 0;
    store_issue = 0;
    reg_edge();
    start = cycle;
    first = free(page);
    filled = store(page, page_of(2), 0, start + longint'(supply));
    held = variant == "load" ? load(page) : free(page);
    while (held.accepted == 0) begin
      tick();
    end
    if (held.accepted != first.accepted + 2) begin
      fail($sformatf("the three commands were taken at edges %0d, %0d and %0d", first.accepted,
                     filled.accepted, held.accepted));
    end
    repeat (enable_delay) begin
      tick();
    end
    reg_write(A_CTRL, 32'h0);
    store_running = store_issue != 0 && store_issue < enable_fall;
    if (filled.responded != 0) begin
      fail("the STORE responded before ENABLE fell");
    end
    wait_responses();
    reg_write(A_CTRL, 32'h1);
    if (variant == "load") begin
      void'(free(page));
      wait_responses();
    end
    longest = wait_longest;
  endtask

  task automatic run_idle_after_fill();
    string variants[2];
    int unsigned percents[5];
    int unsigned trials;
    int unsigned hits[2];
    int unsigned running_hits[2];
    int unsigned longest;
    bit running;
    variants = '{"free", "load"};
    percents = '{100, 95, 85, 70, 50};
    trials = 0;
    start_slice();
    wait_watch = 1;
    foreach (variants[v]) begin
      hits[v] = 0;
      running_hits[v] = 0;
      foreach (percents[p]) begin
        for (int seed = 0; seed < 20; seed++) begin
          trial = $sformatf(" %0s stalls %0d%% seed %0d", variants[v], 100 - percents[p], seed);
          u_mem.set_stalls(percents[p], 64'(1000 * p + seed + 1));
          idle_fill_trial(variants[v], 20 + 5 * ((seed + p) % 12), 8 * (seed % 16), longest, running);
          trials++;
          if (longest == 2) begin
            hits[v]++;
            running_hits[v] += running;
          end
          if (verbose) begin
            $display("idle_after_fill:%0s: ENABLE fell %0s the STORE was issued, longest wait after a freed tag %0d cycles",
                     trial, running ? "after" : "before", longest);
          end
        end
      end
    end
    wait_watch = 0;
    u_mem.set_stalls(100, 1);
    trial = "";
    $display("idle_after_fill: %0d trials, %0d waited two cycles with no tag busy (FREE %0d, LOAD %0d), none longer",
             trials, hits[0] + hits[1], hits[0], hits[1]);
    $display("idle_after_fill: of those, ENABLE fell after the STORE was issued in %0d (FREE %0d, LOAD %0d)",
             running_hits[0] + running_hits[1], running_hits[0], running_hits[1]);
    foreach (variants[v]) begin
      if (running_hits[v] == 0) begin
        fail($sformatf("no %0s trial with ENABLE falling during the STORE waited two cycles with no tag busy",
                       variants[v] == "load" ? "LOAD" : "FREE"));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "idle_wait";
    end
    clear_at_once = $test$plusargs("clear_at_once");
    wait_on_idle = $test$plusargs("wait_on_idle");
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 5000000;
    end
    verbose = $test$plusargs("verbose");
    fail_limit = 1;
    core_rst_n = 0;
    reg_rst_n = 0;
    cmd_valid = 0;
    cmd_data = '0;
    rsp_ready = 1;
    pgi_valid = 0;
    pgi_data = '0;
    pgi_last = 0;
    pgo_ready = 1;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    u_mem.configure(STT_BASE, LINK_BASE, SECTOR_BASE, SPILL_BASE, PAGES, 28'(SECTORS));

    // power-up: both resets, the core released 9 cycles after the registers
    repeat (4) begin
      tick();
    end
    mid_cycle();
    #(period_ns * 12);
    reg_rst_n = 1;
    #(period_ns * 9);
    core_rst_n = 1;
    repeat (300) begin
      tick();
    end

    case (run_name)
      "idle_wait": run_idle_wait();
      "reset_mid_store": run_reset_mid_store();
      "reset_buffered_store": run_reset_buffered_store();
      "link_reset": run_link_reset();
      "idle_after_fill": run_idle_after_fill();
      "reinit_conflict": run_held_store(0);
      "reset_conflict_store": run_held_store(1);
      default: fail($sformatf("unknown run %0s", run_name));
    endcase

    if (fail_count == 0 && held_count == 0) begin
      $display("PROCEDURE PASS %0s", run_name);
    end else begin
      $display("PROCEDURE FAIL %0s: %0d failures", run_name, fail_count + held_count);
    end
    $finish;
  end

endmodule
