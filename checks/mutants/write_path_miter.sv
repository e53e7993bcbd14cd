module write_path_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         complete_valid,
  input logic [5:0]   complete_row,
  input logic [63:0]  row_ready,
  input logic [21:0]  full_lookup_tag,
  input logic [511:0] read_texels,
  input logic         merge_request,
  input logic [5:0]   merge_row,
  input logic         merged_valid,
  input logic [511:0] merged_texels,
  input logic [25:0]  merged_addr,
  input logic [5:0]   merged_row,
  input logic         link_up,
  input logic         l2wr_credit
);

  logic         read_enable [2];
  logic         merge_grant [2];
  logic         l2wr_valid [2];
  logic [25:0]  l2wr_addr [2];
  logic [255:0] l2wr_data [2];

  frc_write_path u_gold (
    .clk, .rst_n, .complete_valid, .complete_row, .row_ready, .full_lookup_tag, .read_texels, .merge_request,
    .merge_row, .merged_valid, .merged_texels, .merged_addr, .merged_row, .link_up, .l2wr_credit,
    .read_enable(read_enable[0]), .merge_grant(merge_grant[0]), .l2wr_valid(l2wr_valid[0]),
    .l2wr_addr(l2wr_addr[0]), .l2wr_data(l2wr_data[0])
  );

  m_frc_write_path u_mutant (
    .clk, .rst_n, .complete_valid, .complete_row, .row_ready, .full_lookup_tag, .read_texels, .merge_request,
    .merge_row, .merged_valid, .merged_texels, .merged_addr, .merged_row, .link_up, .l2wr_credit,
    .read_enable(read_enable[1]), .merge_grant(merge_grant[1]), .l2wr_valid(l2wr_valid[1]),
    .l2wr_addr(l2wr_addr[1]), .l2wr_data(l2wr_data[1])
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

  // A completed block keeps its row until its full read, so at most 64 wait for one.
  logic [6:0] unread;

  always_ff @(posedge clk) begin
    if (!rst_n)
      unread <= '0;
    else
      unread <= unread + 7'(complete_valid) - 7'(read_enable[0] && !merge_grant[0]);
  end

  always_comb begin
    if (started && rst_n && unread == 7'd64)
      assume (!complete_valid);
  end

  always_comb begin
    if (started) begin
      ap_l2wr_valid: assert (l2wr_valid[0] == l2wr_valid[1]);
      if (written || l2wr_valid[0]) begin
        ap_l2wr_addr: assert (l2wr_addr[0] == l2wr_addr[1]);
        ap_l2wr_data: assert (l2wr_data[0] == l2wr_data[1]);
      end
    end
  end

endmodule
