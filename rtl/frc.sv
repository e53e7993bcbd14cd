module frc #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ls_valid,
  output logic         ls_ready,
  input  logic [25:0]  ls_addr,
  input  logic [1:0]   ls_quad,
  input  logic [3:0]   ls_mask,
  input  logic [127:0] ls_data,
  output logic         l2rd_req_valid,
  output logic [25:0]  l2rd_req_addr,
  output logic [5:0]   l2rd_req_tag,
  input  logic         l2rd_req_credit,
  input  logic         l2rd_rsp_valid,
  input  logic [5:0]   l2rd_rsp_tag,
  input  logic [255:0] l2rd_rsp_data,
  output logic         l2wr_valid,
  output logic [25:0]  l2wr_addr,
  output logic [255:0] l2wr_data,
  input  logic         l2wr_credit,
  output logic         l2_link_up,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int MERGE_SLOTS = 3;

  logic         core_rst_n;
  logic         link_stage;
  logic         idle;

  logic         write_valid;
  logic         write_ready;
  logic [25:0]  write_addr;
  logic [1:0]   write_quad;
  logic [3:0]   write_mask;
  logic [127:0] write_data;
  logic         intake_empty;

  logic         store_valid;
  logic [5:0]   store_row;
  logic [1:0]   store_quad;
  logic [3:0]   store_mask;
  logic [127:0] store_data;
  logic         complete_valid;
  logic [5:0]   complete_row;
  logic         victim_valid;
  logic [5:0]   victim_row;
  logic [63:0]  flush_rows;
  logic [63:0]  row_ready;
  logic [5:0]   full_lookup_row;
  logic [21:0]  full_lookup_tag;
  logic [5:0]   request_lookup_row;
  logic [21:0]  request_lookup_tag;
  logic [5:0]   merge_lookup_row;
  logic [21:0]  merge_lookup_tag;
  logic [15:0]  merge_lookup_mask;
  logic         flush;
  logic         flush_done;
  logic [6:0]   open_ways;
  logic         gather_idle;

  logic         read_enable;
  logic [5:0]   read_row;
  logic [511:0] read_texels;

  logic         merge_request;
  logic [5:0]   merge_row;
  logic         merge_grant;
  logic         merged_release;
  logic         evict_empty;
  logic         readmerge_empty;

  logic         decode_valid;
  logic [255:0] decode_data;
  logic [15:0]  decode_mask;
  logic [25:0]  decode_addr;
  logic [5:0]   decode_row;
  logic         merged_valid;
  logic [511:0] merged_texels;
  logic [25:0]  merged_addr;
  logic [5:0]   merged_row;

  logic         encoder_valid;
  logic         encoder_ready;
  logic [25:0]  encoder_addr;
  logic [5:0]   encoder_row;
  logic [511:0] encoder_texels;
  logic         take;
  logic         pack_room;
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
  logic         sent_valid;
  logic [5:0]   sent_row;
  logic         lossless_pulse;
  logic         packer_idle;

  logic         apb_req;
  logic         apb_req_write;
  logic [11:0]  apb_req_addr;
  logic [31:0]  apb_req_wdata;
  logic         core_ack;
  logic         core_err;
  logic [31:0]  core_rdata;
  logic         core_ready;

  logic         ev_write;
  logic         ev_stall;
  logic         ev_full;
  logic         ev_merged;
  logic         ev_stale;

  // core reset and link
  frc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_stage <= 1'b0;
      l2_link_up <= 1'b0;
    end else begin
      link_stage <= 1'b1;
      l2_link_up <= link_stage;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // load-store port and gather
  frc_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ls_valid(ls_valid),
    .ls_ready(ls_ready),
    .ls_addr(ls_addr),
    .ls_quad(ls_quad),
    .ls_mask(ls_mask),
    .ls_data(ls_data),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_addr(write_addr),
    .write_quad(write_quad),
    .write_mask(write_mask),
    .write_data(write_data),
    .empty(intake_empty),
    .ev_write(ev_write),
    .ev_stall(ev_stall)
  );

  frc_gather u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_addr(write_addr),
    .write_quad(write_quad),
    .write_mask(write_mask),
    .write_data(write_data),
    .store_valid(store_valid),
    .store_row(store_row),
    .store_quad(store_quad),
    .store_mask(store_mask),
    .store_data(store_data),
    .complete_valid(complete_valid),
    .complete_row(complete_row),
    .victim_valid(victim_valid),
    .victim_row(victim_row),
    .flush_rows(flush_rows),
    .row_ready(row_ready),
    .full_lookup_row(full_lookup_row),
    .full_lookup_tag(full_lookup_tag),
    .request_lookup_row(request_lookup_row),
    .request_lookup_tag(request_lookup_tag),
    .merge_lookup_row(merge_lookup_row),
    .merge_lookup_tag(merge_lookup_tag),
    .merge_lookup_mask(merge_lookup_mask),
    .sent_valid(sent_valid),
    .sent_row(sent_row),
    .flush(flush),
    .flush_done(flush_done),
    .open_ways(open_ways),
    .idle(gather_idle)
  );

  frc_block_store u_block_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(store_valid),
    .write_row(store_row),
    .write_quad(store_quad),
    .write_mask(store_mask),
    .write_data(store_data),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_texels(read_texels)
  );

  // eviction and read-merge
  frc_evict #(.MERGE_SLOTS(MERGE_SLOTS), .LANES(LANES)) u_evict (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .complete_valid(complete_valid),
    .complete_row(complete_row),
    .row_ready(row_ready),
    .full_lookup_row(full_lookup_row),
    .full_lookup_tag(full_lookup_tag),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_texels(read_texels),
    .merge_request(merge_request),
    .merge_row(merge_row),
    .merge_grant(merge_grant),
    .merged_valid(merged_valid),
    .merged_texels(merged_texels),
    .merged_addr(merged_addr),
    .merged_row(merged_row),
    .encoder_valid(encoder_valid),
    .encoder_ready(encoder_ready),
    .encoder_addr(encoder_addr),
    .encoder_row(encoder_row),
    .encoder_texels(encoder_texels),
    .merged_release(merged_release),
    .empty(evict_empty),
    .ev_full(ev_full),
    .ev_merged(ev_merged)
  );

  frc_readmerge #(.MERGE_SLOTS(MERGE_SLOTS)) u_readmerge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_up(l2_link_up),
    .victim_valid(victim_valid),
    .victim_row(victim_row),
    .flush_rows(flush_rows),
    .row_ready(row_ready),
    .request_lookup_row(request_lookup_row),
    .request_lookup_tag(request_lookup_tag),
    .merge_lookup_row(merge_lookup_row),
    .merge_lookup_tag(merge_lookup_tag),
    .merge_lookup_mask(merge_lookup_mask),
    .l2rd_req_valid(l2rd_req_valid),
    .l2rd_req_addr(l2rd_req_addr),
    .l2rd_req_tag(l2rd_req_tag),
    .l2rd_req_credit(l2rd_req_credit),
    .l2rd_rsp_valid(l2rd_rsp_valid),
    .l2rd_rsp_tag(l2rd_rsp_tag),
    .l2rd_rsp_data(l2rd_rsp_data),
    .merge_request(merge_request),
    .merge_row(merge_row),
    .merge_grant(merge_grant),
    .merged_release(merged_release),
    .decode_valid(decode_valid),
    .decode_data(decode_data),
    .decode_mask(decode_mask),
    .decode_addr(decode_addr),
    .decode_row(decode_row),
    .empty(readmerge_empty),
    .ev_stale(ev_stale)
  );

  frc_decoder u_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(decode_valid),
    .in_data(decode_data),
    .in_texels(read_texels),
    .in_mask(decode_mask),
    .in_addr(decode_addr),
    .in_row(decode_row),
    .out_valid(merged_valid),
    .out_texels(merged_texels),
    .out_addr(merged_addr),
    .out_row(merged_row)
  );

  // encoder and write channel
  frc_encoder #(.LANES(LANES)) u_encoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(encoder_valid),
    .in_ready(encoder_ready),
    .in_addr(encoder_addr),
    .in_row(encoder_row),
    .in_texels(encoder_texels),
    .pack_room(pack_room),
    .take(take),
    .enc_valid(enc_valid),
    .enc_addr(enc_addr),
    .enc_row(enc_row),
    .enc_base(enc_base),
    .enc_need(enc_need),
    .enc_cap(enc_cap),
    .enc_extra(enc_extra),
    .enc_width(enc_width),
    .enc_codes(enc_codes),
    .enc_codes_wide(enc_codes_wide)
  );

  frc_packer u_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_up(l2_link_up),
    .take(take),
    .pack_room(pack_room),
    .enc_valid(enc_valid),
    .enc_addr(enc_addr),
    .enc_row(enc_row),
    .enc_base(enc_base),
    .enc_need(enc_need),
    .enc_cap(enc_cap),
    .enc_extra(enc_extra),
    .enc_width(enc_width),
    .enc_codes(enc_codes),
    .enc_codes_wide(enc_codes_wide),
    .l2wr_valid(l2wr_valid),
    .l2wr_addr(l2wr_addr),
    .l2wr_data(l2wr_data),
    .l2wr_credit(l2wr_credit),
    .sent_valid(sent_valid),
    .sent_row(sent_row),
    .lossless_pulse(lossless_pulse),
    .idle(packer_idle)
  );

  // registers
  frc_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_req(apb_req),
    .apb_req_write(apb_req_write),
    .apb_req_addr(apb_req_addr),
    .apb_req_wdata(apb_req_wdata),
    .core_ack(core_ack),
    .core_err(core_err),
    .core_rdata(core_rdata),
    .core_ready(core_ready)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= gather_idle && intake_empty && evict_empty && readmerge_empty && packer_idle;
    end
  end

  frc_regs #(.LANES(LANES)) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .apb_req(apb_req),
    .apb_req_write(apb_req_write),
    .apb_req_addr(apb_req_addr),
    .apb_req_wdata(apb_req_wdata),
    .core_ack(core_ack),
    .core_err(core_err),
    .core_rdata(core_rdata),
    .core_ready(core_ready),
    .ev_write(ev_write),
    .ev_stall(ev_stall),
    .ev_block_sent(sent_valid),
    .ev_full(ev_full),
    .ev_merged(ev_merged),
    .ev_lossless(lossless_pulse),
    .ev_stale(ev_stale),
    .open_ways(open_ways),
    .idle(idle),
    .flush_done(flush_done),
    .flush(flush)
  );

endmodule
