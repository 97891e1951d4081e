module cps_free_stack_tb;
  import cps_pkg::*;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  cfg_t cfg;
  logic clear = 1'b0;
  logic pop_valid;
  logic pop_ready = 1'b0;
  logic pop_empty;
  logic [PTR_W-1:0] pop_ptr;
  logic walk_push_valid = 1'b0;
  logic walk_push_ready;
  logic [PTR_W-1:0] walk_push_ptr = '0;
  logic store_push_valid = 1'b0;
  logic store_push_ready;
  logic [PTR_W-1:0] store_push_ptr = '0;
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
  logic [3:0] walk_lost = '0;
  logic [4:0] store_lost = '0;
  logic [31:0] level;
  logic [PTR_W-1:0] fresh_next;
  logic [PTR_W-1:0] lost;
  logic spill_busy;

  always #5 clk = ~clk;

  cps_free_stack dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg              (cfg),
    .clear            (clear),
    .pop_valid        (pop_valid),
    .pop_ready        (pop_ready),
    .pop_empty        (pop_empty),
    .pop_ptr          (pop_ptr),
    .walk_push_valid  (walk_push_valid),
    .walk_push_ready  (walk_push_ready),
    .walk_push_ptr    (walk_push_ptr),
    .store_push_valid (store_push_valid),
    .store_push_ready (store_push_ready),
    .store_push_ptr   (store_push_ptr),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          (ar_addr),
    .ar_id            (ar_id),
    .ar_len           (ar_len),
    .ar_table         (ar_table),
    .r_valid          (r_valid),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .aw_valid         (aw_valid),
    .aw_ready         (aw_ready),
    .aw_addr          (aw_addr),
    .aw_id            (aw_id),
    .aw_len           (aw_len),
    .aw_table         (aw_table),
    .aw_data          (aw_data),
    .aw_strb          (aw_strb),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .walk_lost        (walk_lost),
    .store_lost       (store_lost),
    .level            (level),
    .fresh_next       (fresh_next),
    .lost             (lost),
    .spill_busy       (spill_busy)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // memory responder: writes land at address acceptance, reads return after a latency
  logic [255:0] mem [logic [ADDR_W-1:0]];
  typedef struct {
    int due;
    logic [3:0] id;
    logic [255:0] data;
    int epoch;
  } reply_t;
  reply_t r_queue [$];
  reply_t b_queue [$];
  int latency_min = 20;
  int latency_max = 60;
  int ar_ready_rate = 70;
  int aw_ready_rate = 70;
  int noise_rate = 10;
  int spill_writes = 0;
  int fill_reads = 0;
  int epoch = 0;
  int lost_model = 0;
  int lost_lines = 0;
  int settle = 0;
  int error_rate = 0;
  logic last_ar_valid = 1'b0;
  logic last_ar_taken = 1'b0;
  logic [ADDR_W-1:0] last_ar_addr;
  logic last_aw_valid = 1'b0;
  logic last_aw_taken = 1'b0;
  logic [ADDR_W-1:0] last_aw_addr;
  logic [255:0] last_aw_data;

  function automatic logic in_spill_area(logic [ADDR_W-1:0] addr);
    return (addr >= cfg.spill_base) && (addr < cfg.spill_base + 40'(4 * cfg.sector_count)) &&
           (addr[4:0] == 5'd0);
  endfunction

  // stack model: pointers held, the fresh counter, and what the bench owns
  bit pool [int];
  int fresh_model = 0;
  int owned [$];
  int pops = 0;
  int fresh_pops = 0;
  int pushes = 0;
  int empty_answers = 0;

  // pop requester state
  int pop_rate = 0;
  int push_rate = 0;
  bit pops_wanted = 1'b0;
  bit pushes_wanted = 1'b0;
  int pop_wait = 0;
  int pop_wait_max = 0;
  bit measure_wait = 1'b0;
  int push_wait = 0;
  int push_wait_max = 0;
  logic last_pop_show = 1'b0;
  logic fresh_offered_empty = 1'b0;
  logic [PTR_W-1:0] last_pop_ptr;
  logic pop_taken;
  logic walk_taken;
  logic store_taken;
  int clear_state_seen [9];

  // pop outputs as left by the last clock edge, and as seen a cycle earlier
  logic pop_valid_edge;
  logic pop_empty_edge;
  logic [PTR_W-1:0] pop_ptr_edge;
  logic pop_valid_last;
  logic pop_empty_last;
  logic [PTR_W-1:0] pop_ptr_last;
  logic pop_free_last = 1'b1;
  logic pop_taken_last = 1'b0;
  logic flush_last = 1'b1;
  int swing_empty_answers = 0;
  bit in_swings = 1'b0;

  // sampled before the drivers move, which is 1 ns after the edge
  always @(posedge clk) begin
    #0.5;
    pop_valid_edge = pop_valid;
    pop_empty_edge = pop_empty;
    pop_ptr_edge = pop_ptr;
  end

  // the pop outputs are registers: no input but a clear or core reset,
  // which withdraw the offer at once, moves them within a cycle, and they
  // change only after a pop, a cycle in which the buffer held no pointer,
  // a clear or a core reset
  always @(negedge clk) begin
    if (cycle > 2) begin
      if ((pop_valid !== pop_valid_edge || pop_empty !== pop_empty_edge || pop_ptr !== pop_ptr_edge) &&
          !core_reset && !clear) begin
        fail("pop outputs moved within a cycle");
      end
      if ((core_reset || clear) && (pop_valid || pop_empty)) begin
        fail("pop offered during a clear or core reset");
      end
      if ((pop_valid !== pop_valid_last || pop_empty !== pop_empty_last || pop_ptr !== pop_ptr_last) &&
          !pop_taken_last && !pop_free_last && !flush_last && !core_reset && !clear) begin
        fail("pop outputs changed while a pointer was offered and not taken");
      end
      if (pop_taken_last && pop_valid) begin
        fail("pop offered in the cycle after a pop");
      end
    end
    pop_valid_last = pop_valid;
    pop_empty_last = pop_empty;
    pop_ptr_last = pop_ptr;
    pop_free_last = !pop_valid || pop_empty;
    pop_taken_last = pop_valid && pop_ready && !pop_empty;
    flush_last = core_reset || clear;
  end

  always @(negedge clk) begin
    pop_taken <= pop_valid && pop_ready && !pop_empty;
    walk_taken <= walk_push_valid && walk_push_ready;
    store_taken <= store_push_valid && store_push_ready;
    if (!core_reset && !clear) begin
      // outputs against the model
      // a line lost to an error response leaves level two cycles later
      if (settle > 0) begin
        settle--;
      end else begin
        if (level !== 32'(pool.num())) begin
          fail($sformatf("level %0d, model %0d", level, pool.num()));
        end
        if (lost !== PTR_W'(lost_model)) begin
          fail($sformatf("lost %0d, model %0d", lost, lost_model));
        end
      end
      if (fresh_next !== PTR_W'(fresh_model)) begin
        fail($sformatf("fresh_next %0d, model %0d", fresh_next, fresh_model));
      end
      if (walk_push_ready !== store_push_ready && !walk_push_valid) begin
        fail("store port ready without the walk port");
      end
      if (store_push_ready && walk_push_valid) begin
        fail("store port ready while the walk port pushes");
      end
      if (last_pop_show && (!pop_valid || pop_empty || pop_ptr !== last_pop_ptr)) begin
        fail("offered pointer changed before it was taken");
      end

      // pops
      if (pop_valid && pop_ready) begin
        if (pop_empty) begin
          empty_answers++;
          if (in_swings && pushes_wanted) begin
            swing_empty_answers++;
          end
          if (pool.num() != 0 || fresh_model != int'(cfg.sector_count)) begin
            fail($sformatf("empty with %0d held and fresh at %0d", pool.num(), fresh_model));
          end
        end else begin
          int p;
          p = int'(pop_ptr);
          pops++;
          if (pool.exists(p)) begin
            pool.delete(p);
          end else if (p == fresh_model && p < int'(cfg.sector_count)) begin
            fresh_model++;
            fresh_pops++;
            if (pool.num() != 0 && !fresh_offered_empty) begin
              fail($sformatf("fresh sector %0d handed out while %0d pointers were held", p, pool.num()));
            end
          end else begin
            fail($sformatf("popped %0d, not held (held %0d, fresh %0d)", p, pool.num(), fresh_model));
          end
          owned.push_back(p);
        end
      end
      if (pop_ready && !(pop_valid && !pop_empty) && measure_wait) begin
        pop_wait++;
        if (pop_wait > pop_wait_max) begin
          pop_wait_max = pop_wait;
        end
      end else begin
        pop_wait = 0;
      end
      // an offer made while the stack was empty stays until taken
      if (pop_valid && pop_ready) begin
        fresh_offered_empty = 1'b0;
      end else if (pop_valid && !pop_empty && pop_ptr == PTR_W'(fresh_model) && pool.num() == 0) begin
        fresh_offered_empty = 1'b1;
      end
      last_pop_show = pop_valid && !pop_empty && !pop_ready;
      last_pop_ptr = pop_ptr;

      // pushes
      if (walk_push_valid && walk_push_ready) begin
        if (pool.exists(int'(walk_push_ptr))) begin
          fail("pointer pushed twice");
        end
        pool[int'(walk_push_ptr)] = 1'b1;
        pushes++;
      end
      if (store_push_valid && store_push_ready) begin
        if (pool.exists(int'(store_push_ptr))) begin
          fail("pointer pushed twice");
        end
        pool[int'(store_push_ptr)] = 1'b1;
        pushes++;
      end
      if (walk_push_valid && !walk_push_ready) begin
        push_wait++;
        if (push_wait > push_wait_max) begin
          push_wait_max = push_wait;
        end
      end else begin
        push_wait = 0;
      end

      // line requests
      if (last_ar_valid && !last_ar_taken && (!ar_valid || ar_addr !== last_ar_addr)) begin
        fail("read request changed before it was taken");
      end
      if (last_aw_valid && !last_aw_taken && (!aw_valid || aw_addr !== last_aw_addr || aw_data !== last_aw_data)) begin
        fail("write request changed before it was taken");
      end
      if (ar_valid && ar_ready) begin
        reply_t rr;
        if (ar_id !== RID_SPILL || ar_len !== 8'd0 || ar_table !== 1'b1 || !in_spill_area(ar_addr)) begin
          fail($sformatf("bad read request %h id %h", ar_addr, ar_id));
        end
        if (!mem.exists(ar_addr)) begin
          fail($sformatf("read of a line never written %h", ar_addr));
          rr.data = '0;
        end else begin
          rr.data = mem[ar_addr];
        end
        rr.id = RID_SPILL;
        rr.due = cycle + $urandom_range(latency_max, latency_min);
        rr.epoch = epoch;
        r_queue.push_back(rr);
        fill_reads++;
      end
      if (aw_valid && aw_ready) begin
        reply_t br;
        if (aw_id !== WID_SPILL || aw_len !== 8'd0 || aw_table !== 1'b1 || aw_strb !== '1 ||
            !in_spill_area(aw_addr)) begin
          fail($sformatf("bad write request %h id %h", aw_addr, aw_id));
        end
        for (int i = 0; i < 8; i++) begin
          if (aw_data[32*i+28 +: 4] !== 4'd0) begin
            fail("spill word with upper bits set");
          end
        end
        mem[aw_addr] = aw_data;
        br.id = WID_SPILL;
        br.due = cycle + $urandom_range(latency_max, latency_min);
        br.data = aw_data;
        br.epoch = epoch;
        b_queue.push_back(br);
        spill_writes++;
      end
      last_ar_valid = ar_valid;
      last_ar_taken = ar_valid && ar_ready;
      last_ar_addr = ar_addr;
      last_aw_valid = aw_valid;
      last_aw_taken = aw_valid && aw_ready;
      last_aw_addr = aw_addr;
      last_aw_data = aw_data;
    end else begin
      // a clear drops a spill write that was not taken, since its line is stale
      if (clear && aw_valid) begin
        fail($sformatf("spill write to %h still offered during a clear", aw_addr));
      end
      last_pop_show = 1'b0;
      last_ar_valid = ar_valid;
      last_ar_taken = ar_valid && ar_ready;
      last_aw_valid = aw_valid;
      last_aw_taken = aw_valid && aw_ready;
      last_ar_addr = ar_addr;
      last_aw_addr = aw_addr;
      last_aw_data = aw_data;
      if (ar_valid && ar_ready) begin
        reply_t rr;
        rr.id = RID_SPILL;
        rr.due = cycle + $urandom_range(latency_max, latency_min);
        rr.data = mem.exists(ar_addr) ? mem[ar_addr] : '0;
        rr.epoch = -1;
        r_queue.push_back(rr);
      end
    end
  end

  // channel drivers
  always @(posedge clk) begin
    #1;
    ar_ready = ($urandom_range(99) < ar_ready_rate);
    aw_ready = ($urandom_range(99) < aw_ready_rate);
    r_valid = 1'b0;
    b_valid = 1'b0;
    if (r_queue.size() != 0 && r_queue[0].due <= cycle) begin
      reply_t rr;
      rr = r_queue.pop_front();
      r_valid = 1'b1;
      r_id = rr.id;
      r_data = rr.data;
      r_resp = ($urandom_range(99) < error_rate) ? 2'b10 : 2'b00;
      r_last = 1'b1;
      if (r_resp != 2'b00 && rr.epoch == epoch) begin
        drop_line(rr.data);
      end
    end else if ($urandom_range(99) < noise_rate) begin
      r_valid = 1'b1;
      r_id = 4'($urandom_range(15));
      if (r_id == RID_SPILL) begin
        r_id = RID_SECTOR;
      end
      r_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      r_last = 1'($urandom);
    end
    if (b_queue.size() != 0 && b_queue[0].due <= cycle) begin
      reply_t br;
      br = b_queue.pop_front();
      b_valid = 1'b1;
      b_id = WID_SPILL;
      b_resp = ($urandom_range(99) < error_rate) ? 2'b10 : 2'b00;
      if (b_resp != 2'b00 && br.epoch == epoch) begin
        drop_line(br.data);
      end
    end else if ($urandom_range(99) < noise_rate) begin
      b_valid = 1'b1;
      b_id = WID_STORE;
    end
  end

  // pop and push drivers
  always @(posedge clk) begin
    #1;
    if (walk_push_valid && walk_taken) begin
      walk_push_valid = 1'b0;
    end
    if (store_push_valid && store_taken) begin
      store_push_valid = 1'b0;
    end
    pop_ready = pops_wanted && ($urandom_range(99) < pop_rate);
    if (pushes_wanted) begin
      if (!walk_push_valid && owned.size() != 0 && $urandom_range(99) < push_rate) begin
        int i;
        i = $urandom_range(owned.size() - 1);
        walk_push_ptr = PTR_W'(owned[i]);
        owned.delete(i);
        walk_push_valid = 1'b1;
      end
      if (!store_push_valid && owned.size() != 0 && $urandom_range(99) < push_rate / 2) begin
        int i;
        i = $urandom_range(owned.size() - 1);
        store_push_ptr = PTR_W'(owned[i]);
        owned.delete(i);
        store_push_valid = 1'b1;
      end
    end
  end

  // a line answered with an error is never put back, and its pointers count
  // as lost
  task automatic drop_line(logic [255:0] data);
    for (int i = 0; i < 8; i++) begin
      int p;
      p = int'(data[32*i +: PTR_W]);
      if (!pool.exists(p)) begin
        fail($sformatf("pointer %0d of a failed line is not held", p));
      end
      pool.delete(p);
    end
    lost_model += 8;
    lost_lines++;
    settle = 3;
  endtask

  task automatic forget_all();
    fresh_offered_empty = 1'b0;
    pool.delete();
    owned.delete();
    fresh_model = 0;
    walk_push_valid = 1'b0;
    store_push_valid = 1'b0;
  endtask

  task automatic pulse_clear();
    @(posedge clk);
    #2;
    clear_state_seen[dut.state]++;
    clear = 1'b1;
    forget_all();
    epoch++;
    lost_model = 0;
    @(posedge clk);
    #2;
    clear = 1'b0;
  endtask

  task automatic wait_quiet();
    pops_wanted = 1'b0;
    pushes_wanted = 1'b0;
    while (walk_push_valid || store_push_valid) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
  endtask

  task automatic pop_until(int held_target);
    pops_wanted = 1'b1;
    pushes_wanted = 1'b0;
    while (pool.num() > held_target) begin
      @(posedge clk);
    end
    pops_wanted = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic push_until(int held_target);
    pops_wanted = 1'b0;
    pushes_wanted = 1'b1;
    while (pool.num() < held_target && (owned.size() != 0 || walk_push_valid || store_push_valid)) begin
      @(posedge clk);
    end
    pushes_wanted = 1'b0;
    while (walk_push_valid || store_push_valid) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  // watchdog
  initial begin
    #(2000000 * 10);
    $fatal(1, "FAIL cps_free_stack_tb: watchdog at cycle %0d", cycle);
  end

  initial begin
    int total;
    cfg = '0;
    cfg.spill_base = 40'h12_3456_7800;
    cfg.sector_count = 28'd3000;
    repeat (4) @(posedge clk);
    #2;
    core_reset = 1'b0;
    pulse_clear();
    total = int'(cfg.sector_count);

    // every fresh sector, then the empty answer
    pop_rate = 100;
    pops_wanted = 1'b1;
    while (fresh_model < total) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    pops_wanted = 1'b0;
    if (empty_answers == 0) begin
      fail("no empty answer after the fresh sectors ran out");
    end

    // one long run of pushes through the sram into the spill area
    push_rate = 100;
    push_until(total);
    wait_quiet();
    if (pool.num() != total || level != 32'(total)) begin
      fail($sformatf("level %0d after pushing all", level));
    end
    if (spill_writes < (total - 300) / 8) begin
      fail($sformatf("only %0d spill writes", spill_writes));
    end

    // pop every pointer back
    pop_rate = 100;
    pop_until(0);
    repeat (20) @(posedge clk);
    if (pool.num() != 0 || level != 0) begin
      fail("pointers left after popping all");
    end
    if (fill_reads < (total - 300) / 8) begin
      fail($sformatf("only %0d fill reads", fill_reads));
    end

    // from here on one line in ten is answered with SLVERR
    error_rate = 10;

    // swings across the thresholds with both sides active
    // a pop takes two cycles, so the pop-heavy half pushes at 5% to let the
    // stack run empty while pushes go on
    in_swings = 1'b1;
    for (int i = 0; i < 16; i++) begin
      pops_wanted = 1'b1;
      pushes_wanted = 1'b1;
      pop_rate = (i % 2 == 0) ? 20 : 90;
      push_rate = (i % 2 == 0) ? 90 : 5;
      repeat (1500 + 400 * (i % 3)) @(posedge clk);
    end
    in_swings = 1'b0;
    $display("%0d empty answers while pushes went on", swing_empty_answers);
    if (swing_empty_answers == 0) begin
      fail("the swings never ran the stack empty");
    end
    wait_quiet();
    push_rate = 100;
    push_until(total);
    wait_quiet();

    // a pop every 16 cycles while chains of 16 are pushed
    measure_wait = 1'b1;
    pop_wait_max = 0;
    for (int i = 0; i < 300; i++) begin
      pops_wanted = 1'b1;
      pop_rate = 100;
      while (!pop_taken) begin
        @(posedge clk);
      end
      pops_wanted = 1'b0;
      pushes_wanted = (i % 2 == 1);
      push_rate = 100;
      repeat (15) @(posedge clk);
    end
    measure_wait = 1'b0;
    wait_quiet();
    $display("pop wait at most %0d cycles, walk push wait at most %0d cycles", pop_wait_max, push_wait_max);
    if (pop_wait_max > 16) begin
      fail("a pop waited more than 16 cycles");
    end

    // pops from the sram at the buffer's rate, one every second cycle
    begin
      int pops_start;
      pops_wanted = 1'b1;
      pop_rate = 100;
      repeat (10) @(posedge clk);
      pops_start = pops;
      repeat (200) @(posedge clk);
      pops_wanted = 1'b0;
      $display("%0d pops in 200 cycles", pops - pops_start);
      if (pops - pops_start < 99) begin
        fail("pops from the sram below one every second cycle");
      end
    end
    wait_quiet();

    // a slow fill while pushes refill the sram
    begin
      int reads_before;
      push_rate = 100;
      push_until(total);
      wait_quiet();
      pop_rate = 100;
      pop_until(total - 1000);
      latency_min = 350;
      latency_max = 400;
      reads_before = fill_reads;
      pops_wanted = 1'b1;
      pop_rate = 100;
      while (fill_reads == reads_before) begin
        @(posedge clk);
      end
      pops_wanted = 1'b0;
      pushes_wanted = 1'b1;
      repeat (600) @(posedge clk);
      wait_quiet();
      latency_min = 20;
      latency_max = 60;
    end

    // drain
    pop_rate = 100;
    pop_until(0);
    wait_quiet();

    // clear at random points of spill and fill traffic
    for (int i = 0; i < 120; i++) begin
      pops_wanted = 1'b1;
      pop_rate = 100;
      while (fresh_model < 600) begin
        @(posedge clk);
      end
      pops_wanted = 1'b0;
      ar_ready_rate = 25;
      aw_ready_rate = 25;
      push_rate = 100;
      if (i % 2 == 0) begin
        pushes_wanted = 1'b1;
        repeat (300 + $urandom_range(500)) @(posedge clk);
        pushes_wanted = 1'b0;
      end else begin
        push_until(600);
        pop_rate = 80;
        pops_wanted = 1'b1;
        repeat ($urandom_range(700)) @(posedge clk);
        pops_wanted = 1'b0;
      end
      pulse_clear();
      repeat ($urandom_range(3)) @(posedge clk);
      if (level != 0 || fresh_next != 0) begin
        fail("clear left state behind");
      end
    end
    ar_ready_rate = 70;
    aw_ready_rate = 70;
    pop_rate = 100;
    pops_wanted = 1'b1;
    while (fresh_model < 400) begin
      @(posedge clk);
    end
    pops_wanted = 1'b0;
    wait_quiet();
    $display("clear seen in line states: %0d %0d %0d %0d %0d %0d %0d %0d %0d", clear_state_seen[0],
             clear_state_seen[1], clear_state_seen[2], clear_state_seen[3], clear_state_seen[4],
             clear_state_seen[5], clear_state_seen[6], clear_state_seen[7], clear_state_seen[8]);

    // core reset in mid-traffic
    push_rate = 100;
    push_until(400);
    pops_wanted = 1'b1;
    pushes_wanted = 1'b1;
    pop_rate = 50;
    push_rate = 50;
    repeat (300) @(posedge clk);
    #2;
    core_reset = 1'b1;
    pops_wanted = 1'b0;
    pushes_wanted = 1'b0;
    forget_all();
    epoch++;
    lost_model = 0;
    r_queue.delete();
    b_queue.delete();
    repeat (4) @(posedge clk);
    #2;
    core_reset = 1'b0;
    repeat (2) @(posedge clk);
    #2;
    if (level != 0 || fresh_next != 0 || pop_valid !== 1'b1 || pop_empty !== 1'b0 || pop_ptr !== '0) begin
      fail("core reset left state behind");
    end
    pop_rate = 100;
    pops_wanted = 1'b1;
    while (fresh_model < 700) begin
      @(posedge clk);
    end
    pops_wanted = 1'b0;
    push_rate = 100;
    push_until(700);
    pop_until(0);
    wait_quiet();

    $display("pops %0d (fresh %0d), pushes %0d, empty answers %0d, spill writes %0d, fill reads %0d, lines lost %0d",
             pops, fresh_pops, pushes, empty_answers, spill_writes, fill_reads, lost_lines);
    if (lost_lines == 0) begin
      fail("no line was lost to an error response");
    end
    if (errors == 0) begin
      $display("PASS cps_free_stack_tb");
    end else begin
      $fatal(1, "FAIL cps_free_stack_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
