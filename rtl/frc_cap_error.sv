module frc_cap_error (
  input  logic [511:0] residual,
  input  logic [63:0]  need,
  input  logic [31:0]  ceiling,
  input  logic [8:0]   fit_widths,
  output logic [143:0] error_sum,
  output logic [127:0] error_carry
);

  // error of residual r at shift h, given as its mask of low bits. A code that rounds up past 255
  // decodes to 255, so the error is then 255 - v, which is below 2^(h-1) <= 64.
  function automatic logic [7:0] texel_error(logic [7:0] r, logic [7:0] limit, logic [7:0] below, logic [7:0] span);
    logic [7:0] top;
    logic [7:0] lower;
    logic up;
    logic clamp;
    logic [5:0] headroom;
    top = below & ~(below >> 1);
    up = |(r & top) && !(&(r | below | ~span));
    clamp = ((r ^ limit) & ~below) == 8'd0;
    headroom = limit[5:0] - r[5:0];

    // rounding up leaves the low bits of -r, and bit j of -r is r[j] xor any lower bit of r, so no
    // carry chain follows the mask
    lower[0] = 1'b0;
    for (int j = 1; j < 8; j++)
      lower[j] = lower[j-1] | r[j-1];

    if (!up)
      return r & below;
    else if (clamp)
      return {2'b00, headroom};
    else
      return {1'b0, (r[6:0] ^ lower[6:0]) & below[6:0]};
  endfunction

  // four errors as {carry, sum} worth sum + 2 * carry; the rank stage does the carry propagate add
  function automatic logic [16:0] compress(logic [7:0] a, logic [7:0] b, logic [7:0] c, logic [7:0] d);
    logic [7:0] low;
    logic [7:0] high;
    logic [8:0] sum;
    logic [7:0] carry;
    low = a ^ b ^ c;
    high = (a & b) | (a & c) | (b & c);
    sum = {1'b0, low} ^ {high, 1'b0} ^ {1'b0, d};
    carry = (low & {high[6:0], 1'b0}) | (low & d) | ({high[6:0], 1'b0} & d);
    return {carry, sum};
  endfunction

  // fits of all sixteen 4-bit widths, so that no read passes the end; no width above 8 fits
  logic [15:0] fit_table;

  assign fit_table = {7'd0, fit_widths};

  // the bits below the cap, zero where the subblock is not capped. Bit b lies below the cap when
  // need - b > cap, that is when width need - b does not fit.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] need_bits;
      logic [7:0] span;
      logic [7:0] below;
      logic [7:0] part [4];
      need_bits = need[4*s +: 4];
      span = 8'((9'd1 << need_bits) - 9'd1);
      for (int b = 0; b < 8; b++)
        below[b] = (need_bits > 4'(b)) && !fit_table[need_bits - 4'(b)];
      for (int i = 0; i < 4; i++)
        part[i] = texel_error(residual[32*s + 8*i +: 8], ceiling[8*(s/4) +: 8], below, span);
      {error_carry[8*s +: 8], error_sum[9*s +: 9]} = compress(part[0], part[1], part[2], part[3]);
    end
  end

endmodule
