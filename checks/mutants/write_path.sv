module frc_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         complete_valid,
  input  logic [5:0]   complete_row,
  input  logic [63:0]  row_ready,
  input  logic [21:0]  full_lookup_tag,
  input  logic [511:0] read_texels,
  input  logic         merge_request,
  input  logic [5:0]   merge_row,
  input  logic         merged_valid,
  input  logic [511:0] merged_texels,
  input  logic [25:0]  merged_addr,
  input  logic [5:0]   merged_row,
  input  logic         link_up,
  input  logic         l2wr_credit,
  output logic         read_enable,
  output logic         merge_grant,
  output logic         l2wr_valid,
  output logic [25:0]  l2wr_addr,
  output logic [255:0] l2wr_data
);

  logic         encoder_valid;
  logic         encoder_ready;
  logic [25:0]  encoder_addr;
  logic [5:0]   encoder_row;
  logic [511:0] encoder_texels;
  logic         pack_room;
  logic         take;
  logic         enc_valid;
  logic [25:0]  enc_addr;
  logic [5:0]   enc_row;
  logic [31:0]  enc_base;
  logic [63:0]  enc_need;
  logic [3:0]   enc_cap;
  logic [15:0]  enc_extra;
  logic [63:0]  enc_width;
  logic [511:0] enc_codes;
  logic [511:0] enc_codes_wide;

  frc_evict #(.MERGE_SLOTS(3)) u_evict (
    .clk, .rst_n, .complete_valid, .complete_row, .row_ready, .full_lookup_row(), .full_lookup_tag, .read_enable,
    .read_row(), .read_texels, .merge_request, .merge_row, .merge_grant, .merged_valid, .merged_texels, .merged_addr,
    .merged_row, .encoder_valid, .encoder_ready, .encoder_addr, .encoder_row, .encoder_texels, .merged_release(),
    .empty(), .ev_full(), .ev_merged()
  );

  frc_encoder #(.LANES(5)) u_encoder (
    .clk, .rst_n, .scan_en(1'b0), .in_valid(encoder_valid), .in_ready(encoder_ready), .in_addr(encoder_addr),
    .in_row(encoder_row), .in_texels(encoder_texels), .pack_room, .take, .enc_valid, .enc_addr, .enc_row, .enc_base,
    .enc_need, .enc_cap, .enc_extra, .enc_width, .enc_codes, .enc_codes_wide
  );

  frc_packer u_packer (
    .clk, .rst_n, .scan_en(1'b0), .link_up, .take, .pack_room, .enc_valid, .enc_addr, .enc_row, .enc_base, .enc_need,
    .enc_cap, .enc_extra, .enc_width, .enc_codes, .enc_codes_wide, .l2wr_valid, .l2wr_addr, .l2wr_data, .l2wr_credit,
    .sent_valid(), .sent_row(), .lossless_pulse(), .idle()
  );

endmodule
