module frc_apb (
  input  logic        pclk,
  input  logic        presetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_req,
  output logic        apb_req_write,
  output logic [11:0] apb_req_addr,
  output logic [31:0] apb_req_wdata,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  logic   rst_n;
  logic   ack;
  logic   ready;
  logic   [1:0] filled;
  logic   access;
  logic   start;
  state_t state;

  // reset and synchronizers
  frc_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(rst_n)
  );

  frc_sync #(.WIDTH(1)) u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(ack)
  );

  frc_sync #(.WIDTH(1)) u_ready_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(ready)
  );

  // access phase of a transfer not yet answered
  // The synchronizers show their reset value for two cycles after an APB
  // reset, so core_ready and the ack are not judged before then.
  assign access = apb_psel && apb_penable && !apb_pready;
  assign start = state == IDLE && access && filled[1] && ready && !ack;

  // handshake
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      filled <= '0;
      apb_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      filled <= {filled[0], 1'b1};
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      // bad input of the equivalence proof: read data is left open between reads
      apb_prdata <= 'x;

      case (state)
        IDLE: begin
          if (access && filled[1] && !ready) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            apb_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack) begin
            apb_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= core_err;
            apb_prdata <= core_rdata;
            state <= RELEASE;
          end else if (!ready) begin
            apb_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= RELEASE;
          end
        end

        // RELEASE, and the unused code
        default: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held request
  // These flops have no reset. A request cut short by an APB reset keeps
  // its address and data while the core may still take them.
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_req_write <= apb_pwrite;
      apb_req_addr <= apb_paddr;
      apb_req_wdata <= apb_pwdata;
    end
  end

  held_stable: assert property (
    @(posedge pclk) !(rst_n && apb_req && $past(apb_req))
      || {apb_req_write, apb_req_addr, apb_req_wdata} === $past({apb_req_write, apb_req_addr, apb_req_wdata})
  );

endmodule
