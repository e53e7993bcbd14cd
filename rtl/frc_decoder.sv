module frc_decoder
  import frc_decoder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [511:0] in_texels,
  input  logic [15:0]  in_mask,
  input  logic [25:0]  in_addr,
  input  logic [5:0]   in_row,
  output logic         out_valid,
  output logic [511:0] out_texels,
  output logic [25:0]  out_addr,
  output logic [5:0]   out_row
);

  function automatic logic [7:0] low_bits(logic [3:0] count);
    return 8'((9'd1 << count) - 9'd1);
  endfunction

  // widths, shifts and offsets from the header
  logic [3:0] cap;
  logic [3:0] width_next [16];
  logic [2:0] shift_next [16];
  logic [6:0] offset_next [16];

  // A cap above 8 acts as 8 without a clamp, since no clamped need exceeds it. A shift of 8
  // comes only with width 0, which leaves no code bit, so its low three bits are enough.
  always_comb begin
    cap = in_data[99:96];
    for (int s = 0; s < 16; s++) begin
      logic [3:0] need;
      logic capped;
      need = (in_data[32 + 4*s +: 4] > 4'd8) ? 4'd8 : in_data[32 + 4*s +: 4];
      capped = need > cap;
      width_next[s] = (capped ? cap : need) + 4'(capped && in_data[100 + s]);
      shift_next[s] = 3'(need - width_next[s]);
    end
    offset_next[0] = '0;
    for (int s = 1; s < 16; s++)
      offset_next[s] = offset_next[s-1] + 7'(width_next[s-1]);
  end

  logic line_clk;
  logic line_valid;
  logic [139:0] line_payload;
  logic [31:0] line_base;
  logic [3:0] line_width [16];
  logic [2:0] line_shift [16];
  logic [511:0] line_texels;
  logic [15:0] line_mask;
  logic [25:0] line_addr;
  logic [5:0] line_row;

  frc_clock_gate u_line_gate (
    .clk,
    .enable(in_valid),
    .rst_n,
    .scan_en,
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_payload <= in_data[255:116];
    line_base <= in_data[31:0];
    line_width <= width_next;
    line_shift <= shift_next;
    line_texels <= in_texels;
    line_mask <= in_mask;
    line_addr <= in_addr;
    line_row <= in_row;
  end

  // codes at their shifts, with zeros past the line, in texel order
  // A written texel takes its own value in place of its code, since the merge reads only one of them.
  logic [511:0] code_next;

  for (genvar s = 0; s < 16; s++) begin : g_subblock
    logic [31:0] chunk;
    logic [3:0] width;

    // subblock s starts at most 32s bits into the payload
    if (s == 0) begin : g_first
      assign chunk = line_payload[31:0];
    end else begin : g_later
      localparam int OFFSET_BITS = $clog2(8*s + 1);
      logic [OFFSET_BITS-1:0] offset;

      always_ff @(posedge line_clk)
        offset <= OFFSET_BITS'(offset_next[s]);

      assign chunk = 32'(line_payload >> {offset, 2'b00});
    end

    // no width exceeds 8, so the selects below have nine cases
    assign width = line_width[s][3] ? 4'd8 : {1'b0, line_width[s][2:0]};

    for (genvar i = 0; i < 4; i++) begin : g_texel
      localparam int T = 4*(s % 4) + i;
      localparam int C = s / 4;
      logic [7:0] lifted;

      assign lifted = 8'(((chunk >> (i*width)) & 32'(low_bits(width))) << line_shift[s]);
      assign code_next[32*T + 8*C +: 8] = line_mask[T] ? line_texels[32*T + 8*C +: 8] : lifted;
    end
  end

  logic code_clk;
  logic code_valid;
  logic [511:0] code;
  logic [31:0] code_base;
  logic [15:0] code_mask;
  logic [25:0] code_addr;
  logic [5:0] code_row;

  frc_clock_gate u_code_gate (
    .clk,
    .enable(line_valid),
    .rst_n,
    .scan_en,
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code <= code_next;
    code_base <= line_base;
    code_mask <= line_mask;
    code_addr <= line_addr;
    code_row <= line_row;
  end

  // texel values, clamped, merged under the mask
  logic [511:0] texels_next;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      for (int c = 0; c < 4; c++) begin
        logic [8:0] value;
        value = 9'(code_base[8*c +: 8]) + 9'(code[32*t + 8*c +: 8]);
        if (code_mask[t])
          texels_next[32*t + 8*c +: 8] = code[32*t + 8*c +: 8];
        else
          texels_next[32*t + 8*c +: 8] = value[8] ? 8'hff : value[7:0];
      end
    end
  end

  logic out_clk;

  frc_clock_gate u_out_gate (
    .clk,
    .enable(code_valid),
    .rst_n,
    .scan_en,
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_texels <= texels_next;
    out_addr <= code_addr;
    out_row <= code_row;
  end

  // one valid per stage, the last is out_valid
  logic [DECODE_CYCLES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DECODE_CYCLES-2:0], in_valid};
  end

  assign line_valid = stage_valid[0];
  assign code_valid = stage_valid[1];
  assign out_valid = stage_valid[2];

endmodule
