module frc_readmerge #(
  parameter int MERGE_SLOTS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,

  input  logic         victim_valid,
  input  logic [5:0]   victim_row,
  input  logic [63:0]  flush_rows,
  input  logic [63:0]  row_ready,
  output logic [5:0]   request_lookup_row,
  input  logic [21:0]  request_lookup_tag,
  output logic [5:0]   merge_lookup_row,
  input  logic [21:0]  merge_lookup_tag,
  input  logic [15:0]  merge_lookup_mask,

  output logic         l2rd_req_valid,
  output logic [25:0]  l2rd_req_addr,
  output logic [5:0]   l2rd_req_tag,
  input  logic         l2rd_req_credit,
  input  logic         l2rd_rsp_valid,
  input  logic [5:0]   l2rd_rsp_tag,
  input  logic [255:0] l2rd_rsp_data,

  output logic         merge_request,
  output logic [5:0]   merge_row,
  input  logic         merge_grant,
  input  logic         merged_release,

  output logic         decode_valid,
  output logic [255:0] decode_data,
  output logic [15:0]  decode_mask,
  output logic [25:0]  decode_addr,
  output logic [5:0]   decode_row,

  output logic         empty,
  output logic         ev_stale
);

  localparam int SLOT_BITS = $clog2(MERGE_SLOTS + 1);

  function automatic logic [5:0] lowest(input logic [63:0] rows);
    logic [5:0] index;
    index = '0;
    for (int r = 63; r >= 0; r--) begin
      if (rows[r]) begin
        index = 6'(r);
      end
    end
    return index;
  endfunction

  logic         link_seen;
  logic         credit_in;
  logic         response_valid;
  logic [5:0]   response_tag;
  logic [255:0] response_data;
  logic         response_live;
  logic         response_stale;

  logic [63:0]  need_read;
  logic [63:0]  pending;
  logic [63:0]  returned;
  logic [63:0]  victim_rows;
  logic [63:0]  candidates;
  logic [5:0]   credits;
  logic         request_valid;
  logic [5:0]   request_row;
  logic         request_issue;
  logic         request_pick;
  logic [5:0]   picked_row;

  logic         command_valid;
  logic [5:0]   command_row;
  logic         merge_pick;
  logic [5:0]   merge_pick_row;
  logic [SLOT_BITS-1:0] merge_count;
  logic         launch_valid;
  logic [5:0]   launch_row;
  logic [21:0]  launch_tag;
  logic [15:0]  launch_mask;
  logic [21:0]  decode_tag;

  logic         buffer_enable;
  logic [5:0]   buffer_row;
  logic [255:0] buffer_data;
  logic         launch_clk;
  logic         request_clk;
  logic         need_clk;
  logic         pending_clk;
  logic         returned_clk;
  logic         decode_clk;

  // port flops
  // Credits and returns are judged against the link state that the L2
  // slice saw when it sent them, one cycle before they are captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
      credit_in <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      link_seen <= link_up;
      credit_in <= l2rd_req_credit;
      response_valid <= l2rd_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= l2rd_rsp_tag;
    response_data <= l2rd_rsp_data;
  end

  assign response_live = response_valid && link_seen && pending[response_tag];
  assign response_stale = response_valid && link_seen && !pending[response_tag];

  // read requests
  always_comb begin
    for (int r = 0; r < 64; r++) begin
      victim_rows[r] = victim_valid && victim_row == 6'(r);
    end
  end

  assign candidates = need_read & row_ready;
  assign request_issue = request_valid && link_up && credits != 6'd0;
  assign request_pick = (!request_valid || request_issue) && candidates != 64'd0;
  assign picked_row = lowest(candidates);
  assign request_lookup_row = request_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      credits <= '0;
      l2rd_req_valid <= 1'b0;
    end else begin
      if (request_pick) begin
        request_valid <= 1'b1;
      end else if (request_issue) begin
        request_valid <= 1'b0;
      end
      credits <= credits + 6'(credit_in && link_seen) - 6'(request_issue);
      l2rd_req_valid <= request_issue;
    end
  end

  frc_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_issue),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      l2rd_req_addr <= '0;
      l2rd_req_tag <= '0;
    end else if (request_issue) begin
      l2rd_req_addr <= {request_lookup_tag, request_row[5:2]};
      l2rd_req_tag <= request_row;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pick) begin
      request_row <= picked_row;
    end
  end

  // row bookkeeping, each set of flags on a clock that runs only when one of them may change
  frc_clock_gate u_need_gate (
    .clk(clk),
    .enable(request_pick || victim_valid || flush_rows != 64'd0),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(need_clk)
  );

  frc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(request_issue || response_live),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  frc_clock_gate u_returned_gate (
    .clk(clk),
    .enable(response_live || merge_pick),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(returned_clk)
  );

  always_ff @(posedge need_clk) begin
    if (!rst_n) begin
      need_read <= '0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        if (request_pick && picked_row == 6'(r)) begin
          need_read[r] <= 1'b0;
        end else if (victim_rows[r] || flush_rows[r]) begin
          need_read[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        if (request_issue && request_row == 6'(r)) begin
          pending[r] <= 1'b1;
        end else if (response_live && response_tag == 6'(r)) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge returned_clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        if (response_live && response_tag == 6'(r)) begin
          returned[r] <= 1'b1;
        end else if (merge_pick && merge_pick_row == 6'(r)) begin
          returned[r] <= 1'b0;
        end
      end
    end
  end

  // merge launch
  // A merge is started only when a merged-block slot is free for it, because
  // the decoder cannot stall. The return buffer write wins its single port,
  // and the merge read waits for the next cycle.
  assign merge_pick = (!command_valid || merge_grant) && returned != 64'd0
    && merge_count - SLOT_BITS'(merged_release) < SLOT_BITS'(MERGE_SLOTS);
  assign merge_pick_row = lowest(returned);
  assign merge_request = command_valid && !response_valid;
  assign merge_row = command_row;
  assign merge_lookup_row = command_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      merge_count <= '0;
      launch_valid <= 1'b0;
      decode_valid <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      if (merge_pick) begin
        command_valid <= 1'b1;
      end else if (merge_grant) begin
        command_valid <= 1'b0;
      end
      merge_count <= merge_count + SLOT_BITS'(merge_pick) - SLOT_BITS'(merged_release);
      launch_valid <= merge_grant;
      decode_valid <= launch_valid;
      ev_stale <= response_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_pick) begin
      command_row <= merge_pick_row;
    end
  end

  frc_clock_gate u_launch_gate (
    .clk(clk),
    .enable(merge_grant),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (merge_grant) begin
      launch_row <= command_row;
      launch_tag <= merge_lookup_tag;
      launch_mask <= merge_lookup_mask;
    end
  end

  frc_clock_gate u_decode_gate (
    .clk(clk),
    .enable(launch_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (launch_valid) begin
      decode_row <= launch_row;
      decode_tag <= launch_tag;
      decode_mask <= launch_mask;
      decode_data <= buffer_data;
    end
  end

  assign decode_addr = {decode_tag, decode_row[5:2]};

  // return buffer
  assign buffer_enable = response_live || merge_grant;
  assign buffer_row = response_live ? response_tag : command_row;

  frc_ram_sp64x256 u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(buffer_enable),
    .write_enable(response_live),
    .row(buffer_row),
    .write_data(response_data),
    .read_data(buffer_data)
  );

  assign empty = need_read == 64'd0 && pending == 64'd0 && returned == 64'd0
    && !request_valid && !command_valid && merge_count == '0;

  // checks
  tag_requested_once: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) request_issue |-> !pending[request_row]
  );

  row_in_one_state: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (need_read & pending) == 64'd0 && (need_read & returned) == 64'd0 && (pending & returned) == 64'd0
  );

  row_enters_once: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
      ((victim_rows | flush_rows) & (need_read | pending | returned)) == 64'd0
  );

  credits_bounded: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(credits == 6'd63 && credit_in && link_seen && !request_issue)
  );

  port_shared: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(response_live && merge_grant)
  );

endmodule
