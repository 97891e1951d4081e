`timescale 1ns/1ps

module cps_front_tb;
  import cps_pkg::*;

  localparam int STORE_ROOM = 3;
  localparam int LOAD_ROOM = 4;
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_ERROR = 12'h008;
  localparam logic [11:0] A_PAGE_COUNT = 12'h030;
  localparam logic [11:0] A_SECTOR_LIMIT = 12'h038;
  localparam logic [11:0] A_POLICY = 12'h03C;
  localparam logic [11:0] A_STORES = 12'h040;
  localparam logic [11:0] A_LOADS = 12'h044;
  localparam logic [11:0] A_FREES = 12'h048;
  localparam logic [11:0] A_ERRORS = 12'h04C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;
  int cycle = 0;
  logic armed = 1'b0;

  task automatic check(input logic ok, input string what);
    if (ok !== 1'b1) begin
      errors++;
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, what);
    end
  endtask

  // clock and resets
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test: clock and reset, registers, command front end
  logic clk_reg;
  logic core_reset;
  logic reg_reset;
  logic reg_port_reset;
  logic sweep_start;
  logic reg_clk_phase;

  cps_clock_reset u_clock_reset (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .clk_reg       (clk_reg),
    .core_reset    (core_reset),
    .reg_reset     (reg_reset),
    .reg_port_reset (reg_port_reset),
    .sweep_start   (sweep_start),
    .reg_clk_phase (reg_clk_phase)
  );

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic enable;
  logic init_req;
  logic init_ack;
  cfg_t cfg_regs;
  cfg_t cfg;
  logic [8:0] error_bits;
  logic [8:0] error_clear;
  logic [8*32-1:0] counters;
  logic tables_ready;
  logic idle;
  logic sweeping;
  logic [31:0] free_level = 32'h0001_2345;
  logic [PTR_W-1:0] fresh_next = 28'h0ABC_DEF;
  logic [PTR_W-1:0] lost = 28'h0321_654;

  cps_csr u_csr (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .reg_port_reset (reg_port_reset),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .enable         (enable),
    .init_req       (init_req),
    .init_ack       (init_ack),
    .cfg_regs       (cfg_regs),
    .error_bits     (error_bits),
    .error_clear    (error_clear),
    .counters       (counters),
    .tables_ready   (tables_ready),
    .idle           (idle),
    .sweeping       (sweeping),
    .free_level     (free_level),
    .fresh_next     (fresh_next),
    .lost           (lost)
  );

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_data;
  logic sweep_valid;
  logic [7:0] sweep_index;
  logic stack_clear;
  logic tec_req_valid;
  logic tec_req_ready = 1'b0;
  lookup_t tec_req;
  logic tec_rsp_valid = 1'b0;
  lookup_t tec_rsp = '0;
  logic tec_hit_event = 1'b0;
  logic tec_miss_event = 1'b0;
  logic store_room = 1'b0;
  logic load_room = 1'b0;
  logic store_done_valid = 1'b0;
  done_t store_done = '0;
  logic load_done_valid = 1'b0;
  done_t load_done = '0;
  logic [TAG_W-1:0] oldest_tag;
  logic oldest_valid;
  logic link_hit_event = 1'b0;
  logic link_miss_event = 1'b0;
  logic slverr_event = 1'b0;
  logic decerr_event = 1'b0;
  logic framing_random = 1'b0;
  logic framing_event_force = 1'b0;
  logic framing_event;

  cps_cmd u_cmd (
    .clk              (clk),
    .core_reset       (core_reset),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .enable           (enable),
    .reg_reset        (reg_reset),
    .init_req         (init_req),
    .init_ack         (init_ack),
    .cfg_regs         (cfg_regs),
    .cfg              (cfg),
    .error_bits       (error_bits),
    .error_clear      (error_clear),
    .counters         (counters),
    .tables_ready     (tables_ready),
    .idle             (idle),
    .sweeping         (sweeping),
    .sweep_start      (sweep_start),
    .sweep_valid      (sweep_valid),
    .sweep_index      (sweep_index),
    .stack_clear      (stack_clear),
    .tec_req_valid    (tec_req_valid),
    .tec_req_ready    (tec_req_ready),
    .tec_req          (tec_req),
    .tec_rsp_valid    (tec_rsp_valid),
    .tec_rsp          (tec_rsp),
    .tec_hit_event    (tec_hit_event),
    .tec_miss_event   (tec_miss_event),
    .store_room       (store_room),
    .load_room        (load_room),
    .store_done_valid (store_done_valid),
    .store_done       (store_done),
    .load_done_valid  (load_done_valid),
    .load_done        (load_done),
    .oldest_tag       (oldest_tag),
    .oldest_valid     (oldest_valid),
    .free_open        (),
    .spill_busy       (1'b0),
    .link_hit_event   (link_hit_event),
    .link_miss_event  (link_miss_event),
    .slverr_event     (slverr_event),
    .decerr_event     (decerr_event),
    .framing_event    (framing_event)
  );

  // register clock phase monitor
  // clk edges of the register reset's sequence, the first edge after a pin
  // change being 1: the gate is held open from GATE_OPEN_EDGE after the fall
  // to GATE_CLOSE_EDGE after the rise
  localparam int GATE_OPEN_EDGE = 8;
  localparam int GATE_CLOSE_EDGE = 7;

  int reg_edges = 0;
  int reg_edges_seen = 0;
  int reg_fall_cycle = 0;
  int reg_rise_cycle = 0;
  logic reg_pin_low = 1'b1;
  logic phase_before = 1'b0;
  logic rose_last = 1'b0;
  logic phase_checks = 1'b0;
  int rose_at [$];

  always @(posedge clk_reg) begin
    reg_edges++;
  end

  always @(negedge clk) begin
    logic rose;
    logic wanted;
    rose = reg_edges != reg_edges_seen;
    reg_edges_seen = reg_edges;
    if (rose) begin
      rose_at.push_back(cycle);
    end
    wanted = !rose_last;
    if (cycle >= reg_fall_cycle + GATE_OPEN_EDGE && (reg_pin_low || cycle <= reg_rise_cycle + GATE_CLOSE_EDGE)) begin
      wanted = 1'b1;
    end
    if (phase_checks) begin
      check(rose == phase_before, "reg_clk_phase does not match the clk_reg edge");
      check(rose == wanted, rose ? "clk_reg rose outside the register reset's sequence" :
            "clk_reg missed an edge of the register reset's sequence");
    end
    if (!reg_rst_n && !reg_pin_low) begin
      reg_pin_low = 1'b1;
      reg_fall_cycle = cycle;
    end else if (reg_rst_n && reg_pin_low) begin
      reg_pin_low = 1'b0;
      reg_rise_cycle = cycle;
    end
    rose_last = rose;
    phase_before = reg_clk_phase;
  end

  // no transfer completes on a clk_reg edge that loads the reset values
  always @(posedge clk_reg) begin
    if (phase_checks && reg_reset) begin
      check(!(s_axil_awvalid && s_axil_awready) && !(s_axil_wvalid && s_axil_wready) &&
            !(s_axil_arvalid && s_axil_arready) && !(s_axil_bvalid && s_axil_bready) &&
            !(s_axil_rvalid && s_axil_rready), "register transfer completed on a reset edge");
    end
  end

  // ready patterns of the sinks: 0 always high, 1 random one-cycle pulses,
  // 2 long stalls broken by single pulses
  localparam int SINK_R = 0;
  localparam int SINK_B = 1;
  localparam int SINK_RSP = 2;
  int reg_sink = 1;
  int sink_stall [3] = '{0, 0, 0};

  function automatic logic sink_ready(input int mode, input int sink);
    if (mode == 0) begin
      return 1'b1;
    end
    if (mode == 1) begin
      return $urandom_range(0, 2) == 0;
    end
    if (sink_stall[sink] > 0) begin
      sink_stall[sink]--;
      return 1'b0;
    end
    sink_stall[sink] = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(8, 80);
    return 1'b1;
  endfunction

  always @(posedge clk_reg) begin
    s_axil_rready <= sink_ready(reg_sink, SINK_R);
    s_axil_bready <= sink_ready(reg_sink, SINK_B);
  end

  // R and B hold until their handshakes, and every read and write gets
  // exactly one response
  logic r_wait = 1'b0;
  logic [31:0] r_data_held;
  logic [1:0] r_resp_held;
  logic b_wait = 1'b0;
  logic [1:0] b_resp_held;
  int ar_count = 0;
  int r_count = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int r_stalled = 0;
  int b_stalled = 0;

  always @(posedge clk_reg) begin
    if (reg_port_reset) begin
      r_wait <= 1'b0;
      b_wait <= 1'b0;
      ar_count = 0;
      r_count = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
    end else begin
      if (r_wait) begin
        check(s_axil_rvalid && s_axil_rdata == r_data_held && s_axil_rresp == r_resp_held,
              "R changed before its handshake");
      end
      if (b_wait) begin
        check(s_axil_bvalid && s_axil_bresp == b_resp_held, "B changed before its handshake");
      end
      r_wait <= s_axil_rvalid && !s_axil_rready;
      r_data_held <= s_axil_rdata;
      r_resp_held <= s_axil_rresp;
      b_wait <= s_axil_bvalid && !s_axil_bready;
      b_resp_held <= s_axil_bresp;
      r_stalled += (s_axil_rvalid && !s_axil_rready) ? 1 : 0;
      b_stalled += (s_axil_bvalid && !s_axil_bready) ? 1 : 0;
      if (s_axil_arvalid && s_axil_arready) begin
        check(r_count == ar_count, "read accepted before the last read's response");
        ar_count++;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        check(r_count < ar_count, "read response taken twice");
        r_count++;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        check(b_count == aw_count, "write address accepted before the last write's response");
        aw_count++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        check(b_count == w_count, "write data accepted before the last write's response");
        w_count++;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        check(b_count < aw_count && b_count < w_count, "write response taken twice");
        b_count++;
      end
    end
  end

  task automatic register_counts_check();
    check(r_count == ar_count && b_count == aw_count && b_count == w_count,
          $sformatf("register port lost a response: %0d/%0d reads, %0d/%0d/%0d writes",
                    r_count, ar_count, b_count, aw_count, w_count));
  endtask

  // a response holds until its handshake
  logic rsp_wait = 1'b0;
  logic [63:0] rsp_data_held;
  int rsp_taken = 0;
  int rsp_stalled = 0;

  always @(posedge clk) begin
    if (core_reset || !armed) begin
      rsp_wait <= 1'b0;
    end else begin
      if (rsp_wait) begin
        check(rsp_valid && rsp_data == rsp_data_held, "response changed before its handshake");
      end
      rsp_wait <= rsp_valid && !rsp_ready;
      rsp_data_held <= rsp_data;
      rsp_taken += (rsp_valid && rsp_ready) ? 1 : 0;
      rsp_stalled += (rsp_valid && !rsp_ready) ? 1 : 0;
    end
  end

  // the directed cases take over rsp_ready from the sink
  logic rsp_sink_ready = 1'b0;
  logic rsp_directed = 1'b0;
  logic rsp_directed_ready = 1'b0;

  assign rsp_ready = rsp_directed ? rsp_directed_ready : rsp_sink_ready;

  // reset monitors
  logic core_reset_prev = 1'b0;
  logic reg_reset_prev = 1'b0;

  logic enable_prev = 1'b0;

  always @(posedge clk) begin
    if (armed && cmd_ready) begin
      check(tables_ready && !sweeping && enable_prev, "cmd_ready without READY, ENABLE or with a sweep");
    end
    enable_prev <= enable;
    if (armed && core_reset && core_reset_prev) begin
      check(!cmd_ready && !rsp_valid && !tec_req_valid, "core port active in reset");
    end
    core_reset_prev <= core_reset;
  end

  always @(posedge clk_reg) begin
    if (phase_checks) begin
      check(!(s_axil_bvalid && (s_axil_awready || s_axil_wready)), "second write accepted");
      check(!(s_axil_rvalid && s_axil_arready), "second read accepted");
    end
    if (phase_checks && reg_reset && reg_reset_prev) begin
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
            "register port active in reset");
    end
    reg_reset_prev <= reg_reset;
  end

  // sweep monitor
  int sweeps = 0;
  int sweep_run = 0;
  int stack_clears = 0;
  int busy_model = 0;

  always @(posedge clk) begin
    if (!armed) begin
      sweep_run <= 0;
    end else if (sweep_valid) begin
      check(sweep_index == 8'(sweep_run), "sweep index out of order");
      sweep_run <= sweep_run + 1;
    end else begin
      if (sweep_run != 0) begin
        check(sweep_run == 256, $sformatf("sweep ran %0d cycles", sweep_run));
        sweeps <= sweeps + 1;
      end
      sweep_run <= 0;
    end
    if (armed && stack_clear) begin
      stack_clears <= stack_clears + 1;
      check(busy_model == 0, "INIT started with commands in flight");
      check(cfg == cfg_regs, "configuration copy not loaded");
      check(sweep_valid && sweep_index == 8'd0, "stack_clear outside the first sweep cycle");
    end
    if (armed && sweep_valid) begin
      check(!tec_req_valid, "lookup during the sweep");
    end
  end

  // drivers change inputs just after a clock edge, and a handshake is
  // judged from the values in the cycle before the edge that takes it
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #0.01;
  endtask

  task automatic reg_cycles(input int n);
    repeat (n) @(posedge clk_reg);
    #0.01;
  endtask

  // register port driver
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [1:0] want, input int w_delay = 0);
    logic aw_done;
    logic w_done;
    logic aw_take;
    logic w_take;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = addr;
    if (w_delay == 0) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
    end
    for (int n = 0; !(aw_done && w_done); n++) begin
      aw_take = s_axil_awvalid && s_axil_awready;
      w_take = s_axil_wvalid && s_axil_wready;
      reg_cycles(1);
      if (aw_take) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end else if (!w_done && n + 1 >= w_delay) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
      end
    end
    while (!(s_axil_bvalid && s_axil_bready)) begin
      reg_cycles(1);
    end
    check(s_axil_bresp == want, $sformatf("write 0x%03x bresp %0d", addr, s_axil_bresp));
    reg_cycles(1);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    while (!s_axil_arready) begin
      reg_cycles(1);
    end
    reg_cycles(1);
    s_axil_arvalid = 1'b0;
    while (!(s_axil_rvalid && s_axil_rready)) begin
      reg_cycles(1);
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    reg_cycles(1);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    check(data == want && resp == want_resp,
          $sformatf("read 0x%03x gave 0x%08x/%0d, expected 0x%08x/%0d", addr, data, resp, want, want_resp));
  endtask

  // command model
  typedef struct {
    logic [7:0] id;
    logic [7:0] opcode;
    logic [31:0] page;
    logic [3:0] status;
    logic [3:0] count;
    logic [15:0] length;
  } expect_t;

  typedef struct {
    logic [TAG_W-1:0] tag;
    logic [7:0] opcode;
    logic [31:0] page;
    logic [3:0] status;
    int due;
  } item_t;

  expect_t expected [$];
  item_t store_items [$];
  item_t load_items [$];
  lookup_t cache_pipe [$];
  int cache_due [$];
  int store_reserved = 0;
  int load_reserved = 0;
  int page_busy [logic [31:0]];
  int next_tag = 0;
  // tags issued and not yet sent to the cache, in issue order
  typedef struct {
    logic [TAG_W-1:0] tag;
    logic store;
  } unsent_t;
  unsent_t unsent [$];
  int retired = 0;
  int rsp_seen = 0;
  int count_model [8];
  logic [8:0] error_model = '0;
  int handshake_cycle = -10;
  int lookup_cycle = -10;
  logic traffic_events = 1'b0;
  int cache_block = 0;
  int rsp_block = 0;
  int room_block = 0;
  int engine_delay = 40;
  logic [3:0] engine_status = ST_OK;

  function automatic logic [3:0] result_status(input logic [7:0] opcode, input logic [31:0] page);
    if (engine_status != ST_OK) begin
      return engine_status;
    end
    if (opcode == OP_STORE) begin
      return (page % 7 == 6) ? ST_TOO_LARGE : ST_OK;
    end else if (opcode == OP_LOAD) begin
      return (page % 5 == 3) ? ST_ABSENT : ST_OK;
    end else begin
      return (page % 4 == 2) ? ST_ABSENT : ST_OK;
    end
  endfunction

  function automatic logic [3:0] result_count(input logic [7:0] opcode, input logic [31:0] page);
    if (result_status(opcode, page) == ST_ABSENT) begin
      return 4'd0;
    end
    return 4'(page % 8 + 1);
  endfunction

  function automatic logic [15:0] result_length(input logic [7:0] opcode, input logic [31:0] page);
    if (result_status(opcode, page) == ST_ABSENT) begin
      return 16'd0;
    end
    return 16'(32 * (page % 100) + 32);
  endfunction

  function automatic expect_t predict(input logic [95:0] data);
    expect_t e;
    logic known;
    e.opcode = data[7:0];
    e.id = data[15:8];
    e.page = data[47:16];
    known = e.opcode == OP_STORE || e.opcode == OP_LOAD || e.opcode == OP_FREE;
    if (!known || data[95:48] != 0) begin
      e.status = ST_INVALID;
    end else if (e.page >= cfg.page_count) begin
      e.status = ST_RANGE;
    end else begin
      e.status = result_status(e.opcode, e.page);
    end
    if (e.status == ST_INVALID || e.status == ST_RANGE) begin
      e.count = 4'd0;
      e.length = 16'd0;
    end else begin
      e.count = result_count(e.opcode, e.page);
      e.length = result_length(e.opcode, e.page);
    end
    return e;
  endfunction

  task automatic flush_model();
    expected.delete();
    store_items.delete();
    load_items.delete();
    cache_pipe.delete();
    cache_due.delete();
    store_reserved = 0;
    load_reserved = 0;
    page_busy.delete();
    next_tag = 0;
    unsent.delete();
    retired = 0;
    busy_model = 0;
    for (int i = 0; i < 8; i++) begin
      count_model[i] = 0;
    end
    error_model = '0;
    rsp_taken = 0;
  endtask

  // fake cache, fake engines, response sink
  logic [3:0] start_history = '0;

  always @(posedge clk) begin
    logic started;
    if (core_reset || !armed) begin
      start_history <= '0;
      tec_req_ready <= 1'b0;
      tec_rsp_valid <= 1'b0;
      store_done_valid <= 1'b0;
      load_done_valid <= 1'b0;
      tec_hit_event <= 1'b0;
      tec_miss_event <= 1'b0;
      store_room <= 1'b0;
      load_room <= 1'b0;
      rsp_sink_ready <= 1'b0;
      cache_pipe.delete();
      cache_due.delete();
      store_items.delete();
      load_items.delete();
    end else begin
      // command handshake
      if (cmd_valid && cmd_ready) begin
        expected.push_back(predict(cmd_data));
        handshake_cycle = cycle;
      end

      // lookup requests
      started = tec_req_valid && tec_req_ready;
      if (tec_req_valid) begin
        check(tec_req_ready, "lookup valid without ready");
        check(tec_req.opcode == OP_STORE || tec_req.status == ST_OK, "errored load or free sent to the cache");
      end
      if (u_cmd.issue) begin
        if (u_cmd.head_lookup) begin
          unsent.push_back('{tag: TAG_W'(next_tag), store: u_cmd.head_store});
        end
        next_tag++;
        busy_model++;
      end
      if (u_cmd.retire) begin
        retired++;
        busy_model--;
      end
      if (started) begin
        check(tec_req.opcode == OP_STORE ? store_room : load_room, "lookup without engine room");
        lookup_cycle = cycle;
        // tags reach the cache in issue order, except that a LOAD or FREE
        // may pass the one STORE held in the park
        if (unsent.size() > 0 && tec_req.tag == unsent[0].tag) begin
          check(unsent[0].store == (tec_req.opcode == OP_STORE), "opcode of the tag");
          unsent.pop_front();
        end else if (unsent.size() > 1 && unsent[0].store && tec_req.tag == unsent[1].tag) begin
          check(!unsent[1].store && tec_req.opcode != OP_STORE, "STORE passed a STORE");
          unsent.delete(1);
        end else begin
          check(1'b0, "tag out of order");
        end
        if (tec_req.status == ST_OK) begin
          check(!page_busy.exists(tec_req.page), $sformatf("page %0d issued twice", tec_req.page));
          page_busy[tec_req.page] = 1;
        end
        cache_pipe.push_back(tec_req);
        cache_due.push_back(cycle + 3);
        if (tec_req.opcode == OP_STORE) begin
          store_reserved++;
        end else begin
          load_reserved++;
        end
      end
      check(unsent.size() == 0 || (unsent.size() == 1 && unsent[0].store), "a command other than one parked STORE held back");
      start_history <= {start_history[2:0], started};
      tec_req_ready <= !started && !start_history[1] && (cache_block == 0 || $urandom_range(0, 3) != 0);

      // cache result after three cycles
      tec_rsp_valid <= 1'b0;
      tec_hit_event <= 1'b0;
      tec_miss_event <= 1'b0;
      if (cache_due.size() > 0 && cache_due[0] <= cycle + 1) begin
        item_t it;
        logic hit;
        hit = 1'($urandom_range(0, 1));
        tec_rsp_valid <= 1'b1;
        tec_rsp <= cache_pipe[0];
        tec_hit_event <= hit;
        tec_miss_event <= !hit;
        count_model[hit ? 4 : 5]++;
        it.tag = cache_pipe[0].tag;
        it.opcode = cache_pipe[0].opcode;
        it.page = cache_pipe[0].page;
        it.status = cache_pipe[0].status;
        it.due = cycle + 1 + $urandom_range(1, engine_delay);
        if (it.opcode == OP_STORE) begin
          store_items.push_back(it);
        end else begin
          load_items.push_back(it);
        end
        void'(cache_pipe.pop_front());
        void'(cache_due.pop_front());
      end

      // engines finish in any order
      store_done_valid <= 1'b0;
      load_done_valid <= 1'b0;
      for (int side = 0; side < 2; side++) begin
        int pick;
        item_t it;
        done_t d;
        pick = -1;
        if (side == 0) begin
          for (int i = 0; i < store_items.size(); i++) begin
            if (store_items[i].due <= cycle && (pick < 0 || $urandom_range(0, 1) == 1)) begin
              pick = i;
            end
          end
        end else begin
          for (int i = 0; i < load_items.size(); i++) begin
            if (load_items[i].due <= cycle && (pick < 0 || $urandom_range(0, 1) == 1)) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          it = (side == 0) ? store_items[pick] : load_items[pick];
          d.tag = it.tag;
          if (it.status != ST_OK) begin
            d.status = it.status;
            d.count = 4'hF;
            d.length = 16'hFFFF;
          end else begin
            d.status = result_status(it.opcode, it.page);
            d.count = result_count(it.opcode, it.page);
            d.length = result_length(it.opcode, it.page);
          end
          if (it.status == ST_OK) begin
            page_busy.delete(it.page);
          end
          if (side == 0) begin
            store_done_valid <= 1'b1;
            store_done <= d;
            store_items.delete(pick);
            store_reserved--;
          end else begin
            load_done_valid <= 1'b1;
            load_done <= d;
            load_items.delete(pick);
            load_reserved--;
          end
        end
      end
      store_room <= store_reserved < STORE_ROOM && (room_block == 0 || $urandom_range(0, 3) != 0);
      load_room <= load_reserved < LOAD_ROOM && (room_block == 0 || $urandom_range(0, 3) != 0);

      // responses
      if (rsp_valid && rsp_ready) begin
        expect_t e;
        check(expected.size() > 0, "response without a command");
        if (expected.size() > 0) begin
          e = expected.pop_front();
          check(rsp_data == {24'b0, e.length, e.count, e.status, e.opcode, e.id},
                $sformatf("response 0x%016x, expected id %0d op %0d page %0d status %0d count %0d length %0d",
                          rsp_data, e.id, e.opcode, e.page, e.status, e.count, e.length));
          count_model[0] += (e.opcode == OP_STORE) ? 1 : 0;
          count_model[1] += (e.opcode == OP_LOAD) ? 1 : 0;
          count_model[2] += (e.opcode == OP_FREE) ? 1 : 0;
          count_model[3] += (e.status != ST_OK) ? 1 : 0;
          if (e.status != ST_OK) begin
            error_model[e.status - 1] = 1'b1;
          end
        end
        rsp_seen++;
      end
      rsp_sink_ready <= sink_ready(rsp_block, SINK_RSP);

      // oldest tag in flight
      check(oldest_valid == (next_tag != retired + (u_cmd.issue ? 1 : 0) - (u_cmd.retire ? 1 : 0)),
            "oldest_valid");
      if (oldest_valid) begin
        check(oldest_tag == TAG_W'(retired - (u_cmd.retire ? 1 : 0)), "oldest_tag");
      end
    end
  end

  // random events
  always @(posedge clk) begin
    logic hit;
    logic miss;
    logic [2:0] events;
    hit = traffic_events && $urandom_range(0, 9) == 0;
    miss = traffic_events && $urandom_range(0, 9) == 0;
    events = '0;
    if (traffic_events && $urandom_range(0, 63) == 0) begin
      events[$urandom_range(0, 2)] = 1'b1;
    end
    link_hit_event <= hit;
    link_miss_event <= miss;
    framing_random <= events[0];
    slverr_event <= events[1];
    decerr_event <= events[2];
    if (!core_reset) begin
      count_model[6] += hit ? 1 : 0;
      count_model[7] += miss ? 1 : 0;
      error_model[8:6] = error_model[8:6] | events;
    end
  end

  // command driver
  logic traffic_stop = 1'b0;

  task automatic send(input logic [95:0] data);
    cmd_valid = 1'b1;
    cmd_data = data;
    while (!cmd_ready && !traffic_stop) begin
      cycles(1);
    end
    if (!traffic_stop) begin
      cycles(1);
    end
    cmd_valid = 1'b0;
  endtask

  function automatic logic [95:0] command(input logic [7:0] opcode, input logic [7:0] id, input logic [31:0] page);
    return {48'b0, page, id, opcode};
  endfunction

  function automatic logic [95:0] random_command(input logic [7:0] id);
    logic [95:0] data;
    int kind;
    kind = $urandom_range(0, 19);
    data = command(OP_LOAD, id, 32'($urandom_range(0, 13)));
    if (kind < 6) begin
      data[7:0] = OP_STORE;
    end else if (kind < 12) begin
      data[7:0] = OP_LOAD;
    end else if (kind < 17) begin
      data[7:0] = OP_FREE;
    end else if (kind == 17) begin
      data[7:0] = 8'($urandom_range(4, 255));
    end else if (kind == 18) begin
      data[48 + $urandom_range(0, 47)] = 1'b1;
    end else begin
      data[47:16] = $urandom;
    end
    return data;
  endfunction

  task automatic traffic(input int n, input int gap);
    for (int i = 0; i < n && !traffic_stop; i++) begin
      send(random_command(8'(i)));
      if (gap > 0) begin
        cycles($urandom_range(0, gap));
      end
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((expected.size() > 0 || busy_model != 0) && limit < 5000) begin
      cycles(1);
      limit++;
    end
    check(expected.size() == 0, $sformatf("%0d responses missing", expected.size()));
    check(!rsp_valid && rsp_taken == retired, $sformatf("%0d responses taken, %0d retired", rsp_taken, retired));
  endtask

  // register checks
  task automatic check_reset_values();
    expect_read(A_CTRL, 32'h0);
    expect_read(A_ERROR, 32'h0);
    for (int a = 'h010; a <= 'h034; a += 4) begin
      expect_read(12'(a), 32'h0);
    end
    expect_read(A_SECTOR_LIMIT, 32'h8);
    expect_read(A_POLICY, 32'h42);
  endtask

  task automatic configure(input logic [31:0] pages);
    axil_write(12'h010, 32'h1234_56FF, 4'hF, OKAY);
    axil_write(12'h014, 32'hFFFF_FFA5, 4'hF, OKAY);
    axil_write(12'h018, 32'h8765_4321, 4'hF, OKAY, 2);
    axil_write(12'h01C, 32'h0000_003C, 4'h1, OKAY);
    axil_write(12'h020, 32'hFFFF_FFFF, 4'hF, OKAY);
    axil_write(12'h024, 32'h0000_0077, 4'hF, OKAY);
    axil_write(12'h028, 32'h0BAD_F00D, 4'hF, OKAY, 1);
    axil_write(12'h02C, 32'h0000_0012, 4'hF, OKAY);
    axil_write(A_PAGE_COUNT, pages, 4'hF, OKAY);
    axil_write(12'h034, 32'hFFFF_FFFF, 4'hF, OKAY);
    axil_write(A_SECTOR_LIMIT, 32'h0000_0005, 4'hF, OKAY);
    axil_write(A_POLICY, 32'hFFFF_FF1B, 4'hF, OKAY);
    expect_read(12'h010, 32'h1234_56E0);
    expect_read(12'h014, 32'h0000_00A5);
    expect_read(12'h018, 32'h8765_4320);
    expect_read(12'h01C, 32'h0000_003C);
    expect_read(12'h020, 32'hFFFF_FE00);
    expect_read(12'h024, 32'h0000_0077);
    expect_read(12'h028, 32'h0BAD_F000);
    expect_read(12'h02C, 32'h0000_0012);
    expect_read(A_PAGE_COUNT, pages);
    expect_read(12'h034, 32'h0FFF_FFFF);
    expect_read(A_SECTOR_LIMIT, 32'h5);
    expect_read(A_POLICY, 32'h1B);
    check(cfg_regs.stt_base == 40'hA5_1234_56E0, "stt base field");
    check(cfg_regs.link_base == 40'h3C_8765_4320, "link base field");
    check(cfg_regs.sector_base == 40'h77_FFFF_FE00, "sector base field");
    check(cfg_regs.spill_base == 40'h12_0BAD_F000, "spill base field");
    check(cfg_regs.page_count == pages, "page count field");
    check(cfg_regs.sector_count == 28'hFFF_FFFF, "sector count field");
    check(cfg_regs.sector_limit == 4'd5, "sector limit field");
    check(cfg_regs.rank_store_fill == 2'd3 && cfg_regs.rank_load_fill == 2'd2 && cfg_regs.rank_load_hit == 2'd1
          && cfg_regs.rank_store_hit == 2'd0, "policy fields");
  endtask

  task automatic run_init(input logic en);
    logic [31:0] data;
    logic [1:0] resp;
    int polls;
    int clears;
    clears = stack_clears;
    axil_write(A_CTRL, {30'b0, 1'b1, en}, 4'h1, OKAY);
    polls = 0;
    do begin
      axil_read(A_CTRL, data, resp);
      polls++;
    end while (data[1] && polls < 400);
    check(!data[1], "INIT did not finish");
    check(stack_clears == clears + 1, "stack_clear did not pulse once");
    axil_read(A_STATUS, data, resp);
    check(data[0] && data[2] == 1'b0, "STATUS after INIT");
    check(cfg == cfg_regs, "configuration copy differs");
  endtask

  task automatic reset_pulse(input logic core, input logic regs, input int length);
    cycles(1);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (regs) begin
      reg_rst_n = 1'b0;
    end
    cycles(length);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // phase of clk_reg after a register reset at minimum length
  task automatic register_reset_in_phase(input logic rising);
    int start;
    logic [31:0] data;
    logic [1:0] resp;
    logic last_open;
    logic first_gap;
    logic first_half;
    // align: the reset falls right after a clk edge that is (or is not) a clk_reg edge
    cycles(1);
    while (reg_clk_phase != rising) begin
      cycles(1);
    end
    cycles(1);
    start = cycle;
    reg_rst_n = 1'b0;
    cycles(10);
    check(cfg.page_count == 32'd12 && cfg_regs.page_count == 32'd0, "configuration copy in the register reset");
    reg_rst_n = 1'b1;
    // the master starts once reg_clk_phase alternates again
    while (reg_clk_phase) begin
      cycles(1);
    end
    axil_write(A_PAGE_COUNT, 32'd77, 4'hF, OKAY);
    last_open = 1'b0;
    first_gap = 1'b1;
    first_half = 1'b0;
    foreach (rose_at[i]) begin
      last_open |= rose_at[i] == start + 10 + GATE_CLOSE_EDGE;
      first_gap &= rose_at[i] != start + 10 + GATE_CLOSE_EDGE + 1;
      first_half |= rose_at[i] == start + 10 + GATE_CLOSE_EDGE + 2;
    end
    check(last_open && first_gap && first_half, $sformatf("clk_reg phase after the register reset (start %0d)", start));
    expect_read(A_PAGE_COUNT, 32'd77);
    expect_read(A_POLICY, 32'h42);
    axil_read(A_CTRL, data, resp);
    check(data == 32'h0 && !enable, "ENABLE survived the register reset");
  endtask

  // directed checks of the command path
  task automatic hit_latency();
    cycles(10);
    send(command(OP_LOAD, 8'hA1, 32'd1));
    cycles(2);
    check(lookup_cycle == handshake_cycle + 1, $sformatf("lookup %0d cycles after the handshake",
          lookup_cycle - handshake_cycle));
    drain();
  endtask

  task automatic same_page_pair();
    send(command(OP_STORE, 8'h10, 32'd4));
    send(command(OP_LOAD, 8'h11, 32'd4));
    send(command(OP_FREE, 8'h12, 32'd4));
    send(command(OP_LOAD, 8'h13, 32'd5));
    send(command(8'h07, 8'h14, 32'd4));
    send(command(OP_LOAD, 8'h15, 32'd400));
    send(command(OP_STORE, 8'h16, 32'd400));
    send({48'h1, 32'd4, 8'h17, OP_STORE});
    drain();
  endtask

  task automatic error_bits_check();
    logic [31:0] data;
    logic [1:0] resp;
    cycles(20);
    axil_read(A_ERROR, data, resp);
    check(data[8:0] == error_model, $sformatf("ERROR 0x%03x, expected 0x%03x", data[8:0], error_model));
    axil_write(A_ERROR, 32'h0000_0102, 4'h3, OKAY);
    error_model = error_model & ~9'h102;
    cycles(4);
    expect_read(A_ERROR, {23'b0, error_model});
    axil_write(A_ERROR, 32'h0000_01FF, 4'h1, OKAY);
    error_model = error_model & ~9'h0FF;
    cycles(4);
    expect_read(A_ERROR, {23'b0, error_model});
    axil_write(A_ERROR, 32'h0000_01FF, 4'h3, OKAY);
    error_model = '0;
    cycles(4);
    expect_read(A_ERROR, 32'h0);
    // an event in the first clear cycle stays
    framing_event_force = 1'b1;
    axil_write(A_ERROR, 32'h0000_0040, 4'h1, OKAY);
    cycles(4);
    framing_event_force = 1'b0;
    expect_read(A_ERROR, 32'h0000_0040);
    axil_write(A_ERROR, 32'h0000_0040, 4'h1, OKAY);
    cycles(4);
    expect_read(A_ERROR, 32'h0);
  endtask

  // drives framing_event high in the first cycle of every error_clear pulse
  logic error_clear_prev = 1'b0;

  always @(posedge clk) begin
    error_clear_prev <= |error_clear;
  end

  assign framing_event = framing_random | (framing_event_force && (|error_clear) && !error_clear_prev);

  task automatic counters_check();
    logic [31:0] data;
    logic [1:0] resp;
    cycles(20);
    for (int i = 0; i < 8; i++) begin
      axil_read(12'(A_STORES + 4 * i), data, resp);
      check(data == 32'(count_model[i]) && resp == OKAY,
            $sformatf("counter %0d reads %0d, expected %0d", i, data, count_model[i]));
    end
  endtask

  // a response against an ERROR clear or a register read, edge by edge
  int rsp_edge = 0;
  int clear_edge = 0;
  int sample_edge = 0;

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      rsp_edge = cycle;
    end
    if ((|error_clear) && !error_clear_prev) begin
      clear_edge = cycle;
    end
    if (reg_clk_phase && u_csr.read_now) begin
      sample_edge = cycle;
    end
  end

  function automatic logic [95:0] status_command(input logic [3:0] status);
    case (status)
      ST_TOO_LARGE: return command(OP_STORE, 8'hE1, 32'd6);
      ST_RANGE: return command(OP_LOAD, 8'hE2, 32'd400);
      ST_ABSENT: return command(OP_FREE, 8'hE3, 32'd2);
      ST_NO_SECTOR: return command(OP_STORE, 8'hE4, 32'd1);
      ST_BUS_ERROR: return command(OP_LOAD, 8'hE5, 32'd1);
      default: return command(8'h07, 8'hE6, 32'd1);
    endcase
  endfunction

  task automatic hold_response(input logic [95:0] data, input logic [3:0] status);
    rsp_directed = 1'b1;
    rsp_directed_ready = 1'b0;
    engine_status = (status == ST_NO_SECTOR || status == ST_BUS_ERROR) ? status : ST_OK;
    send(data);
    while (!rsp_valid) begin
      cycles(1);
    end
    engine_status = ST_OK;
  endtask

  // rsp_ready high in the one cycle that ends on the given clk edge from now
  task automatic response_at(input int edge_number);
    cycles(edge_number - 1);
    rsp_directed_ready = 1'b1;
    cycles(1);
    rsp_directed_ready = 1'b0;
  endtask

  // The write starts just after a clk_reg edge with AWREADY and WREADY high,
  // so it is taken on clk edge 2, carried out on edge 4 and clears on edge
  // 5. A response transferred before edge 5 is cleared with the write, one
  // transferred on edge 5 or later keeps its bit.
  task automatic clear_against_response(input logic [3:0] status, input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    logic [8:0] mask;
    logic [8:0] want;
    int start;
    mask = 9'(1) << (status - 1);
    hold_response(status_command(status), status);
    do begin
      reg_cycles(1);
    end while (!(s_axil_awready && s_axil_wready));
    start = cycle;
    fork
      axil_write(A_ERROR, {23'b0, mask}, 4'h1, OKAY);
      response_at(5 + offset);
    join
    check(clear_edge >= start && rsp_edge >= start && rsp_edge - clear_edge == offset,
          $sformatf("response %0d clk edges from the ERROR clear, planned %0d", rsp_edge - clear_edge, offset));
    want = (offset >= 0) ? mask : 9'b0;
    cycles(4);
    axil_read(A_ERROR, data, resp);
    check(data == {23'b0, want},
          $sformatf("ERROR 0x%03x with a status %0d response %0d clk edges from the clear, expected 0x%03x",
                    data[8:0], status, offset, want));
    axil_write(A_ERROR, {23'b0, mask}, 4'h1, OKAY);
    error_model = '0;
  endtask

  // The read starts just after a clk_reg edge with ARREADY high, so its
  // address is taken on clk edge 2 and the register is sampled on edge 4.
  task automatic read_against_response(input logic [95:0] command_data, input logic [3:0] status,
                                       input logic [11:0] addr, input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] want;
    int start;
    hold_response(command_data, status);
    do begin
      reg_cycles(1);
    end while (!s_axil_arready);
    start = cycle;
    fork
      axil_read(addr, data, resp);
      response_at(4 - offset);
    join
    check(rsp_edge >= start && sample_edge >= start && sample_edge - rsp_edge == offset,
          $sformatf("read of 0x%03x sampled %0d clk edges after the response, planned %0d",
                    addr, sample_edge - rsp_edge, offset));
    if (addr == A_ERROR) begin
      want = {23'b0, error_model};
    end else begin
      want = 32'(count_model[(addr - A_STORES) / 4]);
    end
    check(data == want && resp == OKAY,
          $sformatf("read of 0x%03x sampled %0d clk edges after a status %0d response gave 0x%08x, expected 0x%08x",
                    addr, offset, status, data, want));
    if (error_model != 0) begin
      axil_write(A_ERROR, {23'b0, error_model}, 4'h1, OKAY);
      error_model = '0;
    end
  endtask

  task automatic response_races();
    expect_read(A_ERROR, 32'h0);
    for (int status = 1; status <= 6; status++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        clear_against_response(4'(status), offset);
      end
    end
    for (int offset = 1; offset <= 3; offset++) begin
      read_against_response(command(OP_STORE, 8'hD0, 32'd1), ST_OK, A_STORES, offset);
      read_against_response(command(OP_LOAD, 8'hD1, 32'd1), ST_OK, A_LOADS, offset);
      read_against_response(command(OP_FREE, 8'hD2, 32'd1), ST_OK, A_FREES, offset);
      read_against_response(command(OP_LOAD, 8'hD3, 32'd3), ST_ABSENT, A_ERRORS, offset);
      read_against_response(status_command(ST_INVALID), ST_INVALID, A_ERRORS, offset);
      for (int status = 1; status <= 6; status++) begin
        read_against_response(status_command(4'(status)), 4'(status), A_ERROR, offset);
      end
    end
    rsp_directed = 1'b0;
    $display("response races: %0d clear cases, %0d read cases", 6 * 7, 3 * 11);
  endtask

  task automatic map_check();
    axil_write(12'h00C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axil_write(12'h06C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axil_write(12'h068, 32'hFFFF_FFFF, 4'hF, OKAY);
    axil_write(12'h031, 32'h0000_0001, 4'hF, SLVERR);
    axil_write(12'h832, 32'h0000_0001, 4'hF, SLVERR);
    axil_write(A_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    axil_write(A_STORES, 32'hFFFF_FFFF, 4'hF, OKAY);
    axil_write(12'h060, 32'hFFFF_FFFF, 4'hF, OKAY);
    axil_write(A_SECTOR_LIMIT, 32'h0000_0009, 4'hF, OKAY);
    axil_write(A_SECTOR_LIMIT, 32'h0000_0000, 4'hF, OKAY);
    axil_write(A_SECTOR_LIMIT, 32'h0000_0003, 4'hE, OKAY);
    axil_write(A_PAGE_COUNT, 32'hAAAA_AAAA, 4'h0, OKAY);
    axil_write(A_PAGE_COUNT, 32'h0000_5500, 4'h2, OKAY);
    expect_read(12'h00C, 32'h0, SLVERR);
    expect_read(12'h06C, 32'h0, SLVERR);
    expect_read(12'h068, 32'h0321_654);
    expect_read(12'h001, 32'h0, SLVERR);
    expect_read(12'h402, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_read(A_SECTOR_LIMIT, 32'h5);
    expect_read(A_PAGE_COUNT, 32'h0000_550C);
    expect_read(A_STORES, 32'h0);
    expect_read(12'h060, free_level);
    expect_read(12'h064, {4'b0, fresh_next});
    axil_write(A_PAGE_COUNT, 32'd12, 4'hF, OKAY);
  endtask

  // register accesses while R and B see long stalls
  task automatic register_stalls();
    logic [31:0] value;
    int r_before;
    int b_before;
    r_before = r_stalled;
    b_before = b_stalled;
    reg_sink = 2;
    for (int i = 0; i < 40; i++) begin
      value = $urandom;
      axil_write(A_POLICY, value, 4'hF, OKAY, $urandom_range(0, 2));
      expect_read(A_POLICY, {24'b0, value[7:0]});
      expect_read(12'h00C, 32'h0, SLVERR);
      axil_write(12'h06C, value, 4'hF, SLVERR);
    end
    axil_write(A_POLICY, 32'h0000_001B, 4'hF, OKAY);
    reg_sink = 1;
    check(r_stalled - r_before > 1000 && b_stalled - b_before > 1000,
          $sformatf("R stalled %0d cycles, B %0d", r_stalled - r_before, b_stalled - b_before));
    register_counts_check();
  endtask

  // resets and INIT in mid-traffic
  // These tasks are inlined into the main sequence. When Verilator 5.046
  // splits its C++ across functions, a fork's join variable is left behind
  // in an earlier one, so cps_front_tb.f turns that splitting off.
  task automatic init_in_traffic();
    engine_delay = 200;
    fork
      traffic(40, 0);
      begin
        wait (busy_model >= 3);
        run_init(1'b1);
        engine_delay = 40;
      end
    join
  endtask

  task automatic register_reset_in_traffic();
    fork
      traffic(60, 1);
      begin
        cycles(60);
        reset_pulse(1'b0, 1'b1, 10);
        check(cfg.page_count == 32'd12, "configuration copy changed by the register reset");
        wait (!reg_reset);
        configure(32'd12);
        run_init(1'b1);
      end
    join
  endtask

  // a register reset during the INIT sweep leaves READY low
  task automatic register_reset_in_init();
    logic [31:0] data;
    logic [1:0] resp;
    int clears;
    clears = stack_clears;
    axil_write(A_CTRL, 32'h0000_0003, 4'h1, OKAY);
    wait (stack_clears == clears + 1);
    cycles(50);
    reset_pulse(1'b0, 1'b1, 10);
    wait (!sweeping);
    cycles(10);
    check(!tables_ready && !init_ack, "READY after a register reset during INIT");
    expect_read(A_CTRL, 32'h0);
    expect_read(A_STATUS, 32'h2);
  endtask

  task automatic core_reset_in_traffic();
    fork
      traffic(200, 1);
      begin
        cycles(100);
        reset_pulse(1'b1, 1'b0, 4);
        traffic_stop = 1'b1;
      end
    join
  endtask

  // main sequence
  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    int responses;
    int sweeps_before;
    int stalled;

    // both resets from power-up
    flush_model();
    cycles(10);
    armed = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(4);
    phase_checks = 1'b1;
    wait (sweeps == 1);
    check(!tables_ready && !cmd_ready, "ready without INIT after the core reset");

    // registers
    check_reset_values();
    expect_read(A_STATUS, 32'h2);
    configure(32'd12);
    map_check();
    register_stalls();
    run_init(1'b0);
    check(cfg.page_count == 32'd12 && cfg.sector_limit == 4'd5, "configuration copy");
    check(!cmd_ready, "cmd_ready before ENABLE");
    axil_write(A_CTRL, 32'h0000_0001, 4'h1, OKAY);
    cycles(4);
    check(cmd_ready, "cmd_ready after ENABLE");

    // command path
    hit_latency();
    same_page_pair();
    traffic_events = 1'b1;
    cache_block = 1;
    rsp_block = 1;
    room_block = 1;
    traffic(300, 3);
    traffic(300, 0);
    drain();
    traffic_events = 1'b0;
    counters_check();
    error_bits_check();
    response_races();
    counters_check();
    $display("phase 1: %0d responses", rsp_seen);

    // responses and register reads under long stalls
    responses = rsp_seen;
    stalled = rsp_stalled;
    rsp_block = 2;
    traffic_events = 1'b1;
    traffic(200, 0);
    drain();
    traffic_events = 1'b0;
    reg_sink = 2;
    counters_check();
    reg_sink = 1;
    rsp_block = 1;
    check(rsp_stalled - stalled > 2000, $sformatf("responses stalled %0d cycles", rsp_stalled - stalled));
    $display("long stalls: %0d responses, stalled %0d cycles", rsp_seen - responses, rsp_stalled - stalled);

    // INIT while commands are in flight waits for them
    init_in_traffic();
    drain();
    axil_write(A_CTRL, 32'h0000_0001, 4'h1, OKAY);
    cycles(4);

    // register reset alone, in each phase, then in mid-traffic
    register_reset_in_phase(1'b0);
    register_reset_in_phase(1'b1);
    check(!tables_ready, "READY survived the register reset");
    configure(32'd12);
    run_init(1'b1);
    cycles(4);
    responses = rsp_seen;
    register_reset_in_traffic();
    drain();
    register_reset_in_init();
    $display("register reset in traffic: %0d responses", rsp_seen - responses);

    // core reset alone in mid-traffic
    configure(32'd12);
    run_init(1'b1);
    cycles(4);
    core_reset_in_traffic();
    traffic_stop = 1'b0;
    wait (core_reset);
    flush_model();
    wait (!core_reset);
    flush_model();
    cycles(1);
    check(sweeping, "no sweep after the core reset");
    wait (!sweeping);
    cycles(1);
    check(!tables_ready, "READY after the core reset");
    expect_read(A_PAGE_COUNT, 32'd12);
    expect_read(A_CTRL, 32'h1);
    expect_read(A_ERROR, 32'h0);
    counters_check();
    run_init(1'b1);
    cycles(4);
    check(cmd_ready, "cmd_ready after INIT following the core reset");
    traffic(100, 1);
    drain();

    // both resets at minimum length
    sweeps_before = sweeps;
    reset_pulse(1'b1, 1'b1, 10);
    wait (core_reset);
    flush_model();
    wait (!core_reset);
    wait (sweeps == sweeps_before + 1);
    cycles(4);
    check_reset_values();
    configure(32'd12);
    run_init(1'b1);
    cycles(4);
    traffic(100, 0);
    drain();
    counters_check();

    // scan mode holds the gate open
    phase_checks = 1'b0;
    scan_mode = 1'b1;
    cycles(4);
    data = 32'(reg_edges);
    cycles(10);
    check(reg_edges - int'(data) == 10, "clk_reg not open in scan mode");
    scan_mode = 1'b0;

    register_counts_check();
    $display("responses %0d, sweeps %0d, stack clears %0d", rsp_seen, sweeps, stack_clears);
    $display("stalled cycles: R %0d, B %0d, rsp %0d", r_stalled, b_stalled, rsp_stalled);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
