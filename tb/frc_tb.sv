`timescale 1ns/1ps

module frc_tb;
  import frc_ref_pkg::*;

  localparam int LANES = 5;
  localparam int R4_CASES = 2;
  localparam int LINE_CASES = 12;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_LATENCY = 20;

  // the core sees a raised request through two synchronizer flops, takes the held address at
  // the next clk edge and loads its answer at the one after, so no later write is in the answer
  localparam int ANSWER_EDGES = 4;

  // the slave raises its request at the first access edge only once the ack of the last read
  // has fallen back through its synchronizer, which a read started at once reaches with no edge
  // to spare, so each read under traffic first waits two pclk cycles
  localparam int REST_PCLKS = 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PARAMS = 12'h00c;
  localparam logic [11:0] REG_CNT_WRITES = 12'h010;
  localparam logic [11:0] REG_CNT_BLOCKS = 12'h014;
  localparam logic [11:0] REG_CNT_FULL = 12'h018;
  localparam logic [11:0] REG_CNT_MERGED = 12'h01c;
  localparam logic [11:0] REG_CNT_LOSSLESS = 12'h020;
  localparam logic [11:0] REG_CNT_STALE = 12'h024;
  localparam logic [11:0] REG_CNT_STALLS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4652_4301;
  localparam logic [31:0] PARAMS_VALUE = {16'h0, 8'd64, 4'h0, 4'(LANES)};

  // ports
  logic clk;
  logic rst_n;
  logic ls_valid;
  logic ls_ready;
  logic [25:0] ls_addr;
  logic [1:0] ls_quad;
  logic [3:0] ls_mask;
  logic [127:0] ls_data;
  logic l2rd_req_valid;
  logic [25:0] l2rd_req_addr;
  logic [5:0] l2rd_req_tag;
  logic l2rd_req_credit;
  logic l2rd_rsp_valid;
  logic [5:0] l2rd_rsp_tag;
  logic [255:0] l2rd_rsp_data;
  logic l2wr_valid;
  logic [25:0] l2wr_addr;
  logic [255:0] l2wr_data;
  logic l2wr_credit;
  logic l2_link_up;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  frc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ls_valid(ls_valid),
    .ls_ready(ls_ready),
    .ls_addr(ls_addr),
    .ls_quad(ls_quad),
    .ls_mask(ls_mask),
    .ls_data(ls_data),
    .l2rd_req_valid(l2rd_req_valid),
    .l2rd_req_addr(l2rd_req_addr),
    .l2rd_req_tag(l2rd_req_tag),
    .l2rd_req_credit(l2rd_req_credit),
    .l2rd_rsp_valid(l2rd_rsp_valid),
    .l2rd_rsp_tag(l2rd_rsp_tag),
    .l2rd_rsp_data(l2rd_rsp_data),
    .l2wr_valid(l2wr_valid),
    .l2wr_addr(l2wr_addr),
    .l2wr_data(l2wr_data),
    .l2wr_credit(l2wr_credit),
    .l2_link_up(l2_link_up),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [25:0] addr;
    logic [1:0] quad;
    logic [3:0] mask;
    logic [127:0] data;
    int gap;
    logic must_take;
  } ls_item_t;

  typedef struct packed {
    int cycle;
    logic [15:0] mask;
    logic [511:0] texels;
  } sb_write_t;

  typedef struct packed {
    int req_cycle;
    int ret_cycle;
    logic [5:0] tag;
    logic [255:0] data;
  } sb_read_t;

  typedef struct packed {
    logic [25:0] addr;
    logic [5:0] tag;
    logic [255:0] data;
    int due;
  } l2_read_t;

  typedef struct packed {
    logic [5:0] tag;
    logic [255:0] data;
  } l2_return_t;

  // run state
  string test_name;
  string decoded_file;
  int seed;
  int errors;
  int cycle;
  real clk_period_ns;
  longint unsigned rng_state;
  bit armed;

  // case files
  logic [511:0] case_blocks [R4_CASES];
  logic [255:0] case_codes [R4_CASES];
  logic [255:0] case_lines [LINE_CASES];
  logic [511:0] case_decoded [LINE_CASES];

  // load-store driver
  ls_item_t ls_queue [$];
  bit ls_hold;
  bit gap_loaded;
  int gap_left;
  int withdraw_rate;

  // l2 slice
  logic [255:0] l2_mem [int];
  l2_read_t l2_pending [$];
  l2_return_t stale_queue [$];
  bit tag_busy [64];
  int tag_addr [64];
  int rd_credit_dut;
  int wr_credit_dut;
  int rd_target;
  int wr_target;
  int rd_rate;
  int wr_rate;
  bit rd_hold;
  bit wr_hold;
  int credit_delay;
  int latency_min;
  int latency_max;
  bit phantom_credits;
  bit phantom_returns;
  int link_high_count;
  bit link_prev;
  bit ready_without_link;
  int rst_low_count;
  int rst_high_count;
  int link_fall_cycle;
  int link_rise_cycle;
  real link_rise_time;
  real apb_setup_time;
  bit ready_reported;

  // scoreboard
  sb_write_t sb_writes [int][$];
  int sb_offsets [int][$];
  sb_read_t sb_reads [int][$];
  int l2wr_count_of [int];
  int l2wr_cycle_of [int];
  logic [255:0] l2wr_data_of [int];
  int last_accept_cycle;
  int l2wr_total;
  bit l2wr_held;
  logic [25:0] last_l2wr_addr;
  logic [255:0] last_l2wr_data;
  int l2wr_window [$];
  bit kinds [$];
  bit record_window;
  int blocks_completed;
  int flushes_seen;
  int ambiguous;
  int reads_seen;

  // counter model
  int count_writes;
  int count_blocks;
  int count_full;
  int count_merged;
  int count_lossless;
  int count_stale;
  int count_stalls;

  // sequences
  bit traffic_stop;
  bit stream_on;
  bit apb_ready_done;
  int next_tag;
  logic [15:0] completion_mask [int];
  int reset_lengths [3] = '{2, 5, 50};

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0d] CHECK FAILED: %s", cycle, text);
  endfunction

  function automatic bit contains(int values [$], int value);
    foreach (values[n])
      if (values[n] == value)
        return 1;
    return 0;
  endfunction

  function automatic logic [127:0] random_quad();
    logic [127:0] data;
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = rand32();
    return data;
  endfunction

  // small spread around a base, so that many blocks code lossless
  function automatic logic [127:0] smooth_quad(logic [31:0] base, int spread);
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 4; c++)
        data[32*i + 8*c +: 8] = base[8*c +: 8] + 8'(rand_range(0, spread));
    return data;
  endfunction

  function automatic logic [511:0] random_block(int style);
    logic [511:0] texels;
    logic [31:0] base;
    base = rand32() & 32'h7f7f_7f7f;
    for (int q = 0; q < 4; q++)
      case (style)
        0: texels[128*q +: 128] = random_quad();
        1: texels[128*q +: 128] = smooth_quad(base, 3);
        default: texels[128*q +: 128] = smooth_quad(base, rand_range(1, 60));
      endcase
    return texels;
  endfunction

  function automatic logic [25:0] new_address(int set);
    next_tag++;
    return {22'(next_tag * 7919 + 22'h2a5), 4'(set)};
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = rand32();
    case (rand_range(0, 9))
      0, 1, 2, 3: return data;
      4, 5, 6: return encode_block(random_block(rand_range(0, 2)));
      7, 8: return case_lines[rand_range(0, LINE_CASES - 1)];
      default: begin
        data[99:32] = {4'(rand_range(0, 15)), {16{4'(rand_range(8, 15))}}};
        return data;
      end
    endcase
  endfunction

  function automatic logic [255:0] l2_line(logic [25:0] addr);
    if (!l2_mem.exists(int'(addr)))
      l2_mem[int'(addr)] = random_line();
    return l2_mem[int'(addr)];
  endfunction

  function automatic logic [15:0] quad_mask(logic [1:0] quad, logic [3:0] mask);
    return 16'(mask) << (4 * quad);
  endfunction

  function automatic logic [511:0] quad_texels(logic [1:0] quad, logic [127:0] data);
    logic [511:0] texels;
    texels = '0;
    texels[128*quad +: 128] = data;
    return texels;
  endfunction

  // scoreboard

  function automatic void sb_clear();
    sb_writes.delete();
    sb_offsets.delete();
    sb_reads.delete();
  endfunction

  function automatic void sb_add_write(logic [25:0] addr, logic [1:0] quad, logic [3:0] mask, logic [127:0] data);
    sb_write_t entry;
    int key;
    if (mask == 4'h0)
      return;
    key = int'(addr);
    entry.cycle = cycle;
    entry.mask = quad_mask(quad, mask);
    entry.texels = quad_texels(quad, data);
    if (!sb_offsets.exists(key) || sb_offsets[key].size() == 0) begin
      sb_writes[key] = {};
      sb_offsets[key] = {0};
    end
    sb_writes[key].push_back(entry);
  endfunction

  function automatic int sb_max_offset(int key);
    int best;
    best = 0;
    for (int n = 0; n < sb_offsets[key].size(); n++)
      if (sb_offsets[key][n] > best)
        best = sb_offsets[key][n];
    return best;
  endfunction

  function automatic void sb_trim(int key);
    int low;
    low = sb_offsets[key][0];
    for (int n = 0; n < sb_offsets[key].size(); n++)
      if (sb_offsets[key][n] < low)
        low = sb_offsets[key][n];
    for (int n = 0; n < low; n++)
      void'(sb_writes[key].pop_front());
    for (int n = 0; n < sb_offsets[key].size(); n++)
      sb_offsets[key][n] -= low;
  endfunction

  // each candidate offset is a point where the previous copy may have closed. Several can
  // remain when a rewrite does not change the code, so every one is kept until it is refuted.
  function automatic void sb_match(logic [25:0] addr, logic [255:0] data);
    int key;
    bit partial;
    sb_read_t old;
    int bound;
    int found [$];
    logic [511:0] texels;
    logic [15:0] mask;
    logic [255:0] expected;
    logic [255:0] longest;
    key = int'(addr);
    old = '0;
    longest = '0;

    if (!sb_offsets.exists(key) || sb_writes[key].size() == 0) begin
      fail($sformatf("L2 write to %h that no pending write explains", addr));
      return;
    end

    partial = sb_reads.exists(key) && sb_reads[key].size() > 0;
    if (partial) begin
      old = sb_reads[key][0];
      bound = old.req_cycle;
      if (old.ret_cycle < 0 || old.ret_cycle >= cycle)
        fail($sformatf("merged block %h written before its L2 read returned", addr));
    end else begin
      bound = cycle;
    end

    for (int n = 0; n < sb_offsets[key].size(); n++) begin
      texels = '0;
      mask = '0;
      for (int k = sb_offsets[key][n]; k < sb_writes[key].size(); k++) begin
        sb_write_t entry;
        entry = sb_writes[key][k];
        if (entry.cycle >= bound)
          break;
        texels = (texels & ~expand_mask(entry.mask)) | (entry.texels & expand_mask(entry.mask));
        mask |= entry.mask;
        if (mask == 16'hffff) begin
          if (!partial) begin
            expected = encode_block(texels);
            longest = expected;
            if (expected == data && !contains(found, k + 1))
              found.push_back(k + 1);
          end
          break;
        end
        if (partial) begin
          expected = encode_block(merge_block(texels, mask, old.data));
          longest = expected;
          if (expected == data && !contains(found, k + 1))
            found.push_back(k + 1);
        end
      end
    end

    if (partial)
      void'(sb_reads[key].pop_front());
    if (partial)
      count_merged++;
    else
      count_full++;
    kinds.push_back(partial);

    if (found.size() == 0) begin
      fail($sformatf("L2 write to %h (%s copy, %0d writes pending) does not match:\n    seen     %h\n    expected %h (all writes before the bound)",
                     addr, partial ? "merged" : "full", sb_writes[key].size() - sb_offsets[key][0], data, longest));
      sb_offsets[key] = {sb_writes[key].size()};
      sb_trim(key);
      return;
    end
    if (found.size() > 1)
      ambiguous++;
    sb_offsets[key] = found;
    sb_trim(key);
  endfunction

  function automatic int sb_unsent(int limit);
    int total;
    total = 0;
    foreach (sb_writes[key])
      for (int k = sb_max_offset(key); k < sb_writes[key].size(); k++)
        if (sb_writes[key][k].cycle < limit)
          total++;
    return total;
  endfunction

  function automatic void sb_final();
    foreach (sb_writes[key]) begin
      int left;
      left = sb_writes[key].size() - sb_max_offset(key);
      if (left > 0)
        fail($sformatf("%0d writes to %h were taken and never sent", left, 26'(key)));
    end
    foreach (sb_reads[key])
      if (sb_reads[key].size() > 0)
        fail($sformatf("L2 read of %h with no write of the merged block", 26'(key)));
  endfunction

  function automatic void clear_store_reads();
    foreach (fakeregfile_reads_pkg::reads[name])
      fakeregfile_reads_pkg::reads[name] = 0;
  endfunction

  // every block-store read is the one read of a full block or of a merge, in all eight macros
  function automatic void check_store_reads();
    if (fakeregfile_reads_pkg::reads.num() != 8)
      fail($sformatf("%0d block-store macros counted their reads, expected 8", fakeregfile_reads_pkg::reads.num()));
    foreach (fakeregfile_reads_pkg::reads[name])
      if (fakeregfile_reads_pkg::reads[name] != count_full + count_merged)
        fail($sformatf("%s read %0d times for %0d full and %0d merged blocks", name, fakeregfile_reads_pkg::reads[name], count_full, count_merged));
  endfunction

  function automatic void link_down();
    clear_store_reads();
    l2wr_held = 0;
    l2_pending.delete();
    stale_queue.delete();
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    rd_credit_dut = 0;
    wr_credit_dut = 0;
    sb_clear();
    count_writes = 0;
    count_blocks = 0;
    count_full = 0;
    count_merged = 0;
    count_lossless = 0;
    count_stale = 0;
    count_stalls = 0;
  endfunction

  // monitors

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown({ls_ready, l2rd_req_valid, l2wr_valid, l2_link_up}))
        fail("control output unknown after reset");

      // reset and link timing
      if (rst_low_count >= 5 && l2_link_up === 1'b1)
        fail("l2_link_up high five cycles into a core reset");
      if (rst_low_count >= 4 && ls_ready === 1'b1)
        fail("ls_ready high during a core reset");
      if (rst_high_count >= 8 && rst_high_count < 10 && l2_link_up !== 1'b1)
        fail("l2_link_up not high eight cycles after rst_n rose");
      if (ready_without_link && l2_link_up !== 1'b1)
        fail("ls_ready high for more than one cycle before l2_link_up");
      ready_without_link = (ls_ready === 1'b1) && (l2_link_up !== 1'b1);

      // load-store port
      if (ls_valid && ls_ready === 1'b1) begin
        count_writes++;
        last_accept_cycle = cycle;
        sb_add_write(ls_addr, ls_quad, ls_mask, ls_data);
        if (!completion_mask.exists(int'(ls_addr)))
          completion_mask[int'(ls_addr)] = '0;
        completion_mask[int'(ls_addr)] |= quad_mask(ls_quad, ls_mask);
        if (completion_mask[int'(ls_addr)] == 16'hffff) begin
          blocks_completed++;
          completion_mask[int'(ls_addr)] = '0;
        end
      end
      if (ls_valid && ls_ready !== 1'b1) begin
        count_stalls++;
        if (ls_queue.size() > 0 && ls_queue[0].must_take)
          fail($sformatf("ls_ready low for a write to %h that must not stall", ls_addr));
      end

      // read requests ahead of the writes of the same edge
      if (l2rd_req_valid === 1'b1) begin
        int key;
        sb_read_t entry;
        l2_read_t request;
        key = int'(l2rd_req_addr);
        if (l2_link_up !== 1'b1)
          fail("l2rd_req_valid while l2_link_up is low");
        if (rd_credit_dut == 0)
          fail("l2rd_req_valid without a read credit");
        else
          rd_credit_dut--;
        if (tag_busy[l2rd_req_tag])
          fail($sformatf("read tag %0d reused before its return", l2rd_req_tag));
        if (l2rd_req_tag[5:2] != l2rd_req_addr[3:0])
          fail($sformatf("read tag %0d is not a row of the set of %h", l2rd_req_tag, l2rd_req_addr));
        if (sb_reads.exists(key) && sb_reads[key].size() > 0)
          fail($sformatf("second read of %h before the older copy was written", l2rd_req_addr));
        if (!sb_offsets.exists(key) || sb_writes[key].size() == 0)
          fail($sformatf("read of %h with no write pending to it", l2rd_req_addr));
        tag_busy[l2rd_req_tag] = 1;
        reads_seen++;
        tag_addr[l2rd_req_tag] = key;
        entry.req_cycle = cycle;
        entry.ret_cycle = -1;
        entry.tag = l2rd_req_tag;
        entry.data = l2_line(l2rd_req_addr);
        sb_reads[key].push_back(entry);
        request.addr = l2rd_req_addr;
        request.tag = l2rd_req_tag;
        request.data = entry.data;
        request.due = cycle + rand_range(latency_min, latency_max);
        l2_pending.push_back(request);
      end

      // read returns as the block samples them
      if (l2rd_rsp_valid && l2_link_up === 1'b1) begin
        int key;
        if (tag_busy[l2rd_rsp_tag]) begin
          tag_busy[l2rd_rsp_tag] = 0;
          key = tag_addr[l2rd_rsp_tag];
          for (int n = 0; n < sb_reads[key].size(); n++)
            if (sb_reads[key][n].tag == l2rd_rsp_tag && sb_reads[key][n].ret_cycle < 0)
              sb_reads[key][n].ret_cycle = cycle;
        end else begin
          count_stale++;
        end
      end

      // the write channel holds the last block between writes, until a core reset
      if (l2wr_valid !== 1'b1 && l2_link_up === 1'b1 && l2wr_held && {l2wr_addr, l2wr_data} !== {last_l2wr_addr, last_l2wr_data})
        fail("l2wr_addr or l2wr_data changed while l2wr_valid was low");

      // block writes
      if (l2wr_valid === 1'b1) begin
        int key;
        key = int'(l2wr_addr);
        if (l2_link_up !== 1'b1)
          fail("l2wr_valid while l2_link_up is low");
        if (wr_credit_dut == 0)
          fail("l2wr_valid without a write credit");
        else
          wr_credit_dut--;
        if ($isunknown(l2wr_data))
          fail($sformatf("l2wr_data to %h has unknown bits", l2wr_addr));
        count_blocks++;
        if (l2wr_data[99:96] == 4'd8)
          count_lossless++;
        sb_match(l2wr_addr, l2wr_data);
        l2_mem[key] = l2wr_data;
        l2wr_count_of[key] = l2wr_count_of.exists(key) ? l2wr_count_of[key] + 1 : 1;
        l2wr_cycle_of[key] = cycle;
        l2wr_data_of[key] = l2wr_data;
        l2wr_total++;
        l2wr_held = 1;
        last_l2wr_addr = l2wr_addr;
        last_l2wr_data = l2wr_data;
        if (record_window)
          l2wr_window.push_back(cycle);
      end

      // link state
      if (link_prev && l2_link_up !== 1'b1) begin
        link_fall_cycle = cycle;
        link_down();
      end
      if (!link_prev && l2_link_up === 1'b1) begin
        link_rise_cycle = cycle;
        link_rise_time = $realtime;
      end
      link_prev = (l2_link_up === 1'b1);
      link_high_count = link_prev ? link_high_count + 1 : 0;
    end

    rst_low_count = rst_n ? 0 : rst_low_count + 1;
    rst_high_count = rst_n ? rst_high_count + 1 : 0;
    drive_ls();
    drive_l2();
  end

  // drivers

  task automatic drive_ls();
    logic accepted;
    accepted = ls_valid && ls_ready === 1'b1;
    if (accepted) begin
      void'(ls_queue.pop_front());
      gap_loaded = 0;
    end

    if (ls_hold || ls_queue.size() == 0) begin
      ls_valid <= 1'b0;
      ls_data <= random_quad();
      return;
    end
    if (!gap_loaded) begin
      gap_left = ls_queue[0].gap;
      gap_loaded = 1;
    end
    if (gap_left > 0) begin
      gap_left--;
      ls_valid <= 1'b0;
      ls_addr <= 26'(rand32());
      return;
    end

    // a stalled offer may be dropped for a cycle, and then swapped with the next write
    if (ls_valid && !accepted && withdraw_rate > 0 && chance(withdraw_rate)) begin
      ls_valid <= 1'b0;
      ls_data <= random_quad();
      if (ls_queue.size() > 1 && chance(50)) begin
        ls_item_t first;
        first = ls_queue[0];
        ls_queue[0] = ls_queue[1];
        ls_queue[1] = first;
      end
      return;
    end
    ls_valid <= 1'b1;
    ls_addr <= ls_queue[0].addr;
    ls_quad <= ls_queue[0].quad;
    ls_mask <= ls_queue[0].mask;
    ls_data <= ls_queue[0].data;
  endtask

  task automatic drive_l2();
    int due [$];
    l2rd_req_credit <= 1'b0;
    l2wr_credit <= 1'b0;
    l2rd_rsp_valid <= 1'b0;
    l2rd_rsp_data <= '0;

    // credits, only while the link is up
    if (link_prev && link_high_count >= credit_delay) begin
      if (!rd_hold && rd_credit_dut + l2_pending.size() < rd_target && chance(rd_rate)) begin
        l2rd_req_credit <= 1'b1;
        rd_credit_dut++;
      end
      if (!wr_hold && wr_credit_dut < wr_target && chance(wr_rate)) begin
        l2wr_credit <= 1'b1;
        wr_credit_dut++;
      end
    end
    // pulses that the block must ignore stop well before l2_link_up can rise
    if (!link_prev && rst_high_count < 3 && phantom_credits && armed) begin
      l2rd_req_credit <= 1'b1;
      l2wr_credit <= 1'b1;
    end

    // injected returns first, then any due one in random order
    if (stale_queue.size() > 0) begin
      l2_return_t stale;
      stale = stale_queue.pop_front();
      l2rd_rsp_valid <= 1'b1;
      l2rd_rsp_tag <= stale.tag;
      l2rd_rsp_data <= stale.data;
      return;
    end
    if (!link_prev && rst_high_count < 3 && phantom_returns && armed) begin
      l2rd_rsp_valid <= 1'b1;
      l2rd_rsp_tag <= 6'(rand32());
      l2rd_rsp_data <= random_line();
      return;
    end
    foreach (l2_pending[n])
      if (l2_pending[n].due <= cycle)
        due.push_back(n);
    if (link_prev && due.size() > 0) begin
      int pick;
      pick = due[rand_range(0, due.size() - 1)];
      l2rd_rsp_valid <= 1'b1;
      l2rd_rsp_tag <= l2_pending[pick].tag;
      l2rd_rsp_data <= l2_pending[pick].data;
      l2_pending.delete(pick);
    end
  endtask

  // clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.37;
    forever begin
      #2.5;
      pclk = ~pclk;
    end
  end

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 150;
    #(limit_us * 1000.0);
    $display("watchdog: run '%s' did not finish in %0d us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // helpers for the sequences

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic push_write(logic [25:0] addr, logic [1:0] quad, logic [3:0] mask, logic [127:0] data, int gap = 0, logic must_take = 1'b0);
    ls_item_t item;
    item.addr = addr;
    item.quad = quad;
    item.mask = mask;
    item.data = data;
    item.gap = gap;
    item.must_take = must_take;
    ls_queue.push_back(item);
  endtask

  task automatic push_block(logic [25:0] addr, logic [511:0] texels, int gap = 0, logic must_take = 1'b0);
    for (int q = 0; q < 4; q++)
      push_write(addr, 2'(q), 4'hf, texels[128*q +: 128], q == 0 ? gap : 0, must_take);
  endtask

  task automatic wait_ls_drained();
    int waited;
    waited = 0;
    while (ls_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == 50000) begin
        fail($sformatf("load-store queue stuck with %0d writes (ls_hold %0d, ls_ready %0d)", ls_queue.size(), ls_hold, ls_ready));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_written(logic [25:0] addr, int count, int limit = 5000);
    int waited;
    waited = 0;
    while (!l2wr_count_of.exists(int'(addr)) || l2wr_count_of[int'(addr)] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("block %h not written to L2 within %0d cycles", addr, limit));
        return;
      end
    end
  endtask

  task automatic set_credits(int read_target, int read_rate, int write_target, int write_rate);
    rd_target = read_target;
    rd_rate = read_rate;
    wr_target = write_target;
    wr_rate = write_rate;
  endtask

  // apb master

  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error, output bit ended);
    int waited;
    ended = 0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    apb_setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn)
        break;
      if (apb_pready === 1'b1) begin
        ended = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %h never ended", addr));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (ended && $isunknown({apb_pslverr, write ? 32'h0 : apb_prdata}))
      fail($sformatf("APB answer from %h has unknown bits", addr));
  endtask

  // the APB side learns that the core is out of reset through a two-flop synchronizer in each
  // direction, so an access started 6 pclk cycles after l2_link_up rises must execute
  task automatic wait_apb_ready(string where);
    logic [31:0] data;
    bit error;
    int tries;
    error = 1'b1;
    for (tries = 0; tries < 40 && error; tries++) begin
      apb_read(REG_ID, data, error);
      if (error && link_prev && apb_setup_time - link_rise_time >= 6 * 5.0)
        fail($sformatf("read of ID %0.1f ns after l2_link_up rose ended with apb_pslverr (%s)", apb_setup_time - link_rise_time, where));
    end
    if (error)
      fail($sformatf("no APB access executed %s", where));
    else if (data !== ID_VALUE)
      fail($sformatf("ID reads %h %s", data, where));
    if (!error && tries > 1 && !ready_reported) begin
      $display("APB access executes %0.1f ns after l2_link_up rose (%s)", apb_setup_time - link_rise_time, where);
      ready_reported = 1;
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    bit ended;
    apb_transfer(1'b0, addr, 32'h0, data, error, ended);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit ended;
    apb_transfer(1'b1, addr, data, unused, error, ended);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error)
      fail($sformatf("read of %s ended with apb_pslverr", name));
    else if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data, string name);
    bit error;
    apb_write(addr, data, error);
    if (error)
      fail($sformatf("write of %s ended with apb_pslverr", name));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_read(REG_STATUS, status, error);
    if (error)
      fail("read of STATUS ended with apb_pslverr");
  endtask

  // flush until FLUSH_DONE and IDLE both read 1. A write held at a full set can open its
  // block after the flush was taken, so the flush is repeated for it
  task automatic flush_all(int limit_us = 50);
    logic [31:0] status;
    real start;
    start = $realtime;
    status = '0;
    for (int round = 0; round < 4 && !status[1]; round++) begin
      write_ok(REG_CONTROL, 32'h1, "CONTROL");
      forever begin
        read_status(status);
        if (status[0])
          break;
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("flush not done after %0d us (STATUS %h)", limit_us, status));
          return;
        end
      end
    end
    if (!status[1])
      fail($sformatf("not idle after four flushes (STATUS %h)", status));
    else if (sb_unsent(cycle) > 0)
      fail($sformatf("FLUSH_DONE and IDLE read 1 with %0d writes unsent", sb_unsent(cycle)));
    if (status[1] && status[22:16] != 7'd0)
      fail($sformatf("OPEN_WAYS reads %0d when idle", status[22:16]));
  endtask

  task automatic check_counters(string where);
    read_expect(REG_CNT_WRITES, count_writes, {"CNT_WRITES ", where});
    read_expect(REG_CNT_BLOCKS, count_blocks, {"CNT_BLOCKS ", where});
    read_expect(REG_CNT_FULL, count_full, {"CNT_FULL ", where});
    read_expect(REG_CNT_MERGED, count_merged, {"CNT_MERGED ", where});
    read_expect(REG_CNT_LOSSLESS, count_lossless, {"CNT_LOSSLESS ", where});
    read_expect(REG_CNT_STALE, count_stale, {"CNT_STALE ", where});
    read_expect(REG_CNT_STALLS, count_stalls, {"CNT_STALLS ", where});
  endtask

  task automatic finish_run();
    wait_ls_drained();
    wait_cycles(40);
    rd_hold = 0;
    wr_hold = 0;
    set_credits(16, 100, 16, 100);
    flush_all();
    wait_cycles(20);
    sb_final();
    check_store_reads();
    check_counters("at the end");
    $display("since the last reset: %0d writes taken, %0d blocks written (%0d full, %0d merged, %0d lossless), %0d stall cycles, %0d stale returns",
             count_writes, count_blocks, count_full, count_merged, count_lossless, count_stalls, count_stale);
    $display("in the run: %0d L2 reads, %0d L2 writes (%0d matched more than one prefix), %0d flushes during traffic",
             reads_seen, l2wr_total, ambiguous, flushes_seen);
    if (errors == 0) begin
      $display("run '%s' passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run '%s': %0d checks failed", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // core reset of a given length, released at the same phase
  task automatic core_reset(int cycles, real phase_ns);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    ls_hold = 1;
    repeat (cycles)
      @(posedge clk);
    #(phase_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_link_up(int limit = 20);
    int waited;
    waited = 0;
    while (!(link_prev && link_high_count > 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("l2_link_up did not rise after the core reset");
        return;
      end
    end
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #0.8;
    presetn = 1'b0;
    repeat (cycles)
      @(posedge pclk);
    #1.1;
    presetn = 1'b1;
  endtask

  // random traffic

  task automatic random_traffic(int writes, int sets, int per_set, int full_rate, int gap_rate);
    logic [25:0] pool [$];
    int style [$];
    int first_set;
    first_set = rand_range(0, 15);
    for (int s = 0; s < sets; s++)
      for (int k = 0; k < per_set; k++) begin
        pool.push_back(new_address((first_set + s) % 16));
        style.push_back(rand_range(0, 2));
      end
    for (int n = 0; n < writes;) begin
      int pick;
      int gap;
      pick = rand_range(0, pool.size() - 1);
      gap = chance(gap_rate) ? rand_range(1, 6) : 0;
      if (chance(full_rate)) begin
        push_block(pool[pick], random_block(style[pick]), gap);
        n += 4;
      end else begin
        logic [3:0] mask;
        mask = chance(5) ? 4'h0 : (chance(40) ? 4'hf : 4'(rand_range(1, 15)));
        push_write(pool[pick], 2'(rand_range(0, 3)), mask, style[pick] == 0 ? random_quad() : smooth_quad(32'h4040_4040, 20), gap);
        n++;
      end
      while (ls_queue.size() > 64)
        @(posedge clk);
      if (traffic_stop)
        break;
    end
  endtask

  task automatic random_credit_phases(int phases, int length);
    for (int n = 0; n < phases; n++) begin
      set_credits(rand_range(1, 63), rand_range(5, 100), rand_range(1, 63), rand_range(5, 100));
      latency_min = rand_range(2, 40);
      latency_max = latency_min + rand_range(0, 120);
      rd_hold = chance(10);
      wr_hold = chance(10);
      wait_cycles(length);
    end
    rd_hold = 0;
    wr_hold = 0;
  endtask

  task automatic run_random();
    int writes;
    int sets;
    int per_set;
    bit slow;
    bit done;
    if (!$value$plusargs("writes=%d", writes))
      writes = 3000;
    if (!$value$plusargs("sets=%d", sets))
      sets = 4;
    if (!$value$plusargs("per_set=%d", per_set))
      per_set = 6;
    slow = $test$plusargs("slow_l2");
    withdraw_rate = 5;
    if (slow) begin
      set_credits(32, 100, 32, 100);
      latency_min = 60;
      latency_max = 250;
    end
    for (int half = 0; half < 2; half++) begin
      done = 0;
      fork
        begin
          random_traffic(writes / 2, sets, per_set, 35, 20);
          wait_ls_drained();
          done = 1;
        end
        if (!slow)
          random_credit_phases(writes / 300, 300);

        // flushes while writes continue
        while ($test$plusargs("flushes") && !done) begin
          logic [31:0] status;
          wait_cycles(rand_range(300, 2000));
          write_ok(REG_CONTROL, 32'h1, "CONTROL during traffic");
          status = '0;
          for (int n = 0; n < 2000 && !status[0]; n++)
            read_status(status);
          if (!status[0])
            fail("FLUSH_DONE did not rise while writes continued");
          flushes_seen++;
        end
      join

      // counters halfway, read again at the end
      if (half == 0) begin
        wait_cycles(40);
        set_credits(16, 100, 16, 100);
        flush_all();
        check_counters("halfway");
      end
    end
    finish_run();
  endtask

  // sustained workload

  task automatic run_workload();
    int first;
    int blocks;
    int backlog;
    real figure;
    int window;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 1200;
    window = 64;

    // hold write credits until 60 full blocks wait
    wr_hold = 1;
    set_credits(16, 100, 63, 100);
    for (int n = 0; n < 60; n++)
      push_block(new_address(n % 15), random_block(n % 3));
    while (blocks_completed < 60)
      @(posedge clk);
    for (int n = 60; n < blocks; n++)
      push_block(new_address(n % 16), random_block(n % 3));
    wait_cycles(30);
    if (l2wr_total != 0)
      fail("blocks written to L2 with no write credit");

    // one credit each cycle. Blocks encoded before the credits leave first, up to one a
    // cycle, so the window starts at the first gap after the eighth block
    l2wr_window.delete();
    record_window = 1;
    wr_hold = 0;
    while (l2wr_window.size() < 24)
      @(posedge clk);
    first = 8;
    while (first < 23 && l2wr_window[first] - l2wr_window[first - 1] <= 1)
      first++;
    while (l2wr_window.size() < first + window)
      @(posedge clk);
    record_window = 0;
    backlog = blocks_completed - l2wr_total;
    figure = real'(l2wr_window[first + window - 1] - l2wr_window[first]) / real'(window - 1);
    $display("FIGURE encoder_cycles_per_block %0.3f", figure);
    $display("measured over %0d blocks, %0d full blocks still waiting", window, backlog);
    if (backlog < 8)
      fail($sformatf("encoder ran dry during the measurement (%0d waiting)", backlog));
    if (figure > 2.0)
      fail($sformatf("encoder_cycles_per_block %0.3f above 2.0", figure));

    // mixed traffic for the activity
    wait_ls_drained();
    random_traffic(blocks, 16, 4, 70, 5);
    finish_run();
  endtask

  // latency of a completing write with the encoder idle
  task automatic run_latency();
    int worst;
    int count;
    worst = 0;
    count = 0;
    set_credits(8, 100, 8, 100);
    wait_cycles(40);
    for (int n = 0; n < 24; n++) begin
      logic [25:0] addr;
      logic [511:0] texels;
      int last;
      int accepted;
      int latency;
      addr = new_address(n);
      texels = random_block(n % 3);
      last = n % 4;
      for (int q = 0; q < 4; q++)
        if (q != last)
          push_write(addr, 2'(q), 4'hf, texels[128*q +: 128]);
      if (n % 3 == 2) begin
        push_write(addr, 2'(last), 4'b0111, texels[128*last +: 128]);
        wait_ls_drained();
        wait_cycles(40);
        push_write(addr, 2'(last), 4'b1000, texels[128*last +: 128]);
      end else begin
        wait_ls_drained();
        wait_cycles(40);
        push_write(addr, 2'(last), 4'hf, texels[128*last +: 128]);
      end
      if (wr_credit_dut == 0)
        fail("no write credit in hand for the latency case");
      wait_ls_drained();
      accepted = last_accept_cycle;
      wait_written(addr, 1, 200);
      latency = l2wr_cycle_of[int'(addr)] - accepted;
      if (latency > worst)
        worst = latency;
      count++;
      wait_cycles(20);
    end
    $display("FIGURE complete_to_l2_cycles %0d", worst);
    $display("largest of %0d completing writes", count);
    if (worst > MAX_LATENCY)
      fail($sformatf("complete_to_l2_cycles %0d above %0d", worst, MAX_LATENCY));
    finish_run();
  endtask

  // stop write credits and spend those that the block holds on full blocks outside the set
  task automatic spend_write_credits(int set);
    logic [25:0] spent [$];
    wr_hold = 1;
    @(posedge clk);
    for (int n = 0; n < wr_credit_dut; n++) begin
      spent.push_back(new_address((set + 1 + n % 15) % 16));
      push_block(spent[n], random_block(0));
    end
    wait_ls_drained();
    foreach (spent[n])
      wait_written(spent[n], 1);
    wait_cycles(10);
    if (wr_credit_dut != 0)
      fail($sformatf("%0d write credits left after spending them", wr_credit_dut));
  endtask

  // only the block in this way stays open. The ways below it are filled first and then
  // sent, because a miss takes the lowest invalid way
  task automatic row_alone(int set, int way);
    logic [25:0] others [3];
    logic [25:0] block;
    logic [31:0] status;
    for (int k = 0; k < way; k++) begin
      others[k] = new_address(set);
      for (int q = 0; q < 3; q++)
        push_write(others[k], 2'(q), 4'hf, random_quad());
    end
    block = new_address(set);
    push_write(block, 2'(rand_range(0, 3)), 4'(rand_range(1, 14)), random_quad());

    // in way 3 the allocation itself evicts the least recently used block
    for (int k = (way == 3) ? 1 : 0; k < way; k++)
      push_write(others[k], 2'(3), 4'hf, random_quad());
    wait_ls_drained();
    for (int k = 0; k < way; k++)
      wait_written(others[k], 1);
    wait_cycles(20);
    read_status(status);
    if (status[1] || status[22:16] != 7'd1)
      fail($sformatf("STATUS reads %h with one block open in row %0d", status, 4 * set + way));

    // with no write credit the flushed block must wait, and FLUSH_DONE with it
    spend_write_credits(set);
    write_ok(REG_CONTROL, 32'h1, "CONTROL");
    wait_cycles(40);
    read_status(status);
    if (status[0] || status[1] || status[22:16] != 7'd0)
      fail($sformatf("STATUS reads %h while the flushed block of row %0d waits for a write credit", status, 4 * set + way));
    wr_hold = 0;
    flush_all();
    if (!l2wr_count_of.exists(int'(block)))
      fail($sformatf("block in row %0d not written by the flush", 4 * set + way));
  endtask

  // CNT_WRITES read while the port takes a write every cycle
  task automatic read_counter_in_flight(int reads);
    stream_on = 1;
    fork
      while (stream_on) begin
        while (ls_queue.size() < 8)
          push_write(26'(rand32()), 2'(rand_range(0, 3)), 4'h0, random_quad(), 0, 1'b1);
        @(posedge clk);
      end
    join_none
    wait_cycles(20);

    for (int n = 0; n < reads; n++) begin
      logic [31:0] data;
      bit error;
      int raised;
      int answered;
      repeat (REST_PCLKS + n % 3)
        @(posedge pclk);
      fork
        apb_read(REG_CNT_WRITES, data, error);

        // count the three edges of apb_transfer up to its access phase rather than watch
        // apb_penable, which Verilator shows to the bench at the edge that drives it
        begin
          repeat (3)
            @(posedge pclk);
          raised = count_writes;
          repeat (ANSWER_EDGES)
            @(posedge clk);
          @(negedge clk);
          answered = count_writes;
        end
      join

      if (error)
        fail("read of CNT_WRITES under traffic ended with apb_pslverr");
      else if (data < raised || data > answered)
        fail($sformatf("CNT_WRITES reads %0d under traffic, expected %0d to %0d (from the access phase to %0d clk edges later)",
                       data, raised, answered, ANSWER_EDGES));

      // a late answer shows only if writes went on while the ack came back
      if (count_writes - answered < 8)
        fail($sformatf("only %0d writes taken between the answer and the end of the read of CNT_WRITES", count_writes - answered));
    end

    stream_on = 0;
    wait_ls_drained();
  endtask

  // registers, counters and flush
  task automatic run_registers();
    logic [11:0] bad_addresses [7] = '{12'h02c, 12'h030, 12'h100, 12'hffc, 12'h001, 12'h006, 12'h013};
    logic [11:0] counter_addresses [7] = '{REG_CNT_WRITES, REG_CNT_BLOCKS, REG_CNT_FULL, REG_CNT_MERGED, REG_CNT_LOSSLESS, REG_CNT_STALE, REG_CNT_STALLS};
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    logic [25:0] open_blocks [$];

    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_PARAMS, PARAMS_VALUE, "PARAMS");
    read_expect(REG_CONTROL, 32'h0, "CONTROL");
    read_status(status);
    if (status[1:0] != 2'b11 || status[22:16] != 0)
      fail($sformatf("STATUS reads %h after reset, expected FLUSH_DONE, IDLE and no open way", status));
    check_counters("after reset");

    // read-only registers ignore writes
    write_ok(REG_ID, 32'h1234_5678, "ID");
    write_ok(REG_PARAMS, 32'hffff_ffff, "PARAMS");
    write_ok(REG_STATUS, 32'h0, "STATUS");
    read_expect(REG_ID, ID_VALUE, "ID after a write");
    read_expect(REG_PARAMS, PARAMS_VALUE, "PARAMS after a write");

    // addresses outside the map and unaligned ones
    foreach (bad_addresses[n]) begin
      logic [11:0] addr;
      addr = bad_addresses[n];
      apb_read(addr, data, error);
      if (!error)
        fail($sformatf("read of %h ended without apb_pslverr", addr));
      apb_write(addr, 32'h1, error);
      if (!error)
        fail($sformatf("write of %h ended without apb_pslverr", addr));
    end
    write_ok(REG_CONTROL, 32'h0, "CONTROL with FLUSH 0");
    read_status(status);
    if (!status[0])
      fail("a CONTROL write of 0 started a flush");

    // 48 open partial blocks, no write credit yet
    set_credits(16, 100, 0, 0);
    for (int s = 0; s < 16; s++)
      for (int w = 0; w < 3; w++) begin
        logic [25:0] addr;
        addr = new_address(s);
        open_blocks.push_back(addr);
        push_write(addr, 2'(w), 4'(rand_range(1, 15)), random_quad());
      end
    wait_ls_drained();
    wait_cycles(30);
    read_status(status);
    if (status[22:16] != 7'd48 || status[1])
      fail($sformatf("STATUS reads %h with 48 open blocks", status));

    // a CONTROL write with FLUSH 0 and every other bit 1 leaves them open
    write_ok(REG_CONTROL, 32'hffff_fffe, "CONTROL with FLUSH 0");
    wait_cycles(30);
    read_status(status);
    if (!status[0] || status[22:16] != 7'd48)
      fail($sformatf("STATUS reads %h after a CONTROL write with FLUSH 0 and 48 open blocks", status));

    // the flush waits for write credits
    write_ok(REG_CONTROL, 32'h1, "CONTROL");
    wait_cycles(400);
    read_status(status);
    if (status[0] || status[22:16] != 0)
      fail($sformatf("STATUS reads %h while 48 flushed blocks wait for credits", status));

    // writes during the flush are not part of it
    for (int s = 0; s < 16; s++)
      push_write(new_address(s), 2'(rand_range(0, 3)), 4'hf, random_quad());
    wait_ls_drained();
    wait_cycles(30);
    read_status(status);
    if (status[0] || status[22:16] != 7'd16)
      fail($sformatf("STATUS reads %h with 16 new blocks during a flush", status));
    set_credits(16, 100, 4, 50);
    data = 0;
    for (int n = 0; n < 200 && !data[0]; n++)
      read_status(data);
    if (!data[0])
      fail("FLUSH_DONE did not rise once the flushed blocks were written");
    else begin
      foreach (open_blocks[n])
        if (!l2wr_count_of.exists(int'(open_blocks[n])))
          fail($sformatf("FLUSH_DONE read 1 before block %h was written", open_blocks[n]));
      if (data[22:16] != 7'd16 || data[1])
        fail($sformatf("STATUS reads %h after the flush, expected 16 open blocks", data));
    end
    flush_all();
    check_counters("after two flushes");
    check_counters("read a second time");

    // each row alone holds an open block
    for (int row = 0; row < 64; row++)
      row_alone(row / 4, row % 4);

    // any write clears a counter
    foreach (counter_addresses[n]) begin
      logic [11:0] addr;
      addr = counter_addresses[n];
      write_ok(addr, rand32(), "a counter");
      read_expect(addr, 32'h0, "a counter after a write");
    end
    count_writes = 0;
    count_blocks = 0;
    count_full = 0;
    count_merged = 0;
    count_lossless = 0;
    count_stale = 0;
    count_stalls = 0;
    clear_store_reads();
    read_counter_in_flight(12);

    // counters count again after the clear
    for (int n = 0; n < 6; n++)
      push_block(new_address(n), random_block(n % 3));
    for (int n = 0; n < 6; n++)
      push_write(new_address(n), 2'(n % 4), 4'h5, random_quad());
    finish_run();
  endtask

  // R1 victim row kept until its merge
  task automatic r1_sequence(int set, int position);
    logic [25:0] blocks [4];
    logic [25:0] newcomer;
    logic [25:0] late;
    int stalls;
    for (int k = 0; k < 4; k++)
      blocks[k] = new_address(set);
    newcomer = new_address(set);
    late = new_address(set);
    for (int k = 0; k < 3; k++)
      push_write(blocks[k], 2'(k), 4'(rand_range(1, 14)), random_quad());

    // make the block at the position least recently used
    if (position < 3) begin
      for (int k = 0; k < 3; k++)
        if (k != position)
          push_write(blocks[k], 2'(3), 4'h3, random_quad());
      push_write(blocks[3], 2'(0), 4'h6, random_quad());
      push_write(newcomer, 2'(1), 4'h9, random_quad());
      push_write(newcomer, 2'(2), 4'hf, random_quad());
      push_write(blocks[position], 2'(2), 4'hf, random_quad());
    end else begin
      push_write(blocks[3], 2'(0), 4'h6, random_quad());
      push_write(blocks[1], 2'(3), 4'h1, random_quad());
      push_write(blocks[2], 2'(3), 4'h2, random_quad());
      push_write(newcomer, 2'(1), 4'h9, random_quad());
      push_write(late, 2'(3), 4'h7, random_quad());
      push_write(blocks[3], 2'(2), 4'hf, random_quad());
    end

    // enough writes behind the held miss to fill the intake
    stalls = count_stalls;
    for (int k = 1; k <= 16; k++)
      push_write(new_address((set + k) % 16), 2'(k % 4), 4'h1, random_quad());
    wait_ls_drained();
    if (count_stalls == stalls)
      fail($sformatf("the port did not hold for a miss in full set %0d", set));
    flush_all();
  endtask

  // R2 reallocated way never hit on its old tag
  task automatic r2_reallocate(int set, int position);
    logic [25:0] others [3];
    logic [25:0] block;
    logic [25:0] newcomer;
    logic stall_free;
    stall_free = position < 3;
    for (int k = 0; k < position; k++) begin
      others[k] = new_address(set);
      push_write(others[k], 2'(k), 4'h5, random_quad());
    end
    block = new_address(set);
    newcomer = new_address(set);
    push_block(block, random_block(position % 3));
    wait_ls_drained();
    wait_written(block, 1);
    wait_cycles(2);
    push_write(newcomer, 2'(0), 4'hf, random_quad(), 0, stall_free);
    push_write(block, 2'(1), 4'hb, random_quad(), 0, stall_free);
    push_write(block, 2'(2), 4'hf, random_quad(), 0, stall_free);
    push_write(newcomer, 2'(1), 4'h3, random_quad(), 0, stall_free);
    push_write(block, 2'(1), 4'h4, random_quad(), 0, stall_free);
    wait_ls_drained();
    flush_all();
  endtask

  // R2 writes racing the eviction of a completed block
  task automatic r2_complete(int set, int position);
    logic [25:0] others [3];
    logic [25:0] block;
    logic [511:0] texels;
    logic stall_free;
    stall_free = position < 3;
    for (int k = 0; k < position; k++) begin
      others[k] = new_address(set);
      push_write(others[k], 2'(k), 4'ha, random_quad());
    end
    block = new_address(set);
    texels = random_block(position % 3);
    for (int q = 0; q < 3; q++)
      push_write(block, 2'(q), 4'hf, texels[128*q +: 128]);
    push_write(block, 2'(3), 4'h7, texels[511:384]);
    wait_ls_drained();
    wait_cycles(10);
    push_write(block, 2'(3), 4'h8, random_quad(), 0, stall_free);
    push_write(block, 2'(0), 4'hf, random_quad(), 0, stall_free);
    push_write(block, 2'(1), 4'h3, random_quad(), 0, stall_free);
    wait_ls_drained();
    flush_all();
  endtask

  // R3 rewrite of a just-completed block
  task automatic r3_rewrite(int set, int gap, bit by_texel);
    logic [25:0] block;
    logic [511:0] texels;
    block = new_address(set);
    texels = random_block(gap % 3);
    if (by_texel) begin
      for (int t = 0; t < 16; t++)
        push_write(block, 2'(t / 4), 4'(1 << (t % 4)), texels[128*(t / 4) +: 128], 0, 1'b1);
    end else begin
      push_block(block, texels, 0, 1'b1);
    end
    push_block(block, random_block(2), gap, 1'b1);
    push_write(block, 2'(1), 4'hf, random_quad(), 0, 1'b1);
    push_write(block, 2'(2), 4'h5, random_quad(), 0, 1'b1);
    wait_ls_drained();
    wait_written(block, 2);
    flush_all();
    if (l2wr_count_of[int'(block)] != 3)
      fail($sformatf("block %h written %0d times, expected three copies", block, l2wr_count_of[int'(block)]));
  endtask

  // full blocks wait with merged ones while no write credit comes. Once credits flow, the
  // encoder must not take three merged blocks in a row while a full block still waits
  task automatic round_robin();
    logic [25:0] partial_blocks [$];
    int first;
    int run_length;
    int full_run;
    int fulls_left;
    int merged_left;
    int spent;

    // use up the write credits in hand
    wr_hold = 1;
    wait_cycles(2);
    spent = l2wr_total + wr_credit_dut;
    for (int n = 0; n < wr_credit_dut; n++)
      push_block(new_address(n), random_block(1));
    while (l2wr_total < spent)
      @(posedge clk);

    for (int n = 0; n < 12; n++)
      push_block(new_address(n), random_block(n % 3));
    for (int n = 0; n < 12; n++) begin
      partial_blocks.push_back(new_address(n + 4));
      push_write(partial_blocks[n], 2'(n % 4), 4'h7, random_quad());
    end
    wait_ls_drained();
    write_ok(REG_CONTROL, 32'h1, "CONTROL");
    wait_cycles(200);
    first = kinds.size();
    wr_hold = 0;
    flush_all();
    fulls_left = 0;
    merged_left = 0;
    for (int n = first; n < kinds.size(); n++)
      if (kinds[n])
        merged_left++;
      else
        fulls_left++;
    run_length = 0;
    full_run = 0;
    for (int n = first; n < kinds.size(); n++) begin
      if (kinds[n])
        merged_left--;
      else
        fulls_left--;
      run_length = kinds[n] ? run_length + 1 : 0;
      full_run = kinds[n] ? 0 : full_run + 1;
      if (run_length == 3 && fulls_left > 0)
        fail($sformatf("three merged blocks in a row while %0d full blocks waited", fulls_left));
      if (full_run == 3 && merged_left > 0)
        fail($sformatf("three full blocks in a row while %0d merged blocks waited", merged_left));
    end
  endtask

  // A flush taken in the cycle of an allocation must still end. Writes open a new block in every
  // cycle, only in sets whose bit 1 is clear, while CONTROL.FLUSH crosses, and the writes start
  // one core cycle later in each round. Once no block has been written for 200 cycles with
  // credits in hand and no read pending, every flushed block has been sent, so FLUSH_DONE must
  // read 1, and every write taken before the transfer began must have reached L2.
  task automatic flush_on_allocation();
    int flush_cycle;
    int quiet;
    int failed;
    logic [31:0] status;
    set_credits(16, 100, 16, 100);
    latency_min = 4;
    latency_max = 20;
    failed = errors;
    for (int phase = 0; phase < 8 && errors == failed; phase++) begin
      fork
        begin
          wait_cycles(phase);
          for (int n = 0; n < 32; n++)
            push_write(new_address(((n % 8) / 2) * 4 + n % 2), 2'(n % 4), 4'(1 + n % 15), random_quad(), 0, 1'b1);
        end
        begin
          @(posedge pclk);
          flush_cycle = cycle;
          write_ok(REG_CONTROL, 32'h1, "CONTROL during allocations");
        end
      join
      wait_ls_drained();

      // wait for the block writes to stop
      quiet = 0;
      while (quiet < 200 || l2_pending.size() > 0) begin
        int total;
        total = l2wr_total;
        @(posedge clk);
        quiet = l2wr_total == total ? quiet + 1 : 0;
      end
      if (sb_unsent(flush_cycle) > 0)
        fail($sformatf("%0d writes taken before a flush not sent 200 cycles after the last block write (phase %0d)", sb_unsent(flush_cycle), phase));
      read_status(status);
      if (!status[0])
        fail($sformatf("FLUSH_DONE low 200 cycles after the last block write of a flush during allocations (phase %0d)", phase));
      flush_all();
    end
  endtask

  // complete a full block and return its latency, with the count of merged blocks written
  // between the completing write and the full block
  task automatic complete_full(logic [25:0] block, logic [511:0] texels, output int latency, output int merged_ahead);
    int accepted;
    int first;
    push_write(block, 2'(3), 4'hf, texels[511:384]);
    wait_ls_drained();
    accepted = last_accept_cycle;
    first = kinds.size();
    wait_written(block, 1, 400);
    latency = l2wr_cycle_of[int'(block)] - accepted;
    merged_ahead = 0;
    for (int n = first; n < kinds.size(); n++)
      merged_ahead += kinds[n];
  endtask

  // The read port alternates between full-block and merge reads when both wait, and the encoder
  // takes the two kinds in turn, so a full block completed while merges wait is written at most
  // one cycle later than alone, plus two cycles for each merged block written ahead of it. The
  // merges here start at once when the last of 24 L2 returns has been written, because a return
  // takes the buffer port from a waiting merge read. The completing write is swept over the
  // cycles around that point.
  task automatic full_behind_merges();
    logic [25:0] block;
    logic [511:0] texels;
    int alone;
    int latency;
    int merged_ahead;
    int worst;
    set_credits(32, 100, 16, 100);
    latency_min = 60;
    latency_max = 60;

    // latency with nothing else in flight
    block = new_address(2);
    texels = random_block(1);
    for (int q = 0; q < 3; q++)
      push_write(block, 2'(q), 4'hf, texels[128*q +: 128]);
    wait_ls_drained();
    wait_cycles(20);
    complete_full(block, texels, alone, merged_ahead);

    worst = 0;
    for (int left = 0; left < 12; left++) begin
      for (int n = 0; n < 24; n++)
        push_write(new_address(n % 16), 2'(n % 4), 4'h7, random_quad());
      wait_ls_drained();
      write_ok(REG_CONTROL, 32'h1, "CONTROL");
      block = new_address(2);
      texels = random_block(1);
      for (int q = 0; q < 3; q++)
        push_write(block, 2'(q), 4'hf, texels[128*q +: 128]);
      wait_ls_drained();
      while (l2_pending.size() > left)
        @(posedge clk);
      complete_full(block, texels, latency, merged_ahead);
      if (latency - 2 * merged_ahead > worst)
        worst = latency - 2 * merged_ahead;
      if (latency > alone + 1 + 2 * merged_ahead)
        fail($sformatf("full block written %0d cycles after its completing write while merges waited, %0d alone, with %0d merged blocks ahead",
                       latency, alone, merged_ahead));
      flush_all();
    end
    $display("full blocks behind merges: at most %0d cycles less two per merged block ahead, %0d alone", worst, alone);
  endtask

  // back-to-back writes to one texel, one block and one set never stall
  task automatic burst_no_stall(int set);
    logic [25:0] blocks [3];
    for (int k = 0; k < 3; k++)
      blocks[k] = new_address(set);
    for (int n = 0; n < 8; n++)
      push_write(blocks[0], 2'(2), 4'h4, random_quad(), 0, 1'b1);
    for (int n = 0; n < 12; n++)
      push_write(blocks[n % 3], 2'(n % 4), 4'(rand_range(1, 14)), random_quad(), 0, 1'b1);
    for (int n = 0; n < 3; n++)
      push_write(blocks[1], 2'(n), 4'hf, random_quad(), 0, 1'b1);
    wait_ls_drained();
    flush_all();
  endtask

  task automatic run_directed();
    set_credits(16, 100, 16, 100);
    for (int pass = 0; pass < 2; pass++) begin
      latency_min = 80;
      latency_max = 120;
      for (int position = 0; position < 4; position++)
        r1_sequence(pass == 0 ? 5 : 10, position);
      latency_min = 60;
      latency_max = 90;
      for (int position = 0; position < 4; position++)
        r2_reallocate(pass == 0 ? 9 : 0, position);
      for (int position = 0; position < 4; position++)
        r2_complete(pass == 0 ? 12 : 15, position);
      latency_min = 4;
      latency_max = 20;
      for (int gap = 0; gap < 4; gap++)
        r3_rewrite(pass == 0 ? 3 + gap : 8 + gap, gap, gap == 3 - pass);
      burst_no_stall(pass == 0 ? 6 : 13);
    end
    round_robin();
    full_behind_merges();
    flush_on_allocation();
    finish_run();
  endtask

  // R4 blocks and odd L2 lines
  task automatic run_cases();
    logic [25:0] addresses [$];
    logic [255:0] expected [$];
    set_credits(16, 100, 16, 100);

    for (int k = 0; k < R4_CASES; k++)
      if (encode_block(case_blocks[k]) !== case_codes[k])
        fail($sformatf("model does not give the code of case %0d in r4_codes.hex", k));
    for (int k = 0; k < LINE_CASES; k++)
      if (decode_block(case_lines[k]) !== case_decoded[k])
        fail($sformatf("model does not give the decoding of line %0d in %s", k, decoded_file));

    // whole blocks
    for (int k = 0; k < R4_CASES; k++) begin
      logic [25:0] addr;
      addr = new_address(k);
      push_block(addr, case_blocks[k]);
      wait_ls_drained();
      wait_written(addr, 1);
      if (l2wr_data_of[int'(addr)] !== case_codes[k])
        fail($sformatf("case %0d written as %h, expected %h", k, l2wr_data_of[int'(addr)], case_codes[k]));
    end

    // each line as the old copy of a partial block
    for (int k = 0; k < LINE_CASES; k++)
      for (int variant = 0; variant < 3; variant++) begin
        logic [25:0] addr;
        logic [511:0] texels;
        logic [15:0] mask;
        addr = new_address(k + 4 * variant);
        l2_mem[int'(addr)] = case_lines[k];
        texels = random_block(variant);
        case (variant)
          0: mask = 16'(1) << (k % 16);
          1: mask = 16'hfffd;
          default: mask = 16'(rand_range(1, 15)) << (4 * (k % 4));
        endcase
        for (int q = 0; q < 4; q++)
          if (mask[4*q +: 4] != 0)
            push_write(addr, 2'(q), mask[4*q +: 4], texels[128*q +: 128]);
        addresses.push_back(addr);
        expected.push_back(encode_block((texels & expand_mask(mask)) | (case_decoded[k] & ~expand_mask(mask))));
      end
    wait_ls_drained();
    flush_all();
    foreach (addresses[n])
      if (!l2wr_data_of.exists(int'(addresses[n])))
        fail($sformatf("merged block %h never written", addresses[n]));
      else if (l2wr_data_of[int'(addresses[n])] !== expected[n])
        fail($sformatf("merge over line %0d written as %h, expected %h", n / 3, l2wr_data_of[int'(addresses[n])], expected[n]));
    finish_run();
  endtask

  // generated blocks: residuals of each subblock over the bases of the channels
  int gen_res [16][4];
  int gen_base [4];
  int skipped;

  function automatic logic [511:0] gen_block();
    logic [511:0] texels;
    for (int s = 0; s < 16; s++)
      for (int i = 0; i < 4; i++)
        texels[32*(4*(s%4) + i) + 8*(s/4) +: 8] = 8'(gen_base[s/4] + gen_res[s][i]);
    return texels;
  endfunction

  // a subblock of the given need, with one texel at the base
  function automatic void gen_fill(int s, int need);
    int zero;
    zero = rand_range(0, 3);
    for (int i = 0; i < 4; i++)
      gen_res[s][i] = (need == 0 || i == zero) ? 0 : rand_range(0, (1 << need) - 1);
    if (need > 0)
      gen_res[s][(zero + 1) % 4] = rand_range(1 << (need - 1), (1 << need) - 1);
  endfunction

  function automatic int texel_error(int base, int residual, int width, int shift);
    int decoded;
    decoded = reconstruct(base, quantize(residual, width, shift), shift);
    return (base + residual > decoded) ? base + residual - decoded : decoded - base - residual;
  endfunction

  // A block at the given cap in which subblocks P and C compete for the last leftover bit. P sits
  // at subblock p_sub with the probe residual r over base_p in every texel, or in three when r
  // is below the need and the fourth sets it. C has need 8 and saturated codes whose errors add up
  // to P's error plus a small offset, so that P wins in direction 0 and C in direction 1, and an
  // error of P other than the specification's in either sense turns one of the two round. At cap 2,
  // two more capped subblocks with larger errors take the other leftover bits.
  function automatic bit rank_block(int cap, int need_p, int r, int base_p, int p_sub, int direction, output logic [511:0] texels);
    int k;
    int step_c;
    int error_p;
    int error_c;
    int ceiling;
    int limit;
    int rest;
    int tries;
    int c_p;
    int c_c;
    int sub [4];
    int free_channels [$];
    int need [16];
    bit capped [16];
    logic [255:0] code;
    k = (cap == 2) ? 4 : 2;
    step_c = 1 << (8 - cap);
    ceiling = 4 * (step_c - 1);
    c_p = p_sub / 4;

    // P, with the texel that sets the need moved round by the direction
    foreach (gen_base[c])
      gen_base[c] = 0;
    gen_base[c_p] = base_p;
    for (int i = 0; i < 4; i++)
      gen_res[p_sub][i] = r;
    if (r < (1 << (need_p - 1)))
      gen_res[p_sub][(p_sub + direction) % 4] = 1 << (need_p - 1);
    error_p = 0;
    for (int i = 0; i < 4; i++)
      error_p += texel_error(base_p, gen_res[p_sub][i], cap, need_p - cap);

    // C after P where a later channel exists, so ties go to P, else before it
    if (c_p < 3) begin
      c_c = rand_range(c_p + 1, 3);
      error_c = error_p + direction;
    end else begin
      c_c = rand_range(0, 2);
      error_c = error_p - 1 + direction;
    end
    // at cap 2 both must stay below the two that take the first leftover bits
    limit = (k == 4) ? ceiling - 1 : ceiling;
    if (error_c < 0 || error_c > limit || error_p > limit)
      return 0;

    for (int s = 0; s < 16; s++) begin
      need[s] = 0;
      capped[s] = 0;
    end
    sub[0] = p_sub;
    sub[1] = 4 * c_c + rand_range(0, 3);
    for (int c = 0; c < 4; c++)
      if (c != c_p && c != c_c)
        free_channels.push_back(c);
    for (int n = 2; n < k; n++)
      sub[n] = 4 * free_channels[n - 2] + rand_range(0, 3);
    for (int n = 0; n < k; n++)
      capped[sub[n]] = 1;

    // saturated codes of C: residual 256 - step + m decodes to 256 - step, so its error is m
    for (int i = 0; i < 4; i++) begin
      int m;
      m = (error_c < step_c - 1) ? error_c : step_c - 1;
      error_c -= m;
      gen_res[sub[1]][i] = 256 - step_c + m;
    end
    for (int n = 2; n < k; n++)
      for (int i = 0; i < 4; i++)
        gen_res[sub[n]][i] = 255;

    // the other subblocks bring the bits used at the cap to 36 - k, so that k - 1 are left over.
    // Those of P's channel stay below 256 over its base
    rest = 36 - k - k * cap;
    for (tries = 0; rest > 0 && tries < 10000; tries++) begin
      int s;
      s = rand_range(0, 15);
      if (!capped[s] && need[s] < cap && (s / 4 != c_p || base_p + (2 << need[s]) - 1 <= 255)) begin
        need[s]++;
        rest--;
      end
    end
    if (rest > 0) begin
      fail($sformatf("no room for the needs of a generated block at cap %0d", cap));
      return 0;
    end
    for (int s = 0; s < 16; s++)
      if (!capped[s])
        gen_fill(s, need[s]);
    texels = gen_block();
    code = encode_block(texels);
    if (code[99:96] != 4'(cap) || code[100 + sub[0]] != (direction == 0) || code[100 + sub[1]] != (direction == 1))
      fail($sformatf("generated block at cap %0d gives cap %0d and extra flags %b for P in subblock %0d and C in %0d, direction %0d",
                     cap, code[99:96], {code[100 + sub[0]], code[100 + sub[1]]}, sub[0], sub[1], direction));
    return 1;
  endfunction

  // probe residuals at each cap and need: one bit clear at or above the rounding bit (base 0),
  // random ones that round up, low bits at the rounding edges, and ones that round up past 255.
  // Each goes to every subblock position in both directions
  task automatic rank_probes(int cap, int need_p, ref logic [511:0] blocks [$]);
    int shift;
    int top;
    int half;
    int low_mask;
    int probe [$];
    int base [$];
    shift = need_p - cap;
    top = (1 << need_p) - 1;
    half = 1 << (shift - 1);
    low_mask = (1 << shift) - 1;
    for (int j = shift - 1; j < need_p; j++) begin
      probe.push_back(top & ~(1 << j));
      base.push_back(0);
    end
    probe.push_back(top);
    base.push_back(0);
    for (int n = 0; n < 5; n++) begin
      int low;
      int r;
      case (n)
        0, 1: low = rand_range(half, low_mask);
        2: low = half;
        3: low = (shift > 1) ? half + 1 : half;
        default: low = low_mask;
      endcase
      r = (rand_range(0, top) & ~low_mask) | (1 << (need_p - 1)) | low;
      probe.push_back(r);
      base.push_back(rand_range(0, 255 - r));
    end
    for (int n = 0; n < 3; n++) begin
      int low;
      int r;
      low = (n == 0) ? half : (n == 1) ? low_mask : rand_range(half, low_mask);
      r = (rand_range(0, top) & ~low_mask) | (1 << (need_p - 1)) | low;
      probe.push_back(r);
      base.push_back(255 - r - rand_range(0, low_mask - low));
    end
    foreach (probe[n])
      for (int s = 0; s < 16; s++)
        for (int direction = 0; direction < 2; direction++) begin
          logic [511:0] texels;
          if (rank_block(cap, need_p, probe[n], base[n], s, direction, texels))
            blocks.push_back(texels);
          else
            skipped++;
        end
  endtask

  // encoder and packer: the leftover bits at every cap that leaves some, whose ranking comes from
  // the cost lane of that cap, and each subblock alone at each width
  task automatic run_encoder();
    logic [511:0] blocks [$];
    logic [25:0] addresses [$];
    logic [255:0] expected [$];
    int ranked;
    set_credits(16, 100, 16, 100);
    skipped = 0;
    for (int cap = 2; cap < 8; cap++)
      for (int need_p = cap + 1; need_p <= 8; need_p++)
        rank_probes(cap, need_p, blocks);
    ranked = blocks.size();
    for (int s = 0; s < 16; s++)
      for (int need = 1; need <= 8; need++) begin
        for (int c = 0; c < 4; c++)
          gen_base[c] = rand_range(0, 256 - (1 << need));
        for (int t = 0; t < 16; t++)
          for (int i = 0; i < 4; i++)
            gen_res[t][i] = (t == s) ? rand_range(1, (1 << need) - 1) : 0;
        gen_res[s][rand_range(0, 3)] = rand_range(1 << (need - 1), (1 << need) - 1);
        blocks.push_back(gen_block());
      end
    foreach (blocks[n]) begin
      addresses.push_back(new_address(n % 16));
      expected.push_back(encode_block(blocks[n]));
      push_block(addresses[n], blocks[n]);
    end
    wait_ls_drained();
    flush_all();
    foreach (addresses[n])
      if (!l2wr_data_of.exists(int'(addresses[n])))
        fail($sformatf("generated block %0d never written", n));
      else if (l2wr_data_of[int'(addresses[n])] !== expected[n])
        fail($sformatf("generated block %0d written as %h, expected %h", n, l2wr_data_of[int'(addresses[n])], expected[n]));
    $display("%0d blocks ranked at caps 2 to 7 (%0d left out, where C cannot reach the error of P), %0d with one subblock alone",
             ranked, skipped, blocks.size() - ranked);
    finish_run();
  endtask

  // R6 and R8 core resets in mid-traffic
  task automatic run_core_reset();
    int reset_cycles [5] = '{6, 4, 8, 5, 6};
    set_credits(16, 100, 16, 100);
    withdraw_rate = 0;
    for (int round = 0; round < 5; round++) begin
      logic [25:0] open [$];
      logic [5:0] old_tags [$];
      int waited;
      bit last;
      last = (round == 4);
      latency_min = 40;
      latency_max = 100;
      credit_delay = (round % 2 == 0) ? 1 : 3;
      traffic_stop = 0;
      fork
        random_traffic(100000, 4, 6, round >= 2 ? 60 : 20, 10);
      join_none

      // reads outstanding and credits granted
      wait_cycles(rand_range(100, 500));
      waited = 0;
      while ((l2_pending.size() < 3 || rd_credit_dut == 0 || wr_credit_dut == 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000)
        fail("no reads outstanding before the core reset");
      foreach (sb_writes[key])
        if (sb_writes[key].size() > sb_max_offset(key))
          open.push_back(26'(key));
      foreach (l2_pending[n])
        old_tags.push_back(l2_pending[n].tag);

      $display("core reset %0d at cycle %0d: %0d reads outstanding, %0d open addresses, %0d read and %0d write credits held",
               round, cycle, l2_pending.size(), open.size(), rd_credit_dut, wr_credit_dut);
      phantom_credits = last;
      phantom_returns = last;
      traffic_stop = 1;
      core_reset(reset_cycles[round], 0.1 + 0.15 * round);
      ls_queue.delete();
      wait_link_up();
      phantom_credits = 0;
      phantom_returns = 0;
      apb_ready_done = 0;
      fork
        begin
          wait_apb_ready($sformatf("after core reset %0d", round));
          apb_ready_done = 1;
        end
      join_none
      if (link_rise_cycle - link_fall_cycle > 20)
        fail("l2_link_up low for too long after a short core reset");

      // a return for a read issued before the reset
      if (credit_delay == 3) begin
        l2_return_t stale;
        stale.tag = old_tags.size() > 0 ? old_tags[0] : 6'd0;
        stale.data = random_line();
        stale_queue.push_back(stale);
      end
      if (last) begin
        rd_hold = 1;
        wr_hold = 1;
      end
      wait_cycles(2);
      ls_hold = 0;

      // the addresses that were open
      foreach (open[n])
        if (n % 3 == 2)
          push_block(open[n], random_block(n % 3));
        else
          push_write(open[n], 2'(n % 4), 4'(rand_range(1, 15)), random_quad());
      if (last) begin
        wait_cycles(40);
        while (!apb_ready_done)
          @(posedge clk);
        write_ok(REG_CONTROL, 32'h1, "CONTROL with no credit");
        for (int k = 0; k < 3; k++) begin
          l2_return_t stale;
          stale.tag = old_tags.size() > k ? old_tags[k] : 6'(k);
          stale.data = random_line();
          stale_queue.push_back(stale);
          wait_cycles(40);
        end
        wait_cycles(100);
        rd_hold = 0;
        wr_hold = 0;
      end
      wait_ls_drained();
      while (!apb_ready_done)
        @(posedge clk);
      flush_all();
      sb_final();
      check_counters($sformatf("after core reset %0d", round));
    end
    finish_run();
  endtask

  // R7 APB resets and core resets across a transfer
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    bit ended;
    int length;
    int start;
    int raised_in_reset;
    raised_in_reset = 0;
    set_credits(16, 100, 16, 100);

    // APB reset alone, mid-transfer, with traffic running
    traffic_stop = 0;
    fork
      random_traffic(100000, 8, 4, 40, 30);
    join_none
    for (int k = 0; k < 8; k++) begin
      fork
        apb_transfer(k % 2, k % 2 ? REG_ID : REG_PARAMS, 32'h0, data, error, ended);
        begin
          repeat (k + 1)
            @(posedge pclk);
          apb_reset(5);
        end
      join
      if (ended && !error && k % 2 == 0 && data !== PARAMS_VALUE)
        fail($sformatf("PARAMS reads %h around an APB reset", data));
      apb_read(REG_ID, data, error);
      if (error || data !== ID_VALUE)
        fail($sformatf("first read after an APB reset: %h, apb_pslverr %0d", data, error));
    end
    traffic_stop = 1;
    wait_ls_drained();
    wait_cycles(40);
    check_counters("after APB resets");

    // length of a transfer in core cycles
    start = cycle;
    read_expect(REG_ID, ID_VALUE, "ID");
    length = cycle - start;

    foreach (reset_lengths[r])
      for (int offset = 0; offset <= length + 4; offset += (length + 4) / 8 + 1) begin
        fork
          begin
            apb_transfer(offset % 3 == 1, offset % 3 == 1 ? REG_CNT_WRITES : REG_ID, 32'h0, data, error, ended);
            if (ended && !error && offset % 3 != 1 && data !== ID_VALUE)
              fail($sformatf("ID reads %h across a core reset", data));

            // a transfer raised while the core is in reset fails
            if (!rst_n && !link_prev) begin
              apb_read(REG_ID, data, error);
              if (!error)
                fail("a read raised during a core reset ended without apb_pslverr");
              raised_in_reset++;
            end
          end
          begin
            wait_cycles(offset);
            core_reset(reset_lengths[r], 0.35);
          end
        join

        // accesses from the first cycle after the reset, until one executes
        wait_apb_ready($sformatf("after a %0d-cycle core reset at offset %0d", reset_lengths[r], offset));
        read_expect(REG_ID, ID_VALUE, "ID right after a completed access");
        wait_link_up();
        ls_hold = 0;
        read_expect(REG_CNT_WRITES, 32'h0, "CNT_WRITES after a core reset");
      end
    if (raised_in_reset == 0)
      fail("no APB transfer was raised during a core reset");
    $display("%0d core resets across APB transfers, %0d transfers raised during a reset", 3 * ((length + 4) / ((length + 4) / 8 + 1) + 1), raised_in_reset);
    finish_run();
  endtask

  // credit starvation and backpressure on every channel
  task automatic run_starve();
    traffic_stop = 0;
    withdraw_rate = 10;
    fork
      random_traffic(6000, 4, 6, 30, 5);
      begin
        set_credits(16, 100, 16, 100);
        rd_hold = 1;
        wait_cycles(3000);
        if (count_stalls == 0)
          fail("the port never stalled with no read credit");
        rd_hold = 0;
        set_credits(1, 100, 16, 100);
        latency_min = 150;
        latency_max = 300;
        wait_cycles(3000);
        set_credits(16, 100, 16, 100);
        latency_min = 4;
        latency_max = 30;
        wr_hold = 1;
        wait_cycles(2000);
        wr_hold = 0;
        set_credits(16, 100, 1, 2);
        wait_cycles(3000);
        set_credits(63, 100, 63, 100);
      end
    join
    finish_run();
  endtask

  task automatic main();
    if (test_name != "workload")
      set_credits(16, 60, 16, 60);
    if (test_name == "workload")
      run_workload();
    else if (test_name == "latency")
      run_latency();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "random")
      run_random();
    else if (test_name == "directed")
      run_directed();
    else if (test_name == "cases")
      run_cases();
    else if (test_name == "encoder")
      run_encoder();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "apb_reset")
      run_apb_reset();
    else if (test_name == "starve")
      run_starve();
    else begin
      $display("unknown run '%s'", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    armed = 0;
    next_tag = 0;
    ls_hold = 0;
    gap_loaded = 0;
    gap_left = 0;
    withdraw_rate = 0;
    rd_credit_dut = 0;
    wr_credit_dut = 0;
    rd_hold = 0;
    wr_hold = 0;
    credit_delay = 1;
    latency_min = 4;
    latency_max = 40;
    phantom_credits = 0;
    phantom_returns = 0;
    link_high_count = 0;
    link_prev = 0;
    ready_without_link = 0;
    rst_low_count = 0;
    rst_high_count = 0;
    last_accept_cycle = 0;
    l2wr_total = 0;
    record_window = 0;
    blocks_completed = 0;
    flushes_seen = 0;
    ambiguous = 0;
    reads_seen = 0;
    ready_reported = 0;
    stream_on = 0;
    link_rise_time = 0.0;
    apb_setup_time = 0.0;
    set_credits(0, 0, 0, 0);
    link_down();
    foreach (tag_busy[t])
      tag_busy[t] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h1000_0000_01b3);
    $readmemh("tests/cases/r4_blocks.hex", case_blocks);
    $readmemh("tests/cases/r4_codes.hex", case_codes);
    $readmemh("tests/cases/l2_lines.hex", case_lines);
    if (!$value$plusargs("decoded=%s", decoded_file))
      decoded_file = "tests/cases/l2_decoded.hex";
    $readmemh(decoded_file, case_decoded);
    if ($isunknown(case_lines[LINE_CASES - 1]) || $isunknown(case_decoded[LINE_CASES - 1]) || $isunknown(case_codes[R4_CASES - 1]))
      fail("case files in tests/cases could not be read");

    // inputs at rest
    rst_n = 1'b0;
    presetn = 1'b0;
    ls_valid = 1'b0;
    ls_addr = '0;
    ls_quad = '0;
    ls_mask = '0;
    ls_data = '0;
    l2rd_req_credit = 1'b0;
    l2rd_rsp_valid = 1'b0;
    l2rd_rsp_tag = '0;
    l2rd_rsp_data = '0;
    l2wr_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // power-up reset of both domains
    repeat (6)
      @(posedge clk);
    armed = 1;
    clear_store_reads();
    repeat (6)
      @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_link_up();
    wait_apb_ready("after power-up");
    main();
  end

endmodule
