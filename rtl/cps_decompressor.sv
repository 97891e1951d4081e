module cps_decompressor #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_reset,

  input  logic word_valid,
  output logic word_ready,
  input  logic [255:0] word_data,
  input  logic word_last,

  output logic pgo_valid,
  input  logic pgo_ready,
  output logic [255:0] pgo_data,
  output logic pgo_last,

  output logic page_done
);

  localparam int HALVES = 8 / LANES;

  function automatic logic [3:0] code_nibbles(input logic [1:0] code);
    case (code)
      2'd1: code_nibbles = 4'd1;
      2'd2: code_nibbles = 4'd3;
      2'd3: code_nibbles = 4'd8;
      default: code_nibbles = 4'd0;
    endcase
  endfunction

  // payload nibbles of a pair of codes, by lookup
  function automatic logic [4:0] pair_nibbles(input logic [3:0] codes);
    case (codes)
      4'h0: pair_nibbles = 5'd0;
      4'h1: pair_nibbles = 5'd1;
      4'h2: pair_nibbles = 5'd3;
      4'h3: pair_nibbles = 5'd8;
      4'h4: pair_nibbles = 5'd1;
      4'h5: pair_nibbles = 5'd2;
      4'h6: pair_nibbles = 5'd4;
      4'h7: pair_nibbles = 5'd9;
      4'h8: pair_nibbles = 5'd3;
      4'h9: pair_nibbles = 5'd4;
      4'ha: pair_nibbles = 5'd6;
      4'hb: pair_nibbles = 5'd11;
      4'hc: pair_nibbles = 5'd8;
      4'hd: pair_nibbles = 5'd9;
      4'he: pair_nibbles = 5'd11;
      default: pair_nibbles = 5'd16;
    endcase
  endfunction

  // window state
  logic [2:0][255:0] slot_q;
  logic [1:0] filled_q;
  logic [1:0] current_q;
  logic seen_last_q;
  logic next_last_q;
  logic drain_q;
  logic [7:0] offset_q;
  logic [6:0] group_q;

  // slots past current_q hold the next page's words once this page's last
  // word is in, and they read as zeros until the page ends
  logic shift;
  logic past_end;
  logic avail_two;
  logic avail_three;
  logic decode_near;
  logic decode_far;
  logic start_alone;
  logic decode_start;
  logic second_alone;
  logic decode_second;
  logic decode_ok;
  logic decode;
  logic page_end;
  logic page_end_near;
  logic [1:0] drop;
  logic accept;
  logic enter;
  logic enter_current;
  logic [1:0] position;
  logic p1_free;

  assign shift = (offset_q >= 8'd64) & (current_q != 2'd0);
  assign past_end = seen_last_q & (current_q == 2'd0);
  assign avail_two = seen_last_q | (current_q >= 2'd2);
  assign avail_three = seen_last_q | (current_q == 2'd3);

  // decode conditions
  assign decode_near = ((offset_q <= 8'd60) & avail_two) | ((offset_q <= 8'd124) & avail_three);

  // a group that starts at nibble 125 to 131 can reach 28 bits into the
  // word taken in this cycle, which the drop of slot 0 makes room for, and
  // past nibble 131 the window only shifts
  assign decode_far = (offset_q > 8'd124) & (offset_q <= 8'd131) & avail_three
                    & (seen_last_q | word_valid);

  // a page's first group can start with slot 0 alone and take the 16 bits
  // it may need from slot 1 out of the word taken in this cycle, so a page
  // end that empties the window costs no cycle
  assign start_alone = (current_q == 2'd1) & ~seen_last_q;
  assign decode_start = (offset_q == 8'd0) & start_alone & word_valid;

  // with two words present, a group at nibble 61 to 68 (such as a page's
  // second group after a long first one) takes its last 8 nibbles or fewer
  // from the word taken in this cycle
  assign second_alone = (current_q == 2'd2) & ~seen_last_q & (offset_q > 8'd60) & (offset_q <= 8'd68);
  assign decode_second = second_alone & word_valid;

  assign decode_ok = decode_near | decode_far | decode_start | decode_second;
  assign decode = decode_ok & p1_free;
  assign page_end = decode & (group_q == 7'd127);

  always_comb begin
    if (page_end) begin
      drop = current_q;
    end else begin
      drop = {1'b0, shift};
    end
  end

  // the page end term leaves out decode_far, whose cycles shift anyway, and
  // decode_start and decode_second, whose windows have room, so word_ready
  // never waits for word_valid
  assign page_end_near = decode_near & p1_free & (group_q == 7'd127) & (current_q != 2'd0);
  assign word_ready = ~core_reset & (drain_q | (~next_last_q & ((filled_q != 2'd3) | shift
                                                                 | page_end_near)));
  assign accept = word_valid & word_ready;
  assign enter = accept & ~drain_q & (seen_last_q | ~page_end);
  assign enter_current = enter & ~seen_last_q;
  assign position = filled_q - drop;

  // window update
  logic [2:0][255:0] slot_next;

  always_comb begin
    case (drop)
      2'd1: slot_next[0] = slot_q[1];
      2'd2: slot_next[0] = slot_q[2];
      default: slot_next[0] = slot_q[0];
    endcase
    if (drop == 2'd1) begin
      slot_next[1] = slot_q[2];
    end else begin
      slot_next[1] = slot_q[1];
    end
    slot_next[2] = slot_q[2];
    for (int s = 0; s < 3; s++) begin
      if (enter && position == 2'(s)) begin
        slot_next[s] = word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot_next;
  end

  // group loop
  logic [271:0] extract_raw;
  logic [27:0] extract_far;
  logic [271:0] extract_second;
  logic [271:0] extract;
  logic [15:0] code_vector;

  assign extract_raw = 272'({slot_q[2], slot_q[1], slot_q[0]} >> {offset_q, 2'b00});

  // top bits from the incoming word, kept out of the main shifter so that
  // word_data stays off the loop
  always_comb begin
    if ((offset_q > 8'd124) & ~seen_last_q) begin
      extract_far = word_data[27:0] << {3'(8'd131 - offset_q), 2'b00};
    end else begin
      extract_far = 28'd0;
    end
  end

  always_comb begin
    if (second_alone) begin
      extract_second = {word_data[31:0], 240'd0} << {3'(8'd68 - offset_q), 2'b00};
    end else begin
      extract_second = 272'd0;
    end
  end

  // past the page's last word the group reads zeros, and past slot 1 it
  // reads the incoming word when second_alone
  logic [8:0] limit;
  logic limit_on;
  logic [271:0] keep;

  assign limit = {1'b0, current_q, 6'd0} - {1'b0, offset_q};
  assign limit_on = seen_last_q | second_alone;

  always_comb begin
    for (int j = 0; j < 68; j++) begin
      keep[4 * j +: 4] = {4{~limit_on | (~limit[8] & (limit[7:0] > 8'(j)))}};
    end
    extract = (extract_raw & keep) | {extract_far, 244'd0} | extract_second;
    if (start_alone) begin
      extract[271:256] = word_data[15:0];
    end
  end

  // pair lengths of the code vector
  logic [3:0][4:0] code_pairs;

  always_comb begin
    code_vector = extract[15:0];
    for (int p = 0; p < 4; p++) begin
      code_pairs[p] = pair_nibbles(code_vector[4 * p +: 4]);
    end
  end

  // the next offset, less the code vector's pairs
  logic [7:0] offset_base;

  assign offset_base = offset_q - {1'b0, shift, 6'd0} + 8'd4;

  // window bookkeeping
  always_ff @(posedge clk) begin
    if (core_reset) begin
      filled_q <= 2'd0;
      current_q <= 2'd0;
      seen_last_q <= 1'b0;
      next_last_q <= 1'b0;
      drain_q <= 1'b0;
      offset_q <= 8'd0;
      group_q <= 7'd0;
    end else begin
      filled_q <= filled_q - drop + 2'(enter);
      if (page_end) begin
        current_q <= filled_q - current_q + 2'(enter);
        seen_last_q <= next_last_q | (enter & word_last);
        next_last_q <= 1'b0;
      end else begin
        current_q <= current_q - drop + 2'(enter_current);
        seen_last_q <= seen_last_q | (enter & word_last);
        next_last_q <= next_last_q | (enter & seen_last_q & word_last);
      end
      if (drain_q) begin
        drain_q <= ~(accept & word_last);
      end else begin
        drain_q <= page_end & ~seen_last_q & ~(accept & word_last);
      end
      if (page_end | past_end) begin
        offset_q <= 8'd0;
      end else if (decode) begin
        offset_q <= offset_base + 8'(code_pairs[0]) + 8'(code_pairs[1]) + 8'(code_pairs[2])
                    + 8'(code_pairs[3]);
      end else begin
        offset_q <= offset_base - 8'd4;
      end
      if (decode) begin
        group_q <= group_q + 7'd1;
      end
    end
  end

  // extracted group
  logic p1_valid_q;
  logic [271:0] p1_bits_q;
  logic [5:0] p1_low_q;
  logic [1:0][4:0] p1_pair_q;
  logic p1_last_q;
  logic p2_free;
  logic unpack;

  assign unpack = p1_valid_q & p2_free;
  assign p1_free = ~p1_valid_q | unpack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p1_valid_q <= 1'b0;
    end else if (decode) begin
      p1_valid_q <= 1'b1;
    end else if (unpack) begin
      p1_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      p1_bits_q <= {extract[271:16], code_vector};
      p1_low_q <= 6'(code_pairs[0]) + 6'(code_pairs[1]);
      p1_pair_q[0] <= code_pairs[0];
      p1_pair_q[1] <= code_pairs[2];
      p1_last_q <= group_q == 7'd127;
    end
  end

  // split the payload into word fields, by lengths taken from the loop
  logic [7:0][3:0] word_nibbles;
  logic [255:0] payload;
  logic [1:0][127:0] quad_bits;
  logic [3:0][63:0] pair_bits;
  logic [7:0][31:0] field;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_nibbles[i] = code_nibbles(p1_bits_q[2 * i +: 2]);
    end
    payload = p1_bits_q[271:16];
    quad_bits[0] = payload[127:0];
    quad_bits[1] = 128'(payload >> {p1_low_q, 2'b00});
    for (int q = 0; q < 2; q++) begin
      pair_bits[2 * q] = quad_bits[q][63:0];
      pair_bits[2 * q + 1] = 64'(quad_bits[q] >> {p1_pair_q[q], 2'b00});
    end
    for (int p = 0; p < 4; p++) begin
      field[2 * p] = pair_bits[p][31:0];
      field[2 * p + 1] = 32'(pair_bits[p] >> {word_nibbles[2 * p], 2'b00});
    end
  end

  // unpacked group
  logic p2_valid_q;
  logic [7:0][31:0] p2_field_q;
  logic [7:0][1:0] p2_code_q;
  logic p2_last_q;
  logic group_done;

  assign p2_free = ~p2_valid_q | group_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p2_valid_q <= 1'b0;
    end else if (unpack) begin
      p2_valid_q <= 1'b1;
    end else if (group_done) begin
      p2_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unpack) begin
      p2_field_q <= field;
      p2_code_q <= p1_bits_q[15:0];
      p2_last_q <= p1_last_q;
    end
  end

  // word decoder
  logic room;
  logic fire;
  logic half_q;
  logic [15:0][31:0] dict_q;
  logic [LANES-1:0][31:0] lane_value;
  logic [7:0][31:0] group_word;
  logic [7:0] push;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (p2_code_q[LANES * int'(half_q) + l])
        2'd1: lane_value[l] = dict_q[p2_field_q[LANES * int'(half_q) + l][3:0]];
        2'd2: lane_value[l] = {dict_q[p2_field_q[LANES * int'(half_q) + l][3:0]][31:8],
                               p2_field_q[LANES * int'(half_q) + l][11:4]};
        2'd3: lane_value[l] = p2_field_q[LANES * int'(half_q) + l];
        default: lane_value[l] = 32'd0;
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      push[i] = p2_code_q[i][1];
    end
  end

  if (HALVES == 2) begin : g_half
    logic [3:0][31:0] low_word_q;

    assign fire = p2_valid_q & (room | ~half_q);
    assign group_done = fire & half_q;
    assign group_word = {lane_value, low_word_q};

    always_ff @(posedge clk) begin
      if (core_reset) begin
        half_q <= 1'b0;
      end else if (fire) begin
        half_q <= ~half_q;
      end
    end

    always_ff @(posedge clk) begin
      if (fire & ~half_q) begin
        low_word_q <= lane_value;
      end
    end
  end else begin : g_full
    assign half_q = 1'b0;
    assign fire = p2_valid_q & room;
    assign group_done = fire;
    assign group_word = lane_value;
  end

  // dictionary shift, one-hot count of later pushes
  logic [7:0][7:0] later;
  logic [8:0] pushed;
  logic [15:0][31:0] dict_next;

  assign later[7] = 8'd1;

  for (genvar i = 0; i < 7; i++) begin : g_later
    assign later[i] = push[i + 1] ? {later[i + 1][6:0], 1'b0} : later[i + 1];
  end

  assign pushed = push[0] ? {later[0], 1'b0} : {1'b0, later[0]};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      dict_next[j] = 32'd0;
      for (int i = 0; i < 8; i++) begin
        if (j < 8 && push[i] && later[i][j % 8]) begin
          dict_next[j] = dict_next[j] | group_word[i];
        end
      end
      for (int n = 0; n <= 8; n++) begin
        if (n <= j && pushed[n]) begin
          dict_next[j] = dict_next[j] | dict_q[j - n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dict_q <= '0;
    end else if (group_done) begin
      if (p2_last_q) begin
        dict_q <= '0;
      end else begin
        dict_q <= dict_next;
      end
    end
  end

  // output buffer, two entries
  // The last flag is masked with group_done so that pgo_last is known from
  // reset on, since the buffer's data registers have no reset.
  logic [256:0] beat_data;

  cps_out_buffer #(
    .WIDTH (257)
  ) u_pgo_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_active (p2_valid_q),
    .in_valid  (group_done),
    .in_room   (room),
    .in_data   ({p2_last_q & group_done, group_word}),
    .out_valid (pgo_valid),
    .out_ready (pgo_ready),
    .out_data  (beat_data)
  );

  assign pgo_data = beat_data[255:0];
  assign pgo_last = beat_data[256];

  // last beat sent in the cycle before
  // page_done pulses one cycle after the handshake, so that pgo_ready drives
  // nothing but the buffer's enables.
  logic sent_last_q;
  logic sent_behind_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_last_q <= 1'b0;
    end else begin
      sent_last_q <= pgo_valid & pgo_last;
    end
  end

  always_ff @(posedge clk) begin
    sent_behind_q <= ~room | group_done;
  end

  assign page_done = sent_last_q & (sent_behind_q ? room : ~pgo_valid);

endmodule
