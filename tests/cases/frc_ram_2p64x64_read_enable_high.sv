module frc_ram_2p64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // the read enable pin is held high, so the macro reads at every edge of its gated clock
  frc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  frc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(1'b1),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
