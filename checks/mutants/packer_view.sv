module packer_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         take,
  input  logic         l2wr_credit,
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
  output logic         pack_room,
  output logic         l2wr_valid,
  output logic         sent_valid,
  output logic         lossless_pulse,
  output logic         idle,
  output logic [25:0]  l2wr_addr_written,
  output logic [255:0] l2wr_data_written,
  output logic [5:0]   sent_row_valid
);

  logic [25:0]  l2wr_addr;
  logic [255:0] l2wr_data;
  logic [5:0]   sent_row;
  logic         written;

  frc_packer u_packer (
    .clk, .rst_n, .scan_en(1'b0), .link_up, .take, .pack_room, .enc_valid, .enc_addr, .enc_row, .enc_base, .enc_need,
    .enc_cap, .enc_extra, .enc_width, .enc_codes, .enc_codes_wide, .l2wr_valid, .l2wr_addr, .l2wr_data, .l2wr_credit,
    .sent_valid, .sent_row, .lossless_pulse, .idle
  );

  // ports held at zero where the specification leaves them undefined
  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= 1'b0;
    else if (l2wr_valid)
      written <= 1'b1;
  end

  assign l2wr_addr_written = (written || l2wr_valid) ? l2wr_addr : '0;
  assign l2wr_data_written = (written || l2wr_valid) ? l2wr_data : '0;
  assign sent_row_valid = sent_valid ? sent_row : '0;

endmodule
