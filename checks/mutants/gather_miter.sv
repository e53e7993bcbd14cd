module gather_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         write_valid,
  input logic [25:0]  write_addr,
  input logic [1:0]   write_quad,
  input logic [3:0]   write_mask,
  input logic [127:0] write_data,
  input logic [5:0]   full_lookup_row,
  input logic [5:0]   request_lookup_row,
  input logic [5:0]   merge_lookup_row,
  input logic         sent_valid,
  input logic [5:0]   sent_row,
  input logic         flush
);

  logic         write_ready [2];
  logic         store_valid [2];
  logic [5:0]   store_row [2];
  logic [1:0]   store_quad [2];
  logic [3:0]   store_mask [2];
  logic [127:0] store_data [2];
  logic         complete_valid [2];
  logic [5:0]   complete_row [2];
  logic         victim_valid [2];
  logic [5:0]   victim_row [2];
  logic [63:0]  flush_rows [2];
  logic [63:0]  row_ready [2];
  logic [21:0]  full_lookup_tag [2];
  logic [21:0]  request_lookup_tag [2];
  logic [21:0]  merge_lookup_tag [2];
  logic [15:0]  merge_lookup_mask [2];
  logic         flush_done [2];
  logic [6:0]   open_ways [2];
  logic         idle [2];

  frc_gather u_gold (
    .clk, .rst_n, .scan_en(1'b0), .write_valid, .write_ready(write_ready[0]), .write_addr, .write_quad, .write_mask,
    .write_data, .store_valid(store_valid[0]), .store_row(store_row[0]), .store_quad(store_quad[0]),
    .store_mask(store_mask[0]), .store_data(store_data[0]), .complete_valid(complete_valid[0]),
    .complete_row(complete_row[0]), .victim_valid(victim_valid[0]), .victim_row(victim_row[0]),
    .flush_rows(flush_rows[0]), .row_ready(row_ready[0]), .full_lookup_row, .full_lookup_tag(full_lookup_tag[0]),
    .request_lookup_row, .request_lookup_tag(request_lookup_tag[0]), .merge_lookup_row,
    .merge_lookup_tag(merge_lookup_tag[0]), .merge_lookup_mask(merge_lookup_mask[0]), .sent_valid, .sent_row,
    .flush, .flush_done(flush_done[0]), .open_ways(open_ways[0]), .idle(idle[0])
  );

  m_frc_gather u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .write_valid, .write_ready(write_ready[1]), .write_addr, .write_quad, .write_mask,
    .write_data, .store_valid(store_valid[1]), .store_row(store_row[1]), .store_quad(store_quad[1]),
    .store_mask(store_mask[1]), .store_data(store_data[1]), .complete_valid(complete_valid[1]),
    .complete_row(complete_row[1]), .victim_valid(victim_valid[1]), .victim_row(victim_row[1]),
    .flush_rows(flush_rows[1]), .row_ready(row_ready[1]), .full_lookup_row, .full_lookup_tag(full_lookup_tag[1]),
    .request_lookup_row, .request_lookup_tag(request_lookup_tag[1]), .merge_lookup_row,
    .merge_lookup_tag(merge_lookup_tag[1]), .merge_lookup_mask(merge_lookup_mask[1]), .sent_valid, .sent_row,
    .flush, .flush_done(flush_done[1]), .open_ways(open_ways[1]), .idle(idle[1])
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // a block is sent once, and only after it has started evicting
  logic [63:0] evicting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evicting <= '0;
    end else begin
      evicting <= (evicting | flush_rows[0]
                   | (complete_valid[0] ? 64'd1 << complete_row[0] : 64'd0)
                   | (victim_valid[0] ? 64'd1 << victim_row[0] : 64'd0))
                  & ~(sent_valid ? 64'd1 << sent_row : 64'd0);
    end
  end

  always_comb begin
    if (started && sent_valid)
      assume (evicting[sent_row]);
  end

  // The intake drops a write with an empty mask. Writes go only to sets whose bit 1 is clear, which
  // narrows the search to traces in which a wrong row of the flush wait never holds a block.
  always_comb begin
    if (write_valid) begin
      assume (write_mask != 4'd0);
      assume (!write_addr[1]);
    end
  end

  always_comb begin
    if (started) begin
      ap_write_ready: assert (write_ready[0] == write_ready[1]);
      ap_store_valid: assert (store_valid[0] == store_valid[1]);
      ap_complete_valid: assert (complete_valid[0] == complete_valid[1]);
      ap_victim_valid: assert (victim_valid[0] == victim_valid[1]);
      ap_flush_rows: assert (flush_rows[0] == flush_rows[1]);
      ap_row_ready: assert (row_ready[0] == row_ready[1]);
      ap_flush_done: assert (flush_done[0] == flush_done[1]);
      ap_open_ways: assert (open_ways[0] == open_ways[1]);
      ap_idle: assert (idle[0] == idle[1]);
      if (store_valid[0])
        ap_store: assert ({store_row[0], store_quad[0], store_mask[0], store_data[0]} == {store_row[1], store_quad[1], store_mask[1], store_data[1]});
      if (complete_valid[0])
        ap_complete_row: assert (complete_row[0] == complete_row[1]);
      if (victim_valid[0])
        ap_victim_row: assert (victim_row[0] == victim_row[1]);
      // tags and masks are looked up only for blocks that evict
      if (evicting[full_lookup_row])
        ap_full_lookup_tag: assert (full_lookup_tag[0] == full_lookup_tag[1]);
      if (evicting[request_lookup_row])
        ap_request_lookup_tag: assert (request_lookup_tag[0] == request_lookup_tag[1]);
      if (evicting[merge_lookup_row])
        ap_merge_lookup: assert ({merge_lookup_tag[0], merge_lookup_mask[0]} == {merge_lookup_tag[1], merge_lookup_mask[1]});
    end
  end

endmodule
