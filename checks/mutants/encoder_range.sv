module encoder_range (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [25:0]  in_addr,
  input logic [5:0]   in_row,
  input logic [511:0] in_texels,
  input logic         pack_room
);

  logic         in_ready;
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

  frc_encoder #(.LANES(5)) u_encoder (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_ready, .in_addr, .in_row, .in_texels, .pack_room, .take,
    .enc_valid, .enc_addr, .enc_row, .enc_base, .enc_need, .enc_cap, .enc_extra, .enc_width, .enc_codes,
    .enc_codes_wide
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // every subblock that the packer takes is at most 8 bits wide, its extra bit included
  always_comb begin
    if (started && enc_valid)
      for (int s = 0; s < 16; s++)
        assert (5'(enc_width[4*s +: 4]) + 5'(enc_extra[s]) <= 5'd8);
  end

endmodule
