module encoder_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [25:0]  in_addr,
  input logic [5:0]   in_row,
  input logic [511:0] in_texels,
  input logic         pack_room
);

  logic         in_ready [2];
  logic         take [2];
  logic         enc_valid [2];
  logic [25:0]  enc_addr [2];
  logic [5:0]   enc_row [2];
  logic [31:0]  enc_base [2];
  logic [63:0]  enc_need [2];
  logic [3:0]   enc_cap [2];
  logic [15:0]  enc_extra [2];
  logic [63:0]  enc_width [2];
  logic [511:0] enc_codes [2];
  logic [511:0] enc_codes_wide [2];

  frc_encoder #(.LANES(5)) u_gold (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_ready(in_ready[0]), .in_addr, .in_row, .in_texels, .pack_room,
    .take(take[0]), .enc_valid(enc_valid[0]), .enc_addr(enc_addr[0]), .enc_row(enc_row[0]), .enc_base(enc_base[0]),
    .enc_need(enc_need[0]), .enc_cap(enc_cap[0]), .enc_extra(enc_extra[0]), .enc_width(enc_width[0]),
    .enc_codes(enc_codes[0]), .enc_codes_wide(enc_codes_wide[0])
  );

  m_frc_encoder #(.LANES(5)) u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_ready(in_ready[1]), .in_addr, .in_row, .in_texels, .pack_room,
    .take(take[1]), .enc_valid(enc_valid[1]), .enc_addr(enc_addr[1]), .enc_row(enc_row[1]), .enc_base(enc_base[1]),
    .enc_need(enc_need[1]), .enc_cap(enc_cap[1]), .enc_extra(enc_extra[1]), .enc_width(enc_width[1]),
    .enc_codes(enc_codes[1]), .enc_codes_wide(enc_codes_wide[1])
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // the packer takes the block only with enc_valid
  always_comb begin
    if (started) begin
      ap_in_ready: assert (in_ready[0] == in_ready[1]);
      ap_take: assert (take[0] == take[1]);
      ap_enc_valid: assert (enc_valid[0] == enc_valid[1]);
      if (enc_valid[0]) begin
        ap_enc_addr: assert (enc_addr[0] == enc_addr[1]);
        ap_enc_row: assert (enc_row[0] == enc_row[1]);
        ap_enc_base: assert (enc_base[0] == enc_base[1]);
        ap_enc_need: assert (enc_need[0] == enc_need[1]);
        ap_enc_cap: assert (enc_cap[0] == enc_cap[1]);
        ap_enc_extra: assert (enc_extra[0] == enc_extra[1]);
        ap_enc_width: assert (enc_width[0] == enc_width[1]);
        ap_enc_codes: assert (enc_codes[0] == enc_codes[1]);
        ap_enc_codes_wide: assert (enc_codes_wide[0] == enc_codes_wide[1]);
      end
    end
  end

endmodule
