module packer_range_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         link_up,
  input logic         take,
  input logic         l2wr_credit,
  input logic         enc_valid,
  input logic [25:0]  enc_addr,
  input logic [5:0]   enc_row,
  input logic [31:0]  enc_base,
  input logic [63:0]  enc_need,
  input logic [3:0]   enc_cap,
  input logic [15:0]  enc_extra,
  input logic [63:0]  enc_width,
  input logic [511:0] enc_codes,
  input logic [511:0] enc_codes_wide
);

  logic         pack_room [2];
  logic         l2wr_valid [2];
  logic [25:0]  l2wr_addr [2];
  logic [255:0] l2wr_data [2];
  logic         sent_valid [2];
  logic [5:0]   sent_row [2];
  logic         lossless_pulse [2];
  logic         idle [2];

  frc_packer u_gold (
    .clk, .rst_n, .scan_en(1'b0), .link_up, .take, .pack_room(pack_room[0]),
    .enc_valid, .enc_addr, .enc_row, .enc_base, .enc_need, .enc_cap, .enc_extra, .enc_width, .enc_codes, .enc_codes_wide,
    .l2wr_valid(l2wr_valid[0]), .l2wr_addr(l2wr_addr[0]), .l2wr_data(l2wr_data[0]), .l2wr_credit,
    .sent_valid(sent_valid[0]), .sent_row(sent_row[0]), .lossless_pulse(lossless_pulse[0]), .idle(idle[0])
  );

  m_frc_packer u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .link_up, .take, .pack_room(pack_room[1]),
    .enc_valid, .enc_addr, .enc_row, .enc_base, .enc_need, .enc_cap, .enc_extra, .enc_width, .enc_codes, .enc_codes_wide,
    .l2wr_valid(l2wr_valid[1]), .l2wr_addr(l2wr_addr[1]), .l2wr_data(l2wr_data[1]), .l2wr_credit,
    .sent_valid(sent_valid[1]), .sent_row(sent_row[1]), .lossless_pulse(lossless_pulse[1]), .idle(idle[1])
  );

  // reset in the first cycle
  logic started = 1'b0;
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n)
      written <= 1'b0;
    else if (l2wr_valid[0])
      written <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // the encoder gives no subblock more than 8 bits, its extra bit included
  always_comb begin
    if (started && rst_n && enc_valid)
      for (int s = 0; s < 16; s++)
        assume (5'(enc_width[4*s +: 4]) + 5'(enc_extra[s]) <= 5'd8);
  end

  // write data is defined from the first block write after a reset
  always_comb begin
    if (started) begin
      ap_pack_room: assert (pack_room[0] == pack_room[1]);
      ap_l2wr_valid: assert (l2wr_valid[0] == l2wr_valid[1]);
      ap_sent_valid: assert (sent_valid[0] == sent_valid[1]);
      ap_lossless_pulse: assert (lossless_pulse[0] == lossless_pulse[1]);
      ap_idle: assert (idle[0] == idle[1]);
      if (written || l2wr_valid[0]) begin
        ap_l2wr_addr: assert (l2wr_addr[0] == l2wr_addr[1]);
        ap_l2wr_data: assert (l2wr_data[0] == l2wr_data[1]);
      end
      if (sent_valid[0])
        ap_sent_row: assert (sent_row[0] == sent_row[1]);
    end
  end

endmodule
