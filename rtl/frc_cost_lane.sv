module frc_cost_lane (
  input  logic [63:0] need,
  input  logic [3:0]  width,
  output logic [7:0]  used
);

  // bits of the sixteen subblocks at this candidate width, the sum of min(need, width)
  always_comb begin
    used = '0;
    for (int s = 0; s < 16; s++)
      used = used + 8'((need[4*s +: 4] < width) ? need[4*s +: 4] : width);
  end

endmodule
