module cps_compressor #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic core_reset,

  input  logic pgi_valid,
  output logic pgi_ready,
  input  logic [255:0] pgi_data,
  input  logic pgi_last,

  output logic group_valid,
  input  logic group_ready,
  output logic [271:0] group_bits,
  output logic [8:0] group_length,
  output logic group_last,

  output logic framing_event
);

  localparam int HALVES = 8 / LANES;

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

  // input skid buffer
  logic in_valid_q;
  logic [255:0] in_data_q;
  logic in_last_q;
  logic skid_valid_q;
  logic [255:0] skid_data_q;
  logic skid_last_q;
  logic ready_q;
  logic accept;
  logic in_take;
  logic in_free;
  logic skid_valid_next;

  assign pgi_ready = ready_q;
  assign accept = pgi_valid & ready_q;
  assign in_free = ~in_valid_q | in_take;

  always_comb begin
    if (in_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid_q | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (in_free) begin
        in_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_free) begin
      if (skid_valid_q) begin
        in_data_q <= skid_data_q;
        in_last_q <= skid_last_q;
      end else if (accept) begin
        in_data_q <= pgi_data;
        in_last_q <= pgi_last;
      end
    end
    if (accept & ~in_free) begin
      skid_data_q <= pgi_data;
      skid_last_q <= pgi_last;
    end
  end

  // stage and half control
  logic class_valid_q;
  logic class_free;
  logic class_load;
  logic out_valid_q;
  logic out_free;
  logic fire;
  logic group_done;
  logic half_q;
  logic [6:0] beat_q;
  logic page_end;

  assign out_free = ~out_valid_q | group_ready;
  assign class_load = class_valid_q & out_free;
  assign class_free = ~class_valid_q | out_free;
  assign fire = in_valid_q & class_free;
  assign page_end = beat_q == 7'd127;

  if (HALVES == 2) begin : g_half
    always_ff @(posedge clk) begin
      if (core_reset) begin
        half_q <= 1'b0;
      end else if (fire) begin
        half_q <= ~half_q;
      end
    end
    assign group_done = fire & half_q;
  end else begin : g_full
    assign half_q = 1'b0;
    assign group_done = fire;
  end

  assign in_take = group_done;

  // classify the lanes against the dictionary
  logic [15:0][31:0] dict_q;
  logic [LANES-1:0][31:0] lane_word;
  logic [LANES-1:0][15:0] high_equal;
  logic [LANES-1:0][15:0] full_equal;
  logic [LANES-1:0][15:0] match;
  logic [LANES-1:0][1:0] lane_code;
  logic [LANES-1:0][3:0] lane_index;
  logic [LANES-1:0][31:0] lane_payload;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = in_data_q[32 * (LANES * int'(half_q) + l) +: 32];
      for (int j = 0; j < 16; j++) begin
        high_equal[l][j] = lane_word[l][31:8] == dict_q[j][31:8];
        full_equal[l][j] = high_equal[l][j] & (lane_word[l][7:0] == dict_q[j][7:0]);
      end
      if (lane_word[l] == 32'd0) begin
        lane_code[l] = 2'd0;
      end else if (|full_equal[l]) begin
        lane_code[l] = 2'd1;
      end else if (|high_equal[l]) begin
        lane_code[l] = 2'd2;
      end else begin
        lane_code[l] = 2'd3;
      end
    end
  end

  // lowest matching index
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (|full_equal[l]) begin
        match[l] = full_equal[l];
      end else begin
        match[l] = high_equal[l];
      end
      lane_index[l] = 4'd0;
      for (int j = 15; j >= 0; j--) begin
        if (match[l][j]) begin
          lane_index[l] = 4'(j);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (lane_code[l])
        2'd1: lane_payload[l] = {28'd0, lane_index[l]};
        2'd2: lane_payload[l] = {20'd0, lane_word[l][7:0], lane_index[l]};
        2'd3: lane_payload[l] = lane_word[l];
        default: lane_payload[l] = 32'd0;
      endcase
    end
  end

  // words pushed by the group
  logic [7:0][1:0] class_code_q;
  logic [3:0][63:0] class_pair_q;
  logic class_last_q;
  logic [7:0] push;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i >= 8 - LANES) begin
        push[i] = lane_code[i - (8 - LANES)][1];
      end else begin
        push[i] = class_code_q[i][1];
      end
    end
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
          dict_next[j] = dict_next[j] | in_data_q[32 * i +: 32];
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
      if (page_end) begin
        dict_q <= '0;
      end else begin
        dict_q <= dict_next;
      end
    end
  end

  // beat count and framing check
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_q <= 7'd0;
      framing_event <= 1'b0;
    end else begin
      if (group_done) begin
        beat_q <= beat_q + 7'd1;
      end
      framing_event <= group_done & (in_last_q ^ page_end);
    end
  end

  // classified group
  always_ff @(posedge clk) begin
    if (core_reset) begin
      class_valid_q <= 1'b0;
    end else if (group_done) begin
      class_valid_q <= 1'b1;
    end else if (class_load) begin
      class_valid_q <= 1'b0;
    end
  end

  // payloads joined in pairs
  logic [LANES/2-1:0][63:0] lane_pair;

  always_comb begin
    for (int p = 0; p < LANES / 2; p++) begin
      case (lane_code[2 * p])
        2'd1: lane_pair[p] = {28'd0, lane_payload[2 * p + 1], lane_payload[2 * p][3:0]};
        2'd2: lane_pair[p] = {20'd0, lane_payload[2 * p + 1], lane_payload[2 * p][11:0]};
        2'd3: lane_pair[p] = {lane_payload[2 * p + 1], lane_payload[2 * p]};
        default: lane_pair[p] = {32'd0, lane_payload[2 * p + 1]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int l = 0; l < LANES; l++) begin
        class_code_q[LANES * int'(half_q) + l] <= lane_code[l];
      end
      for (int p = 0; p < LANES / 2; p++) begin
        class_pair_q[LANES / 2 * int'(half_q) + p] <= lane_pair[p];
      end
    end
    if (group_done) begin
      class_last_q <= page_end;
    end
  end

  // payload lengths in nibbles
  logic [3:0][4:0] pair_length;
  logic [5:0] low_nibbles;
  logic [1:0][127:0] quad_bits;
  logic [255:0] payload_bits;
  logic [6:0] group_nibbles;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_length[p] = pair_nibbles({class_code_q[2 * p + 1], class_code_q[2 * p]});
    end
    low_nibbles = 6'(pair_length[0]) + 6'(pair_length[1]);
  end

  // the length is summed from counts of each code, apart from the shift
  // amounts, whose fanout would otherwise sit on its path
  logic [3:0] full_count;
  logic [3:0] partial_count;
  logic [3:0] raw_count;

  always_comb begin
    full_count = 4'd0;
    partial_count = 4'd0;
    raw_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      full_count = full_count + 4'(class_code_q[i] == 2'd1);
      partial_count = partial_count + 4'(class_code_q[i] == 2'd2);
      raw_count = raw_count + 4'(class_code_q[i] == 2'd3);
    end
    group_nibbles = 7'(full_count) + 7'(partial_count) * 7'd3 + {raw_count, 3'b000};
  end

  // merge the pairs
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      quad_bits[q] = {64'd0, class_pair_q[2 * q]}
                   | ({64'd0, class_pair_q[2 * q + 1]} << {pair_length[2 * q], 2'b00});
    end
    payload_bits = {128'd0, quad_bits[0]} | ({128'd0, quad_bits[1]} << {low_nibbles, 2'b00});
  end

  // group register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
    end else if (class_load) begin
      out_valid_q <= 1'b1;
    end else if (group_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (class_load) begin
      group_bits <= {payload_bits, class_code_q};
      group_length <= {group_nibbles, 2'b00} + 9'd16;
      group_last <= class_last_q;
    end
  end

  assign group_valid = out_valid_q;

endmodule
