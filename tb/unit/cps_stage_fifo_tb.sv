module cps_stage_fifo_tb;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [7:0] count;

  always #5 clk = ~clk;

  cps_stage_fifo dut (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .count      (count)
  );

  logic [255:0] words [$];
  int errors = 0;
  int cycle = 0;
  int in_moves = 0;
  int out_moves = 0;
  int clashes = 0;
  int serial = 0;
  logic last_out_valid = 1'b0;
  logic last_out_taken = 1'b0;
  logic [255:0] last_out_data;
  logic in_taken;

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checks half a cycle after the inputs change
  always @(negedge clk) begin
    in_taken <= in_valid && in_ready;
    if (!core_reset) begin
      if (int'(count) != words.size()) begin
        fail($sformatf("count %0d, held %0d", count, words.size()));
      end
      if (in_ready !== (count < 8'd128)) begin
        fail("in_ready");
      end
      if (last_out_valid && !last_out_taken && (!out_valid || out_data !== last_out_data)) begin
        fail("output changed before it was taken");
      end
      if (dut.read_go && dut.in_count != 0 && dut.read_pos[0] == dut.write_pos[0]) begin
        clashes++;
      end
      if (out_valid && out_ready) begin
        if (words.size() == 0) begin
          fail("output from an empty fifo");
        end else begin
          if (out_data !== words[0]) begin
            fail("data out of order");
          end
          void'(words.pop_front());
        end
        out_moves++;
      end
      if (in_valid && in_ready) begin
        words.push_back(in_data);
        in_moves++;
      end
      last_out_valid = out_valid;
      last_out_taken = out_valid && out_ready;
      last_out_data = out_data;
    end else begin
      last_out_valid = 1'b0;
    end
  end

  int in_rate = 100;
  int out_rate = 100;
  bit driving = 1'b0;

  function automatic logic [255:0] next_word();
    logic [255:0] w;
    serial++;
    for (int i = 0; i < 8; i++) begin
      w[32*i +: 32] = $urandom;
    end
    w[31:0] = serial;
    return w;
  endfunction

  // rates are percentages of cycles with the signal offered
  always @(posedge clk) begin
    #1;
    if (in_valid && in_taken) begin
      in_valid = 1'b0;
    end
    if (driving) begin
      if (!in_valid && $urandom_range(99) < in_rate) begin
        in_valid = 1'b1;
        in_data = next_word();
      end
      out_ready = ($urandom_range(99) < out_rate);
    end else begin
      out_ready = 1'b0;
    end
  end

  // both sides move every cycle once the fifo has primed
  task automatic throughput(int prefill, int cycles);
    int start_in;
    int start_out;
    driving = 1'b0;
    while (words.size() < prefill) begin
      @(posedge clk);
      #2;
      in_valid = 1'b1;
      in_data = next_word();
      @(negedge clk);
      @(posedge clk);
      #1;
      in_valid = 1'b0;
    end
    in_rate = 100;
    out_rate = 100;
    driving = 1'b1;
    repeat (12) @(posedge clk);
    start_in = in_moves;
    start_out = out_moves;
    repeat (cycles) @(posedge clk);
    if (out_moves - start_out != cycles) begin
      fail($sformatf("prefill %0d: %0d words out in %0d cycles", prefill, out_moves - start_out, cycles));
    end
    if (in_moves - start_in != cycles) begin
      fail($sformatf("prefill %0d: %0d words in in %0d cycles", prefill, in_moves - start_in, cycles));
    end
    in_rate = 0;
    out_rate = 100;
    repeat (200) @(posedge clk);
  endtask

  // watchdog
  initial begin
    #(500000 * 10);
    $fatal(1, "FAIL cps_stage_fifo_tb: watchdog at cycle %0d", cycle);
  end

  initial begin
    repeat (4) @(posedge clk);
    #1;
    core_reset = 1'b0;
    repeat (2) @(posedge clk);

    // random traffic at several rates
    driving = 1'b1;
    for (int i = 0; i < 12; i++) begin
      in_rate = 20 + 70 * (i % 3) / 2;
      out_rate = 20 + 35 * (i % 4);
      repeat (3000) @(posedge clk);
    end

    // fill to the top, then let both sides run
    in_rate = 100;
    out_rate = 0;
    repeat (300) @(posedge clk);
    if (words.size() != 128) begin
      fail($sformatf("held %0d when full", words.size()));
    end
    out_rate = 100;
    repeat (2000) @(posedge clk);
    in_rate = 0;
    repeat (300) @(posedge clk);

    // sustained rate from every prefill phase
    for (int p = 0; p < 12; p++) begin
      throughput(p, 1000);
    end
    throughput(127, 1000);
    throughput(128, 1000);

    // short pauses on either side shift the bank phases
    for (int i = 0; i < 8; i++) begin
      in_rate = 90 + i;
      out_rate = 97 - i;
      repeat (3000) @(posedge clk);
    end

    // reset in mid-traffic
    in_rate = 70;
    out_rate = 50;
    repeat (500) @(posedge clk);
    #2;
    driving = 1'b0;
    core_reset = 1'b1;
    in_valid = 1'b0;
    words.delete();
    repeat (3) @(posedge clk);
    #2;
    core_reset = 1'b0;
    driving = 1'b1;
    in_rate = 80;
    out_rate = 80;
    repeat (5000) @(posedge clk);
    in_rate = 0;
    out_rate = 100;
    repeat (300) @(posedge clk);
    if (words.size() != 0) begin
      fail("words left over");
    end

    $display("words in %0d, out %0d, bank clashes %0d", in_moves, out_moves, clashes);
    if (clashes == 0) begin
      fail("no read met a write on one bank");
    end
    if (errors == 0) begin
      $display("PASS cps_stage_fifo_tb");
    end else begin
      $fatal(1, "FAIL cps_stage_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
