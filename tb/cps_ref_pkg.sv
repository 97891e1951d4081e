`timescale 1ns/1ps

package cps_ref_pkg;

  typedef bit [255:0] beat_t;

  // response status codes
  localparam int S_OK = 0;
  localparam int S_TOO_LARGE = 1;
  localparam int S_RANGE = 2;
  localparam int S_ABSENT = 3;
  localparam int S_NO_SECTOR = 4;
  localparam int S_BUS_ERROR = 5;
  localparam int S_INVALID = 6;

  localparam bit [7:0] OPC_STORE = 8'h01;
  localparam bit [7:0] OPC_LOAD = 8'h02;
  localparam bit [7:0] OPC_FREE = 8'h03;

  // ERROR register bits
  localparam int E_FRAMING = 6;
  localparam int E_SLVERR = 7;
  localparam int E_DECERR = 8;

  // failure reporting
  int unsigned fail_count = 0;
  int unsigned fail_limit = 1;

  function automatic void bench_fail(string msg);
    fail_count++;
    $display("BENCH FAIL %0s", msg);
    if (fail_count >= fail_limit) begin
      $fatal(1, "%0s", msg);
    end
  endfunction

  // a failure that is reported once and lets the run go on, so that the rest
  // of the run is still checked; the run fails at its end
  int unsigned held_count = 0;

  function automatic void bench_fail_later(string msg);
    if (held_count == 0) begin
      $display("BENCH FAIL %0s", msg);
    end
    held_count++;
  endfunction

  function automatic string status_name(int status);
    case (status)
      S_OK: return "OK";
      S_TOO_LARGE: return "TOO_LARGE";
      S_RANGE: return "RANGE";
      S_ABSENT: return "ABSENT";
      S_NO_SECTOR: return "NO_SECTOR";
      S_BUS_ERROR: return "BUS_ERROR";
      S_INVALID: return "INVALID";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  // xorshift generator, so that a seed gives the same run in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function bit [63:0] next64();
      bit [31:0] high;
      high = next();
      return {high, next()};
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0) begin
        return 0;
      end
      return next() % n;
    endfunction

    function int range(int low, int high);
      return low + int'(below(32'(high - low + 1)));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // page images and their code

  class page_image;
    beat_t beat[128];

    function bit [31:0] word(int index);
      return beat[index / 8][32*(index % 8) +: 32];
    endfunction

    function void set_word(int index, bit [31:0] value);
      beat[index / 8][32*(index % 8) +: 32] = value;
    endfunction

    function bit same(page_image other);
      for (int i = 0; i < 128; i++) begin
        if (beat[i] != other.beat[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  class page_code;
    beat_t word[$];
    int unsigned length;
    int unsigned sectors;
    int unsigned group_start[128];
    int unsigned group_bits[128];
    bit [1:0] group_class[128][8];
  endclass

  class code_writer;
    bit [511:0] held;
    int unsigned fill;
    int unsigned total;
    beat_t word[$];

    function void put(bit [31:0] value, int unsigned bits);
      bit [511:0] field;
      field = 512'(value);
      if (bits < 32) begin
        field = field & ((512'(1) << bits) - 1);
      end
      held = held | (field << fill);
      fill += bits;
      total += bits;
      if (fill >= 256) begin
        word.push_back(held[255:0]);
        held = held >> 256;
        fill -= 256;
      end
    endfunction

    function void finish();
      if (fill > 0) begin
        word.push_back(held[255:0]);
        held = '0;
        fill = 0;
      end
    endfunction
  endclass

  class code_reader;
    beat_t word[$];
    int unsigned position;

    function bit [31:0] get(int unsigned bits);
      int unsigned index;
      int unsigned offset;
      bit [511:0] pair;
      bit [31:0] value;
      index = position / 256;
      offset = position % 256;
      pair = '0;
      if (index < word.size()) begin
        pair[255:0] = word[index];
      end
      if (index + 1 < word.size()) begin
        pair[511:256] = word[index + 1];
      end
      pair = pair >> offset;
      value = pair[31:0];
      if (bits < 32) begin
        value = value & ((32'(1) << bits) - 1);
      end
      position += bits;
      return value;
    endfunction
  endclass

  // the coder is a class so that its methods are compiled once
  class page_codec;

    // the dictionary coder of the compressed format
    static function page_code encode_page(page_image page);
      page_code code;
      code_writer writer;
      bit [31:0] dict[16];
      code = new();
      writer = new();
      foreach (dict[i]) begin
        dict[i] = '0;
      end
      for (int g = 0; g < 128; g++) begin
        bit [15:0] vector;
        bit [31:0] value[8];
        bit [3:0] index[8];
        bit [31:0] pushed[$];
        vector = '0;
        code.group_start[g] = writer.total;
        for (int i = 0; i < 8; i++) begin
          int hit_full;
          int hit_partial;
          value[i] = page.beat[g][32*i +: 32];
          hit_full = -1;
          hit_partial = -1;
          for (int e = 15; e >= 0; e--) begin
            if (dict[e] == value[i]) begin
              hit_full = e;
            end
            if (dict[e][31:8] == value[i][31:8]) begin
              hit_partial = e;
            end
          end
          if (value[i] == 0) begin
            vector[2*i +: 2] = 2'd0;
          end else if (hit_full >= 0) begin
            vector[2*i +: 2] = 2'd1;
            index[i] = 4'(hit_full);
          end else if (hit_partial >= 0) begin
            vector[2*i +: 2] = 2'd2;
            index[i] = 4'(hit_partial);
          end else begin
            vector[2*i +: 2] = 2'd3;
          end
          code.group_class[g][i] = vector[2*i +: 2];
        end
        writer.put(32'(vector), 16);
        for (int i = 0; i < 8; i++) begin
          case (vector[2*i +: 2])
            2'd1: begin
              writer.put(32'(index[i]), 4);
            end
            2'd2: begin
              writer.put(32'(index[i]), 4);
              writer.put(32'(value[i][7:0]), 8);
              pushed.push_back(value[i]);
            end
            2'd3: begin
              writer.put(value[i], 32);
              pushed.push_back(value[i]);
            end
            default: begin
            end
          endcase
        end
        foreach (pushed[p]) begin
          for (int e = 15; e > 0; e--) begin
            dict[e] = dict[e - 1];
          end
          dict[0] = pushed[p];
        end
        code.group_bits[g] = writer.total - code.group_start[g];
      end
      writer.finish();
      code.word = writer.word;
      code.length = 32 * code.word.size();
      code.sectors = (code.length + 511) / 512;
      return code;
    endfunction

    static function page_image decode_page(beat_t word[$]);
      page_image page;
      code_reader reader;
      bit [31:0] dict[16];
      page = new();
      reader = new();
      reader.word = word;
      reader.position = 0;
      foreach (dict[i]) begin
        dict[i] = '0;
      end
      for (int g = 0; g < 128; g++) begin
        bit [15:0] vector;
        bit [31:0] pushed[$];
        vector = 16'(reader.get(16));
        for (int i = 0; i < 8; i++) begin
          bit [31:0] value;
          bit [3:0] index;
          case (vector[2*i +: 2])
            2'd0: begin
              value = '0;
            end
            2'd1: begin
              index = 4'(reader.get(4));
              value = dict[index];
            end
            2'd2: begin
              index = 4'(reader.get(4));
              value = {dict[index][31:8], 8'(reader.get(8))};
              pushed.push_back(value);
            end
            default: begin
              value = reader.get(32);
              pushed.push_back(value);
            end
          endcase
          page.beat[g][32*i +: 32] = value;
        end
        foreach (pushed[p]) begin
          for (int e = 15; e > 0; e--) begin
            dict[e] = dict[e - 1];
          end
          dict[0] = pushed[p];
        end
      end
      return page;
    endfunction

    // page content

    // mixed content: zero words, repeats of recent words (full matches), near
    // repeats (partial matches) and raw words, with raw_percent of raw words
    static function page_image mixed_page(prng rand_gen, int unsigned raw_percent,
                                             int unsigned zero_percent);
      page_image page;
      bit [31:0] recent[$];
      page = new();
      for (int w = 0; w < 1024; w++) begin
        int unsigned pick;
        bit [31:0] value;
        pick = rand_gen.below(100);
        if (pick < raw_percent || recent.size() == 0) begin
          value = rand_gen.next();
          if (value[31:8] == 0) begin
            value[31] = 1'b1;
          end
          recent.push_front(value);
        end else if (pick < raw_percent + zero_percent) begin
          value = '0;
        end else if (rand_gen.chance(70)) begin
          value = recent[rand_gen.below(recent.size() < 12 ? recent.size() : 12)];
        end else begin
          value = recent[rand_gen.below(recent.size() < 12 ? recent.size() : 12)];
          value[7:0] = 8'(rand_gen.next());
          recent.push_front(value);
        end
        if (recent.size() > 16) begin
          void'(recent.pop_back());
        end
        page.set_word(w, value);
      end
      return page;
    endfunction

    // a page whose code takes exactly the given number of sectors (9 means
    // more than eight); the raw share is searched for
    static function page_image sized_page(prng rand_gen, int unsigned sectors);
      page_image page;
      page_code code;
      int low;
      int high;
      int guess;
      if (sectors >= 9) begin
        return mixed_page(rand_gen, 100, 0);
      end
      low = 0;
      high = 100;
      guess = (sectors * 32 - 40) * 100 / 240;
      if (guess < 2) begin
        guess = 2;
      end
      if (guess > 98) begin
        guess = 98;
      end
      for (int attempt = 0; attempt < 40; attempt++) begin
        page = mixed_page(rand_gen, 32'(guess), sectors == 1 ? 85 : (sectors == 2 ? 40 : 20));
        code = encode_page(page);
        if (code.sectors == sectors) begin
          return page;
        end
        if (code.sectors > sectors) begin
          high = guess;
        end else begin
          low = guess;
        end
        if (high - low <= 1) begin
          low = low > 2 ? low - 2 : 0;
          high = high < 98 ? high + 2 : 100;
        end
        guess = (low + high) / 2;
      end
      bench_fail($sformatf("no page of %0d sectors found", sectors));
      return page;
    endfunction

    // full raw groups separated by one filler group, so that the raw groups
    // start at a new bit offset of the code word each time
    static function page_image offset_page(prng rand_gen, int unsigned filler, int unsigned lead);
      page_image page;
      bit [31:0] last_raw;
      page = new();
      last_raw = 32'h8000_0001;
      for (int g = 0; g < 128; g++) begin
        bit filler_group;
        filler_group = ((g + lead) % 2) == 1;
        for (int i = 0; i < 8; i++) begin
          bit [31:0] value;
          value = '0;
          if (!filler_group) begin
            value = rand_gen.next();
            value[31] = 1'b1;
          end else if (i == 0) begin
            value = last_raw;
          end else if ((i == 1 || i == 2) && filler == 1) begin
            value = {last_raw[31:8], last_raw[7:0] + 8'(8'h5a * i)};
          end
          page.beat[g][32*i +: 32] = value;
        end
        if (!filler_group) begin
          last_raw = page.beat[g][255:224];
        end
      end
      return page;
    endfunction

    // full raw groups first, then groups of seven raw words and one full match,
    // to put the code length on a sector boundary
    static function page_image boundary_page(prng rand_gen, int unsigned raw_groups);
      page_image page;
      bit [31:0] last_pushed;
      page = new();
      last_pushed = '0;
      for (int g = 0; g < 128; g++) begin
        for (int i = 0; i < 8; i++) begin
          bit [31:0] value;
          value = rand_gen.next();
          value[31] = 1'b1;
          if (g >= raw_groups && i == 7) begin
            value = last_pushed;
          end
          page.beat[g][32*i +: 32] = value;
        end
        last_pushed = page.beat[g][32*(g >= raw_groups ? 6 : 7) +: 32];
      end
      return page;
    endfunction

    // the first words raw, the rest zero
    static function page_image sparse_page(prng rand_gen, int unsigned raw_words);
      page_image page;
      page = new();
      for (int w = 0; w < 1024; w++) begin
        bit [31:0] value;
        value = '0;
        if (w < raw_words) begin
          value = rand_gen.next();
          value[31] = 1'b1;
        end
        page.set_word(w, value);
      end
      return page;
    endfunction

    // partial and full matches at every dictionary index, lowest index winning,
    // small words against the cleared dictionary and entries lost past index 15
    static function page_image match_page(prng rand_gen);
      page_image page;
      bit [31:0] base[16];
      page = new();
      for (int i = 0; i < 16; i++) begin
        base[i] = {8'(8'h40 + i), 16'(rand_gen.next()), 8'(rand_gen.next())};
      end
      for (int w = 0; w < 1024; w++) begin
        bit [31:0] value;
        int unsigned step;
        step = w % 64;
        if (w < 8) begin
          value = 32'(w + 1);
        end else if (step < 16) begin
          value = base[step];
        end else if (step < 32) begin
          value = base[(step * 7) % 16];
        end else if (step < 40) begin
          value = {base[step % 16][31:8], 8'(rand_gen.next())};
        end else if (step < 44) begin
          value = base[15 - (step % 4)];
        end else if (step < 48) begin
          value = 32'(rand_gen.below(256));
        end else if (step < 56) begin
          value = rand_gen.next();
          base[step % 16] = value;
        end else begin
          value = rand_gen.chance(50) ? 32'h0 : base[rand_gen.below(16)];
        end
        page.set_word(w, value);
      end
      return page;
    endfunction
  endclass

  function automatic page_code encode_page(page_image page);
    return page_codec::encode_page(page);
  endfunction

  function automatic page_image decode_page(beat_t word[$]);
    return page_codec::decode_page(word);
  endfunction

  function automatic page_image mixed_page(prng rand_gen, int unsigned raw_percent, int unsigned zero_percent);
    return page_codec::mixed_page(rand_gen, raw_percent, zero_percent);
  endfunction

  function automatic page_image sized_page(prng rand_gen, int unsigned sectors);
    return page_codec::sized_page(rand_gen, sectors);
  endfunction

  function automatic page_image offset_page(prng rand_gen, int unsigned filler, int unsigned lead);
    return page_codec::offset_page(rand_gen, filler, lead);
  endfunction

  function automatic page_image boundary_page(prng rand_gen, int unsigned raw_groups);
    return page_codec::boundary_page(rand_gen, raw_groups);
  endfunction

  function automatic page_image sparse_page(prng rand_gen, int unsigned raw_words);
    return page_codec::sparse_page(rand_gen, raw_words);
  endfunction

  function automatic page_image match_page(prng rand_gen);
    return page_codec::match_page(rand_gen);
  endfunction


  // translation-entry cache: 256 sets of 4 ways, ranks 0 (MRU) to 3
  class tec_model;
    bit valid[256][4];
    bit [23:0] tag[256][4];
    bit [1:0] rank[256][4];
    bit [1:0] rank_store_fill;
    bit [1:0] rank_load_fill;
    bit [1:0] rank_load_hit;
    bit [1:0] rank_store_hit;
    int unsigned hits;
    int unsigned misses;
    int unsigned moves[6][4];

    function void set_policy(bit [7:0] policy);
      rank_store_fill = policy[1:0];
      rank_load_fill = policy[3:2];
      rank_load_hit = policy[5:4];
      rank_store_hit = policy[7:6];
    endfunction

    function void sweep();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 0;
          tag[s][w] = '0;
          rank[s][w] = 2'(w);
        end
      end
    endfunction

    function int find(bit [31:0] page);
      for (int w = 0; w < 4; w++) begin
        if (valid[page[7:0]][w] && tag[page[7:0]][w] == page[31:8]) begin
          return w;
        end
      end
      return -1;
    endfunction

    function void move(int set, int way, bit [1:0] target);
      bit [1:0] from;
      from = rank[set][way];
      for (int w = 0; w < 4; w++) begin
        if (w != way) begin
          if (target < from && rank[set][w] >= target && rank[set][w] < from) begin
            rank[set][w] = rank[set][w] + 1;
          end
          if (target > from && rank[set][w] > from && rank[set][w] <= target) begin
            rank[set][w] = rank[set][w] - 1;
          end
        end
      end
      rank[set][way] = target;
    endfunction

    function bit lookup(bit [31:0] page, bit [7:0] opcode);
      int way;
      int set;
      set = page[7:0];
      way = find(page);
      if (way < 0) begin
        misses++;
        return 0;
      end
      hits++;
      case (opcode)
        OPC_STORE: begin
          moves[0][rank[set][way]]++;
          move(set, way, rank_store_hit);
        end
        OPC_LOAD: begin
          moves[1][rank[set][way]]++;
          move(set, way, rank_load_hit);
        end
        default: begin
          moves[2][rank[set][way]]++;
          valid[set][way] = 0;
          move(set, way, 2'd3);
        end
      endcase
      return 1;
    endfunction

    // a STORE whose STT write failed drops its page's line to rank 3
    function void drop(bit [31:0] page);
      int way;
      way = find(page);
      if (way >= 0) begin
        valid[page[7:0]][way] = 0;
        move(page[7:0], way, 2'd3);
      end
    endfunction

    // a fill that misses takes the lowest invalid way, else the way at rank 3,
    // and moves it from its own rank
    function void fill(bit [31:0] page, bit from_store);
      int way;
      int set;
      set = page[7:0];
      way = find(page);
      if (way >= 0) begin
        return;
      end
      for (int w = 3; w >= 0; w--) begin
        if (!valid[set][w]) begin
          way = w;
        end
      end
      if (way < 0) begin
        for (int w = 0; w < 4; w++) begin
          if (rank[set][w] == 3) begin
            way = w;
          end
        end
        moves[from_store ? 3 : 4][3]++;
      end else begin
        moves[5][rank[set][way]]++;
      end
      valid[set][way] = 1;
      tag[set][way] = page[31:8];
      move(set, way, from_store ? rank_store_fill : rank_load_fill);
    endfunction

    function bit permutation(int set);
      bit [3:0] seen;
      seen = '0;
      for (int w = 0; w < 4; w++) begin
        seen[rank[set][w]] = 1;
      end
      return seen == 4'hf;
    endfunction
  endclass

  // link cache: direct mapped on sector[7:0]
  class link_model;
    bit valid[256];
    bit [27:0] owner[256];
    int unsigned hits;
    int unsigned misses;

    function void sweep();
      for (int i = 0; i < 256; i++) begin
        valid[i] = 0;
        owner[i] = '0;
      end
    endfunction

    function void write(bit [27:0] sector);
      valid[sector[7:0]] = 1;
      owner[sector[7:0]] = sector;
    endfunction

    function void lookup(bit [27:0] sector);
      if (valid[sector[7:0]] && owner[sector[7:0]] == sector) begin
        hits++;
      end else begin
        misses++;
        write(sector);
      end
    endfunction

    // a walk looks up the link of every sector but the last
    function void walk(int unsigned chain[$]);
      for (int i = 0; i + 1 < chain.size(); i++) begin
        lookup(28'(chain[i]));
      end
    endfunction

    function void store_links(int unsigned chain[$]);
      for (int i = 0; i + 1 < chain.size(); i++) begin
        write(28'(chain[i]));
      end
    endfunction
  endclass

  // a stored page as the ports see it
  class page_record;
    bit valid;
    int unsigned count;
    int unsigned length;
    page_image image;
    page_code code;
    int unsigned chain[$];
    bit chain_known;
  endclass

  // an expected response, and the page a LOAD returns
  class expect_item;
    bit [7:0] id;
    bit [7:0] opcode;
    bit [31:0] page;
    bit [15:0] status_mask;
    bit check_size;
    int unsigned count;
    int unsigned length;
    bit has_beats;
    bit check_beats;
    page_image image;
    page_code code;
    longint unsigned accept_cycle;
    int unsigned serial;
    bit check_stored;
    bit tracked;
    bit beats_done;
    bit overwrite;
    int unsigned old_chain[$];
    bit old_chain_known;

    function string describe();
      return $sformatf("#%0d id=%02h op=%02h page=%0h", serial, id, opcode, page);
    endfunction
  endclass

  // the slice as the ports see it, applied in command order
  class slice_model;
    bit [31:0] page_count;
    int unsigned sector_count;
    int unsigned sector_limit;
    bit [7:0] policy;
    page_record pages[bit [31:0]];
    int unsigned live_sectors;
    int unsigned preloaded;
    // sectors that error responses kept off the stack until the next INIT:
    // lost is the LOST register, and withheld those of them that no live
    // page holds either
    int unsigned lost;
    int unsigned withheld;
    int unsigned free_level;
    int unsigned fresh_next;
    bit free_exact;
    bit [8:0] error_bits;
    int unsigned stores;
    int unsigned loads;
    int unsigned frees;
    int unsigned errors;
    int unsigned lookups;
    int unsigned walk_lookups;
    bit walk_exact;
    tec_model tec;
    link_model links;

    function new();
      tec = new();
      links = new();
      sector_limit = 8;
      policy = 8'h42;
    endfunction

    function void configure(bit [31:0] pages_in_table, int unsigned sectors, int unsigned limit,
                            bit [7:0] policy_value);
      page_count = pages_in_table;
      sector_count = sectors;
      sector_limit = limit;
      policy = policy_value;
    endfunction

    // INIT: tables cleared by software, caches swept, stack emptied
    function void init();
      pages.delete();
      live_sectors = 0;
      preloaded = 0;
      lost = 0;
      withheld = 0;
      free_level = 0;
      fresh_next = 0;
      free_exact = 1;
      walk_exact = 1;
      tec.set_policy(policy);
      tec.sweep();
      links.sweep();
    endfunction

    // core reset: counters and error bits clear as well
    function void clear_counters();
      error_bits = '0;
      stores = 0;
      loads = 0;
      frees = 0;
      errors = 0;
      lookups = 0;
      walk_lookups = 0;
      tec.hits = 0;
      tec.misses = 0;
      links.hits = 0;
      links.misses = 0;
    endfunction

    function bit is_live(bit [31:0] page);
      return pages.exists(page) && pages[page].valid;
    endfunction

    // Sectors of a table image that software wrote before the commands were
    // never handed out by the fresh-sector counter, so each of them adds one
    // to FREE_LEVEL - FRESH_NEXT once it is freed.
    function int unsigned free_sectors();
      return sector_count - live_sectors - withheld + preloaded;
    endfunction

    function void preload(bit [31:0] page, page_image image, page_code code,
                          int unsigned chain[$]);
      page_record record;
      record = new();
      record.valid = 1;
      record.count = chain.size();
      record.length = code.length;
      record.image = image;
      record.code = code;
      record.chain = chain;
      record.chain_known = 1;
      pages[page] = record;
      live_sectors += chain.size();
      preloaded += chain.size();
    endfunction

    function bit decode_error(bit [95:0] command);
      bit [7:0] opcode;
      opcode = command[7:0];
      return (opcode != OPC_STORE && opcode != OPC_LOAD && opcode != OPC_FREE) ||
             command[95:48] != 0;
    endfunction

    // the outcome a STORE of this code would have now, with no later FREE
    // alongside it
    function bit [15:0] store_outcome(bit [31:0] page, page_code code);
      int unsigned need;
      bit [15:0] mask;
      need = code.sectors < sector_limit ? code.sectors : sector_limit;
      mask = '0;
      if (free_sectors() < need) begin
        mask[S_NO_SECTOR] = 1;
        if (code.sectors > sector_limit) begin
          mask[S_TOO_LARGE] = 1;
        end
      end else if (code.sectors > sector_limit) begin
        mask[S_TOO_LARGE] = 1;
      end else begin
        mask[S_OK] = 1;
      end
      return mask;
    endfunction

    function void count_response(bit [7:0] opcode, int status);
      case (opcode)
        OPC_STORE: stores++;
        OPC_LOAD: loads++;
        OPC_FREE: frees++;
        default: begin
        end
      endcase
      if (status != S_OK) begin
        errors++;
        error_bits[status - 1] = 1;
      end
    endfunction

    // pops of k sectors and their return, as the stack counts them
    function void take_sectors(int unsigned k);
      if (k <= free_level) begin
        free_level -= k;
      end else begin
        fresh_next += k - free_level;
        free_level = 0;
      end
    endfunction

    // a command accepted at the port; bus_error names an error response that
    // the bench injects for it (1 on its sector data, 2 on its STT read)
    function expect_item accept(bit [95:0] command, page_image image, page_code code,
                                int bus_error);
      expect_item item;
      bit [31:0] page;
      bit [7:0] opcode;
      item = new();
      opcode = command[7:0];
      page = command[47:16];
      item.id = command[15:8];
      item.opcode = opcode;
      item.page = page;
      item.status_mask = '0;
      item.check_size = 1;
      item.count = 0;
      item.length = 0;
      item.has_beats = 0;
      item.check_beats = 0;
      item.image = image;
      item.code = code;
      item.check_stored = 0;
      item.tracked = 0;
      item.beats_done = 0;
      item.overwrite = 0;
      item.old_chain_known = 0;
      if (decode_error(command)) begin
        item.status_mask[S_INVALID] = 1;
        return item;
      end
      if (page >= page_count) begin
        item.status_mask[S_RANGE] = 1;
        return item;
      end
      lookups++;
      case (opcode)
        OPC_STORE: begin
          bit hit;
          hit = tec.lookup(page, OPC_STORE);
          item.count = code.sectors;
          item.length = code.length;
          item.status_mask = store_outcome(page, code);
          if (bus_error != 0 && item.status_mask[S_OK]) begin
            item.status_mask = '0;
            item.status_mask[S_BUS_ERROR] = 1;
            free_exact = 0;
            if (bus_error == 3) begin
              tec.drop(page);
            end
          end
          if (item.status_mask[S_OK]) begin
            page_record record;
            int unsigned old_count;
            old_count = 0;
            if (is_live(page)) begin
              old_count = pages[page].count;
              walk_lookups += old_count - 1;
              item.overwrite = 1;
              item.old_chain = pages[page].chain;
              item.old_chain_known = pages[page].chain_known;
            end
            take_sectors(code.sectors);
            free_level += old_count;
            live_sectors += code.sectors;
            live_sectors -= old_count;
            record = new();
            record.valid = 1;
            record.count = code.sectors;
            record.length = code.length;
            record.image = image;
            record.code = code;
            record.chain_known = 0;
            pages[page] = record;
            tec.fill(page, 1);
            item.check_stored = 1;
          end else if (item.status_mask == (16'(1) << S_NO_SECTOR)) begin
            fresh_next = sector_count;
            free_level = sector_count + preloaded - live_sectors - withheld;
            walk_exact = 0;
          end else begin
            free_exact = 0;
            walk_exact = 0;
          end
        end
        OPC_LOAD: begin
          bit hit;
          hit = tec.lookup(page, OPC_LOAD);
          if (!is_live(page)) begin
            item.status_mask[S_ABSENT] = 1;
          end else if (bus_error == 2 && !hit) begin
            item.status_mask[S_BUS_ERROR] = 1;
            item.check_size = 0;
            item.has_beats = 1;
            walk_exact = 0;
          end else begin
            item.status_mask[bus_error != 0 ? S_BUS_ERROR : S_OK] = 1;
            item.count = pages[page].count;
            item.length = pages[page].length;
            item.has_beats = 1;
            item.check_beats = bus_error == 0;
            item.image = pages[page].image;
            walk_lookups += pages[page].count - 1;
            if (pages[page].chain_known) begin
              links.walk(pages[page].chain);
            end else begin
              walk_exact = 0;
            end
            if (!hit) begin
              tec.fill(page, 0);
            end
          end
        end
        default: begin
          bit hit;
          hit = tec.lookup(page, OPC_FREE);
          if (!is_live(page)) begin
            item.status_mask[S_ABSENT] = 1;
          end else begin
            item.status_mask[S_OK] = 1;
            item.count = pages[page].count;
            item.length = pages[page].length;
            walk_lookups += pages[page].count - 1;
            if (pages[page].chain_known) begin
              links.walk(pages[page].chain);
            end else begin
              walk_exact = 0;
            end
            free_level += pages[page].count;
            live_sectors -= pages[page].count;
            pages[page].valid = 0;
          end
        end
      endcase
      return item;
    endfunction
  endclass

endpackage
