module frc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // the reset opens the gate, so gated flops take their reset too
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | rst_n),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
