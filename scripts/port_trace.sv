// one line a clk edge: the cycle, the valids and readies, and a hash of
// each payload while its valid is high
module port_trace (
  input logic clk,
  input logic cmd_ready, rsp_valid, input logic [63:0] rsp_data,
  input logic pgi_ready, pgo_valid, input logic [255:0] pgo_data, input logic pgo_last,
  input logic awvalid, input logic [3:0] awid, input logic [39:0] awaddr, input logic [7:0] awlen, input logic [2:0] awsize, input logic [1:0] awburst,
  input logic wvalid, input logic [255:0] wdata, input logic [31:0] wstrb, input logic wlast,
  input logic bready, arvalid, input logic [3:0] arid, input logic [39:0] araddr, input logic [7:0] arlen, input logic [2:0] arsize, input logic [1:0] arburst,
  input logic rready,
  input logic l_awready, l_wready, l_bvalid, input logic [1:0] l_bresp, l_arready, l_rvalid, input logic [31:0] l_rdata, input logic [1:0] l_rresp,
  input logic reg_clk_phase
);
  logic [1023:0] ports;
  logic [63:0] hash;
  longint unsigned cycle = 0;
  int file;
  string name;

  initial begin
    if (!$value$plusargs("trace=%s", name)) name = "trace.txt";
    file = $fopen(name, "w");
  end

  always @(posedge clk) begin
    ports = '0;
    ports[0] = cmd_ready; ports[1] = rsp_valid; ports[2] = pgi_ready; ports[3] = pgo_valid; ports[4] = awvalid; ports[5] = wvalid;
    ports[6] = bready; ports[7] = arvalid; ports[8] = rready; ports[9] = l_awready; ports[10] = l_wready; ports[11] = l_bvalid;
    ports[12] = l_arready; ports[13] = l_rvalid; ports[14] = reg_clk_phase;
    if (rsp_valid) ports[79:16] = rsp_data;
    if (pgo_valid) ports[336:80] = {pgo_last, pgo_data};
    if (awvalid) ports[394:337] = {awid, awaddr, awlen, awsize, awburst};
    if (wvalid) ports[683:395] = {wdata, wstrb, wlast};
    if (arvalid) ports[741:684] = {arid, araddr, arlen, arsize, arburst};
    if (l_bvalid) ports[743:742] = l_bresp;
    if (l_rvalid) ports[777:744] = {l_rdata, l_rresp};
    hash = 64'h9e3779b97f4a7c15;
    for (int i = 0; i < 16; i++) hash = {hash[50:0], hash[63:51]} ^ ports[64*i +: 64] ^ (hash >> 7);
    $fdisplay(file, "%0d %b %h", cycle, ports[14:0], hash);
    cycle++;
  end
  final $fclose(file);
endmodule
bind cps port_trace u_port_trace (.clk(clk), .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp_data(rsp_data),
  .pgi_ready(pgi_ready), .pgo_valid(pgo_valid), .pgo_data(pgo_data), .pgo_last(pgo_last),
  .awvalid(m_axi_awvalid), .awid(m_axi_awid), .awaddr(m_axi_awaddr), .awlen(m_axi_awlen), .awsize(m_axi_awsize), .awburst(m_axi_awburst),
  .wvalid(m_axi_wvalid), .wdata(m_axi_wdata), .wstrb(m_axi_wstrb), .wlast(m_axi_wlast),
  .bready(m_axi_bready), .arvalid(m_axi_arvalid), .arid(m_axi_arid), .araddr(m_axi_araddr), .arlen(m_axi_arlen), .arsize(m_axi_arsize), .arburst(m_axi_arburst),
  .rready(m_axi_rready), .l_awready(s_axil_awready), .l_wready(s_axil_wready), .l_bvalid(s_axil_bvalid), .l_bresp(s_axil_bresp),
  .l_arready(s_axil_arready), .l_rvalid(s_axil_rvalid), .l_rdata(s_axil_rdata), .l_rresp(s_axil_rresp), .reg_clk_phase(reg_clk_phase));
