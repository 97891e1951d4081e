module cps_store_engine
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  cfg_t cfg,

  input  logic item_valid,
  input  lookup_t item,
  output logic room,

  input  logic code_valid,
  output logic code_ready,
  input  logic [255:0] code_data,
  input  logic code_last,
  input  logic [15:0] code_length,

  input  logic [TAG_W-1:0] oldest_tag,
  input  logic [TAG_SLOTS-1:0] free_open,

  input  logic pop_valid,
  output logic pop_ready,
  input  logic pop_empty,
  input  logic [PTR_W-1:0] pop_ptr,
  output logic push_valid,
  input  logic push_ready,
  output logic [PTR_W-1:0] push_ptr,

  output logic link_write_valid,
  input  logic link_write_ready,
  output logic [PTR_W-1:0] link_write_sector,
  output logic [PTR_W-1:0] link_write_next,

  output logic fill_valid,
  input  logic fill_ready,
  output logic [PAGE_W-1:0] fill_page,
  output stt_entry_t fill_entry,
  output logic fill_drop,

  output logic chain_free_valid,
  input  logic chain_free_ready,
  output logic [PTR_W-1:0] chain_free_head,
  output logic [3:0] chain_free_count,
  input  logic chain_free_done,
  input  logic chain_free_error,
  output logic [4:0] store_lost,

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
  output logic ws_valid,
  input  logic ws_ready,
  output logic [255:0] ws_data,
  output logic ws_last,
  input  logic b_valid,
  input  logic [3:0] b_id,
  input  logic [1:0] b_resp,

  output logic done_valid,
  output done_t done
);

  localparam int LINE_W = ADDR_W - 5;
  localparam int QUEUE = 4;
  localparam int MARKS = 4;
  localparam int RECORDS = 3;
  localparam int POINTERS = 16;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [PAGE_W-1:0] page;
    logic [3:0] status;
    logic hit;
    logic old_valid;
    logic [3:0] old_count;
    logic [PTR_W-1:0] old_head;
  } store_item_t;

  typedef enum logic [1:0] {
    KIND_BURST,
    KIND_LINK,
    KIND_STT
  } write_kind_t;

  typedef enum logic [2:0] {
    BACK_WAIT,
    BACK_STT,
    BACK_STT_WAIT,
    BACK_FILL,
    BACK_CHAIN,
    BACK_CHAIN_WAIT,
    BACK_PUSH
  } back_phase_t;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // lines of four STT entries and of eight links
  function automatic logic [LINE_W-1:0] stt_line(input logic [PAGE_W-1:2] page_line);
    return cfg.stt_base[ADDR_W-1:5] + LINE_W'(page_line);
  endfunction

  function automatic logic [LINE_W-1:0] link_line(input logic [PTR_W-1:3] sector_line);
    return cfg.link_base[ADDR_W-1:5] + LINE_W'(sector_line);
  endfunction

  // staging buffer
  logic stage_in_valid;
  logic stage_in_ready;
  logic stage_out_valid;
  logic stage_out_ready;
  logic [255:0] stage_out_data;
  logic [7:0] stage_count;

  cps_stage_fifo u_stage (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (stage_in_valid),
    .in_ready   (stage_in_ready),
    .in_data    (code_data),
    .out_valid  (stage_out_valid),
    .out_ready  (stage_out_ready),
    .out_data   (stage_out_data),
    .count      (stage_count)
  );

  // page ends beside the staging buffer
  logic [7:0] in_words;
  logic [7:0] in_total;
  logic [7:0] mark_words [MARKS];
  logic [3:0] mark_sectors [MARKS];
  logic [1:0] mark_write;
  logic [1:0] mark_read;
  logic [2:0] mark_count;
  logic mark_room;
  logic mark_here;
  logic mark_pop;
  logic code_take;
  logic [7:0] head_words;
  logic [3:0] head_sectors;

  assign mark_room = mark_count != 3'(MARKS);
  assign mark_here = mark_count != 3'd0;
  assign stage_in_valid = code_valid && mark_room;
  assign code_ready = stage_in_ready && mark_room;
  assign code_take = code_valid && code_ready;
  assign in_total = in_words + 8'd1;
  assign head_words = mark_words[mark_read];
  assign head_sectors = mark_sectors[mark_read];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_words <= 8'd0;
      mark_write <= 2'd0;
      mark_read <= 2'd0;
      mark_count <= 3'd0;
    end else begin
      if (code_take)
        in_words <= code_last ? 8'd0 : in_total;
      if (code_take && code_last)
        mark_write <= mark_write + 2'd1;
      if (mark_pop)
        mark_read <= mark_read + 2'd1;
      mark_count <= mark_count + 3'(code_take && code_last) - 3'(mark_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (code_take && code_last) begin
      mark_words[mark_write] <= in_total;
      mark_sectors[mark_write] <= in_total[7:4] + 4'(in_total[3:0] != 4'd0);
    end
  end

  // input queue of store items
  store_item_t queue [QUEUE];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic queue_push;
  logic queue_pop;
  logic room_q;
  store_item_t queue_head;
  store_item_t item_in;

  assign queue_push = item_valid && item.opcode == OP_STORE;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
  assign queue_head = queue[queue_read];
  assign room = room_q;

  assign item_in = '{
    tag: item.tag,
    page: item.page,
    status: item.status,
    hit: item.hit,
    old_valid: item.entry.valid,
    old_count: item.entry.count,
    old_head: item.entry.head
  };

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      room_q <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count_next;
      room_q <= queue_count_next <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= item_in;
  end

  // page records, the front's own and up to two in the back
  logic rec_valid [RECORDS];
  logic rec_handed [RECORDS];
  logic [TAG_W-1:0] rec_tag [RECORDS];
  logic [PAGE_W-1:0] rec_page [RECORDS];
  logic [3:0] rec_status [RECORDS];
  logic [7:0] rec_words [RECORDS];
  logic [3:0] rec_needed [RECORDS];
  logic [3:0] rec_taken [RECORDS];
  logic [PTR_W-1:0] rec_head [RECORDS];
  logic [3:0] rec_writes [RECORDS];
  logic rec_reading [RECORDS];
  logic rec_error [RECORDS];
  logic rec_old_valid [RECORDS];
  logic [3:0] rec_old_count [RECORDS];
  logic [PTR_W-1:0] rec_old_head [RECORDS];

  logic [1:0] rec_first;
  logic [1:0] rec_count;
  logic [1:0] rec_second;
  logic [1:0] rec_third;
  logic [1:0] rec_tail;

  assign rec_second = ring_next(rec_first);
  assign rec_third = ring_next(rec_second);
  assign rec_tail = (rec_count == 2'd0) ? rec_first : (rec_count == 2'd1) ? rec_second : rec_third;

  // record reads by ring position
  // the indices never reach 3, and a read there takes record 2 rather than an
  // element that does not exist, so no unknown value enters the logic
  logic first_valid;
  logic first_handed;
  logic [TAG_W-1:0] first_tag;
  logic [PAGE_W-1:0] first_page;
  logic [3:0] first_status;
  logic [7:0] first_words;
  logic [3:0] first_needed;
  logic [3:0] first_taken;
  logic [PTR_W-1:0] first_head;
  logic [3:0] first_writes;
  logic first_reading;
  logic first_error;
  logic first_old_valid;
  logic [3:0] first_old_count;
  logic [PTR_W-1:0] first_old_head;
  logic [3:0] second_writes;
  logic second_reading;

  always_comb begin
    first_valid = rec_valid[RECORDS-1];
    first_handed = rec_handed[RECORDS-1];
    first_tag = rec_tag[RECORDS-1];
    first_page = rec_page[RECORDS-1];
    first_status = rec_status[RECORDS-1];
    first_words = rec_words[RECORDS-1];
    first_needed = rec_needed[RECORDS-1];
    first_taken = rec_taken[RECORDS-1];
    first_head = rec_head[RECORDS-1];
    first_writes = rec_writes[RECORDS-1];
    first_reading = rec_reading[RECORDS-1];
    first_error = rec_error[RECORDS-1];
    first_old_valid = rec_old_valid[RECORDS-1];
    first_old_count = rec_old_count[RECORDS-1];
    first_old_head = rec_old_head[RECORDS-1];
    second_writes = rec_writes[RECORDS-1];
    second_reading = rec_reading[RECORDS-1];
    for (int i = 0; i < RECORDS - 1; i++) begin
      if (rec_first == 2'(i)) begin
        first_valid = rec_valid[i];
        first_handed = rec_handed[i];
        first_tag = rec_tag[i];
        first_page = rec_page[i];
        first_status = rec_status[i];
        first_words = rec_words[i];
        first_needed = rec_needed[i];
        first_taken = rec_taken[i];
        first_head = rec_head[i];
        first_writes = rec_writes[i];
        first_reading = rec_reading[i];
        first_error = rec_error[i];
        first_old_valid = rec_old_valid[i];
        first_old_count = rec_old_count[i];
        first_old_head = rec_old_head[i];
      end
      if (rec_second == 2'(i)) begin
        second_writes = rec_writes[i];
        second_reading = rec_reading[i];
      end
    end
  end

  // front registers
  logic front_busy;
  logic [1:0] front_index;
  logic [TAG_W-1:0] front_tag;
  logic front_item_error;
  logic front_stopped;
  logic [3:0] front_stop_status;
  logic [7:0] front_words;
  logic front_ended;
  logic [7:0] front_total;
  logic [3:0] front_needed;
  logic [3:0] front_taken;
  logic [PTR_W-1:0] front_head;
  logic front_have_cur;
  logic [PTR_W-1:0] cur_ptr;
  logic [LINE_W-1:0] cur_link;
  logic next_valid;
  logic [PTR_W-1:0] next_ptr;
  logic [ADDR_W-10:0] next_sector;
  logic [LINE_W-1:0] next_link;
  logic link_loaded;
  logic cache_done;
  logic [1:0] stream_left;
  logic [3:0] beat;
  logic supply_wait;
  logic staged_ahead;
  logic ar_valid_q;
  logic [LINE_W-1:0] ar_line_q;

  logic front_take;
  logic front_handoff;
  logic [TAG_SLOTS-1:0] older_free;
  logic need_more;
  logic over_limit;
  logic pop_try;
  logic pop_take;
  logic stop_large;
  logic stop_empty;
  logic streaming;
  logic tail_pad;
  logic draining;
  logic word_take;
  logic word_last;
  logic ws_take;
  logic beat_end;
  logic cache_take;

  // pointers taken, oldest page first
  logic [PTR_W-1:0] pointer_fifo [POINTERS];
  logic [3:0] pointer_write;
  logic [3:0] pointer_read;
  logic [4:0] pointer_count;
  logic pointer_room;
  logic pointer_release;
  logic push_take;

  assign pointer_room = pointer_count != 5'(POINTERS);

  // write port register
  logic aw_valid_q;
  write_kind_t aw_kind_q;
  logic [LINE_W-1:0] aw_line_q;
  logic [63:0] aw_word_q;
  logic [2:0] aw_lane_q;
  logic aw_load;
  logic aw_take;
  logic front_write_take;
  logic load_stt;
  logic load_link;
  logic load_burst;
  logic burst_ready;

  // back stage
  back_phase_t phase;

  // sectors a walk of the old chain takes, since it reads a count of 0 as 1
  // and one above 8 as 8
  function automatic logic [3:0] walked_of(input logic [3:0] count);
    if (count == 4'd0)
      return 4'd1;
    if (count > 4'd8)
      return 4'd8;
    return count;
  endfunction

  logic stt_failed;
  logic [LINE_W-1:0] back_line_q;
  logic [3:0] push_left;
  logic back_active;
  logic back_finish;
  logic [3:0] back_status;
  logic b_store;
  logic b_stt;
  logic r_store;
  logic [1:0] b_target;
  logic [1:0] r_target;
  stt_entry_t r_entry;
  logic done_valid_q;
  done_t done_q;

  // item take
  assign front_take = (!front_busy || front_handoff) && queue_count != 3'd0 && rec_count != 2'(RECORDS);
  assign queue_pop = front_take;

  // sector supply; an empty stack refuses the page only when no older FREE
  // and no older STORE can still return sectors
  always_comb begin
    for (int t = 0; t < TAG_SLOTS; t++) begin
      older_free[t] = free_open[t] && TAG_W'(TAG_W'(t) - oldest_tag) < TAG_W'(front_tag - oldest_tag);
    end
  end
  assign need_more = mark_here ? head_sectors > front_taken : front_words >= {front_taken, 4'd0} || staged_ahead;
  assign over_limit = mark_here ? head_sectors > cfg.sector_limit : front_taken >= cfg.sector_limit;
  assign pop_try = front_busy && !front_stopped && !front_ended && !next_valid && pointer_room && need_more && !over_limit;
  assign pop_ready = pop_try && !pop_empty;
  assign pop_take = pop_ready && pop_valid;
  assign stop_large = front_busy && !front_stopped && !front_ended && !next_valid && need_more && over_limit;
  assign stop_empty = pop_try && pop_valid && pop_empty && !supply_wait;

  // sector beats, zero after the page's last word
  assign streaming = stream_left != 2'd0;
  assign draining = front_busy && front_stopped && !streaming && !front_ended;
  assign ws_valid = streaming && (front_ended || tail_pad || stage_out_valid);
  assign ws_data = (front_ended || tail_pad) ? 256'd0 : stage_out_data;
  assign ws_last = beat == 4'd15;
  assign ws_take = ws_valid && ws_ready;
  assign beat_end = ws_take && ws_last;
  assign stage_out_ready = draining || (streaming && !front_ended && !tail_pad && ws_ready);
  assign word_take = stage_out_valid && stage_out_ready;
  assign word_last = mark_here && front_words + 8'd1 == head_words;
  assign mark_pop = word_take && word_last;

  // link of the previous sector, through the link cache as well
  assign link_write_valid = next_valid && front_have_cur && !cache_done;
  assign link_write_sector = cur_ptr;
  assign link_write_next = next_ptr;
  assign cache_take = link_write_valid && link_write_ready;

  // the front lets go while its last burst still streams padding, so that
  // the next page's first burst address overlaps it
  assign front_handoff = front_busy && front_ended && !next_valid && !ar_valid_q && !(aw_valid_q && aw_kind_q != KIND_STT);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_busy <= 1'b0;
      front_index <= 2'd0;
      front_stopped <= 1'b0;
      front_ended <= 1'b0;
      next_valid <= 1'b0;
      stream_left <= 2'd0;
      tail_pad <= 1'b0;
      beat <= 4'd0;
      supply_wait <= 1'b0;
      staged_ahead <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      // a new page waits one cycle, until its own older commands are known
      supply_wait <= front_take || older_free != '0 || (first_valid && rec_first != front_index);
      staged_ahead <= !front_take && !pop_take && !mark_here
                   && {1'b0, front_words} + {1'b0, stage_count} > {1'b0, front_taken, 4'd0};
      if (front_take) begin
        front_busy <= 1'b1;
        front_index <= rec_tail;
        front_stopped <= queue_head.status != ST_OK;
        front_ended <= 1'b0;
        ar_valid_q <= queue_head.status == ST_OK && !queue_head.hit;
      end else if (front_handoff) begin
        front_busy <= 1'b0;
      end
      if (ar_valid_q && ar_ready)
        ar_valid_q <= 1'b0;
      if (stop_large || stop_empty)
        front_stopped <= 1'b1;
      if (mark_pop)
        front_ended <= 1'b1;
      if (pop_take)
        next_valid <= 1'b1;
      else if (load_burst)
        next_valid <= 1'b0;
      stream_left <= stream_left + 2'(pop_take) - 2'(beat_end);
      if (beat_end)
        tail_pad <= 1'b0;
      else if (front_handoff && streaming)
        tail_pad <= 1'b1;
      if (ws_take)
        beat <= beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (front_take) begin
      front_tag <= queue_head.tag;
      front_item_error <= queue_head.status != ST_OK;
      front_stop_status <= queue_head.status;
      front_words <= 8'd0;
      front_total <= 8'd0;
      front_needed <= 4'd0;
      front_taken <= 4'd0;
      front_have_cur <= 1'b0;
      link_loaded <= 1'b0;
      cache_done <= 1'b0;
      ar_line_q <= stt_line(queue_head.page[PAGE_W-1:2]);
    end else begin
      if (stop_large)
        front_stop_status <= ST_TOO_LARGE;
      if (stop_empty)
        front_stop_status <= ST_NO_SECTOR;
      if (word_take)
        front_words <= front_words + 8'd1;
      if (mark_pop) begin
        front_total <= head_words;
        front_needed <= head_sectors;
      end
      if (pop_take) begin
        front_taken <= front_taken + 4'd1;
        next_ptr <= pop_ptr;
        next_sector <= cfg.sector_base[ADDR_W-1:9] + (ADDR_W-9)'(pop_ptr);
        next_link <= link_line(pop_ptr[PTR_W-1:3]);
        if (front_taken == 4'd0)
          front_head <= pop_ptr;
      end
      if (cache_take)
        cache_done <= 1'b1;
      if (load_link)
        link_loaded <= 1'b1;
      if (load_burst) begin
        front_have_cur <= 1'b1;
        cur_ptr <= next_ptr;
        cur_link <= next_link;
        link_loaded <= 1'b0;
        cache_done <= 1'b0;
      end
    end
  end

  assign ar_valid = ar_valid_q;
  assign ar_addr = {ar_line_q, 5'd0};
  assign ar_id = RID_STORE_STT;
  assign ar_len = 8'd0;
  assign ar_table = 1'b1;

  // pointer list
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer_write <= 4'd0;
      pointer_read <= 4'd0;
      pointer_count <= 5'd0;
    end else begin
      if (pop_take)
        pointer_write <= pointer_write + 4'd1;
      if (push_take)
        pointer_read <= pointer_read + 4'd1;
      else if (pointer_release)
        pointer_read <= pointer_read + first_taken;
      pointer_count <= pointer_count + 5'(pop_take) - 5'(push_take) - (pointer_release ? 5'(first_taken) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_take)
      pointer_fifo[pointer_write] <= pop_ptr;
  end

  // write requests: the STT entry first, then a link before the burst it leads to
  assign burst_ready = next_valid && (!front_have_cur || (link_loaded && (cache_done || cache_take)));
  assign aw_load = !aw_valid_q || aw_ready;
  assign load_stt = aw_load && phase == BACK_STT;
  assign load_link = aw_load && !load_stt && next_valid && front_have_cur && !link_loaded;
  assign load_burst = aw_load && !load_stt && !load_link && burst_ready;
  assign aw_take = aw_valid_q && aw_ready;
  assign front_write_take = aw_take && aw_kind_q != KIND_STT;

  always_ff @(posedge clk) begin
    if (core_reset)
      aw_valid_q <= 1'b0;
    else if (aw_load)
      aw_valid_q <= load_stt || load_link || load_burst;
  end

  always_ff @(posedge clk) begin
    if (load_stt) begin
      aw_kind_q <= KIND_STT;
      aw_line_q <= back_line_q;
      aw_word_q <= fill_entry;
      aw_lane_q <= {1'b0, first_page[1:0]};
    end else if (load_link) begin
      aw_kind_q <= KIND_LINK;
      aw_line_q <= cur_link;
      aw_word_q <= {2{4'd0, next_ptr}};
      aw_lane_q <= cur_ptr[2:0];
    end else if (load_burst) begin
      aw_kind_q <= KIND_BURST;
      aw_line_q <= {next_sector, 4'd0};
    end
  end

  // strobes by shifts: the synthesis front end dropped a variable part-select target here
  always_comb begin
    aw_strb = 32'd0;
    if (aw_kind_q == KIND_STT)
      aw_strb = 32'h0000_00FF << {aw_lane_q[1:0], 3'd0};
    else if (aw_kind_q == KIND_LINK)
      aw_strb = 32'h0000_000F << {aw_lane_q, 2'd0};
  end

  always_comb begin
    for (int i = 0; i < 256; i++)
      aw_data[i] = aw_word_q[i % 64] && aw_strb[i / 8];
  end

  assign aw_valid = aw_valid_q;
  assign aw_addr = {aw_line_q, 5'd0};
  assign aw_id = (aw_kind_q == KIND_STT) ? WID_STORE_STT : WID_STORE;
  assign aw_len = (aw_kind_q == KIND_BURST) ? 8'd15 : 8'd0;
  assign aw_table = aw_kind_q != KIND_BURST;

  // responses go to the oldest page still waiting for one
  assign b_store = b_valid && b_id == WID_STORE;
  assign b_stt = b_valid && b_id == WID_STORE_STT;
  assign r_store = r_valid && r_id == RID_STORE_STT;

  always_comb begin
    b_target = rec_third;
    if (second_writes != 4'd0)
      b_target = rec_second;
    if (first_writes != 4'd0)
      b_target = rec_first;
    r_target = rec_third;
    if (second_reading)
      r_target = rec_second;
    if (first_reading)
      r_target = rec_first;
  end

  logic [PAGE_W-1:0] target_page;

  always_comb begin
    target_page = rec_page[RECORDS-1];
    for (int i = 0; i < RECORDS - 1; i++) begin
      if (r_target == 2'(i))
        target_page = rec_page[i];
    end
  end

  assign r_entry = r_data[64*target_page[1:0] +: 64];

  // record updates
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rec_first <= 2'd0;
      rec_count <= 2'd0;
      for (int i = 0; i < RECORDS; i++) begin
        rec_valid[i] <= 1'b0;
        rec_reading[i] <= 1'b0;
        rec_writes[i] <= 4'd0;
      end
    end else begin
      if (back_finish)
        rec_first <= rec_second;
      rec_count <= rec_count + 2'(front_take) - 2'(back_finish);
      for (int i = 0; i < RECORDS; i++) begin
        if (front_take && rec_tail == 2'(i)) begin
          rec_valid[i] <= 1'b1;
          rec_reading[i] <= queue_head.status == ST_OK && !queue_head.hit;
        end else if (back_finish && rec_first == 2'(i)) begin
          rec_valid[i] <= 1'b0;
        end
        if (r_store && r_target == 2'(i))
          rec_reading[i] <= 1'b0;
        rec_writes[i] <= rec_writes[i] + 4'(front_write_take && front_index == 2'(i)) - 4'(b_store && b_target == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (front_take && rec_tail == 2'(i)) begin
        rec_handed[i] <= 1'b0;
        rec_tag[i] <= queue_head.tag;
        rec_page[i] <= queue_head.page;
        rec_error[i] <= 1'b0;
        rec_old_valid[i] <= queue_head.hit && queue_head.old_valid;
        rec_old_count[i] <= queue_head.old_count;
        rec_old_head[i] <= queue_head.old_head;
      end
      if (front_handoff && front_index == 2'(i)) begin
        rec_handed[i] <= 1'b1;
        rec_status[i] <= front_stopped ? front_stop_status : ST_OK;
        rec_words[i] <= front_item_error ? 8'd0 : front_total;
        rec_needed[i] <= front_item_error ? 4'd0 : front_needed;
        rec_taken[i] <= front_taken;
        rec_head[i] <= front_head;
      end
      if (b_store && b_target == 2'(i) && b_resp[1])
        rec_error[i] <= 1'b1;
      if (r_store && r_target == 2'(i)) begin
        rec_old_valid[i] <= r_entry.valid;
        rec_old_count[i] <= r_entry.count;
        rec_old_head[i] <= r_entry.head;
        if (r_resp[1])
          rec_error[i] <= 1'b1;
      end
      if (phase == BACK_STT_WAIT && b_stt && b_resp[1] && rec_first == 2'(i)) begin
        rec_error[i] <= 1'b1;
        rec_taken[i] <= 4'd0;
      end
    end
  end

  // back stage on the oldest record
  assign back_active = first_valid && first_handed;
  assign back_status = first_error ? ST_BUS_ERROR : first_status;

  assign fill_valid = phase == BACK_FILL;
  assign fill_page = first_page;
  assign fill_drop = stt_failed;
  assign fill_entry = '{
    valid: 1'b1,
    reserved: 15'd0,
    length: {3'd0, first_words, 5'd0},
    count: first_taken,
    head: first_head
  };

  assign chain_free_valid = phase == BACK_CHAIN;
  assign chain_free_head = first_old_head;
  assign chain_free_count = first_old_count;

  assign push_valid = phase == BACK_PUSH;
  assign push_ptr = pointer_fifo[pointer_read];
  assign push_take = push_valid && push_ready;

  always_comb begin
    back_finish = 1'b0;
    pointer_release = 1'b0;
    case (phase)
      BACK_WAIT:
        back_finish = back_active && first_writes == 4'd0 && !first_reading && back_status != ST_OK && first_taken == 4'd0;
      BACK_STT_WAIT:
        pointer_release = b_stt;
      BACK_FILL:
        back_finish = fill_ready && (!first_old_valid || stt_failed);
      BACK_CHAIN_WAIT:
        back_finish = chain_free_done;
      BACK_PUSH:
        back_finish = push_take && push_left == 4'd1;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= BACK_WAIT;
    end else begin
      case (phase)
        BACK_WAIT: begin
          if (back_active && first_writes == 4'd0 && !first_reading) begin
            if (back_status == ST_OK)
              phase <= BACK_STT;
            else if (first_taken != 4'd0)
              phase <= BACK_PUSH;
          end
        end
        BACK_STT: begin
          if (load_stt)
            phase <= BACK_STT_WAIT;
        end
        // after a failed STT write either entry may be in DRAM, so neither
        // chain goes back and the page's cache line is dropped instead of
        // filled, so that the next command reads the entry from DRAM
        BACK_STT_WAIT: begin
          if (b_stt)
            phase <= BACK_FILL;
        end
        BACK_FILL: begin
          if (fill_ready)
            phase <= first_old_valid && !stt_failed ? BACK_CHAIN : BACK_WAIT;
        end
        BACK_CHAIN: begin
          if (chain_free_ready)
            phase <= BACK_CHAIN_WAIT;
        end
        BACK_CHAIN_WAIT: begin
          if (chain_free_done)
            phase <= BACK_WAIT;
        end
        BACK_PUSH: begin
          if (back_finish)
            phase <= BACK_WAIT;
        end
        default:
          phase <= BACK_WAIT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == BACK_STT_WAIT && b_stt)
      stt_failed <= b_resp[1];
  end

  always_ff @(posedge clk) begin
    back_line_q <= stt_line(first_page[PAGE_W-1:2]);
    if (phase == BACK_WAIT)
      push_left <= first_taken;
    else if (push_take)
      push_left <= push_left - 4'd1;
  end

  // completion report
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid_q <= 1'b0;
      store_lost <= 5'd0;
    end else begin
      done_valid_q <= back_finish;
      store_lost <= (phase == BACK_STT_WAIT && b_stt && b_resp[1]) ? 5'(first_taken) + (first_old_valid ? 5'(walked_of(first_old_count)) : 5'd0) : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (back_finish) begin
      done_q.tag <= first_tag;
      done_q.status <= (phase == BACK_CHAIN_WAIT && chain_free_error) ? ST_BUS_ERROR : back_status;
      done_q.count <= first_needed;
      done_q.length <= {3'd0, first_words, 5'd0};
    end
  end

  assign done_valid = done_valid_q;
  assign done = done_q;

  // contract checks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) queue_push |-> queue_count != 3'(QUEUE));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) code_take && code_last |-> code_length == {3'd0, in_total, 5'd0});
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) r_store |-> r_last);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) pop_take |-> front_taken < cfg.sector_limit);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) front_handoff |-> stream_left <= 2'd1 && !tail_pad);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) rec_first != 2'd3 && front_index != 2'd3);

endmodule
