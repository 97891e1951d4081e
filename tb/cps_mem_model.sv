`timescale 1ns/1ps

module cps_mem_model
  import cps_ref_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic m_axi_awvalid,
  output logic m_axi_awready,
  input  logic [3:0] m_axi_awid,
  input  logic [39:0] m_axi_awaddr,
  input  logic [7:0] m_axi_awlen,
  input  logic [2:0] m_axi_awsize,
  input  logic [1:0] m_axi_awburst,
  input  logic m_axi_wvalid,
  output logic m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0] m_axi_wstrb,
  input  logic m_axi_wlast,
  output logic m_axi_bvalid,
  input  logic m_axi_bready,
  output logic [3:0] m_axi_bid,
  output logic [1:0] m_axi_bresp,
  input  logic m_axi_arvalid,
  output logic m_axi_arready,
  input  logic [3:0] m_axi_arid,
  input  logic [39:0] m_axi_araddr,
  input  logic [7:0] m_axi_arlen,
  input  logic [2:0] m_axi_arsize,
  input  logic [1:0] m_axi_arburst,
  output logic m_axi_rvalid,
  input  logic m_axi_rready,
  output logic [3:0] m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0] m_axi_rresp,
  output logic m_axi_rlast
);

  localparam int LATENCY = 40;

  localparam int R_NONE = 0;
  localparam int R_STT = 1;
  localparam int R_LINK = 2;
  localparam int R_SECTOR = 3;
  localparam int R_SPILL = 4;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  typedef struct {
    bit [3:0] id;
    bit [39:0] addr;
    int unsigned len;
    int region;
    longint unsigned accepted;
    int unsigned beats;
    bit [1:0] resp;
    bit decided;
    bit [255:0] data[$];
    bit [31:0] strb[$];
  } write_t;

  typedef struct {
    bit [3:0] id;
    bit [1:0] resp;
    bit [39:0] addr;
    int region;
    longint unsigned due;
  } bresp_t;

  typedef struct {
    bit [3:0] id;
    bit [39:0] addr;
    int unsigned len;
    int region;
    longint unsigned due;
    bit [1:0] resp;
  } read_t;

  typedef struct {
    longint unsigned cycle;
    bit [39:0] addr;
    int region;
  } log_t;

  // timing of the bench's sampling point after each rising edge
  real drive_delay;
  longint unsigned cycle;
  int unsigned ready_percent;
  bit [63:0] stall_seed;
  prng stall_rand;

  // regions as copied into the core at INIT
  bit [39:0] stt_base;
  bit [39:0] link_base;
  bit [39:0] sector_base;
  bit [39:0] spill_base;
  bit [31:0] page_count;
  bit [27:0] sector_count;

  // sparse storage by 32-byte line
  bit [255:0] lines[bit [34:0]];
  bit [34:0] zero_low[$];
  bit [34:0] zero_high[$];

  // error injection
  bit [39:0] error_low;
  bit [39:0] error_high;
  bit [1:0] error_resp;
  bit error_on_read;
  bit error_on_write;
  int next_error_region;
  bit next_error_write;
  bit [1:0] next_error_resp;
  bit next_error_armed;
  bit next_error_lands;
  bit injected_lands;
  bit [1:0] read_sig_resp[bit [255:0]];
  bit [1:0] write_sig_resp[bit [255:0]];
  bit error_data_zero;
  int unsigned slverr_sent;
  int unsigned decerr_sent;

  // sector ownership: a sector of a valid STT entry belongs to its page
  bit [31:0] owner[int unsigned];
  int unsigned chain_of[bit [31:0]][$];
  bit release_pending[bit [31:0]];
  bit check_owners;

  // transactions
  write_t write_q[$];
  bit [255:0] early_data[$];
  bit [31:0] early_strb[$];
  bit early_last[$];
  bresp_t b_q[$];
  read_t r_q[$];
  int unsigned r_beat;
  int unsigned outstanding[bit [34:0]];
  longint unsigned last_write_cycle[bit [34:0]];
  bit [3:0] last_write_id[bit [34:0]];
  log_t sector_reads[$];
  log_t table_writes[$];
  bit log_sector_reads;
  int unsigned sector_writes;
  int unsigned sector_reads_total;
  int unsigned table_reads_total;
  int unsigned table_writes_total;
  int unsigned spill_writes_total;
  int unsigned spill_reads_total;

  // previous cycle, for the rule that a raised valid holds until its transfer
  bit last_awvalid;
  bit last_awready;
  bit [55:0] last_aw;
  bit last_wvalid;
  bit last_wready;
  bit [288:0] last_w;
  bit last_arvalid;
  bit last_arready;
  bit [55:0] last_ar;

  bit verbose;

  initial begin
    real period;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.176;
    end
    drive_delay = period / 4;
    cycle = 0;
    ready_percent = 100;
    stall_seed = 1;
    stall_rand = new(1);
    check_owners = 1;
    log_sector_reads = 0;
    clear_errors();
    clear_transactions();
    slverr_sent = 0;
    decerr_sent = 0;
    sector_writes = 0;
    sector_reads_total = 0;
    table_reads_total = 0;
    table_writes_total = 0;
    spill_writes_total = 0;
    spill_reads_total = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_arready = 0;
    m_axi_bvalid = 0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rvalid = 0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 0;
  end

  // configuration and bench access

  function automatic void configure(bit [39:0] stt, bit [39:0] link, bit [39:0] sector,
                                    bit [39:0] spill, bit [31:0] pages, bit [27:0] sectors);
    stt_base = stt;
    link_base = link;
    sector_base = sector;
    spill_base = spill;
    page_count = pages;
    sector_count = sectors;
  endfunction

  function automatic void set_stalls(int unsigned percent, bit [63:0] seed);
    ready_percent = percent;
    stall_rand = new(seed);
  endfunction

  // the STT region reads as zero from here on, as software clears it
  function automatic void clear_stt(bit [39:0] base, bit [31:0] pages);
    bit [34:0] first;
    bit [34:0] last;
    bit [39:0] top;
    bit [34:0] keys[$];
    top = base + 40'(pages) * 8 - 1;
    first = base[39:5];
    last = top[39:5];
    foreach (lines[key]) begin
      if (key >= first && key <= last) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      lines.delete(keys[i]);
    end
    zero_low.push_back(first);
    zero_high.push_back(last);
  endfunction

  function automatic void clear_owners();
    owner.delete();
    chain_of.delete();
    release_pending.delete();
  endfunction

  function automatic void clear_errors();
    error_low = '1;
    error_high = '0;
    error_resp = OKAY;
    error_on_read = 0;
    error_on_write = 0;
    next_error_armed = 0;
    next_error_lands = 0;
    error_data_zero = 0;
    read_sig_resp.delete();
    write_sig_resp.delete();
  endfunction

  function automatic void clear_transactions();
    write_q.delete();
    early_data.delete();
    early_strb.delete();
    early_last.delete();
    b_q.delete();
    r_q.delete();
    r_beat = 0;
    outstanding.delete();
    last_awvalid = 0;
    last_wvalid = 0;
    last_arvalid = 0;
    last_awready = 0;
    last_wready = 0;
    last_arready = 0;
  endfunction

  function automatic void set_error_range(bit [39:0] low, bit [39:0] high, bit [1:0] resp,
                                          bit on_read, bit on_write);
    error_low = low;
    error_high = high;
    error_resp = resp;
    error_on_read = on_read;
    error_on_write = on_write;
  endfunction

  // an armed write error can leave the write applied, as a partial-strobe
  // write that the memory controller merged before it failed
  function automatic void arm_next(int region, bit is_write, bit [1:0] resp, bit lands = 0);
    next_error_region = region;
    next_error_write = is_write;
    next_error_resp = resp;
    next_error_lands = lands;
    next_error_armed = 1;
  endfunction

  function automatic void arm_read_signature(bit [255:0] signature, bit [1:0] resp);
    read_sig_resp[signature] = resp;
  endfunction

  function automatic void arm_write_signature(bit [255:0] signature, bit [1:0] resp);
    write_sig_resp[signature] = resp;
  endfunction

  // a read answered with an error need not carry the line's data, so the
  // bench can have such beats carry zeros
  function automatic void zero_error_data(bit on);
    error_data_zero = on;
  endfunction

  function automatic bit read_signature_armed(bit [255:0] signature);
    return read_sig_resp.exists(signature);
  endfunction

  function automatic bit idle();
    return write_q.size() == 0 && b_q.size() == 0 && r_q.size() == 0 && early_data.size() == 0;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("memory: %0d writes open, %0d early beats, %0d B, %0d reads, cycle %0d",
                     write_q.size(), early_data.size(), b_q.size(), r_q.size(), cycle);
    if (write_q.size() > 0) begin
      text = {text, $sformatf("; write %010h len %0d has %0d beats, accepted %0d", write_q[0].addr,
                              write_q[0].len, write_q[0].beats, write_q[0].accepted)};
    end
    if (b_q.size() > 0) begin
      text = {text, $sformatf("; B id %0d due %0d", b_q[0].id, b_q[0].due)};
    end
    if (r_q.size() > 0) begin
      text = {text, $sformatf("; read %010h len %0d beat %0d due %0d", r_q[0].addr, r_q[0].len,
                              r_beat, r_q[0].due)};
    end
    return text;
  endfunction

  function automatic bit [255:0] pattern(bit [34:0] key);
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = 32'(key) * 32'h9e37_79b1 + 32'(i) * 32'h0101_0101 + 32'h5bd1_e995;
    end
    return value;
  endfunction

  function automatic bit in_zero_range(bit [34:0] key);
    foreach (zero_low[i]) begin
      if (key >= zero_low[i] && key <= zero_high[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit [255:0] read_line(bit [39:0] addr);
    bit [34:0] key;
    key = addr[39:5];
    if (lines.exists(key)) begin
      return lines[key];
    end
    if (in_zero_range(key)) begin
      return '0;
    end
    return pattern(key);
  endfunction

  function automatic bit [63:0] read_stt(bit [31:0] page);
    bit [39:0] addr;
    bit [255:0] line;
    addr = stt_base + 40'(page) * 8;
    line = read_line(addr);
    return line[64*addr[4:3] +: 64];
  endfunction

  function automatic bit [31:0] read_link(int unsigned sector);
    bit [39:0] addr;
    bit [255:0] line;
    addr = link_base + 40'(sector) * 4;
    line = read_line(addr);
    return line[32*addr[4:2] +: 32];
  endfunction

  function automatic bit [255:0] read_sector_beat(int unsigned sector, int unsigned beat);
    return read_line(sector_base + 40'(sector) * 512 + 40'(beat) * 32);
  endfunction

  // the chain of an entry as the link table in memory holds it
  function automatic bit chain_from(bit [27:0] head, int unsigned count, ref int unsigned chain[$],
                                    output string problem);
    int unsigned sector;
    chain.delete();
    problem = "";
    sector = head;
    for (int i = 0; i < count; i++) begin
      bit [31:0] link;
      if (sector >= sector_count) begin
        problem = $sformatf("sector %0d of the chain is outside SECTOR_COUNT %0d", sector,
                            sector_count);
        return 0;
      end
      foreach (chain[j]) begin
        if (chain[j] == sector) begin
          problem = $sformatf("sector %0d appears twice in the chain", sector);
          return 0;
        end
      end
      chain.push_back(sector);
      if (i + 1 < count) begin
        link = read_link(sector);
        if (link[31:28] != 0) begin
          problem = $sformatf("link of sector %0d has bits 31:28 set (%08h)", sector, link);
          return 0;
        end
        sector = link[27:0];
      end
    end
    return 1;
  endfunction

  // a stored page as a table image that software wrote holds it
  function automatic void preload_page(bit [31:0] page, int unsigned chain[$], page_code code);
    bit [39:0] addr;
    bit [255:0] line;
    addr = stt_base + 40'(page) * 8;
    line = read_line(addr);
    line[64*addr[4:3] +: 64] = {1'b1, 15'd0, 16'(code.length), 4'(chain.size()), 28'(chain[0])};
    lines[addr[39:5]] = line;
    for (int i = 0; i + 1 < chain.size(); i++) begin
      bit [39:0] link;
      link = link_base + 40'(chain[i]) * 4;
      line = read_line(link);
      line[32*link[4:2] +: 32] = 32'(chain[i + 1]);
      lines[link[39:5]] = line;
    end
    foreach (chain[s]) begin
      for (int b = 0; b < 16; b++) begin
        bit [39:0] beat;
        beat = sector_base + 40'(chain[s]) * 512 + 40'(b) * 32;
        lines[beat[39:5]] = 16 * s + b < code.word.size() ? code.word[16 * s + b] : '0;
      end
    end
    stt_written({addr[39:5], 5'd0}, 32'hff << (8 * addr[4:3]));
  endfunction

  function automatic void release_page(bit [31:0] page);
    if (chain_of.exists(page)) begin
      foreach (chain_of[page][i]) begin
        if (owner.exists(chain_of[page][i]) && owner[chain_of[page][i]] == page) begin
          owner.delete(chain_of[page][i]);
        end
      end
      chain_of.delete(page);
    end
    if (release_pending.exists(page)) begin
      release_pending.delete(page);
    end
  endfunction

  // the chain of a page whose entry in memory is still valid belongs to the
  // page again, as after a FREE whose STT clear failed
  function automatic void claim_page(bit [31:0] page);
    bit [39:0] addr;
    addr = stt_base + 40'(page) * 8;
    stt_written({addr[39:5], 5'd0}, 32'hff << (8 * addr[4:3]));
  endfunction

  function automatic void mark_release_pending(bit [31:0] page);
    release_pending[page] = 1;
  endfunction

  function automatic int region_of(bit [39:0] low, bit [39:0] high);
    if (low >= stt_base && high < stt_base + 40'(page_count) * 8) begin
      return R_STT;
    end
    if (low >= link_base && high < link_base + 40'(sector_count) * 4) begin
      return R_LINK;
    end
    if (low >= sector_base && high < sector_base + 40'(sector_count) * 512) begin
      return R_SECTOR;
    end
    if (low >= spill_base && high < spill_base + 40'(sector_count) * 4) begin
      return R_SPILL;
    end
    return R_NONE;
  endfunction

  // a read starts inside a region; table lines may run past its end
  function automatic int read_region(bit [39:0] addr, int unsigned len);
    bit [39:0] high;
    high = addr + 40'(len + 1) * 32 - 1;
    if (len == 0) begin
      if (region_of(addr, addr) == R_STT || region_of(addr, addr) == R_LINK ||
          region_of(addr, addr) == R_SPILL) begin
        return region_of(addr, addr);
      end
      return R_NONE;
    end
    return region_of(addr, high);
  endfunction

  function automatic string region_name(int region);
    case (region)
      R_STT: return "STT";
      R_LINK: return "link";
      R_SECTOR: return "sector";
      R_SPILL: return "spill";
      default: return "none";
    endcase
  endfunction

  function automatic bit [1:0] injected(bit [39:0] addr, int region, bit is_write);
    injected_lands = 0;
    if ((is_write ? error_on_write : error_on_read) && addr >= error_low && addr <= error_high) begin
      return error_resp;
    end
    if (next_error_armed && next_error_write == is_write && next_error_region == region) begin
      next_error_armed = 0;
      injected_lands = next_error_lands;
      return next_error_resp;
    end
    return OKAY;
  endfunction

  function automatic void count_error(bit [1:0] resp);
    if (resp == SLVERR) begin
      slverr_sent++;
    end
    if (resp == DECERR) begin
      decerr_sent++;
    end
  endfunction

  // checks of a write address
  function automatic void accept_write(bit [3:0] id, bit [39:0] addr, bit [7:0] len, bit [2:0] size,
                                       bit [1:0] burst);
    write_t entry;
    if (size != 3'b101 || burst != 2'b01) begin
      bench_fail($sformatf("memory: write at %010h has size %0d burst %0d", addr, size, burst));
    end
    entry.id = id;
    entry.addr = addr;
    entry.len = len;
    entry.accepted = cycle;
    entry.beats = 0;
    entry.decided = 0;
    entry.resp = OKAY;
    if (len == 15) begin
      entry.region = region_of(addr, addr + 511);
      if (entry.region != R_SECTOR || addr[8:0] != 0) begin
        bench_fail($sformatf("memory: 16-beat write at %010h is not a sector of the sector area",
                             addr));
      end else if (check_owners && owner.exists(32'((addr - sector_base) >> 9)) &&
                   !release_pending.exists(owner[32'((addr - sector_base) >> 9)])) begin
        bench_fail($sformatf("memory: write into sector %0d, which belongs to live page %0h",
                             (addr - sector_base) >> 9,
                             owner[32'((addr - sector_base) >> 9)]));
      end
      sector_writes++;
    end else if (len == 0) begin
      entry.region = region_of(addr, addr);
      if (addr[4:0] != 0) begin
        bench_fail($sformatf("memory: table write at %010h is not line aligned", addr));
      end
      if (entry.region == R_STT || entry.region == R_LINK || entry.region == R_SPILL) begin
        last_write_cycle[addr[39:5]] = cycle;
        last_write_id[addr[39:5]] = id;
      end
      if (entry.region == R_STT || entry.region == R_LINK) begin
        outstanding[addr[39:5]] = outstanding.exists(addr[39:5]) ? outstanding[addr[39:5]] + 1 : 1;
        table_writes_total++;
      end else if (entry.region == R_SPILL) begin
        outstanding[addr[39:5]] = outstanding.exists(addr[39:5]) ? outstanding[addr[39:5]] + 1 : 1;
        spill_writes_total++;
      end
    end else begin
      entry.region = R_NONE;
      bench_fail($sformatf("memory: write at %010h has length %0d beats", addr, len + 1));
    end
    write_q.push_back(entry);
    match_beats();
  endfunction

  // the strobed bytes of a beat lie in the region of the transaction
  function automatic void check_beat(write_t entry, int unsigned beat, bit [255:0] data,
                                     bit [31:0] strb);
    bit [39:0] addr;
    int first;
    int last;
    addr = entry.addr + 40'(beat) * 32;
    first = -1;
    last = -1;
    for (int b = 0; b < 32; b++) begin
      if (strb[b]) begin
        if (first < 0) begin
          first = b;
        end
        last = b;
      end
    end
    if (entry.region == R_SECTOR) begin
      if (strb != '1) begin
        bench_fail($sformatf("memory: sector beat at %010h has strobes %08h", addr, strb));
      end
      return;
    end
    if (first < 0) begin
      return;
    end
    if (region_of(addr + 40'(first), addr + 40'(last)) == R_NONE) begin
      bench_fail($sformatf("memory: write of bytes %0d..%0d at %010h lies outside the regions",
                           first, last, addr));
      return;
    end
    case (region_of(addr + 40'(first), addr + 40'(last)))
      R_STT: begin
        if (first % 8 != 0 || last != first + 7) begin
          bench_fail($sformatf("memory: STT write at %010h has strobes %08h", addr, strb));
        end
        for (int b = first; b <= last; b++) begin
          if (!strb[b]) begin
            bench_fail($sformatf("memory: STT write at %010h has strobes %08h", addr, strb));
            break;
          end
        end
      end
      R_LINK: begin
        if (first % 4 != 0 || last != first + 3 || strb[first +: 4] != 4'hf) begin
          bench_fail($sformatf("memory: link write at %010h has strobes %08h", addr, strb));
        end else if (data[8*first + 28 +: 4] != 0) begin
          bench_fail($sformatf("memory: link write at %010h has bits 31:28 set", addr));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // a complete write lands in memory unless its response is an error that
  // was armed to leave it unapplied
  function automatic void commit(write_t entry);
    bit [255:0] first;
    bit lands;
    first = entry.data[0];
    lands = 0;
    if (entry.region == R_SECTOR && write_sig_resp.exists(first)) begin
      entry.resp = write_sig_resp[first];
    end
    if (entry.resp == OKAY) begin
      entry.resp = injected(entry.addr, entry.region, 1);
      lands = injected_lands;
    end
    if (verbose && entry.resp != OKAY) begin
      $display("memory: cycle %0d write %010h %0s answered %0d, %0s", cycle, entry.addr,
               region_name(entry.region), entry.resp, lands ? "applied" : "not applied");
    end
    if (entry.resp == OKAY || lands) begin
      for (int beat = 0; beat <= entry.len; beat++) begin
        bit [34:0] key;
        bit [255:0] line;
        key = 35'((entry.addr + 40'(beat) * 32) >> 5);
        line = read_line(entry.addr + 40'(beat) * 32);
        for (int b = 0; b < 32; b++) begin
          if (entry.strb[beat][b]) begin
            line[8*b +: 8] = entry.data[beat][8*b +: 8];
          end
        end
        lines[key] = line;
      end
      if (entry.region == R_STT) begin
        stt_written(entry.addr, entry.strb[0]);
      end
    end
    count_error(entry.resp);
    b_q.push_back('{id: entry.id, resp: entry.resp, addr: entry.addr, region: entry.region,
                    due: (entry.accepted + LATENCY > cycle + 1) ? entry.accepted + LATENCY : cycle + 1});
  endfunction

  // an STT entry written valid claims its chain for its page
  function automatic void stt_written(bit [39:0] addr, bit [31:0] strb);
    for (int e = 0; e < 4; e++) begin
      bit [63:0] entry;
      bit [31:0] page;
      int unsigned chain[$];
      string problem;
      if (strb[8*e +: 8] == 0) begin
        continue;
      end
      page = 32'(((addr - stt_base) >> 3) + 40'(e));
      entry = read_stt(page);
      if (verbose) begin
        $display("memory: cycle %0d STT entry of page %0h written %016h", cycle, page, entry);
      end
      release_page(page);
      if (!entry[63]) begin
        if (entry != 0) begin
          bench_fail($sformatf("memory: STT entry of page %0h written invalid but not zero: %016h",
                               page, entry));
        end
        continue;
      end
      if (entry[62:48] != 0 || entry[31:28] == 0 || entry[31:28] > 8 || entry[36:32] != 0 ||
          entry[47:32] == 0 || (int'(entry[47:32]) + 511) / 512 != int'(entry[31:28])) begin
        bench_fail($sformatf("memory: STT entry of page %0h is malformed: %016h", page, entry));
        continue;
      end
      if (!chain_from(entry[27:0], entry[31:28], chain, problem)) begin
        bench_fail($sformatf("memory: STT entry of page %0h: %0s", page, problem));
        continue;
      end
      foreach (chain[i]) begin
        if (check_owners && owner.exists(chain[i]) && owner[chain[i]] != page &&
            !release_pending.exists(owner[chain[i]])) begin
          bench_fail($sformatf("memory: sector %0d is shared by live pages %0h and %0h", chain[i],
                               owner[chain[i]], page));
        end
        owner[chain[i]] = page;
      end
      chain_of[page] = chain;
    end
  endfunction

  function automatic void accept_read(bit [3:0] id, bit [39:0] addr, bit [7:0] len, bit [2:0] size,
                                      bit [1:0] burst);
    read_t entry;
    longint unsigned due;
    if (size != 3'b101 || burst != 2'b01) begin
      bench_fail($sformatf("memory: read at %010h has size %0d burst %0d", addr, size, burst));
    end
    entry.id = id;
    entry.addr = addr;
    entry.len = len;
    entry.region = read_region(addr, len);
    if (verbose) begin
      $display("memory: cycle %0d read %010h len %0d %0s", cycle, addr, len,
               region_name(entry.region));
    end
    if (len == 15) begin
      if (entry.region != R_SECTOR || addr[8:0] != 0) begin
        bench_fail($sformatf("memory: 16-beat read at %010h is not a sector of the sector area",
                             addr));
      end
      sector_reads_total++;
      if (log_sector_reads) begin
        sector_reads.push_back('{cycle: cycle, addr: addr, region: entry.region});
      end
    end else if (len == 0) begin
      if (entry.region == R_NONE || addr[4:0] != 0) begin
        bench_fail($sformatf("memory: table read at %010h is outside the table regions", addr));
      end
      if (entry.region == R_SPILL) begin
        spill_reads_total++;
      end else begin
        table_reads_total++;
      end
      if (outstanding.exists(addr[39:5]) && outstanding[addr[39:5]] > 0) begin
        bench_fail($sformatf("memory: read of %0s line %010h (ARID %0d) while a write to it (AWID %0d, address accepted in cycle %0d) awaits its response",
                             region_name(entry.region), addr, id, last_write_id[addr[39:5]],
                             last_write_cycle[addr[39:5]]));
      end
    end else begin
      bench_fail($sformatf("memory: read at %010h has length %0d beats", addr, len + 1));
    end
    entry.resp = injected(addr, entry.region, 0);
    if (entry.region == R_SECTOR && entry.resp == OKAY && read_sig_resp.exists(read_line(addr))) begin
      entry.resp = read_sig_resp[read_line(addr)];
    end
    due = cycle + LATENCY;
    entry.due = due;
    r_q.push_back(entry);
  endfunction

  // W beats are matched to write addresses in order, and may come first
  function automatic void take_beat(bit [255:0] data, bit [31:0] strb, bit last);
    early_data.push_back(data);
    early_strb.push_back(strb);
    early_last.push_back(last);
    match_beats();
  endfunction

  function automatic void match_beats();
    while (early_data.size() > 0) begin
      int index;
      index = -1;
      foreach (write_q[i]) begin
        if (write_q[i].beats <= write_q[i].len) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        break;
      end
      check_beat(write_q[index], write_q[index].beats, early_data[0], early_strb[0]);
      if (early_last[0] != (write_q[index].beats == write_q[index].len)) begin
        bench_fail($sformatf("memory: WLAST %0d on beat %0d of the write at %010h", early_last[0],
                             write_q[index].beats, write_q[index].addr));
      end
      write_q[index].data.push_back(early_data.pop_front());
      write_q[index].strb.push_back(early_strb.pop_front());
      void'(early_last.pop_front());
      write_q[index].beats++;
    end
    while (write_q.size() > 0 && write_q[0].beats > write_q[0].len) begin
      commit(write_q[0]);
      void'(write_q.pop_front());
    end
  endfunction

  function automatic bit ready_now();
    if (ready_percent >= 100) begin
      return 1;
    end
    return stall_rand.below(100) < ready_percent;
  endfunction

  // one cycle of the memory, evaluated after the rising edge
  function automatic void step();
    bit awready;
    bit wready;
    bit arready;
    bit awhs;
    bit whs;
    bit arhs;
    if (!rst_n) begin
      clear_transactions();
      m_axi_awready = 0;
      m_axi_wready = 0;
      m_axi_arready = 0;
      m_axi_bvalid = 0;
      m_axi_rvalid = 0;
      m_axi_rlast = 0;
      return;
    end

    // valid holds until its transfer
    if (last_awvalid && !last_awready &&
        (!m_axi_awvalid || last_aw != {m_axi_awid, m_axi_awaddr, m_axi_awlen})) begin
      bench_fail("memory: AWVALID or the write address changed before its transfer");
    end
    if (last_wvalid && !last_wready &&
        (!m_axi_wvalid || last_w != {m_axi_wdata, m_axi_wstrb, m_axi_wlast})) begin
      bench_fail("memory: WVALID or the write data changed before its transfer");
    end
    if (last_arvalid && !last_arready &&
        (!m_axi_arvalid || last_ar != {m_axi_arid, m_axi_araddr, m_axi_arlen})) begin
      bench_fail("memory: ARVALID or the read address changed before its transfer");
    end

    awready = ready_now();
    wready = ready_now();
    arready = ready_now();
    m_axi_awready = awready;
    m_axi_wready = wready;
    m_axi_arready = arready;
    awhs = m_axi_awvalid && awready;
    whs = m_axi_wvalid && wready;
    arhs = m_axi_arvalid && arready;
    last_awvalid = m_axi_awvalid;
    last_awready = awready;
    last_aw = {m_axi_awid, m_axi_awaddr, m_axi_awlen};
    last_wvalid = m_axi_wvalid;
    last_wready = wready;
    last_w = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    last_arvalid = m_axi_arvalid;
    last_arready = arready;
    last_ar = {m_axi_arid, m_axi_araddr, m_axi_arlen};

    // write response
    if (b_q.size() > 0 && b_q[0].due <= cycle) begin
      m_axi_bvalid = 1;
      m_axi_bid = b_q[0].id;
      m_axi_bresp = b_q[0].resp;
      if (!m_axi_bready) begin
        bench_fail("memory: BREADY low outside the core reset");
      end else begin
        if (b_q[0].region != R_SECTOR && outstanding.exists(b_q[0].addr[39:5])) begin
          outstanding[b_q[0].addr[39:5]]--;
        end
        void'(b_q.pop_front());
      end
    end else begin
      m_axi_bvalid = 0;
    end

    // read data, one beat a cycle
    if (r_q.size() > 0 && r_q[0].due <= cycle) begin
      m_axi_rvalid = 1;
      m_axi_rid = r_q[0].id;
      m_axi_rdata = read_line(r_q[0].addr + 40'(r_beat) * 32);
      if (error_data_zero && r_q[0].resp != OKAY) begin
        m_axi_rdata = '0;
      end
      m_axi_rresp = r_q[0].resp;
      m_axi_rlast = r_beat == r_q[0].len;
      if (!m_axi_rready) begin
        bench_fail("memory: RREADY low outside the core reset");
      end else begin
        if (r_beat == 0) begin
          count_error(r_q[0].resp);
        end
        if (r_beat == r_q[0].len) begin
          void'(r_q.pop_front());
          r_beat = 0;
          if (r_q.size() > 0 && r_q[0].due <= cycle) begin
            r_q[0].due = cycle + 1;
          end
        end else begin
          r_beat++;
        end
      end
    end else begin
      m_axi_rvalid = 0;
      m_axi_rlast = 0;
    end

    // a write is earlier than a read only when its address came in an
    // earlier cycle; addresses taken in one cycle have no order
    if (arhs) begin
      accept_read(m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
    end
    if (awhs) begin
      accept_write(m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
    end
    if (whs) begin
      take_beat(m_axi_wdata, m_axi_wstrb, m_axi_wlast);
    end
  endfunction

  always begin
    @(posedge clk);
    #(drive_delay);
    cycle++;
    step();
  end

endmodule
