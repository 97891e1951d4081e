// clocks, resets and scan
logic clk;
logic core_rst_n;
logic reg_rst_n;
logic scan_en;
logic scan_mode;
logic [7:0] scan_in;
logic [7:0] scan_out;

// commands and responses
logic cmd_valid;
logic cmd_ready;
logic [95:0] cmd_data;
logic rsp_valid;
logic rsp_ready;
logic [63:0] rsp_data;

// page streams
logic pgi_valid;
logic pgi_ready;
logic [255:0] pgi_data;
logic pgi_last;
logic pgo_valid;
logic pgo_ready;
logic [255:0] pgo_data;
logic pgo_last;

// AXI4 master
logic m_axi_awvalid;
logic m_axi_awready;
logic [3:0] m_axi_awid;
logic [39:0] m_axi_awaddr;
logic [7:0] m_axi_awlen;
logic [2:0] m_axi_awsize;
logic [1:0] m_axi_awburst;
logic m_axi_wvalid;
logic m_axi_wready;
logic [255:0] m_axi_wdata;
logic [31:0] m_axi_wstrb;
logic m_axi_wlast;
logic m_axi_bvalid;
logic m_axi_bready;
logic [3:0] m_axi_bid;
logic [1:0] m_axi_bresp;
logic m_axi_arvalid;
logic m_axi_arready;
logic [3:0] m_axi_arid;
logic [39:0] m_axi_araddr;
logic [7:0] m_axi_arlen;
logic [2:0] m_axi_arsize;
logic [1:0] m_axi_arburst;
logic m_axi_rvalid;
logic m_axi_rready;
logic [3:0] m_axi_rid;
logic [255:0] m_axi_rdata;
logic [1:0] m_axi_rresp;
logic m_axi_rlast;

// AXI4-Lite slave
logic s_axil_awvalid;
logic s_axil_awready;
logic [11:0] s_axil_awaddr;
logic s_axil_wvalid;
logic s_axil_wready;
logic [31:0] s_axil_wdata;
logic [3:0] s_axil_wstrb;
logic s_axil_bvalid;
logic s_axil_bready;
logic [1:0] s_axil_bresp;
logic s_axil_arvalid;
logic s_axil_arready;
logic [11:0] s_axil_araddr;
logic s_axil_rvalid;
logic s_axil_rready;
logic [31:0] s_axil_rdata;
logic [1:0] s_axil_rresp;
logic reg_clk_phase;

// every input but the clock low, resets released, functional mode
task automatic inputs_idle();
  core_rst_n = 1'b1;
  reg_rst_n = 1'b1;
  scan_en = 1'b0;
  scan_mode = 1'b0;
  scan_in = '0;
  cmd_valid = 1'b0;
  cmd_data = '0;
  rsp_ready = 1'b0;
  pgi_valid = 1'b0;
  pgi_data = '0;
  pgi_last = 1'b0;
  pgo_ready = 1'b0;
  m_axi_awready = 1'b0;
  m_axi_wready = 1'b0;
  m_axi_bvalid = 1'b0;
  m_axi_bid = '0;
  m_axi_bresp = '0;
  m_axi_arready = 1'b0;
  m_axi_rvalid = 1'b0;
  m_axi_rid = '0;
  m_axi_rdata = '0;
  m_axi_rresp = '0;
  m_axi_rlast = 1'b0;
  s_axil_awvalid = 1'b0;
  s_axil_awaddr = '0;
  s_axil_wvalid = 1'b0;
  s_axil_wdata = '0;
  s_axil_wstrb = '0;
  s_axil_bready = 1'b0;
  s_axil_arvalid = 1'b0;
  s_axil_araddr = '0;
  s_axil_rready = 1'b0;
endtask
