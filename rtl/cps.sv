module cps
  import cps_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [95:0] cmd_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,

  input  logic pgi_valid,
  output logic pgi_ready,
  input  logic [255:0] pgi_data,
  input  logic pgi_last,

  output logic pgo_valid,
  input  logic pgo_ready,
  output logic [255:0] pgo_data,
  output logic pgo_last,

  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [3:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  output logic reg_clk_phase,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic clk_reg;
  logic core_reset;
  logic reg_reset;
  logic reg_port_reset;
  logic sweep_start;

  cps_clock_reset u_clock_reset (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clk_reg        (clk_reg),
    .core_reset     (core_reset),
    .reg_reset      (reg_reset),
    .reg_port_reset (reg_port_reset),
    .sweep_start    (sweep_start),
    .reg_clk_phase  (reg_clk_phase)
  );

  // registers
  logic enable;
  logic init_req;
  logic init_ack;
  cfg_t cfg_regs;
  cfg_t cfg;
  logic [8:0] error_bits;
  logic [8:0] error_clear;
  logic [8*32-1:0] counters;
  logic tables_ready;
  logic idle;
  logic sweeping;
  logic [31:0] free_level;
  logic [PTR_W-1:0] fresh_next;
  logic [PTR_W-1:0] lost;

  cps_csr u_csr (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .reg_port_reset (reg_port_reset),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .enable         (enable),
    .init_req       (init_req),
    .init_ack       (init_ack),
    .cfg_regs       (cfg_regs),
    .error_bits     (error_bits),
    .error_clear    (error_clear),
    .counters       (counters),
    .tables_ready   (tables_ready),
    .idle           (idle),
    .sweeping       (sweeping),
    .free_level     (free_level),
    .fresh_next     (fresh_next),
    .lost           (lost)
  );

  // command front end
  logic tec_req_valid;
  logic tec_req_pending;
  logic tec_req_ready;
  lookup_t tec_req;
  logic tec_rsp_valid;
  lookup_t tec_rsp;
  logic tec_hit_event;
  logic tec_miss_event;
  logic store_room;
  logic load_room;
  logic store_done_valid;
  done_t store_done;
  logic load_done_valid;
  done_t load_done;
  logic [TAG_W-1:0] oldest_tag;
  logic oldest_valid;
  logic [TAG_SLOTS-1:0] free_open;
  logic spill_busy;
  logic sweep_valid;
  logic [7:0] sweep_index;
  logic stack_clear;
  logic link_hit_event;
  logic link_miss_event;
  logic slverr_event;
  logic decerr_event;
  logic framing_event;

  cps_cmd u_cmd (
    .clk              (clk),
    .core_reset       (core_reset),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .enable           (enable),
    .reg_reset        (reg_reset),
    .init_req         (init_req),
    .init_ack         (init_ack),
    .cfg_regs         (cfg_regs),
    .cfg              (cfg),
    .error_bits       (error_bits),
    .error_clear      (error_clear),
    .counters         (counters),
    .tables_ready     (tables_ready),
    .idle             (idle),
    .sweeping         (sweeping),
    .sweep_start      (sweep_start),
    .sweep_valid      (sweep_valid),
    .sweep_index      (sweep_index),
    .stack_clear      (stack_clear),
    .tec_req_valid    (tec_req_valid),
    .tec_req_pending  (tec_req_pending),
    .tec_req_ready    (tec_req_ready),
    .tec_req          (tec_req),
    .tec_rsp_valid    (tec_rsp_valid),
    .tec_rsp          (tec_rsp),
    .tec_hit_event    (tec_hit_event),
    .tec_miss_event   (tec_miss_event),
    .store_room       (store_room),
    .load_room        (load_room),
    .store_done_valid (store_done_valid),
    .store_done       (store_done),
    .load_done_valid  (load_done_valid),
    .load_done        (load_done),
    .oldest_tag       (oldest_tag),
    .oldest_valid     (oldest_valid),
    .free_open        (free_open),
    .spill_busy       (spill_busy),
    .link_hit_event   (link_hit_event),
    .link_miss_event  (link_miss_event),
    .slverr_event     (slverr_event),
    .decerr_event     (decerr_event),
    .framing_event    (framing_event)
  );

  // translation-entry cache
  logic st_fill_valid;
  logic st_fill_ready;
  logic [PAGE_W-1:0] st_fill_page;
  stt_entry_t st_fill_entry;
  logic st_fill_drop;
  logic ld_fill_valid;
  logic ld_fill_ready;
  logic [PAGE_W-1:0] ld_fill_page;
  stt_entry_t ld_fill_entry;

  cps_tec u_tec (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg              (cfg),
    .sweep_valid      (sweep_valid),
    .sweep_index      (sweep_index),
    .lookup_valid     (tec_req_valid),
    .lookup_pending   (tec_req_pending),
    .lookup_ready     (tec_req_ready),
    .lookup_req       (tec_req),
    .store_fill_valid (st_fill_valid),
    .store_fill_ready (st_fill_ready),
    .store_fill_page  (st_fill_page),
    .store_fill_entry (st_fill_entry),
    .store_fill_drop  (st_fill_drop),
    .load_fill_valid  (ld_fill_valid),
    .load_fill_ready  (ld_fill_ready),
    .load_fill_page   (ld_fill_page),
    .load_fill_entry  (ld_fill_entry),
    .result_valid     (tec_rsp_valid),
    .result           (tec_rsp),
    .hit_event        (tec_hit_event),
    .miss_event       (tec_miss_event)
  );

  // link cache
  logic link_lookup_valid;
  logic link_lookup_ready;
  logic [PTR_W-1:0] link_lookup_sector;
  logic [1:0] link_lookup_slot;
  logic link_result_valid;
  logic [1:0] link_result_slot;
  logic link_result_hit;
  logic [PTR_W-1:0] link_result_next;
  logic link_fill_valid;
  logic link_fill_ready;
  logic [PTR_W-1:0] link_fill_sector;
  logic [PTR_W-1:0] link_fill_next;
  logic link_write_valid;
  logic link_write_ready;
  logic [PTR_W-1:0] link_write_sector;
  logic [PTR_W-1:0] link_write_next;

  cps_link_cache u_link_cache (
    .clk           (clk),
    .core_reset    (core_reset),
    .sweep_valid   (sweep_valid),
    .sweep_index   (sweep_index),
    .lookup_valid  (link_lookup_valid),
    .lookup_ready  (link_lookup_ready),
    .lookup_sector (link_lookup_sector),
    .lookup_slot   (link_lookup_slot),
    .result_valid  (link_result_valid),
    .result_slot   (link_result_slot),
    .result_hit    (link_result_hit),
    .result_next   (link_result_next),
    .fill_valid    (link_fill_valid),
    .fill_ready    (link_fill_ready),
    .fill_sector   (link_fill_sector),
    .fill_next     (link_fill_next),
    .write_valid   (link_write_valid),
    .write_ready   (link_write_ready),
    .write_sector  (link_write_sector),
    .write_next    (link_write_next),
    .hit_event     (link_hit_event),
    .miss_event    (link_miss_event)
  );

  // AXI4 request and return channels, one set per requester
  logic ld_ar_valid;
  logic ld_ar_ready;
  logic [ADDR_W-1:0] ld_ar_addr;
  logic [3:0] ld_ar_id;
  logic [7:0] ld_ar_len;
  logic ld_ar_table;
  logic st_ar_valid;
  logic st_ar_ready;
  logic [ADDR_W-1:0] st_ar_addr;
  logic [3:0] st_ar_id;
  logic [7:0] st_ar_len;
  logic st_ar_table;
  logic fs_ar_valid;
  logic fs_ar_ready;
  logic [ADDR_W-1:0] fs_ar_addr;
  logic [3:0] fs_ar_id;
  logic [7:0] fs_ar_len;
  logic fs_ar_table;

  logic st_aw_valid;
  logic st_aw_ready;
  logic [ADDR_W-1:0] st_aw_addr;
  logic [3:0] st_aw_id;
  logic [7:0] st_aw_len;
  logic st_aw_table;
  logic [255:0] st_aw_data;
  logic [31:0] st_aw_strb;
  logic ld_aw_valid;
  logic ld_aw_ready;
  logic [ADDR_W-1:0] ld_aw_addr;
  logic [3:0] ld_aw_id;
  logic [7:0] ld_aw_len;
  logic ld_aw_table;
  logic [255:0] ld_aw_data;
  logic [31:0] ld_aw_strb;
  logic fs_aw_valid;
  logic fs_aw_ready;
  logic [ADDR_W-1:0] fs_aw_addr;
  logic [3:0] fs_aw_id;
  logic [7:0] fs_aw_len;
  logic fs_aw_table;
  logic [255:0] fs_aw_data;
  logic [31:0] fs_aw_strb;

  logic ws_valid;
  logic ws_ready;
  logic [255:0] ws_data;
  logic ws_last;

  logic r_valid;
  logic [3:0] r_id;
  logic [255:0] r_data;
  logic [1:0] r_resp;
  logic r_last;
  logic b_valid;
  logic [3:0] b_id;
  logic [1:0] b_resp;

  cps_axi_master u_axi_master (
    .clk            (clk),
    .core_reset     (core_reset),
    .ld_ar_valid    (ld_ar_valid),
    .ld_ar_ready    (ld_ar_ready),
    .ld_ar_addr     (ld_ar_addr),
    .ld_ar_id       (ld_ar_id),
    .ld_ar_len      (ld_ar_len),
    .ld_ar_table    (ld_ar_table),
    .st_ar_valid    (st_ar_valid),
    .st_ar_ready    (st_ar_ready),
    .st_ar_addr     (st_ar_addr),
    .st_ar_id       (st_ar_id),
    .st_ar_len      (st_ar_len),
    .st_ar_table    (st_ar_table),
    .fs_ar_valid    (fs_ar_valid),
    .fs_ar_ready    (fs_ar_ready),
    .fs_ar_addr     (fs_ar_addr),
    .fs_ar_id       (fs_ar_id),
    .fs_ar_len      (fs_ar_len),
    .fs_ar_table    (fs_ar_table),
    .st_aw_valid    (st_aw_valid),
    .st_aw_ready    (st_aw_ready),
    .st_aw_addr     (st_aw_addr),
    .st_aw_id       (st_aw_id),
    .st_aw_len      (st_aw_len),
    .st_aw_table    (st_aw_table),
    .st_aw_data     (st_aw_data),
    .st_aw_strb     (st_aw_strb),
    .ld_aw_valid    (ld_aw_valid),
    .ld_aw_ready    (ld_aw_ready),
    .ld_aw_addr     (ld_aw_addr),
    .ld_aw_id       (ld_aw_id),
    .ld_aw_len      (ld_aw_len),
    .ld_aw_table    (ld_aw_table),
    .ld_aw_data     (ld_aw_data),
    .ld_aw_strb     (ld_aw_strb),
    .fs_aw_valid    (fs_aw_valid),
    .fs_aw_ready    (fs_aw_ready),
    .fs_aw_addr     (fs_aw_addr),
    .fs_aw_id       (fs_aw_id),
    .fs_aw_len      (fs_aw_len),
    .fs_aw_table    (fs_aw_table),
    .fs_aw_data     (fs_aw_data),
    .fs_aw_strb     (fs_aw_strb),
    .ws_valid       (ws_valid),
    .ws_ready       (ws_ready),
    .ws_data        (ws_data),
    .ws_last        (ws_last),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .slverr_event   (slverr_event),
    .decerr_event   (decerr_event),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast)
  );

  // free-sector stack
  logic pop_valid;
  logic pop_ready;
  logic pop_empty;
  logic [PTR_W-1:0] pop_ptr;
  logic walk_push_valid;
  logic walk_push_ready;
  logic [PTR_W-1:0] walk_push_ptr;
  logic store_push_valid;
  logic store_push_ready;
  logic [PTR_W-1:0] store_push_ptr;
  logic [3:0] walk_lost;
  logic [4:0] store_lost;

  cps_free_stack u_free_stack (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg              (cfg),
    .clear            (stack_clear),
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
    .walk_lost        (walk_lost),
    .store_lost       (store_lost),
    .ar_valid         (fs_ar_valid),
    .ar_ready         (fs_ar_ready),
    .ar_addr          (fs_ar_addr),
    .ar_id            (fs_ar_id),
    .ar_len           (fs_ar_len),
    .ar_table         (fs_ar_table),
    .r_valid          (r_valid),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .aw_valid         (fs_aw_valid),
    .aw_ready         (fs_aw_ready),
    .aw_addr          (fs_aw_addr),
    .aw_id            (fs_aw_id),
    .aw_len           (fs_aw_len),
    .aw_table         (fs_aw_table),
    .aw_data          (fs_aw_data),
    .aw_strb          (fs_aw_strb),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .level            (free_level),
    .fresh_next       (fresh_next),
    .lost             (lost),
    .spill_busy       (spill_busy)
  );

  // store path: compressor, code packer, store engine
  logic group_valid;
  logic group_ready;
  logic [271:0] group_bits;
  logic [8:0] group_length;
  logic group_last;
  logic code_valid;
  logic code_ready;
  logic [255:0] code_data;
  logic code_last;
  logic [15:0] code_length;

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

  logic chain_free_valid;
  logic chain_free_ready;
  logic [PTR_W-1:0] chain_free_head;
  logic [3:0] chain_free_count;
  logic chain_free_done;
  logic chain_free_error;

  cps_store_engine u_store_engine (
    .clk               (clk),
    .core_reset        (core_reset),
    .cfg               (cfg),
    .item_valid        (tec_rsp_valid),
    .item              (tec_rsp),
    .room              (store_room),
    .code_valid        (code_valid),
    .code_ready        (code_ready),
    .code_data         (code_data),
    .code_last         (code_last),
    .code_length       (code_length),
    .oldest_tag        (oldest_tag),
    .free_open         (free_open),
    .pop_valid         (pop_valid),
    .pop_ready         (pop_ready),
    .pop_empty         (pop_empty),
    .pop_ptr           (pop_ptr),
    .push_valid        (store_push_valid),
    .push_ready        (store_push_ready),
    .push_ptr          (store_push_ptr),
    .link_write_valid  (link_write_valid),
    .link_write_ready  (link_write_ready),
    .link_write_sector (link_write_sector),
    .link_write_next   (link_write_next),
    .fill_valid        (st_fill_valid),
    .fill_ready        (st_fill_ready),
    .fill_page         (st_fill_page),
    .fill_entry        (st_fill_entry),
    .fill_drop         (st_fill_drop),
    .chain_free_valid  (chain_free_valid),
    .chain_free_ready  (chain_free_ready),
    .chain_free_head   (chain_free_head),
    .chain_free_count  (chain_free_count),
    .chain_free_done   (chain_free_done),
    .chain_free_error  (chain_free_error),
    .store_lost        (store_lost),
    .ar_valid          (st_ar_valid),
    .ar_ready          (st_ar_ready),
    .ar_addr           (st_ar_addr),
    .ar_id             (st_ar_id),
    .ar_len            (st_ar_len),
    .ar_table          (st_ar_table),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_resp            (r_resp),
    .r_last            (r_last),
    .aw_valid          (st_aw_valid),
    .aw_ready          (st_aw_ready),
    .aw_addr           (st_aw_addr),
    .aw_id             (st_aw_id),
    .aw_len            (st_aw_len),
    .aw_table          (st_aw_table),
    .aw_data           (st_aw_data),
    .aw_strb           (st_aw_strb),
    .ws_valid          (ws_valid),
    .ws_ready          (ws_ready),
    .ws_data           (ws_data),
    .ws_last           (ws_last),
    .b_valid           (b_valid),
    .b_id              (b_id),
    .b_resp            (b_resp),
    .done_valid        (store_done_valid),
    .done              (store_done)
  );

  // load path: load engine, decompressor
  logic word_valid;
  logic word_ready;
  logic [255:0] word_data;
  logic word_last;
  logic page_done;

  cps_load_engine u_load_engine (
    .clk                (clk),
    .core_reset         (core_reset),
    .cfg                (cfg),
    .item_valid         (tec_rsp_valid),
    .item               (tec_rsp),
    .room               (load_room),
    .chain_free_valid   (chain_free_valid),
    .chain_free_ready   (chain_free_ready),
    .chain_free_head    (chain_free_head),
    .chain_free_count   (chain_free_count),
    .chain_free_done    (chain_free_done),
    .chain_free_error   (chain_free_error),
    .walk_lost          (walk_lost),
    .fill_valid         (ld_fill_valid),
    .fill_ready         (ld_fill_ready),
    .fill_page          (ld_fill_page),
    .fill_entry         (ld_fill_entry),
    .link_lookup_valid  (link_lookup_valid),
    .link_lookup_ready  (link_lookup_ready),
    .link_lookup_sector (link_lookup_sector),
    .link_lookup_slot   (link_lookup_slot),
    .link_result_valid  (link_result_valid),
    .link_result_slot   (link_result_slot),
    .link_result_hit    (link_result_hit),
    .link_result_next   (link_result_next),
    .link_fill_valid    (link_fill_valid),
    .link_fill_ready    (link_fill_ready),
    .link_fill_sector   (link_fill_sector),
    .link_fill_next     (link_fill_next),
    .push_valid         (walk_push_valid),
    .push_ready         (walk_push_ready),
    .push_ptr           (walk_push_ptr),
    .ar_valid           (ld_ar_valid),
    .ar_ready           (ld_ar_ready),
    .ar_addr            (ld_ar_addr),
    .ar_id              (ld_ar_id),
    .ar_len             (ld_ar_len),
    .ar_table           (ld_ar_table),
    .r_valid            (r_valid),
    .r_id               (r_id),
    .r_data             (r_data),
    .r_resp             (r_resp),
    .r_last             (r_last),
    .aw_valid           (ld_aw_valid),
    .aw_ready           (ld_aw_ready),
    .aw_addr            (ld_aw_addr),
    .aw_id              (ld_aw_id),
    .aw_len             (ld_aw_len),
    .aw_table           (ld_aw_table),
    .aw_data            (ld_aw_data),
    .aw_strb            (ld_aw_strb),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_last          (word_last),
    .page_done          (page_done),
    .done_valid         (load_done_valid),
    .done               (load_done)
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

endmodule
