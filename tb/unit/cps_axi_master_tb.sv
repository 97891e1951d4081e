module cps_axi_master_tb;
  import cps_pkg::*;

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

  // requester ports, index 0 load, 1 store, 2 free stack
  logic [2:0] ar_valid;
  logic [2:0] ar_ready;
  logic [ADDR_W-1:0] ar_addr [3];
  logic [3:0] ar_id [3];
  logic [7:0] ar_len [3];
  logic [2:0] ar_table;
  logic [2:0] aw_valid;
  logic [2:0] aw_ready;
  logic [ADDR_W-1:0] aw_addr [3];
  logic [3:0] aw_id [3];
  logic [7:0] aw_len [3];
  logic [2:0] aw_table;
  logic [255:0] aw_data [3];
  logic [31:0] aw_strb [3];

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

  cps_axi_master dut (
    .clk           (clk),
    .core_reset    (core_reset),
    .ld_ar_valid   (ar_valid[0]),
    .ld_ar_ready   (ar_ready[0]),
    .ld_ar_addr    (ar_addr[0]),
    .ld_ar_id      (ar_id[0]),
    .ld_ar_len     (ar_len[0]),
    .ld_ar_table   (ar_table[0]),
    .st_ar_valid   (ar_valid[1]),
    .st_ar_ready   (ar_ready[1]),
    .st_ar_addr    (ar_addr[1]),
    .st_ar_id      (ar_id[1]),
    .st_ar_len     (ar_len[1]),
    .st_ar_table   (ar_table[1]),
    .fs_ar_valid   (ar_valid[2]),
    .fs_ar_ready   (ar_ready[2]),
    .fs_ar_addr    (ar_addr[2]),
    .fs_ar_id      (ar_id[2]),
    .fs_ar_len     (ar_len[2]),
    .fs_ar_table   (ar_table[2]),
    .st_aw_valid   (aw_valid[1]),
    .st_aw_ready   (aw_ready[1]),
    .st_aw_addr    (aw_addr[1]),
    .st_aw_id      (aw_id[1]),
    .st_aw_len     (aw_len[1]),
    .st_aw_table   (aw_table[1]),
    .st_aw_data    (aw_data[1]),
    .st_aw_strb    (aw_strb[1]),
    .ld_aw_valid   (aw_valid[0]),
    .ld_aw_ready   (aw_ready[0]),
    .ld_aw_addr    (aw_addr[0]),
    .ld_aw_id      (aw_id[0]),
    .ld_aw_len     (aw_len[0]),
    .ld_aw_table   (aw_table[0]),
    .ld_aw_data    (aw_data[0]),
    .ld_aw_strb    (aw_strb[0]),
    .fs_aw_valid   (aw_valid[2]),
    .fs_aw_ready   (aw_ready[2]),
    .fs_aw_addr    (aw_addr[2]),
    .fs_aw_id      (aw_id[2]),
    .fs_aw_len     (aw_len[2]),
    .fs_aw_table   (aw_table[2]),
    .fs_aw_data    (aw_data[2]),
    .fs_aw_strb    (aw_strb[2]),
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ready patterns of AW, W and AR, in that order
  typedef enum int {
    READY_RATE,
    READY_PULSE,
    READY_STALL
  } ready_mode_t;

  // request records
  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [3:0] id;
    logic [7:0] len;
    logic is_table;
    logic [255:0] data;
    logic [31:0] strb;
  } request_t;

  request_t ar_queue [3][$];
  request_t aw_queue [3][$];
  logic [255:0] ws_queue [$];
  int ar_gap [3];
  int aw_gap [3];
  int request_rate = 60;

  // granted requests in grant order, as the pins must show them
  request_t ar_granted [$];
  request_t aw_granted [$];
  int aw_grant_cycle [$];
  int aw_b_cycle [$];
  logic [255:0] w_expected [$];
  logic [31:0] w_expected_strb [$];
  logic w_expected_last [$];
  int ar_grant_log [$];
  int aw_grant_log [$];

  // The requesters keep fewer than 63 reads open, counted from the grant
  // to the cycle after the last beat, as the master's gate count requires.
  // The count lags a cycle and up to three requests can be granted after
  // a raise, hence the margin.
  localparam int READS_OPEN_LIMIT = 56;
  int reads_open = 0;
  int reads_open_most = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      reads_open <= 0;
    end else begin
      reads_open <= reads_open + int'(ar_valid[0] && ar_ready[0]) + int'(ar_valid[1] && ar_ready[1])
                    + int'(ar_valid[2] && ar_ready[2]) - int'(r_valid && r_last);
      if (reads_open > reads_open_most)
        reads_open_most <= reads_open;
    end
  end

  // requester drivers
  for (genvar p = 0; p < 3; p++) begin : g_requester
    always @(posedge clk) begin
      if (core_reset) begin
        ar_valid[p] <= 1'b0;
        aw_valid[p] <= 1'b0;
      end else begin
        if (ar_valid[p] && ar_ready[p])
          void'(ar_queue[p].pop_front());
        if ((ar_valid[p] && ar_ready[p]) || !ar_valid[p]) begin
          if (ar_queue[p].size() > 0 && reads_open < READS_OPEN_LIMIT && $urandom_range(99) < request_rate) begin
            request_t next;
            next = ar_queue[p][0];
            ar_valid[p] <= 1'b1;
            ar_addr[p] <= next.addr;
            ar_id[p] <= next.id;
            ar_len[p] <= next.len;
            ar_table[p] <= next.is_table;
          end else begin
            ar_valid[p] <= 1'b0;
          end
        end
        if (aw_valid[p] && aw_ready[p])
          void'(aw_queue[p].pop_front());
        if ((aw_valid[p] && aw_ready[p]) || !aw_valid[p]) begin
          if (aw_queue[p].size() > 0 && $urandom_range(99) < request_rate) begin
            request_t next;
            next = aw_queue[p][0];
            aw_valid[p] <= 1'b1;
            aw_addr[p] <= next.addr;
            aw_id[p] <= next.id;
            aw_len[p] <= next.len;
            aw_table[p] <= next.is_table;
            aw_data[p] <= next.data;
            aw_strb[p] <= next.strb;
          end else begin
            aw_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // burst beats of the store port, offered before their grant as well
  int ws_index = 0;
  int ws_rate = 80;

  always @(posedge clk) begin
    if (core_reset) begin
      ws_valid <= 1'b0;
    end else begin
      if (ws_valid && ws_ready)
        ws_index <= ws_index + 1;
      if ((ws_valid && ws_ready) || !ws_valid) begin
        int next_index;
        next_index = ws_index + ((ws_valid && ws_ready) ? 1 : 0);
        if (next_index < ws_queue.size() && $urandom_range(99) < ws_rate) begin
          ws_valid <= 1'b1;
          ws_data <= ws_queue[next_index];
          ws_last <= (next_index % 16) == 15;
        end else begin
          ws_valid <= 1'b0;
        end
      end
    end
  end

  // grant monitor and ordering checks at the requester side
  int outstanding_table;

  always @(posedge clk) begin
    if (!core_reset) begin
      int grants;
      grants = 0;
      for (int p = 0; p < 3; p++) begin
        if (ar_valid[p] && ar_ready[p]) begin
          request_t granted;
          grants++;
          granted.addr = ar_addr[p];
          granted.id = ar_id[p];
          granted.len = ar_len[p];
          granted.is_table = ar_table[p];
          ar_granted.push_back(granted);
          ar_grant_log.push_back(p);
          if (granted.is_table) begin
            for (int k = 0; k < aw_granted.size(); k++) begin
              if (aw_granted[k].is_table && aw_granted[k].addr[39:5] == granted.addr[39:5] && !(aw_b_cycle[k] >= 0 && aw_b_cycle[k] < cycle))
                fail($sformatf("table read of line %h granted before the B of write %0d", granted.addr[39:5], k));
            end
          end
        end
      end
      if (grants > 1)
        fail("more than one read grant in a cycle");
      grants = 0;
      for (int p = 0; p < 3; p++) begin
        if (aw_valid[p] && aw_ready[p]) begin
          request_t granted;
          grants++;
          granted.addr = aw_addr[p];
          granted.id = aw_id[p];
          granted.len = aw_len[p];
          granted.is_table = aw_table[p];
          granted.data = aw_data[p];
          granted.strb = aw_strb[p];
          aw_granted.push_back(granted);
          aw_grant_cycle.push_back(cycle);
          aw_b_cycle.push_back(-1);
          aw_grant_log.push_back(p);
          if (granted.len == 8'd0) begin
            w_expected.push_back(granted.data);
            w_expected_strb.push_back(granted.strb);
            w_expected_last.push_back(1'b1);
          end
        end
      end
      if (grants > 1)
        fail("more than one write grant in a cycle");
      outstanding_table = 0;
      for (int k = 0; k < aw_granted.size(); k++) begin
        if (aw_granted[k].is_table && !(aw_b_cycle[k] >= 0 && aw_b_cycle[k] < cycle))
          outstanding_table++;
      end
      if (outstanding_table > 8)
        fail($sformatf("%0d table writes outstanding", outstanding_table));
      if (ws_valid && ws_ready) begin
        w_expected.push_back(ws_data);
        w_expected_strb.push_back(32'hFFFF_FFFF);
        w_expected_last.push_back(ws_last);
      end
    end
  end

  // memory side
  int ready_rate = 70;
  ready_mode_t ready_mode [3] = '{READY_RATE, READY_RATE, READY_RATE};
  int ready_low [3];
  int ready_high [3];
  int latency_min = 5;
  int latency_max = 60;
  logic b_hold = 1'b0;
  int error_rate = 0;

  typedef struct {
    int due;
    logic [3:0] id;
    int write;
    logic [1:0] resp;
  } response_t;

  typedef struct {
    int due;
    logic [3:0] id;
    int beats;
    logic [1:0] resp;
  } read_t;

  int pin_aw_count = 0;
  int pin_ar_count = 0;
  int pin_w_count = 0;
  int aw_pin_cycle [$];
  int ar_pin_cycle [$];
  int data_write = 0;
  int data_beat = 0;
  response_t b_pending [$];
  read_t r_pending [$];
  int last_b_due [16];
  int aw_pin_id_count [16];
  int b_id_count [16];
  int last_r_due [16];
  int r_beat = 0;

  // a pulse is high for one cycle after a short gap, a stall holds ready
  // low for hundreds of cycles between short open windows
  function automatic logic next_ready(input int channel);
    case (ready_mode[channel])
      READY_PULSE: begin
        if (ready_low[channel] > 0) begin
          ready_low[channel]--;
          return 1'b0;
        end
        ready_low[channel] = $urandom_range(5, 1);
        return 1'b1;
      end
      READY_STALL: begin
        if (ready_high[channel] > 0) begin
          ready_high[channel]--;
          return $urandom_range(99) < 70;
        end
        if (ready_low[channel] > 0) begin
          ready_low[channel]--;
          return 1'b0;
        end
        ready_low[channel] = $urandom_range(400, 100);
        ready_high[channel] = $urandom_range(12, 1);
        return 1'b1;
      end
      default: return $urandom_range(99) < ready_rate;
    endcase
  endfunction

  function automatic logic [1:0] random_resp();
    int roll;
    roll = $urandom_range(99);
    if (roll < error_rate / 2)
      return 2'b10;
    if (roll < error_rate)
      return 2'b11;
    return 2'b00;
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_rvalid <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        last_b_due[i] = 0;
        last_r_due[i] = 0;
      end
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        if (pin_aw_count >= aw_granted.size()) begin
          fail("write address at the pins without a grant");
        end else begin
          request_t expected;
          expected = aw_granted[pin_aw_count];
          if (m_axi_awaddr !== expected.addr || m_axi_awid !== expected.id || m_axi_awlen !== expected.len)
            fail($sformatf("write address %0d differs: %h %h %h", pin_aw_count, m_axi_awaddr, m_axi_awid, m_axi_awlen));
          if (m_axi_awsize !== 3'b101 || m_axi_awburst !== 2'b01)
            fail("write size or burst type");
        end
        aw_pin_cycle.push_back(cycle);
        aw_pin_id_count[m_axi_awid]++;
        pin_aw_count++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (pin_w_count >= w_expected.size()) begin
          fail("write beat at the pins without a source");
        end else begin
          if (m_axi_wdata !== w_expected[pin_w_count] || m_axi_wstrb !== w_expected_strb[pin_w_count] || m_axi_wlast !== w_expected_last[pin_w_count])
            fail($sformatf("write beat %0d differs", pin_w_count));
        end
        if (data_write >= aw_granted.size())
          fail("write beat at the pins before its write was granted");
        else if (m_axi_wlast !== (data_beat == int'(aw_granted[data_write].len)))
          fail($sformatf("beat %0d of write %0d with awlen %0d has wlast %b", data_beat, data_write,
                         aw_granted[data_write].len, m_axi_wlast));
        pin_w_count++;
        data_beat++;
        if (m_axi_wlast && data_write < aw_granted.size()) begin
          response_t response;
          int due;
          if (data_beat != int'(aw_granted[data_write].len) + 1)
            fail($sformatf("write %0d had %0d beats", data_write, data_beat));
          due = cycle + $urandom_range(latency_max, latency_min);
          if (due <= last_b_due[aw_granted[data_write].id])
            due = last_b_due[aw_granted[data_write].id] + 1;
          last_b_due[aw_granted[data_write].id] = due;
          response.due = due;
          response.id = aw_granted[data_write].id;
          response.write = data_write;
          response.resp = random_resp();
          b_pending.push_back(response);
          data_write++;
          data_beat = 0;
        end
      end
      if (m_axi_arvalid && m_axi_arready) begin
        if (pin_ar_count >= ar_granted.size()) begin
          fail("read address at the pins without a grant");
        end else begin
          request_t expected;
          read_t read;
          int due;
          expected = ar_granted[pin_ar_count];
          if (m_axi_araddr !== expected.addr || m_axi_arid !== expected.id || m_axi_arlen !== expected.len)
            fail($sformatf("read address %0d differs", pin_ar_count));
          if (m_axi_arsize !== 3'b101 || m_axi_arburst !== 2'b01)
            fail("read size or burst type");
          due = cycle + $urandom_range(latency_max, latency_min);
          if (due <= last_r_due[expected.id])
            due = last_r_due[expected.id] + 1;
          last_r_due[expected.id] = due;
          read.due = due;
          read.id = expected.id;
          read.beats = int'(expected.len) + 1;
          read.resp = random_resp();
          r_pending.push_back(read);
        end
        ar_pin_cycle.push_back(cycle);
        pin_ar_count++;
      end
      m_axi_awready <= next_ready(0);
      m_axi_wready <= next_ready(1);
      m_axi_arready <= next_ready(2);
      // write responses, in order within an ID
      if (!(m_axi_bvalid && !m_axi_bready)) begin
        m_axi_bvalid <= 1'b0;
        if (!b_hold) begin
          for (int k = 0; k < b_pending.size(); k++) begin
            logic earlier;
            earlier = 1'b0;
            for (int j = 0; j < k; j++) begin
              if (b_pending[j].id == b_pending[k].id)
                earlier = 1'b1;
            end
            // a slave answers only a write whose address it has taken
            if (!earlier && b_pending[k].write < pin_aw_count && b_pending[k].due <= cycle && $urandom_range(99) < 70) begin
              if (aw_b_cycle[b_pending[k].write] >= 0)
                fail($sformatf("second B for write %0d", b_pending[k].write));
              m_axi_bvalid <= 1'b1;
              m_axi_bid <= b_pending[k].id;
              m_axi_bresp <= b_pending[k].resp;
              aw_b_cycle[b_pending[k].write] = cycle + 2;
              b_pending.delete(k);
              break;
            end
          end
        end
      end
      // read data, in order within an ID
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        m_axi_rvalid <= 1'b0;
        if (r_pending.size() > 0 && r_pending[0].due <= cycle && $urandom_range(99) < 80) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= r_pending[0].id;
          m_axi_rdata <= {8{$urandom()}};
          m_axi_rresp <= r_pending[0].resp;
          m_axi_rlast <= r_beat == r_pending[0].beats - 1;
          if (r_beat == r_pending[0].beats - 1) begin
            r_beat <= 0;
            void'(r_pending.pop_front());
          end else begin
            r_beat <= r_beat + 1;
          end
        end
      end
    end
  end

  // pin rules and registered returns
  logic aw_hold;
  logic w_hold;
  logic ar_hold;
  logic [51:0] aw_prev;
  logic [288:0] w_prev;
  logic [51:0] ar_prev;
  logic m_rvalid_q;
  logic [3:0] m_rid_q;
  logic [255:0] m_rdata_q;
  logic [1:0] m_rresp_q;
  logic m_rlast_q;
  logic m_bvalid_q;
  logic [3:0] m_bid_q;
  logic [1:0] m_bresp_q;
  logic reset_q = 1'b1;
  int slverr_expected = 0;
  int decerr_expected = 0;
  int slverr_seen = 0;
  int decerr_seen = 0;

  always @(posedge clk)
    reset_q <= core_reset;

  always @(posedge clk) begin
    if (core_reset) begin
      aw_hold <= 1'b0;
      w_hold <= 1'b0;
      ar_hold <= 1'b0;
      m_rvalid_q <= 1'b0;
      m_bvalid_q <= 1'b0;
      if (m_axi_rready || m_axi_bready || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
        if (cycle > 2)
          fail("handshake signal high in reset");
    end else begin
      if (aw_hold && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr, m_axi_awlen} !== aw_prev))
        fail("write address changed before its handshake");
      if (w_hold && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== w_prev))
        fail("write beat changed before its handshake");
      if (ar_hold && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen} !== ar_prev))
        fail("read address changed before its handshake");
      aw_hold <= m_axi_awvalid && !m_axi_awready;
      w_hold <= m_axi_wvalid && !m_axi_wready;
      ar_hold <= m_axi_arvalid && !m_axi_arready;
      aw_prev <= {m_axi_awid, m_axi_awaddr, m_axi_awlen};
      w_prev <= {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      ar_prev <= {m_axi_arid, m_axi_araddr, m_axi_arlen};
      if (r_valid !== m_rvalid_q || (m_rvalid_q && {r_id, r_data, r_resp, r_last} !== {m_rid_q, m_rdata_q, m_rresp_q, m_rlast_q}))
        fail("read return is not the registered pin");
      if (b_valid !== m_bvalid_q || (m_bvalid_q && {b_id, b_resp} !== {m_bid_q, m_bresp_q}))
        fail("write response is not the registered pin");
      if (slverr_event !== ((m_rvalid_q && m_rresp_q == 2'b10) || (m_bvalid_q && m_bresp_q == 2'b10)))
        fail("slverr event");
      if (decerr_event !== ((m_rvalid_q && m_rresp_q == 2'b11) || (m_bvalid_q && m_bresp_q == 2'b11)))
        fail("decerr event");
      slverr_seen += int'(slverr_event);
      decerr_seen += int'(decerr_event);
      slverr_expected += int'((m_axi_rvalid && m_axi_rresp == 2'b10) || (m_axi_bvalid && m_axi_bresp == 2'b10));
      decerr_expected += int'((m_axi_rvalid && m_axi_rresp == 2'b11) || (m_axi_bvalid && m_axi_bresp == 2'b11));
      m_rvalid_q <= m_axi_rvalid && m_axi_rready;
      m_rid_q <= m_axi_rid;
      m_rdata_q <= m_axi_rdata;
      m_rresp_q <= m_axi_rresp;
      m_rlast_q <= m_axi_rlast;
      m_bvalid_q <= m_axi_bvalid && m_axi_bready;
      m_bid_q <= m_axi_bid;
      m_bresp_q <= m_axi_bresp;
      if ((!m_axi_rready || !m_axi_bready) && !reset_q)
        fail("rready or bready low outside reset");
    end
  end

  // every B at the master's output answers a write address taken at the pins
  always @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < 16; i++)
        b_id_count[i] = 0;
    end else if (b_valid) begin
      b_id_count[b_id]++;
      if (b_id_count[b_id] > aw_pin_id_count[b_id])
        fail($sformatf("B %0d of ID %0d with %0d write addresses taken", b_id_count[b_id], b_id, aw_pin_id_count[b_id]));
    end
  end

  // the registered room and free entry of the write tracker follow its table
  always @(posedge clk) begin
    if (!core_reset) begin
      if (dut.track_room !== ~&dut.track_valid)
        fail($sformatf("tracker room %b with entries %b", dut.track_room, dut.track_valid));
      if (dut.track_room && dut.track_free !== (~dut.track_valid & (dut.track_valid + 1'b1)))
        fail($sformatf("tracker free entry %b with entries %b", dut.track_free, dut.track_valid));
    end
  end

  // two-entry pin buffers: valid is high exactly while an entry is held,
  // and no channel ever holds more than two
  int ar_held = 0;
  int aw_held = 0;
  int w_held = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      ar_held = 0;
      aw_held = 0;
      w_held = 0;
    end else begin
      int ar_in;
      int aw_in;
      int w_in;
      ar_in = 0;
      aw_in = 0;
      w_in = 0;
      for (int p = 0; p < 3; p++) begin
        if (ar_valid[p] && ar_ready[p])
          ar_in++;
        if (aw_valid[p] && aw_ready[p]) begin
          aw_in++;
          if (aw_len[p] == 8'd0)
            w_in++;
        end
      end
      if (ws_valid && ws_ready)
        w_in++;
      if (m_axi_arvalid !== (ar_held > 0))
        fail($sformatf("arvalid %b with %0d read addresses held", m_axi_arvalid, ar_held));
      if (m_axi_awvalid !== (aw_held > 0))
        fail($sformatf("awvalid %b with %0d write addresses held", m_axi_awvalid, aw_held));
      if (m_axi_wvalid !== (w_held > 0))
        fail($sformatf("wvalid %b with %0d write beats held", m_axi_wvalid, w_held));
      ar_held += ar_in - int'(m_axi_arvalid && m_axi_arready);
      aw_held += aw_in - int'(m_axi_awvalid && m_axi_awready);
      w_held += w_in - int'(m_axi_wvalid && m_axi_wready);
      if (ar_held > 2 || aw_held > 2 || w_held > 2)
        fail($sformatf("pin buffers hold %0d, %0d and %0d", ar_held, aw_held, w_held));
    end
  end

  // request generation
  logic [ADDR_W-1:0] table_lines [8];

  function automatic request_t make_read(input int port);
    request_t request;
    request.is_table = $urandom_range(99) < 60;
    if (request.is_table) begin
      request.addr = table_lines[$urandom_range(7)];
      request.len = 8'd0;
    end else begin
      request.addr = {8'($urandom_range(255)), 32'($urandom())} & ~40'h1F;
      request.len = ($urandom_range(1) != 0) ? 8'd15 : 8'd0;
    end
    request.id = 4'($urandom_range(15));
    request.data = '0;
    request.strb = '0;
    if (port == 1)
      request.id = RID_STORE_STT;
    return request;
  endfunction

  function automatic request_t make_write(input int port);
    request_t request;
    logic [2:0] lane;
    request.len = 8'd0;
    request.is_table = 1'b1;
    request.addr = table_lines[$urandom_range(7)];
    lane = 3'($urandom_range(7));
    request.data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    request.strb = 32'hF << (4 * lane);
    case (port)
      0: request.id = WID_FREE_STT;
      2: request.id = WID_SPILL;
      default: begin
        if ($urandom_range(99) < 50) begin
          request.id = WID_STORE;
          request.len = 8'd15;
          request.is_table = 1'b0;
          request.addr = 40'h40_0000_0000 | ADDR_W'({$urandom_range(4095), 9'd0});
          request.strb = '0;
        end else begin
          request.id = ($urandom_range(1) != 0) ? WID_STORE : WID_STORE_STT;
        end
      end
    endcase
    return request;
  endfunction

  task automatic add_write(input int port, input request_t request);
    // constant indices, since this simulator loses pushes to a queue array indexed by a task argument
    case (port)
      0: aw_queue[0].push_back(request);
      1: aw_queue[1].push_back(request);
      default: aw_queue[2].push_back(request);
    endcase
    if (request.len != 8'd0) begin
      for (int b = 0; b < 16; b++)
        ws_queue.push_back({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      logic busy;
      busy = b_pending.size() != 0 || r_pending.size() != 0 || ws_index < ws_queue.size();
      for (int p = 0; p < 3; p++)
        busy = busy || ar_queue[p].size() != 0 || aw_queue[p].size() != 0;
      busy = busy || pin_aw_count != aw_granted.size() || pin_ar_count != ar_granted.size() || pin_w_count != w_expected.size();
      busy = busy || m_axi_bvalid || m_axi_rvalid || b_valid || r_valid;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("traffic did not drain");
      $display("  bursts %0d, tracker %b, pins aw %0d of %0d, w %0d of %0d, ws %0d of %0d, B pending %0d, R pending %0d",
               dut.w_bursts, dut.track_valid, pin_aw_count, aw_granted.size(), pin_w_count, w_expected.size(),
               ws_index, ws_queue.size(), b_pending.size(), r_pending.size());
      for (int p = 0; p < 3; p++)
        $display("  port %0d: reads %0d, writes %0d, aw_valid %b", p, ar_queue[p].size(), aw_queue[p].size(), aw_valid[p]);
    end
    repeat (4) @(posedge clk);
    check_drained();
  endtask

  // nothing taken twice or lost, one B for each write address
  task automatic check_drained();
    if (pin_w_count != w_expected.size() || data_write != aw_granted.size() || data_beat != 0)
      fail($sformatf("%0d of %0d write beats and %0d of %0d bursts at the pins, %0d beats into the next",
                     pin_w_count, w_expected.size(), data_write, aw_granted.size(), data_beat));
    if (pin_aw_count != aw_granted.size() || pin_ar_count != ar_granted.size())
      fail($sformatf("%0d of %0d write addresses and %0d of %0d read addresses at the pins",
                     pin_aw_count, aw_granted.size(), pin_ar_count, ar_granted.size()));
    if (b_hold)
      return;
    for (int k = 0; k < aw_granted.size(); k++) begin
      if (aw_b_cycle[k] < 0) begin
        fail($sformatf("write %0d has no B", k));
        break;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (b_id_count[i] != aw_pin_id_count[i])
        fail($sformatf("ID %0d: %0d B for %0d write addresses", i, b_id_count[i], aw_pin_id_count[i]));
    end
  endtask

  task automatic random_traffic(input string name, input int count, input int limit);
    for (int n = 0; n < count; n++) begin
      int port;
      port = $urandom_range(2);
      if ($urandom_range(1) != 0)
        ar_queue[port].push_back(make_read(port));
      else
        add_write(port, make_write(port));
    end
    wait_idle(limit);
    $display("%s: %0d reads, %0d writes, %0d write beats so far", name, ar_granted.size(), aw_granted.size(), pin_w_count);
  endtask

  // round-robin check on a log slice in which all three kept requesting
  // the master's write order is store, load, free stack
  task automatic check_rotation(input string channel, ref int log [$], input int start, input int count, input logic writes);
    for (int k = start + 1; k < start + count; k++) begin
      int now;
      int previous;
      now = (writes && log[k] < 2) ? 1 - log[k] : log[k];
      previous = (writes && log[k - 1] < 2) ? 1 - log[k - 1] : log[k - 1];
      if (now != (previous + 1) % 3)
        fail($sformatf("%s grant %0d went to port %0d after port %0d", channel, k, log[k], log[k - 1]));
    end
  endtask

  initial begin
    int start;
    for (int i = 0; i < 8; i++)
      table_lines[i] = 40'h10_0000_0000 + 40'(i * 32) + ((i >= 4) ? 40'h1000 : 40'h0);
    repeat (6) @(posedge clk);
    reset_request = 1'b0;
    repeat (3) @(posedge clk);

    // read latency with an idle read channel
    ready_rate = 100;
    request_rate = 100;
    begin
      request_t request;
      request = make_read(0);
      request.is_table = 1'b0;
      request.addr = 40'h12_3456_7800;
      ar_queue[0].push_back(request);
      while (!(ar_valid[0] && ar_ready[0]))
        @(posedge clk);
      @(posedge clk);
      if (!m_axi_arvalid || m_axi_araddr !== 40'h12_3456_7800)
        fail("read address not on the pins in the cycle after its request");
      else
        $display("read request to pins: 1 cycle");
    end
    wait_idle(2000);

    // random traffic with back pressure and out-of-order IDs
    ready_rate = 70;
    request_rate = 60;
    error_rate = 10;
    random_traffic("random traffic", 3000, 400000);
    $display("error events: slverr %0d/%0d, decerr %0d/%0d", slverr_seen, slverr_expected, decerr_seen, decerr_expected);
    if (slverr_seen == 0 || decerr_seen == 0)
      fail("no error events seen");

    // one-cycle ready pulses on every channel
    ready_mode = '{READY_PULSE, READY_PULSE, READY_PULSE};
    random_traffic("ready pulses", 1500, 400000);

    // long stalls on every channel
    ready_mode = '{READY_STALL, READY_STALL, READY_STALL};
    random_traffic("ready stalls", 300, 2000000);

    // every mix of the three patterns across the channels
    for (int mix = 0; mix < 27; mix++) begin
      ready_mode[0] = ready_mode_t'(mix % 3);
      ready_mode[1] = ready_mode_t'((mix / 3) % 3);
      ready_mode[2] = ready_mode_t'(mix / 9);
      random_traffic($sformatf("ready mix %0d%0d%0d", ready_mode[0], ready_mode[1], ready_mode[2]), 60, 400000);
    end
    ready_mode = '{READY_RATE, READY_RATE, READY_RATE};
    error_rate = 0;

    // round robin on reads with all three requesting
    ready_rate = 100;
    request_rate = 100;
    start = ar_grant_log.size();
    for (int n = 0; n < 30; n++) begin
      for (int p = 0; p < 3; p++) begin
        request_t request;
        request = make_read(p);
        request.is_table = 1'b0;
        ar_queue[p].push_back(request);
      end
    end
    wait_idle(20000);
    check_rotation("read", ar_grant_log, start + 2, 80, 1'b0);

    // round robin on single writes
    start = aw_grant_log.size();
    for (int n = 0; n < 30; n++) begin
      for (int p = 0; p < 3; p++) begin
        request_t request;
        request = make_write(p);
        if (request.len != 8'd0) begin
          request.len = 8'd0;
          request.is_table = 1'b1;
          request.addr = table_lines[0];
        end
        add_write(p, request);
      end
    end
    wait_idle(20000);
    check_rotation("write", aw_grant_log, start + 2, 80, 1'b1);

    // read after write on one line waits for the B, other reads pass
    begin
      request_t write;
      request_t read;
      request_t other;
      int write_index;
      int read_pin;
      int other_pin;
      latency_min = 100;
      latency_max = 100;
      write = make_write(2);
      write.addr = table_lines[3];
      write_index = aw_granted.size();
      add_write(2, write);
      while (aw_granted.size() == write_index)
        @(posedge clk);
      read = make_read(1);
      read.is_table = 1'b1;
      read.addr = table_lines[3];
      other = make_read(0);
      other.is_table = 1'b0;
      other.addr = table_lines[3];
      read_pin = ar_granted.size();
      ar_queue[1].push_back(read);
      ar_queue[0].push_back(other);
      wait_idle(20000);
      for (int k = read_pin; k < ar_granted.size(); k++) begin
        if (ar_granted[k].is_table)
          read_pin = k;
        else
          other_pin = k;
      end
      if (ar_pin_cycle[read_pin] <= aw_b_cycle[write_index])
        fail("table read reached the pins before the write's B");
      if (ar_pin_cycle[other_pin] >= aw_b_cycle[write_index])
        fail("plain read waited for a table write");
      $display("table read after write: write granted %0d, B registered %0d, read at pins %0d, plain read at pins %0d",
               aw_grant_cycle[write_index], aw_b_cycle[write_index], ar_pin_cycle[read_pin], ar_pin_cycle[other_pin]);
      latency_min = 5;
      latency_max = 60;
    end

    // at most eight table writes outstanding
    begin
      int granted_before;
      int most;
      b_hold = 1'b1;
      granted_before = aw_granted.size();
      for (int n = 0; n < 10; n++) begin
        request_t write;
        write = make_write(0);
        add_write(0, write);
      end
      repeat (200) @(posedge clk);
      most = aw_granted.size() - granted_before;
      if (most != 8)
        fail($sformatf("%0d table writes granted while B was held", most));
      else
        $display("table writes granted with B held: %0d", most);
      b_hold = 1'b0;
      wait_idle(20000);
    end

    $display("reads open at most %0d", reads_open_most);
    if (reads_open_most < READS_OPEN_LIMIT)
      fail("the reads open never reached their limit");
    if (errors == 0)
      $display("PASS cps_axi_master_tb");
    else
      $display("FAIL cps_axi_master_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL cps_axi_master_tb: timeout");
    $finish;
  end

endmodule
