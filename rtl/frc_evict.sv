module frc_evict #(
  parameter int MERGE_SLOTS = 3,
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         complete_valid,
  input  logic [5:0]   complete_row,
  input  logic [63:0]  row_ready,
  output logic [5:0]   full_lookup_row,
  input  logic [21:0]  full_lookup_tag,

  output logic         read_enable,
  output logic [5:0]   read_row,
  input  logic [511:0] read_texels,

  input  logic         merge_request,
  input  logic [5:0]   merge_row,
  output logic         merge_grant,

  input  logic         merged_valid,
  input  logic [511:0] merged_texels,
  input  logic [25:0]  merged_addr,
  input  logic [5:0]   merged_row,

  output logic         encoder_valid,
  input  logic         encoder_ready,
  output logic [25:0]  encoder_addr,
  output logic [5:0]   encoder_row,
  output logic [511:0] encoder_texels,

  output logic         merged_release,
  output logic         empty,
  output logic         ev_full,
  output logic         ev_merged
);

  localparam int SLOT_BITS = $clog2(MERGE_SLOTS + 1);
  localparam int SLOT_INDEX_BITS = MERGE_SLOTS > 1 ? $clog2(MERGE_SLOTS) : 1;
  // Full blocks between dispatch and the encoder, and spares beside the read register. A block
  // takes three cycles from dispatch to the encoder, so one pass (LANES 9), which takes a block
  // every cycle, needs three in flight. Two give one block every 1.5 cycles, more than the encoder
  // takes at LANES 3 and 5, one every three and two cycles.
  localparam int FULL_SLOTS = LANES > 5 ? 3 : 2;
  localparam int SPARE_INDEX_BITS = $clog2(FULL_SLOTS);

  // full block queue
  logic [5:0] queue [64];
  logic [5:0] queue_read;
  logic [5:0] queue_write;
  logic [6:0] queue_count;
  logic       head_valid;
  logic [5:0] head_row;
  logic       dispatch;
  logic       queue_push;
  logic       queue_pop;

  // read command and full blocks in flight
  logic       command_valid;
  logic [5:0] command_row;
  logic [1:0] full_count;
  logic       full_grant;
  logic       prefer_merge;
  logic       full_read;
  logic       any_read;
  logic [5:0] full_read_row;
  logic [25:0] full_read_addr;

  // full block slots: the block-store read register and FULL_SLOTS spares
  logic        out_full;
  logic [5:0]  out_row;
  logic [25:0] out_addr;
  logic [511:0] spare_texels [FULL_SLOTS];
  logic [5:0]  spare_row [FULL_SLOTS];
  logic [25:0] spare_addr [FULL_SLOTS];
  logic [SPARE_INDEX_BITS-1:0] spare_read;
  logic [SPARE_INDEX_BITS-1:0] spare_write;
  logic [1:0]  spare_count;
  logic [SPARE_INDEX_BITS-1:0] spare_read_next;
  logic [SPARE_INDEX_BITS-1:0] spare_write_next;
  logic [511:0] spare_head_texels;
  logic [5:0]  spare_head_row;
  logic [25:0] spare_head_addr;
  logic        full_offer;
  logic [5:0]  full_offer_row;
  logic [25:0] full_offer_addr;
  logic [511:0] full_offer_texels;
  logic        out_taken;
  logic        spare_taken;
  logic        out_moves;

  // merged block slots
  logic [511:0] slot_texels [MERGE_SLOTS];
  logic [25:0]  slot_addr [MERGE_SLOTS];
  logic [5:0]   slot_row [MERGE_SLOTS];
  logic [SLOT_INDEX_BITS-1:0] slot_read;
  logic [SLOT_INDEX_BITS-1:0] slot_write;
  logic [SLOT_BITS-1:0] slot_count;
  logic [511:0] slot_head_texels;
  logic [25:0]  slot_head_addr;
  logic [5:0]   slot_head_row;
  logic        merged_offer;
  logic [5:0]  merged_offer_row;
  logic [25:0] merged_offer_addr;
  logic [511:0] merged_offer_texels;
  logic        slot_push;
  logic        slot_pop;

  logic        queue_clk;
  logic        out_clk;
  logic        spare_clk;
  logic        slot_clk;

  logic        pick_full;
  logic        prefer_merged;
  logic        accept;
  logic        full_taken;
  logic        merged_taken;

  // queue head, bypassed while the queue is empty
  assign head_valid = queue_count != 7'd0 || complete_valid;
  assign head_row = queue_count != 7'd0 ? queue[queue_read] : complete_row;

  // FULL_SLOTS full blocks at most between command and encoder. A block may dispatch in the cycle
  // that grants the one before it, and in place of one taken then.
  assign dispatch = head_valid && row_ready[head_row] && (!command_valid || full_grant)
    && (full_count != 2'(FULL_SLOTS) || full_taken);
  assign queue_pop = dispatch && queue_count != 7'd0;
  assign queue_push = complete_valid && !(dispatch && queue_count == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read + 6'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 6'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 7'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 7'd1;
      end
    end
  end

  // Entries are written whether or not the head bypass takes them, which
  // keeps the dispatch decision off the entry enables. The pointer moves
  // only on a push.
  frc_clock_gate u_queue_gate (
    .clk(clk),
    .enable(complete_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (complete_valid) begin
      queue[queue_write] <= complete_row;
    end
  end

  // block store read port
  assign full_grant = command_valid && !(merge_request && prefer_merge);
  assign merge_grant = merge_request && !(command_valid && !prefer_merge);
  assign read_enable = full_grant || merge_grant;
  assign read_row = full_grant ? command_row : merge_row;
  assign full_lookup_row = command_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      full_count <= '0;
      prefer_merge <= 1'b0;
      full_read <= 1'b0;
      any_read <= 1'b0;
    end else begin
      if (dispatch) begin
        command_valid <= 1'b1;
      end else if (full_grant) begin
        command_valid <= 1'b0;
      end
      full_count <= full_count + 2'(dispatch) - 2'(full_taken);
      if (read_enable) begin
        prefer_merge <= full_grant;
      end
      full_read <= full_grant;
      any_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      command_row <= head_row;
    end
    full_read_row <= command_row;
    full_read_addr <= {full_lookup_tag, command_row[5:2]};
  end

  // full block slots
  // A full block waits in the read register until another read is about to
  // land there, and only then moves to a spare. With at most FULL_SLOTS full
  // blocks out, a spare is always free for it, so merge reads never wait for them.
  if (FULL_SLOTS == 3) begin : g_three_spares
    // The spare pointers never take their fourth code.
    assign spare_head_texels = spare_read[1] ? spare_texels[2] : spare_read[0] ? spare_texels[1] : spare_texels[0];
    assign spare_head_row = spare_read[1] ? spare_row[2] : spare_read[0] ? spare_row[1] : spare_row[0];
    assign spare_head_addr = spare_read[1] ? spare_addr[2] : spare_read[0] ? spare_addr[1] : spare_addr[0];
    assign spare_read_next = spare_read == 2'd2 ? 2'd0 : spare_read + 2'd1;
    assign spare_write_next = spare_write == 2'd2 ? 2'd0 : spare_write + 2'd1;
  end else begin : g_two_spares
    assign spare_head_texels = spare_texels[spare_read];
    assign spare_head_row = spare_row[spare_read];
    assign spare_head_addr = spare_addr[spare_read];
    assign spare_read_next = !spare_read;
    assign spare_write_next = !spare_write;
  end

  assign full_offer = spare_count != 2'd0 || out_full;
  assign full_offer_row = spare_count != 2'd0 ? spare_head_row : out_row;
  assign full_offer_addr = spare_count != 2'd0 ? spare_head_addr : out_addr;
  assign full_offer_texels = spare_count != 2'd0 ? spare_head_texels : read_texels;

  assign spare_taken = full_taken && spare_count != 2'd0;
  assign out_taken = full_taken && spare_count == 2'd0;
  assign out_moves = out_full && !out_taken && any_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      spare_count <= '0;
      spare_read <= '0;
      spare_write <= '0;
    end else begin
      if (full_read) begin
        out_full <= 1'b1;
      end else if (out_taken || out_moves) begin
        out_full <= 1'b0;
      end
      spare_count <= spare_count + 2'(out_moves) - 2'(spare_taken);
      if (out_moves) begin
        spare_write <= spare_write_next;
      end
      if (spare_taken) begin
        spare_read <= spare_read_next;
      end
    end
  end

  frc_clock_gate u_out_gate (
    .clk(clk),
    .enable(full_read),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (full_read) begin
      out_row <= full_read_row;
      out_addr <= full_read_addr;
    end
  end

  frc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(out_full && any_read),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (out_full && any_read) begin
      spare_row[spare_write] <= out_row;
      spare_addr[spare_write] <= out_addr;
      spare_texels[spare_write] <= read_texels;
    end
  end

  // merged block slots, bypassed while empty
  // The read pointer never takes its fourth code, which reads the last slot
  // like the third, so the head is two plain selects and never out of range.
  assign slot_head_texels = slot_read[1] ? slot_texels[2] : slot_read[0] ? slot_texels[1] : slot_texels[0];
  assign slot_head_addr = slot_read[1] ? slot_addr[2] : slot_read[0] ? slot_addr[1] : slot_addr[0];
  assign slot_head_row = slot_read[1] ? slot_row[2] : slot_read[0] ? slot_row[1] : slot_row[0];

  assign merged_offer = slot_count != '0 || merged_valid;
  assign merged_offer_row = slot_count != '0 ? slot_head_row : merged_row;
  assign merged_offer_addr = slot_count != '0 ? slot_head_addr : merged_addr;
  assign merged_offer_texels = slot_count != '0 ? slot_head_texels : merged_texels;

  assign slot_pop = merged_taken && slot_count != '0;
  assign slot_push = merged_valid && !(merged_taken && slot_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read <= '0;
      slot_write <= '0;
      slot_count <= '0;
    end else begin
      if (slot_pop) begin
        slot_read <= slot_read == SLOT_INDEX_BITS'(MERGE_SLOTS - 1) ? '0 : slot_read + 1'b1;
      end
      if (slot_push) begin
        slot_write <= slot_write == SLOT_INDEX_BITS'(MERGE_SLOTS - 1) ? '0 : slot_write + 1'b1;
      end
      slot_count <= slot_count + SLOT_BITS'(slot_push) - SLOT_BITS'(slot_pop);
    end
  end

  frc_clock_gate u_slot_gate (
    .clk(clk),
    .enable(merged_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (merged_valid) begin
      slot_texels[slot_write] <= merged_texels;
      slot_addr[slot_write] <= merged_addr;
      slot_row[slot_write] <= merged_row;
    end
  end

  // encoder input, round-robin between full and merged blocks
  assign pick_full = full_offer && !(merged_offer && prefer_merged);
  assign encoder_valid = full_offer || merged_offer;
  assign encoder_row = pick_full ? full_offer_row : merged_offer_row;
  assign encoder_addr = pick_full ? full_offer_addr : merged_offer_addr;
  assign encoder_texels = pick_full ? full_offer_texels : merged_offer_texels;

  assign accept = encoder_valid && encoder_ready;
  assign full_taken = accept && pick_full;
  assign merged_taken = accept && !pick_full;
  assign merged_release = merged_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_merged <= 1'b0;
      ev_full <= 1'b0;
      ev_merged <= 1'b0;
    end else begin
      if (accept) begin
        prefer_merged <= pick_full;
      end
      ev_full <= full_taken;
      ev_merged <= merged_taken;
    end
  end

  assign empty = queue_count == 7'd0 && full_count == 2'd0 && slot_count == '0;

  // checks
  spares_never_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) out_moves && !spare_taken |-> spare_count < 2'(FULL_SLOTS)
  );

  slots_never_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) slot_push && !slot_pop |-> slot_count < SLOT_BITS'(MERGE_SLOTS)
  );

  queue_never_overflows: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) queue_push && !queue_pop |-> queue_count < 7'd64
  );

endmodule
