module cps_free_stack
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  cfg_t cfg,
  input  logic clear,

  output logic pop_valid,
  input  logic pop_ready,
  output logic pop_empty,
  output logic [PTR_W-1:0] pop_ptr,

  input  logic walk_push_valid,
  output logic walk_push_ready,
  input  logic [PTR_W-1:0] walk_push_ptr,

  input  logic store_push_valid,
  output logic store_push_ready,
  input  logic [PTR_W-1:0] store_push_ptr,

  input  logic [3:0] walk_lost,
  input  logic [4:0] store_lost,

  output logic ar_valid,
  input  logic ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [3:0] ar_id,
  output logic [7:0] ar_len,
  output logic ar_table,
  input  logic r_valid,
  input  logic [3:0] r_id,
  input  logic [255:0] r_data,
  input  logic [1:0] r_resp,
  input  logic r_last,

  output logic aw_valid,
  input  logic aw_ready,
  output logic [ADDR_W-1:0] aw_addr,
  output logic [3:0] aw_id,
  output logic [7:0] aw_len,
  output logic aw_table,
  output logic [255:0] aw_data,
  output logic [31:0] aw_strb,
  input  logic b_valid,
  input  logic [3:0] b_id,
  input  logic [1:0] b_resp,

  output logic [31:0] level,
  output logic [PTR_W-1:0] fresh_next,
  output logic [PTR_W-1:0] lost,
  output logic spill_busy
);

  localparam int TOP = 16;

  typedef enum logic [2:0] {
    IDLE,
    SPILL_READ,
    SPILL_LAST,
    SPILL_WRITE,
    FILL_ADDR,
    FILL_READ,
    FILL_WAIT,
    FILL_WRITE
  } line_state_t;

  logic flush;

  assign flush = core_reset | clear;

  // top entries as a ring, pushes at the front and the sram at the back
  logic [PTR_W-1:0] top [TOP];
  logic [3:0] top_front;
  logic [3:0] top_back;
  logic [4:0] top_count;

  // pop buffer, a copy of the fresh counter when pop_fresh is set
  logic pop_held;
  logic pop_empty_held;
  logic pop_fresh;
  logic [PTR_W-1:0] fresh;
  logic [PTR_W-1:0] held;

  // sram ring and spill area
  logic [7:0] ram_front;
  logic [7:0] ram_back;
  logic [8:0] ram_count;
  logic [24:0] spill_lines;
  line_state_t state;
  logic refill_pending;
  logic spill_capture;
  logic drop_fill;
  logic line_lost;
  logic [2:0] beat_index;
  logic [PTR_W-1:0] beat [8];
  logic [ADDR_W-1:0] line_addr;

  // emptiness
  logic lower_empty;
  logic fresh_left;

  assign lower_empty = (ram_count == 9'd0) & (spill_lines == 25'd0) & (state == IDLE) & ~refill_pending;
  assign fresh_left = fresh < cfg.sector_count;

  // pop port
  logic offered;
  logic pop_take;
  logic buffer_free;

  // A clear or reset hides the buffer in its own cycle, so that no sector
  // of the old epoch is taken while the stack empties.
  assign pop_valid = ~flush & pop_held;
  assign pop_empty = ~flush & pop_empty_held;
  assign offered = pop_valid & ~pop_empty;
  assign pop_take = offered & pop_ready;
  assign buffer_free = ~flush & ~offered;

  // push ports, walk first
  logic push_room;
  logic push_go;
  logic [PTR_W-1:0] push_ptr;
  logic push_to_top;

  assign push_room = ~flush & ~top_count[4];
  assign walk_push_ready = push_room;
  assign store_push_ready = push_room & ~walk_push_valid;
  assign push_go = (walk_push_valid | store_push_valid) & push_room;
  assign push_ptr = walk_push_valid ? walk_push_ptr : store_push_ptr;
  assign push_to_top = push_go & ~buffer_free;

  // the buffer is loaded in the cycle after a pop, never in the pop's own
  // cycle, so that pop_ready only clears it and selects the counters' sums
  // load order is push, top, fresh counter, then the empty answer
  // a fresh sector once offered stays offered after later pushes, because a raised
  // pop_valid must hold its pointer until the pop is taken
  logic top_take;
  logic fresh_load;
  logic empty_load;
  logic [3:0] front_last;

  assign front_last = top_front - 4'd1;
  assign top_take = buffer_free & ~push_go & (top_count != 5'd0);
  assign fresh_load = buffer_free & ~push_go & (top_count == 5'd0) & lower_empty & fresh_left;
  assign empty_load = buffer_free & ~push_go & (top_count == 5'd0) & lower_empty & ~fresh_left;

  always_ff @(posedge clk) begin
    if (flush) begin
      pop_held <= 1'b0;
      pop_empty_held <= 1'b0;
      pop_fresh <= 1'b0;
    end else if (pop_take) begin
      pop_held <= 1'b0;
      pop_empty_held <= 1'b0;
      pop_fresh <= 1'b0;
    end else if (buffer_free) begin
      pop_held <= push_go | top_take | fresh_load | empty_load;
      pop_empty_held <= empty_load;
      pop_fresh <= fresh_load;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_free && push_go) begin
      pop_ptr <= push_ptr;
    end else if (top_take) begin
      pop_ptr <= top[front_last];
    end else if (fresh_load) begin
      pop_ptr <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fresh <= '0;
    end else if (pop_take && pop_fresh) begin
      fresh <= fresh + 1'b1;
    end
  end

  // both sums are formed without the pop, which only selects between them
  logic held_take;
  logic [PTR_W-1:0] line_drop;
  logic [PTR_W-1:0] held_kept;
  logic [PTR_W-1:0] held_taken;

  assign held_take = pop_take & ~pop_fresh;
  assign line_drop = line_lost ? PTR_W'(8) : PTR_W'(0);
  assign held_kept = held + PTR_W'(push_go) - line_drop;
  assign held_taken = held - PTR_W'(!push_go) - line_drop;

  always_ff @(posedge clk) begin
    if (flush) begin
      held <= '0;
    end else if (held_take) begin
      held <= held_taken;
    end else begin
      held <= held_kept;
    end
  end

  // sectors lost to error responses since the last clear
  // the addends fit in six bits, so only the carry out of the low bits
  // reaches the upper bits, as a select of their precomputed increment
  logic [5:0] lost_step;
  logic [6:0] lost_low;
  logic [PTR_W-7:0] lost_high_next;

  assign lost_step = 6'(walk_lost) + 6'(store_lost) + (line_lost ? 6'd8 : 6'd0);
  assign lost_low = {1'b0, lost[5:0]} + {1'b0, lost_step};
  assign lost_high_next = lost[PTR_W-1:6] + 1'b1;

  always_ff @(posedge clk) begin
    if (flush) begin
      lost <= '0;
    end else begin
      lost[5:0] <= lost_low[5:0];
      if (lost_low[6]) begin
        lost[PTR_W-1:6] <= lost_high_next;
      end
    end
  end

  assign level = 32'(held);
  assign fresh_next = fresh;

  // sram port, line transfers before top spill and refill
  logic line_read;
  logic line_write;
  logic fill_busy;
  logic ram_room;
  logic top_spill;
  logic top_refill;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  assign line_read = (state == SPILL_READ);
  assign line_write = (state == FILL_WRITE);
  assign fill_busy = (state == FILL_ADDR) | (state == FILL_READ) | (state == FILL_WAIT) | line_write;

  // keep room for a whole fill beat while one is under way
  assign ram_room = fill_busy ? (ram_count < 9'd248) : ~ram_count[8];
  assign top_spill = ~flush & ~line_read & ~line_write & (top_count > 5'd12) & ram_room;
  assign top_refill = ~flush & ~line_read & ~line_write & (top_count <= 5'd4) & (ram_count != 9'd0);

  always_comb begin
    ram_we = 1'b0;
    ram_wdata = '0;
    if (line_read) begin
      ram_addr = ram_back;
    end else if (line_write) begin
      ram_addr = ram_back - 8'd1;
      ram_we = 1'b1;
      ram_wdata[PTR_W-1:0] = beat[0];
    end else if (top_spill) begin
      ram_addr = ram_front;
      ram_we = 1'b1;
      ram_wdata[PTR_W-1:0] = top[top_back];
    end else begin
      ram_addr = ram_front - 8'd1;
    end
  end

  assign ram_ce = ~flush & (line_read | line_write | top_spill | top_refill);

  // sram clock gate
  // open through a line's eight reads or writes and while the top is over
  // the spill level or under the refill level with the sram not empty
  logic ram_open;

  assign ram_open = line_read | line_write | (top_count > 5'd12) | ((top_count <= 5'd4) & (ram_count != 9'd0));

  cps_sram_256x32 u_stack_ram (
    .clk          (clk),
    .clock_enable (ram_open),
    .ce           (ram_ce),
    .we           (ram_we),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata)
  );

  // top ring update
  logic [3:0] back_prev;

  assign back_prev = top_back - 4'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOP; i++) begin
      if (push_to_top && top_front == 4'(i)) begin
        top[i] <= push_ptr;
      end else if (refill_pending && back_prev == 4'(i)) begin
        top[i] <= ram_rdata[PTR_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      top_front <= '0;
      top_back <= '0;
      top_count <= '0;
      refill_pending <= 1'b0;
      spill_capture <= 1'b0;
    end else begin
      top_front <= top_front + 4'(push_to_top) - 4'(top_take);
      top_back <= top_back + 4'(top_spill) - 4'(refill_pending);
      top_count <= top_count + 5'(push_to_top) + 5'(refill_pending) - 5'(top_take) - 5'(top_spill);
      refill_pending <= top_refill;
      spill_capture <= line_read;
    end
  end

  // sram ring update
  always_ff @(posedge clk) begin
    if (flush) begin
      ram_front <= '0;
      ram_back <= '0;
      ram_count <= '0;
    end else begin
      ram_front <= ram_front + 8'(top_spill) - 8'(top_refill);
      ram_back <= ram_back + 8'(line_read) - 8'(line_write);
      ram_count <= ram_count + 9'(top_spill) + 9'(line_write) - 9'(top_refill) - 9'(line_read);
    end
  end

  // spill and fill of one 8-pointer line
  // a clear drops a spill write that the AXI4 master has not taken, because its
  // pointers are discarded and the old spill area may already be in other use
  // a raised fill read completes to keep the handshake, and its data is dropped
  // a spill write taken by the master is answered before the next line moves,
  // so that a line whose write failed is never filled back; it waits in
  // SPILL_LAST with spill_wait set, which keeps release 1.0's state encoding
  // and leaves the line's requests as they were
  logic fill_data;
  logic spill_answer;
  logic spill_wait;

  assign fill_data = (state == FILL_WAIT) & r_valid & (r_id == RID_SPILL);
  assign spill_answer = spill_wait & b_valid & (b_id == WID_SPILL);
  assign spill_busy = (state == SPILL_WRITE) | spill_wait;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      drop_fill <= 1'b0;
      line_lost <= 1'b0;
      spill_wait <= 1'b0;
      beat_index <= '0;
      spill_lines <= '0;
    end else if (clear) begin
      spill_lines <= '0;
      beat_index <= '0;
      line_lost <= 1'b0;
      case (state)
        FILL_READ: begin
          drop_fill <= 1'b1;
          if (ar_ready) begin
            state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          drop_fill <= ~fill_data;
          if (fill_data) begin
            state <= IDLE;
          end
        end
        SPILL_LAST: begin
          if (spill_wait) begin
            drop_fill <= ~spill_answer;
          end
          if (!spill_wait || spill_answer) begin
            spill_wait <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end else begin
      line_lost <= 1'b0;
      case (state)
        IDLE: begin
          beat_index <= '0;
          if (ram_count > 9'd224) begin
            state <= SPILL_READ;
          end else if ((ram_count < 9'd32) && (spill_lines != 25'd0)) begin
            state <= FILL_ADDR;
            spill_lines <= spill_lines - 25'd1;
          end
        end
        SPILL_READ: begin
          beat_index <= beat_index + 3'd1;
          if (beat_index == 3'd7) begin
            state <= SPILL_LAST;
          end
        end
        SPILL_LAST: begin
          if (!spill_wait) begin
            state <= SPILL_WRITE;
          end
          if (spill_answer) begin
            spill_wait <= 1'b0;
            drop_fill <= 1'b0;
            state <= IDLE;
            if (!drop_fill && b_resp == 2'b00) begin
              spill_lines <= spill_lines + 25'd1;
            end
            line_lost <= ~drop_fill & (b_resp != 2'b00);
          end
        end
        SPILL_WRITE: begin
          if (aw_ready) begin
            state <= SPILL_LAST;
            spill_wait <= 1'b1;
          end
        end
        FILL_ADDR: begin
          state <= FILL_READ;
        end
        FILL_READ: begin
          if (ar_ready) begin
            state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (fill_data) begin
            drop_fill <= 1'b0;
            state <= (drop_fill || r_resp != 2'b00) ? IDLE : FILL_WRITE;
            line_lost <= ~drop_fill & (r_resp != 2'b00);
          end
        end
        FILL_WRITE: begin
          beat_index <= beat_index + 3'd1;
          if (beat_index == 3'd7) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SPILL_LAST || state == FILL_ADDR) begin
      line_addr <= cfg.spill_base + {10'd0, spill_lines, 5'd0};
    end
  end

  // line buffer shifts spilled words in and fill words out
  always_ff @(posedge clk) begin
    if (fill_data) begin
      for (int i = 0; i < 8; i++) begin
        beat[i] <= r_data[32*i +: PTR_W];
      end
    end else if (spill_capture || line_write) begin
      for (int i = 0; i < 7; i++) begin
        beat[i] <= beat[i+1];
      end
      beat[7] <= ram_rdata[PTR_W-1:0];
    end
  end

  // line requests
  assign ar_valid = ~core_reset & (state == FILL_READ);
  assign ar_addr = line_addr;
  assign ar_id = RID_SPILL;
  assign ar_len = 8'd0;
  assign ar_table = 1'b1;

  assign aw_valid = ~flush & (state == SPILL_WRITE);
  assign aw_addr = line_addr;
  assign aw_id = WID_SPILL;
  assign aw_len = 8'd0;
  assign aw_table = 1'b1;
  assign aw_strb = '1;

  always_comb begin
    aw_data = '0;
    for (int i = 0; i < 8; i++) begin
      aw_data[32*i +: PTR_W] = beat[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!flush) begin
      assert (top_count <= 5'd16);
      assert (ram_count <= 9'd256);
      assert (!(refill_pending && top_count > 5'd14));
    end
  end

endmodule
