module cps_datapath_tb #(
  parameter int LANES = 8
);

  localparam int HALVES = 8 / LANES;

  typedef logic [255:0] beat_t;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #5 clk = ~clk;

  // page input
  logic pgi_valid = 1'b0;
  logic pgi_ready;
  logic [255:0] pgi_data = '0;
  logic pgi_last = 1'b0;

  logic group_valid;
  logic group_ready;
  logic [271:0] group_bits;
  logic [8:0] group_length;
  logic group_last;
  logic framing_event;

  logic code_valid;
  logic code_ready = 1'b0;
  logic [255:0] code_data;
  logic code_last;
  logic [15:0] code_length;

  logic word_valid = 1'b0;
  logic word_ready;
  logic [255:0] word_data = '0;
  logic word_last = 1'b0;

  logic pgo_valid;
  logic pgo_ready = 1'b0;
  logic [255:0] pgo_data;
  logic pgo_last;
  logic page_done;

  cps_compressor #(
    .LANES (LANES)
  ) u_compressor (
    .clk           (clk),
    .core_reset    (core_reset),
    .pgi_valid     (pgi_valid),
    .pgi_ready     (pgi_ready),
    .pgi_data      (pgi_data),
    .pgi_last      (pgi_last),
    .group_valid   (group_valid),
    .group_ready   (group_ready),
    .group_bits    (group_bits),
    .group_length  (group_length),
    .group_last    (group_last),
    .framing_event (framing_event)
  );

  cps_code_packer u_code_packer (
    .clk          (clk),
    .core_reset   (core_reset),
    .group_valid  (group_valid),
    .group_ready  (group_ready),
    .group_bits   (group_bits),
    .group_length (group_length),
    .group_last   (group_last),
    .word_valid   (code_valid),
    .word_ready   (code_ready),
    .word_data    (code_data),
    .word_last    (code_last),
    .page_length  (code_length)
  );

  cps_decompressor #(
    .LANES (LANES)
  ) u_decompressor (
    .clk        (clk),
    .core_reset (core_reset),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last),
    .pgo_valid  (pgo_valid),
    .pgo_ready  (pgo_ready),
    .pgo_data   (pgo_data),
    .pgo_last   (pgo_last),
    .page_done  (page_done)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // reference coder, from the compressed format
  function automatic logic [1:0] word_code(input logic [31:0] word, input logic [31:0] dict [16],
                                           output logic [3:0] index);
    index = 4'd0;
    if (word == 32'd0) begin
      return 2'd0;
    end
    for (int j = 0; j < 16; j++) begin
      if (dict[j] == word) begin
        index = 4'(j);
        return 2'd1;
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (dict[j][31:8] == word[31:8]) begin
        index = 4'(j);
        return 2'd2;
      end
    end
    return 2'd3;
  endfunction

  function automatic void push_word(inout logic [31:0] dict [16], input logic [31:0] word);
    for (int j = 15; j > 0; j--) begin
      dict[j] = dict[j - 1];
    end
    dict[0] = word;
  endfunction

  // expected groups and code words, filled when a page is queued
  logic [271:0] expect_group [$];
  int expect_group_length [$];
  logic expect_group_last [$];
  beat_t expect_code [$];
  logic expect_code_last [$];
  int expect_code_length [$];
  int coverage [64];
  bit count_coverage = 1'b1;

  function automatic void encode_page(input beat_t page [128], output beat_t words [$]);
    logic [31:0] dict [16];
    bit stream [$];
    for (int j = 0; j < 16; j++) begin
      dict[j] = 32'd0;
    end
    words = {};
    for (int b = 0; b < 128; b++) begin
      logic [1:0] code [8];
      logic [3:0] index [8];
      logic [271:0] bits;
      int length;
      int start;
      start = stream.size();
      bits = '0;
      length = 16;
      for (int w = 0; w < 8; w++) begin
        code[w] = word_code(page[b][32 * w +: 32], dict, index[w]);
        bits[2 * w +: 2] = code[w];
      end
      for (int w = 0; w < 8; w++) begin
        logic [31:0] word;
        word = page[b][32 * w +: 32];
        case (code[w])
          2'd1: begin
            bits[length +: 4] = index[w];
            length += 4;
          end
          2'd2: begin
            bits[length +: 4] = index[w];
            bits[length + 4 +: 8] = word[7:0];
            length += 12;
          end
          2'd3: begin
            bits[length +: 32] = word;
            length += 32;
          end
          default: begin
          end
        endcase
      end
      for (int w = 0; w < 8; w++) begin
        if (code[w][1]) begin
          push_word(dict, page[b][32 * w +: 32]);
        end
      end
      for (int k = 0; k < length; k++) begin
        stream.push_back(bits[k]);
      end
      if (length == 272 && count_coverage) begin
        coverage[(start % 256) / 4]++;
      end
      expect_group.push_back(bits);
      expect_group_length.push_back(length);
      expect_group_last.push_back(b == 127);
    end
    while (stream.size() % 256 != 0) begin
      stream.push_back(1'b0);
    end
    for (int k = 0; k < stream.size() / 256; k++) begin
      beat_t word;
      for (int m = 0; m < 256; m++) begin
        word[m] = stream[256 * k + m];
      end
      words.push_back(word);
    end
  endfunction

  // reference decoder, reading zeros past the last word
  function automatic void decode_page(input beat_t words [$], output beat_t page [128]);
    logic [31:0] dict [16];
    int position;
    int total;
    total = 256 * words.size();
    position = 0;
    for (int j = 0; j < 16; j++) begin
      dict[j] = 32'd0;
    end
    for (int b = 0; b < 128; b++) begin
      logic [1:0] code [8];
      logic [31:0] value [8];
      for (int w = 0; w < 8; w++) begin
        code[w] = 2'(read_bits(words, total, position + 2 * w, 2));
      end
      position += 16;
      for (int w = 0; w < 8; w++) begin
        logic [3:0] index;
        case (code[w])
          2'd1: begin
            index = 4'(read_bits(words, total, position, 4));
            value[w] = dict[index];
            position += 4;
          end
          2'd2: begin
            index = 4'(read_bits(words, total, position, 4));
            value[w] = {dict[index][31:8], 8'(read_bits(words, total, position + 4, 8))};
            position += 12;
          end
          2'd3: begin
            value[w] = read_bits(words, total, position, 32);
            position += 32;
          end
          default: begin
            value[w] = 32'd0;
          end
        endcase
        page[b][32 * w +: 32] = value[w];
      end
      for (int w = 0; w < 8; w++) begin
        if (code[w][1]) begin
          push_word(dict, value[w]);
        end
      end
    end
  endfunction

  function automatic logic [31:0] read_bits(input beat_t words [$], input int total, input int position,
                                            input int count);
    logic [31:0] value;
    value = 32'd0;
    for (int k = 0; k < count; k++) begin
      if (position + k < total) begin
        value[k] = words[(position + k) / 256][(position + k) % 256];
      end
    end
    return value;
  endfunction

  // page contents
  function automatic logic [31:0] pick_word(input int kind, input logic [31:0] alphabet [32]);
    int r;
    r = $urandom_range(99);
    case (kind)
      0: return 32'd0;
      1: return alphabet[0];
      2: return $urandom;
      3: return alphabet[$urandom_range(11)];
      4: return {alphabet[$urandom_range(7)][31:8], 8'($urandom)};
      5: begin
        if (r < 25) return 32'd0;
        if (r < 50) return alphabet[$urandom_range(15)];
        if (r < 75) return {alphabet[$urandom_range(15)][31:8], 8'($urandom)};
        return $urandom;
      end
      6: return alphabet[$urandom_range(23)];
      7: return 32'($urandom_range(255));
      default: begin
        if (r < 10) return 32'd0;
        if (r < 40) return alphabet[$urandom_range(31)];
        if (r < 60) return {alphabet[$urandom_range(31)][31:8], 8'($urandom)};
        return $urandom;
      end
    endcase
  endfunction

  // kind 9 has seven raw words and one partial match a beat, so every
  // group is 252 bits (an eight-sector page), and kind 11 has six raw words
  // and a partial match (220 bits, seven sectors)
  function automatic void make_page(input int kind, output beat_t page [128]);
    logic [31:0] alphabet [32];
    logic [31:0] counter;
    for (int a = 0; a < 32; a++) begin
      alphabet[a] = $urandom;
    end
    counter = $urandom;
    for (int b = 0; b < 128; b++) begin
      int raw_words;
      raw_words = $urandom_range(8);
      for (int w = 0; w < 8; w++) begin
        logic [31:0] word;
        case (kind)
          8: begin
            word = counter;
            counter = counter + 32'd1;
          end
          9: begin
            if (w < 7) begin
              word = $urandom | 32'h0100_0000;
            end else if (b == 0) begin
              word = 32'($urandom_range(255, 1));
            end else begin
              word = {page[b - 1][31:8], 8'($urandom)};
            end
          end
          11: begin
            if (w < 6) begin
              word = $urandom | 32'h0100_0000;
            end else if (w == 6 || b == 0) begin
              word = 32'd0;
            end else begin
              word = {page[b - 1][31:8], 8'($urandom)};
            end
          end
          10: begin
            if (w < raw_words) begin
              word = $urandom;
            end else begin
              word = 32'd0;
            end
          end
          default: word = pick_word(kind, alphabet);
        endcase
        page[b][32 * w +: 32] = word;
      end
    end
  endfunction

  // stimulus queues
  beat_t pgi_queue [$];
  logic pgi_last_queue [$];
  beat_t feed_queue [$];
  logic feed_last_queue [$];
  beat_t expect_beat [$];
  int framing_expected = 0;
  int framing_seen = 0;
  int pages_sent = 0;
  int streams_fed = 0;
  int pages_out = 0;
  int page_done_count = 0;

  int pgi_rate = 100;
  int code_rate = 100;
  int feed_rate = 100;
  int pgo_rate = 100;
  bit loopback = 1'b1;
  bit feed_enable = 1'b1;

  task automatic queue_page(input int kind, input int framing_errors);
    beat_t page [128];
    beat_t words [$];
    int wrong [$];
    make_page(kind, page);
    encode_page(page, words);
    for (int k = 0; k < framing_errors; k++) begin
      wrong.push_back($urandom_range(127));
    end
    for (int b = 0; b < 128; b++) begin
      logic last;
      last = b == 127;
      foreach (wrong[k]) begin
        if (wrong[k] == b) begin
          last = ~last;
        end
      end
      if (last != (b == 127)) begin
        framing_expected++;
      end
      pgi_queue.push_back(page[b]);
      pgi_last_queue.push_back(last);
      expect_beat.push_back(page[b]);
    end
    foreach (words[k]) begin
      expect_code.push_back(words[k]);
      expect_code_last.push_back(k == words.size() - 1);
      expect_code_length.push_back(32 * words.size());
    end
    pages_sent++;
  endtask

  // a word stream straight to the decompressor
  task automatic queue_stream(input beat_t words [$]);
    beat_t page [128];
    decode_page(words, page);
    foreach (words[k]) begin
      feed_queue.push_back(words[k]);
      feed_last_queue.push_back(k == words.size() - 1);
    end
    for (int b = 0; b < 128; b++) begin
      expect_beat.push_back(page[b]);
    end
    streams_fed++;
  endtask

  // drivers
  always @(posedge clk) begin
    if (core_reset) begin
      pgi_valid <= 1'b0;
    end else begin
      if (pgi_valid && pgi_ready) begin
        void'(pgi_queue.pop_front());
        void'(pgi_last_queue.pop_front());
      end
      if (!pgi_valid || pgi_ready) begin
        if (pgi_queue.size() > 0 && $urandom_range(99) < pgi_rate) begin
          pgi_valid <= 1'b1;
          pgi_data <= pgi_queue[0];
          pgi_last <= pgi_last_queue[0];
        end else begin
          pgi_valid <= 1'b0;
        end
      end
    end
  end

  // pgo sink: 0 at pgo_rate, 1 random one-cycle pulses, 2 long stalls
  // broken by single pulses
  int pgo_mode = 0;
  int pgo_stall = 0;

  always @(posedge clk) begin
    code_ready <= $urandom_range(99) < code_rate;
    if (pgo_mode == 0) begin
      pgo_ready <= $urandom_range(99) < pgo_rate;
    end else if (pgo_mode == 1) begin
      pgo_ready <= $urandom_range(0, 2) == 0;
    end else if (pgo_stall > 0) begin
      pgo_stall--;
      pgo_ready <= 1'b0;
    end else begin
      pgo_stall = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(8, 80);
      pgo_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      if (word_valid && word_ready) begin
        void'(feed_queue.pop_front());
        void'(feed_last_queue.pop_front());
      end
      if (!word_valid || word_ready) begin
        if (feed_enable && feed_queue.size() > 0 && $urandom_range(99) < feed_rate) begin
          word_valid <= 1'b1;
          word_data <= feed_queue[0];
          word_last <= feed_last_queue[0];
        end else begin
          word_valid <= 1'b0;
        end
      end
    end
  end

  // monitors
  int cycle = 0;
  int pgi_first = -1;
  int pgi_count = 0;
  int pgi_final = -1;
  int pgo_first = -1;
  int pgo_count = 0;
  int pgo_final = -1;
  int pgo_beat = 0;
  int reset_cycles = 0;
  bit measure = 1'b0;
  int gaps = 0;
  logic pgo_wait = 1'b0;
  logic [256:0] pgo_held;
  logic last_sent = 1'b0;
  int beats_made = 0;
  int beats_taken = 0;
  int pgo_stalled = 0;

  // a beat holds until its handshake, and the buffer neither repeats nor
  // drops one
  always @(posedge clk) begin
    if (core_reset) begin
      pgo_wait <= 1'b0;
      beats_made = 0;
      beats_taken = 0;
    end else begin
      if (pgo_wait && !(pgo_valid && {pgo_last, pgo_data} == pgo_held)) begin
        fail("pgo beat changed before its handshake");
      end
      pgo_wait <= pgo_valid && !pgo_ready;
      pgo_held <= {pgo_last, pgo_data};
      pgo_stalled += (pgo_valid && !pgo_ready) ? 1 : 0;
      beats_made += u_decompressor.group_done ? 1 : 0;
      beats_taken += (pgo_valid && pgo_ready) ? 1 : 0;
      if (beats_taken > beats_made || beats_made > beats_taken + 2) begin
        fail($sformatf("%0d beats made, %0d taken", beats_made, beats_taken));
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (core_reset) begin
      reset_cycles++;
      if (reset_cycles > 1 && (pgi_ready || pgo_valid || word_ready)) begin
        fail("ready or valid high during reset");
      end
    end else begin
      reset_cycles = 0;
    end
    if (!core_reset && pgi_valid && pgi_ready) begin
      pgi_count++;
      if (pgi_count == 5) begin
        pgi_first = cycle;
      end
      pgi_final = cycle;
    end
    if (!core_reset && framing_event) begin
      framing_seen++;
    end
    if (!core_reset && group_valid && group_ready) begin
      if (expect_group.size() == 0) begin
        fail("unexpected group");
      end else begin
        logic [271:0] bits;
        int length;
        logic last;
        bits = expect_group.pop_front();
        length = expect_group_length.pop_front();
        last = expect_group_last.pop_front();
        if (group_length != 9'(length)) begin
          fail($sformatf("group length %0d, expected %0d", group_length, length));
        end
        if (group_bits != bits) begin
          fail($sformatf("group bits %h, expected %h", group_bits, bits));
        end
        if (group_last != last) begin
          fail("group_last wrong");
        end
      end
    end
    if (!core_reset && code_valid && code_ready) begin
      if (expect_code.size() == 0) begin
        fail("unexpected code word");
      end else begin
        beat_t word;
        logic last;
        int length;
        word = expect_code.pop_front();
        last = expect_code_last.pop_front();
        length = expect_code_length.pop_front();
        if (code_data != word) begin
          fail($sformatf("code word %h, expected %h", code_data, word));
        end
        if (code_last != last) begin
          fail("word_last wrong");
        end
        if (code_last && code_length != 16'(length)) begin
          fail($sformatf("page length %0d, expected %0d", code_length, length));
        end
        if (loopback) begin
          feed_queue.push_back(code_data);
          feed_last_queue.push_back(code_last);
        end
      end
    end
    if (!core_reset && pgo_valid && pgo_ready) begin
      pgo_count++;
      if (pgo_count == 5) begin
        pgo_first = cycle;
      end
      pgo_final = cycle;
      if (expect_beat.size() == 0) begin
        fail("unexpected pgo beat");
      end else begin
        beat_t beat;
        beat = expect_beat.pop_front();
        if (pgo_data != beat) begin
          fail($sformatf("page %0d beat %0d: %h, expected %h", pages_out, pgo_beat, pgo_data, beat));
        end
      end
      if (pgo_last != (pgo_beat == 127)) begin
        fail("pgo_last wrong");
      end
      if (pgo_beat == 127) begin
        pgo_beat = 0;
        pages_out++;
      end else begin
        pgo_beat++;
      end
    end
    // page_done follows the handshake of a last beat by one cycle
    if (!core_reset && page_done != last_sent) begin
      fail(page_done ? "page_done without a last beat" : "page_done missing after a last beat");
    end
    last_sent <= !core_reset && pgo_valid && pgo_ready && pgo_last;
    if (!core_reset && page_done) begin
      page_done_count++;
    end
    if (measure && HALVES == 1 && pgo_first >= 0 && !(pgo_valid && pgo_ready) && expect_beat.size() > 0) begin
      gaps++;
      if (gaps <= 10) begin
        $display("gap at cycle %0d before page %0d beat %0d", cycle, pages_out, pgo_beat);
      end
    end
  end

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while ((pgi_queue.size() > 0 || expect_group.size() > 0 || expect_code.size() > 0
            || feed_queue.size() > 0 || expect_beat.size() > 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    repeat (20) @(posedge clk);
    if (beats_made != beats_taken || pgo_valid) begin
      fail($sformatf("idle with %0d beats made and %0d taken", beats_made, beats_taken));
    end
    if (count >= limit) begin
      fail($sformatf("timeout: %0d beats in, %0d groups, %0d code words, %0d fed, %0d beats out left",
                     pgi_queue.size(), expect_group.size(), expect_code.size(), feed_queue.size(),
                     expect_beat.size()));
    end
  endtask

  task automatic do_reset(input int length);
    @(negedge clk);
    core_reset = 1'b1;
    repeat (length) @(posedge clk);
    pgi_queue = {};
    pgi_last_queue = {};
    feed_queue = {};
    feed_last_queue = {};
    expect_group = {};
    expect_group_length = {};
    expect_group_last = {};
    expect_code = {};
    expect_code_last = {};
    expect_code_length = {};
    expect_beat = {};
    pgo_beat = 0;
    @(negedge clk);
    core_reset = 1'b0;
    @(posedge clk);
  endtask

  task automatic set_rates(input int pgi, input int code, input int feed, input int pgo);
    pgi_rate = pgi;
    code_rate = code;
    feed_rate = feed;
    pgo_rate = pgo;
  endtask

  // malformed streams, cut short, extended or random
  task automatic queue_malformed(input int style);
    beat_t page [128];
    beat_t words [$];
    beat_t stream [$];
    int length;
    make_page($urandom_range(10), page);
    count_coverage = 1'b0;
    encode_page(page, words);
    count_coverage = 1'b1;
    expect_group = {};
    expect_group_length = {};
    expect_group_last = {};
    stream = {};
    case (style)
      0: begin
        length = $urandom_range(words.size() - 1, 1);
        for (int k = 0; k < length; k++) begin
          stream.push_back(words[k]);
        end
      end
      1: begin
        stream = words;
        length = $urandom_range(6, 1);
        for (int k = 0; k < length; k++) begin
          stream.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        end
      end
      default: begin
        length = $urandom_range(140, 1);
        for (int k = 0; k < length; k++) begin
          stream.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        end
      end
    endcase
    queue_stream(stream);
  endtask

  // raw groups at every start offset, because a group of seven raw words
  // and one full match (244 bits) and a raw group (272 bits) move the
  // offset by one nibble
  task automatic queue_offset_sweep();
    beat_t page [128];
    beat_t words [$];
    for (int b = 0; b < 128; b++) begin
      for (int w = 0; w < 8; w++) begin
        if (b % 2 == 1 || w < 7) begin
          page[b][32 * w +: 32] = $urandom | 32'h0100_0000;
        end else if (b == 0) begin
          page[b][32 * w +: 32] = 32'd0;
        end else begin
          page[b][32 * w +: 32] = page[b - 1][32 * w +: 32];
        end
      end
    end
    encode_page(page, words);
    expect_group = {};
    expect_group_length = {};
    expect_group_last = {};
    queue_stream(words);
  endtask

  initial begin
    int pages;
    int span;
    int expected_span;
    static int sustained_kind [5] = '{11, 11, 0, 3, 8};
    int seed;
    int rounds;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 60;
    end
    void'($urandom(seed));
    pages = 0;

    repeat (6) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    @(posedge clk);

    // random pages, random stalls on every port
    for (int k = 0; k < rounds; k++) begin
      set_rates($urandom_range(100, 30), $urandom_range(100, 30), $urandom_range(100, 30),
                $urandom_range(100, 30));
      queue_page(k % 11, 0);
      if (k % 4 == 3) begin
        wait_idle(40000);
      end
    end
    wait_idle(2000 * rounds);
    $display("random pages: %0d sent, %0d out, errors %0d", pages_sent, pages_out, errors);

    // framing errors
    set_rates(100, 100, 100, 100);
    for (int k = 0; k < 4; k++) begin
      queue_page(5, k + 1);
    end
    wait_idle(40000);
    if (framing_seen != framing_expected) begin
      fail($sformatf("framing events %0d, expected %0d", framing_seen, framing_expected));
    end
    $display("framing: %0d events, expected %0d", framing_seen, framing_expected);

    // malformed streams mixed with good ones, fed straight in
    loopback = 1'b0;
    for (int k = 0; k < rounds; k++) begin
      set_rates(100, 100, $urandom_range(100, 40), $urandom_range(100, 40));
      queue_malformed(k % 3);
      if (k % 5 == 0) begin
        queue_offset_sweep();
      end
    end
    wait_idle(4000 * rounds);
    $display("streams: %0d fed, %0d pages out, errors %0d", streams_fed, pages_out, errors);

    // sustained rate, first with pages of up to seven sectors and then with
    // eight-sector pages, where a page end can leave three words in the
    // packer and cost it one cycle
    set_rates(100, 100, 100, 100);
    for (int phase = 0; phase < 2; phase++) begin
      loopback = 1'b1;
      feed_enable = 1'b0;
      pgi_count = 0;
      pgo_count = 0;
      pgo_first = -1;
      pages = 16;
      for (int k = 0; k < pages; k++) begin
        if (phase == 0) begin
          queue_page(sustained_kind[$urandom_range(4)], 0);
        end else begin
          queue_page(9, 0);
        end
      end
      while (pgi_queue.size() > 0 || expect_code.size() > 0) begin
        @(posedge clk);
      end
      // the skid buffer may take the first beats faster, so count from the fifth
      span = pgi_final - pgi_first + 1;
      expected_span = HALVES * (128 * pages - 5) + 1;
      $display("FIGURE compressor_cycles %0d for beats 5 to %0d, expected %0d (%0d more allowed)", span,
               128 * pages, expected_span, phase == 0 ? 0 : pages);
      if (span < expected_span || span > expected_span + (phase == 0 ? 0 : pages)) begin
        fail("compressor throughput");
      end
      feed_enable = 1'b1;
      measure = 1'b1;
      wait_idle(40000);
      measure = 1'b0;
      span = pgo_final - pgo_first + 1;
      $display("FIGURE decompressor_cycles %0d for beats 5 to %0d, expected %0d", span, 128 * pages,
               expected_span);
      if (span != expected_span) begin
        fail("decompressor throughput");
      end
    end

    // pgo under random one-cycle pulses and then long stalls
    for (int mode = 1; mode <= 2; mode++) begin
      int stalled;
      stalled = pgo_stalled;
      pgo_mode = mode;
      set_rates(100, 100, 100, 100);
      loopback = 1'b1;
      for (int k = 0; k < 4; k++) begin
        queue_page($urandom_range(10), 0);
      end
      wait_idle(200000);
      pgo_mode = 0;
      if (pgo_stalled - stalled < (mode == 1 ? 500 : 5000)) begin
        fail($sformatf("pgo stalled only %0d cycles", pgo_stalled - stalled));
      end
      $display("pgo sink %0d: %0d stalled cycles, %0d pages out, errors %0d", mode, pgo_stalled - stalled,
               pages_out, errors);
    end

    // core resets of the minimum length in mid-traffic, each followed by
    // clean pages, and in odd rounds while malformed streams are decoded
    for (int r = 0; r < 8; r++) begin
      set_rates($urandom_range(100, 50), $urandom_range(100, 50), $urandom_range(100, 50),
                $urandom_range(100, 50));
      loopback = r % 2 == 0;
      for (int k = 0; k < 3; k++) begin
        if (loopback) begin
          queue_page($urandom_range(10), 0);
        end else begin
          queue_malformed($urandom_range(2));
        end
      end
      repeat ($urandom_range(600, 1)) @(posedge clk);
      do_reset(4);
      loopback = 1'b1;
      for (int k = 0; k < 4; k++) begin
        queue_page($urandom_range(10), 0);
      end
      wait_idle(40000);
    end
    $display("after resets: errors %0d", errors);

    for (int k = 0; k < 64; k++) begin
      if (coverage[k] == 0) begin
        fail($sformatf("no raw group at start offset %0d", 4 * k));
      end
    end
    if (page_done_count != pages_out) begin
      fail($sformatf("page_done %0d, pages %0d", page_done_count, pages_out));
    end
    $display("LANES=%0d seed %0d: %0d pages compressed, %0d streams fed, %0d pages out, errors %0d",
             LANES, seed, pages_sent, streams_fed, pages_out, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
