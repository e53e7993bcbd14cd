`timescale 1ns/1ps

module frc_apb_regs_tb;

  localparam int LANES = 5;
  localparam int REGISTERS = 11;
  localparam int WATCHDOG_PCLK = 400;
  localparam int JITTER_PS = 100;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PARAMS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTER = 12'h010;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic presetn = 1'b0;
  logic rst_n;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        err;
  logic [31:0] rdata;
  logic        ready;

  logic [6:0]  events = '0;
  logic [6:0]  open_ways = '0;
  logic        idle = 1'b1;
  logic        flush_done = 1'b1;
  logic        flush;

  frc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .rst_n_out(rst_n)
  );

  frc_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .apb_req(req),
    .apb_req_write(req_write),
    .apb_req_addr(req_addr),
    .apb_req_wdata(req_wdata),
    .core_ack(ack),
    .core_err(err),
    .core_rdata(rdata),
    .core_ready(ready)
  );

  frc_regs #(.LANES(LANES)) u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .apb_req(req),
    .apb_req_write(req_write),
    .apb_req_addr(req_addr),
    .apb_req_wdata(req_wdata),
    .core_ack(ack),
    .core_err(err),
    .core_rdata(rdata),
    .core_ready(ready),
    .ev_write(events[0]),
    .ev_block_sent(events[1]),
    .ev_full(events[2]),
    .ev_merged(events[3]),
    .ev_lossless(events[4]),
    .ev_stale(events[5]),
    .ev_stall(events[6]),
    .open_ways(open_ways),
    .idle(idle),
    .flush_done(flush_done),
    .flush(flush)
  );

  int errors = 0;
  int transfers = 0;
  int refused = 0;
  int lost_to_reset = 0;
  int scenarios = 0;

  // clocks
  // pclk has a little period jitter so that the phase to clk moves
  // between scenarios, and either clock can be held low
  bit clk_hold = 1'b0;
  bit pclk_hold = 1'b0;

  initial begin
    #0.3;
    forever begin
      #0.454;
      if (clk_hold) wait (!clk_hold);
      clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    int half_ps;
    forever begin
      half_ps = 2500 + int'($urandom_range(2 * JITTER_PS)) - JITTER_PS;
      #(half_ps * 1ps);
      if (pclk_hold) wait (!pclk_hold);
      pclk = 1'b1;
      #(half_ps * 1ps) pclk = 1'b0;
    end
  end

  // event sources and counter model
  bit          events_on = 1'b0;
  logic [31:0] model [7];

  always @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (!rst_n || u_regs.clear[k]) begin
        model[k] = '0;
      end else if (events[k]) begin
        model[k] = model[k] + 1;
      end
    end
    events <= events_on ? 7'($urandom) : '0;
  end

  // flush pulses and core reset times
  int    flushes = 0;
  realtime last_flush = 0.0;
  realtime reset_fall = -1.0;
  realtime internal_fall = -1.0;
  realtime ready_rise = -1.0;

  // flush is seen one edge after it was set, so the edge before and the
  // reset at that edge are kept
  logic    flush_previous = 1'b0;
  logic    rst_n_previous = 1'b0;
  realtime edge_previous = 0.0;

  bit      core_reset_seen = 1'b0;
  int      core_edges = 0;

  always @(posedge clk) begin
    if (flush && core_reset_seen) begin
      flushes++;
      last_flush = edge_previous;
      if (!rst_n_previous) begin
        error("flush pulse set while the core was in reset");
      end
      if (flush_previous) begin
        error("flush pulse longer than one cycle");
      end
    end
    flush_previous = flush;
    core_reset_seen |= core_edges > 2 && rst_n === 1'b0;
    core_edges++;
    rst_n_previous = rst_n;
    edge_previous = $realtime;
  end

  realtime transfer_start = 0.0;

  always @(negedge rst_n_pin) reset_fall = $realtime;

  // phase of the transfer that each core reset meets
  localparam int PHASES = 7;
  localparam string PHASE_NAME [PHASES] = '{"idle", "setup", "request_crossing", "core_taking",
                                            "answer_crossing", "release_crossing", "ack_returning"};
  localparam int SWEEP_CYCLES [3] = '{2, 5, 50};
  int sweep = -1;
  int phase_hits [3][PHASES];

  function automatic int phase();
    case (int'(u_apb.state))
      0: return !psel ? 0 : 1;
      1: return !u_regs.request ? 2 : !u_regs.core_ack ? 3 : 4;
      default: return u_regs.core_ack ? 5 : 6;
    endcase
  endfunction

  always @(negedge rst_n_pin) begin
    if (sweep >= 0) begin
      phase_hits[sweep][phase()]++;
    end
  end

  // a long core reset ends every transfer that meets it before the
  // reset is over
  always @(posedge rst_n_pin) begin
    if (!pclk_hold && $realtime - reset_fall > 40.0 && psel && transfer_start < reset_fall + 10.0) begin
      error("transfer stalled through a core reset");
    end
  end

  always @(negedge rst_n) internal_fall = $realtime;
  always @(posedge ready) ready_rise = $realtime;

  function automatic void error(input string text);
    errors++;
    $error("%t: %s", $realtime, text);
  endfunction

  // The answer to the APB side loads only at an edge that takes a request with the core out of reset,
  // and holds through a core reset, since the pclk side may still take it.
  logic [32:0] answer_before;
  bit          load_before = 1'b0;
  bit          answer_known = 1'b0;
  int          answer_holds = 0;

  always @(posedge clk) begin
    if (answer_known && !load_before && {err, rdata} !== answer_before) begin
      error($sformatf("the APB answer changed from 0x%09h to 0x%09h without a request taken", answer_before, {err, rdata}));
    end
    if (answer_known && !load_before && rst_n === 1'b0) begin
      answer_holds++;
    end
    answer_before = {err, rdata};
    load_before = rst_n === 1'b1 && u_regs.pending === 1'b1;
    answer_known = !$isunknown({err, rdata});
  end

  // apb master
  bit abort = 1'b0;

  // Starts at a rising pclk edge. The access phase is left early only
  // when abort is set by an APB reset.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] read_data, output logic failed, output bit completed);
    int waited = 0;
    transfer_start = $realtime;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    completed = 1'b0;
    read_data = 'x;
    failed = 1'bx;
    forever begin
      @(negedge pclk);
      if (abort) begin
        break;
      end
      if (pready) begin
        read_data = prdata;
        failed = pslverr;
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited > WATCHDOG_PCLK) begin
        error($sformatf("transfer to 0x%03h never ended", addr));
        $finish;
      end
    end
    if (completed) begin
      @(posedge pclk);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    transfers++;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic expected_err);
    logic [31:0] value;
    logic failed;
    bit completed;
    @(posedge pclk);
    transfer(1'b0, addr, '0, value, failed, completed);
    if (failed !== expected_err || value !== expected) begin
      error($sformatf("read 0x%03h gave 0x%08h err %b, expected 0x%08h err %b", addr, value, failed, expected, expected_err));
    end
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic expected_err);
    logic [31:0] value;
    logic failed;
    bit completed;
    @(posedge pclk);
    transfer(1'b1, addr, data, value, failed, completed);
    if (failed !== expected_err || value !== '0) begin
      error($sformatf("write 0x%03h gave err %b data 0x%08h, expected err %b", addr, failed, value, expected_err));
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (u_apb.ready !== 1'b1) begin
      @(posedge pclk);
      waited++;
      if (waited > WATCHDOG_PCLK) begin
        error("core_ready never rose");
        $finish;
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_pin = 1'b1;
  endtask

  // register map
  logic [31:0] reset_values [REGISTERS];

  task automatic check_map();
    logic [31:0] status;
    for (int k = 0; k < REGISTERS; k++) begin
      read_expect(12'(4 * k), reset_values[k], 1'b0);
    end

    // misaligned and unmapped
    for (int k = 1; k < 4; k++) begin
      read_expect(12'(k), '0, 1'b1);
      write_expect(12'(ADDR_COUNTER + k), 32'hffff_ffff, 1'b1);
    end
    read_expect(12'h02C, '0, 1'b1);
    read_expect(12'h100, '0, 1'b1);
    read_expect(12'hFFC, '0, 1'b1);
    write_expect(12'h02C, 32'h1, 1'b1);
    write_expect(12'h804, 32'h1, 1'b1);

    // read-only registers ignore writes without an error
    write_expect(ADDR_ID, 32'h0, 1'b0);
    write_expect(ADDR_STATUS, 32'hffff_ffff, 1'b0);
    write_expect(ADDR_PARAMS, 32'hffff_ffff, 1'b0);
    read_expect(ADDR_ID, reset_values[0], 1'b0);
    read_expect(ADDR_PARAMS, reset_values[3], 1'b0);

    // status follows its inputs
    for (int k = 0; k < 8; k++) begin
      open_ways = (k == 7) ? 7'd64 : 7'($urandom_range(64));
      idle = 1'($urandom);
      flush_done = 1'($urandom);
      status = {9'd0, open_ways, 14'd0, idle, flush_done};
      read_expect(ADDR_STATUS, status, 1'b0);
    end
    open_ways = '0;
    idle = 1'b1;
    flush_done = 1'b1;
  endtask

  // flush
  task automatic check_flush();
    int flushes_start = flushes;
    write_expect(ADDR_CONTROL, 32'h0, 1'b0);
    write_expect(ADDR_CONTROL, 32'hffff_fffe, 1'b0);
    write_expect(ADDR_COUNTER, 32'h1, 1'b0);
    write_expect(12'h005, 32'h1, 1'b1);
    if (flushes != flushes_start) begin
      error("flush pulse without a write of 1 to CONTROL.FLUSH");
    end
    write_expect(ADDR_CONTROL, 32'h1, 1'b0);
    write_expect(ADDR_CONTROL, 32'hffff_ffff, 1'b0);
    if (flushes != flushes_start + 2) begin
      error($sformatf("%0d flush pulses for two writes of FLUSH", flushes - flushes_start));
    end
    read_expect(ADDR_CONTROL, '0, 1'b0);
  endtask

  // counters
  task automatic check_counters();
    events_on = 1'b1;
    repeat (300) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 7; k++) begin
      read_expect(12'(ADDR_COUNTER + 4 * k), model[k], 1'b0);
    end

    // any write clears, and an event in the clearing cycle is lost
    for (int k = 0; k < 7; k++) begin
      events_on = 1'b1;
      repeat (20) @(posedge clk);
      write_expect(12'(ADDR_COUNTER + 4 * k), (k % 2 == 1) ? 32'h0 : 32'($urandom), 1'b0);
      repeat (int'($urandom_range(12))) @(posedge clk);
      events_on = 1'b0;
      repeat (4) @(posedge clk);
      for (int j = 0; j < 7; j++) begin
        read_expect(12'(ADDR_COUNTER + 4 * j), model[j], 1'b0);
      end
    end
  endtask

  task automatic check_wrap();
    logic [31:0] start_value;
    events_on = 1'b0;
    @(negedge clk);
    for (int k = 0; k < 7; k++) begin
      start_value = 32'hffff_fff0 + 32'(k);
      u_regs.counter[k] = start_value;
      model[k] = start_value;
    end
    events_on = 1'b1;
    repeat (80) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 7; k++) begin
      if (model[k] > 32'hffff_ffe0) begin
        error($sformatf("counter %0d did not pass the wrap", k));
      end
      read_expect(12'(ADDR_COUNTER + 4 * k), model[k], 1'b0);
    end
  endtask

  // one transfer of a scenario, checked against what the core did
  task automatic scenario_transfer(input int kind);
    logic [31:0] value;
    logic failed;
    bit completed;
    realtime started = $realtime;
    realtime ended;
    bit near_reset;
    int flushes_start = flushes;
    case (kind)
      0: transfer(1'b1, ADDR_CONTROL, 32'h1, value, failed, completed);
      1: transfer(1'b0, ADDR_ID, '0, value, failed, completed);
      default: transfer(1'b0, ADDR_PARAMS, '0, value, failed, completed);
    endcase
    if (!completed) begin
      return;
    end
    ended = $realtime;
    near_reset = reset_fall >= 0.0 && reset_fall < ended && !(ready_rise > reset_fall && started > ready_rise + 20.0);

    if (failed === 1'b0) begin
      if (reset_fall >= 0.0 && started > reset_fall + 20.0 && !(ready_rise > reset_fall && ready_rise < ended)) begin
        error("transfer ran while the core was in reset");
      end
      if (kind == 0 && flushes != flushes_start + 1) begin
        error($sformatf("FLUSH write ended without error after %0d pulses", flushes - flushes_start));
      end
      if (kind == 0 && value !== '0) begin
        error("write returned data");
      end
      if (kind == 1 && value !== reset_values[0]) begin
        error($sformatf("ID read 0x%08h", value));
      end
      if (kind == 2 && value !== reset_values[3]) begin
        error($sformatf("PARAMS read 0x%08h", value));
      end
    end else if (failed === 1'b1) begin
      refused++;
      if (value !== '0) begin
        error("failed transfer returned data");
      end

      // a write taken just before a core reset may have run, and the
      // reset then clears what it did
      if (kind == 0 && flushes != flushes_start) begin
        if (flushes == flushes_start + 1 && last_flush <= internal_fall && internal_fall > started) begin
          lost_to_reset++;
        end else begin
          error($sformatf("a failed FLUSH write pulsed flush: started %0t ended %0t reset %0t internal %0t flush %0t ready %0t", started, ended, reset_fall, internal_fall, last_flush, ready_rise));
        end
      end
      if (!near_reset) begin
        error("transfer failed with no core reset near it");
      end
    end else begin
      error("pslverr unknown at the end of a transfer");
    end
  endtask

  // core resets across back-to-back transfers
  task automatic core_reset_sweep(input int cycles, input int step_ps);
    sweep++;
    for (int offset_ps = -15000; offset_ps <= 110000; offset_ps += step_ps) begin
      int start_flushes;
      wait_ready();
      repeat (2) @(posedge pclk);
      reset_fall = -1.0;
      start_flushes = flushes;
      @(posedge pclk);
      fork
        begin
          if (offset_ps < 0) begin
            #(-offset_ps * 1ps);
            @(posedge pclk);
          end
          scenario_transfer(0);
          scenario_transfer(1);
          scenario_transfer(2);
          @(posedge pclk);
          scenario_transfer(1);
        end
        begin
          if (offset_ps > 0) begin
            #(offset_ps * 1ps);
          end
          core_reset(cycles);
        end
      join

      // first pclk cycle with the core ready
      while (u_apb.ready !== 1'b1) @(posedge pclk);
      read_expect(ADDR_ID, reset_values[0], 1'b0);
      start_flushes = flushes;
      write_expect(ADDR_CONTROL, 32'h1, 1'b0);
      if (flushes != start_flushes + 1) begin
        error("FLUSH write after a core reset did not pulse once");
      end
      scenarios++;
    end
  endtask

  // APB resets across a transfer
  task automatic apb_reset_sweep(input int cycles, input int step_ps);
    for (int offset_ps = 0; offset_ps <= 50000; offset_ps += step_ps) begin
      int flushes_start;
      logic [31:0] counters [7];
      logic [31:0] value;
      logic failed;
      bit completed;
      wait_ready();
      @(posedge pclk);
      flushes_start = flushes;
      for (int k = 0; k < 7; k++) begin
        counters[k] = model[k];
      end
      fork
        begin
          transfer(1'b1, ADDR_CONTROL, 32'h1, value, failed, completed);
        end
        begin
          #(offset_ps * 1ps);
          @(posedge pclk);
          presetn <= 1'b0;
          abort = 1'b1;
          repeat (cycles) @(posedge pclk);
          presetn <= 1'b1;
        end
      join
      abort = 1'b0;

      // cut short or ended, the write ran at most once
      if (completed && failed === 1'b0 && flushes != flushes_start + 1) begin
        error("FLUSH write ended without error but did not pulse once");
      end
      if (flushes > flushes_start + 1) begin
        error("FLUSH write ran twice");
      end

      // access in the first cycle after the reset ends
      transfer(1'b0, ADDR_ID, '0, value, failed, completed);
      if (failed !== 1'b0 || value !== reset_values[0]) begin
        error($sformatf("first read after an APB reset gave 0x%08h err %b", value, failed));
      end
      if (u_regs.core_ready !== 1'b1) begin
        error("an APB reset changed core_ready");
      end
      for (int k = 0; k < 7; k++) begin
        if (model[k] !== counters[k] || u_regs.counter[k] !== counters[k]) begin
          error("an APB reset changed a counter");
        end
      end
      scenarios++;
    end
  endtask

  // A request raised on a stale core_ready just as the core enters reset,
  // with pclk held until the core has left reset and settled. The core
  // finds the request raised and must never take it.
  task automatic pclk_held_through_core_reset();
    logic [31:0] value;
    logic failed;
    bit completed;
    int flushes_start;
    wait_ready();
    @(posedge pclk);
    flushes_start = flushes;
    fork
      transfer(1'b1, ADDR_CONTROL, 32'h1, value, failed, completed);
      begin
        #1.0;
        rst_n_pin = 1'b0;
        wait (req === 1'b1);
        pclk_hold = 1'b1;
        repeat (50) @(negedge clk);
        rst_n_pin = 1'b1;
        repeat (200) @(negedge clk);
        pclk_hold = 1'b0;
      end
    join
    if (failed !== 1'b1 || flushes != flushes_start) begin
      error($sformatf("request found raised after a core reset: err %b, %0d flush pulses", failed, flushes - flushes_start));
    end
    wait_ready();
    read_expect(ADDR_ID, reset_values[0], 1'b0);
  endtask

  // An APB reset while the core still holds its ack, with clk held, so
  // that the pclk side starts with the old ack high. The next request
  // must wait for the ack to fall and must not take the old answer.
  task automatic clk_held_through_apb_reset();
    logic [31:0] value;
    logic failed;
    bit completed;
    wait_ready();
    @(posedge pclk);
    fork
      transfer(1'b0, ADDR_ID, '0, value, failed, completed);
      begin
        wait (pready === 1'b1);
        clk_hold = 1'b1;
      end
    join
    if (u_regs.core_ack !== 1'b1) begin
      error("clk was not held with the ack high");
    end
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    fork
      read_expect(ADDR_PARAMS, reset_values[3], 1'b0);
      begin
        repeat (20) @(posedge pclk);
        if (req === 1'b1) begin
          error("request raised while the old ack was high");
        end
        clk_hold = 1'b0;
      end
    join
  endtask

  initial begin
    int step_ps;
    int seed;
    string path;
    if (!$value$plusargs("expect=%s", path)) begin
      path = "tests/cases/apb_reset_values.hex";
    end
    $readmemh(path, reset_values);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("step_ps=%d", step_ps)) begin
      step_ps = 350;
    end

    // transfers while the core is in reset fail
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    read_expect(ADDR_ID, '0, 1'b1);
    write_expect(ADDR_CONTROL, 32'h1, 1'b1);
    rst_n_pin <= 1'b1;
    wait_ready();
    read_expect(ADDR_ID, reset_values[0], 1'b0);
    if (flushes != 0) begin
      error("FLUSH write during the core reset pulsed flush");
    end

    check_map();
    check_flush();
    check_counters();
    check_wrap();

    // counters left at known, nonzero values for the APB resets
    events_on = 1'b1;
    repeat (50) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);

    // a counter's value as the answer, then a core reset that clears the counter
    read_expect(12'(ADDR_COUNTER + 4), model[1], 1'b0);
    if (model[1] == 0) begin
      error("counter 1 is zero before the answer-hold reset");
    end
    core_reset(8);
    wait_ready();
    $display("FIGURE answer_held_in_reset %0d", answer_holds);
    if (answer_holds == 0) begin
      error("no core reset cycle found the answer held");
    end

    pclk_held_through_core_reset();
    clk_held_through_apb_reset();

    apb_reset_sweep(2, step_ps * 3);
    apb_reset_sweep(4, step_ps * 3);

    for (int k = 0; k < 3; k++) begin
      core_reset_sweep(SWEEP_CYCLES[k], step_ps);
    end

    sweep = -1;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < PHASES; j++) begin
        $display("FIGURE reset_%0d_at_%s %0d", SWEEP_CYCLES[k], PHASE_NAME[j], phase_hits[k][j]);
        if (phase_hits[k][j] == 0) begin
          error($sformatf("no core reset of %0d cycles met the phase %s", SWEEP_CYCLES[k], PHASE_NAME[j]));
        end
      end
    end
    $display("FIGURE transfers %0d", transfers);
    $display("FIGURE scenarios %0d", scenarios);
    $display("FIGURE refused %0d", refused);
    $display("FIGURE flush_lost_to_reset %0d", lost_to_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
