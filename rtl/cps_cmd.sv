module cps_cmd
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [95:0] cmd_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,

  input  logic enable,
  input  logic reg_reset,
  input  logic init_req,
  output logic init_ack,
  input  cfg_t cfg_regs,
  output cfg_t cfg,
  output logic [8:0] error_bits,
  input  logic [8:0] error_clear,
  output logic [8*32-1:0] counters,
  output logic tables_ready,
  output logic idle,
  output logic sweeping,

  input  logic sweep_start,
  output logic sweep_valid,
  output logic [7:0] sweep_index,
  output logic stack_clear,

  output logic tec_req_valid,
  output logic tec_req_pending,
  input  logic tec_req_ready,
  output lookup_t tec_req,
  input  logic tec_rsp_valid,
  input  lookup_t tec_rsp,
  input  logic tec_hit_event,
  input  logic tec_miss_event,

  input  logic store_room,
  input  logic load_room,
  input  logic store_done_valid,
  input  done_t store_done,
  input  logic load_done_valid,
  input  done_t load_done,
  output logic [TAG_W-1:0] oldest_tag,
  output logic oldest_valid,
  output logic [TAG_SLOTS-1:0] free_open,
  input  logic spill_busy,

  input  logic link_hit_event,
  input  logic link_miss_event,
  input  logic slverr_event,
  input  logic decerr_event,
  input  logic framing_event
);

  localparam int SLOTS = TAG_SLOTS;

  // command skid buffer, head is the command register
  logic head_valid;
  logic [95:0] head_cmd;
  logic spare_valid;
  logic [95:0] spare_cmd;
  logic cmd_take;
  logic issue;

  assign cmd_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (issue) begin
        head_valid <= spare_valid | cmd_take;
        spare_valid <= spare_valid & cmd_take;
      end else if (cmd_take) begin
        head_valid <= 1'b1;
        spare_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && spare_valid) begin
      head_cmd <= spare_cmd;
    end else if (cmd_take && (issue || !head_valid)) begin
      head_cmd <= cmd_data;
    end
    if (cmd_take && head_valid && (spare_valid || !issue)) begin
      spare_cmd <= cmd_data;
    end
  end

  // decode
  logic [7:0] head_opcode;
  logic [7:0] head_id;
  logic [PAGE_W-1:0] head_page;
  logic head_known;
  logic head_reserved;
  logic head_store;
  logic head_range;
  logic head_ok;
  logic [3:0] head_status;
  logic head_lookup;

  assign head_opcode = head_cmd[7:0];
  assign head_id = head_cmd[15:8];
  assign head_page = head_cmd[47:16];
  assign head_known = (head_opcode == OP_STORE) || (head_opcode == OP_LOAD) || (head_opcode == OP_FREE);
  assign head_reserved = |head_cmd[95:48];
  assign head_store = head_opcode == OP_STORE;
  assign head_range = head_page >= cfg.page_count;
  assign head_ok = head_known & ~head_reserved & ~head_range;
  assign head_lookup = head_store | head_ok;

  always_comb begin
    if (!head_known || head_reserved) begin
      head_status = ST_INVALID;
    end else if (head_range) begin
      head_status = ST_RANGE;
    end else begin
      head_status = ST_OK;
    end
  end

  // response table
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] page_held;
  logic [SLOTS-1:0] failed;
  logic [7:0] slot_opcode [SLOTS];
  logic [7:0] slot_id [SLOTS];
  logic [PAGE_W-1:0] slot_page [SLOTS];
  logic [3:0] slot_status [SLOTS];
  logic [3:0] slot_count [SLOTS];
  logic [15:0] slot_length [SLOTS];
  logic [TAG_W-1:0] alloc_tag;
  logic [TAG_W-1:0] head_tag;
  logic [SLOTS-1:0] store_finish;
  logic [SLOTS-1:0] load_finish;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      store_finish[t] = store_done_valid && (store_done.tag == TAG_W'(t));
      load_finish[t] = load_done_valid && (load_done.tag == TAG_W'(t));
    end
  end

  // issue
  logic [SLOTS-1:0] page_match;
  logic conflict;
  logic hold;
  logic store_go;
  logic load_go;
  logic sweep_active;
  logic park_valid;
  logic [TAG_W-1:0] park_tag;
  logic [PAGE_W-1:0] park_page;
  logic [3:0] park_status;
  logic park_send;
  logic park_go;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      page_match[t] = page_held[t] && (slot_page[t] == head_page);
    end
  end

  assign conflict = |page_match;
  assign hold = core_reset | sweep_active | (init_req & ~init_ack);
  assign store_go = ~park_valid & (~head_ok | ~conflict);
  assign load_go = load_room & tec_req_ready & ~park_send & ~conflict;
  assign issue = head_valid & ~busy[alloc_tag] & ~hold & (head_store ? store_go : (~head_ok | load_go));
  assign tec_req_valid = park_go | (issue & ~head_store & head_ok);

  // registered cover of tec_req_valid for the cache's clock gates
  logic head_walk;

  assign head_walk = (head_opcode == OP_LOAD) | (head_opcode == OP_FREE);
  assign tec_req_pending = (park_valid & store_room) | (head_valid & head_walk & load_room & ~busy[alloc_tag] & ~conflict);

  // store park
  // A STORE waits here for store room with its tag taken, so that the LOADs
  // and FREEs behind it reach the load engine early.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      park_valid <= 1'b0;
    end else if (issue && head_store) begin
      park_valid <= 1'b1;
    end else if (park_go) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && head_store) begin
      park_tag <= alloc_tag;
      park_page <= head_page;
      park_status <= head_status;
    end
  end

  assign park_send = park_valid & store_room & ~sweep_active;
  assign park_go = park_send & tec_req_ready;

  always_comb begin
    tec_req = '0;
    if (park_send) begin
      tec_req.tag = park_tag;
      tec_req.opcode = OP_STORE;
      tec_req.page = park_page;
      tec_req.status = park_status;
    end else begin
      tec_req.tag = alloc_tag;
      tec_req.opcode = head_opcode;
      tec_req.page = head_page;
      tec_req.status = head_status;
    end
  end

  // response output buffer
  logic rsp_back_valid;
  logic [39:0] rsp_back_data;
  logic [39:0] rsp_front_data;
  logic rsp_room;
  logic rsp_load;
  logic rsp_hold;
  logic retire;
  logic [39:0] retire_data;

  assign rsp_room = ~rsp_back_valid;
  assign retire = busy[head_tag] & done[head_tag] & rsp_room;
  assign retire_data = {slot_length[head_tag], slot_count[head_tag], slot_status[head_tag],
                        slot_opcode[head_tag], slot_id[head_tag]};

  // table state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= '0;
      done <= '0;
      page_held <= '0;
      alloc_tag <= '0;
      head_tag <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        if (store_finish[t] || load_finish[t]) begin
          done[t] <= 1'b1;
        end
      end
      if (issue) begin
        busy[alloc_tag] <= 1'b1;
        done[alloc_tag] <= ~head_lookup;
        page_held[alloc_tag] <= head_ok;
        alloc_tag <= alloc_tag + 1'b1;
      end
      if (retire) begin
        busy[head_tag] <= 1'b0;
        page_held[head_tag] <= 1'b0;
        head_tag <= head_tag + 1'b1;
      end
    end
  end

  // table contents
  always_ff @(posedge clk) begin
    for (int t = 0; t < SLOTS; t++) begin
      if (store_finish[t] && !failed[t]) begin
        slot_status[t] <= store_done.status;
        slot_count[t] <= store_done.count;
        slot_length[t] <= store_done.length;
      end else if (load_finish[t] && !failed[t]) begin
        slot_status[t] <= load_done.status;
        slot_count[t] <= load_done.count;
        slot_length[t] <= load_done.length;
      end
    end
    if (issue) begin
      failed[alloc_tag] <= ~head_ok;
      slot_opcode[alloc_tag] <= head_opcode;
      slot_id[alloc_tag] <= head_id;
      slot_page[alloc_tag] <= head_page;
      slot_status[alloc_tag] <= head_status;
      slot_count[alloc_tag] <= '0;
      slot_length[alloc_tag] <= '0;
    end
  end

  // response buffer
  // rsp_ready reaches only the load enables of the two entries, through one
  // gate each, as in cps_out_buffer
  assign rsp_load = ~rsp_valid | rsp_ready;
  assign rsp_hold = rsp_valid & (rsp_back_valid | retire);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid <= 1'b0;
      rsp_back_valid <= 1'b0;
    end else begin
      if (rsp_load) begin
        rsp_valid <= rsp_back_valid | retire;
      end
      rsp_back_valid <= rsp_hold & ~rsp_ready;
    end
  end

  // front register clock
  // The gate is open where a valid response can load, from the entry
  // behind or from a retire, both formed from registers alone.
  logic rsp_front_enable;
  logic rsp_front_clk;

  assign rsp_front_enable = rsp_back_valid | retire;

  cps_clock_gate u_rsp_front_gate (
    .clk         (clk),
    .enable      (rsp_front_enable),
    .test_enable (1'b0),
    .gated_clk   (rsp_front_clk)
  );

  always_ff @(posedge rsp_front_clk) begin
    if (rsp_load) begin
      rsp_front_data <= rsp_back_valid ? rsp_back_data : retire_data;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      rsp_back_data <= retire_data;
    end
  end

  assign rsp_data = {24'b0, rsp_front_data};

  // response sent in the cycle before
  // The counters and ERROR bits take a response one cycle after its
  // handshake, so that rsp_ready drives nothing but the buffer.
  logic sent_valid_q;
  logic sent_behind_q;
  logic [7:0] sent_opcode_q;
  logic [3:0] sent_status_q;
  logic rsp_sent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_behind_q <= rsp_back_valid | retire;
    sent_opcode_q <= rsp_front_data[15:8];
    sent_status_q <= rsp_front_data[19:16];
  end

  assign rsp_sent = sent_valid_q & (sent_behind_q ? rsp_room : ~rsp_valid);

  assign oldest_tag = head_tag;
  assign oldest_valid = busy[head_tag];
  assign idle = ~|busy;

  // FREEs in flight, which may still return sectors to an empty stack
  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      free_open[t] = busy[t] && !done[t] && slot_opcode[t] == OP_FREE;
    end
  end

  // init and sweep
  logic [7:0] sweep_count;
  logic sweep_end;
  logic init_start;
  logic init_running;
  logic init_spoiled;
  logic init_success;
  logic tables_ready_next;
  logic sweep_active_next;

  // INIT ends only once the free stack's spill write in flight is answered
  assign sweep_end = sweep_active & (sweep_count == 8'd255) & ~spill_busy;
  assign init_start = init_req & ~init_ack & ~sweep_active & idle & ~core_reset;
  assign init_success = sweep_end & init_running & ~init_spoiled & ~reg_reset;

  always_comb begin
    tables_ready_next = tables_ready;
    if (init_success) begin
      tables_ready_next = 1'b1;
    end
    if (core_reset || reg_reset || init_start) begin
      tables_ready_next = 1'b0;
    end
  end

  always_comb begin
    sweep_active_next = sweep_active;
    if (sweep_end) begin
      sweep_active_next = 1'b0;
    end
    if (sweep_start || init_start) begin
      sweep_active_next = 1'b1;
    end
    if (core_reset) begin
      sweep_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    tables_ready <= tables_ready_next;
    sweep_active <= sweep_active_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_count <= '0;
      init_running <= 1'b0;
      init_spoiled <= 1'b0;
      init_ack <= 1'b0;
      stack_clear <= 1'b0;
    end else begin
      stack_clear <= init_start;
      if (sweep_active) begin
        sweep_count <= sweep_count + 8'd1;
      end else begin
        sweep_count <= '0;
      end
      if (init_start) begin
        init_running <= 1'b1;
        init_spoiled <= 1'b0;
      end else if (sweep_end) begin
        init_running <= 1'b0;
      end else if (reg_reset) begin
        init_spoiled <= 1'b1;
      end
      if (init_success) begin
        init_ack <= 1'b1;
      end else if (!init_req) begin
        init_ack <= 1'b0;
      end
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (core_reset || init_start) begin
      cfg <= cfg_regs;
    end
  end

  assign sweeping = sweep_active;
  assign sweep_valid = sweep_active;
  assign sweep_index = sweep_count;

  // command ready
  logic skid_full_next;

  always_comb begin
    skid_full_next = head_valid & spare_valid & ~issue;
    if (cmd_take && head_valid && (spare_valid || !issue)) begin
      skid_full_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= enable & tables_ready_next & ~sweep_active_next & ~skid_full_next;
    end
  end

  // counters
  logic [31:0] count [8];
  logic [7:0] count_up;

  always_comb begin
    count_up[0] = rsp_sent & (sent_opcode_q == OP_STORE);
    count_up[1] = rsp_sent & (sent_opcode_q == OP_LOAD);
    count_up[2] = rsp_sent & (sent_opcode_q == OP_FREE);
    count_up[3] = rsp_sent & (sent_status_q != ST_OK);
    count_up[4] = tec_hit_event;
    count_up[5] = tec_miss_event;
    count_up[6] = link_hit_event;
    count_up[7] = link_miss_event;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (core_reset) begin
        count[i] <= '0;
      end else if (count_up[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // The response counters see a transfer one cycle after its handshake,
  // since rsp_ready reaches only the output buffer. The registers read them
  // with that cycle's count added, so a read still counts every response
  // transferred before its sampling edge.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i < 4) begin
        counters[32*i +: 32] = count[i] + 32'(count_up[i]);
      end else begin
        counters[32*i +: 32] = count[i];
      end
    end
  end

  // sticky error bits
  logic [8:0] error_clear_q;
  logic [8:0] error_set;
  logic [8:0] error_clear_now;

  // the clear pulse spans two core cycles, so only its first cycle clears
  // to avoid losing an event in the second
  assign error_clear_now = error_clear & ~error_clear_q;

  always_comb begin
    error_set = '0;
    for (int s = 1; s <= 6; s++) begin
      error_set[s-1] = rsp_sent & (sent_status_q == 4'(s));
    end
    error_set[6] = framing_event;
    error_set[7] = slverr_event;
    error_set[8] = decerr_event;
  end

  // A response's bits arrive a cycle after its handshake, so a clear in
  // that cycle wins over them, as it would have over the response itself.
  // The other events set their bits in their own cycle and win.
  logic [8:0] error_q;
  logic [8:0] error_next;

  assign error_next = (error_q & ~error_clear_now) | (error_set & ~(error_clear_now & 9'h03F));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_q <= '0;
      error_clear_q <= '0;
    end else begin
      error_q <= error_next;
      error_clear_q <= error_clear;
    end
  end

  // the response bits are read with that cycle's events, as the counters
  assign error_bits = {error_q[8:6], error_next[5:0]};

  // lookups only under the gates' term
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) tec_req_valid |-> tec_req_pending);

  // done reports name busy tags
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    store_done_valid |-> busy[store_done.tag] && !done[store_done.tag]);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    load_done_valid |-> busy[load_done.tag] && !done[load_done.tag]);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(store_done_valid && load_done_valid && store_done.tag == load_done.tag));

  // buffered commands hold a tag from two cycles after enable falls
  // A command held for an earlier one on its page is issued in one of the
  // two cycles after that tag is freed, so no tag may be busy in those
  // cycles. It waits in the first only while the translation cache is not
  // ready, as when it still writes the fill of the STORE that has retired.
  buffered_command_busy: assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !enable && !$past(enable) && !$past(enable, 2) && (head_valid || spare_valid)
    |-> |busy || issue || init_req || sweep_active || ($past(|busy) && !tec_req_ready));

endmodule
