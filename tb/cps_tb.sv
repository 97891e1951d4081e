`timescale 1ns/1ps

module cps_tb;
  import cps_ref_pkg::*;

  // register offsets
  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_ERROR = 12'h008;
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
  localparam bit [11:0] A_TEC_HITS = 12'h050;
  localparam bit [11:0] A_TEC_MISSES = 12'h054;
  localparam bit [11:0] A_LINK_HITS = 12'h058;
  localparam bit [11:0] A_LINK_MISSES = 12'h05c;
  localparam bit [11:0] A_FREE_LEVEL = 12'h060;
  localparam bit [11:0] A_FRESH_NEXT = 12'h064;
  localparam bit [11:0] A_LOST = 12'h068;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam int R_STT = 1;
  localparam int R_LINK = 2;
  localparam int R_SECTOR = 3;
  localparam int R_SPILL = 4;

  // ports of a domain in reset are quiet from this edge of its clock after
  // the reset pin falls (interface document, clocks and resets)
  localparam int QUIET_EDGE = 3;

  // the register reset's sequence in clk edges, the first edge after a pin
  // change being 1, and its minimum length (interface document, clocks and
  // resets); the bench changes the pins clear of the clk edges, so no change
  // is seen late
  localparam int GATE_OPEN_EDGE = 8;
  localparam int GATE_CLOSE_EDGE = 7;
  localparam int PORT_OPEN_EDGE = 11;
  localparam int REG_RESET_MIN = 10;

  // the register port is quiet from this clk_reg edge after the fall, one
  // edge ahead of the first that loads the register domain's reset values
  localparam int PORT_QUIET_EDGE = 2;

  // from an unknown start (power-up) the phase is unknown until the gate is
  // held open, and the port is known quiet only from this clk edge after
  // the fall
  localparam int UNKNOWN_QUIET_EDGE = 8;

  typedef struct {
    bit [39:0] stt;
    bit [39:0] link;
    bit [39:0] sector;
    bit [39:0] spill;
    bit [31:0] pages;
    bit [27:0] sectors;
    int unsigned limit;
    bit [7:0] policy;
  } config_t;

  class command_item;
    bit [95:0] data;
    page_image image;
    page_code code;
    bit owns_page;
    int bus_error;
  endclass

  class input_page;
    page_image image;
    int framing_beat;
  endclass

  // clock and resets
  real period_ns;
  real quarter_ns;
  logic clk;
  logic core_rst_n;
  logic reg_rst_n;
  longint unsigned cycle;

  // ports of the slice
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
  slice_model model = new();
  prng rnd = new(64'h1);
  prng noise = new(64'h77);
  string test_name;
  int unsigned seed;
  config_t current;
  bit started;
  longint unsigned deadline;

  // command port
  command_item cmd_q[$];
  command_item cmd_current;
  bit cmd_busy = 0;
  int cmd_gap_left = 0;
  int cmd_gap_min;
  int cmd_gap_max;
  int unsigned serial;
  bit [7:0] next_id;
  expect_item exp_q[$];
  expect_item pgo_q[$];
  expect_item last_accepted;
  int unsigned inflight[bit [31:0]];
  int unsigned last_serial[bit [31:0]];
  bit [31:0] release_after[int unsigned];
  longint unsigned accept_cycles[$];

  // page ports
  input_page pgi_q[$];
  input_page pgi_current;
  bit pgi_busy;
  bit pgi_show;
  int pgi_beat;
  int pgi_gap_percent;
  bit pgi_hold;
  longint unsigned pgi_done[$];
  int pgo_beat;
  int pgo_ready_percent;
  longint unsigned pgo_done[$];
  bit last_pgo_valid;
  bit last_pgo_ready;
  bit [256:0] last_pgo;

  // responses
  int rsp_ready_percent;
  bit last_rsp_valid;
  bit last_rsp_ready;
  bit [63:0] last_rsp;
  int unsigned responses;
  longint unsigned last_progress;

  // reset and clock phase watch
  int core_low;
  bit last_phase;
  bit last_clk_reg_edge;
  bit reg_pin_low;
  bit reg_reset_seen;
  bit reg_power_up;
  bit phase_known;
  longint unsigned reg_fall;
  longint unsigned reg_rise;
  int reg_edges_since_fall;
  int unsigned reg_releases;

  // service process requests
  bit service_go;
  bit service_start;
  config_t service_config;
  bit service_write;
  bit service_exact;
  string service_what;

  // AXI4-Lite master state
  bit reg_go;
  bit reg_active;
  bit reg_sampled;
  bit reg_write_op;
  bit [11:0] reg_addr;
  bit [31:0] reg_wdata;
  bit [3:0] reg_strb;
  bit reg_align;
  bit [31:0] reg_rdata;
  bit [1:0] reg_resp;
  bit reg_aborted;
  bit reg_aw_done;
  bit reg_w_done;
  bit reg_b_done;
  bit [1:0] reg_b_resp;
  bit reg_ar_done;
  bit reg_r_done;
  bit [31:0] reg_r_data;
  bit [1:0] reg_r_resp;
  bit agent_last_phase;
  bit agent_phase_known;
  int reg_waited;

  bit trace_resets;
  int unsigned statuses[16];
  bit verbose;
  int unsigned free_notes;

  // error bits the bench expects besides those of the response statuses
  bit [8:0] extra_error_bits;
  int unsigned slverr_seen;
  int unsigned decerr_seen;

  // first code words of the pages generated, for error signatures
  int unsigned first_word_uses[bit [255:0]];

  // SRAM reads of the translation cache and commands at the last check
  longint unsigned cache_reads_seen;
  int unsigned commands_seen;

  function automatic void fail(string msg);
    bench_fail($sformatf("[%0s cycle %0d] %0s", test_name, cycle, msg));
  endfunction

  function automatic void fail_later(string msg);
    bench_fail_later($sformatf("[%0s cycle %0d] %0s", test_name, cycle, msg));
  endfunction

  // clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    quarter_ns = period_ns / 4;
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  task automatic tick();
    @(posedge clk);
    #(quarter_ns);
  endtask

  // waits to a point between two rising edges, where the reset pins change
  task automatic mid_cycle();
    #(period_ns * 0.35);
  endtask

  // the register port's outputs move only on clk_reg edges, which follow a
  // cycle with reg_clk_phase high
  bit [36:0] axil_seen;
  bit axil_phase_seen;
  int axil_cycles;
  always begin
    tick();
    axil_cycles++;
    if (axil_cycles > 40 && !axil_phase_seen &&
        {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_rdata} != axil_seen) begin
      fail_later("a register port output changed in a cycle that does not end a clk_reg period");
    end
    axil_seen = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_rdata};
    axil_phase_seen = reg_clk_phase;
  end

  // port drivers and monitors, one evaluation a cycle
  always begin
    tick();
    cycle++;
    port_cycle();
  end

  function automatic bit percent_ready(int percent);
    if (percent >= 100) begin
      return 1;
    end
    return noise.below(100) < percent;
  endfunction

  function automatic void watch_resets();
    if (!core_rst_n) begin
      core_low++;
    end else begin
      core_low = 0;
    end
    watch_register_clock();
    if (trace_resets && (!core_rst_n || !reg_rst_n || cycle < 40)) begin
      $display("reset trace cycle %0d: core_rst_n %0d reg_rst_n %0d low %0d edges %0d phase %0d cmd_ready %0d pgi_ready %0d rready %0d bready %0d awready %0d arready %0d",
               cycle, core_rst_n, reg_rst_n, core_low, reg_edges_since_fall, reg_clk_phase, cmd_ready,
               pgi_ready, m_axi_rready, m_axi_bready, s_axil_awready, s_axil_arready);
    end
    if (core_low >= QUIET_EDGE) begin
      if (cmd_ready || pgi_ready || rsp_valid || pgo_valid || m_axi_awvalid || m_axi_wvalid ||
          m_axi_arvalid || m_axi_rready || m_axi_bready) begin
        fail_later($sformatf("port active in core reset: cmd_ready %0d pgi_ready %0d rsp_valid %0d pgo_valid %0d awvalid %0d wvalid %0d arvalid %0d rready %0d bready %0d",
                       cmd_ready, pgi_ready, rsp_valid, pgo_valid, m_axi_awvalid, m_axi_wvalid,
                       m_axi_arvalid, m_axi_rready, m_axi_bready));
      end
    end
  endfunction

  // clk_reg, reg_clk_phase and the register port against the register
  // reset's sequence, at every clk edge
  function automatic void watch_register_clock();
    bit edge_now;
    bit edge_wanted;
    bit in_reset;
    bit [4:0] handshakes;
    // clk_reg is not a port: reg_clk_phase marks the core cycles that end
    // on its rising edge, and the unit bench holds the two together
    edge_now = last_phase;
    if (!reg_rst_n && !reg_pin_low) begin
      reg_pin_low = 1;
      reg_power_up = !reg_reset_seen;
      reg_reset_seen = 1;
      reg_fall = cycle;
      reg_edges_since_fall = 0;
    end else if (reg_rst_n && reg_pin_low) begin
      reg_pin_low = 0;
      reg_rise = cycle;
    end
    if (edge_now) begin
      reg_edges_since_fall++;
    end

    // clk_reg and reg_clk_phase
    edge_wanted = !last_clk_reg_edge;
    if (reg_reset_seen && cycle >= reg_fall + GATE_OPEN_EDGE - 1 &&
        (reg_pin_low || cycle <= reg_rise + GATE_CLOSE_EDGE - 1)) begin
      edge_wanted = 1;
      phase_known = 1;
    end
    if (phase_known && edge_now != edge_wanted) begin
      fail($sformatf("reg_clk_phase shows clk_reg %0s at this clk edge, the register reset's sequence wants %0s (pin fell at %0d, rose at %0d)",
                     edge_now ? "rising" : "low", edge_wanted ? "an edge" : "none", reg_fall,
                     reg_pin_low ? 0 : reg_rise));
    end
    last_clk_reg_edge = edge_now;
    last_phase = reg_clk_phase;

    // register port in reset, and its release; with every ready and valid
    // low from the second clk_reg edge, no transfer completes on an edge
    // that loads the reset values
    handshakes = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    in_reset = reg_pin_low || cycle < reg_rise + PORT_OPEN_EDGE - 1;
    if (reg_reset_seen && in_reset && handshakes != 0 &&
        (reg_power_up ? cycle >= reg_fall + UNKNOWN_QUIET_EDGE - 1 : reg_edges_since_fall >= PORT_QUIET_EDGE)) begin
      fail_later($sformatf("AXI4-Lite port active in register reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    if (reg_reset_seen && !reg_pin_low && cycle == reg_rise + PORT_OPEN_EDGE - 1) begin
      if (handshakes != 5'b11100) begin
        fail($sformatf("AXI4-Lite handshakes %05b at the edge that opens the register port, 11100 wanted",
                       handshakes));
      end
      reg_releases++;
    end
  endfunction

  function automatic void port_cycle();
    watch_resets();
    if (!core_rst_n) begin
      cmd_valid = 0;
      pgi_valid = 0;
      rsp_ready = 0;
      pgo_ready = 0;
      last_rsp_valid = 0;
      last_pgo_valid = 0;
      return;
    end
    drive_cmd();
    drive_pgi();
    watch_pgo();
    watch_rsp();
    if (exp_q.size() > 0 && cycle - last_progress > 40000) begin
      fail($sformatf("no progress for 40000 cycles: %0d responses outstanding, oldest %0s, %0d LOAD pages outstanding (beat %0d), input page %0d beat %0d shown %0d with %0d queued, command queued %0d, pgi_ready %0d cmd_ready %0d; %0s",
                     exp_q.size(), exp_q[0].describe(), pgo_q.size(), pgo_beat, pgi_busy, pgi_beat,
                     pgi_show, pgi_q.size(), cmd_busy, pgi_ready, cmd_ready, u_mem.describe()));
      last_progress = cycle;
    end
    if (deadline != 0 && cycle > deadline) begin
      fail("watchdog: the run took too long");
      deadline = 0;
    end
  endfunction

  // command port

  function automatic void drive_cmd();
    if (!cmd_busy) begin
      if (cmd_gap_left > 0) begin
        cmd_gap_left--;
      end else if (cmd_q.size() > 0) begin
        cmd_current = cmd_q.pop_front();
        cmd_busy = 1;
      end
    end
    cmd_valid = cmd_busy;
    // an if, not a conditional operator: the coverage build reads both arms,
    // and the handle is null while no command is shown
    if (cmd_busy) begin
      cmd_data = cmd_current.data;
    end else begin
      cmd_data = {noise.next(), noise.next(), noise.next()};
    end
    if (cmd_busy && cmd_ready) begin
      accept_command(cmd_current);
      cmd_busy = 0;
      cmd_gap_left = cmd_gap_min + int'(noise.below(32'(cmd_gap_max - cmd_gap_min + 1)));
    end
  endfunction

  function automatic void accept_command(command_item item);
    expect_item expected;
    bit [31:0] page;
    bit [7:0] opcode;
    int bus_error;
    bit valid_command;
    page = item.data[47:16];
    opcode = item.data[7:0];
    bus_error = item.bus_error;
    valid_command = !model.decode_error(item.data) && page < model.page_count;
    if (valid_command && opcode == OPC_LOAD && model.is_live(page) &&
        u_mem.read_signature_armed(model.pages[page].code.word[0])) begin
      bus_error = 1;
    end
    if (valid_command && opcode == OPC_FREE && model.is_live(page)) begin
      if (inflight.exists(page) && inflight[page] > 0) begin
        u_mem.mark_release_pending(page);
        release_after[last_serial[page]] = page;
      end else begin
        u_mem.release_page(page);
      end
    end
    // which sector a STORE takes depends on the order of pops and pushes
    // among commands in flight together, so the stack is then held only to
    // FRESH_NEXT - FREE_LEVEL = live sectors
    if (exp_q.size() > 0) begin
      model.free_exact = 0;
    end
    expected = model.accept(item.data, item.image, item.code, bus_error);
    expected.accept_cycle = cycle;
    expected.serial = serial;
    serial++;
    if (valid_command) begin
      expected.tracked = 1;
      inflight[page] = inflight.exists(page) ? inflight[page] + 1 : 1;
      last_serial[page] = expected.serial;
    end
    exp_q.push_back(expected);
    if (expected.has_beats) begin
      pgo_q.push_back(expected);
    end
    last_accepted = expected;
    accept_cycles.push_back(cycle);
    last_progress = cycle;
  endfunction

  // page input

  function automatic void drive_pgi();
    if (!pgi_show && !pgi_hold) begin
      if (!pgi_busy && pgi_q.size() > 0) begin
        pgi_current = pgi_q.pop_front();
        pgi_busy = 1;
        pgi_beat = 0;
      end
      if (pgi_busy && !(pgi_gap_percent > 0 && noise.below(100) < pgi_gap_percent)) begin
        pgi_show = 1;
      end
    end
    pgi_valid = pgi_show;
    if (pgi_show) begin
      pgi_data = pgi_current.image.beat[pgi_beat];
      pgi_last = pgi_current.framing_beat >= 0 ? pgi_beat == pgi_current.framing_beat : pgi_beat == 127;
    end else begin
      pgi_data = noise.beat();
      pgi_last = noise.next() % 2 == 1;
    end
    if (pgi_show && pgi_ready) begin
      pgi_beat++;
      pgi_show = 0;
      if (pgi_beat == 128) begin
        pgi_busy = 0;
        pgi_done.push_back(cycle);
      end
    end
  endfunction

  // page output

  function automatic void watch_pgo();
    bit ready;
    ready = percent_ready(pgo_ready_percent);
    pgo_ready = ready;
    if (last_pgo_valid && !last_pgo_ready && (!pgo_valid || {pgo_last, pgo_data} != last_pgo)) begin
      fail("pgo_valid or the beat changed before its transfer");
    end
    if (pgo_valid && ready) begin
      expect_item expected;
      if (pgo_q.size() == 0) begin
        fail("page output beat with no LOAD that returns a page");
      end else begin
        expected = pgo_q[0];
        if (pgo_last != (pgo_beat == 127)) begin
          fail($sformatf("pgo_last %0d on beat %0d of the page of %0s", pgo_last, pgo_beat,
                         expected.describe()));
        end
        if (expected.check_beats && pgo_data != expected.image.beat[pgo_beat]) begin
          for (int w = 0; w < 8; w++) begin
            if (pgo_data[32*w +: 32] != expected.image.beat[pgo_beat][32*w +: 32]) begin
              fail($sformatf("LOAD %0s: beat %0d word %0d is %08h, stored %08h", expected.describe(),
                             pgo_beat, w, pgo_data[32*w +: 32],
                             expected.image.beat[pgo_beat][32*w +: 32]));
              break;
            end
          end
        end
        pgo_beat++;
        if (pgo_beat == 128) begin
          expected.beats_done = 1;
          void'(pgo_q.pop_front());
          pgo_beat = 0;
          pgo_done.push_back(cycle);
        end
      end
      last_progress = cycle;
    end
    last_pgo_valid = pgo_valid;
    last_pgo_ready = ready;
    last_pgo = {pgo_last, pgo_data};
  endfunction

  // responses

  function automatic string mask_names(bit [15:0] mask);
    string text;
    text = "";
    for (int s = 0; s < 16; s++) begin
      if (mask[s]) begin
        text = {text, text == "" ? "" : " or ", status_name(s)};
      end
    end
    return text;
  endfunction

  function automatic void watch_rsp();
    bit ready;
    ready = percent_ready(rsp_ready_percent);
    rsp_ready = ready;
    if (last_rsp_valid && !last_rsp_ready && (!rsp_valid || rsp_data != last_rsp)) begin
      fail("rsp_valid or the response changed before its transfer");
    end
    if (rsp_valid && ready) begin
      check_response(rsp_data);
    end
    last_rsp_valid = rsp_valid;
    last_rsp_ready = ready;
    last_rsp = rsp_data;
  endfunction

  function automatic void check_response(bit [63:0] data);
    expect_item expected;
    int status;
    int unsigned count;
    int unsigned length;
    last_progress = cycle;
    responses++;
    if (exp_q.size() == 0) begin
      fail($sformatf("response %016h with no command outstanding", data));
      return;
    end
    expected = exp_q.pop_front();
    status = data[19:16];
    count = data[23:20];
    length = data[39:24];
    if (data[7:0] != expected.id || data[15:8] != expected.opcode) begin
      fail($sformatf("response id %02h opcode %02h, expected %0s (responses out of order?)",
                     data[7:0], data[15:8], expected.describe()));
    end
    if (!expected.status_mask[status]) begin
      fail($sformatf("%0s: status %0s, expected %0s", expected.describe(), status_name(status),
                     mask_names(expected.status_mask)));
    end
    if (expected.check_size && (count != expected.count || length != expected.length)) begin
      fail($sformatf("%0s status %0s: count %0d length %0d, expected count %0d length %0d",
                     expected.describe(), status_name(status), count, length, expected.count,
                     expected.length));
    end
    if (data[63:40] != 0) begin
      fail($sformatf("%0s: reserved response bits set: %016h", expected.describe(), data));
    end
    if (expected.has_beats && !expected.beats_done) begin
      fail($sformatf("%0s: response left before the last beat of its page", expected.describe()));
    end
    statuses[status]++;
    if (verbose) begin
      $display("response %0s: status %0s count %0d length %0d, accepted at %0d", expected.describe(),
               status_name(status), count, length, expected.accept_cycle);
    end
    model.count_response(expected.opcode, status);
    if (expected.opcode == OPC_STORE && status == S_OK) begin
      if (expected.check_stored && last_serial[expected.page] == expected.serial) begin
        verify_stored(expected);
      end else begin
        model.walk_exact = 0;
      end
    end
    if (release_after.exists(expected.serial)) begin
      u_mem.release_page(release_after[expected.serial]);
      release_after.delete(expected.serial);
    end
    if (expected.tracked) begin
      inflight[expected.page]--;
    end
  endfunction

  // the STT entry, chain and sectors of a page just stored, against the code
  function automatic void verify_stored(expect_item expected);
    bit [63:0] entry;
    int unsigned chain[$];
    string problem;
    page_record record;
    entry = u_mem.read_stt(expected.page);
    if (!entry[63] || entry[31:28] != expected.code.sectors || entry[47:32] != expected.code.length ||
        entry[62:48] != 0) begin
      fail($sformatf("%0s: STT entry %016h after OK, expected count %0d length %0d",
                     expected.describe(), entry, expected.code.sectors, expected.code.length));
      return;
    end
    if (!u_mem.chain_from(entry[27:0], entry[31:28], chain, problem)) begin
      fail($sformatf("%0s: %0s", expected.describe(), problem));
      return;
    end
    for (int s = 0; s < chain.size(); s++) begin
      for (int b = 0; b < 16; b++) begin
        bit [255:0] stored;
        bit [255:0] wanted;
        stored = u_mem.read_sector_beat(chain[s], b);
        wanted = 16 * s + b < expected.code.word.size() ? expected.code.word[16 * s + b] : '0;
        if (stored != wanted) begin
          fail($sformatf("%0s: code word %0d in sector %0d is %064h, expected %064h",
                         expected.describe(), 16 * s + b, chain[s], stored, wanted));
          return;
        end
      end
    end
    if (model.pages.exists(expected.page)) begin
      record = model.pages[expected.page];
      record.chain = chain;
      record.chain_known = 1;
    end
    model.links.store_links(chain);
    if (expected.overwrite) begin
      if (expected.old_chain_known) begin
        model.links.walk(expected.old_chain);
      end else begin
        model.walk_exact = 0;
      end
    end
  endfunction

  // issuing commands

  function automatic bit [95:0] command_word(bit [7:0] opcode, bit [31:0] page);
    bit [95:0] word;
    word = '0;
    word[7:0] = opcode;
    word[15:8] = next_id;
    word[47:16] = page;
    next_id = next_id + 8'd37;
    return word;
  endfunction

  function automatic command_item issue(bit [95:0] word, page_image image, int framing_beat = -1,
                                        int bus_error = 0, page_code code = null);
    command_item item;
    item = new();
    item.data = word;
    item.owns_page = word[7:0] == OPC_STORE;
    item.bus_error = bus_error;
    item.image = image;
    if (item.owns_page) begin
      input_page entry;
      item.code = code != null ? code : encode_page(image);
      entry = new();
      entry.image = image;
      entry.framing_beat = framing_beat;
      pgi_q.push_back(entry);
      first_word_uses[item.code.word[0]] =
        first_word_uses.exists(item.code.word[0]) ? first_word_uses[item.code.word[0]] + 1 : 1;
    end
    cmd_q.push_back(item);
    return item;
  endfunction

  function automatic void store(bit [31:0] page, page_image image);
    void'(issue(command_word(OPC_STORE, page), image));
  endfunction

  function automatic void load(bit [31:0] page);
    void'(issue(command_word(OPC_LOAD, page), null));
  endfunction

  function automatic void free(bit [31:0] page);
    void'(issue(command_word(OPC_FREE, page), null));
  endfunction

  task automatic quiet(int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  task automatic wait_idle(int limit = 400000);
    int waited;
    waited = 0;
    while (cmd_q.size() > 0 || cmd_busy || exp_q.size() > 0 || pgo_q.size() > 0 || pgi_busy ||
           pgi_q.size() > 0) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("not idle after %0d cycles: %0d commands queued, %0d responses and %0d pages outstanding, %0d input pages",
                       limit, cmd_q.size() + cmd_busy, exp_q.size(), pgo_q.size(),
                       pgi_q.size() + pgi_busy));
        return;
      end
    end
  endtask

  // only the responses of accepted commands
  task automatic wait_responses(int limit = 400000);
    int waited;
    waited = 0;
    while (exp_q.size() > 0 || pgo_q.size() > 0) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d responses still outstanding after %0d cycles", exp_q.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int limit = 100000);
    int waited;
    waited = 0;
    while (cmd_q.size() > 0 || cmd_busy) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail("commands not accepted");
        return;
      end
    end
  endtask

  // a command alone, with the slice otherwise idle
  task automatic run_one(bit [95:0] word, page_image image, int framing_beat = -1,
                         int bus_error = 0);
    void'(issue(word, image, framing_beat, bus_error));
    wait_idle();
  endtask

  // AXI4-Lite master: one process drives the port, changing inputs just after
  // a clk_reg edge and sampling outputs in the cycle that ends on one
  always begin
    tick();
    reg_agent_step();
  end

  function automatic void reg_finish(bit aborted);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    reg_aborted = aborted;
    reg_active = 0;
    reg_sampled = 0;
    reg_go = 0;
  endfunction

  // after a register reset the master starts nothing until reg_clk_phase
  // has been low once, since the held-open gate gives core-rate edges
  function automatic void reg_agent_step();
    bit phase;
    phase = reg_clk_phase;
    if (!reg_rst_n) begin
      agent_phase_known = 0;
    end else if (!phase) begin
      agent_phase_known = 1;
    end
    if (reg_go && !reg_rst_n) begin
      reg_finish(1);
    end else if (reg_go) begin
      if (!reg_active && agent_phase_known && (!reg_align || agent_last_phase)) begin
        reg_active = 1;
        reg_waited = 0;
        reg_sampled = 0;
        if (reg_write_op) begin
          s_axil_awaddr = reg_addr;
          s_axil_awvalid = 1;
          s_axil_wdata = reg_wdata;
          s_axil_wstrb = reg_strb;
          s_axil_wvalid = 1;
          s_axil_bready = 1;
        end else begin
          s_axil_araddr = reg_addr;
          s_axil_arvalid = 1;
          s_axil_rready = 1;
        end
      end else if (reg_active && reg_sampled) begin
        reg_sampled = 0;
        if (reg_aw_done) begin
          s_axil_awvalid = 0;
          s_axil_awaddr = 12'(noise.next());
        end
        if (reg_w_done) begin
          s_axil_wvalid = 0;
          s_axil_wdata = noise.next();
        end
        if (reg_ar_done) begin
          s_axil_arvalid = 0;
          s_axil_araddr = 12'(noise.next());
        end
        if (reg_b_done) begin
          reg_resp = reg_b_resp;
          reg_finish(0);
        end
        if (reg_r_done) begin
          reg_rdata = reg_r_data;
          reg_resp = reg_r_resp;
          reg_finish(0);
        end
      end
      if (reg_active && phase) begin
        reg_aw_done = s_axil_awvalid && s_axil_awready;
        reg_w_done = s_axil_wvalid && s_axil_wready;
        reg_b_done = s_axil_bvalid && s_axil_bready;
        reg_b_resp = s_axil_bresp;
        reg_ar_done = s_axil_arvalid && s_axil_arready;
        reg_r_done = s_axil_rvalid && s_axil_rready;
        reg_r_data = s_axil_rdata;
        reg_r_resp = s_axil_rresp;
        if (s_axil_bvalid && (s_axil_awvalid || s_axil_wvalid)) begin
          fail($sformatf("AXI4-Lite B before its address and data at %03h", reg_addr));
        end
        if (s_axil_rvalid && s_axil_arvalid) begin
          fail($sformatf("AXI4-Lite R before its address at %03h", reg_addr));
        end
        reg_sampled = 1;
      end
      if (reg_active) begin
        reg_waited++;
        if (reg_waited > 3000) begin
          fail($sformatf("AXI4-Lite access to %03h not answered", reg_addr));
          reg_finish(1);
        end
      end
    end
    agent_last_phase = phase;
  endfunction

  task automatic axil_access(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit align,
                             output bit [31:0] rdata, output bit [1:0] resp, output bit aborted);
    while (reg_go) begin
      tick();
    end
    reg_write_op = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_strb = strb;
    reg_align = align;
    reg_aborted = 0;
    reg_rdata = '0;
    reg_resp = OKAY;
    reg_go = 1;
    while (reg_go) begin
      tick();
    end
    rdata = reg_rdata;
    resp = reg_resp;
    aborted = reg_aborted;
  endtask

  task automatic axil_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit align,
                            output bit [1:0] resp, output bit aborted);
    bit [31:0] unused;
    axil_access(1, addr, data, strb, align, unused, resp, aborted);
  endtask

  task automatic axil_read(bit [11:0] addr, bit align, output bit [31:0] data, output bit [1:0] resp,
                           output bit aborted);
    axil_access(0, addr, 32'h0, 4'h0, align, data, resp, aborted);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    bit [1:0] resp;
    bit aborted;
    axil_write(addr, data, strb, 1, resp, aborted);
    if (aborted || resp != OKAY) begin
      fail($sformatf("register write %03h = %08h: response %0d aborted %0d", addr, data, resp,
                     aborted));
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit aborted;
    axil_read(addr, 1, data, resp, aborted);
    if (aborted || resp != OKAY) begin
      fail($sformatf("register read %03h: response %0d aborted %0d", addr, resp, aborted));
    end
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] wanted, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != wanted) begin
      fail($sformatf("%0s: register %03h reads %08h, expected %08h", what, addr, value, wanted));
    end
  endtask

  // configuration and INIT, as software starts the slice

  function automatic config_t default_config();
    config_t c;
    c.stt = 40'h01_2000_0000;
    c.link = 40'h02_4000_0000;
    c.sector = 40'h10_0000_0000;
    c.spill = 40'h03_6000_0000;
    c.pages = 4096;
    c.sectors = 4096;
    c.limit = 8;
    c.policy = 8'h42;
    return c;
  endfunction

  function automatic config_t random_config();
    config_t c;
    c.stt = {4'h1, 6'(rnd.below(64)), 25'(rnd.next()), 5'h0};
    c.link = {4'h2, 6'(rnd.below(64)), 25'(rnd.next()), 5'h0};
    c.sector = {4'h8 + 4'(rnd.below(8)), 6'(rnd.below(64)), 21'(rnd.next()), 9'h0};
    c.spill = {4'h3, 6'(rnd.below(64)), 25'(rnd.next()), 5'h0};
    case (rnd.below(3))
      0: c.pages = 64 + rnd.below(64);
      1: c.pages = 1024 + rnd.below(1024);
      default: c.pages = 32'h0010_0000;
    endcase
    c.sectors = rnd.chance(40) ? 28'(24 + rnd.below(24)) : 28'(600 + rnd.below(4000));
    c.limit = rnd.chance(60) ? 8 : 3 + rnd.below(5);
    c.policy = 8'(rnd.next());
    return c;
  endfunction

  // the configuration registers and the value each should read back
  function automatic void config_registers(config_t c, ref bit [11:0] addr[12], ref bit [31:0] value[12],
                                           ref bit [31:0] readback[12]);
    addr = '{A_STT_LO, A_STT_HI, A_LINK_LO, A_LINK_HI, A_SECTOR_LO, A_SECTOR_HI, A_SPILL_LO,
             A_SPILL_HI, A_PAGE_COUNT, A_SECTOR_COUNT, A_SECTOR_LIMIT, A_POLICY};
    value = '{c.stt[31:0], 32'(c.stt[39:32]), c.link[31:0], 32'(c.link[39:32]), c.sector[31:0],
              32'(c.sector[39:32]), c.spill[31:0], 32'(c.spill[39:32]), c.pages, 32'(c.sectors),
              c.limit, 32'(c.policy)};
    readback = value;
    readback[0][4:0] = '0;
    readback[2][4:0] = '0;
    readback[4][8:0] = '0;
    readback[6][4:0] = '0;
  endfunction

  task automatic write_config(config_t c);
    bit [11:0] addr[12];
    bit [31:0] value[12];
    bit [31:0] readback[12];
    config_registers(c, addr, value, readback);
    for (int i = 0; i < 12; i++) begin
      reg_write(addr[i], value[i]);
    end
  endtask

  task automatic check_config(config_t c, string what);
    bit [11:0] addr[12];
    bit [31:0] value[12];
    bit [31:0] readback[12];
    config_registers(c, addr, value, readback);
    for (int i = 0; i < 12; i++) begin
      expect_reg(addr[i], readback[i], what);
    end
  endtask

  task automatic check_reset_values(string what);
    config_t zero;
    zero.stt = '0;
    zero.link = '0;
    zero.sector = '0;
    zero.spill = '0;
    zero.pages = 0;
    zero.sectors = 0;
    zero.limit = 8;
    zero.policy = 8'h42;
    check_config(zero, what);
    expect_reg(A_CTRL, 0, what);
  endtask

  // start-up and the counter check run in a process of their own, so that
  // their code is not repeated at every call
  always begin
    tick();
    if (service_go) begin
      if (service_start) begin
        start_slice_body(service_config, service_write);
      end else begin
        check_counters_body(service_exact, service_what);
      end
      service_go = 0;
    end
  end

  task automatic start_slice(config_t c, bit write = 1);
    service_config = c;
    service_write = write;
    service_start = 1;
    service_go = 1;
    while (service_go) begin
      tick();
    end
  endtask

  task automatic check_counters(bit exact_tec, string what);
    service_exact = exact_tec;
    service_what = what;
    service_start = 0;
    service_go = 1;
    while (service_go) begin
      tick();
    end
  endtask

  // steps 1 to 4 of the start-up; INIT waits for commands in flight
  task automatic start_slice_body(config_t c, bit write);
    bit [31:0] value;
    int polls;
    if (write) begin
      write_config(c);
    end
    check_config(c, "configuration read back");
    u_mem.clear_stt(c.stt, c.pages);
    reg_write(A_CTRL, 32'h2);
    polls = 0;
    do begin
      reg_read(A_CTRL, value);
      polls++;
      if (polls > 400) begin
        fail("CTRL.INIT still reads 1");
        break;
      end
    end while (value[1]);
    take_init(c);
  endtask

  // the bench's side of a finished INIT, and ENABLE
  task automatic take_init(config_t c);
    bit [31:0] value;
    reg_read(A_STATUS, value);
    if (!value[0] || value[2]) begin
      fail($sformatf("STATUS %08h after INIT: READY must be 1 and SWEEP 0", value));
    end
    u_mem.configure(c.stt, c.link, c.sector, c.spill, c.pages, c.sectors);
    u_mem.clear_owners();
    model.configure(c.pages, c.sectors, c.limit, c.policy);
    model.init();
    current = c;
    expect_reg(A_FREE_LEVEL, 0, "after INIT");
    expect_reg(A_FRESH_NEXT, 0, "after INIT");
    expect_reg(A_LOST, 0, "after INIT");
    mark_sram_use();
    reg_write(A_CTRL, 32'h1);
  endtask

  function automatic bit [8:0] expected_error_bits();
    bit [8:0] bits;
    bits = model.error_bits | extra_error_bits;
    if (u_mem.slverr_sent > slverr_seen) begin
      bits[E_SLVERR] = 1;
    end
    if (u_mem.decerr_sent > decerr_seen) begin
      bits[E_DECERR] = 1;
    end
    return bits;
  endfunction

  function automatic void forget_error_bits(bit [8:0] bits);
    model.error_bits = model.error_bits & ~bits;
    extra_error_bits = extra_error_bits & ~bits;
    if (bits[E_SLVERR]) begin
      slverr_seen = u_mem.slverr_sent;
    end
    if (bits[E_DECERR]) begin
      decerr_seen = u_mem.decerr_sent;
    end
  endfunction

  // counters, error bits and the free stack against the model, when idle
  task automatic check_counters_body(bit exact_tec, string what);
    bit [31:0] value;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] level;
    bit [31:0] fresh;
    wait_idle();
    quiet(16);
    reg_read(A_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("%0s: STATUS %08h when idle, READY and IDLE must be 1", what, value));
    end
    expect_reg(A_STORES, model.stores, {what, ": STORES"});
    expect_reg(A_LOADS, model.loads, {what, ": LOADS"});
    expect_reg(A_FREES, model.frees, {what, ": FREES"});
    expect_reg(A_ERRORS, model.errors, {what, ": ERRORS"});
    expect_reg(A_ERROR, 32'(expected_error_bits()), {what, ": ERROR"});
    reg_read(A_TEC_HITS, hits);
    reg_read(A_TEC_MISSES, misses);
    if (exact_tec) begin
      if (hits != model.tec.hits || misses != model.tec.misses) begin
        fail($sformatf("%0s: TEC_HITS %0d TEC_MISSES %0d, expected %0d and %0d", what, hits, misses,
                       model.tec.hits, model.tec.misses));
      end
    end else if (hits + misses != model.lookups) begin
      fail($sformatf("%0s: TEC_HITS %0d + TEC_MISSES %0d, expected %0d lookups", what, hits, misses,
                     model.lookups));
    end

    // the split of hits and misses is taken over where the order of commands
    // in flight together decided it
    model.tec.hits = hits;
    model.tec.misses = misses;
    reg_read(A_LINK_HITS, hits);
    reg_read(A_LINK_MISSES, misses);
    if (exact_tec && model.walk_exact) begin
      if (hits != model.links.hits || misses != model.links.misses) begin
        fail($sformatf("%0s: LINK_HITS %0d LINK_MISSES %0d, expected %0d and %0d", what, hits, misses,
                       model.links.hits, model.links.misses));
      end
    end else if (hits + misses != model.walk_lookups) begin
      fail($sformatf("%0s: LINK_HITS %0d + LINK_MISSES %0d, expected %0d link lookups", what, hits,
                     misses, model.walk_lookups));
    end
    model.links.hits = hits;
    model.links.misses = misses;
    // which free sector a STORE receives is free, so the stack is held to
    // its count of live sectors; a difference from a stack that takes the
    // fresh counter only when it is empty is noted
    reg_read(A_FREE_LEVEL, level);
    reg_read(A_FRESH_NEXT, fresh);
    expect_reg(A_LOST, model.lost, {what, ": LOST"});
    if (fresh - level + 32'(model.preloaded) != 32'(model.live_sectors + model.withheld) ||
        fresh > model.sector_count) begin
      fail($sformatf("%0s: FRESH_NEXT %0d - FREE_LEVEL %0d + %0d preloaded must equal the %0d live and %0d withheld sectors",
                     what, fresh, level, model.preloaded, model.live_sectors, model.withheld));
    end else if (model.free_exact && (level != model.free_level || fresh != model.fresh_next)) begin
      $display("note: %0s: FREE_LEVEL %0d FRESH_NEXT %0d, where a stack that counts up the fresh sectors only when it is empty gives %0d and %0d",
               what, level, fresh, model.free_level, model.fresh_next);
      free_notes++;
    end
    model.free_level = level;
    model.fresh_next = fresh;
    model.free_exact = 1;
    check_sram_use(what);
  endtask

  // SRAM use, a power check. The translation cache reads its two SRAMs once
  // for a lookup and once for a fill, so at most twice a command, and an idle
  // slice accesses no SRAM.
  function automatic longint unsigned sram_reads(string name);
    return sram_access_pkg::reads.exists(name) ? sram_access_pkg::reads[name] : 0;
  endfunction

  function automatic longint unsigned sram_accesses(string name);
    return sram_reads(name) + (sram_access_pkg::writes.exists(name) ? sram_access_pkg::writes[name] : 0);
  endfunction

  function automatic longint unsigned cache_reads();
    longint unsigned tags;
    longint unsigned entries;
    tags = sram_reads("fakeram_256x128");
    entries = sram_reads("fakeram7_256x256");
    return tags > entries ? tags : entries;
  endfunction

  function automatic void mark_sram_use();
    cache_reads_seen = cache_reads();
    commands_seen = serial;
  endfunction

  task automatic check_sram_use(string what);
    longint unsigned counted[string];
    longint unsigned lookups;
    lookups = cache_reads() - cache_reads_seen;
    if (lookups > 2 * longint'(serial - commands_seen)) begin
      fail($sformatf("%0s: the translation cache SRAMs were read %0d times for %0d commands",
                     what, lookups, serial - commands_seen));
    end
    // each spill write waits for its answer, so the free stack may still be
    // moving lines for some hundreds of cycles after the last FREE
    for (int i = 0; i < 32; i++) begin
      longint unsigned stack_uses;
      stack_uses = sram_accesses("fakeram7_256x32");
      quiet(64);
      if (sram_accesses("fakeram7_256x32") == stack_uses) begin
        break;
      end
    end
    foreach (sram_access_pkg::reads[name]) begin
      counted[name] = sram_accesses(name);
    end
    foreach (sram_access_pkg::writes[name]) begin
      counted[name] = sram_accesses(name);
    end
    quiet(64);
    foreach (counted[name]) begin
      if (sram_accesses(name) != counted[name]) begin
        fail($sformatf("%0s: SRAM %0s accessed %0d times in 64 cycles while the slice is idle", what,
                       name, sram_accesses(name) - counted[name]));
      end
    end
    mark_sram_use();
  endtask

  // resets

  function automatic void drop_traffic();
    cmd_q.delete();
    cmd_busy = 0;
    exp_q.delete();
    pgo_q.delete();
    pgi_q.delete();
    pgi_busy = 0;
    pgi_show = 0;
    pgo_beat = 0;
    inflight.delete();
    last_serial.delete();
    release_after.delete();
  endfunction

  // core reset: everything in flight is lost, counters and error bits clear
  task automatic core_reset_now(int cycles);
    mid_cycle();
    core_rst_n = 0;
    drop_traffic();
    model.clear_counters();
    extra_error_bits = '0;
    slverr_seen = u_mem.slverr_sent;
    decerr_seen = u_mem.decerr_sent;
    u_mem.clear_owners();
    #(period_ns * cycles);
    core_rst_n = 1;
  endtask

  task automatic reg_reset_now(int cycles);
    mid_cycle();
    reg_rst_n = 0;
    #(period_ns * cycles);
    reg_rst_n = 1;
  endtask

  task automatic both_resets_now(int core_cycles, int reg_cycles, int skew);
    mid_cycle();
    fork
      begin
        core_rst_n = 0;
        drop_traffic();
        model.clear_counters();
        extra_error_bits = '0;
        slverr_seen = u_mem.slverr_sent;
        decerr_seen = u_mem.decerr_sent;
        u_mem.clear_owners();
        #(period_ns * core_cycles);
        core_rst_n = 1;
      end
      begin
        #(period_ns * skew);
        reg_rst_n = 0;
        #(period_ns * reg_cycles);
        reg_rst_n = 1;
      end
    join
  endtask

  // traffic

  function automatic page_image random_page(int unsigned sectors);
    page_image image;
    page_code code;
    for (int attempt = 0; attempt < 8; attempt++) begin
      image = sized_page(rnd, sectors);
      code = encode_page(image);
      if (!first_word_uses.exists(code.word[0]) && !u_mem.read_signature_armed(code.word[0])) begin
        break;
      end
    end
    return image;
  endfunction

  // a mix of commands over a small pool of pages, generated one at a time so
  // that the model is current; a STORE that may find no sector runs alone
  task automatic random_traffic(int count, bit [31:0] pool[$], int error_percent, ref bit stop);
    for (int n = 0; n < count && !stop; n++) begin
      int unsigned pick;
      bit [31:0] page;
      int waited;
      waited = 0;
      while ((cmd_q.size() > 0 || cmd_busy) && !stop) begin
        tick();
        waited++;
        if (waited > 100000) begin
          fail("random traffic: command not accepted");
          return;
        end
      end
      if (stop) begin
        break;
      end
      page = pool[rnd.below(pool.size())];
      pick = rnd.below(100);
      if (pick < 42) begin
        page_image image;
        page_code code;
        bit [15:0] outcome;
        int bus_error;
        int unsigned sectors;
        bit [95:0] word;
        sectors = rnd.chance(12) ? model.sector_limit + 1 : 1 + rnd.below(model.sector_limit);
        if (sectors > 9) begin
          sectors = 9;
        end
        image = random_page(sectors);
        code = encode_page(image);
        outcome = model.store_outcome(page, code);
        bus_error = 0;
        if (outcome == 16'(1) << S_OK && rnd.below(100) < error_percent &&
            !first_word_uses.exists(code.word[0])) begin
          u_mem.arm_write_signature(code.word[0], rnd.chance(50) ? SLVERR : DECERR);
          bus_error = 1;
        end
        word = command_word(OPC_STORE, page);
        if (rnd.chance(2)) begin
          word[48 + rnd.below(48)] = 1'b1;
        end
        void'(issue(word, image, -1, bus_error));
        if (outcome[S_NO_SECTOR]) begin
          wait_idle();
        end
      end else if (pick < 72) begin
        if (model.is_live(page) && rnd.below(100) < error_percent &&
            (!inflight.exists(page) || inflight[page] == 0) &&
            first_word_uses[model.pages[page].code.word[0]] == 1) begin
          u_mem.arm_read_signature(model.pages[page].code.word[0], rnd.chance(50) ? SLVERR : DECERR);
        end
        load(page);
      end else if (pick < 92) begin
        free(page);
      end else if (pick < 96) begin
        bit [95:0] word;
        word = command_word(OPC_LOAD, page);
        case (rnd.below(4))
          0: word[7:0] = 8'h00;
          1: word[7:0] = 8'h04 + 8'(rnd.below(250));
          2: word[48 + rnd.below(48)] = 1'b1;
          default: word[7:0] = OPC_FREE | 8'(8'h10 << rnd.below(4));
        endcase
        void'(issue(word, null));
      end else begin
        bit [31:0] outside;
        outside = rnd.chance(30) ? 32'hffff_ffff : model.page_count + rnd.below(300);
        case (rnd.below(3))
          0: load(outside);
          1: free(outside);
          default: store(outside, random_page(1 + rnd.below(3)));
        endcase
      end
    end
  endtask

  function automatic void random_knobs(bit gentle);
    rsp_ready_percent = (gentle || rnd.chance(40)) ? 100 : 55 + rnd.below(45);
    pgo_ready_percent = (gentle || rnd.chance(40)) ? 100 : 55 + rnd.below(45);
    pgi_gap_percent = (gentle || rnd.chance(40)) ? 0 : rnd.below(30);
    cmd_gap_min = 0;
    cmd_gap_max = gentle ? 0 : rnd.below(8);
    u_mem.set_stalls((gentle || rnd.chance(50)) ? 100 : 70 + rnd.below(30), rnd.next64());
  endfunction

  function automatic void steady_knobs();
    rsp_ready_percent = 100;
    pgo_ready_percent = 100;
    pgi_gap_percent = 0;
    cmd_gap_min = 0;
    cmd_gap_max = 0;
    u_mem.set_stalls(100, 1);
  endfunction

  function automatic void page_pool(ref bit [31:0] pool[$]);
    bit [31:0] base;
    pool.delete();
    if (model.page_count <= 256) begin
      for (int i = 0; i < 10; i++) begin
        pool.push_back(rnd.below(model.page_count));
      end
      pool.push_back(model.page_count - 1);
    end else begin
      base = rnd.below(model.page_count - 800);
      for (int i = 0; i < 4; i++) begin
        pool.push_back(base + 256 * i);
      end
      for (int i = 1; i < 5; i++) begin
        pool.push_back(base + i);
      end
      for (int i = 0; i < 3; i++) begin
        pool.push_back(rnd.below(model.page_count));
      end
      pool.push_back(model.page_count - 1);
    end
  endfunction

  // every live page loaded back, then freed
  task automatic drain_pages(bit free_all);
    bit [31:0] live[$];
    wait_idle();
    foreach (model.pages[page]) begin
      if (model.pages[page].valid) begin
        live.push_back(page);
      end
    end
    foreach (live[i]) begin
      load(live[i]);
    end
    wait_idle();
    if (free_all) begin
      foreach (live[i]) begin
        free(live[i]);
      end
      wait_idle();
      if (model.live_sectors != 0) begin
        fail($sformatf("model holds %0d live sectors after every page was freed", model.live_sectors));
      end
    end
  endtask

  function automatic int unsigned ceil_div(longint unsigned value, longint unsigned by);
    return int'((value + by - 1) / by);
  endfunction

  // the runs

  // sustained traffic both ways on cold pages, and the throughput figures
  task automatic test_workload();
    config_t c;
    bit [31:0] pages[$];
    bit [31:0] full[$];
    int warm;
    int steady;
    int first;
    int unsigned store_cycles;
    int unsigned load_cycles;
    int unsigned full_store;
    int unsigned full_load;
    int unsigned hit_cycles;
    bit [31:0] prior;
    bit [31:0] after;
    bit [31:0] tec_hits;
    bit [31:0] link_hits;
    expect_item hit_load;
    int pgi_base;
    int pgo_base;
    warm = 160;
    steady = 60;
    void'($value$plusargs("warm=%d", warm));
    void'($value$plusargs("steady=%d", steady));
    c = default_config();
    c.pages = 32'h0001_0000;
    c.sectors = 28'h0000_4000;
    start_slice(c);
    steady_knobs();

    // pages spread over 16 sets, so that entries are evicted before their LOAD
    for (int i = 0; i < warm + steady; i++) begin
      pages.push_back(32'((i << 8) | ((i % 16) << 4)));
    end
    for (int i = 0; i < warm; i++) begin
      store(pages[i], random_page(1 + rnd.below(6)));
    end
    // each LOAD is about 110 pages (some 380 sectors) behind the STOREs, more
    // than the 256 lines of the link cache
    for (int j = 0; j < steady; j++) begin
      store(pages[warm + j], random_page(1 + rnd.below(6)));
      load(pages[warm - steady + j - 50]);
      if (j % 2 == 0) begin
        free(pages[j / 2]);
      end
    end
    wait_idle();
    first = 5;
    store_cycles = ceil_div(pgi_done[warm + steady - 1] - pgi_done[warm + first],
                            steady - 1 - first);
    load_cycles = ceil_div(pgo_done[steady - 1] - pgo_done[first], steady - 1 - first);
    $display("workload: %0d pages stored, %0d loaded, %0d freed; store %0d..%0d, load %0d..%0d",
             warm + steady, steady, steady / 2, pgi_done[warm + first], pgi_done[warm + steady - 1],
             pgo_done[first], pgo_done[steady - 1]);
    reg_read(A_TEC_HITS, tec_hits);
    reg_read(A_LINK_HITS, link_hits);
    $display("workload: TEC hits %0d of %0d lookups, link hits %0d of %0d lookups", tec_hits,
             model.lookups, link_hits, model.walk_lookups);
    check_counters(0, "workload");

    // pages of eight sectors on their own
    pgi_base = pgi_done.size();
    pgo_base = pgo_done.size();
    for (int i = 0; i < 16; i++) begin
      full.push_back(32'h0000_e000 + 32'(i * 257));
    end
    for (int i = 0; i < 4; i++) begin
      store(full[i], random_page(8));
    end
    for (int j = 0; j < 12; j++) begin
      store(full[4 + j], random_page(8));
      load(full[j]);
    end
    wait_idle();
    full_store = ceil_div(pgi_done[pgi_base + 15] - pgi_done[pgi_base + 6], 9);
    full_load = ceil_div(pgo_done[pgo_base + 11] - pgo_done[pgo_base + 2], 9);
    $display("workload: eight-sector pages, store %0d and load %0d cycles a page", full_store,
             full_load);
    check_counters(0, "eight-sector pages");

    // translation hit with the master otherwise idle
    store(32'h0000_f00d, random_page(2));
    wait_idle();
    quiet(100);
    reg_read(A_TEC_HITS, prior);
    u_mem.sector_reads.delete();
    u_mem.log_sector_reads = 1;
    load(32'h0000_f00d);
    wait_idle();
    hit_load = last_accepted;
    u_mem.log_sector_reads = 0;
    reg_read(A_TEC_HITS, after);
    if (after != prior + 1) begin
      fail($sformatf("the LOAD for the hit figure did not hit (TEC_HITS %0d to %0d)", prior, after));
    end
    if (u_mem.sector_reads.size() == 0) begin
      fail("no sector read seen for the hit figure");
      hit_cycles = 0;
    end else begin
      hit_cycles = int'(u_mem.sector_reads[0].cycle - hit_load.accept_cycle);
    end
    check_counters(0, "hit");
    $display("FIGURE store_page_cycles %0d", store_cycles);
    $display("FIGURE load_page_cycles %0d", load_cycles);
    $display("FIGURE hit_cycles %0d", hit_cycles);
    $display("FIGURE full_page_cycles %0d", full_store > full_load ? full_store : full_load);
  endtask

  task automatic test_random();
    config_t c;
    bit [31:0] pool[$];
    bit stop;
    stop = 0;
    for (int phase = 0; phase < 3; phase++) begin
      c = random_config();
      $display("random: phase %0d, %0d pages, %0d sectors, limit %0d, policy %02h", phase, c.pages,
               c.sectors, c.limit, c.policy);
      start_slice(c);
      random_knobs(0);
      page_pool(pool);
      random_traffic(220, pool, 8, stop);
      wait_idle();
      check_counters(0, $sformatf("random phase %0d", phase));
      u_mem.clear_errors();
      drain_pages(phase == 2);
      check_counters(0, $sformatf("random phase %0d drained", phase));
    end
  endtask

  // the core reset alone in mid-traffic, with accesses in its first cycle after
  task automatic core_reset_round(int length, bit during_load);
    bit [31:0] value;
    bit [1:0] resp;
    bit aborted;
    int start_writes;
    int held;
    page_image image;
    start_writes = u_mem.sector_writes;
    if (during_load) begin
      for (int i = 0; i < 4; i++) begin
        store(32'h100 + 32'(i), random_page(3 + i));
      end
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        load(32'h100 + 32'(i));
      end
      while (pgo_beat < 40) begin
        tick();
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        store(32'h200 + 32'(i * 3), random_page(2 + i % 4));
        if (i >= 2) begin
          load(32'h200 + 32'((i - 2) * 3));
        end
      end
      while (u_mem.sector_writes < start_writes + 9 || responses == 0) begin
        tick();
      end
    end
    core_reset_now(length);

    // first cycle after the reset: a STORE with its page, and a register read
    image = random_page(2);
    store(32'h0000_0777, image);
    axil_read(A_STATUS, 0, value, resp, aborted);
    if (resp != OKAY || aborted || value[0]) begin
      fail($sformatf("STATUS %08h response %0d after a core reset, READY must be 0", value, resp));
    end
    check_config(current, "registers after a core reset");
    expect_reg(A_CTRL, 1, "CTRL after a core reset");
    expect_reg(A_STORES, 0, "STORES after a core reset");
    expect_reg(A_LOADS, 0, "LOADS after a core reset");
    expect_reg(A_ERRORS, 0, "ERRORS after a core reset");
    expect_reg(A_TEC_HITS, 0, "TEC_HITS after a core reset");
    expect_reg(A_FREE_LEVEL, 0, "FREE_LEVEL after a core reset");
    expect_reg(A_ERROR, 0, "ERROR after a core reset");

    // no command is taken until INIT has run again
    held = 0;
    while (held < 400) begin
      if (exp_q.size() > 0) begin
        fail("a command was accepted after a core reset before INIT");
        break;
      end
      tick();
      held++;
    end
    start_slice(current, 0);
    wait_idle();
    load(32'h0000_0777);
    load(32'h100);
    load(32'h200);
    free(32'h203);
    wait_idle();
    check_counters(0, "after core reset");
  endtask

  task automatic test_core_reset();
    start_slice(default_config());
    steady_knobs();
    core_reset_round(4, 0);
    core_reset_round(37, 1);
    core_reset_round(4, 1);
    rsp_ready_percent = 60;
    pgo_ready_percent = 70;
    core_reset_round(5, 0);
  endtask

  // the register reset alone, at its minimum length and longer, in each
  // clk_reg phase, while STOREs write sectors
  task automatic test_reg_reset();
    config_t c;
    bit [31:0] value;
    bit [1:0] resp;
    bit aborted;
    c = default_config();
    start_slice(c);
    steady_knobs();
    for (int variant = 0; variant < 4; variant++) begin
      int start_writes;
      int held;
      bit phase;
      int length;
      int unsigned releases;
      phase = variant % 2;
      length = variant < 2 ? REG_RESET_MIN + variant : REG_RESET_MIN + 8 + 9 * (variant - 2);
      start_writes = u_mem.sector_writes;
      for (int i = 0; i < 8; i++) begin
        store(32'h300 + 32'(i * 5), random_page(3 + i % 4));
        if (i >= 3) begin
          load(32'h300 + 32'((i - 3) * 5));
        end
      end
      while (u_mem.sector_writes < start_writes + 5) begin
        tick();
      end

      // a register read in flight when the reset falls
      fork
        begin
          bit [31:0] ignored;
          bit [1:0] ignored_resp;
          bit ignored_abort;
          axil_read(A_STORES, 0, ignored, ignored_resp, ignored_abort);
        end
      join_none
      tick();
      while (reg_clk_phase != phase) begin
        tick();
      end
      releases = reg_releases;
      reg_reset_now(length);
      axil_read(A_CTRL, 0, value, resp, aborted);
      if (resp != OKAY || aborted || value != 0) begin
        fail($sformatf("CTRL %08h response %0d in the first access after a register reset", value,
                       resp));
      end
      if (reg_releases != releases + 1) begin
        fail($sformatf("the release of a register reset of %0d cycles went unchecked", length));
      end
      check_reset_values("registers after a register reset");
      reg_read(A_STATUS, value);
      if (value[0]) begin
        fail($sformatf("STATUS %08h after a register reset, READY must be 0", value));
      end

      // commands in flight finish on the core's copies; no new one is taken
      wait_responses();
      held = exp_q.size();
      if (cmd_q.size() + cmd_busy == 0) begin
        load(32'h300);
      end
      for (int t = 0; t < 300; t++) begin
        tick();
        if (exp_q.size() > 0) begin
          fail("a command was accepted after a register reset with ENABLE 0");
          break;
        end
      end
      expect_reg(A_STORES, model.stores, "STORES kept through a register reset");
      expect_reg(A_LOADS, model.loads, "LOADS kept through a register reset");
      c.stt = c.stt + 40'h0000_1000_0000;
      c.spill = c.spill + 40'h0000_0800_0000;
      c.sector = c.sector + 40'h0000_4000_0000;
      c.pages = c.pages + 1024;
      start_slice(c);
      wait_idle();
      check_counters(0, $sformatf("register reset %0d", variant));
    end
  endtask

  // both resets together; the first two rounds, one in each clk_reg phase,
  // end the core reset at its minimum, before the register domain has taken
  // its reset, so the core's copy may keep the old configuration until INIT
  task automatic test_both_resets();
    bit [31:0] pool[$];
    bit stop;
    bit [31:0] value;
    bit [1:0] resp;
    bit aborted;
    for (int round = 0; round < 5; round++) begin
      int unsigned releases;
      int delay;
      int core_cycles;
      int reg_cycles;
      int skew;
      start_slice(random_config());
      random_knobs(0);
      page_pool(pool);
      stop = 0;
      delay = 300 + rnd.below(3000);
      core_cycles = round < 2 ? 4 : 4 + rnd.below(10);
      reg_cycles = round < 2 ? REG_RESET_MIN : REG_RESET_MIN + rnd.below(18);
      skew = round < 2 ? 0 : rnd.below(4);
      fork
        random_traffic(60, pool, 0, stop);
        begin
          quiet(delay);
          stop = 1;
        end
      join
      tick();
      while (reg_clk_phase != round % 2) begin
        tick();
      end
      $display("both resets: round %0d after %0d cycles, core %0d reg %0d skew %0d phase %0d", round, delay,
               core_cycles, reg_cycles, skew, round % 2);
      releases = reg_releases;
      both_resets_now(core_cycles, reg_cycles, skew);
      store(32'h1, random_page(1));
      axil_read(A_STATUS, 0, value, resp, aborted);
      if (resp != OKAY || aborted || value[0]) begin
        fail($sformatf("STATUS %08h response %0d after both resets, READY must be 0", value, resp));
      end
      check_reset_values("registers after both resets");
      if (reg_releases != releases + 1) begin
        fail("the release of the register reset went unchecked");
      end
      expect_reg(A_STORES, 0, "STORES after both resets");
      expect_reg(A_ERROR, 0, "ERROR after both resets");
      start_slice(random_config());
      random_knobs(1);
      page_pool(pool);
      stop = 0;
      random_traffic(20, pool, 0, stop);
      drain_pages(0);
      check_counters(0, $sformatf("both resets round %0d", round));
    end
  endtask

  // resets at their minimum length in each cycle of a register transfer: a
  // write that crosses into the core (an ERROR clear or an INIT), or a read
  task automatic test_reset_min();
    bit [31:0] value;
    bit [1:0] resp;
    bit aborted;
    start_slice(default_config());
    steady_knobs();
    for (int kind = 0; kind < 3; kind++) begin
      for (int transfer = 0; transfer < 3; transfer++) begin
        for (int offset = 0; offset < 8; offset++) begin
          bit [8:0] prior;
          // an error bit to clear
          run_one(command_word(8'h09, 32'h5), null);
          prior = expected_error_bits();
          fork
            begin
              bit [31:0] rdata;
              bit [1:0] wresp;
              bit waborted;
              if (transfer == 0) begin
                axil_write(A_ERROR, 32'h20, 4'hf, 1, wresp, waborted);
              end else if (transfer == 1) begin
                axil_write(A_CTRL, 32'h3, 4'hf, 1, wresp, waborted);
              end else begin
                axil_read(A_STORES, 1, rdata, wresp, waborted);
              end
            end
            begin
              while (!s_axil_awvalid && !s_axil_arvalid) begin
                tick();
              end
              quiet(offset);
              case (kind)
                0: core_reset_now(4);
                1: reg_reset_now(REG_RESET_MIN);
                default: both_resets_now(4, REG_RESET_MIN, 0);
              endcase
            end
          join
          axil_read(A_STATUS, 0, value, resp, aborted);
          if (resp != OKAY || aborted) begin
            fail($sformatf("STATUS response %0d in the first access after the reset", resp));
          end
          if (kind != 0) begin
            check_reset_values("registers after a minimum register reset");
          end
          if (kind != 1) begin
            expect_reg(A_ERROR, 0, "ERROR after a minimum core reset");
          end else if (kind == 1) begin
            reg_read(A_ERROR, value);
            if (transfer == 0 ? (value != 32'(prior) && value != 32'(prior & ~9'h20)) :
                value != 32'(prior)) begin
              fail($sformatf("ERROR %08h after a register reset, expected %08h", value, prior));
            end
            forget_error_bits(9'h20);
            if (value[5]) begin
              reg_write(A_ERROR, 32'h20);
            end
          end
          // INIT must end even when a reset cut into it
          for (int poll = 0; poll < 200; poll++) begin
            reg_read(A_CTRL, value);
            if (!value[1]) begin
              break;
            end
          end
          if (value[1]) begin
            fail($sformatf("CTRL.INIT still 1 after a reset of kind %0d at offset %0d", kind, offset));
          end
          start_slice(current);
          store(32'h40 + 32'(offset), random_page(1 + offset % 3));
          load(32'h40 + 32'(offset));
          free(32'h40 + 32'(offset));
          wait_idle();
          check_counters(0, $sformatf("minimum reset kind %0d transfer %0d offset %0d", kind, transfer,
                                      offset));
        end
      end
    end
  endtask

  // every status, the sticky error bits and the register rules
  task automatic test_errors();
    bit [11:0] outside[6] = '{12'h00c, 12'h06c, 12'h002, 12'h0ff, 12'h800, 12'hffc};
    config_t c;
    page_image image1;
    page_image image5;
    bit [31:0] value;
    bit [1:0] resp;
    bit aborted;
    c = default_config();
    c.pages = 64;
    c.sectors = 14;
    c.limit = 4;
    start_slice(c);
    steady_knobs();

    // TOO_LARGE leaves the table as it was
    image1 = random_page(3);
    run_one(command_word(OPC_STORE, 1), image1);
    run_one(command_word(OPC_STORE, 2), random_page(5));
    run_one(command_word(OPC_LOAD, 2), null);
    run_one(command_word(OPC_STORE, 3), mixed_page(rnd, 100, 0));
    run_one(command_word(OPC_FREE, 3), null);
    check_counters(0, "TOO_LARGE");

    // RANGE and ABSENT
    run_one(command_word(OPC_STORE, 64), random_page(1));
    run_one(command_word(OPC_LOAD, 64), null);
    run_one(command_word(OPC_FREE, 1000), null);
    run_one(command_word(OPC_LOAD, 32'hffff_ffff), null);
    run_one(command_word(OPC_LOAD, 5), null);
    run_one(command_word(OPC_FREE, 6), null);

    // INVALID: unknown opcodes and reserved bits
    run_one(command_word(8'h00, 1), null);
    run_one(command_word(8'h04, 1), null);
    run_one(command_word(8'hff, 1), null);
    run_one(command_word(OPC_LOAD, 1) | (96'h1 << 95), null);
    run_one(command_word(OPC_FREE, 1) | (96'h1 << 48), null);
    run_one(command_word(OPC_STORE, 1) | (96'h1 << 60), random_page(2));
    run_one(command_word(OPC_LOAD, 1), null);
    check_counters(0, "RANGE ABSENT INVALID");

    // NO_SECTOR, also on an overwrite, then sectors freed and taken again
    run_one(command_word(OPC_STORE, 4), random_page(4));
    image5 = random_page(4);
    run_one(command_word(OPC_STORE, 5), image5);
    run_one(command_word(OPC_STORE, 6), random_page(4));
    run_one(command_word(OPC_LOAD, 6), null);
    run_one(command_word(OPC_STORE, 1), random_page(4));
    run_one(command_word(OPC_LOAD, 1), null);
    check_counters(0, "NO_SECTOR");
    expect_reg(A_FRESH_NEXT, 14, "FRESH_NEXT after NO_SECTOR");
    run_one(command_word(OPC_FREE, 4), null);
    run_one(command_word(OPC_STORE, 6), random_page(4));
    run_one(command_word(OPC_LOAD, 6), null);
    check_counters(0, "NO_SECTOR then FREE");

    // write errors on a sector: the table stays as it was
    run_one(command_word(OPC_FREE, 6), null);
    u_mem.arm_next(R_SECTOR, 1, SLVERR);
    run_one(command_word(OPC_STORE, 7), random_page(2), -1, 1);
    run_one(command_word(OPC_LOAD, 7), null);
    u_mem.arm_next(R_SECTOR, 1, DECERR);
    run_one(command_word(OPC_STORE, 1), random_page(3), -1, 1);
    run_one(command_word(OPC_LOAD, 1), null);

    // read errors on a sector and on an STT line
    u_mem.arm_next(R_SECTOR, 0, DECERR);
    run_one(command_word(OPC_LOAD, 5), null, -1, 1);
    run_one(command_word(OPC_LOAD, 5), null);
    check_counters(0, "bus errors");

    // FRAMING: pgi_last on beat 60 and not on beat 127; the page still counts
    // 128 beats
    run_one(command_word(OPC_STORE, 8), random_page(1), 60);
    extra_error_bits[E_FRAMING] = 1;
    run_one(command_word(OPC_LOAD, 8), null);
    run_one(command_word(OPC_STORE, 9), random_page(1));
    run_one(command_word(OPC_LOAD, 9), null);
    check_counters(0, "FRAMING");

    // sticky bits and write 1 to clear
    expect_reg(A_ERROR, 32'h1ff, "every ERROR bit set");
    reg_write(A_ERROR, 32'h0);
    expect_reg(A_ERROR, 32'h1ff, "ERROR after writing 0");
    reg_write(A_ERROR, 32'h1ff, 4'h0);
    expect_reg(A_ERROR, 32'h1ff, "ERROR after a write without strobes");
    reg_write(A_ERROR, 32'h005);
    forget_error_bits(9'h005);
    expect_reg(A_ERROR, 32'h1fa, "ERROR after clearing bits 0 and 2");
    reg_write(A_ERROR, 32'h1ff, 4'h2);
    forget_error_bits(9'h100);
    expect_reg(A_ERROR, 32'h0fa, "ERROR after clearing byte 1");
    reg_write(A_ERROR, 32'hffff_ffff);
    forget_error_bits(9'h1ff);
    expect_reg(A_ERROR, 32'h0, "ERROR after clearing all");
    run_one(command_word(OPC_LOAD, 10), null);
    expect_reg(A_ERROR, 32'h4, "ABSENT set again");
    reg_write(A_ERROR, 32'h4);
    forget_error_bits(9'h004);

    // addresses outside the table, unaligned addresses, read-only fields
    foreach (outside[i]) begin
      bit [11:0] addr;
      addr = outside[i];
      axil_read(addr, 1, value, resp, aborted);
      if (resp != SLVERR || value != 0) begin
        fail($sformatf("read of %03h: data %08h response %0d, expected 0 with SLVERR", addr, value,
                       resp));
      end
      axil_write(addr, 32'hffff_ffff, 4'hf, 1, resp, aborted);
      if (resp != SLVERR) begin
        fail($sformatf("write of %03h: response %0d, expected SLVERR", addr, resp));
      end
    end
    reg_write(A_STORES, 32'h1234_5678);
    reg_write(A_FREE_LEVEL, 32'h1234_5678);
    reg_write(A_STATUS, 32'h0);
    expect_reg(A_STORES, model.stores, "STORES after a write");
    reg_read(A_STATUS, value);
    if (value[0] != 1) begin
      fail("STATUS changed by a write");
    end
    reg_write(A_SECTOR_LIMIT, 0);
    expect_reg(A_SECTOR_LIMIT, c.limit, "SECTOR_LIMIT after writing 0");
    reg_write(A_SECTOR_LIMIT, 9);
    expect_reg(A_SECTOR_LIMIT, c.limit, "SECTOR_LIMIT after writing 9");
    reg_write(A_SECTOR_LIMIT, 15);
    expect_reg(A_SECTOR_LIMIT, c.limit, "SECTOR_LIMIT after writing 15");
    reg_write(A_SECTOR_LIMIT, 6);
    expect_reg(A_SECTOR_LIMIT, 6, "SECTOR_LIMIT after writing 6");
    reg_write(A_PAGE_COUNT, 32'haabb_ccdd, 4'h2);
    expect_reg(A_PAGE_COUNT, {16'h0000, 8'hcc, 8'h40}, "PAGE_COUNT after a byte write");
    reg_write(A_STT_LO, 32'hffff_ffff);
    expect_reg(A_STT_LO, 32'hffff_ffe0, "STT_BASE_LO low bits");
    reg_write(A_SECTOR_LO, 32'hffff_ffff);
    expect_reg(A_SECTOR_LO, 32'hffff_fe00, "SECTOR_BASE_LO low bits");
    reg_write(A_SPILL_HI, 32'hffff_ffff);
    expect_reg(A_SPILL_HI, 32'h0000_00ff, "SPILL_BASE_HI width");
    reg_write(A_SECTOR_COUNT, 32'h0000_5a5a, 4'h2);
    expect_reg(A_SECTOR_COUNT, {16'h0000, 8'h5a, 8'(c.sectors)}, "SECTOR_COUNT after a byte write");
    reg_write(A_SECTOR_COUNT, 32'hffff_ffff);
    expect_reg(A_SECTOR_COUNT, 32'h0fff_ffff, "SECTOR_COUNT width");
    reg_write(A_POLICY, 32'hffff_ff1b);
    expect_reg(A_POLICY, 32'h0000_001b, "POLICY width");
    reg_write(A_CTRL, 32'hffff_fff1);
    expect_reg(A_CTRL, 32'h1, "CTRL width");

    // the core keeps its copies until the next INIT
    run_one(command_word(OPC_STORE, 11), random_page(3));
    run_one(command_word(OPC_LOAD, 11), null);
    run_one(command_word(OPC_LOAD, 5), null);
    check_counters(0, "configuration changed without INIT");
    c.pages = 2048;
    c.sectors = 300;
    c.limit = 8;

    // an STT read error on a LOAD that misses the cache; fills at rank 0
    // evict the oldest way
    c.policy = 8'h40;
    start_slice(c);
    for (int k = 0; k < 6; k++) begin
      run_one(command_word(OPC_STORE, 32'(5 + 256 * k)), random_page(1));
    end
    if (model.tec.find(5) >= 0) begin
      fail("page 5 still cached in the model, the STT read error case is not reached");
    end
    u_mem.arm_next(R_STT, 0, SLVERR);
    run_one(command_word(OPC_LOAD, 5), null, -1, 2);
    run_one(command_word(OPC_LOAD, 5), null);
    run_one(command_word(OPC_FREE, 5), null);
    check_counters(0, "STT read error");
  endtask

  // insertion and promotion at every rank on one set, against the model
  task automatic policy_step(bit [31:0] pages[$], bit allow_absent);
    bit [31:0] page;
    int unsigned pick;
    page = pages[rnd.below(pages.size())];
    pick = rnd.below(100);
    if (!model.is_live(page)) begin
      if (pick < 85 || !allow_absent) begin
        run_one(command_word(OPC_STORE, page), random_page(1 + rnd.below(2)));
      end else begin
        run_one(command_word(OPC_FREE, page), null);
      end
    end else if (pick < 45) begin
      run_one(command_word(OPC_LOAD, page), null);
    end else if (pick < 75) begin
      run_one(command_word(OPC_STORE, page), random_page(1 + rnd.below(3)));
    end else begin
      run_one(command_word(OPC_FREE, page), null);
    end
  endtask

  task automatic check_tec(string what);
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] link_hits;
    bit [31:0] link_misses;
    reg_read(A_TEC_HITS, hits);
    reg_read(A_TEC_MISSES, misses);
    if (hits != model.tec.hits || misses != model.tec.misses) begin
      fail($sformatf("%0s: TEC_HITS %0d TEC_MISSES %0d, the model gives %0d and %0d", what, hits,
                     misses, model.tec.hits, model.tec.misses));
    end
    if (model.walk_exact) begin
      reg_read(A_LINK_HITS, link_hits);
      reg_read(A_LINK_MISSES, link_misses);
      if (verbose) begin
        bit [31:0] level;
        bit [31:0] fresh;
        reg_read(A_FREE_LEVEL, level);
        reg_read(A_FRESH_NEXT, fresh);
        $display("%0s: TEC %0d/%0d LINK %0d/%0d, FREE_LEVEL %0d FRESH_NEXT %0d, model %0d %0d exact %0d",
                 what, hits, misses, link_hits, link_misses, level, fresh, model.free_level,
                 model.fresh_next, model.free_exact);
      end
      if (link_hits != model.links.hits || link_misses != model.links.misses) begin
        fail($sformatf("%0s: LINK_HITS %0d LINK_MISSES %0d, the model gives %0d and %0d", what,
                       link_hits, link_misses, model.links.hits, model.links.misses));
      end
    end
  endtask

  task automatic burst(int gap);
    cmd_gap_min = gap - 1;
    cmd_gap_max = gap - 1;
  endtask

  task automatic test_policy();
    config_t c;
    bit [31:0] pages[$];
    bit [7:0] policies[$];
    int steps;
    c = default_config();
    c.pages = 32'h0000_8000;
    steady_knobs();
    steps = 26;
    void'($value$plusargs("steps=%d", steps));
    policies.push_back(8'h42);
    for (int r = 0; r < 4; r++) begin
      policies.push_back({2'(r + 3), 2'(r + 2), 2'(r + 1), 2'(r)});
    end
    foreach (policies[p]) begin
      int unsigned covered;
      c.policy = policies[p];
      start_slice(c);
      pages.delete();
      for (int k = 0; k < 6; k++) begin
        pages.push_back(32'h0000_0037 + 32'(256 * (k + 1) * (p + 1)));
      end
      for (int n = 0; n < steps; n++) begin
        policy_step(pages, 1);
        check_tec($sformatf("policy %02h step %0d", c.policy, n));
        if (!model.tec.permutation(8'h37)) begin
          fail("model ranks are not a permutation");
        end
      end
      covered = 0;
      for (int e = 0; e < 6; e++) begin
        for (int r = 0; r < 4; r++) begin
          covered += model.tec.moves[e][r] > 0;
        end
      end
      $display("policy %02h: %0d of the event and rank pairs reached", c.policy, covered);
      check_counters(1, $sformatf("policy %02h", c.policy));
    end
    $display("policy: store hit from %0d/%0d/%0d/%0d, load hit from %0d/%0d/%0d/%0d, free hit from %0d/%0d/%0d/%0d, victims %0d/%0d, invalid ways from %0d/%0d/%0d/%0d",
             model.tec.moves[0][0], model.tec.moves[0][1], model.tec.moves[0][2], model.tec.moves[0][3],
             model.tec.moves[1][0], model.tec.moves[1][1], model.tec.moves[1][2], model.tec.moves[1][3],
             model.tec.moves[2][0], model.tec.moves[2][1], model.tec.moves[2][2], model.tec.moves[2][3],
             model.tec.moves[3][3], model.tec.moves[4][3], model.tec.moves[5][0], model.tec.moves[5][1],
             model.tec.moves[5][2], model.tec.moves[5][3]);

    // commands to one set at gaps of 1 to 3 cycles
    c.policy = 8'h42;
    for (int gap = 1; gap <= 3; gap++) begin
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] d;
      bit [31:0] e;
      bit [31:0] cold[$];
      bit [31:0] mru;
      start_slice(c);
      a = 32'h0000_0140;
      b = a + 256;
      d = a + 512;
      e = a + 768;
      run_one(command_word(OPC_STORE, a), random_page(1));
      run_one(command_word(OPC_STORE, b), random_page(2));
      run_one(command_word(OPC_STORE, d), random_page(1));
      run_one(command_word(OPC_STORE, e), random_page(2));
      check_tec($sformatf("gap %0d set filled", gap));

      // lookups back to back: a lost invalidation or a stale data line shows
      // in the FREE and LOAD after them
      burst(gap);
      load(a);
      free(b);
      store(d, random_page(2));
      load(e);
      free(d);
      load(a);
      wait_idle();
      burst(1);
      cmd_gap_min = 0;
      cmd_gap_max = 0;
      $display("gap %0d: handshakes %0d %0d %0d %0d %0d cycles apart", gap,
               accept_cycles[accept_cycles.size() - 5] - accept_cycles[accept_cycles.size() - 6],
               accept_cycles[accept_cycles.size() - 4] - accept_cycles[accept_cycles.size() - 5],
               accept_cycles[accept_cycles.size() - 3] - accept_cycles[accept_cycles.size() - 4],
               accept_cycles[accept_cycles.size() - 2] - accept_cycles[accept_cycles.size() - 3],
               accept_cycles[accept_cycles.size() - 1] - accept_cycles[accept_cycles.size() - 2]);
      run_one(command_word(OPC_FREE, b), null);
      run_one(command_word(OPC_FREE, d), null);
      run_one(command_word(OPC_LOAD, a), null);
      run_one(command_word(OPC_LOAD, e), null);
      check_tec($sformatf("gap %0d lookups", gap));

      // fills back to back: two cold pages missed at the given gap
      for (int k = 4; k < 10; k++) begin
        run_one(command_word(OPC_STORE, a + 32'(256 * k)), random_page(1));
      end
      cold.delete();
      foreach (model.pages[page]) begin
        if (model.pages[page].valid && page[7:0] == a[7:0] && model.tec.find(page) < 0) begin
          cold.push_back(page);
        end
      end
      if (cold.size() < 2) begin
        fail($sformatf("gap %0d: only %0d cold pages in the set", gap, cold.size()));
      end else begin
        burst(gap);
        load(cold[0]);
        load(cold[1]);
        wait_idle();
        cmd_gap_min = 0;
        cmd_gap_max = 0;
        run_one(command_word(OPC_LOAD, cold[0]), null);
        run_one(command_word(OPC_LOAD, cold[1]), null);
        check_tec($sformatf("gap %0d fills", gap));
      end

      // a fill meeting a lookup of the most recent way, at growing delays
      mru = cold.size() > 1 ? cold[1] : a;
      for (int delay = 36; gap == 1 && delay <= 58; delay += 2) begin
        expect_item missed;
        run_one(command_word(OPC_STORE, a + 32'(256 * (10 + delay))), random_page(1));
        cold.delete();
        foreach (model.pages[page]) begin
          if (model.pages[page].valid && page[7:0] == a[7:0] && model.tec.find(page) < 0) begin
            cold.push_back(page);
          end
        end
        if (cold.size() == 0) begin
          fail("no cold page in the set");
          break;
        end
        run_one(command_word(OPC_LOAD, mru), null);
        load(cold[0]);
        wait_accepted();
        missed = last_accepted;
        while (cycle < missed.accept_cycle + delay) begin
          tick();
        end
        load(mru);
        wait_idle();
        run_one(command_word(OPC_LOAD, cold[0]), null);
        run_one(command_word(OPC_LOAD, mru), null);
        check_tec($sformatf("fill against lookup at %0d cycles", delay));
      end
      check_counters(1, $sformatf("one set at gap %0d", gap));
    end
  endtask

  // same-page order, overwrites, LOAD data order
  task automatic test_order();
    config_t c;
    bit [31:0] p;
    c = default_config();
    start_slice(c);
    steady_knobs();

    // one page, every command back to back
    p = 32'h0000_0123;
    store(p, random_page(3));
    load(p);
    store(p, random_page(5));
    load(p);
    load(p);
    free(p);
    load(p);
    free(p);
    store(p, random_page(1));
    load(p);
    store(p, random_page(6));
    free(p);
    store(p, random_page(2));
    load(p);
    store(p, random_page(8));
    store(p, random_page(4));
    load(p);
    check_counters(0, "one page");

    // pages of different sizes, loaded back to back, data in command order
    store(32'h0000_0200, random_page(6));
    store(32'h0000_0301, random_page(1));
    store(32'h0000_0402, random_page(3));
    store(32'h0000_0503, random_page(8));
    wait_idle();
    load(32'h0000_0200);
    load(32'h0000_0301);
    load(32'h0000_0402);
    load(32'h0000_0503);
    load(32'h0000_0301);
    load(32'h0000_0200);
    free(32'h0000_0402);
    load(32'h0000_0503);
    check_counters(0, "LOAD order");

    // four pages of one STT line written and freed together
    for (int i = 0; i < 4; i++) begin
      store(32'h0000_0a00 + 32'(i), random_page(1 + i));
    end
    for (int i = 0; i < 4; i++) begin
      load(32'h0000_0a00 + 32'(i));
    end
    free(32'h0000_0a01);
    free(32'h0000_0a02);
    store(32'h0000_0a03, random_page(2));
    for (int i = 0; i < 4; i++) begin
      load(32'h0000_0a00 + 32'(i));
    end
    check_counters(0, "one STT line");

    // overwrites of pages being loaded, with the outputs held back
    rsp_ready_percent = 30;
    pgo_ready_percent = 50;
    for (int i = 0; i < 6; i++) begin
      store(32'h0000_0200, random_page(2 + i % 5));
      load(32'h0000_0301);
      load(32'h0000_0200);
      store(32'h0000_0301, random_page(1 + i % 3));
    end
    load(32'h0000_0200);
    load(32'h0000_0301);
    check_counters(0, "overwrites under back pressure");

    // FREE of pages whose entries have left the cache, then LOAD of each
    for (int i = 0; i < 4; i++) begin
      store(32'h0000_0c00 + 32'(i), random_page(2));
    end
    for (int k = 1; k <= 6; k++) begin
      for (int i = 0; i < 4; i++) begin
        store(32'h0000_0c00 + 32'(k * 256 + i), random_page(1));
      end
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      free(32'h0000_0c00 + 32'(i));
    end
    for (int i = 0; i < 4; i++) begin
      load(32'h0000_0c00 + 32'(i));
    end
    check_counters(0, "FREE of cold pages");

    // responses held for a long time while commands pile up
    rsp_ready_percent = 0;
    for (int i = 0; i < 10; i++) begin
      store(32'h0000_0600 + 32'(i), random_page(1));
    end
    quiet(3000);
    rsp_ready_percent = 100;
    pgo_ready_percent = 100;
    for (int i = 0; i < 10; i++) begin
      load(32'h0000_0600 + 32'(i));
    end
    drain_pages(1);
    check_counters(0, "order drained");
  endtask

  // FREEs with no STORE through the SRAM and the spill area, then STOREs that
  // take every pointer back
  task automatic test_spill();
    config_t c;
    bit [31:0] level;
    bit [31:0] fresh;
    int pages;
    int held_rounds = 0;
    bit seen[int unsigned];
    c = default_config();
    c.sectors = 2048;
    start_slice(c);
    steady_knobs();
    pages = 64;
    void'($value$plusargs("spill_pages=%d", pages));
    for (int i = 0; i < pages; i++) begin
      store(32'(i * 3), random_page(8));
    end
    check_counters(1, "spill stored");
    for (int i = 0; i < pages; i++) begin
      free(32'(i * 3));
    end
    check_counters(0, "spill freed");
    reg_read(A_FREE_LEVEL, level);
    reg_read(A_FRESH_NEXT, fresh);
    if (level != 8 * pages || fresh != 8 * pages) begin
      fail($sformatf("after the FREEs FREE_LEVEL %0d FRESH_NEXT %0d, expected %0d and %0d", level,
                     fresh, 8 * pages, 8 * pages));
    end
    if (u_mem.spill_writes_total == 0) begin
      fail("no pointer was spilled to DRAM");
    end
    $display("spill: %0d pointers freed, %0d spill writes", level, u_mem.spill_writes_total);
    for (int i = 0; i < pages; i++) begin
      store(32'(1000 + i * 7), random_page(8));
    end
    check_counters(0, "spill taken back");
    reg_read(A_FREE_LEVEL, level);
    reg_read(A_FRESH_NEXT, fresh);
    $display("spill: after the STOREs FREE_LEVEL %0d FRESH_NEXT %0d, %0d spill reads", level, fresh,
             u_mem.spill_reads_total);

    // more than the top's sixteen left over means pointers stayed in the SRAM
    // or the spill area
    if (level >= 16) begin
      fail($sformatf("after the STOREs FREE_LEVEL %0d FRESH_NEXT %0d: the freed pointers did not come back",
                     level, fresh));
    end
    if (u_mem.spill_reads_total == 0) begin
      fail("no pointer was filled back from DRAM");
    end
    for (int i = 0; i < pages; i++) begin
      int unsigned chain[$];
      string problem;
      bit [63:0] entry;
      entry = u_mem.read_stt(32'(1000 + i * 7));
      if (!u_mem.chain_from(entry[27:0], entry[31:28], chain, problem)) begin
        fail(problem);
      end
      foreach (chain[s]) begin
        if (seen.exists(chain[s])) begin
          fail($sformatf("sector %0d handed out twice", chain[s]));
        end
        seen[chain[s]] = 1;
      end
    end
    if (seen.size() != 8 * pages) begin
      fail($sformatf("%0d distinct sectors in use, expected %0d", seen.size(), 8 * pages));
    end
    foreach (seen[sector]) begin
      if (sector >= fresh) begin
        fail($sformatf("sector %0d in use is not below FRESH_NEXT %0d", sector, fresh));
      end
    end
    for (int i = 0; i < pages; i += 5) begin
      load(32'(1000 + i * 7));
    end
    for (int i = 0; i < 8; i++) begin
      free(32'(1000 + i * 7));
    end
    store(32'h0000_0fff, random_page(3));
    check_counters(0, "spill done");

    // INIT waits for the spill write that the AXI4 master holds
    for (int round = 0; round < 4 && held_rounds == 0; round++) begin
      bit held;
      init_over_spill(round, held);
      held_rounds += held;
    end
    if (held_rounds == 0) begin
      fail("INIT never found a spill write held in the AXI4 master");
    end
  endtask

  // FREEs that miss the cache in every walk slot, and a STORE whose supply is
  // refilled by a FREE while an older LOAD is held back
  task automatic test_supply();
    config_t c;
    bit [31:0] freed[$];
    bit [31:0] fillers[$];
    bit [31:0] held_page;
    bit [31:0] chain_page;
    bit [31:0] store_page;
    bit [31:0] level;
    bit [63:0] entry;
    bit open_burst;
    int waited;
    c = default_config();
    c.policy = 8'h40;
    start_slice(c);
    steady_knobs();

    // four pages pushed out of the cache by four later STOREs to their sets
    for (int i = 0; i < 4; i++) begin
      freed.push_back(32'h0000_0021 + 32'(i));
      run_one(command_word(OPC_STORE, freed[i]), random_page(1 + i));
    end
    for (int k = 1; k <= 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        run_one(command_word(OPC_STORE, freed[i] + 32'(256 * k)), random_page(1));
      end
    end
    foreach (freed[i]) begin
      if (model.tec.find(freed[i]) >= 0) begin
        fail($sformatf("page %0h still cached in the model, the cold FREE is not reached", freed[i]));
      end
    end

    // back to back, so that each FREE takes the next walk slot and reads its
    // STT line; a FREE must leave no entry in the cache for the LOADs to hit
    foreach (freed[i]) begin
      free(freed[i]);
    end
    foreach (freed[i]) begin
      load(freed[i]);
    end
    check_counters(0, "FREE of cold pages in every slot");

    // the supply: one sector left, so the STORE's first pop empties the stack
    c.sectors = 8;
    start_slice(c);
    held_page = 32'h0000_0300;
    chain_page = 32'h0000_0345;
    store_page = 32'h0000_0377;
    run_one(command_word(OPC_STORE, held_page), random_page(1));
    run_one(command_word(OPC_STORE, chain_page), random_page(2));
    for (int k = 1; k <= 4; k++) begin
      fillers.push_back(chain_page + 32'(256 * k));
      run_one(command_word(OPC_STORE, fillers[k - 1]), random_page(1));
    end
    if (model.tec.find(chain_page) >= 0 || model.free_sectors() != 1) begin
      fail($sformatf("supply setup: page %0h cached %0d, %0d free sectors, expected a cold page and 1",
                     chain_page, model.tec.find(chain_page) >= 0, model.free_sectors()));
    end

    // the LOAD stays the oldest command while its page is held at pgo. The
    // FREE misses the cache, and its STT clear, a single beat, waits behind the
    // STORE's sector burst while the page input is held in the middle of it.
    // The FREE's sectors must stay off the stack until the clear is answered.
    pgo_ready_percent = 0;
    load(held_page);
    free(chain_page);
    store(store_page, random_page(3));
    wait_accepted();
    waited = 0;
    while (pgi_beat < 40 && waited < 3000) begin
      tick();
      waited++;
    end
    pgi_hold = 1;
    quiet(400);
    open_burst = u_mem.write_q.size() > 0 && u_mem.write_q[0].len == 15 &&
                 u_mem.write_q[0].beats < 16;
    reg_read(A_FREE_LEVEL, level);
    entry = u_mem.read_stt(chain_page);
    $display("supply: cycle %0d, page input held at beat %0d, sector burst open %0d, FREE_LEVEL %0d, STT entry of the freed page %016h",
             cycle, pgi_beat, open_burst, level, entry);
    if (!open_burst) begin
      fail("supply: no sector burst of the STORE is open while its page input is held");
    end
    if (level != 0 || !entry[63]) begin
      fail($sformatf("supply: FREE_LEVEL %0d with the STT clear of page %0h not answered (entry %016h)",
                     level, chain_page, entry));
    end

    // once the page input goes on, the burst ends, the clear is answered, the
    // FREE returns two sectors, and the STORE takes them and writes its STT
    // entry without waiting for the LOAD held at pgo
    pgi_hold = 0;
    waited = 0;
    entry = u_mem.read_stt(store_page);
    while (!entry[63] && waited < 3000) begin
      tick();
      waited++;
      entry = u_mem.read_stt(store_page);
    end
    if (!entry[63]) begin
      fail($sformatf("supply: STORE of page %0h wrote no STT entry in %0d cycles while an older LOAD was held",
                     store_page, waited));
    end
    pgo_ready_percent = 100;
    wait_idle();
    load(store_page);
    load(held_page);
    check_counters(0, "supply refilled by an older FREE");
  endtask

  // sectors from 131,072 on set bit 17 and up of a link and of an STT head in
  // the table lines. The 16,384 pages of eight sectors that use up the sectors
  // below take some 2.3 million cycles, so this run is not in the list.
  task automatic test_far_sectors();
    config_t c;
    page_image image;
    page_code code;
    bit [31:0] level;
    bit [31:0] fresh;
    int bulk;
    c = default_config();
    c.pages = 32'h0000_8000;
    c.sectors = 28'h0002_0040;
    start_slice(c);
    steady_knobs();
    bulk = 16384;
    void'($value$plusargs("bulk=%d", bulk));
    image = random_page(8);
    code = encode_page(image);
    for (int i = 0; i < bulk; i++) begin
      while (cmd_q.size() > 4) begin
        tick();
      end
      void'(issue(command_word(OPC_STORE, 32'(i)), image, -1, 0, code));
    end
    wait_idle();
    reg_read(A_FRESH_NEXT, fresh);
    reg_read(A_FREE_LEVEL, level);
    $display("far_sectors: FRESH_NEXT %0d FREE_LEVEL %0d after %0d pages", fresh, level, bulk);
    if (fresh != 8 * bulk || level != 0) begin
      fail($sformatf("far_sectors: FRESH_NEXT %0d FREE_LEVEL %0d after %0d pages of eight sectors",
                     fresh, level, bulk));
    end

    // heads above 65,535 in every lane of an STT line, and links from every
    // lane of a link line
    for (int i = 0; i < 4; i++) begin
      store(32'h0000_7ff0 + 32'(i), random_page(8 - i));
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      load(32'h0000_7ff0 + 32'(i));
    end
    check_counters(0, "far sectors");
  endtask

  // Links and STT heads with the high bits of a sector number set. Such
  // sectors are handed out only after millions of others, so they are written
  // here as a table image that software kept, after INIT and before the first
  // command. FREEs and overwriting STOREs return them to the stack, and new
  // STOREs link them again.
  task automatic test_far_tables();
    config_t c;
    bit [27:0] families[4] = '{28'hfff_ff00, 28'ha5a_5a00, 28'h5a5_a500, 28'h002_0000};
    bit [31:0] stored[$];
    bit lanes[8];
    c = default_config();
    c.sectors = 28'hfff_ffff;
    start_slice(c);
    steady_knobs();

    // four eight-sector pages, one in each entry of an STT line; the first
    // two chains run up and the others down, so that every lane of a link
    // line is linked when the stack hands the sectors out again
    for (int p = 0; p < 4; p++) begin
      page_image image;
      page_code code;
      int unsigned chain[$];
      image = random_page(8);
      code = encode_page(image);
      for (int i = 0; i < 8; i++) begin
        chain.push_back(families[p] + 28'(p < 2 ? i : 7 - i));
      end
      u_mem.preload_page(32'h0a0 + 32'(p), chain, code);
      model.preload(32'h0a0 + 32'(p), image, code, chain);
    end
    for (int p = 0; p < 4; p++) begin
      load(32'h0a0 + 32'(p));
    end
    wait_idle();
    free(32'h0a0);
    free(32'h0a1);
    wait_idle();
    store(32'h0a2, random_page(8));
    store(32'h0a3, random_page(8));
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      store(32'h0b0 + 32'(p), random_page(8));
    end
    wait_idle();
    check_counters(0, "far tables stored");

    // every lane of a link line written with a far sector, and the pages
    // read back
    stored = '{32'h0a2, 32'h0a3, 32'h0b0, 32'h0b1, 32'h0b2, 32'h0b3};
    foreach (stored[i]) begin
      int unsigned chain[$];
      chain = model.pages[stored[i]].chain;
      for (int s = 0; s + 1 < chain.size(); s++) begin
        if (chain[s + 1] >= 32'h2_0000) begin
          lanes[chain[s] % 8] = 1;
        end
      end
      load(stored[i]);
    end
    foreach (lanes[l]) begin
      if (!lanes[l]) begin
        fail($sformatf("far tables: no link to a far sector was written in lane %0d", l));
      end
    end
    drain_pages(1);
    check_counters(0, "far tables");
  endtask

  // raw groups at every bit offset, boundaries and special content
  task automatic test_format();
    config_t c;
    page_image images[$];
    page_code code;
    int unsigned offsets;
    c = default_config();
    start_slice(c);
    steady_knobs();
    for (int variant = 0; variant < 4; variant++) begin
      bit seen[int unsigned];
      images.push_back(offset_page(rnd, variant / 2, variant % 2));
      code = encode_page(images[images.size() - 1]);
      for (int g = 0; g < 128; g++) begin
        bit raw;
        raw = 1;
        for (int i = 0; i < 8; i++) begin
          raw = raw && code.group_class[g][i] == 2'd3;
        end
        if (raw) begin
          seen[code.group_start[g] % 256] = 1;
        end
      end
      $display("format: offset page %0d has raw groups at %0d offsets, %0d bytes", variant,
               seen.size(), code.length);
      if (variant < 2 && seen.size() != 64) begin
        fail($sformatf("offset page %0d reaches %0d of the 64 offsets", variant, seen.size()));
      end
    end
    images.push_back(sparse_page(rnd, 0));
    images.push_back(sparse_page(rnd, 64));
    images.push_back(sparse_page(rnd, 65));
    images.push_back(boundary_page(rnd, 54));
    images.push_back(match_page(rnd));
    images.push_back(match_page(rnd));
    images.push_back(mixed_page(rnd, 0, 0));
    for (int v = 0; v < 4; v++) begin
      images.push_back(mixed_page(rnd, 10 + 20 * v, 5 * v));
    end
    offsets = 0;
    foreach (images[i]) begin
      page_image decoded;
      code = encode_page(images[i]);
      decoded = decode_page(code.word);
      if (!decoded.same(images[i])) begin
        fail($sformatf("reference decoder disagrees with its coder on page %0d", i));
      end
      $display("format: page %0d codes to %0d bytes, %0d sectors", i, code.length, code.sectors);
      store(32'h0000_0100 + 32'(i), images[i]);
    end
    code = encode_page(images[4]);
    if (code.length != 256) begin
      fail($sformatf("a page of zeros codes to %0d bytes, expected 256", code.length));
    end
    code = encode_page(images[5]);
    if (code.length != 512) begin
      fail($sformatf("the 512-byte boundary page codes to %0d bytes", code.length));
    end
    code = encode_page(images[7]);
    if (code.length != 4096) begin
      fail($sformatf("the 4096-byte boundary page codes to %0d bytes", code.length));
    end
    wait_idle();
    foreach (images[i]) begin
      load(32'h0000_0100 + 32'(i));
    end
    check_counters(0, "format pages");

    // too large: every word raw, and one group past the boundary
    run_one(command_word(OPC_STORE, 32'h0000_0200), mixed_page(rnd, 100, 0));
    run_one(command_word(OPC_STORE, 32'h0000_0201), boundary_page(rnd, 55));
    run_one(command_word(OPC_LOAD, 32'h0000_0201), null);
    check_counters(0, "format too large");
  endtask

  // Listed misses: weaknesses found by reading the RTL, each shown by a run
  // of its own. They stay out of the sign-off list until the RTL is
  // corrected (make bench-misses).

  // A FREE whose STT clear is answered with SLVERR leaves the entry valid in
  // memory, and a LOAD that misses the translation cache follows it. The
  // chain must then stay out of the free stack, or a later STORE takes
  // sectors that the entry still names.
  // An error response to an STT write, applied in memory or not: the STORE,
  // FREE or overwrite reports BUS_ERROR, neither its old chain nor its new one
  // goes back to the stack, and LOST counts them. Where the entry in memory
  // still names a chain, a later FREE returns it. The STOREs at the end take
  // every sector the stack holds, so a withheld sector handed out again would
  // be written while a live page holds it.
  task automatic stt_write_errors();
    config_t c;
    page_image image;
    page_code code;
    page_record record;
    int unsigned chain[$];
    int unsigned count;
    bit [63:0] entry;
    bit [31:0] level;
    c = default_config();
    start_slice(c);
    steady_knobs();
    for (int lands = 0; lands < 2; lands++) begin
      bit [31:0] base;
      base = 32'h40 + 32'(16 * lands);

      // STORE of a new page
      image = random_page(3);
      code = encode_page(image);
      u_mem.arm_next(R_STT, 1, SLVERR, lands);
      run_one(command_word(OPC_STORE, base), image, -1, 3);
      entry = u_mem.read_stt(base);
      if (entry[63] != lands) begin
        fail($sformatf("STT write error on a STORE, %0s: entry %016h", lands ? "applied" : "not applied",
                       entry));
      end
      model.lost += code.sectors;
      if (lands) begin
        record = new();
        record.valid = 1;
        record.count = code.sectors;
        record.length = code.length;
        record.image = image;
        record.code = code;
        record.chain_known = 0;
        model.pages[base] = record;
        model.live_sectors += code.sectors;
      end else begin
        model.withheld += code.sectors;
      end
      run_one(command_word(OPC_LOAD, base), null);
      check_counters(0, "STT write error on a STORE");

      // FREE of a stored page
      run_one(command_word(OPC_STORE, base + 1), random_page(2));
      count = model.pages[base + 1].count;
      u_mem.arm_next(R_STT, 1, SLVERR, lands);
      free(base + 1);
      wait_accepted();
      last_accepted.status_mask = 16'(1) << S_BUS_ERROR;
      wait_idle();
      entry = u_mem.read_stt(base + 1);
      if (entry[63] == lands) begin
        fail($sformatf("STT write error on a FREE, %0s: entry %016h", lands ? "applied" : "not applied",
                       entry));
      end
      model.lost += count;
      model.free_level -= count;
      if (lands) begin
        model.withheld += count;
      end else begin
        model.pages[base + 1].valid = 1;
        model.live_sectors += count;
        u_mem.claim_page(base + 1);
      end
      run_one(command_word(OPC_LOAD, base + 1), null);
      check_counters(0, "STT write error on a FREE");

      // overwrite of a page whose entry and links are in DRAM only
      image = random_page(4);
      code = encode_page(image);
      chain.delete();
      for (int i = 0; i < code.sectors; i++) begin
        chain.push_back(3000 + 16 * lands + i);
      end
      u_mem.preload_page(base + 2, chain, code);
      model.preload(base + 2, image, code, chain);
      image = random_page(3);
      code = encode_page(image);
      u_mem.arm_next(R_STT, 1, SLVERR, lands);
      run_one(command_word(OPC_STORE, base + 2), image, -1, 3);
      entry = u_mem.read_stt(base + 2);
      if (!entry[63] || (entry[27:0] == 28'(chain[0])) == (lands == 1)) begin
        fail($sformatf("STT write error on an overwrite, %0s: entry %016h",
                       lands ? "applied" : "not applied", entry));
      end
      model.lost += code.sectors + chain.size();
      if (lands) begin
        record = new();
        record.valid = 1;
        record.count = code.sectors;
        record.length = code.length;
        record.image = image;
        record.code = code;
        record.chain_known = 0;
        model.pages[base + 2] = record;
        model.live_sectors += code.sectors;
        model.live_sectors -= chain.size();
        model.withheld += chain.size();
      end else begin
        model.withheld += code.sectors;
      end
      run_one(command_word(OPC_LOAD, base + 2), null);
      check_counters(0, "STT write error on an overwrite");

      // FREEs return the chains that the entries in memory still name, and
      // LOST keeps its count
      run_one(command_word(OPC_FREE, base), null);
      run_one(command_word(OPC_FREE, base + 1), null);
      run_one(command_word(OPC_FREE, base + 2), null);
      check_counters(0, "FREEs after STT write errors");
    end

    // every sector on the stack handed out once more
    reg_read(A_FREE_LEVEL, level);
    for (int i = 0; i < int'(level) / 8 + 2; i++) begin
      store(32'h100 + 32'(i), random_page(8));
    end
    check_counters(0, "stack taken after STT write errors");
  endtask

  // A STORE that hits the cache and whose STT write fails drops the page's
  // line, so LOADs read the entry in memory before and after the set is
  // refilled and return the same data, and a FREE returns the chain that
  // entry names. Fills at rank 0 let six STOREs to the set evict the page.
  task automatic store_hit_stt_error();
    config_t c;
    page_image image;
    page_code code;
    page_record record;
    int unsigned old_count;
    bit [63:0] entry;
    c = default_config();
    c.policy = 8'h40;
    start_slice(c);
    steady_knobs();
    for (int lands = 0; lands < 2; lands++) begin
      bit [31:0] page;
      page = 32'h21 + 32'(lands);
      run_one(command_word(OPC_STORE, page), random_page(2));
      run_one(command_word(OPC_LOAD, page), null);
      if (model.tec.find(page) < 0) begin
        fail($sformatf("page %0h not cached in the model, the STORE hit case is not reached", page));
      end
      old_count = model.pages[page].count;
      image = random_page(3);
      code = encode_page(image);
      u_mem.arm_next(R_STT, 1, SLVERR, lands);
      run_one(command_word(OPC_STORE, page), image, -1, 3);
      entry = u_mem.read_stt(page);
      if (!entry[63] || entry[31:28] != 4'(lands ? code.sectors : old_count)) begin
        fail($sformatf("STT write error on a STORE hit, %0s: entry %016h",
                       lands ? "applied" : "not applied", entry));
      end
      model.lost += code.sectors + old_count;
      if (lands) begin
        record = new();
        record.valid = 1;
        record.count = code.sectors;
        record.length = code.length;
        record.image = image;
        record.code = code;
        record.chain_known = 0;
        model.pages[page] = record;
        model.live_sectors += code.sectors;
        model.live_sectors -= old_count;
        model.withheld += old_count;
      end else begin
        model.withheld += code.sectors;
      end

      // the same data from the line filled after the error and from memory
      run_one(command_word(OPC_LOAD, page), null);
      run_one(command_word(OPC_LOAD, page), null);
      for (int k = 1; k <= 6; k++) begin
        run_one(command_word(OPC_STORE, page + 32'(256 * k)), random_page(1));
      end
      if (model.tec.find(page) >= 0) begin
        fail($sformatf("page %0h still cached in the model, the eviction is not reached", page));
      end
      run_one(command_word(OPC_LOAD, page), null);
      run_one(command_word(OPC_FREE, page), null);
      check_counters(0, "STT write error on a STORE hit");
    end
  endtask

  // The free stack spills 8-pointer lines to DRAM and fills them back. A
  // spill write or fill read answered with SLVERR loses that line's
  // pointers, and the stack must not put the line's data on the stack in
  // their place. Every sector a STORE takes afterwards lies in the sector
  // area and is held by no other page.
  task automatic spill_line_error(bit on_write);
    config_t c;
    bit [31:0] fresh;
    bit seen[int unsigned];
    int unsigned errors;
    int pages;
    c = default_config();
    c.sectors = 2048;
    start_slice(c);
    steady_knobs();
    pages = 64;
    for (int i = 0; i < pages; i++) begin
      store(32'(i * 3), random_page(8));
    end
    check_counters(1, "spill error stored");

    // the first spill write fails, and line 0 of the spill area keeps
    // whatever it held
    errors = u_mem.slverr_sent;
    if (on_write) begin
      u_mem.arm_next(R_SPILL, 1, SLVERR);
    end
    for (int i = 0; i < pages; i++) begin
      free(32'(i * 3));
    end
    wait_idle();
    if (u_mem.spill_writes_total == 0) begin
      fail("no pointer was spilled to DRAM");
    end

    // the first fill read fails, and its beat carries zeros
    if (!on_write) begin
      u_mem.arm_next(R_SPILL, 0, SLVERR);
      u_mem.zero_error_data(1);
    end
    for (int i = 0; i < pages; i++) begin
      store(32'(1000 + i * 7), random_page(8));
    end
    wait_idle();
    u_mem.zero_error_data(0);
    if (u_mem.slverr_sent == errors) begin
      fail($sformatf("no spill %0s was answered with SLVERR", on_write ? "write" : "fill read"));
    end
    $display("%0s: %0d spill writes, %0d spill reads, SLVERR on the first %0s", test_name,
             u_mem.spill_writes_total, u_mem.spill_reads_total, on_write ? "write" : "fill read");

    // every chain in range and every sector held once
    reg_read(A_FRESH_NEXT, fresh);
    for (int i = 0; i < pages; i++) begin
      int unsigned chain[$];
      string problem;
      bit [63:0] entry;
      entry = u_mem.read_stt(32'(1000 + i * 7));
      if (!u_mem.chain_from(entry[27:0], entry[31:28], chain, problem)) begin
        fail(problem);
      end
      foreach (chain[s]) begin
        if (seen.exists(chain[s])) begin
          fail($sformatf("sector %0d handed out twice", chain[s]));
        end
        seen[chain[s]] = 1;
        if (chain[s] >= fresh) begin
          fail($sformatf("sector %0d in use is not below FRESH_NEXT %0d", chain[s], fresh));
        end
      end
    end
    for (int i = 0; i < pages; i += 5) begin
      load(32'(1000 + i * 7));
    end
    take_lost_pointers("spill error");
    check_counters(0, "spill error taken back");
  endtask

  // pointers of a failed spill line stay out of the stack until the next
  // INIT, and exactly that one line is lost
  task automatic take_lost_pointers(string what);
    bit [31:0] level;
    bit [31:0] fresh;
    int lost;
    wait_idle();
    reg_read(A_FREE_LEVEL, level);
    reg_read(A_FRESH_NEXT, fresh);
    lost = int'(fresh) - int'(level) + int'(model.preloaded) - int'(model.live_sectors) -
           int'(model.withheld);
    if (lost != 8) begin
      fail($sformatf("%0s: FRESH_NEXT %0d - FREE_LEVEL %0d gives %0d sectors off the %0d live ones, expected the 8 of one line",
                     what, fresh, level, lost, model.live_sectors));
    end
    model.withheld += 8;
    model.lost += 8;
    model.free_exact = 0;
  endtask

  // An overwriting STORE walks the old chain to return it. A link read of
  // that walk answered with SLVERR is an AXI4 error on a transaction of the
  // STORE, so the STORE responds BUS_ERROR, while its new entry is written
  // and the page loads as stored.
  task automatic overwrite_link_error();
    config_t c;
    page_image image;
    page_code code;
    int unsigned chain[$];
    c = default_config();
    start_slice(c);
    steady_knobs();

    // the old chain as a table image, so that its links are in DRAM only
    image = random_page(4);
    code = encode_page(image);
    for (int i = 0; i < code.sectors; i++) begin
      chain.push_back(4000 + i);
    end
    u_mem.preload_page(32'h31, chain, code);
    model.preload(32'h31, image, code, chain);

    u_mem.arm_next(R_LINK, 0, SLVERR);
    store(32'h31, random_page(3));
    wait_accepted();
    last_accepted.status_mask = 16'(1) << S_BUS_ERROR;
    wait_idle();
    if (u_mem.slverr_sent == 0) begin
      fail("no link read of the old chain was answered with SLVERR");
    end

    // the walk stops at the failed link after one lookup, and the sectors
    // behind it stay out of the stack until the next INIT
    model.walk_lookups -= chain.size() - 2;
    model.withheld += chain.size() - 1;
    model.lost += chain.size() - 1;
    model.free_level -= chain.size() - 1;
    run_one(command_word(OPC_LOAD, 32'h31), null);
    check_counters(0, "overwrite link error");
  endtask

  // A LOAD whose link read is answered with SLVERR fills no link cache entry,
  // so the next LOAD of the page reads that link from DRAM again and returns
  // the page. The error beat carries zeros, a link to sector 0, which a fill
  // would have kept.
  task automatic load_link_error();
    config_t c;
    page_image image;
    page_code code;
    int unsigned chain[$];
    c = default_config();
    start_slice(c);
    steady_knobs();
    image = random_page(4);
    code = encode_page(image);
    for (int i = 0; i < code.sectors; i++) begin
      chain.push_back(3900 + 2 * i);
    end
    u_mem.preload_page(32'h32, chain, code);
    model.preload(32'h32, image, code, chain);

    u_mem.arm_next(R_LINK, 0, SLVERR);
    u_mem.zero_error_data(1);
    run_one(command_word(OPC_LOAD, 32'h32), null, -1, 1);
    u_mem.zero_error_data(0);
    if (u_mem.slverr_sent == 0) begin
      fail("no link read of the LOAD was answered with SLVERR");
    end

    // the walk stops looking up links after the failed one
    model.walk_lookups -= chain.size() - 2;
    model.walk_exact = 0;
    run_one(command_word(OPC_LOAD, 32'h32), null);
    run_one(command_word(OPC_FREE, 32'h32), null);
    check_counters(0, "LOAD link error");
  endtask

  // the last FREEs walk links from the link cache, so the bus is stopped once
  // their STT clears are out and their sectors come back to a stack at its
  // spill mark
  task automatic init_over_spill(int round, output bit held);
    config_t c;
    bit [31:0] pages[$];
    bit [31:0] value;
    int unsigned written;
    int unsigned spilled;
    int unsigned at_done;
    int unsigned late;
    int unsigned errors;
    int unsigned reads;
    longint unsigned start;
    int waited;
    int last;
    bit judged;
    bit done_stopped;
    c = current;
    last = 3 + round % 3;
    c.spill = c.spill + 40'h0040_0000;
    reg_write(A_SPILL_LO, c.spill[31:0]);
    reg_write(A_SPILL_HI, 32'(c.spill[39:32]));
    for (int i = 0; i < 45; i++) begin
      pages.push_back(32'(3000 + 64 * round + i));
      store(pages[i], random_page(8));
    end
    for (int i = last; i < 45; i++) begin
      free(pages[i]);
    end
    for (int i = 0; i < last; i++) begin
      load(pages[i]);
    end
    check_counters(0, "init spill before INIT");

    written = u_mem.table_writes_total;
    for (int i = 0; i < last; i++) begin
      free(pages[i]);
    end
    waited = 0;
    while (u_mem.table_writes_total - written < last && waited < 4000) begin
      tick();
      waited++;
    end
    u_mem.set_stalls(0, 1);
    spilled = u_mem.spill_writes_total;
    errors = u_mem.slverr_sent;
    u_mem.set_error_range(current.spill, current.spill + 40'(current.sectors) * 4 - 1, SLVERR, 0, 1);
    reg_write(A_CTRL, 32'h2);
    waited = 0;
    while (exp_q.size() > 0 && waited < 400) begin
      tick();
      waited++;
    end

    // a FREE that still waits for a link read ends only after the bus
    // restarts, and INIT with it, so such a round is not judged
    judged = exp_q.size() == 0;
    done_stopped = 0;
    start = cycle;
    while (judged && !done_stopped && cycle - start < 1500) begin
      reg_read(A_CTRL, value);
      done_stopped = !value[1];
    end
    at_done = u_mem.spill_writes_total;
    if (done_stopped) begin
      $display("init spill: cycle %0d, CTRL.INIT reads 0 with the bus stopped, AWVALID %0d AWID %0d AWADDR %010h",
               cycle, m_axi_awvalid, m_axi_awid, m_axi_awaddr);
    end
    u_mem.set_stalls(100, 1);
    wait_responses();
    waited = 0;
    if (!done_stopped) begin
      value = 32'h2;
      while (value[1] && waited < 400) begin
        reg_read(A_CTRL, value);
        waited++;
      end
      if (value[1]) begin
        fail("CTRL.INIT still reads 1 after the bus restarted");
      end
      at_done = u_mem.spill_writes_total;
    end
    quiet(64);
    u_mem.clear_errors();
    late = u_mem.spill_writes_total - at_done;
    held = judged && u_mem.spill_writes_total > spilled;
    if (judged) begin
      $display("init spill: round %0d, %0d spill writes held across the stop and answered with %0d SLVERR, %0d reached the old area after CTRL.INIT read 0",
               round, u_mem.spill_writes_total - spilled, u_mem.slverr_sent - errors, late);
    end else begin
      $display("init spill: round %0d, not judged", round);
    end
    if (judged && late > 0) begin
      fail($sformatf("%0d spill writes reached the old spill area after CTRL.INIT read 0, which INIT did not wait for",
                     late));
    end

    // the slice comes up on the new area after this INIT, and the failed
    // write of the old epoch costs no line of the new one: lines spilled
    // and filled back again lose no sector
    u_mem.clear_stt(c.stt, c.pages);
    reads = u_mem.spill_reads_total;
    take_init(c);
    steady_knobs();
    for (int i = 0; i < 45; i++) begin
      store(pages[i], random_page(8));
    end
    for (int i = 0; i < 45; i++) begin
      free(pages[i]);
    end
    check_counters(0, "init spill, spilled after INIT");
    for (int i = 0; i < 45; i++) begin
      store(pages[i], random_page(8));
    end
    check_counters(0, "init spill, filled after INIT");
    if (u_mem.spill_reads_total == reads) begin
      fail("no spill line was filled back after INIT");
    end
  endtask

  initial begin
    string name;
    int limit;
    cycle = 0;
    started = 0;
    serial = 0;
    next_id = 8'h11;
    responses = 0;
    last_progress = 0;
    cmd_busy = 0;
    cmd_gap_left = 0;
    cmd_gap_min = 0;
    cmd_gap_max = 0;
    pgi_busy = 0;
    pgi_show = 0;
    pgi_beat = 0;
    pgi_gap_percent = 0;
    pgi_hold = 0;
    pgo_beat = 0;
    pgo_ready_percent = 100;
    rsp_ready_percent = 100;
    last_pgo_valid = 0;
    last_pgo_ready = 0;
    last_rsp_valid = 0;
    last_rsp_ready = 0;
    core_low = 0;
    last_phase = 0;
    last_clk_reg_edge = 0;
    reg_pin_low = 0;
    reg_reset_seen = 0;
    reg_power_up = 0;
    phase_known = 0;
    reg_releases = 0;
    service_go = 0;
    reg_go = 0;
    reg_active = 0;
    reg_sampled = 0;
    agent_last_phase = 0;
    agent_phase_known = 0;
    extra_error_bits = '0;
    slverr_seen = 0;
    decerr_seen = 0;
    fail_count = 0;
    held_count = 0;
    fail_limit = 1;
    trace_resets = $test$plusargs("trace_resets");
    foreach (statuses[i]) begin
      statuses[i] = 0;
    end
    verbose = $test$plusargs("verbose");
    free_notes = 0;
    if ($value$plusargs("max_errors=%d", limit)) begin
      fail_limit = limit;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    deadline = 3_000_000;
    void'($value$plusargs("deadline=%d", deadline));
    rnd = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()));
    noise = new(64'(seed) + 64'h77);
    model = new();
    model.clear_counters();

    core_rst_n = 0;
    reg_rst_n = 0;
    cmd_valid = 0;
    cmd_data = '0;
    rsp_ready = 0;
    pgi_valid = 0;
    pgi_data = '0;
    pgi_last = 0;
    pgo_ready = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    quiet(16);
    mid_cycle();
    core_rst_n = 1;
    reg_rst_n = 1;
    quiet(8);
    started = 1;
    $display("test %0s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "reset_min": test_reset_min();
      "errors": begin
        test_errors();
        stt_write_errors();
        store_hit_stt_error();
        overwrite_link_error();
        load_link_error();
      end
      "policy": test_policy();
      "order": begin
        test_order();
        test_supply();
      end
      "spill": begin
        test_spill();
        spill_line_error(1);
        spill_line_error(0);
      end
      "format": begin
        test_format();
        test_far_tables();
      end
      "far_sectors": test_far_sectors();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    wait_idle();
    $display("responses: %0d OK, %0d TOO_LARGE, %0d RANGE, %0d ABSENT, %0d NO_SECTOR, %0d BUS_ERROR, %0d INVALID",
             statuses[S_OK], statuses[S_TOO_LARGE], statuses[S_RANGE], statuses[S_ABSENT],
             statuses[S_NO_SECTOR], statuses[S_BUS_ERROR], statuses[S_INVALID]);
    if (fail_count > 0 || held_count > 0) begin
      $display("BENCH FAIL %0d errors in %0s, %0d cycles of ports active in reset", fail_count,
               test_name, held_count);
      $fatal(1, "bench failed");
    end
    $display("test %0s done after %0d cycles, %0d commands, %0d notes on the free stack", test_name,
             cycle, serial, free_notes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
