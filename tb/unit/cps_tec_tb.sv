module cps_tec_tb;
  import cps_pkg::*;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  cfg_t cfg;
  logic sweep_valid = 1'b0;
  logic [7:0] sweep_index = '0;
  logic lookup_valid = 1'b0;
  logic lookup_ready;
  lookup_t lookup_req;
  logic store_fill_valid = 1'b0;
  logic store_fill_ready;
  logic [PAGE_W-1:0] store_fill_page = '0;
  stt_entry_t store_fill_entry;
  logic store_fill_drop = 1'b0;
  logic load_fill_valid = 1'b0;
  logic load_fill_ready;
  logic [PAGE_W-1:0] load_fill_page = '0;
  stt_entry_t load_fill_entry;
  logic result_valid;
  lookup_t result;
  logic hit_event;
  logic miss_event;

  always #5 clk = ~clk;

  cps_tec dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg              (cfg),
    .sweep_valid      (sweep_valid),
    .sweep_index      (sweep_index),
    .lookup_valid     (lookup_valid),
    .lookup_pending   (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_req       (lookup_req),
    .store_fill_valid (store_fill_valid),
    .store_fill_ready (store_fill_ready),
    .store_fill_page  (store_fill_page),
    .store_fill_entry (store_fill_entry),
    .store_fill_drop  (store_fill_drop),
    .load_fill_valid  (load_fill_valid),
    .load_fill_ready  (load_fill_ready),
    .load_fill_page   (load_fill_page),
    .load_fill_entry  (load_fill_entry),
    .result_valid     (result_valid),
    .result           (result),
    .hit_event        (hit_event),
    .miss_event       (miss_event)
  );

  // reference model of the cache, applied in start order
  logic [23:0] m_tag [256][4];
  logic m_valid [256][4];
  logic [1:0] m_rank [256][4];
  logic [63:0] m_entry [256][4];

  int errors = 0;
  int cycle = 0;

  // start history for the expected ready
  int last_start = -100;
  int write_cycle [$];

  // expected results
  typedef struct {
    int due;
    lookup_t value;
    logic hit_pulse;
    logic miss_pulse;
  } expect_t;
  expect_t expected [$];

  // coverage: [op][from rank][to rank]
  int cover_move [5][4][4];
  int cover_drop [4];
  int gap_seen [8];
  int last_set_start [256];

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // move a way from its rank to rank k by reordering the recency list
  function automatic void model_move(int s, int way, int k);
    int order [$];
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 4; w++) begin
        if (m_rank[s][w] == 2'(r)) begin
          order.push_back(w);
        end
      end
    end
    if (order.size() != 4) begin
      $display("ERROR model ranks broken in set %0d", s);
    end
    foreach (order[i]) begin
      if (order[i] == way) begin
        order.delete(i);
        break;
      end
    end
    order.insert(k, way);
    foreach (order[i]) begin
      m_rank[s][order[i]] = 2'(i);
    end
  endfunction

  function automatic int model_hit_way(int s, logic [23:0] tag);
    int found = -1;
    for (int w = 0; w < 4; w++) begin
      if (m_valid[s][w] && m_tag[s][w] == tag) begin
        if (found >= 0) begin
          $display("ERROR model holds a tag twice in set %0d", s);
        end
        found = w;
      end
    end
    return found;
  endfunction

  // apply one started operation; returns whether it writes the SRAMs
  function automatic logic model_apply(int op, logic [31:0] page, logic [63:0] entry,
                                       output logic hit, output logic [63:0] hit_entry);
    int s = int'(page[7:0]);
    int way = model_hit_way(s, page[31:8]);
    int k;
    int j;
    hit = (way >= 0);
    hit_entry = hit ? m_entry[s][way] : 64'd0;
    case (op)
      int'(TOP_LOOKUP_STORE), int'(TOP_LOOKUP_LOAD), int'(TOP_LOOKUP_FREE): begin
        if (!hit) begin
          return 1'b0;
        end
        j = int'(m_rank[s][way]);
        if (op == int'(TOP_LOOKUP_STORE)) begin
          k = int'(cfg.rank_store_hit);
        end else if (op == int'(TOP_LOOKUP_LOAD)) begin
          k = int'(cfg.rank_load_hit);
        end else begin
          k = 3;
          m_valid[s][way] = 1'b0;
        end
        cover_move[op - 1][j][k]++;
        model_move(s, way, k);
        return 1'b1;
      end
      int'(TOP_DROP_STORE): begin
        if (!hit) begin
          return 1'b0;
        end
        cover_drop[m_rank[s][way]]++;
        m_valid[s][way] = 1'b0;
        model_move(s, way, 2'd3);
        return 1'b1;
      end
      int'(TOP_FILL_STORE), int'(TOP_FILL_LOAD): begin
        if (hit) begin
          m_entry[s][way] = entry;
          return 1'b1;
        end
        way = -1;
        for (int w = 3; w >= 0; w--) begin
          if (!m_valid[s][w]) begin
            way = w;
          end
        end
        if (way < 0) begin
          for (int w = 0; w < 4; w++) begin
            if (m_rank[s][w] == 2'd3) begin
              way = w;
            end
          end
        end
        j = int'(m_rank[s][way]);
        k = (op == int'(TOP_FILL_STORE)) ? int'(cfg.rank_store_fill) : int'(cfg.rank_load_fill);
        cover_move[op - 1][j][k]++;
        m_tag[s][way] = page[31:8];
        m_valid[s][way] = 1'b1;
        m_entry[s][way] = entry;
        model_move(s, way, k);
        return 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  function automatic int decode_op(lookup_t req);
    if (req.status != ST_OK) begin
      return int'(TOP_NOP);
    end
    case (req.opcode)
      OP_STORE: return int'(TOP_LOOKUP_STORE);
      OP_LOAD: return int'(TOP_LOOKUP_LOAD);
      OP_FREE: return int'(TOP_LOOKUP_FREE);
      default: return int'(TOP_NOP);
    endcase
  endfunction

  // per-cycle check and model update, half a cycle after inputs change
  always @(negedge clk) begin
    logic can_start;
    logic writes_now;
    logic sf_go;
    logic lf_go;
    logic lk_go;
    logic hit;
    logic [63:0] hit_entry;
    logic writes;
    int op;
    expect_t e;

    if (!core_reset) begin
      writes_now = 1'b0;
      foreach (write_cycle[i]) begin
        if (write_cycle[i] == cycle) begin
          writes_now = 1'b1;
        end
      end
      can_start = !sweep_valid && (last_start != cycle - 1) && !writes_now;
      if (store_fill_ready !== can_start) begin
        fail($sformatf("store_fill_ready %b, expected %b", store_fill_ready, can_start));
      end
      if (load_fill_ready !== (can_start && !store_fill_valid)) begin
        fail("load_fill_ready");
      end
      if (lookup_ready !== (can_start && !store_fill_valid && !load_fill_valid)) begin
        fail("lookup_ready");
      end

      // outputs of this cycle
      if (expected.size() != 0 && expected[0].due == cycle) begin
        e = expected.pop_front();
        if (!result_valid) begin
          fail("result missing");
        end else if (result !== e.value) begin
          fail($sformatf("result %h, expected %h", result, e.value));
        end
        if (hit_event !== e.hit_pulse || miss_event !== e.miss_pulse) begin
          fail("hit or miss event");
        end
      end else begin
        if (result_valid || hit_event || miss_event) begin
          fail("unexpected result or event");
        end
      end

      // starts of this cycle
      sf_go = store_fill_valid && store_fill_ready;
      lf_go = load_fill_valid && load_fill_ready;
      lk_go = lookup_valid && lookup_ready;
      if (int'(sf_go) + int'(lf_go) + int'(lk_go) > 1) begin
        fail("two starts in one cycle");
      end
      if (sf_go || lf_go || lk_go) begin
        logic [31:0] page;
        if (sf_go) begin
          op = store_fill_drop ? int'(TOP_DROP_STORE) : int'(TOP_FILL_STORE);
          page = store_fill_page;
          writes = model_apply(op, page, store_fill_entry, hit, hit_entry);
        end else if (lf_go) begin
          op = int'(TOP_FILL_LOAD);
          page = load_fill_page;
          writes = model_apply(op, page, load_fill_entry, hit, hit_entry);
        end else begin
          op = decode_op(lookup_req);
          page = lookup_req.page;
          writes = model_apply(op, page, 64'd0, hit, hit_entry);
          e.due = cycle + 3;
          e.value = '0;
          e.value.tag = lookup_req.tag;
          e.value.opcode = lookup_req.opcode;
          e.value.page = lookup_req.page;
          e.value.status = lookup_req.status;
          if (op != int'(TOP_NOP)) begin
            e.value.hit = hit;
            e.value.entry = hit_entry;
          end
          e.hit_pulse = (op != int'(TOP_NOP)) && hit;
          e.miss_pulse = (op != int'(TOP_NOP)) && !hit;
          expected.push_back(e);
        end
        if (op != int'(TOP_NOP)) begin
          int gap;
          gap = cycle - last_set_start[page[7:0]];
          if (gap < 8) begin
            gap_seen[gap]++;
          end
          last_set_start[page[7:0]] = cycle;
        end
        if (writes) begin
          write_cycle.push_back(cycle + 3);
        end
        last_start = cycle;
      end
      while (write_cycle.size() != 0 && write_cycle[0] < cycle) begin
        void'(write_cycle.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus helpers
  int tags_in_use = 6;
  int sets_in_use = 2;
  int set_base = 5;

  function automatic logic [31:0] pick_page();
    logic [23:0] tag = 24'($urandom_range(tags_in_use - 1)) * 24'h01_0101 + 24'h00_0100;
    logic [7:0] set = 8'(set_base + $urandom_range(sets_in_use - 1));
    return {tag, set};
  endfunction

  function automatic lookup_t pick_lookup();
    lookup_t req;
    int kind = $urandom_range(15);
    req = lookup_t'(112'({$urandom, $urandom, $urandom, $urandom}));
    req.page = pick_page();
    req.status = ST_OK;
    if (kind < 5) begin
      req.opcode = OP_LOAD;
    end else if (kind < 10) begin
      req.opcode = OP_STORE;
    end else if (kind < 13) begin
      req.opcode = OP_FREE;
    end else if (kind < 14) begin
      req.opcode = 8'h77;
    end else begin
      req.opcode = OP_LOAD;
      req.status = 4'($urandom_range(6, 1));
    end
    return req;
  endfunction

  // hold each request until taken, then wait a random gap
  int lookup_gap = 0;
  int sf_gap = 0;
  int lf_gap = 0;
  int max_gap = 3;
  int fill_weight = 4;
  bit traffic = 1'b0;

  always @(posedge clk) begin
    #1;
    if (lookup_valid && lookup_ready_taken) begin
      lookup_valid = 1'b0;
      lookup_gap = $urandom_range(max_gap);
    end
    if (store_fill_valid && sf_taken) begin
      store_fill_valid = 1'b0;
      sf_gap = $urandom_range(max_gap * fill_weight);
    end
    if (load_fill_valid && lf_taken) begin
      load_fill_valid = 1'b0;
      lf_gap = $urandom_range(max_gap * fill_weight);
    end
    if (traffic) begin
      if (!lookup_valid) begin
        if (lookup_gap == 0) begin
          lookup_valid = 1'b1;
          lookup_req = pick_lookup();
        end else begin
          lookup_gap--;
        end
      end
      if (!store_fill_valid) begin
        if (sf_gap == 0) begin
          store_fill_valid = 1'b1;
          store_fill_page = pick_page();
          store_fill_entry = stt_entry_t'({$urandom, $urandom});
          store_fill_drop = $urandom_range(99) < 15;
        end else begin
          sf_gap--;
        end
      end
      if (!load_fill_valid) begin
        if (lf_gap == 0) begin
          load_fill_valid = 1'b1;
          load_fill_page = pick_page();
          load_fill_entry = stt_entry_t'({$urandom, $urandom});
        end else begin
          lf_gap--;
        end
      end
    end
  end

  // handshakes seen at the last falling edge
  logic lookup_ready_taken;
  logic sf_taken;
  logic lf_taken;

  always @(negedge clk) begin
    lookup_ready_taken <= lookup_valid && lookup_ready;
    sf_taken <= store_fill_valid && store_fill_ready;
    lf_taken <= load_fill_valid && load_fill_ready;
  end

  task automatic drain();
    traffic = 1'b0;
    while (lookup_valid || store_fill_valid || load_fill_valid) begin
      @(posedge clk);
    end
    repeat (6) @(posedge clk);
  endtask

  task automatic compare_rams();
    logic [127:0] tline;
    logic [255:0] dline;
    logic [127:0] etline;
    logic [255:0] edline;
    for (int s = 0; s < 256; s++) begin
      tline = dut.u_tag_ram.u_mem.mem[s];
      dline = dut.u_data_ram.u_mem.mem[s];
      etline = '0;
      edline = '0;
      for (int w = 0; w < 4; w++) begin
        etline[32*w +: 27] = {m_rank[s][w], m_valid[s][w], m_tag[s][w]};
        edline[64*w +: 64] = m_entry[s][w];
      end
      if (tline !== etline) begin
        fail($sformatf("tag line %0d is %h, expected %h", s, tline, etline));
      end
      if (dline !== edline) begin
        fail($sformatf("data line %0d differs", s));
      end
    end
  endtask

  task automatic sweep();
    sweep_valid = 1'b1;
    for (int s = 0; s < 256; s++) begin
      sweep_index = 8'(s);
      @(posedge clk);
      #1;
    end
    sweep_valid = 1'b0;
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        m_tag[s][w] = '0;
        m_valid[s][w] = 1'b0;
        m_rank[s][w] = 2'(w);
        m_entry[s][w] = '0;
      end
    end
  endtask

  // watchdog
  initial begin
    #(500000 * 10);
    $fatal(1, "FAIL cps_tec_tb: watchdog at cycle %0d", cycle);
  end

  initial begin
    int missing;
    cfg = '0;
    cfg.rank_store_fill = 2'd2;
    cfg.rank_load_fill = 2'd0;
    cfg.rank_load_hit = 2'd0;
    cfg.rank_store_hit = 2'd1;
    lookup_req = '0;
    store_fill_entry = '0;
    load_fill_entry = '0;
    foreach (last_set_start[i]) begin
      last_set_start[i] = -100;
    end
    repeat (4) @(posedge clk);
    #1;
    core_reset = 1'b0;
    sweep();
    repeat (3) @(posedge clk);
    compare_rams();

    // every policy setting on two sets, offers spaced 0 to 3 cycles
    for (int p = 0; p < 256; p++) begin
      cfg.rank_store_fill = 2'(p);
      cfg.rank_load_fill = 2'(p >> 2);
      cfg.rank_load_hit = 2'(p >> 4);
      cfg.rank_store_hit = 2'(p >> 6);
      tags_in_use = 6;
      sets_in_use = (p % 3 == 0) ? 1 : 2;
      set_base = p % 250;
      max_gap = 3;
      fill_weight = 3;
      traffic = 1'b1;
      repeat (150) @(posedge clk);
      drain();
    end
    compare_rams();

    // wide random traffic at the reset policy
    cfg.rank_store_fill = 2'd2;
    cfg.rank_load_fill = 2'd0;
    cfg.rank_load_hit = 2'd0;
    cfg.rank_store_hit = 2'd1;
    tags_in_use = 40;
    sets_in_use = 16;
    set_base = 100;
    max_gap = 2;
    fill_weight = 2;
    traffic = 1'b1;
    repeat (20000) @(posedge clk);
    drain();
    compare_rams();

    // lookups only, back to back
    tags_in_use = 6;
    sets_in_use = 1;
    set_base = 7;
    max_gap = 0;
    fill_weight = 1000;
    sf_gap = 1000000;
    lf_gap = 1000000;
    traffic = 1'b1;
    repeat (2000) @(posedge clk);
    drain();
    compare_rams();

    // core reset in mid-traffic, then a fresh sweep
    sf_gap = 0;
    lf_gap = 0;
    fill_weight = 2;
    max_gap = 1;
    traffic = 1'b1;
    repeat (500) @(posedge clk);
    #1;
    traffic = 1'b0;
    core_reset = 1'b1;
    lookup_valid = 1'b0;
    store_fill_valid = 1'b0;
    load_fill_valid = 1'b0;
    expected.delete();
    write_cycle.delete();
    repeat (4) @(posedge clk);
    #1;
    core_reset = 1'b0;
    sweep();
    repeat (3) @(posedge clk);
    compare_rams();
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    drain();
    compare_rams();

    if (expected.size() != 0) begin
      fail("results left over");
    end

    missing = 0;
    for (int op = 0; op < 5; op++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (op == 2 && k != 3) begin
            continue;
          end
          if (cover_move[op][j][k] == 0) begin
            $display("MISSING move op %0d rank %0d to %0d", op + 1, j, k);
            missing++;
          end
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (cover_drop[j] == 0) begin
        $display("MISSING drop from rank %0d", j);
        missing++;
      end
    end
    if (missing != 0) begin
      fail("coverage of moves incomplete");
    end
    $display("same-set start gaps: 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d", gap_seen[1], gap_seen[2],
             gap_seen[3], gap_seen[4], gap_seen[5]);
    if (gap_seen[1] != 0 || gap_seen[2] == 0 || gap_seen[3] == 0 || gap_seen[4] == 0) begin
      fail("start gaps on one set not as expected");
    end
    if (errors == 0) begin
      $display("PASS cps_tec_tb");
    end else begin
      $fatal(1, "FAIL cps_tec_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
