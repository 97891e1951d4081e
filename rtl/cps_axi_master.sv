module cps_axi_master
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  input  logic ld_ar_valid,
  output logic ld_ar_ready,
  input  logic [ADDR_W-1:0] ld_ar_addr,
  input  logic [3:0] ld_ar_id,
  input  logic [7:0] ld_ar_len,
  input  logic ld_ar_table,
  input  logic st_ar_valid,
  output logic st_ar_ready,
  input  logic [ADDR_W-1:0] st_ar_addr,
  input  logic [3:0] st_ar_id,
  input  logic [7:0] st_ar_len,
  input  logic st_ar_table,
  input  logic fs_ar_valid,
  output logic fs_ar_ready,
  input  logic [ADDR_W-1:0] fs_ar_addr,
  input  logic [3:0] fs_ar_id,
  input  logic [7:0] fs_ar_len,
  input  logic fs_ar_table,

  input  logic st_aw_valid,
  output logic st_aw_ready,
  input  logic [ADDR_W-1:0] st_aw_addr,
  input  logic [3:0] st_aw_id,
  input  logic [7:0] st_aw_len,
  input  logic st_aw_table,
  input  logic [255:0] st_aw_data,
  input  logic [31:0] st_aw_strb,
  input  logic ld_aw_valid,
  output logic ld_aw_ready,
  input  logic [ADDR_W-1:0] ld_aw_addr,
  input  logic [3:0] ld_aw_id,
  input  logic [7:0] ld_aw_len,
  input  logic ld_aw_table,
  input  logic [255:0] ld_aw_data,
  input  logic [31:0] ld_aw_strb,
  input  logic fs_aw_valid,
  output logic fs_aw_ready,
  input  logic [ADDR_W-1:0] fs_aw_addr,
  input  logic [3:0] fs_aw_id,
  input  logic [7:0] fs_aw_len,
  input  logic fs_aw_table,
  input  logic [255:0] fs_aw_data,
  input  logic [31:0] fs_aw_strb,

  input  logic ws_valid,
  output logic ws_ready,
  input  logic [255:0] ws_data,
  input  logic ws_last,

  output logic r_valid,
  output logic [3:0] r_id,
  output logic [255:0] r_data,
  output logic [1:0] r_resp,
  output logic r_last,
  output logic b_valid,
  output logic [3:0] b_id,
  output logic [1:0] b_resp,
  output logic slverr_event,
  output logic decerr_event,

  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [3:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast
);

  localparam int TRACK = 8;
  localparam int SEQ_W = 6;
  localparam int LINE_W = ADDR_W - 5;
  localparam int WRITE_IDS = 4;

  typedef struct packed {
    logic [3:0] id;
    logic [ADDR_W-1:0] addr;
    logic [7:0] len;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } beat_t;

  // one grant among three requesters, starting after the last one served
  function automatic logic [2:0] round_robin(input logic [2:0] request, input logic [1:0] last);
    logic [2:0] grant;
    grant = 3'b000;
    case (last)
      2'd0: begin
        if (request[1])
          grant = 3'b010;
        else if (request[2])
          grant = 3'b100;
        else if (request[0])
          grant = 3'b001;
      end
      2'd1: begin
        if (request[2])
          grant = 3'b100;
        else if (request[0])
          grant = 3'b001;
        else if (request[1])
          grant = 3'b010;
      end
      default: begin
        if (request[0])
          grant = 3'b001;
        else if (request[1])
          grant = 3'b010;
        else if (request[2])
          grant = 3'b100;
      end
    endcase
    return grant;
  endfunction

  // index of a one-hot grant, whose bit 0 needs no term
  function automatic logic [1:0] grant_index(input logic [2:1] grant);
    logic [1:0] index;
    index = 2'd0;
    if (grant[1])
      index = 2'd1;
    if (grant[2])
      index = 2'd2;
    return index;
  endfunction

  // table writes in flight
  logic [TRACK-1:0] track_valid;
  logic [1:0] track_id [TRACK];
  logic [SEQ_W-1:0] track_seq [TRACK];
  logic [LINE_W-1:0] track_line [TRACK];
  logic [SEQ_W-1:0] issue_seq [WRITE_IDS];
  logic [SEQ_W-1:0] ack_seq [WRITE_IDS];
  logic track_room;
  logic [TRACK-1:0] track_free;

  // registered R and B
  logic rready_q;
  logic bready_q;
  logic r_valid_q;
  logic [3:0] r_id_q;
  logic [255:0] r_data_q;
  logic [1:0] r_resp_q;
  logic r_last_q;
  logic b_valid_q;
  logic [3:0] b_id_q;
  logic [1:0] b_resp_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      bready_q <= 1'b1;
      r_valid_q <= m_axi_rvalid && rready_q;
      b_valid_q <= m_axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid) begin
      b_id_q <= m_axi_bid;
      b_resp_q <= m_axi_bresp;
    end
  end

  assign m_axi_rready = rready_q;
  assign m_axi_bready = bready_q;
  assign r_valid = r_valid_q;
  assign r_id = r_id_q;
  assign r_data = r_data_q;
  assign r_resp = r_resp_q;
  assign r_last = r_last_q;
  assign b_valid = b_valid_q;
  assign b_id = b_id_q;
  assign b_resp = b_resp_q;

  assign slverr_event = (r_valid_q && r_resp_q == 2'b10) || (b_valid_q && b_resp_q == 2'b10);
  assign decerr_event = (r_valid_q && r_resp_q == 2'b11) || (b_valid_q && b_resp_q == 2'b11);

  // read address arbitration
  logic [2:0] ar_request;
  logic [2:0] ar_table;
  logic [LINE_W-1:0] ar_line [3];
  request_t ar_in [3];
  logic [2:0] ar_blocked;
  logic [2:0] ar_eligible;
  logic [2:0] ar_grant;
  logic [1:0] ar_last;
  logic ar_room;
  logic ar_push;
  request_t ar_push_request;

  assign ar_request = {fs_ar_valid, st_ar_valid, ld_ar_valid};
  assign ar_table = {fs_ar_table, st_ar_table, ld_ar_table};
  assign ar_in[0] = '{id: ld_ar_id, addr: ld_ar_addr, len: ld_ar_len};
  assign ar_in[1] = '{id: st_ar_id, addr: st_ar_addr, len: st_ar_len};
  assign ar_in[2] = '{id: fs_ar_id, addr: fs_ar_addr, len: fs_ar_len};

  // a table read waits for every table write to its line, including one
  // still asking for its grant, since a write granted in the read's cycle
  // is not yet tracked but can reach the pins first
  logic [2:0] aw_asking;
  logic [LINE_W-1:0] aw_line [3];

  assign aw_asking = {fs_aw_valid & fs_aw_table, ld_aw_valid & ld_aw_table, st_aw_valid & st_aw_table};
  assign aw_line[0] = st_aw_addr[ADDR_W-1:5];
  assign aw_line[1] = ld_aw_addr[ADDR_W-1:5];
  assign aw_line[2] = fs_aw_addr[ADDR_W-1:5];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ar_line[i] = ar_in[i].addr[ADDR_W-1:5];
      ar_blocked[i] = 1'b0;
      for (int e = 0; e < TRACK; e++) begin
        if (track_valid[e] && track_line[e] == ar_line[i])
          ar_blocked[i] = 1'b1;
      end
      for (int w = 0; w < 3; w++) begin
        if (aw_asking[w] && aw_line[w] == ar_line[i])
          ar_blocked[i] = 1'b1;
      end
    end
  end

  assign ar_eligible = ar_request & ~(ar_table & ar_blocked);
  assign ar_grant = ar_room ? round_robin(ar_eligible, ar_last) : 3'b000;
  assign ar_push = |ar_grant;
  assign ld_ar_ready = ar_grant[0];
  assign st_ar_ready = ar_grant[1];
  assign fs_ar_ready = ar_grant[2];

  always_comb begin
    ar_push_request = '0;
    for (int i = 0; i < 3; i++) begin
      if (ar_grant[i])
        ar_push_request = ar_push_request | ar_in[i];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      ar_last <= 2'd2;
    else if (ar_push)
      ar_last <= grant_index(ar_grant[2:1]);
  end

  // read address pin buffer
  request_t ar_head;
  logic ar_active;

  assign ar_active = ld_ar_valid | st_ar_valid | fs_ar_valid;

  cps_out_buffer #(
    .WIDTH($bits(request_t))
  ) u_ar_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_active (ar_active),
    .in_valid  (ar_push),
    .in_room   (ar_room),
    .in_data   (ar_push_request),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_head)
  );

  assign m_axi_arid = ar_head.id;
  assign m_axi_araddr = ar_head.addr;
  assign m_axi_arlen = ar_head.len;
  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;

  // R register clock
  // A read counts from its push into the AR buffer until the cycle after
  // its last beat, so the count is nonzero in every cycle in which R data
  // can arrive. It enables the R register's clock gate, which m_axi_rvalid
  // must not do. The requesters open about 25 reads at most (sector, walk,
  // STT and fill reads), and six bits leave room for a deeper master.
  // The ID, response and last stay on the clock: every requester decodes
  // its enables from them, and behind a gate synthesis took those enables
  // for late and left about 1,300 of their bits ungated.
  logic [5:0] reads_open;
  logic r_enable;
  logic r_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reads_open <= '0;
    end else begin
      reads_open <= reads_open + 6'(ar_push) - 6'(r_valid_q && r_last_q);
    end
  end

  assign r_enable = reads_open != '0;

  cps_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_enable),
    .test_enable (1'b0),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (m_axi_rvalid) begin
      r_data_q <= m_axi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid) begin
      r_id_q <= m_axi_rid;
      r_resp_q <= m_axi_rresp;
      r_last_q <= m_axi_rlast;
    end
  end

  // write address arbitration
  logic [2:0] aw_table;
  request_t aw_in [3];
  beat_t aw_beat [3];
  logic [2:0] aw_eligible;
  logic [2:0] aw_grant;
  logic [1:0] aw_last;
  logic aw_room;
  logic aw_push;
  request_t aw_push_request;
  beat_t single_beat;
  logic aw_push_table;
  logic [1:0] aw_push_id;
  logic st_burst;
  logic st_burst_grant;
  logic single_grant;
  logic [1:0] w_bursts;
  logic w_room;
  logic single_ok;
  logic burst_ok;
  logic ws_take;

  assign aw_table = {fs_aw_table, ld_aw_table, st_aw_table};
  assign aw_in[0] = '{id: st_aw_id, addr: st_aw_addr, len: st_aw_len};
  assign aw_in[1] = '{id: ld_aw_id, addr: ld_aw_addr, len: ld_aw_len};
  assign aw_in[2] = '{id: fs_aw_id, addr: fs_aw_addr, len: fs_aw_len};
  assign aw_beat[0] = '{data: st_aw_data, strb: st_aw_strb, last: 1'b1};
  assign aw_beat[1] = '{data: ld_aw_data, strb: ld_aw_strb, last: 1'b1};
  assign aw_beat[2] = '{data: fs_aw_data, strb: fs_aw_strb, last: 1'b1};

  // only the store port issues bursts, whose beats come from ws
  assign st_burst = st_aw_len != 8'd0;
  assign single_ok = w_bursts == 2'd0 && w_room;
  assign burst_ok = w_bursts != 2'd3;

  assign aw_eligible[0] = st_aw_valid && (st_burst ? burst_ok : single_ok) && (!st_aw_table || track_room);
  assign aw_eligible[1] = ld_aw_valid && single_ok && (!ld_aw_table || track_room);
  assign aw_eligible[2] = fs_aw_valid && single_ok && (!fs_aw_table || track_room);

  assign aw_grant = aw_room ? round_robin(aw_eligible, aw_last) : 3'b000;
  assign aw_push = |aw_grant;
  assign st_aw_ready = aw_grant[0];
  assign ld_aw_ready = aw_grant[1];
  assign fs_aw_ready = aw_grant[2];
  assign st_burst_grant = aw_grant[0] && st_burst;
  assign single_grant = aw_push && !st_burst_grant;

  always_comb begin
    aw_push_request = '0;
    single_beat = '0;
    for (int i = 0; i < 3; i++) begin
      if (aw_grant[i]) begin
        aw_push_request = aw_push_request | aw_in[i];
        single_beat = single_beat | aw_beat[i];
      end
    end
  end

  assign aw_push_table = |(aw_grant & aw_table);
  assign aw_push_id = aw_push_request.id[1:0];

  always_ff @(posedge clk) begin
    if (core_reset)
      aw_last <= 2'd2;
    else if (aw_push)
      aw_last <= grant_index(aw_grant[2:1]);
  end

  // write address pin buffer
  request_t aw_head;
  logic aw_active;

  assign aw_active = st_aw_valid | ld_aw_valid | fs_aw_valid;

  cps_out_buffer #(
    .WIDTH($bits(request_t))
  ) u_aw_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_active (aw_active),
    .in_valid  (aw_push),
    .in_room   (aw_room),
    .in_data   (aw_push_request),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_head)
  );

  assign m_axi_awid = aw_head.id;
  assign m_axi_awaddr = aw_head.addr;
  assign m_axi_awlen = aw_head.len;
  assign m_axi_awsize = 3'b101;
  assign m_axi_awburst = 2'b01;

  // write data in write address order
  logic w_push;
  beat_t w_push_beat;

  // a burst's first beat can enter in the cycle of its grant
  assign ws_ready = w_room && (w_bursts != 2'd0 || st_burst_grant);
  assign ws_take = ws_valid && ws_ready;
  assign w_push = ws_take || single_grant;
  assign w_push_beat = ws_take ? '{data: ws_data, strb: 32'hFFFF_FFFF, last: ws_last} : single_beat;

  always_ff @(posedge clk) begin
    if (core_reset)
      w_bursts <= 2'd0;
    else
      w_bursts <= w_bursts + 2'(st_burst_grant) - 2'(ws_take && ws_last);
  end

  // write data pin buffer
  // a burst's beats come while w_bursts counts it, and a single beat with
  // its write address
  beat_t w_head;
  logic w_active;

  assign w_active = aw_active | (w_bursts != 2'd0);

  cps_out_buffer #(
    .WIDTH($bits(beat_t))
  ) u_w_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_active (w_active),
    .in_valid  (w_push),
    .in_room   (w_room),
    .in_data   (w_push_beat),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_head)
  );

  assign m_axi_wdata = w_head.data;
  assign m_axi_wstrb = w_head.strb;
  assign m_axi_wlast = w_head.last;

  // write order per ID, with the table writes among them
  logic b_known;
  logic [1:0] b_index;

  assign b_known = b_valid_q && b_id_q[3:2] == 2'b00;
  assign b_index = b_id_q[1:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < WRITE_IDS; i++) begin
        issue_seq[i] <= '0;
        ack_seq[i] <= '0;
      end
    end else begin
      if (aw_push)
        issue_seq[aw_push_id] <= issue_seq[aw_push_id] + 1'b1;
      if (b_known)
        ack_seq[b_index] <= ack_seq[b_index] + 1'b1;
    end
  end

  // B responses of one ID come in issue order, so the sequence number names the write
  logic track_set;
  logic [TRACK-1:0] track_clear;
  logic [TRACK-1:0] track_next;
  logic [TRACK-1:0] track_free_next;

  assign track_set = aw_push && aw_push_table;

  always_comb begin
    for (int e = 0; e < TRACK; e++)
      track_clear[e] = b_known && track_valid[e] && track_id[e] == b_index && track_seq[e] == ack_seq[b_index];
    track_next = (track_valid & ~track_clear) | (track_set ? track_free : '0);
  end

  // lowest free entry of the next cycle
  always_comb begin
    track_free_next = '0;
    for (int e = TRACK - 1; e >= 0; e--) begin
      if (!track_next[e])
        track_free_next = TRACK'(1) << e;
    end
  end

  // room and free entry are registered from the next state, so that the
  // grant does not wait on an eight-input reduction of the table
  always_ff @(posedge clk) begin
    if (core_reset) begin
      track_valid <= '0;
      track_room <= 1'b1;
      track_free <= TRACK'(1);
    end else begin
      track_valid <= track_next;
      track_room <= ~&track_next;
      track_free <= track_free_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACK; e++) begin
      if (track_set && track_free[e]) begin
        track_id[e] <= aw_push_id;
        track_seq[e] <= issue_seq[aw_push_id];
        track_line[e] <= aw_push_request.addr[ADDR_W-1:5];
      end
    end
  end

  // requester contract
  logic [SEQ_W-1:0] push_outstanding;

  assign push_outstanding = issue_seq[aw_push_id] - ack_seq[aw_push_id];

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) aw_push |-> aw_push_request.id[3:2] == 2'b00);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) aw_push |-> push_outstanding != '1);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) ld_aw_valid |-> ld_aw_len == 8'd0);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) fs_aw_valid |-> fs_aw_len == 8'd0);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) st_aw_valid && st_burst |-> !st_aw_table);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) m_axi_rvalid |-> r_enable);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) ar_push |-> reads_open != '1);

endmodule
