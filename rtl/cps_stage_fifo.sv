module cps_stage_fifo (
  input  logic clk,
  input  logic core_reset,
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [7:0] count
);

  // count covers the buffers too, and in_ready is high while count is below CAPACITY
  localparam int CAPACITY = 128;

  logic in_go;
  logic out_go;

  assign in_ready = ~core_reset & (count < 8'(CAPACITY));
  assign in_go = in_valid & in_ready;
  assign out_go = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= count + 8'(in_go) - 8'(out_go);
    end
  end

  // word p sits in bank p[0] at address p[6:1]
  logic [6:0] write_pos;
  logic [6:0] read_pos;
  logic [7:0] stored;

  // input buffer, two words
  logic [1:0] in_count;
  logic [255:0] in_word [2];

  // output buffer, three words, slot 0 drives out_data
  logic [2:0] out_held;
  logic [255:0] out_word [3];
  logic pending;
  logic pending_bank;

  // a word meeting an empty buffer goes straight to the output buffer,
  // which saves the three cycles of the write and read
  logic bypass;

  // a read takes its bank first and writes use what is left
  logic read_go;
  logic write_one;
  logic write_two;
  logic [1:0] written;

  assign read_go = (stored != 8'd0) & ~out_held[2] & ~(out_held[1] & pending);
  assign write_one = (in_count != 2'd0) & ~(read_go & (read_pos[0] == write_pos[0]));
  assign write_two = (in_count == 2'd2) & ~read_go;
  assign written = write_two ? 2'd2 : {1'b0, write_one};

  // bank ports
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [5:0] bank_addr [2];
  logic [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_pos[0] == 1'(b)) begin
        bank_we[b] = write_one | write_two;
        bank_wdata[b] = in_word[0];
        bank_addr[b] = bank_we[b] ? write_pos[6:1] : read_pos[6:1];
      end else begin
        bank_we[b] = write_two;
        bank_wdata[b] = in_word[1];
        bank_addr[b] = bank_we[b] ? (write_pos[6:1] + 6'(write_pos[0])) : read_pos[6:1];
      end
      bank_ce[b] = bank_we[b] | (read_go & (read_pos[0] == 1'(b)));
    end
  end

  // bank clock gates
  // a bank's clock runs while a held input word is bound for it or while a
  // read of it can start, both known from registers alone
  logic [1:0] bank_open;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_open[b] = ((in_count != 2'd0) & (write_pos[0] == 1'(b))) | (in_count == 2'd2)
                   | ((stored != 8'd0) & (read_pos[0] == 1'(b)) & ~out_held[2] & ~(out_held[1] & pending));
    end
  end

  cps_sram_64x256 u_even_ram (
    .clk          (clk),
    .clock_enable (bank_open[0]),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0])
  );

  cps_sram_64x256 u_odd_ram (
    .clk          (clk),
    .clock_enable (bank_open[1]),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1])
  );

  // pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pos <= '0;
      read_pos <= '0;
      stored <= '0;
      pending <= 1'b0;
    end else begin
      write_pos <= write_pos + 7'(written);
      read_pos <= read_pos + 7'(read_go);
      stored <= stored + 8'(written) - 8'(read_go);
      pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      pending_bank <= read_pos[0];
    end
  end

  // input buffer update
  logic [1:0] in_left;

  assign in_left = in_count - written;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_count <= '0;
    end else begin
      in_count <= in_left + 2'(in_go && !bypass);
    end
  end

  always_ff @(posedge clk) begin
    if (written == 2'd1 && in_count == 2'd2) begin
      in_word[0] <= in_word[1];
    end else if (in_go && in_left == 2'd0) begin
      in_word[0] <= in_data;
    end
    if (in_go && in_left == 2'd1) begin
      in_word[1] <= in_data;
    end
  end

  // output buffer update
  logic [255:0] read_word;
  logic [2:0] kept;
  logic arrive;
  logic [255:0] arrive_word;

  assign read_word = pending_bank ? bank_rdata[1] : bank_rdata[0];
  assign kept = out_go ? {1'b0, out_held[2:1]} : out_held;

  // nothing is held behind the output buffer and it has a free place
  assign bypass = in_go & (in_count == 2'd0) & (stored == 8'd0) & ~pending & ~kept[2];
  assign arrive = pending | bypass;
  assign arrive_word = pending ? read_word : in_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_held <= '0;
    end else begin
      out_held <= arrive ? {kept[1:0], 1'b1} : kept;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && !kept[0]) begin
      out_word[0] <= arrive_word;
    end else if (out_go) begin
      out_word[0] <= out_word[1];
    end
    if (arrive && kept[0] && !kept[1]) begin
      out_word[1] <= arrive_word;
    end else if (out_go) begin
      out_word[1] <= out_word[2];
    end
    if (arrive && kept[1] && !kept[2]) begin
      out_word[2] <= arrive_word;
    end
  end

  assign out_valid = out_held[0];
  assign out_data = out_word[0];

  // a read blocks at most one write in a row, so two input words are enough
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(in_go && in_count == 2'd2 && written == 2'd0));
      assert (stored <= 8'd128);
    end
  end

endmodule
