module release_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         ls_valid,
  input logic [25:0]  ls_addr,
  input logic [1:0]   ls_quad,
  input logic [3:0]   ls_mask,
  input logic [127:0] ls_data,
  input logic         l2rd_req_credit,
  input logic         l2rd_rsp_valid,
  input logic [5:0]   l2rd_rsp_tag,
  input logic [255:0] l2rd_rsp_data,
  input logic         l2wr_credit,
  input logic         pclk,
  input logic         presetn,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic         scan_en,
  input logic [15:0]  scan_in
);

  logic         ls_ready [2];
  logic         l2rd_req_valid [2];
  logic [25:0]  l2rd_req_addr [2];
  logic [5:0]   l2rd_req_tag [2];
  logic         l2wr_valid [2];
  logic [25:0]  l2wr_addr [2];
  logic [255:0] l2wr_data [2];
  logic         l2_link_up [2];
  logic [31:0]  apb_prdata [2];
  logic         apb_pready [2];
  logic         apb_pslverr [2];
  logic [15:0]  scan_out [2];

  frc_whole u_gold (
    .clk, .rst_n, .ls_valid, .ls_addr, .ls_quad, .ls_mask, .ls_data, .l2rd_req_credit, .l2rd_rsp_valid,
    .l2rd_rsp_tag, .l2rd_rsp_data, .l2wr_credit, .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite,
    .apb_paddr, .apb_pwdata, .scan_en, .scan_in,
    .ls_ready(ls_ready[0]), .l2rd_req_valid(l2rd_req_valid[0]), .l2rd_req_addr(l2rd_req_addr[0]),
    .l2rd_req_tag(l2rd_req_tag[0]), .l2wr_valid(l2wr_valid[0]), .l2wr_addr(l2wr_addr[0]),
    .l2wr_data(l2wr_data[0]), .l2_link_up(l2_link_up[0]), .apb_prdata(apb_prdata[0]),
    .apb_pready(apb_pready[0]), .apb_pslverr(apb_pslverr[0]), .scan_out(scan_out[0])
  );

  m_frc_whole u_mutant (
    .clk, .rst_n, .ls_valid, .ls_addr, .ls_quad, .ls_mask, .ls_data, .l2rd_req_credit, .l2rd_rsp_valid,
    .l2rd_rsp_tag, .l2rd_rsp_data, .l2wr_credit, .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite,
    .apb_paddr, .apb_pwdata, .scan_en, .scan_in,
    .ls_ready(ls_ready[1]), .l2rd_req_valid(l2rd_req_valid[1]), .l2rd_req_addr(l2rd_req_addr[1]),
    .l2rd_req_tag(l2rd_req_tag[1]), .l2wr_valid(l2wr_valid[1]), .l2wr_addr(l2wr_addr[1]),
    .l2wr_data(l2wr_data[1]), .l2_link_up(l2_link_up[1]), .apb_prdata(apb_prdata[1]),
    .apb_pready(apb_pready[1]), .apb_pslverr(apb_pslverr[1]), .scan_out(scan_out[1])
  );

  // Both copies start from one state and take the same inputs, so no reset is assumed and every
  // output is compared in every cycle.
  always_comb begin
    ap_ls_ready: assert (ls_ready[0] == ls_ready[1]);
    ap_l2rd_req_valid: assert (l2rd_req_valid[0] == l2rd_req_valid[1]);
    ap_l2rd_req_addr: assert (l2rd_req_addr[0] == l2rd_req_addr[1]);
    ap_l2rd_req_tag: assert (l2rd_req_tag[0] == l2rd_req_tag[1]);
    ap_l2wr_valid: assert (l2wr_valid[0] == l2wr_valid[1]);
    ap_l2wr_addr: assert (l2wr_addr[0] == l2wr_addr[1]);
    ap_l2wr_data: assert (l2wr_data[0] == l2wr_data[1]);
    ap_l2_link_up: assert (l2_link_up[0] == l2_link_up[1]);
    ap_apb_prdata: assert (apb_prdata[0] == apb_prdata[1]);
    ap_apb_pready: assert (apb_pready[0] == apb_pready[1]);
    ap_apb_pslverr: assert (apb_pslverr[0] == apb_pslverr[1]);
    ap_scan_out: assert (scan_out[0] == scan_out[1]);
  end

endmodule
