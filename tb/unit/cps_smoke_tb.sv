`timescale 1ns/1ps
module cps_smoke_tb;

  logic clk = 0;
  always #0.588 clk = ~clk;

  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1;
  logic [63:0] rsp_data;
  logic pgi_valid = 0;
  logic pgi_ready;
  logic [255:0] pgi_data = '0;
  logic pgi_last = 0;
  logic pgo_valid;
  logic pgo_ready = 1;
  logic [255:0] pgo_data;
  logic pgo_last;
  logic awvalid, awready, wvalid, wready, wlast, bvalid, bready, arvalid, arready, rvalid, rready, rlast;
  logic [3:0] awid, bid, arid, rid;
  logic [39:0] awaddr, araddr;
  logic [7:0] awlen, arlen;
  logic [2:0] awsize, arsize;
  logic [1:0] awburst, arburst, bresp, rresp;
  logic [255:0] wdata, rdata;
  logic [31:0] wstrb;
  logic l_awvalid = 0, l_awready, l_wvalid = 0, l_wready, l_bvalid, l_bready = 1;
  logic l_arvalid = 0, l_arready, l_rvalid, l_rready = 1;
  logic [11:0] l_awaddr = 0, l_araddr = 0;
  logic [31:0] l_wdata = 0, l_rdata;
  logic [3:0] l_wstrb = 4'hf;
  logic [1:0] l_bresp, l_rresp;
  logic phase;
  logic [7:0] scan_out;

  cps dut (
    .clk(clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data),
    .pgi_valid(pgi_valid), .pgi_ready(pgi_ready), .pgi_data(pgi_data), .pgi_last(pgi_last),
    .pgo_valid(pgo_valid), .pgo_ready(pgo_ready), .pgo_data(pgo_data), .pgo_last(pgo_last),
    .m_axi_awvalid(awvalid), .m_axi_awready(awready), .m_axi_awid(awid), .m_axi_awaddr(awaddr),
    .m_axi_awlen(awlen), .m_axi_awsize(awsize), .m_axi_awburst(awburst),
    .m_axi_wvalid(wvalid), .m_axi_wready(wready), .m_axi_wdata(wdata), .m_axi_wstrb(wstrb), .m_axi_wlast(wlast),
    .m_axi_bvalid(bvalid), .m_axi_bready(bready), .m_axi_bid(bid), .m_axi_bresp(bresp),
    .m_axi_arvalid(arvalid), .m_axi_arready(arready), .m_axi_arid(arid), .m_axi_araddr(araddr),
    .m_axi_arlen(arlen), .m_axi_arsize(arsize), .m_axi_arburst(arburst),
    .m_axi_rvalid(rvalid), .m_axi_rready(rready), .m_axi_rid(rid), .m_axi_rdata(rdata),
    .m_axi_rresp(rresp), .m_axi_rlast(rlast),
    .s_axil_awvalid(l_awvalid), .s_axil_awready(l_awready), .s_axil_awaddr(l_awaddr),
    .s_axil_wvalid(l_wvalid), .s_axil_wready(l_wready), .s_axil_wdata(l_wdata), .s_axil_wstrb(l_wstrb),
    .s_axil_bvalid(l_bvalid), .s_axil_bready(l_bready), .s_axil_bresp(l_bresp),
    .s_axil_arvalid(l_arvalid), .s_axil_arready(l_arready), .s_axil_araddr(l_araddr),
    .s_axil_rvalid(l_rvalid), .s_axil_rready(l_rready), .s_axil_rdata(l_rdata), .s_axil_rresp(l_rresp),
    .reg_clk_phase(phase), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // memory: fixed latency, in order per channel
  logic [255:0] mem [logic [34:0]];
  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  typedef struct { int unsigned due; logic [3:0] id; logic [39:0] addr; logic [7:0] len; } req_t;
  req_t rq[$];
  req_t wq[$];
  req_t bq[$];
  assign awready = 1;
  assign arready = 1;
  assign wready = 1;
  int beat = 0;
  logic [39:0] waddr;
  int wbeat = 0;

  always @(posedge clk) begin
    if (arvalid && arready) rq.push_back('{cycle + 40, arid, araddr, arlen});
    if (awvalid && awready) wq.push_back('{cycle, awid, awaddr, awlen});
  end

  // write data follows address order, and may lead it
  typedef struct { logic [255:0] data; logic [31:0] strb; logic last; } wbeat_t;
  wbeat_t wd[$];
  always @(posedge clk) begin
    if (wvalid && wready) wd.push_back('{wdata, wstrb, wlast});
    while (wd.size() > 0 && wq.size() > 0) begin
      waddr = wq[0].addr + 32 * wbeat;
      for (int b = 0; b < 32; b++) begin
        if (wd[0].strb[b]) begin
          logic [255:0] line;
          line = mem.exists(waddr[39:5]) ? mem[waddr[39:5]] : '0;
          line[8*b +: 8] = wd[0].data[8*b +: 8];
          mem[waddr[39:5]] = line;
        end
      end
      if (wbeat == int'(wq[0].len)) begin
        if (!wd[0].last) $fatal(1, "wlast missing");
        bq.push_back('{cycle + 40, wq[0].id, wq[0].addr, 0});
        void'(wq.pop_front());
        wbeat = 0;
      end else begin
        wbeat++;
      end
      void'(wd.pop_front());
    end
  end

  always @(posedge clk) begin
    bvalid <= 0;
    if (bq.size() > 0 && bq[0].due <= cycle) begin
      bvalid <= 1;
      bid <= bq[0].id;
      bresp <= 0;
      void'(bq.pop_front());
    end
  end

  always @(posedge clk) begin
    rvalid <= 0;
    if (rq.size() > 0 && rq[0].due <= cycle) begin
      logic [39:0] a;
      a = rq[0].addr + 32 * beat;
      rvalid <= 1;
      rid <= rq[0].id;
      rresp <= 0;
      rdata <= mem.exists(a[39:5]) ? mem[a[39:5]] : '0;
      rlast <= (beat == rq[0].len);
      if (beat == rq[0].len) begin
        beat = 0;
        void'(rq.pop_front());
      end else begin
        beat++;
      end
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk iff phase);
    l_awvalid <= 1;
    l_wvalid <= 1;
    l_awaddr <= addr;
    l_wdata <= data;
    do @(posedge clk); while (!l_bvalid);
    l_awvalid <= 0;
    l_wvalid <= 0;
    repeat (4) @(posedge clk);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge clk iff phase);
    l_arvalid <= 1;
    l_araddr <= addr;
    do @(posedge clk); while (!l_rvalid);
    data = l_rdata;
    l_arvalid <= 0;
    repeat (4) @(posedge clk);
  endtask

  logic [255:0] page [0:127];
  int errors = 0;

  // transfer trace, to compare two builds
  always @(posedge clk) begin
    if ($test$plusargs("trace_axi")) begin
      if (awvalid && awready) $display("T%0d AW id %h addr %h len %0d", cycle, awid, awaddr, awlen);
      if (wvalid && wready) $display("T%0d W strb %h last %b data %h", cycle, wstrb, wlast, wdata[63:0]);
      if (arvalid && arready) $display("T%0d AR id %h addr %h len %0d", cycle, arid, araddr, arlen);
    end
  end

  task automatic make_page(input int kind);
    for (int b = 0; b < 128; b++) begin
      for (int w = 0; w < 8; w++) begin
        case (kind)
          0: page[b][32*w +: 32] = 0;
          1: page[b][32*w +: 32] = (w % 3 == 0) ? 32'h0 : 32'h1234_5600 + (b % 8);
          2: page[b][32*w +: 32] = {24'h00ab_cd, 8'($urandom)};
          default: page[b][32*w +: 32] = $urandom;
        endcase
      end
    end
  endtask

  task automatic send_cmd(input logic [7:0] op, input logic [7:0] id, input logic [31:0] pg);
    cmd_data <= {48'h0, pg, id, op};
    cmd_valid <= 1;
    do @(posedge clk); while (!cmd_ready);
    cmd_valid <= 0;
  endtask

  task automatic send_page();
    for (int b = 0; b < 128; b++) begin
      pgi_valid <= 1;
      pgi_data <= page[b];
      pgi_last <= (b == 127);
      do @(posedge clk); while (!pgi_ready);
    end
    pgi_valid <= 0;
  endtask

  task automatic get_rsp(output logic [63:0] r);
    do @(posedge clk); while (!rsp_valid);
    r = rsp_data;
  endtask

  task automatic check_page();
    for (int b = 0; b < 128; b++) begin
      do @(posedge clk); while (!pgo_valid);
      if (pgo_data !== page[b]) begin
        errors++;
        if (errors < 5) $display("beat %0d differs: %h vs %h", b, pgo_data, page[b]);
      end
      if (pgo_last !== (b == 127)) errors++;
    end
  endtask

  logic [63:0] r;
  logic [31:0] v;

  initial begin
    repeat (10) @(posedge clk);
    core_rst_n <= 1;
    reg_rst_n <= 1;
    repeat (300) @(posedge clk);
    reg_write(12'h010, 32'h0001_0000);
    reg_write(12'h018, 32'h0002_0000);
    reg_write(12'h020, 32'h0010_0000);
    reg_write(12'h028, 32'h0003_0000);
    reg_write(12'h030, 32'd1024);
    reg_write(12'h034, 32'd4096);
    reg_write(12'h000, 32'h2);
    do reg_read(12'h000, v); while (v[1]);
    reg_write(12'h000, 32'h1);
    reg_read(12'h004, v);
    $display("status %h", v);
    for (int k = 0; k < 4; k++) begin
      make_page(k);
      fork
        send_cmd(8'h01, 8'(k), 32'(5 + k));
        send_page();
      join
      get_rsp(r);
      $display("store rsp %h", r);
      send_cmd(8'h02, 8'(k + 16), 32'(5 + k));
      if (r[19:16] == 0) begin
        fork
          check_page();
          get_rsp(r);
        join
      end else begin
        get_rsp(r);
      end
      $display("load rsp %h", r);
    end
    send_cmd(8'h03, 8'h40, 32'd5);
    get_rsp(r);
    $display("free rsp %h", r);
    send_cmd(8'h02, 8'h41, 32'd5);
    get_rsp(r);
    $display("load after free rsp %h", r);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL %0d", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
