module cps_code_packer (
  input  logic clk,
  input  logic core_reset,

  input  logic group_valid,
  output logic group_ready,
  input  logic [271:0] group_bits,
  input  logic [8:0] group_length,
  input  logic group_last,

  output logic word_valid,
  input  logic word_ready,
  output logic [255:0] word_data,
  output logic word_last,
  output logic [15:0] page_length
);

  // accumulator, fill counted in nibbles
  logic [527:0] acc_q;
  logic [7:0] fill_q;
  logic [1:0] end_words_q;
  logic [7:0] words_q;
  logic out_free;
  logic emit;
  logic emit_last;
  logic accept;
  logic [6:0] group_nibbles;

  assign group_nibbles = group_length[8:2];

  // lengths are whole nibbles
  always_ff @(posedge clk) begin
    if (~core_reset & group_valid) begin
      assert (group_length[1:0] == 2'b00);
    end
  end

  // a page's last group rounds the fill up to whole words, so the next
  // page starts on a word boundary, and end_words_q counts the words left
  // in the page (the rounded fill can reach 192 nibbles)
  assign out_free = ~word_valid | word_ready;
  assign emit = out_free & (fill_q >= 8'd64);
  assign emit_last = emit & (end_words_q == 2'd1);

  // room for the group, with and without this cycle's word
  logic [7:0] room_stay;
  logic [7:0] room_emit;
  logic fit_stay;
  logic fit_emit;

  assign room_stay = 8'd132 - fill_q;
  assign room_emit = 8'd196 - fill_q;
  assign fit_stay = (fill_q < 8'd128) & (8'(group_nibbles) <= room_stay);
  assign fit_emit = (fill_q < 8'd192) & (8'(group_nibbles) <= room_emit);

  always_comb begin
    if (emit) begin
      group_ready = fit_emit;
    end else begin
      group_ready = fit_stay;
    end
  end

  assign accept = group_valid & group_ready;

  // the group is placed above the held bits, and the 64-nibble step, the
  // only one that waits for word_ready, comes last
  logic shift_high;
  logic [523:0] placed_low;
  logic [527:0] placed;

  assign shift_high = fill_q[6] ^ emit;
  assign placed_low = {252'd0, group_bits} << {fill_q[5:0], 2'b00};

  always_comb begin
    if (shift_high) begin
      placed = {placed_low[271:0], 256'd0};
    end else begin
      placed = {4'd0, placed_low};
    end
  end

  // accumulator update
  logic [527:0] acc_kept;
  logic [7:0] fill_kept;
  logic [7:0] fill_sum;
  logic [1:0] end_words_kept;
  logic shift_out;

  // the accumulator has no reset of its own, because it is shifted down
  // during core_reset, which lasts longer than the three steps that clear it
  assign shift_out = emit | core_reset;

  always_comb begin
    if (shift_out) begin
      acc_kept = {256'd0, acc_q[527:256]};
    end else begin
      acc_kept = acc_q;
    end
    if (emit) begin
      fill_kept = fill_q - 8'd64;
    end else begin
      fill_kept = fill_q;
    end
    if (emit && end_words_q != 2'd0) begin
      end_words_kept = end_words_q - 2'd1;
    end else begin
      end_words_kept = end_words_q;
    end
    fill_sum = fill_kept + 8'(group_nibbles);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      acc_q <= acc_kept | placed;
    end else begin
      acc_q <= acc_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_q <= 8'd0;
      end_words_q <= 2'd0;
    end else begin
      if (accept & group_last) begin
        fill_q <= {fill_sum[7:6] + 2'(|fill_sum[5:0]), 6'd0};
        end_words_q <= fill_sum[7:6] + 2'(|fill_sum[5:0]);
      end else if (accept) begin
        fill_q <= fill_sum;
        end_words_q <= end_words_kept;
      end else begin
        fill_q <= fill_kept;
        end_words_q <= end_words_kept;
      end
    end
  end

  // output word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
      words_q <= 8'd0;
    end else begin
      if (emit) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
      if (emit & word_last) begin
        words_q <= 8'd1;
      end else if (emit) begin
        words_q <= words_q + 8'd1;
      end
    end
  end

  // words_q counts the page's words up to the one in the output register
  assign page_length = {3'd0, words_q, 5'd0};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_last <= 1'b0;
    end else if (emit) begin
      word_last <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_data <= acc_q[255:0];
    end
  end

endmodule
