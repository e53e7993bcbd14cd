module encoder_view_r10 #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [25:0]  in_addr,
  input  logic [5:0]   in_row,
  input  logic [511:0] in_texels,
  input  logic         pack_room,
  output logic         take,
  output logic         enc_valid,
  output logic [1235:0] enc_block
);

  logic [1235:0] block;

  frc_encoder_r10 #(.LANES(LANES)) u_encoder (
    .clk, .rst_n, .scan_en, .in_valid, .in_ready, .in_addr, .in_row, .in_texels, .pack_room, .take, .enc_valid,
    .enc_addr(block[25:0]), .enc_row(block[31:26]), .enc_base(block[63:32]), .enc_need(block[127:64]),
    .enc_cap(block[131:128]), .enc_extra(block[147:132]), .enc_width(block[211:148]), .enc_codes(block[723:212]),
    .enc_codes_wide(block[1235:724])
  );

  // the packer reads the block only while enc_valid is high
  assign enc_block = block & {1236{enc_valid}};

endmodule

module encoder_view #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [25:0]  in_addr,
  input  logic [5:0]   in_row,
  input  logic [511:0] in_texels,
  input  logic         pack_room,
  output logic         take,
  output logic         enc_valid,
  output logic [1235:0] enc_block
);

  logic [1235:0] block;

  frc_encoder #(.LANES(LANES)) u_encoder (
    .clk, .rst_n, .scan_en, .in_valid, .in_ready, .in_addr, .in_row, .in_texels, .pack_room, .take, .enc_valid,
    .enc_addr(block[25:0]), .enc_row(block[31:26]), .enc_base(block[63:32]), .enc_need(block[127:64]),
    .enc_cap(block[131:128]), .enc_extra(block[147:132]), .enc_width(block[211:148]), .enc_codes(block[723:212]),
    .enc_codes_wide(block[1235:724])
  );

  // the packer reads the block only while enc_valid is high
  assign enc_block = block & {1236{enc_valid}};

endmodule
