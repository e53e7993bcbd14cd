// One line per entry at the end of the run. An entry whose bits change at an
// edge where its enable was low counts a violation, which makes the tables
// fail, so every enable below is checked against the design as it runs.
module frc_activity_bank #(
  parameter string KIND = "bank",
  parameter string GATE = "-",
  parameter string REGISTERS = "-",
  parameter string ENABLE = "-",
  parameter int WIDTH = 1,
  parameter int ENTRIES = 1,
  parameter bit CHECKED = 1'b1
) (
  input logic                       clk,
  input logic                       live,
  input logic [ENTRIES-1:0]         enable,
  input logic [WIDTH*ENTRIES-1:0]   value
);

  longint cycles;
  longint hits [ENTRIES];
  longint loads [ENTRIES];
  longint violations [ENTRIES];
  logic [ENTRIES-1:0] enable_before;
  logic [WIDTH*ENTRIES-1:0] value_before;
  bit armed;

  initial begin
    cycles = 0;
    armed = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      hits[e] = 0;
      loads[e] = 0;
      violations[e] = 0;
    end
  end

  always @(posedge clk) begin
    if (armed && CHECKED) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (value[e*WIDTH +: WIDTH] !== value_before[e*WIDTH +: WIDTH]) begin
          loads[e]++;
          if (enable_before[e] !== 1'b1)
            violations[e]++;
        end
      end
    end
    armed = live === 1'b1;
    if (armed) begin
      cycles++;
      for (int e = 0; e < ENTRIES; e++)
        if (enable[e] === 1'b1)
          hits[e]++;
    end
    enable_before = enable;
    value_before = value;
  end

  final begin
    for (int e = 0; e < ENTRIES; e++)
      $display("ACTIVITY\t%s\t%m\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%s",
               KIND, GATE, REGISTERS, WIDTH, ENTRIES, e, hits[e], cycles, loads[e],
               CHECKED ? violations[e] : -1, ENABLE);
  end

endmodule

module frc_activity_ports (
  input logic       clk,
  input logic       live,
  input logic [7:0] store_read,
  input logic [7:0] store_write,
  input logic       buffer_enable,
  input logic       buffer_write
);

  // index 0 counts after reset, index 1 the whole run
  longint cycles [2];
  longint reads [9][2];
  longint writes [9][2];
  logic [8:0] read_now;
  logic [8:0] write_now;

  initial begin
    cycles = '{0, 0};
    for (int m = 0; m < 9; m++) begin
      reads[m] = '{0, 0};
      writes[m] = '{0, 0};
    end
  end

  // the return buffer reads on enable without write enable
  assign read_now = {buffer_enable === 1'b1 && buffer_write !== 1'b1, store_read};
  assign write_now = {buffer_enable === 1'b1 && buffer_write === 1'b1, store_write};

  always @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      if (window == 1 || live === 1'b1) begin
        cycles[window]++;
        for (int m = 0; m < 9; m++) begin
          if (read_now[m] === 1'b1)
            reads[m][window]++;
          if (write_now[m] === 1'b1)
            writes[m][window]++;
        end
      end
    end
  end

  final begin
    $display("CYCLES\t%m\t%0d\t%0d", cycles[0], cycles[1]);
    for (int m = 0; m < 8; m++) begin
      $display("PORT\tu_block_store.g_macro[%0d].u_ram.u_macro\tread\tren_in\t%0d\t%0d", m, reads[m][0], reads[m][1]);
      $display("PORT\tu_block_store.g_macro[%0d].u_ram.u_macro\twrite\twen_in\t%0d\t%0d", m, writes[m][0], writes[m][1]);
    end
    $display("PORT\tu_readmerge.u_buffer.u_macro\tread\tce_in && !we_in\t%0d\t%0d", reads[8][0], reads[8][1]);
    $display("PORT\tu_readmerge.u_buffer.u_macro\twrite\tce_in && we_in\t%0d\t%0d", writes[8][0], writes[8][1]);
  end

endmodule

`define FRC_BANK(name, condition, registers, bits) \
  frc_activity_bank #(.REGISTERS(registers), .ENABLE(`"condition`"), .WIDTH($bits(bits))) name ( \
    .clk(clk), .live(rst_n), .enable(condition), .value(bits));

`define FRC_GATED(name, gate, condition, registers, bits) \
  frc_activity_bank #(.KIND("gated"), .GATE(gate), .REGISTERS(registers), .ENABLE(`"condition`"), \
    .WIDTH($bits(bits))) name (.clk(clk), .live(rst_n), .enable(condition), .value(bits));

// SRAM ports
bind frc frc_activity_ports u_activity_ports (
  .clk(clk),
  .live(core_rst_n),
  .store_read({u_block_store.g_macro[7].u_ram.u_macro.ren_in, u_block_store.g_macro[6].u_ram.u_macro.ren_in,
               u_block_store.g_macro[5].u_ram.u_macro.ren_in, u_block_store.g_macro[4].u_ram.u_macro.ren_in,
               u_block_store.g_macro[3].u_ram.u_macro.ren_in, u_block_store.g_macro[2].u_ram.u_macro.ren_in,
               u_block_store.g_macro[1].u_ram.u_macro.ren_in, u_block_store.g_macro[0].u_ram.u_macro.ren_in}),
  .store_write({u_block_store.g_macro[7].u_ram.u_macro.wen_in, u_block_store.g_macro[6].u_ram.u_macro.wen_in,
                u_block_store.g_macro[5].u_ram.u_macro.wen_in, u_block_store.g_macro[4].u_ram.u_macro.wen_in,
                u_block_store.g_macro[3].u_ram.u_macro.wen_in, u_block_store.g_macro[2].u_ram.u_macro.wen_in,
                u_block_store.g_macro[1].u_ram.u_macro.wen_in, u_block_store.g_macro[0].u_ram.u_macro.wen_in}),
  .buffer_enable(u_readmerge.u_buffer.u_macro.ce_in),
  .buffer_write(u_readmerge.u_buffer.u_macro.we_in)
);

// gate enables at the cells
bind frc_clock_gate frc_activity_bank #(.KIND("gate"), .ENABLE("enable | ~rst_n"), .CHECKED(1'b0)) u_activity (
  .clk(clk), .live(rst_n), .enable(enable | ~rst_n), .value(1'b0));

// top
bind frc frc_activity_bank #(.REGISTERS("link_stage l2_link_up idle"), .ENABLE("1'b1"),
  .WIDTH($bits({link_stage, l2_link_up, idle}))) u_activity_link (
  .clk(clk), .live(core_rst_n), .enable(1'b1), .value({link_stage, l2_link_up, idle}));

// The core's synchronizers share their modules with the APB side, whose
// lines the tables leave out by their path.
bind frc_reset_sync frc_activity_bank #(.REGISTERS("stage rst_n_out"), .ENABLE("1'b1"),
  .WIDTH($bits({stage, rst_n_out}))) u_activity (
  .clk(clk), .live(rst_n_out), .enable(1'b1), .value({stage, rst_n_out}));

bind frc_sync frc_activity_bank #(.REGISTERS("stage q"), .ENABLE("1'b1"),
  .WIDTH($bits({stage, q}))) u_activity (
  .clk(clk), .live(rst_n), .enable(1'b1), .value({stage, q}));

// intake
bind frc_intake `FRC_BANK(u_activity_port, 1'b1,
  "port_valid port_ready port_addr port_quad port_mask port_data count ls_ready",
  {port_valid, port_ready, port_addr, port_quad, port_mask, port_data, count, ls_ready})
bind frc_intake `FRC_BANK(u_activity_read_pointer, !rst_n || pop, "read_pointer", read_pointer)
bind frc_intake `FRC_BANK(u_activity_write_pointer, !rst_n || push, "write_pointer", write_pointer)
bind frc_intake frc_activity_bank #(.REGISTERS("buffer_addr buffer_quad buffer_mask buffer_data"),
  .ENABLE("push && write_pointer == entry"), .WIDTH($bits({buffer_addr[0], buffer_quad[0], buffer_mask[0], buffer_data[0]})), .ENTRIES(2)) u_activity_buffer (
  .clk(clk), .live(rst_n), .enable({push && write_pointer, push && !write_pointer}),
  .value({buffer_addr[1], buffer_quad[1], buffer_mask[1], buffer_data[1],
          buffer_addr[0], buffer_quad[0], buffer_mask[0], buffer_data[0]}));

// gather
bind frc_gather `FRC_BANK(u_activity_s1_valid, !rst_n || write_ready, "s1_valid", s1_valid)
bind frc_gather `FRC_BANK(u_activity_s1, write_ready && write_valid,
  "s1_tag_select s1_state_select s1_addr s1_quad s1_mask s1_data",
  {s1_tag_select, s1_state_select, s1_addr, s1_quad, s1_mask, s1_data})
bind frc_gather `FRC_BANK(u_activity_s2_valid, !rst_n || !s2_valid || commit, "s2_valid", s2_valid)
bind frc_gather `FRC_BANK(u_activity_s2, s1_advance,
  "s2_set s2_tag s2_quad s2_mask s2_data s2_match set_mask set_lru",
  {s2_set, s2_tag, s2_quad, s2_mask, s2_data, s2_match, set_mask, set_lru})
bind frc_gather `FRC_BANK(u_activity_set_state, s1_advance || s2_valid && !commit, "set_state", set_state)
bind frc_gather `FRC_BANK(u_activity_events, 1'b1,
  "complete_valid victim_valid flush_rows complete_row victim_row flush_q flush_wait flush_done open_ways",
  {complete_valid, victim_valid, flush_rows, complete_row, victim_row, flush_q, flush_wait, flush_done, open_ways})
bind frc_gather_set `FRC_GATED(u_activity_set, "u_gate", select || release_ways != 4'd0 || flush,
  "state waits lru tag mask", {state, waits, lru, tag, mask})

// block store
bind frc_block_store `FRC_BANK(u_activity_command, 1'b1,
  "command_valid read_done command_row command_quad command_mask command_data",
  {command_valid, read_done, command_row, command_quad, command_mask, command_data})
bind frc_block_store `FRC_BANK(u_activity_read_texels, read_done, "read_texels", read_texels)

// eviction
bind frc_evict `FRC_BANK(u_activity_queue_read, !rst_n || queue_pop, "queue_read", queue_read)
bind frc_evict `FRC_BANK(u_activity_queue_write, !rst_n || queue_push, "queue_write", queue_write)
bind frc_evict `FRC_BANK(u_activity_queue_count, !rst_n || queue_push && !queue_pop || queue_pop && !queue_push,
  "queue_count", queue_count)
bind frc_evict frc_activity_bank #(.REGISTERS("queue"), .ENABLE("complete_valid && queue_write == entry"),
  .WIDTH($bits(queue[0])), .ENTRIES(64)) u_activity_queue (
  .clk(clk), .live(rst_n), .enable({64{complete_valid}} & (64'd1 << queue_write)), .value({<<6{queue}}));
bind frc_evict `FRC_BANK(u_activity_command_valid, !rst_n || dispatch || full_grant, "command_valid", command_valid)
bind frc_evict `FRC_BANK(u_activity_prefer_merge, !rst_n || read_enable, "prefer_merge", prefer_merge)
bind frc_evict `FRC_BANK(u_activity_command_row, dispatch, "command_row", command_row)
bind frc_evict `FRC_BANK(u_activity_out_full, !rst_n || full_read || out_taken || out_moves, "out_full", out_full)
bind frc_evict `FRC_BANK(u_activity_spare_write, !rst_n || out_moves, "spare_write", spare_write)
bind frc_evict `FRC_BANK(u_activity_spare_read, !rst_n || spare_taken, "spare_read", spare_read)
bind frc_evict `FRC_BANK(u_activity_out, full_read, "out_row out_addr", {out_row, out_addr})
bind frc_evict frc_activity_bank #(.REGISTERS("spare_row spare_addr spare_texels"),
  .ENABLE("out_full && any_read && spare_write == entry"), .WIDTH($bits({spare_row[0], spare_addr[0], spare_texels[0]})), .ENTRIES(2)) u_activity_spare (
  .clk(clk), .live(rst_n), .enable({out_full && any_read && spare_write, out_full && any_read && !spare_write}),
  .value({spare_row[1], spare_addr[1], spare_texels[1], spare_row[0], spare_addr[0], spare_texels[0]}));
bind frc_evict `FRC_BANK(u_activity_slot_read, !rst_n || slot_pop, "slot_read", slot_read)
bind frc_evict `FRC_BANK(u_activity_slot_write, !rst_n || slot_push, "slot_write", slot_write)
bind frc_evict frc_activity_bank #(.REGISTERS("slot_texels slot_addr slot_row"),
  .ENABLE("merged_valid && slot_write == entry"), .WIDTH($bits({slot_texels[0], slot_addr[0], slot_row[0]})), .ENTRIES(3)) u_activity_slot (
  .clk(clk), .live(rst_n),
  .enable({merged_valid && slot_write == 2'd2, merged_valid && slot_write == 2'd1, merged_valid && slot_write == 2'd0}),
  .value({slot_texels[2], slot_addr[2], slot_row[2], slot_texels[1], slot_addr[1], slot_row[1],
          slot_texels[0], slot_addr[0], slot_row[0]}));
bind frc_evict `FRC_BANK(u_activity_prefer_merged, !rst_n || accept, "prefer_merged", prefer_merged)
bind frc_evict `FRC_BANK(u_activity_events, 1'b1,
  "full_count full_read any_read full_read_row full_read_addr spare_count slot_count ev_full ev_merged",
  {full_count, full_read, any_read, full_read_row, full_read_addr, spare_count, slot_count, ev_full, ev_merged})

// read-merge
bind frc_readmerge `FRC_BANK(u_activity_port, 1'b1,
  "link_seen credit_in response_valid response_tag response_data credits l2rd_req_valid merge_count launch_valid decode_valid ev_stale", {link_seen, credit_in, response_valid, response_tag, response_data, credits, l2rd_req_valid,
        merge_count, launch_valid, decode_valid, ev_stale})
bind frc_readmerge `FRC_BANK(u_activity_request_valid, !rst_n || request_pick || request_issue,
  "request_valid", request_valid)
bind frc_readmerge `FRC_BANK(u_activity_request, !rst_n || request_issue, "l2rd_req_addr l2rd_req_tag",
  {l2rd_req_addr, l2rd_req_tag})
bind frc_readmerge `FRC_BANK(u_activity_request_row, request_pick, "request_row", request_row)
bind frc_readmerge frc_activity_bank #(.REGISTERS("need_read"),
  .ENABLE("!rst_n || request_pick && picked_row == entry || victim_rows[entry] || flush_rows[entry]"),
  .ENTRIES(64)) u_activity_need_read (
  .clk(clk), .live(rst_n),
  .enable({64{!rst_n}} | {64{request_pick}} & (64'd1 << picked_row) | victim_rows | flush_rows),
  .value(need_read));
bind frc_readmerge frc_activity_bank #(.REGISTERS("pending"),
  .ENABLE("!rst_n || request_issue && request_row == entry || response_live && response_tag == entry"),
  .ENTRIES(64)) u_activity_pending (
  .clk(clk), .live(rst_n),
  .enable({64{!rst_n}} | {64{request_issue}} & (64'd1 << request_row) | {64{response_live}} & (64'd1 << response_tag)),
  .value(pending));
bind frc_readmerge frc_activity_bank #(.REGISTERS("returned"),
  .ENABLE("!rst_n || response_live && response_tag == entry || merge_pick && merge_pick_row == entry"),
  .ENTRIES(64)) u_activity_returned (
  .clk(clk), .live(rst_n),
  .enable({64{!rst_n}} | {64{response_live}} & (64'd1 << response_tag) | {64{merge_pick}} & (64'd1 << merge_pick_row)),
  .value(returned));
bind frc_readmerge `FRC_BANK(u_activity_command_valid, !rst_n || merge_pick || merge_grant,
  "command_valid", command_valid)
bind frc_readmerge `FRC_BANK(u_activity_command_row, merge_pick, "command_row", command_row)
bind frc_readmerge `FRC_BANK(u_activity_launch, merge_grant, "launch_row launch_tag launch_mask",
  {launch_row, launch_tag, launch_mask})
bind frc_readmerge `FRC_BANK(u_activity_decode, launch_valid, "decode_row decode_tag decode_mask decode_data",
  {decode_row, decode_tag, decode_mask, decode_data})

// decoder
bind frc_decoder `FRC_BANK(u_activity_stage_valid, 1'b1, "stage_valid", stage_valid)
bind frc_decoder `FRC_GATED(u_activity_line, "u_line_gate", in_valid,
  "line_payload line_base line_width line_shift line_texels line_mask line_addr line_row",
  {line_payload, line_base, {>>{line_width}}, {>>{line_shift}}, line_texels, line_mask, line_addr, line_row})
bind frc_decoder `FRC_GATED(u_activity_offset, "u_line_gate", in_valid, "g_subblock[1..15].g_later.offset",
  {g_subblock[1].g_later.offset, g_subblock[2].g_later.offset, g_subblock[3].g_later.offset,
   g_subblock[4].g_later.offset, g_subblock[5].g_later.offset, g_subblock[6].g_later.offset,
   g_subblock[7].g_later.offset, g_subblock[8].g_later.offset, g_subblock[9].g_later.offset,
   g_subblock[10].g_later.offset, g_subblock[11].g_later.offset, g_subblock[12].g_later.offset,
   g_subblock[13].g_later.offset, g_subblock[14].g_later.offset, g_subblock[15].g_later.offset})
bind frc_decoder `FRC_GATED(u_activity_code, "u_code_gate", line_valid,
  "code code_base code_mask code_addr code_row", {code, code_base, code_mask, code_addr, code_row})
bind frc_decoder `FRC_GATED(u_activity_out, "u_out_gate", code_valid,
  "out_texels out_addr out_row", {out_texels, out_addr, out_row})

// encoder, at LANES = 5 (two passes)
bind frc_encoder `FRC_BANK(u_activity_gap, !rst_n || take || gap != '0, "gap", gap)
bind frc_encoder `FRC_BANK(u_activity_valid, 1'b1,
  "take_valid base_valid error_valid rank_valid extra_valid enc_valid",
  {take_valid, base_valid, error_valid, rank_valid, extra_valid, enc_valid})
bind frc_encoder `FRC_BANK(u_activity_scoring, !rst_n || base_valid || !advance, "scoring", scoring)
bind frc_encoder `FRC_BANK(u_activity_pass, !rst_n || base_valid || advance, "pass", pass)
bind frc_encoder `FRC_GATED(u_activity_take, "u_take_gate", take, "block block_addr block_row",
  {block, block_addr, block_row})
bind frc_encoder `FRC_GATED(u_activity_base, "u_base_gate", take_valid, "base base_addr base_row",
  {base, base_addr, base_row})
bind frc_encoder `FRC_GATED(u_activity_lanes, "u_lanes_gate", base_valid,
  "pass_residual need lanes_base lanes_addr lanes_row", {pass_residual, need, lanes_base, lanes_addr, lanes_row})
bind frc_encoder `FRC_GATED(u_activity_fit_0, "g_fit[0].u_fit_gate", scoring && pass == 1'd0, "fit_widths[4:0]",
  fit_widths[4:0])
bind frc_encoder `FRC_GATED(u_activity_fit_1, "g_fit[1].u_fit_gate", scoring && pass == 1'd1, "fit_widths[8:5]",
  fit_widths[8:5])
bind frc_encoder `FRC_GATED(u_activity_hold, "u_hold_gate", last_pass,
  "hold_residual hold_need hold_base hold_addr hold_row", {hold_residual, hold_need, hold_base, hold_addr, hold_row})
bind frc_encoder `FRC_GATED(u_activity_error, "u_error_gate", error_valid, "error_cap error_sum error_carry",
  {error_cap, error_sum, error_carry})
bind frc_encoder `FRC_GATED(u_activity_rank, "u_rank_gate", rank_valid,
  "order staged_capped staged_spare staged_addr staged_row staged_base staged_need staged_cap staged_width staged_codes staged_codes_wide", {order, staged_capped, staged_spare, staged_addr, staged_row, staged_base, staged_need, staged_cap,
         staged_width, staged_codes, staged_codes_wide})
bind frc_encoder `FRC_GATED(u_activity_extra, "u_extra_gate", extra_valid, "enc_extra", enc_extra)

// packer
bind frc_packer `FRC_BANK(u_activity_events, 1'b1,
  "pair_valid block_valid credit_in credit_link credits count l2wr_valid lossless_pulse owed pack_room idle",
  {pair_valid, block_valid, credit_in, credit_link, credits, count, l2wr_valid, lossless_pulse, owed, pack_room, idle})
bind frc_packer `FRC_BANK(u_activity_head, !rst_n || pop, "head", head)
bind frc_packer `FRC_BANK(u_activity_tail, !rst_n || push, "tail", tail)
bind frc_packer `FRC_GATED(u_activity_pair, "u_pair_gate", enc_valid,
  "pair pair_shift quad_shift pair_half_width pair_header pair_addr pair_row",
  {pair, {>>{pair_shift}}, {>>{quad_shift}}, pair_half_width, pair_header, pair_addr, pair_row})
bind frc_packer `FRC_GATED(u_activity_block, "u_block_gate", pair_valid, "payload block_header block_addr block_row",
  {payload, block_header, block_addr, block_row})
bind frc_packer `FRC_GATED(u_activity_entry_0, "g_entry[0].u_entry_gate", push && tail == 1'd0,
  "g_entry[0].data_q g_entry[0].addr_q g_entry[0].row_q",
  {g_entry[0].data_q, g_entry[0].addr_q, g_entry[0].row_q})
bind frc_packer `FRC_GATED(u_activity_entry_1, "g_entry[1].u_entry_gate", push && tail == 1'd1,
  "g_entry[1].data_q g_entry[1].addr_q g_entry[1].row_q",
  {g_entry[1].data_q, g_entry[1].addr_q, g_entry[1].row_q})
bind frc_packer `FRC_GATED(u_activity_out, "u_out_gate", send, "l2wr_data l2wr_addr sent_row",
  {l2wr_data, l2wr_addr, sent_row})

// registers
bind frc_regs `FRC_BANK(u_activity_settle, !rst_n || !settle[SETTLE_BITS], "settle", settle)
bind frc_regs `FRC_BANK(u_activity_flags, 1'b1, "pending flush", {pending, flush})
bind frc_regs `FRC_BANK(u_activity_core_ack, !rst_n || pending || !request, "core_ack", core_ack)
bind frc_regs `FRC_BANK(u_activity_core_ready, !rst_n || settle[SETTLE_BITS] && !request, "core_ready", core_ready)
bind frc_regs `FRC_BANK(u_activity_command, start, "command_write command_addr command_flush",
  {command_write, command_addr, command_flush})
bind frc_regs `FRC_BANK(u_activity_answer, rst_n && pending, "core_err core_rdata", {core_err, core_rdata})
bind frc_regs frc_activity_bank #(.REGISTERS("counter"), .ENABLE("!rst_n || clear[entry] || events[entry]"),
  .WIDTH($bits(counter[0])), .ENTRIES(7)) u_activity_counter (
  .clk(clk), .live(rst_n), .enable({7{!rst_n}} | clear | events), .value({<<32{counter}}));
