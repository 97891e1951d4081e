module cps_out_buffer_tb;

  localparam int WIDTH = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_active = 1'b0;
  logic in_valid = 1'b0;
  logic in_room;
  logic [WIDTH-1:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  always #0.5 clk = ~clk;

  cps_out_buffer #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .reset     (reset),
    .in_active (in_active),
    .in_valid  (in_valid),
    .in_room   (in_room),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // ready patterns
  localparam int P_HIGH = 0;
  localparam int P_HALF = 1;
  localparam int P_SPARSE = 2;
  localparam int P_PULSE = 3;
  localparam int P_STALL = 4;
  localparam int P_ALTERNATE = 5;
  localparam int P_DENSE = 6;
  localparam int PATTERNS = 7;

  int errors = 0;
  int cycle = 0;
  int serial = 0;
  logic [WIDTH-1:0] held [$];
  int words_in = 0;
  int words_out = 0;
  int pulses_taken = 0;
  int full_cycles = 0;
  int both_moves_full = 0;
  int longest_stall = 0;
  int stall_run = 0;
  int resets = 0;
  int resets_holding = 0;
  int gate_closed = 0;
  int gate_closed_waiting = 0;
  int gate_closed_taken = 0;
  int reset_loads = 0;

  // stimulus knobs
  int pattern = P_HALF;
  int pattern_left = 0;
  int pulse_gap = 3;
  int pulse_count = 0;
  int stall_left = 0;
  int offer_percent = 70;
  int active_percent = 50;
  bit driving = 1'b0;
  bit reset_pending = 1'b0;

  // overrides of the patterns
  localparam int M_PATTERN = 0;
  localparam int M_ALWAYS = 1;
  localparam int M_NEVER = 2;
  int ready_mode = M_PATTERN;
  int offer_mode = M_PATTERN;

  // outputs as seen just after the edge
  logic seen_room;
  logic seen_valid;
  logic [WIDTH-1:0] seen_data;

  // previous cycle, for the hold rule
  logic last_valid = 1'b0;
  logic last_taken = 1'b0;
  logic [WIDTH-1:0] last_data;
  logic last_ready = 1'b0;
  logic [WIDTH-1:0] last_in_data;
  int reset_edges = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endfunction

  function automatic void check_stable(string when);
    if (in_room !== seen_room) begin
      fail($sformatf("in_room moved from %b to %b %0s, without a clock edge", seen_room, in_room, when));
    end
    if (out_valid !== seen_valid || out_data !== seen_data) begin
      fail($sformatf("out_valid/out_data moved from %b/%h to %b/%h %0s, without a clock edge",
                     seen_valid, seen_data, out_valid, out_data, when));
    end
  endfunction

  function automatic logic [WIDTH-1:0] next_word();
    serial++;
    return WIDTH'(serial);
  endfunction

  function automatic void new_pattern();
    pattern = $urandom_range(PATTERNS - 1);
    pattern_left = $urandom_range(300, 20);
    pulse_gap = $urandom_range(6, 2);
    pulse_count = 0;
    stall_left = 0;
    case ($urandom_range(3))
      0: offer_percent = 100;
      1: offer_percent = 70;
      2: offer_percent = 30;
      default: offer_percent = $urandom_range(100);
    endcase
    case ($urandom_range(3))
      0: active_percent = 100;
      1: active_percent = 0;
      default: active_percent = $urandom_range(100);
    endcase
  endfunction

  function automatic logic pattern_ready();
    logic ready;
    case (pattern)
      P_HIGH: ready = 1'b1;
      P_HALF: ready = 1'($urandom_range(1));
      P_SPARSE: ready = $urandom_range(9) == 0;
      P_DENSE: ready = $urandom_range(9) != 0;
      P_ALTERNATE: ready = cycle[0];
      P_PULSE: begin
        pulse_count++;
        ready = pulse_count % pulse_gap == 0;
      end
      default: begin
        // long stall, then a single pulse or a short run high
        if (stall_left == 0) begin
          stall_left = $urandom_range(200, 30);
          ready = 1'b1;
        end else begin
          stall_left--;
          ready = stall_left < 3 && $urandom_range(1) == 1;
        end
      end
    endcase
    return ready;
  endfunction

  // sample just after the edge, wiggle the inputs, check, then drive the
  // cycle's real inputs and check again before the next edge
  always @(posedge clk) begin
    cycle++;
    #0.05;
    seen_room = in_room;
    seen_valid = out_valid;
    seen_data = out_data;

    // In reset the output register takes in_data at every edge after the
    // first, so that it leaves reset known; the gate's reset term does it.
    reset_edges = reset ? reset_edges + 1 : 0;
    if (reset_edges >= 2) begin
      reset_loads++;
      if (out_data !== last_in_data) begin
        fail($sformatf("out_data %h in reset, where the reset edge should have loaded in_data %h",
                       out_data, last_in_data));
      end
    end

    // the hold rule against the previous cycle
    if (!reset && last_valid && !last_taken) begin
      if (out_valid !== 1'b1 || out_data !== last_data) begin
        fail($sformatf("word %h left or changed before its handshake (out_valid %b, out_data %h)",
                       last_data, out_valid, out_data));
      end
    end

    // state after reset and against the words held
    if ($isunknown({in_room, out_valid})) begin
      fail($sformatf("in_room %b out_valid %b unknown", in_room, out_valid));
    end
    if (!reset_pending && !reset) begin
      if (held.size() > 2) begin
        fail($sformatf("%0d words held by a two-entry buffer", held.size()));
      end
      if (in_room !== (held.size() < 2)) begin
        fail($sformatf("in_room %b with %0d words held", in_room, held.size()));
      end
      if (out_valid !== (held.size() > 0)) begin
        fail($sformatf("out_valid %b with %0d words held", out_valid, held.size()));
      end
    end

    // inputs that the outputs must not follow within the cycle
    #0.1;
    in_active = 1'($urandom_range(1));
    in_valid = 1'($urandom_range(1));
    in_data = WIDTH'($urandom);
    out_ready = 1'($urandom_range(1));
    #0.15;
    check_stable("as the inputs changed");

    // the cycle's inputs
    #0.1;
    if (reset_pending) begin
      reset = 1'b1;
      reset_pending = 1'b0;
    end
    in_active = 1'($urandom_range(1));
    in_valid = 1'b0;
    out_ready = 1'b0;
    if (!reset && driving) begin
      if (pattern_left == 0) begin
        new_pattern();
      end
      pattern_left--;
      out_ready = pattern_ready();
      if (ready_mode != M_PATTERN) begin
        out_ready = ready_mode == M_ALWAYS;
      end
      // in_active stands for the source's registered term, high in every
      // cycle in which it offers a word and in some others
      in_active = offer_mode == M_ALWAYS || $urandom_range(99) < active_percent;
      if (in_active && in_room && offer_mode != M_NEVER &&
          (offer_mode == M_ALWAYS || $urandom_range(99) < offer_percent)) begin
        in_valid = 1'b1;
        in_data = next_word();
      end
    end
    #0.1;
    check_stable("as the inputs were driven");
    #0.3;
    check_stable("before the next edge");

    // A word that shows at the pins after the edge and is not the one
    // there now must load at the edge, so the gate must be open for it.
    if (!reset) begin
      int after;
      after = held.size() - int'(out_valid && out_ready) + int'(in_valid && in_room);
      if ((!out_valid || out_ready) && after > 0 && dut.front_enable !== 1'b1) begin
        fail($sformatf("gate closed in a cycle that loads a word (out_valid %b, out_ready %b, %0d held, in_valid %b)",
                       out_valid, out_ready, held.size(), in_valid));
      end
      if (dut.front_enable === 1'b0) begin
        gate_closed++;
        if (out_valid && !out_ready) begin
          gate_closed_waiting++;
        end
        if (out_valid && out_ready) begin
          gate_closed_taken++;
        end
      end
    end

    // handshakes at the coming edge
    if (!reset) begin
      if (out_valid && out_ready) begin
        if (held.size() == 0) begin
          fail($sformatf("word %h taken from an empty buffer", out_data));
        end else begin
          if (out_data !== held[0]) begin
            fail($sformatf("word %h out where %h is next", out_data, held[0]));
          end
          void'(held.pop_front());
        end
        words_out++;
        if (!last_ready) begin
          pulses_taken++;
        end
      end
      if (in_valid && in_room) begin
        held.push_back(in_data);
        words_in++;
      end
      if (!in_room) begin
        full_cycles++;
        if (out_valid && out_ready) begin
          both_moves_full++;
        end
      end
      if (out_valid && !out_ready) begin
        stall_run++;
        if (stall_run > longest_stall) begin
          longest_stall = stall_run;
        end
      end else begin
        stall_run = 0;
      end
    end
    last_valid = out_valid;
    last_taken = out_valid && out_ready;
    last_data = out_data;
    last_ready = out_ready;
    last_in_data = in_data;
  end

  // a reset releases at an edge, so a word shown after it is new
  task automatic reset_cycles(int cycles);
    if (held.size() > 0) begin
      resets_holding++;
    end
    reset_pending = 1'b1;
    @(posedge clk);
    repeat (cycles) @(posedge clk);
    #0.45;
    reset = 1'b0;
    held.delete();
    last_valid = 1'b0;
    @(posedge clk);
    #0.06;
    if (out_valid !== 1'b0 || in_room !== 1'b1) begin
      fail($sformatf("after reset out_valid %b in_room %b, an empty buffer wanted", out_valid, in_room));
    end
    resets++;
  endtask

  // modes set late in a cycle govern the next one
  task automatic settle(int ready, int offer, int target);
    ready_mode = ready;
    offer_mode = offer;
    do begin
      @(posedge clk);
      #0.95;
    end while (held.size() != target);
  endtask

  // one word a cycle with out_ready held high, from the occupancy reached
  task automatic throughput(int fill, int cycles);
    int start_out;
    int start_in;
    settle(M_ALWAYS, M_NEVER, 0);
    if (fill > 0) begin
      settle(M_NEVER, M_ALWAYS, fill);
    end
    ready_mode = M_ALWAYS;
    offer_mode = M_ALWAYS;
    start_out = words_out;
    start_in = words_in;
    repeat (cycles) @(posedge clk);
    #0.95;
    // an empty buffer shows its first word a cycle late, and a full one
    // has no room in the first cycle
    if (words_out - start_out != cycles - (fill == 0 ? 1 : 0)) begin
      fail($sformatf("from %0d held: %0d words out in %0d cycles with out_ready high", fill,
                     words_out - start_out, cycles));
    end
    if (words_in - start_in != cycles - (fill == 2 ? 1 : 0)) begin
      fail($sformatf("from %0d held: %0d words in in %0d cycles with out_ready high", fill,
                     words_in - start_in, cycles));
    end
    ready_mode = M_PATTERN;
    offer_mode = M_PATTERN;
  endtask

  // watchdog
  initial begin
    #(2_000_000);
    $display("FAIL cps_out_buffer_tb: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.45;
    reset = 1'b0;
    @(posedge clk);
    #0.06;
    if (out_valid !== 1'b0 || in_room !== 1'b1) begin
      fail($sformatf("after the first reset out_valid %b in_room %b", out_valid, in_room));
    end

    // random traffic against the ready patterns, with resets between rounds
    driving = 1'b1;
    for (int round = 0; round < 40; round++) begin
      repeat (4000 + $urandom_range(7)) @(posedge clk);
      if (round % 4 == 3) begin
        reset_cycles($urandom_range(3, 1));
      end
    end

    // full throughput from every occupancy
    for (int fill = 0; fill <= 2; fill++) begin
      throughput(fill, 500);
    end

    // drain
    ready_mode = M_ALWAYS;
    offer_mode = M_NEVER;
    repeat (8) @(posedge clk);
    #0.95;
    driving = 1'b0;
    if (held.size() != 0) begin
      fail($sformatf("%0d words never came out", held.size()));
    end

    $display("words in %0d, out %0d, pulses taken %0d, full cycles %0d (%0d with a word out), longest stall %0d, resets %0d (%0d with words held)",
             words_in, words_out, pulses_taken, full_cycles, both_moves_full, longest_stall, resets,
             resets_holding);
    $display("gate closed in %0d cycles (%0d with a word waiting, %0d with the last word taken), %0d loads in reset",
             gate_closed, gate_closed_waiting, gate_closed_taken, reset_loads);
    if (pulses_taken < 1000 || full_cycles < 1000 || longest_stall < 30) begin
      fail("the patterns did not reach pulses, a full buffer and long stalls");
    end
    if (gate_closed_waiting < 1000 || gate_closed_taken < 100 || reset_loads < 10) begin
      fail("the gate was not closed often enough with a word waiting and taken, or not loaded in reset");
    end
    if (errors == 0) begin
      $display("PASS cps_out_buffer_tb");
    end else begin
      $display("FAIL cps_out_buffer_tb: %0d errors", errors);
      $fatal(1, "cps_out_buffer_tb failed");
    end
    $finish;
  end

endmodule
