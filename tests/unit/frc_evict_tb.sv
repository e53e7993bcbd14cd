`timescale 1ns/1ps

module frc_evict_tb #(
  // the encoder's lane count, which sets the full blocks in flight
  parameter int LANES = 9
);

  import frc_ref_pkg::*;

  localparam int MERGE_SLOTS = 3;
  // Cycles per full block that the unit must reach at an always-ready encoder: one a cycle for one
  // pass, and one every 1.5 cycles with two blocks in flight at LANES 3 and 5, whose encoder takes one
  // every three or two cycles.
  localparam real FULL_CYCLES = LANES > 5 ? 1.0 : 1.5;
  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int EVICTING = 2;

  logic         clk;
  logic         rst_n;
  logic         link_up;
  logic         ls_valid;
  logic         ls_ready;
  logic [25:0]  ls_addr;
  logic [1:0]   ls_quad;
  logic [3:0]   ls_mask;
  logic [127:0] ls_data;
  logic         flush;

  logic         write_valid;
  logic         write_ready;
  logic [25:0]  write_addr;
  logic [1:0]   write_quad;
  logic [3:0]   write_mask;
  logic [127:0] write_data;
  logic         intake_empty;
  logic         ev_write;
  logic         ev_stall;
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
  logic         sent_valid;
  logic [5:0]   sent_row;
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
  logic         l2rd_req_valid;
  logic [25:0]  l2rd_req_addr;
  logic [5:0]   l2rd_req_tag;
  logic         l2rd_req_credit;
  logic         l2rd_rsp_valid;
  logic [5:0]   l2rd_rsp_tag;
  logic [255:0] l2rd_rsp_data;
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
  logic         ev_full;
  logic         ev_merged;
  logic         ev_stale;

  frc_intake u_intake (.clk, .rst_n, .scan_en(1'b0), .ls_valid, .ls_ready, .ls_addr, .ls_quad, .ls_mask, .ls_data,
    .write_valid, .write_ready, .write_addr, .write_quad, .write_mask, .write_data,
    .empty(intake_empty), .ev_write, .ev_stall);

  frc_gather u_gather (.clk, .rst_n, .scan_en(1'b0), .write_valid, .write_ready, .write_addr, .write_quad,
    .write_mask, .write_data, .store_valid, .store_row, .store_quad, .store_mask, .store_data,
    .complete_valid, .complete_row, .victim_valid, .victim_row, .flush_rows, .row_ready,
    .full_lookup_row, .full_lookup_tag, .request_lookup_row, .request_lookup_tag,
    .merge_lookup_row, .merge_lookup_tag, .merge_lookup_mask, .sent_valid, .sent_row,
    .flush, .flush_done, .open_ways, .idle(gather_idle));

  frc_block_store u_block_store (.clk, .rst_n, .scan_en(1'b0), .write_valid(store_valid), .write_row(store_row),
    .write_quad(store_quad), .write_mask(store_mask), .write_data(store_data), .read_enable,
    .read_row, .read_texels);

  frc_evict #(.MERGE_SLOTS(MERGE_SLOTS), .LANES(LANES)) u_evict (.clk, .rst_n, .scan_en(1'b0), .complete_valid, .complete_row,
    .row_ready, .full_lookup_row, .full_lookup_tag, .read_enable, .read_row, .read_texels,
    .merge_request, .merge_row, .merge_grant, .merged_valid, .merged_texels, .merged_addr,
    .merged_row, .encoder_valid, .encoder_ready, .encoder_addr, .encoder_row, .encoder_texels,
    .merged_release, .empty(evict_empty), .ev_full, .ev_merged);

  frc_readmerge #(.MERGE_SLOTS(MERGE_SLOTS)) u_readmerge (.clk, .rst_n, .scan_en(1'b0), .link_up, .victim_valid,
    .victim_row, .flush_rows, .row_ready, .request_lookup_row, .request_lookup_tag,
    .merge_lookup_row, .merge_lookup_tag, .merge_lookup_mask, .l2rd_req_valid, .l2rd_req_addr,
    .l2rd_req_tag, .l2rd_req_credit, .l2rd_rsp_valid, .l2rd_rsp_tag, .l2rd_rsp_data,
    .merge_request, .merge_row, .merge_grant, .merged_release, .decode_valid, .decode_data,
    .decode_mask, .decode_addr, .decode_row, .empty(readmerge_empty), .ev_stale);

  frc_decoder u_decoder (.clk, .rst_n, .scan_en(1'b0), .in_valid(decode_valid), .in_data(decode_data),
    .in_texels(read_texels), .in_mask(decode_mask), .in_addr(decode_addr), .in_row(decode_row),
    .out_valid(merged_valid), .out_texels(merged_texels), .out_addr(merged_addr), .out_row(merged_row));

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ways, as the gather leaves them
  int           state [64];
  logic [25:0]  row_addr [64];
  logic [15:0]  row_mask [64];
  logic [511:0] row_texels [64];
  int           row_copy [64];
  bit           row_full [64];
  bit           row_requested [64];
  bit           row_returned [64];
  bit           row_delivered [64];
  logic [255:0] row_line [64];
  int           copies;

  logic [25:0]  accepted_addr [$];

  // the L2 slice: lines, reads in flight and credits
  logic [255:0] l2 [logic [25:0]];
  int           last_copy_sent [logic [25:0]];
  int           read_due [64];
  bit           read_out [64];
  int           credits_owed;
  int           credits_held;
  int           credit_limit;
  int           read_latency_min;
  int           read_latency_max;
  int           stale_chance;
  int           stale_sent;

  // the encoder and packer
  typedef struct {
    int           row;
    int           due;
    logic [25:0]  addr;
    logic [255:0] line;
  } send_t;

  send_t        sends [$];
  int           ready_mode;
  int           ready_gap;
  int           send_delay;

  int           errors;
  longint       cycle;
  int           full_taken;
  int           merged_taken;
  int           full_events;
  int           merged_events;
  int           stale_events;
  int           requests;
  longint       first_take;
  longint       last_take;
  int           takes;
  int           take_kinds [$];
  longint       take_cycles [$];
  logic [25:0]  take_addrs [$];
  int           full_held;
  int           full_held_peak;
  int           merges_behind_full;
  longint       accept_cycle;
  longint       latency;
  bit           measure_latency;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [255:0] line_of(input logic [25:0] addr);
    if (!l2.exists(addr)) begin
      l2[addr] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    return l2[addr];
  endfunction

  // the port and the model, at every edge
  always @(posedge clk) begin
    int row;
    int set;
    logic [25:0] addr;
    logic [511:0] expected;
    int candidates [$];

    cycle++;
    if (!rst_n) begin
      for (int r = 0; r < 64; r++) begin
        state[r] = FREE;
        read_out[r] = 1'b0;
      end
      credits_owed = 0;
      credits_held = 0;
      encoder_ready <= 1'b0;
      sent_valid <= 1'b0;
      l2rd_req_credit <= 1'b0;
      l2rd_rsp_valid <= 1'b0;
      l2rd_rsp_tag <= '0;
      l2rd_rsp_data <= '0;
    end else begin
      // evictions reported for the last commit
      if (complete_valid) begin
        if (state[complete_row] != OPEN || row_mask[complete_row] != 16'hffff) begin
          fail($sformatf("row %0d completed in state %0d", complete_row, state[complete_row]));
        end
        state[complete_row] = EVICTING;
        row_full[complete_row] = 1'b1;
      end
      if (victim_valid) begin
        if (state[victim_row] != OPEN) begin
          fail($sformatf("victim row %0d in state %0d", victim_row, state[victim_row]));
        end
        state[victim_row] = EVICTING;
      end
      for (int r = 0; r < 64; r++) begin
        if (flush_rows[r]) begin
          if (state[r] != OPEN) begin
            fail($sformatf("flushed row %0d in state %0d", r, state[r]));
          end
          state[r] = EVICTING;
        end
      end

      // port
      if (ls_valid && ls_ready && ls_mask != 4'd0) begin
        accepted_addr.push_back(ls_addr);
        if (measure_latency) begin
          accept_cycle = cycle;
        end
      end

      // commit
      if (store_valid) begin
        addr = accepted_addr.pop_front();
        row = int'(store_row);
        if (state[row] == FREE) begin
          state[row] = OPEN;
          row_addr[row] = addr;
          row_mask[row] = '0;
          row_full[row] = 1'b0;
          row_requested[row] = 1'b0;
          row_returned[row] = 1'b0;
          row_delivered[row] = 1'b0;
          row_copy[row] = copies++;
        end else if (state[row] != OPEN || row_addr[row] != addr) begin
          fail($sformatf("write to %h committed to row %0d in state %0d", addr, row, state[row]));
        end
        for (int i = 0; i < 4; i++) begin
          if (store_mask[i]) begin
            row_mask[row][4 * store_quad + i] = 1'b1;
            row_texels[row][32 * (4 * store_quad + i) +: 32] = store_data[32 * i +: 32];
          end
        end
      end

      // read requests
      if (l2rd_req_valid) begin
        row = int'(l2rd_req_tag);
        requests++;
        if (credits_held == 0) begin
          fail("read request without a credit");
        end
        credits_held--;
        if (state[row] != EVICTING || row_full[row] || row_requested[row] || read_out[row]) begin
          fail($sformatf("read request for row %0d in state %0d", row, state[row]));
        end
        if (l2rd_req_addr != row_addr[row]) begin
          fail($sformatf("read request for row %0d at %h, block is %h", row, l2rd_req_addr, row_addr[row]));
        end
        for (int r = 0; r < 64; r++) begin
          if (r != row && state[r] == EVICTING && row_addr[r] == row_addr[row] && row_copy[r] < row_copy[row]) begin
            fail($sformatf("row %0d read before older copy row %0d was sent", row, r));
          end
        end
        row_requested[row] = 1'b1;
        row_line[row] = line_of(row_addr[row]);
        read_out[row] = 1'b1;
        read_due[row] = int'(cycle) + $urandom_range(read_latency_min, read_latency_max);
      end

      // full blocks read and not yet taken when a merge read is granted
      if (merge_grant && full_held > 0) begin
        merges_behind_full++;
        if (full_held > full_held_peak) begin
          full_held_peak = full_held;
        end
      end
      if (read_enable && !merge_grant) begin
        full_held++;
      end

      // encoder input
      if (encoder_valid && encoder_ready) begin
        row = int'(encoder_row);
        if (measure_latency) begin
          latency = cycle - accept_cycle;
          measure_latency = 1'b0;
        end
        if (takes == 0) begin
          first_take = cycle;
        end
        last_take = cycle;
        takes++;
        take_cycles.push_back(cycle);
        take_addrs.push_back(encoder_addr);
        if (state[row] != EVICTING || row_delivered[row]) begin
          fail($sformatf("row %0d given to the encoder in state %0d", row, state[row]));
        end else begin
          for (int r = 0; r < 64; r++) begin
            if (r != row && state[r] == EVICTING && row_addr[r] == row_addr[row] && row_copy[r] < row_copy[row]) begin
              fail($sformatf("row %0d encoded before older copy row %0d was sent", row, r));
            end
          end
          take_kinds.push_back(int'(row_full[row]));
          if (row_full[row]) begin
            expected = row_texels[row];
            full_taken++;
            full_held--;
          end else begin
            if (!row_returned[row]) begin
              fail($sformatf("partial row %0d encoded before its return", row));
            end
            expected = merge_block(row_texels[row], row_mask[row], row_line[row]);
            merged_taken++;
          end
          if (encoder_addr != row_addr[row]) begin
            fail($sformatf("row %0d encoded at %h, block is %h", row, encoder_addr, row_addr[row]));
          end
          if (encoder_texels != expected) begin
            fail($sformatf("row %0d encoded with wrong texels", row));
          end
          row_delivered[row] = 1'b1;
          sends.push_back('{row: row, due: int'(cycle) + 1 + $urandom_range(send_delay), addr: row_addr[row],
            line: encode_block(expected)});
        end
        ready_gap = 1;
      end else if (ready_gap > 0) begin
        ready_gap--;
      end

      // events
      full_events += int'(ev_full);
      merged_events += int'(ev_merged);
      stale_events += int'(ev_stale);

      // packer: blocks leave in encoder order
      sent_valid <= 1'b0;
      if (sends.size() != 0 && sends[0].due <= int'(cycle)) begin
        row = sends[0].row;
        if (last_copy_sent.exists(sends[0].addr) && last_copy_sent[sends[0].addr] > row_copy[row]) begin
          fail($sformatf("copy %0d of %h sent after a newer one", row_copy[row], sends[0].addr));
        end
        last_copy_sent[sends[0].addr] = row_copy[row];
        l2[sends[0].addr] = sends[0].line;
        state[row] = FREE;
        sent_valid <= 1'b1;
        sent_row <= 6'(row);
        void'(sends.pop_front());
      end

      // encoder readiness
      case (ready_mode)
        0: encoder_ready <= 1'b1;
        1: encoder_ready <= ready_gap == 0 && !(encoder_valid && encoder_ready);
        2: encoder_ready <= $urandom_range(99) < 40;
        3: encoder_ready <= $urandom_range(99) < 3;
        5: encoder_ready <= $urandom_range(99) < 80;
        default: encoder_ready <= 1'b0;
      endcase

      // returns, in any order, one a cycle, now and then a stale one
      l2rd_rsp_valid <= 1'b0;
      candidates.delete();
      for (int r = 0; r < 64; r++) begin
        if (read_out[r] && read_due[r] <= int'(cycle)) begin
          candidates.push_back(r);
        end
      end
      if (candidates.size() != 0) begin
        row = candidates[$urandom_range(candidates.size() - 1)];
        read_out[row] = 1'b0;
        row_returned[row] = 1'b1;
        l2rd_rsp_valid <= 1'b1;
        l2rd_rsp_tag <= 6'(row);
        l2rd_rsp_data <= row_line[row];
        credits_owed++;
      end else if (link_up && $urandom_range(999) < stale_chance) begin
        // only a tag that cannot be requested in this very cycle, so the
        // return cannot meet its own request at the pins
        row = $urandom_range(63);
        if (!read_out[row] && (state[row] != EVICTING || row_full[row] || row_returned[row])) begin
          l2rd_rsp_valid <= 1'b1;
          l2rd_rsp_tag <= 6'(row);
          l2rd_rsp_data <= '1;
          stale_sent++;
        end
      end

      // credits, granted only while the link is up
      l2rd_req_credit <= 1'b0;
      if (link_up && credits_owed > 0 && $urandom_range(3) != 0) begin
        l2rd_req_credit <= 1'b1;
        credits_owed--;
        credits_held++;
      end
    end
  end

  // stimulus at the falling edge
  task automatic put(input logic [25:0] addr, input logic [1:0] quad, input logic [3:0] mask);
    ls_valid = 1'b1;
    ls_addr = addr;
    ls_quad = quad;
    ls_mask = mask;
    ls_data = {$urandom, $urandom, $urandom, $urandom};
    while (!ls_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ls_valid = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit busy();
    for (int r = 0; r < 64; r++) begin
      if (state[r] != FREE) begin
        return 1'b1;
      end
    end
    return accepted_addr.size() != 0 || sends.size() != 0;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (busy() && guard < 20) begin
      flush = 1'b1;
      @(negedge clk);
      flush = 1'b0;
      for (int n = 0; n < 400 && busy(); n++) begin
        @(negedge clk);
      end
      guard++;
    end
    if (busy()) begin
      fail("drain timed out");
    end
  endtask

  function automatic int stored_full_rows();
    int count;
    count = 0;
    for (int r = 0; r < 64; r++) begin
      count += int'(state[r] == EVICTING && row_full[r]);
    end
    return count;
  endfunction

  task automatic reset_counts();
    takes = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    link_up = 1'b0;
    ls_valid = 1'b0;
    ls_addr = '0;
    ls_quad = '0;
    ls_mask = '0;
    ls_data = '0;
    flush = 1'b0;
    errors = 0;
    cycle = 0;
    copies = 0;
    ready_mode = 0;
    ready_gap = 0;
    send_delay = 0;
    read_latency_min = 10;
    read_latency_max = 10;
    stale_chance = 0;
    credit_limit = 3;
    measure_latency = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;

    // credits and a return while the link is down are ignored
    idle_cycles(2);
    force l2rd_req_credit = 1'b1;
    force l2rd_rsp_valid = 1'b1;
    idle_cycles(3);
    release l2rd_req_credit;
    release l2rd_rsp_valid;
    idle_cycles(2);
    link_up = 1'b1;
    idle_cycles(2);
    if (stale_events != 0) begin
      fail("a return taken while the link was down");
    end
    credits_owed = credit_limit;

    // latency of a completing write with the encoder idle
    for (int q = 0; q < 3; q++) begin
      put({22'd7, 4'd3}, 2'(q), 4'hf);
    end
    idle_cycles(3);
    measure_latency = 1'b1;
    put({22'd7, 4'd3}, 2'd3, 4'hf);
    idle_cycles(12);
    $display("FIGURE write_to_encoder_cycles %0d", latency);
    if (latency > 7) begin
      fail($sformatf("completing write took %0d cycles to the encoder", latency));
    end
    drain();

    // full blocks back to back, encoder taking one every second cycle
    ready_mode = 1;
    for (int n = 0; n < 32; n++) begin
      for (int q = 0; q < 3; q++) begin
        put({22'(100 + n / 16), 4'(n % 16)}, 2'(q), 4'hf);
      end
    end
    idle_cycles(20);
    reset_counts();
    for (int n = 0; n < 32; n++) begin
      put({22'(100 + n / 16), 4'(n % 16)}, 2'd3, 4'hf);
    end
    idle_cycles(80);
    $display("FIGURE full_cycles_per_block %0.2f", real'(last_take - first_take) / real'(takes - 1));
    if (takes != 32 || real'(last_take - first_take) / real'(takes - 1) > 2.0) begin
      fail("full blocks slower than one every second cycle");
    end
    drain();

    // few credits: partial blocks wait for them
    read_latency_min = 2;
    read_latency_max = 40;
    for (int n = 0; n < 400; n++) begin
      put({22'($urandom_range(7)), 4'($urandom_range(3))}, 2'($urandom_range(3)), 4'($urandom_range(1, 15)));
    end
    drain();

    // full and merged blocks both waiting at a stalled encoder, and a full
    // block rewritten while its old copy waits
    credits_owed += 60;
    read_latency_min = 10;
    read_latency_max = 10;
    send_delay = 20;
    ready_mode = 4;
    for (int n = 0; n < 4; n++) begin
      put({22'd300, 4'(8 + n)}, 2'd1, 4'h3);
    end
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    for (int n = 0; n < 3; n++) begin
      for (int q = 0; q < 4; q++) begin
        put({22'd301, 4'(12 + n)}, 2'(q), 4'hf);
      end
    end
    for (int q = 0; q < 4; q++) begin
      put({22'd301, 4'd12}, 2'(q), 4'hf);
    end
    idle_cycles(60);
    take_kinds.delete();
    ready_mode = 0;
    idle_cycles(20);
    if (take_kinds.size() < 4 || take_kinds[0] == take_kinds[1] || take_kinds[1] == take_kinds[2]
        || take_kinds[2] == take_kinds[3]) begin
      fail("full and merged blocks did not take turns");
    end
    drain();
    send_delay = 0;

    // merged blocks back to back after a flush of partial blocks
    ready_mode = 1;
    for (int n = 0; n < 48; n++) begin
      put({22'(200 + n / 16), 4'(n % 16)}, 2'(n % 4), 4'h5);
    end
    idle_cycles(20);
    reset_counts();
    drain();
    $display("FIGURE merged_cycles_per_block %0.2f", real'(last_take - first_take) / real'(takes - 1));

    // random traffic with stalls, late and stale returns, and flushes
    stale_chance = 20;
    send_delay = 6;
    read_latency_min = 2;
    read_latency_max = 60;
    for (int phase = 0; phase < 4; phase++) begin
      ready_mode = phase;
      for (int n = 0; n < 3000; n++) begin
        if ($urandom_range(99) < 70) begin
          ls_valid = 1'b1;
          ls_addr = {22'($urandom_range(3)), 4'($urandom_range(phase == 3 ? 1 : 5))};
          ls_quad = 2'($urandom_range(3));
          ls_mask = $urandom_range(99) < 70 ? 4'hf : 4'($urandom_range(15));
          ls_data = {$urandom, $urandom, $urandom, $urandom};
        end else begin
          ls_valid = 1'b0;
        end
        flush = $urandom_range(999) < 2;
        @(negedge clk);
        flush = 1'b0;
      end
      ls_valid = 1'b0;
      idle_cycles(3);
      ready_mode = 2;
      drain();
    end

    // every row holding a full block at a stopped encoder, then one take a cycle
    stale_chance = 0;
    send_delay = 0;
    read_latency_min = 10;
    read_latency_max = 10;
    ready_mode = 4;
    take_cycles.delete();
    fork
      for (int n = 0; n < 80; n++) begin
        for (int q = 0; q < 4; q++) begin
          put({22'(400 + n / 16), 4'(n % 16)}, 2'(q), 4'hf);
        end
      end
    join_none
    for (int n = 0; n < 1000 && !(stored_full_rows() == 64 && !ls_ready); n++) begin
      @(negedge clk);
    end
    idle_cycles(20);
    if (stored_full_rows() != 64 || ls_ready || !ls_valid || take_cycles.size() != 0) begin
      fail($sformatf("%0d rows hold full blocks, port ready %b, write offered %b, %0d taken at a stopped encoder",
        stored_full_rows(), ls_ready, ls_valid, take_cycles.size()));
    end
    take_addrs.delete();
    ready_mode = 0;
    for (int n = 0; n < 400 && take_cycles.size() < 64; n++) begin
      @(negedge clk);
    end
    if (take_cycles.size() < 64) begin
      fail($sformatf("%0d of 64 stored full blocks taken", take_cycles.size()));
    end else begin
      // The packer frees rows from the first take on, and the held writes refill them, so only
      // the first 64 takes are the stored blocks. Their order is checked to be sure of it.
      for (int n = 0; n < 64; n++) begin
        if (take_addrs[n] != {22'(400 + n / 16), 4'(n % 16)}) begin
          fail($sformatf("take %0d is block %h, not stored block %0d", n, take_addrs[n], n));
          break;
        end
      end
      $display("FIGURE full_cycles_per_block_ready %0.2f", real'(take_cycles[63] - take_cycles[0]) / 63.0);
      if (real'(take_cycles[63] - take_cycles[0]) / 63.0 > FULL_CYCLES) begin
        fail($sformatf("stored full blocks slower than one every %0.1f cycles: 64 taken in %0d cycles",
          FULL_CYCLES, take_cycles[63] - take_cycles[0] + 1));
      end
    end
    wait fork;
    drain();

    // full blocks completed back to back at an encoder ready in every cycle
    ready_mode = 0;
    for (int n = 0; n < 32; n++) begin
      for (int q = 0; q < 3; q++) begin
        put({22'(420 + n / 16), 4'(n % 16)}, 2'(q), 4'hf);
      end
    end
    idle_cycles(20);
    take_cycles.delete();
    for (int n = 0; n < 32; n++) begin
      put({22'(420 + n / 16), 4'(n % 16)}, 2'd3, 4'hf);
    end
    idle_cycles(40);
    if (take_cycles.size() != 32) begin
      fail($sformatf("%0d of 32 completed full blocks taken", take_cycles.size()));
    end else begin
      $display("FIGURE full_cycles_per_block_streaming %0.2f", real'(take_cycles[31] - take_cycles[0]) / 31.0);
      if (real'(take_cycles[31] - take_cycles[0]) / 31.0 > FULL_CYCLES) begin
        fail($sformatf("full blocks completed back to back slower than one every %0.1f cycles", FULL_CYCLES));
      end
    end
    drain();

    // full and merged blocks both waiting, then the encoder ready in every cycle
    ready_mode = 4;
    for (int n = 0; n < 16; n++) begin
      put({22'd440, 4'(n)}, 2'(n % 4), 4'h9);
    end

    // Writes still in the gather stages at the flush open their blocks after it, and those
    // blocks would stay open, so the last write commits first.
    idle_cycles(4);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    for (int n = 0; n < 16; n++) begin
      for (int q = 0; q < 4; q++) begin
        put({22'd441, 4'(n)}, 2'(q), 4'hf);
      end
    end
    idle_cycles(80);
    take_cycles.delete();
    take_kinds.delete();
    ready_mode = 0;
    idle_cycles(60);
    if (take_cycles.size() != 32) begin
      fail($sformatf("%0d of 32 full and merged blocks taken", take_cycles.size()));
    end else begin
      for (int n = 1; n < 32; n++) begin
        if (take_kinds[n] == take_kinds[n - 1]) begin
          fail($sformatf("takes %0d and %0d are both %s blocks", n - 1, n, take_kinds[n] ? "full" : "merged"));
          break;
        end
      end
      $display("FIGURE mixed_cycles_per_block %0.2f", real'(take_cycles[31] - take_cycles[0]) / 31.0);
      if (real'(take_cycles[31] - take_cycles[0]) / 31.0 > 1.0) begin
        fail("full and merged blocks in turn slower than one a cycle");
      end
    end
    drain();

    // bursts of completing full blocks at a randomly ready encoder, with merge reads among them
    stale_chance = 20;
    send_delay = 6;
    read_latency_min = 2;
    read_latency_max = 30;
    merges_behind_full = 0;
    full_held_peak = 0;
    for (int phase = 0; phase < 2; phase++) begin
      ready_mode = phase == 0 ? 2 : 5;
      for (int burst = 0; burst < 120; burst++) begin
        logic [25:0] burst_addr [8];
        for (int b = 0; b < 8; b++) begin
          burst_addr[b] = {22'(460 + $urandom_range(3)), 4'($urandom_range(15))};
        end
        for (int q = 0; q < 3; q++) begin
          for (int b = 0; b < 8; b++) begin
            put(burst_addr[b], 2'(q), 4'hf);
          end
        end
        for (int n = 0; n < 3; n++) begin
          put({22'(460 + $urandom_range(3)), 4'($urandom_range(15))}, 2'($urandom_range(3)),
            4'($urandom_range(1, 15)));
        end
        for (int b = 0; b < 8; b++) begin
          put(burst_addr[b], 2'd3, 4'hf);
        end
        if ($urandom_range(9) == 0) begin
          flush = 1'b1;
          @(negedge clk);
          flush = 1'b0;
        end
      end
      ready_mode = 2;
      drain();
    end
    $display("FIGURE merge_reads_behind_full_blocks %0d", merges_behind_full);
    $display("FIGURE full_blocks_held_at_merge_read %0d", full_held_peak);
    if (merges_behind_full == 0) begin
      fail("no merge read was granted while a full block waited");
    end

    stale_chance = 0;
    idle_cycles(10);
    if (full_events != full_taken || merged_events != merged_taken) begin
      fail("full or merged events disagree with the blocks taken");
    end
    if (stale_events != stale_sent) begin
      fail($sformatf("%0d stale returns counted, %0d sent", stale_events, stale_sent));
    end
    if (!evict_empty || !readmerge_empty || !gather_idle || !intake_empty) begin
      fail("units not empty at the end");
    end
    $display("FIGURE read_requests %0d", requests);
    $display("FIGURE stale_returns %0d", stale_sent);
    $display("FIGURE blocks %0d", copies);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
