module block_store_edges_miter (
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

  // reset at the first rising edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // The macro gives no defined data for a row read and written at one edge, so the design must never
  // make that collision. It is assumed for macro 1 (texels 2 and 3), whose write clock is inverted.
  always_comb begin
    if (u_gold.command_valid && u_gold.command_quad == 2'd0 && u_gold.command_mask[3:2] != 2'd0)
      assume (!(read_enable && read_row == u_gold.command_row));
  end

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
