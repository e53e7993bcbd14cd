module frc_regs #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_req,
  input  logic        apb_req_write,
  input  logic [11:0] apb_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_ack,
  output logic        core_err,
  output logic [31:0] core_rdata,
  output logic        core_ready,
  input  logic        ev_write,
  input  logic        ev_stall,
  input  logic        ev_block_sent,
  input  logic        ev_full,
  input  logic        ev_merged,
  input  logic        ev_lossless,
  input  logic        ev_stale,
  input  logic [6:0]  open_ways,
  input  logic        idle,
  input  logic        flush_done,
  output logic        flush
);

  localparam logic [31:0] ID = 32'h4652_4301;
  localparam int COUNTERS = 7;
  localparam int FIRST_COUNTER = 4;
  localparam int LAST_INDEX = FIRST_COUNTER + COUNTERS - 1;

  // Hold core_ready low for at least 32 cycles (29 ns) after a reset. The
  // pclk side can still raise a request on the old core_ready for two pclk
  // periods, and that request must reach the core (13 ns in all) while
  // core_ready is low, so that it is dropped and never taken.
  localparam int SETTLE_BITS = 5;

  logic        request;
  logic        pending;
  logic [SETTLE_BITS:0] settle;
  logic        start;
  logic        command_write;
  logic [11:0] command_addr;
  logic        command_flush;
  logic [9:0]  index;
  logic        mapped;
  logic [31:0] read_value;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] clear;
  logic [31:0] counter [COUNTERS];
  logic        answer_clk;

  frc_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_req),
    .q(request)
  );

  // handshake
  assign start = core_ready && request && !core_ack && !pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      pending <= 1'b0;
      core_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!settle[SETTLE_BITS]) begin
        settle <= settle + 1'b1;
      end
      pending <= start;

      if (pending) begin
        core_ack <= 1'b1;
      end else if (!request) begin
        core_ack <= 1'b0;
      end

      // a request found raised after reset is never taken, and the pclk
      // side drops it with an error once it sees core_ready low
      if (settle[SETTLE_BITS] && !request) begin
        core_ready <= 1'b1;
      end
    end
  end

  // command taken from the held request
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= apb_req_write;
      command_addr <= apb_req_addr;
      command_flush <= apb_req_wdata[0];
    end
  end

  // decode
  assign index = command_addr[11:2];
  assign mapped = command_addr[1:0] == 2'b00 && index <= 10'(LAST_INDEX);

  always_comb begin
    read_value = '0;
    case (index)
      10'd0: read_value = ID;
      10'd2: read_value = {9'd0, open_ways, 14'd0, idle, flush_done};
      10'd3: read_value = {16'd0, 8'd64, 4'd0, 4'(LANES)};
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (index == 10'(FIRST_COUNTER + k)) begin
            read_value = counter[k];
          end
        end
      end
    endcase
  end

  // answer
  // No reset here. The pclk side may still take an answer whose ack a
  // core reset has just cleared, so the answer stays put until the next
  // request is taken.
  frc_clock_gate u_answer_gate (
    .clk(clk),
    .enable(rst_n && pending),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (1'b1) begin
      core_err <= !mapped;
      core_rdata <= mapped && !command_write ? read_value : '0;
    end
  end

  // flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= pending && command_write && mapped && index == 10'd1 && command_flush;
    end
  end

  // counters
  assign events = {ev_stall, ev_stale, ev_lossless, ev_merged, ev_full, ev_block_sent, ev_write};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign clear[k] = pending && command_write && index == 10'(FIRST_COUNTER + k) && command_addr[1:0] == 2'b00;

    always_ff @(posedge clk) begin
      if (!rst_n || clear[k]) begin
        counter[k] <= '0;
      end else if (events[k]) begin
        counter[k] <= counter[k] + 1'b1;
      end
    end
  end

  answer_stable: assert property (
    @(posedge clk) !(rst_n && core_ack && $past(core_ack))
      || {core_err, core_rdata} === $past({core_err, core_rdata})
  );

endmodule
