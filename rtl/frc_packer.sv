module frc_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         take,
  output logic         pack_room,
  input  logic         enc_valid,
  input  logic [25:0]  enc_addr,
  input  logic [5:0]   enc_row,
  input  logic [31:0]  enc_base,
  input  logic [63:0]  enc_need,
  input  logic [3:0]   enc_cap,
  input  logic [15:0]  enc_extra,
  input  logic [63:0]  enc_width,
  input  logic [511:0] enc_codes,
  input  logic [511:0] enc_codes_wide,
  output logic         l2wr_valid,
  output logic [25:0]  l2wr_addr,
  output logic [255:0] l2wr_data,
  input  logic         l2wr_credit,
  output logic         sent_valid,
  output logic [5:0]   sent_row,
  output logic         lossless_pulse,
  output logic         idle
);

  localparam int DEPTH = 2;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // subblock chunks, merged in pairs
  logic [3:0] width [16];
  logic [31:0] chunk [16];
  logic [511:0] pair_next;
  logic [4:0] pair_width [8];
  logic [5:0] quad_width [4];
  logic [6:0] half_width_next;

  // No subblock is wider than 8 bits, its extra bit included, so the second, third and fourth code
  // of a chunk are shifted within 16, 24 and 32 bits.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [7:0] code [4];
      logic [15:0] second;
      logic [23:0] third;
      logic [31:0] fourth;
      width[s] = enc_width[4*s +: 4] + 4'(enc_extra[s]);
      for (int i = 0; i < 4; i++)
        code[i] = enc_extra[s] ? enc_codes_wide[32*s + 8*i +: 8] : enc_codes[32*s + 8*i +: 8];
      second = 16'(code[1]) << width[s];
      third = 24'(code[2]) << {width[s], 1'b0};
      fourth = 32'(code[3]) << (5'(width[s]) + {width[s], 1'b0});
      chunk[s] = 32'(code[0]) | 32'(second) | 32'(third) | fourth;
    end
    for (int g = 0; g < 8; g++) begin
      pair_next[64*g +: 64] = 64'(chunk[2*g]) | (64'(chunk[2*g+1]) << {width[2*g], 2'b00});
      pair_width[g] = 5'(width[2*g]) + 5'(width[2*g+1]);
    end
    for (int q = 0; q < 4; q++)
      quad_width[q] = 6'(pair_width[2*q]) + 6'(pair_width[2*q+1]);
    half_width_next = 7'(quad_width[0]) + 7'(quad_width[1]);
  end

  always_ff @(posedge clk) begin
    if (rst_n && enc_valid)
      for (int s = 0; s < 16; s++)
        assert (5'(enc_width[4*s +: 4]) + 5'(enc_extra[s]) <= 5'd8);
  end

  logic pair_clk;
  logic pair_valid;
  logic [511:0] pair;
  logic [4:0] pair_shift [4];
  logic [5:0] quad_shift [2];
  logic [6:0] pair_half_width;
  logic [115:0] pair_header;
  logic [25:0] pair_addr;
  logic [5:0] pair_row;

  frc_clock_gate u_pair_gate (
    .clk,
    .enable(enc_valid),
    .rst_n,
    .scan_en,
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= pair_next;
    for (int q = 0; q < 4; q++)
      pair_shift[q] <= pair_width[2*q];
    quad_shift[0] <= quad_width[0];
    quad_shift[1] <= quad_width[2];
    pair_half_width <= half_width_next;
    pair_header <= {enc_extra, enc_cap, enc_need, enc_base};
    pair_addr <= enc_addr;
    pair_row <= enc_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= enc_valid;
  end

  // quads, halves and the payload, cut to 140 bits because no block uses more
  logic [127:0] quad [4];
  logic [139:0] half [2];
  logic [139:0] payload_next;

  always_comb begin
    for (int q = 0; q < 4; q++)
      quad[q] = 128'(pair[128*q +: 64]) | (128'(pair[128*q + 64 +: 64]) << {pair_shift[q], 2'b00});
    for (int o = 0; o < 2; o++)
      half[o] = 140'(quad[2*o]) | 140'(256'(quad[2*o+1]) << {quad_shift[o], 2'b00});
    payload_next = half[0] | 140'(280'(half[1]) << {pair_half_width, 2'b00});
  end

  logic block_clk;
  logic block_valid;
  logic [139:0] payload;
  logic [115:0] block_header;
  logic [25:0] block_addr;
  logic [5:0] block_row;

  frc_clock_gate u_block_gate (
    .clk,
    .enable(pair_valid),
    .rst_n,
    .scan_en,
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    payload <= payload_next;
    block_header <= pair_header;
    block_addr <= pair_addr;
    block_row <= pair_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_valid <= 1'b0;
    else
      block_valid <= pair_valid;
  end

  // encoded block
  logic [255:0] packed_block;

  assign packed_block = {payload, block_header};

  // credits, with the port captured first and a pulse counted only if the link was up as it came
  logic credit_in;
  logic credit_link;
  logic [5:0] credits;
  logic [5:0] credits_next;
  logic can_send;
  logic send;

  assign can_send = link_up && (credits != 6'd0);
  assign credits_next = credits + 6'(credit_in && credit_link) - 6'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_link <= 1'b0;
    end else begin
      credit_in <= l2wr_credit;
      credit_link <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= '0;
    else
      credits <= credits_next;
  end

  // output queue
  logic [255:0] entry_data [DEPTH];
  logic [25:0] entry_addr [DEPTH];
  logic [5:0] entry_row [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic empty;
  logic bypass;
  logic push;
  logic pop;

  assign empty = (count == '0);
  assign send = can_send && (block_valid || !empty);
  assign bypass = send && empty;
  assign pop = send && !empty;
  assign push = block_valid && !bypass;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [255:0] data_q;
    logic [25:0] addr_q;
    logic [5:0] row_q;

    frc_clock_gate u_entry_gate (
      .clk,
      .enable(push && (tail == POINTER_BITS'(e))),
      .rst_n,
      .scan_en,
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= packed_block;
      addr_q <= block_addr;
      row_q <= block_row;
    end

    assign entry_data[e] = data_q;
    assign entry_addr[e] = addr_q;
    assign entry_row[e] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      if (pop)
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // admission must keep a block from arriving at a full queue
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
  end

  // write channel
  logic out_clk;
  logic [255:0] out_data;
  logic [25:0] out_addr;
  logic [5:0] out_row;

  assign out_data = empty ? packed_block : entry_data[head];
  assign out_addr = empty ? block_addr : entry_addr[head];
  assign out_row = empty ? block_row : entry_row[head];

  frc_clock_gate u_out_gate (
    .clk,
    .enable(send),
    .rst_n,
    .scan_en,
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    l2wr_data <= out_data;
    l2wr_addr <= out_addr;
    sent_row <= out_row;
  end

  // only a cap of 8 sets bit 99
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2wr_valid <= 1'b0;
      lossless_pulse <= 1'b0;
    end else begin
      l2wr_valid <= send;
      lossless_pulse <= send && out_data[99];
    end
  end

  assign sent_valid = l2wr_valid;

  // blocks owed to the channel beyond the credits in hand must fit the queue
  logic [6:0] owed;
  logic [6:0] owed_next;

  assign owed_next = owed + 7'(take) - 7'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      pack_room <= 1'b0;
      idle <= 1'b1;
    end else begin
      owed <= owed_next;
      pack_room <= (8'(owed_next) + 8'd1) <= (8'(credits_next) + 8'(DEPTH));
      idle <= (owed_next == 7'd0);
    end
  end

endmodule
