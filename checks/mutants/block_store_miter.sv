module block_store_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         write_valid,
  input logic [5:0]   write_row,
  input logic [1:0]   write_quad,
  input logic [3:0]   write_mask,
  input logic [127:0] write_data,
  input logic         read_enable,
  input logic [5:0]   read_row
);

  logic [511:0] read_texels [2];

  frc_block_store u_gold (
    .clk, .rst_n, .scan_en(1'b0), .write_valid, .write_row, .write_quad, .write_mask, .write_data, .read_enable, .read_row,
    .read_texels(read_texels[0])
  );

  m_frc_block_store u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .write_valid, .write_row, .write_quad, .write_mask, .write_data, .read_enable, .read_row,
    .read_texels(read_texels[1])
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // Eviction and read-merge take the read register two cycles after a read at the earliest, so it is
  // compared from then on.
  logic read_seen = 1'b0;
  logic read_landed = 1'b0;

  always_ff @(posedge clk) begin
    read_seen <= rst_n && (read_seen || read_enable);
    read_landed <= rst_n && read_seen;
  end

  always_comb begin
    if (started && read_landed)
      ap_read_texels: assert (read_texels[0] == read_texels[1]);
  end

endmodule
