module cps_link_cache_tb;
  import cps_pkg::*;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic sweep_valid = 1'b0;
  logic [7:0] sweep_index = '0;
  logic lookup_valid = 1'b0;
  logic lookup_ready;
  logic [PTR_W-1:0] lookup_sector = '0;
  logic [1:0] lookup_slot = '0;
  logic result_valid;
  logic [1:0] result_slot;
  logic result_hit;
  logic [PTR_W-1:0] result_next;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [PTR_W-1:0] fill_sector = '0;
  logic [PTR_W-1:0] fill_next = '0;
  logic write_valid = 1'b0;
  logic write_ready;
  logic [PTR_W-1:0] write_sector = '0;
  logic [PTR_W-1:0] write_next = '0;
  logic hit_event;
  logic miss_event;

  always #5 clk = ~clk;

  cps_link_cache dut (
    .clk           (clk),
    .core_reset    (core_reset),
    .sweep_valid   (sweep_valid),
    .sweep_index   (sweep_index),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_sector (lookup_sector),
    .lookup_slot   (lookup_slot),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_hit    (result_hit),
    .result_next   (result_next),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_sector   (fill_sector),
    .fill_next     (fill_next),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_sector  (write_sector),
    .write_next    (write_next),
    .hit_event     (hit_event),
    .miss_event    (miss_event)
  );

  // reference model
  logic m_valid [256];
  logic [19:0] m_tag [256];
  logic [27:0] m_next [256];

  typedef struct {
    int due;
    logic [1:0] slot;
    logic hit;
    logic [27:0] next;
  } expect_t;
  expect_t expected [$];

  int errors = 0;
  int cycle = 0;
  int hits = 0;
  int misses = 0;
  int lookups_taken = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic lookup_taken;
  logic fill_taken;
  logic write_taken;

  always @(negedge clk) begin
    expect_t e;
    lookup_taken <= lookup_valid && lookup_ready;
    fill_taken <= fill_valid && fill_ready;
    write_taken <= write_valid && write_ready;
    if (!core_reset) begin
      if (write_ready !== !sweep_valid) begin
        fail("write_ready");
      end
      if (fill_ready !== (!sweep_valid && !write_valid)) begin
        fail("fill_ready");
      end
      if (lookup_ready !== (!sweep_valid && !write_valid && !fill_valid)) begin
        fail("lookup_ready");
      end
      if (expected.size() != 0 && expected[0].due == cycle) begin
        e = expected.pop_front();
        if (!result_valid || result_slot !== e.slot || result_hit !== e.hit ||
            (e.hit && result_next !== e.next)) begin
          fail($sformatf("result %b %0d %b %h, expected %0d %b %h", result_valid, result_slot,
                         result_hit, result_next, e.slot, e.hit, e.next));
        end
        if (hit_event !== e.hit || miss_event !== !e.hit) begin
          fail("hit or miss event");
        end
      end else if (result_valid || hit_event || miss_event) begin
        fail("unexpected result");
      end

      // a lookup reads the line as it stands before this cycle's edge
      if (lookup_valid && lookup_ready) begin
        int s;
        s = int'(lookup_sector[7:0]);
        e.due = cycle + 2;
        e.slot = lookup_slot;
        e.hit = m_valid[s] && (m_tag[s] == lookup_sector[27:8]);
        e.next = m_next[s];
        expected.push_back(e);
        lookups_taken++;
        if (e.hit) begin
          hits++;
        end else begin
          misses++;
        end
      end
      if (write_valid && write_ready) begin
        m_valid[write_sector[7:0]] = 1'b1;
        m_tag[write_sector[7:0]] = write_sector[27:8];
        m_next[write_sector[7:0]] = write_next;
      end
      if (fill_valid && fill_ready) begin
        m_valid[fill_sector[7:0]] = 1'b1;
        m_tag[fill_sector[7:0]] = fill_sector[27:8];
        m_next[fill_sector[7:0]] = fill_next;
      end
      if (sweep_valid) begin
        m_valid[sweep_index] = 1'b0;
        m_tag[sweep_index] = '0;
        m_next[sweep_index] = '0;
      end
    end
  end

  // a few lines, several tags each
  logic [27:0] pool [48];
  int rate_lookup = 2;
  int rate_fill = 6;
  int rate_write = 6;
  bit traffic = 1'b0;

  function automatic logic [27:0] pick_sector();
    return pool[$urandom_range(47)];
  endfunction

  always @(posedge clk) begin
    #1;
    if (lookup_valid && lookup_taken) begin
      lookup_valid = 1'b0;
    end
    if (fill_valid && fill_taken) begin
      fill_valid = 1'b0;
    end
    if (write_valid && write_taken) begin
      write_valid = 1'b0;
    end
    if (traffic) begin
      if (!lookup_valid && $urandom_range(rate_lookup) == 0) begin
        lookup_valid = 1'b1;
        lookup_sector = pick_sector();
        lookup_slot = 2'($urandom);
      end
      if (!fill_valid && $urandom_range(rate_fill) == 0) begin
        fill_valid = 1'b1;
        fill_sector = pick_sector();
        fill_next = 28'($urandom);
      end
      if (!write_valid && $urandom_range(rate_write) == 0) begin
        write_valid = 1'b1;
        write_sector = pick_sector();
        write_next = 28'($urandom);
      end
    end
  end

  task automatic compare_ram();
    logic [63:0] line;
    for (int s = 0; s < 256; s++) begin
      line = dut.u_link_ram.u_mem.mem[s];
      if (line !== {15'd0, m_valid[s], m_tag[s], m_next[s]}) begin
        fail($sformatf("line %0d is %h", s, line));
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
  endtask

  task automatic drain();
    traffic = 1'b0;
    while (lookup_valid || fill_valid || write_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // watchdog
  initial begin
    #(200000 * 10);
    $fatal(1, "FAIL cps_link_cache_tb: watchdog at cycle %0d", cycle);
  end

  initial begin
    for (int i = 0; i < 48; i++) begin
      pool[i] = {20'($urandom_range(5)) * 20'h1_1111, 8'(32 + (i % 8))};
    end
    repeat (4) @(posedge clk);
    #1;
    core_reset = 1'b0;
    sweep();
    compare_ram();

    // cover of the assertion reset_clears_lookup: a core reset of one cycle
    // right after a lookup, which the interface rules out, must stop the run
    if ($test$plusargs("cover_short_reset")) begin
      lookup_valid = 1'b1;
      lookup_sector = 28'h25;
      @(posedge clk);
      #1;
      lookup_valid = 1'b0;
      core_reset = 1'b1;
      @(posedge clk);
      #1;
      core_reset = 1'b0;
      repeat (4) @(posedge clk);
      $fatal(1, "FAIL cps_link_cache_tb: a one-cycle reset after a lookup passed the assertion");
    end

    // swept lines hold tag 0 and must miss
    for (int s = 0; s < 256; s++) begin
      lookup_valid = 1'b1;
      lookup_sector = 28'(s);
      lookup_slot = 2'(s);
      @(posedge clk);
      #1;
    end
    lookup_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (hits != 0) begin
      fail("a swept line hit");
    end

    traffic = 1'b1;
    repeat (20000) @(posedge clk);
    drain();
    compare_ram();

    // lookups every cycle with sparse writes
    rate_lookup = 0;
    rate_fill = 30;
    rate_write = 30;
    traffic = 1'b1;
    repeat (5000) @(posedge clk);
    drain();
    compare_ram();

    // all three ports held busy
    rate_lookup = 0;
    rate_fill = 0;
    rate_write = 1;
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    drain();
    compare_ram();

    // reset in mid-traffic, sweep, traffic again
    rate_lookup = 1;
    rate_fill = 3;
    rate_write = 3;
    traffic = 1'b1;
    repeat (300) @(posedge clk);
    #1;
    traffic = 1'b0;
    core_reset = 1'b1;
    lookup_valid = 1'b0;
    fill_valid = 1'b0;
    write_valid = 1'b0;
    expected.delete();
    repeat (4) @(posedge clk);
    #1;
    core_reset = 1'b0;
    sweep();
    compare_ram();
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    drain();
    compare_ram();

    if (expected.size() != 0) begin
      fail("results left over");
    end
    $display("lookups %0d, hits %0d, misses %0d", lookups_taken, hits, misses);
    if (hits < 100 || misses < 100) begin
      fail("too few hits or misses");
    end
    if (errors == 0) begin
      $display("PASS cps_link_cache_tb");
    end else begin
      $fatal(1, "FAIL cps_link_cache_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
