`timescale 1ns/1ps

module frc_readmerge_tb;

  localparam int MERGE_SLOTS = 3;
  localparam int PRINT_LIMIT = 40;

  logic         clk;
  logic         rst_n;
  logic         link_up;
  logic         victim_valid;
  logic [5:0]   victim_row;
  logic [63:0]  flush_rows;
  logic [63:0]  row_ready;
  logic [5:0]   request_lookup_row;
  logic [21:0]  request_lookup_tag;
  logic [5:0]   merge_lookup_row;
  logic [21:0]  merge_lookup_tag;
  logic [15:0]  merge_lookup_mask;
  logic         l2rd_req_valid;
  logic [25:0]  l2rd_req_addr;
  logic [5:0]   l2rd_req_tag;
  logic         l2rd_req_credit;
  logic         l2rd_rsp_valid;
  logic [5:0]   l2rd_rsp_tag;
  logic [255:0] l2rd_rsp_data;
  logic         merge_request;
  logic [5:0]   merge_row;
  logic         merge_grant;
  logic         merged_release;
  logic         decode_valid;
  logic [255:0] decode_data;
  logic [15:0]  decode_mask;
  logic [25:0]  decode_addr;
  logic [5:0]   decode_row;
  logic         empty;
  logic         ev_stale;
  logic         grant_open;

  frc_readmerge #(.MERGE_SLOTS(MERGE_SLOTS)) u_readmerge (.clk, .rst_n, .scan_en(1'b0), .link_up,
    .victim_valid, .victim_row, .flush_rows, .row_ready, .request_lookup_row, .request_lookup_tag,
    .merge_lookup_row, .merge_lookup_tag, .merge_lookup_mask, .l2rd_req_valid, .l2rd_req_addr,
    .l2rd_req_tag, .l2rd_req_credit, .l2rd_rsp_valid, .l2rd_rsp_tag, .l2rd_rsp_data,
    .merge_request, .merge_row, .merge_grant, .merged_release, .decode_valid, .decode_data,
    .decode_mask, .decode_addr, .decode_row, .empty, .ev_stale);

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // rows, as the gather unit holds them
  logic [21:0]  row_tag [64];
  logic [15:0]  row_mask [64];
  logic [255:0] row_line [64];
  longint       ready_at [64];

  assign request_lookup_tag = row_tag[request_lookup_row];
  assign merge_lookup_tag = row_tag[merge_lookup_row];
  assign merge_lookup_mask = row_mask[merge_lookup_row];

  // the eviction unit grants in the cycle of the request, or holds it off
  assign merge_grant = merge_request && grant_open;

  // each row as the interface rules see it
  bit           queued [64];
  bit           in_unit [64];
  bit           requested [64];
  bit           pending [64];
  bit           answered [64];
  bit           ready_seen [64];
  longint       request_edge [64];
  longint       answer_edge [64];
  longint       stale_edge [64];
  int           decodes [64];
  logic [255:0] decoded_data [64];
  int           granted [$];
  int           decoded [$];
  int           slots;

  // the L2 slice
  bit           answer_sent [64];
  longint       answer_due [64];
  int           credits_owed;
  int           credits_held;
  bit           auto_credit;
  int           latency_min;
  int           latency_max;
  bit           credit_at [longint];
  int           stale_at [longint];
  int           answer_at [longint];
  logic [255:0] stale_data;

  // the eviction unit and the gather unit
  longint       release_due [$];
  int           release_min;
  int           release_max;
  int           victims [$];
  logic [63:0]  flush_next;
  int           grant_chance;
  int           grant_hold;

  // random traffic
  bit           random_on;
  int           evict_chance;
  int           flush_chance;
  int           late_ready_chance;
  int           stale_chance;
  int           aim_chance;

  // a return is judged at its capture edge, and ev_stale answers two edges later
  typedef struct {
    bit     valid;
    bit     stale;
    int     tag;
    longint captured;
  } judged_t;

  judged_t      judged [2];
  bit           stale_mismatch [longint];
  bit           captured_before;
  bit           request_held;
  int           held_row;
  bit           empty_wrong;

  string        test_name;
  int           errors;
  longint       cycle;
  int           requests;
  int           answers;
  int           merges;
  int           stale_sent;
  int           stale_counted;
  int           stale_at_issue;
  int           stale_before_issue;
  int           ignored;

  function automatic void fail(input string text, input bit always_print = 1'b0);
    errors++;
    if (errors <= PRINT_LIMIT || always_print) begin
      $error("edge %0d, test %s: %s", cycle, test_name, text);
    end
  endfunction

  function automatic logic [25:0] row_addr(input int row);
    return {row_tag[row], 4'(row >> 2)};
  endfunction

  function automatic bit busy();
    for (int r = 0; r < 64; r++) begin
      if (queued[r] || in_unit[r] || pending[r] || answered[r]) begin
        return 1'b1;
      end
    end
    return victims.size() != 0 || granted.size() != 0 || decoded.size() != 0;
  endfunction

  function automatic int pick_idle();
    int choices [$];
    for (int r = 0; r < 64; r++) begin
      if (!queued[r] && !in_unit[r] && !pending[r] && !answered[r]) begin
        choices.push_back(r);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void new_block(input int row, input int delay);
    row_tag[row] = 22'($urandom);
    row_mask[row] = 16'($urandom_range(1, 16'hfffe));
    row_line[row] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ready_at[row] = cycle + 1 + delay;
    queued[row] = 1'b1;
  endfunction

  function automatic void enter(input int row);
    if (in_unit[row] || pending[row] || answered[row]) begin
      fail($sformatf("row %0d started evicting twice", row));
    end
    queued[row] = 1'b0;
    in_unit[row] = 1'b1;
    requested[row] = 1'b0;
    ready_seen[row] = 1'b0;
    answer_sent[row] = 1'b0;
    request_edge[row] = -1;
    answer_edge[row] = -1;
    stale_edge[row] = -1;
    decodes[row] = 0;
  endfunction

  function automatic void clear_model();
    for (int r = 0; r < 64; r++) begin
      queued[r] = 1'b0;
      in_unit[r] = 1'b0;
      requested[r] = 1'b0;
      pending[r] = 1'b0;
      answered[r] = 1'b0;
      answer_sent[r] = 1'b0;
      request_edge[r] = -1;
      answer_edge[r] = -1;
      stale_edge[r] = -1;
      decodes[r] = 0;
      ready_at[r] = 0;
    end
    granted.delete();
    decoded.delete();
    release_due.delete();
    victims.delete();
    credit_at.delete();
    stale_at.delete();
    answer_at.delete();
    stale_mismatch.delete();
    flush_next = '0;
    slots = 0;
    credits_owed = 0;
    credits_held = 0;
  endfunction

  // checks and model, at every edge
  always @(posedge clk) begin
    int row;
    int expected_row;
    bit captured;
    bit stale;
    bit stale_due;
    bit in_flight;

    cycle++;
    if (rst_n !== 1'b1) begin
      judged[0].valid = 1'b0;
      judged[1].valid = 1'b0;
      captured_before = 1'b0;
      request_held = 1'b0;
      empty_wrong = 1'b0;
    end else begin
      // empty, as the unit was left by the last edge
      in_flight = 1'b0;
      for (int r = 0; r < 64; r++) begin
        in_flight |= in_unit[r] || pending[r] || answered[r];
      end
      if (empty !== 1'b0 && in_flight) begin
        if (!empty_wrong) begin
          fail("empty is high with rows in the unit");
        end
        empty_wrong = 1'b1;
      end else begin
        empty_wrong = 1'b0;
      end

      // read requests, seen by the L2 slice at this edge
      if (l2rd_req_valid === 1'b1) begin
        row = int'(l2rd_req_tag);
        requests++;
        if (credits_held == 0) begin
          fail($sformatf("read request for tag %0d without a credit", row));
        end else begin
          credits_held--;
        end
        if (pending[row]) begin
          fail($sformatf("tag %0d requested again while its read is pending", row));
        end else if (!in_unit[row] || requested[row]) begin
          fail($sformatf("read request for tag %0d, which is not waiting for a read", row));
        end
        if (in_unit[row] && !ready_seen[row]) begin
          fail($sformatf("read request for tag %0d before its row_ready was high", row));
        end
        if (l2rd_req_addr !== row_addr(row)) begin
          fail($sformatf("read request for tag %0d at %h, its block is at %h", row, l2rd_req_addr, row_addr(row)));
        end
        if (stale_edge[row] == cycle - 1) begin
          stale_at_issue++;
        end else if (stale_edge[row] == cycle - 2) begin
          stale_before_issue++;
        end
        requested[row] = 1'b1;
        pending[row] = 1'b1;
        request_edge[row] = cycle;
        if (!answer_sent[row]) begin
          answer_due[row] = cycle + $urandom_range(latency_min, latency_max);
        end
      end else if (l2rd_req_valid !== 1'b0) begin
        fail("l2rd_req_valid is unknown");
      end

      // credits, counted only while the link is up
      if (l2rd_req_credit && link_up) begin
        credits_held++;
      end

      // the return captured at this edge
      captured = 1'b0;
      stale = 1'b0;
      row = int'(l2rd_rsp_tag);
      if (l2rd_rsp_valid && link_up) begin
        captured = 1'b1;
        if (pending[row]) begin
          if (l2rd_rsp_data !== row_line[row]) begin
            fail($sformatf("the L2 model answered tag %0d with a line other than its own", row));
          end
          pending[row] = 1'b0;
          answered[row] = 1'b1;
          answer_edge[row] = cycle;
          answers++;
        end else begin
          stale = 1'b1;
          stale_edge[row] = cycle;
          stale_sent++;
        end
      end else if (l2rd_rsp_valid) begin
        ignored++;
      end

      // ev_stale for the return captured two edges before
      stale_due = judged[1].valid && judged[1].stale;
      if (ev_stale !== stale_due) begin
        if (stale_due) begin
          fail($sformatf("ev_stale low for the return of tag %0d captured at edge %0d, which had no read pending",
            judged[1].tag, judged[1].captured));
        end else if (judged[1].valid) begin
          fail($sformatf("ev_stale high for the return of tag %0d captured at edge %0d, the answer to its read",
            judged[1].tag, judged[1].captured));
        end else begin
          fail($sformatf("ev_stale is %b with no return captured at edge %0d", ev_stale, cycle - 2));
        end
        stale_mismatch[cycle - 2] = 1'b1;
      end
      stale_counted += int'(ev_stale === 1'b1);
      judged[1] = judged[0];
      judged[0] = '{valid: captured, stale: stale, tag: row, captured: cycle};

      // merge port
      if (merge_request === 1'b1) begin
        row = int'(merge_row);
        if (captured_before) begin
          fail($sformatf("merge read of row %0d requested while the return captured at edge %0d holds the buffer port",
            row, cycle - 1));
        end
        if (!answered[row]) begin
          fail($sformatf("merge requested for row %0d, which has no answer to its read", row));
        end
        if (request_held && row != held_row) begin
          fail($sformatf("merge request moved from row %0d to row %0d before its grant", held_row, row));
        end
      end else if (merge_request !== 1'b0) begin
        fail("merge_request is unknown");
      end else if (request_held && !captured_before) begin
        fail($sformatf("merge request of row %0d withdrawn before its grant", held_row));
      end
      request_held = merge_request === 1'b1 && merge_grant !== 1'b1;
      held_row = int'(merge_row);
      if (merge_grant === 1'b1) begin
        row = int'(merge_row);
        answered[row] = 1'b0;
        granted.push_back(row);
        slots++;
        if (slots > MERGE_SLOTS) begin
          fail($sformatf("%0d merges hold a merged-block slot, %0d slots", slots, MERGE_SLOTS));
        end
      end
      captured_before = captured;

      // decoder input
      if (decode_valid === 1'b1) begin
        row = int'(decode_row);
        if (granted.size() == 0) begin
          fail($sformatf("decode of row %0d with no merge read granted", row));
        end else begin
          expected_row = granted.pop_front();
          if (row != expected_row) begin
            fail($sformatf("decode of row %0d, the merge read granted was row %0d", row, expected_row));
          end
        end
        if (decode_data !== row_line[row]) begin
          fail($sformatf("decode_data of row %0d is not its L2 line", row));
        end
        if (decode_mask !== row_mask[row]) begin
          fail($sformatf("decode_mask of row %0d is %h, the gather unit holds %h", row, decode_mask, row_mask[row]));
        end
        if (decode_addr !== row_addr(row)) begin
          fail($sformatf("decode_addr of row %0d is %h, its block is at %h", row, decode_addr, row_addr(row)));
        end
        decodes[row]++;
        decoded_data[row] = decode_data;
        merges++;
        decoded.push_back(row);
        release_due.push_back(cycle + $urandom_range(release_min, release_max));
      end else if (decode_valid !== 1'b0) begin
        fail("decode_valid is unknown");
      end

      // merged-block slots freed
      if (merged_release) begin
        slots--;
        if (decoded.size() != 0) begin
          in_unit[decoded.pop_front()] = 1'b0;
        end
      end

      // rows entering
      for (int r = 0; r < 64; r++) begin
        if (in_unit[r] && row_ready[r]) begin
          ready_seen[r] = 1'b1;
        end
      end
      if (victim_valid) begin
        enter(int'(victim_row));
      end
      for (int r = 0; r < 64; r++) begin
        if (flush_rows[r]) begin
          enter(r);
        end
      end
    end
  end

  // stimulus at the falling edge, captured at the next rising edge
  always @(negedge clk) begin
    longint next;
    int row;
    int count;
    int candidates [$];

    next = cycle + 1;
    victim_valid = 1'b0;
    flush_rows = '0;
    l2rd_req_credit = 1'b0;
    l2rd_rsp_valid = 1'b0;
    merged_release = 1'b0;
    grant_open = 1'b0;
    if (rst_n === 1'b1) begin
      // evictions
      if (random_on && $urandom_range(99) < evict_chance) begin
        row = pick_idle();
        if (row >= 0) begin
          new_block(row, $urandom_range(99) < late_ready_chance ? $urandom_range(5, 60) : 0);
          victims.push_back(row);
        end
      end
      if (random_on && $urandom_range(999) < flush_chance) begin
        count = $urandom_range(1, 4);
        for (int n = 0; n < count; n++) begin
          row = pick_idle();
          if (row >= 0) begin
            new_block(row, $urandom_range(99) < late_ready_chance ? $urandom_range(5, 60) : 0);
            flush_next[row] = 1'b1;
          end
        end
      end
      if (victims.size() != 0) begin
        victim_valid = 1'b1;
        victim_row = 6'(victims.pop_front());
      end
      flush_rows = flush_next;
      flush_next = '0;
      for (int r = 0; r < 64; r++) begin
        row_ready[r] = ready_at[r] <= next;
      end

      // merged-block slots, one freed a cycle
      if (release_due.size() != 0 && release_due[0] <= next) begin
        merged_release = 1'b1;
        void'(release_due.pop_front());
      end

      // merge grants, sometimes held off for a while
      if (grant_hold > 0) begin
        grant_hold--;
      end else if (random_on && $urandom_range(99) < 2) begin
        grant_hold = $urandom_range(10, 30);
      end else begin
        grant_open = $urandom_range(99) < grant_chance;
      end

      // credits, granted only while the link is up
      if (credit_at.exists(next)) begin
        l2rd_req_credit = 1'b1;
      end else if (auto_credit && link_up && credits_owed > 0 && $urandom_range(3) == 0) begin
        l2rd_req_credit = 1'b1;
        credits_owed--;
      end

      // returns: set ones first, then answers that are due, in any order, then now and then a stale one
      candidates.delete();
      for (int r = 0; r < 64; r++) begin
        if (pending[r] && !answer_sent[r] && answer_due[r] <= next) begin
          candidates.push_back(r);
        end
      end
      if (answer_at.exists(next)) begin
        row = answer_at[next];
        l2rd_rsp_valid = 1'b1;
        l2rd_rsp_tag = 6'(row);
        l2rd_rsp_data = row_line[row];
        answer_sent[row] = 1'b1;
      end else if (stale_at.exists(next)) begin
        l2rd_rsp_valid = 1'b1;
        l2rd_rsp_tag = 6'(stale_at[next]);
        l2rd_rsp_data = stale_data;
      end else if (candidates.size() != 0) begin
        row = candidates[$urandom_range(candidates.size() - 1)];
        l2rd_rsp_valid = 1'b1;
        l2rd_rsp_tag = 6'(row);
        l2rd_rsp_data = row_line[row];
        answer_sent[row] = 1'b1;
        if (auto_credit) begin
          credits_owed++;
        end
      end else if (random_on && link_up && $urandom_range(99) < stale_chance) begin
        // Aim most stale returns at the row that the unit holds for its next request, because the
        // request may go on the port in the very cycle after the return is captured.
        row = $urandom_range(63);
        if ($urandom_range(99) < aim_chance && !$isunknown(request_lookup_row)) begin
          if (in_unit[request_lookup_row] && !requested[request_lookup_row]) begin
            row = int'(request_lookup_row);
          end
        end
        if (!pending[row] && !(l2rd_req_valid && int'(l2rd_req_tag) == row)) begin
          l2rd_rsp_valid = 1'b1;
          l2rd_rsp_tag = 6'(row);
          l2rd_rsp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int link_delay);
    @(negedge clk);
    rst_n = 1'b0;
    link_up = 1'b0;
    random_on = 1'b0;
    auto_credit = 1'b0;
    grant_chance = 100;
    grant_hold = 0;
    latency_min = 4;
    latency_max = 4;
    release_min = 3;
    release_max = 3;
    idle_cycles(2);
    clear_model();
    idle_cycles(2);
    rst_n = 1'b1;
    idle_cycles(link_delay);
    link_up = link_delay >= 0;
    idle_cycles(2);
  endtask

  task automatic wait_idle(input int limit);
    for (int n = 0; n < limit && busy(); n++) begin
      @(negedge clk);
    end
    if (busy()) begin
      fail($sformatf("rows still in the unit %0d cycles after the traffic stopped", limit), 1'b1);
    end
    idle_cycles(4);
    if (empty !== 1'b1) begin
      fail("the unit is not empty at the end", 1'b1);
    end
  endtask

  task automatic report(input int errors_before);
    if (errors == errors_before) begin
      $display("test %s: pass", test_name);
    end else begin
      $display("test %s: %0d errors", test_name, errors - errors_before);
    end
  endtask

  // Credits and returns are judged against the link as it was in the cycle before their capture edge.
  // Credits are given at every edge up to the first edge that sees the link up, so exactly one counts.
  task automatic link_test();
    int errors_before;
    int counted_before;
    int requests_before;
    longint first_up;

    core_reset(-1);
    test_name = "link";
    errors_before = errors;
    counted_before = stale_counted;
    requests_before = requests;
    new_block(5, 0);
    new_block(9, 0);
    victims.push_back(5);
    victims.push_back(9);
    stale_data = '1;
    first_up = cycle + 7;
    for (longint e = cycle + 2; e <= first_up; e++) begin
      credit_at[e] = 1'b1;
      stale_at[e] = e % 2 == 0 ? 5 : 20;
    end
    stale_at[first_up] = 20;
    idle_cycles(6);
    link_up = 1'b1;
    idle_cycles(16);
    if (requests - requests_before != 1 || request_edge[5] < 0 || request_edge[9] >= 0) begin
      fail($sformatf("%0d read requests with one credit given while the link was up", requests - requests_before),
        1'b1);
    end
    if (stale_counted - counted_before != 1 || stale_edge[20] != first_up) begin
      fail($sformatf("%0d stale returns counted, one expected at edge %0d", stale_counted - counted_before, first_up),
        1'b1);
    end
    credit_at[cycle + 3] = 1'b1;
    wait_idle(60);
    if (decodes[5] != 1 || decodes[9] != 1) begin
      fail($sformatf("rows 5 and 9 merged %0d and %0d times", decodes[5], decodes[9]), 1'b1);
    end
    report(errors_before);
  endtask

  // Row 8 waits for its one credit, captured at edge m, so its request goes on the port in the cycle after
  // edge m+2. A return of tag 8 captured before edge m+3 has no read pending.
  task automatic request_case(input string name, input int stale_offset, input int answer_offset);
    int errors_before;
    int counted_before;
    longint m;

    core_reset(2);
    test_name = name;
    errors_before = errors;
    counted_before = stale_counted;
    new_block(8, 0);
    stale_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    victims.push_back(8);
    idle_cycles(8);
    m = cycle + 3;
    credit_at[m] = 1'b1;
    if (stale_offset >= 0) begin
      stale_at[m + stale_offset] = 8;
    end
    if (answer_offset >= 0) begin
      answer_at[m + answer_offset] = 8;
    end
    wait_idle(60);

    // the case as set up
    if (request_edge[8] != m + 3) begin
      fail($sformatf("tag 8 was not on the port in the cycle after edge m+2 (request seen at edge m+%0d)",
        request_edge[8] - m), 1'b1);
    end
    if (stale_offset >= 0 && stale_edge[8] != m + stale_offset) begin
      fail($sformatf("no stale return of tag 8 captured at edge m+%0d", stale_offset), 1'b1);
    end
    if (answer_offset >= 0 && answer_edge[8] != m + answer_offset) begin
      fail($sformatf("the answer of tag 8 was not captured at edge m+%0d", answer_offset), 1'b1);
    end

    // outcome
    if (stale_offset >= 0 && stale_mismatch.exists(m + stale_offset)) begin
      fail($sformatf("the return of tag 8 captured at edge m+%0d, before its read was on the port, was not counted as stale",
        stale_offset), 1'b1);
    end
    if (stale_offset >= 0 && decodes[8] != 0 && decoded_data[8] === stale_data) begin
      fail($sformatf("row 8 merged with the return captured at edge m+%0d, not with the answer to its read",
        stale_offset), 1'b1);
    end
    if (answer_edge[8] >= 0 && stale_mismatch.exists(answer_edge[8])) begin
      fail($sformatf("the answer of tag 8 captured at edge m+%0d was counted as stale",
        answer_edge[8] - m), 1'b1);
    end
    if (stale_counted - counted_before != int'(stale_offset >= 0)) begin
      fail($sformatf("%0d stale returns counted, %0d expected", stale_counted - counted_before,
        int'(stale_offset >= 0)), 1'b1);
    end
    if (decodes[8] != 1) begin
      fail($sformatf("row 8 merged %0d times", decodes[8]), 1'b1);
    end
    report(errors_before);
  endtask

  task automatic random_test(input int length);
    int errors_before;
    int at_issue_before;

    core_reset(2);
    test_name = "d";
    errors_before = errors;
    at_issue_before = stale_at_issue;
    latency_min = 1;
    latency_max = 30;
    release_min = 1;
    release_max = 12;
    grant_chance = 60;
    evict_chance = 8;
    flush_chance = 10;
    late_ready_chance = 30;
    stale_chance = 30;
    aim_chance = 60;
    credits_owed = 3;
    auto_credit = 1'b1;
    random_on = 1'b1;
    idle_cycles(length);
    random_on = 1'b0;
    grant_chance = 100;
    wait_idle(400);
    $display("FIGURE random_stale_at_issue_edge %0d", stale_at_issue - at_issue_before);
    if (stale_at_issue - at_issue_before < 5) begin
      fail($sformatf("only %0d stale returns captured at the edge that issued their tag's request",
        stale_at_issue - at_issue_before), 1'b1);
    end
    report(errors_before);
  endtask

  initial begin
    rst_n = 1'b0;
    link_up = 1'b0;
    victim_valid = 1'b0;
    victim_row = '0;
    flush_rows = '0;
    row_ready = '1;
    l2rd_req_credit = 1'b0;
    l2rd_rsp_valid = 1'b0;
    l2rd_rsp_tag = '0;
    l2rd_rsp_data = '0;
    merged_release = 1'b0;
    grant_open = 1'b0;
    random_on = 1'b0;
    errors = 0;
    cycle = 0;
    for (int r = 0; r < 64; r++) begin
      row_tag[r] = '0;
      row_mask[r] = '0;
      row_line[r] = '0;
    end
    clear_model();

    link_test();
    request_case("a", 2, -1);
    request_case("b", 1, -1);
    request_case("c", -1, 3);
    random_test(2500);

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE read_requests %0d", requests);
    $display("FIGURE answers %0d", answers);
    $display("FIGURE merges %0d", merges);
    $display("FIGURE stale_returns_sent %0d", stale_sent);
    $display("FIGURE stale_returns_counted %0d", stale_counted);
    $display("FIGURE stale_at_issue_edge %0d", stale_at_issue);
    $display("FIGURE stale_before_issue_edge %0d", stale_before_issue);
    $display("FIGURE returns_ignored_link_down %0d", ignored);
    if (stale_counted != stale_sent) begin
      fail($sformatf("%0d stale returns counted, %0d sent", stale_counted, stale_sent), 1'b1);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog at edge %0d", cycle);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
