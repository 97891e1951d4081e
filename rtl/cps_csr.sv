module cps_csr
  import cps_pkg::*;
(
  input  logic clk_reg,
  input  logic reg_reset,
  input  logic reg_port_reset,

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

  output logic enable,
  output logic init_req,
  input  logic init_ack,
  output cfg_t cfg_regs,
  input  logic [8:0] error_bits,
  output logic [8:0] error_clear,
  input  logic [8*32-1:0] counters,
  input  logic tables_ready,
  input  logic idle,
  input  logic sweeping,
  input  logic [31:0] free_level,
  input  logic [PTR_W-1:0] fresh_next,
  input  logic [PTR_W-1:0] lost
);

  // word offsets
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_ERROR = 10'h002;
  localparam logic [9:0] REG_STT_LO = 10'h004;
  localparam logic [9:0] REG_STT_HI = 10'h005;
  localparam logic [9:0] REG_LINK_LO = 10'h006;
  localparam logic [9:0] REG_LINK_HI = 10'h007;
  localparam logic [9:0] REG_SECTOR_LO = 10'h008;
  localparam logic [9:0] REG_SECTOR_HI = 10'h009;
  localparam logic [9:0] REG_SPILL_LO = 10'h00A;
  localparam logic [9:0] REG_SPILL_HI = 10'h00B;
  localparam logic [9:0] REG_PAGE_COUNT = 10'h00C;
  localparam logic [9:0] REG_SECTOR_COUNT = 10'h00D;
  localparam logic [9:0] REG_SECTOR_LIMIT = 10'h00E;
  localparam logic [9:0] REG_POLICY = 10'h00F;
  localparam logic [9:0] REG_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] REG_COUNTER_LAST = 10'h017;
  localparam logic [9:0] REG_FREE_LEVEL = 10'h018;
  localparam logic [9:0] REG_FRESH_NEXT = 10'h019;
  localparam logic [9:0] REG_LOST = 10'h01A;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic mapped(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    mapped = (addr[1:0] == 2'b00) && (word <= REG_LOST) && (word != 10'h003);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strb);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  // configuration registers
  logic [26:0] stt_lo;
  logic [7:0] stt_hi;
  logic [26:0] link_lo;
  logic [7:0] link_hi;
  logic [22:0] sector_lo;
  logic [7:0] sector_hi;
  logic [26:0] spill_lo;
  logic [7:0] spill_hi;
  logic [31:0] page_count;
  logic [PTR_W-1:0] sector_count;
  logic [3:0] sector_limit;
  logic [7:0] policy;

  // write channel
  logic aw_held;
  logic [11:0] aw_addr;
  logic w_held;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic aw_take;
  logic w_take;
  logic write_now;
  logic write_busy;
  logic b_load;
  logic aw_held_next;
  logic w_held_next;
  logic write_mapped;
  logic [9:0] write_word;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_now = aw_held & w_held;
  assign write_mapped = mapped(aw_addr);
  assign write_word = aw_addr[11:2];

  // bready reaches only the B register's enable, so the next address and
  // data are taken one cycle after the response leaves
  assign b_load = ~s_axil_bvalid | s_axil_bready;
  assign write_busy = s_axil_bvalid | write_now;

  always_comb begin
    aw_held_next = aw_held;
    w_held_next = w_held;
    if (aw_take) begin
      aw_held_next = 1'b1;
    end
    if (w_take) begin
      w_held_next = 1'b1;
    end
    if (write_now) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  // the port's handshake flops take the reset one clk_reg edge ahead of the
  // rest, so that no transfer completes on an edge that loads reset values
  always_ff @(posedge clk_reg) begin
    if (reg_port_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= ~aw_held_next & ~write_busy;
      s_axil_wready <= ~w_held_next & ~write_busy;
      if (b_load) begin
        s_axil_bvalid <= write_now;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_now) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // register writes
  logic write_reg;
  logic [31:0] stt_lo_new;
  logic [31:0] link_lo_new;
  logic [31:0] sector_lo_new;
  logic [31:0] spill_lo_new;
  logic [31:0] page_count_new;
  logic [31:0] sector_count_new;
  logic [8:0] error_written;

  assign write_reg = write_now & write_mapped;
  assign stt_lo_new = merge({stt_lo, 5'b0}, w_data, w_strb);
  assign link_lo_new = merge({link_lo, 5'b0}, w_data, w_strb);
  assign sector_lo_new = merge({sector_lo, 9'b0}, w_data, w_strb);
  assign spill_lo_new = merge({spill_lo, 5'b0}, w_data, w_strb);
  assign page_count_new = merge(page_count, w_data, w_strb);
  assign sector_count_new = merge({4'b0, sector_count}, w_data, w_strb);
  assign error_written = w_data[8:0] & {w_strb[1], {8{w_strb[0]}}};

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      enable <= 1'b0;
      init_req <= 1'b0;
      stt_lo <= '0;
      stt_hi <= '0;
      link_lo <= '0;
      link_hi <= '0;
      sector_lo <= '0;
      sector_hi <= '0;
      spill_lo <= '0;
      spill_hi <= '0;
      page_count <= '0;
      sector_count <= '0;
      sector_limit <= 4'd8;
      policy <= 8'h42;
      error_clear <= '0;
    end else begin
      error_clear <= '0;

      // a seen acknowledge wins over a write in the same cycle
      if (init_ack) begin
        init_req <= 1'b0;
      end else if (write_reg && write_word == REG_CTRL && w_strb[0] && w_data[1]) begin
        init_req <= 1'b1;
      end

      if (write_reg) begin
        case (write_word)
          REG_CTRL: begin
            if (w_strb[0]) begin
              enable <= w_data[0];
            end
          end
          REG_ERROR: begin
            error_clear <= error_written;
          end
          REG_STT_LO: begin
            stt_lo <= stt_lo_new[31:5];
          end
          REG_STT_HI: begin
            if (w_strb[0]) begin
              stt_hi <= w_data[7:0];
            end
          end
          REG_LINK_LO: begin
            link_lo <= link_lo_new[31:5];
          end
          REG_LINK_HI: begin
            if (w_strb[0]) begin
              link_hi <= w_data[7:0];
            end
          end
          REG_SECTOR_LO: begin
            sector_lo <= sector_lo_new[31:9];
          end
          REG_SECTOR_HI: begin
            if (w_strb[0]) begin
              sector_hi <= w_data[7:0];
            end
          end
          REG_SPILL_LO: begin
            spill_lo <= spill_lo_new[31:5];
          end
          REG_SPILL_HI: begin
            if (w_strb[0]) begin
              spill_hi <= w_data[7:0];
            end
          end
          REG_PAGE_COUNT: begin
            page_count <= page_count_new;
          end
          REG_SECTOR_COUNT: begin
            sector_count <= sector_count_new[PTR_W-1:0];
          end
          REG_SECTOR_LIMIT: begin
            if (w_strb[0] && w_data[3:0] >= 4'd1 && w_data[3:0] <= 4'd8) begin
              sector_limit <= w_data[3:0];
            end
          end
          REG_POLICY: begin
            if (w_strb[0]) begin
              policy <= w_data[7:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // configuration towards the core
  always_comb begin
    cfg_regs.stt_base = {stt_hi, stt_lo, 5'b0};
    cfg_regs.link_base = {link_hi, link_lo, 5'b0};
    cfg_regs.sector_base = {sector_hi, sector_lo, 9'b0};
    cfg_regs.spill_base = {spill_hi, spill_lo, 5'b0};
    cfg_regs.page_count = page_count;
    cfg_regs.sector_count = sector_count;
    cfg_regs.sector_limit = sector_limit;
    cfg_regs.rank_store_fill = policy[1:0];
    cfg_regs.rank_load_fill = policy[3:2];
    cfg_regs.rank_load_hit = policy[5:4];
    cfg_regs.rank_store_hit = policy[7:6];
  end

  // read channel
  logic ar_held;
  logic [11:0] ar_addr;
  logic ar_take;
  logic read_now;
  logic read_busy;
  logic r_load;
  logic ar_held_next;
  logic [9:0] read_word;
  logic [2:0] counter_index;
  logic [31:0] read_value;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign read_now = ar_held;
  assign read_word = ar_addr[11:2];
  assign counter_index = read_word[2:0];

  // as on B, the next address is taken one cycle after the response leaves
  assign r_load = ~s_axil_rvalid | s_axil_rready;
  assign read_busy = s_axil_rvalid | read_now;

  always_comb begin
    ar_held_next = ar_held;
    if (ar_take) begin
      ar_held_next = 1'b1;
    end
    if (read_now) begin
      ar_held_next = 1'b0;
    end
  end

  always_comb begin
    read_value = '0;
    if (mapped(ar_addr)) begin
      case (read_word)
        REG_CTRL: read_value = {30'b0, init_req, enable};
        REG_STATUS: read_value = {29'b0, sweeping, idle, tables_ready};
        REG_ERROR: read_value = {23'b0, error_bits};
        REG_STT_LO: read_value = {stt_lo, 5'b0};
        REG_STT_HI: read_value = {24'b0, stt_hi};
        REG_LINK_LO: read_value = {link_lo, 5'b0};
        REG_LINK_HI: read_value = {24'b0, link_hi};
        REG_SECTOR_LO: read_value = {sector_lo, 9'b0};
        REG_SECTOR_HI: read_value = {24'b0, sector_hi};
        REG_SPILL_LO: read_value = {spill_lo, 5'b0};
        REG_SPILL_HI: read_value = {24'b0, spill_hi};
        REG_PAGE_COUNT: read_value = page_count;
        REG_SECTOR_COUNT: read_value = {4'b0, sector_count};
        REG_SECTOR_LIMIT: read_value = {28'b0, sector_limit};
        REG_POLICY: read_value = {24'b0, policy};
        REG_FREE_LEVEL: read_value = free_level;
        REG_FRESH_NEXT: read_value = {4'b0, fresh_next};
        REG_LOST: read_value = {4'b0, lost};
        default: begin
          if (read_word >= REG_COUNTER_FIRST && read_word <= REG_COUNTER_LAST) begin
            read_value = counters[32*counter_index +: 32];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_port_reset) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= ~ar_held_next & ~read_busy;
      if (r_load) begin
        s_axil_rvalid <= read_now;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (ar_take) begin
      ar_addr <= s_axil_araddr;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= mapped(ar_addr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
