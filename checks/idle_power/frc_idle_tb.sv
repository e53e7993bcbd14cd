`timescale 1ns/1ps

module frc_idle_tb;
  localparam real CLK_HALF_LOW_NS = 0.454;
  localparam real CLK_HALF_HIGH_NS = 0.455;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int RESET_CLKS = 4;
  localparam int RESET_PCLKS = 4;
  localparam int READ_CREDITS = 63;
  localparam int WRITE_CREDITS = 63;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic ls_valid = 1'b0;
  logic [25:0] ls_addr = '0;
  logic [1:0] ls_quad = '0;
  logic [3:0] ls_mask = '0;
  logic [127:0] ls_data = '0;
  logic l2rd_req_credit = 1'b0;
  logic l2rd_rsp_valid = 1'b0;
  logic [5:0] l2rd_rsp_tag = '0;
  logic [255:0] l2rd_rsp_data = '0;
  logic l2wr_credit = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire ls_ready;
  wire l2rd_req_valid;
  wire [25:0] l2rd_req_addr;
  wire [5:0] l2rd_req_tag;
  wire l2wr_valid;
  wire [25:0] l2wr_addr;
  wire [255:0] l2wr_data;
  wire l2_link_up;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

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

  // clocks
  always begin
    #CLK_HALF_LOW_NS clk = 1'b1;
    #CLK_HALF_HIGH_NS clk = 1'b0;
  end

  // pclk is offset from clk, as the two are asynchronous
  initial begin
    #1.37;
    forever #PCLK_HALF_NS pclk = ~pclk;
  end

  int settle_clks;
  int window_clks;
  string vcd_file;
  int errors;
  real window_start_ns;

  task automatic check(bit good, string what);
    if (!good) begin
      $display("IDLE ERROR %s at %0t", what, $time);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("settle_clks=%d", settle_clks)) settle_clks = 200;
    if (!$value$plusargs("window_clks=%d", window_clks)) window_clks = 1000;
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle.vcd";
    errors = 0;

    // resets for their minimum, released between edges
    fork
      begin
        repeat (RESET_CLKS) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (RESET_PCLKS) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
    join

    // initial credits of the l2 slice, granted once the link is up
    // The grant is taken as the counters' limit of 63 each, the most that the slice may give.
    for (int cycle = 0; cycle < 64 && l2_link_up !== 1'b1; cycle++) @(posedge clk);
    check(l2_link_up === 1'b1, "l2_link_up not high 64 cycles after reset");
    for (int credit = 0; credit < READ_CREDITS || credit < WRITE_CREDITS; credit++) begin
      @(negedge clk);
      l2rd_req_credit = credit < READ_CREDITS;
      l2wr_credit = credit < WRITE_CREDITS;
    end
    @(negedge clk);
    l2rd_req_credit = 1'b0;
    l2wr_credit = 1'b0;

    repeat (settle_clks) @(posedge clk);
    check(l2_link_up === 1'b1, "l2_link_up low after settling");
    check(ls_ready === 1'b1, "ls_ready not high after settling");
    check(!$isunknown({l2rd_req_valid, l2wr_valid}), "unknown l2 request after settling");
    check(!$isunknown({apb_pready, apb_pslverr}), "unknown apb handshake after settling");

    // activity window, opened on a falling edge so each clk cycle in it is whole
    @(negedge clk);
    window_start_ns = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    repeat (window_clks) begin
      @(negedge clk);
      check(l2rd_req_valid !== 1'b1, "l2rd_req_valid while idle");
      check(l2wr_valid !== 1'b1, "l2wr_valid while idle");
      check(apb_pready !== 1'b1, "apb_pready while idle");
    end
    $dumpflush;
    $display("IDLE window %.3f ns to %.3f ns, %0d clk cycles", window_start_ns, $realtime, window_clks);
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL %0d errors", errors);
    $finish;
  end
endmodule
