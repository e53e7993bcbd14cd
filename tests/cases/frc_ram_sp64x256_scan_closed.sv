module frc_ram_sp64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // the gate ignores scan_en, so the macro is not clocked in shift
  frc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
