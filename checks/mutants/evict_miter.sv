module evict_miter (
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
  input logic         encoder_ready
);

  logic [5:0]   full_lookup_row [2];
  logic         read_enable [2];
  logic [5:0]   read_row [2];
  logic         merge_grant [2];
  logic         encoder_valid [2];
  logic [25:0]  encoder_addr [2];
  logic [5:0]   encoder_row [2];
  logic [511:0] encoder_texels [2];
  logic         merged_release [2];
  logic         empty [2];
  logic         ev_full [2];
  logic         ev_merged [2];

  frc_evict #(.MERGE_SLOTS(3)) u_gold (
    .clk, .rst_n, .scan_en(1'b0), .complete_valid, .complete_row, .row_ready, .full_lookup_row(full_lookup_row[0]), .full_lookup_tag,
    .read_enable(read_enable[0]), .read_row(read_row[0]), .read_texels, .merge_request, .merge_row,
    .merge_grant(merge_grant[0]), .merged_valid, .merged_texels, .merged_addr, .merged_row,
    .encoder_valid(encoder_valid[0]), .encoder_ready, .encoder_addr(encoder_addr[0]), .encoder_row(encoder_row[0]),
    .encoder_texels(encoder_texels[0]), .merged_release(merged_release[0]), .empty(empty[0]),
    .ev_full(ev_full[0]), .ev_merged(ev_merged[0])
  );

  m_frc_evict #(.MERGE_SLOTS(3)) u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .complete_valid, .complete_row, .row_ready, .full_lookup_row(full_lookup_row[1]), .full_lookup_tag,
    .read_enable(read_enable[1]), .read_row(read_row[1]), .read_texels, .merge_request, .merge_row,
    .merge_grant(merge_grant[1]), .merged_valid, .merged_texels, .merged_addr, .merged_row,
    .encoder_valid(encoder_valid[1]), .encoder_ready, .encoder_addr(encoder_addr[1]), .encoder_row(encoder_row[1]),
    .encoder_texels(encoder_texels[1]), .merged_release(merged_release[1]), .empty(empty[1]),
    .ev_full(ev_full[1]), .ev_merged(ev_merged[1])
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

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

  // Each unread block waits in the queue or in the read command, and the two copies keep one state.
  // Both are proved with the rest, and make the proof inductive.
  always_comb begin
    if (started && rst_n) begin
      ap_unread: assert (u_gold.queue_count + 7'(u_gold.command_valid) == unread);
      ap_state: assert ({u_gold.queue_read, u_gold.queue_write, u_gold.queue_count, u_gold.command_valid,
                         u_gold.command_row, u_gold.full_count, u_gold.prefer_merge, u_gold.full_read,
                         u_gold.any_read, u_gold.out_full, u_gold.spare_count, u_gold.spare_read,
                         u_gold.spare_write, u_gold.slot_read, u_gold.slot_write, u_gold.slot_count,
                         u_gold.prefer_merged}
                        == {u_mutant.queue_read, u_mutant.queue_write, u_mutant.queue_count, u_mutant.command_valid,
                            u_mutant.command_row, u_mutant.full_count, u_mutant.prefer_merge, u_mutant.full_read,
                            u_mutant.any_read, u_mutant.out_full, u_mutant.spare_count, u_mutant.spare_read,
                            u_mutant.spare_write, u_mutant.slot_read, u_mutant.slot_write, u_mutant.slot_count,
                            u_mutant.prefer_merged});
      ap_unread_bound: assert (unread <= 7'd64);
      ap_data: assert ({u_gold.full_read_row, u_gold.full_read_addr, u_gold.out_row, u_gold.out_addr}
                       == {u_mutant.full_read_row, u_mutant.full_read_addr, u_mutant.out_row, u_mutant.out_addr});
      for (int i = 0; i < 64; i++)
        assert (u_gold.queue[i] == u_mutant.queue[i]);
      for (int i = 0; i < 2; i++)
        assert ({u_gold.spare_texels[i], u_gold.spare_row[i], u_gold.spare_addr[i]}
                == {u_mutant.spare_texels[i], u_mutant.spare_row[i], u_mutant.spare_addr[i]});
      for (int i = 0; i < 3; i++)
        assert ({u_gold.slot_texels[i], u_gold.slot_row[i], u_gold.slot_addr[i]}
                == {u_mutant.slot_texels[i], u_mutant.slot_row[i], u_mutant.slot_addr[i]});
    end
  end

  always_comb begin
    if (started) begin
      ap_read_enable: assert (read_enable[0] == read_enable[1]);
      ap_merge_grant: assert (merge_grant[0] == merge_grant[1]);
      ap_encoder_valid: assert (encoder_valid[0] == encoder_valid[1]);
      ap_merged_release: assert (merged_release[0] == merged_release[1]);
      ap_empty: assert (empty[0] == empty[1]);
      ap_ev_full: assert (ev_full[0] == ev_full[1]);
      ap_ev_merged: assert (ev_merged[0] == ev_merged[1]);
      if (read_enable[0])
        ap_read_row: assert (read_row[0] == read_row[1]);
      if (read_enable[0] && !merge_grant[0])
        ap_full_lookup_row: assert (full_lookup_row[0] == full_lookup_row[1]);
      if (encoder_valid[0]) begin
        ap_encoder_addr: assert (encoder_addr[0] == encoder_addr[1]);
        ap_encoder_row: assert (encoder_row[0] == encoder_row[1]);
        ap_encoder_texels: assert (encoder_texels[0] == encoder_texels[1]);
      end
    end
  end

endmodule
