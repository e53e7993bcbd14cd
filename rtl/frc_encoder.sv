module frc_encoder #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [25:0]  in_addr,
  input  logic [5:0]   in_row,
  input  logic [511:0] in_texels,
  input  logic         pack_room,
  output logic         take,
  output logic         enc_valid,
  output logic [25:0]  enc_addr,
  output logic [5:0]   enc_row,
  output logic [31:0]  enc_base,
  output logic [63:0]  enc_need,
  output logic [3:0]   enc_cap,
  output logic [15:0]  enc_extra,
  output logic [63:0]  enc_width,
  output logic [511:0] enc_codes,
  output logic [511:0] enc_codes_wide
);

  localparam int PASSES = (9 + LANES - 1) / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);

  function automatic logic [7:0] min4(logic [7:0] a, logic [7:0] b, logic [7:0] c, logic [7:0] d);
    logic ab;
    logic ac;
    logic ad;
    logic bc;
    logic bd;
    logic cd;
    ab = a <= b;
    ac = a <= c;
    ad = a <= d;
    bc = b <= c;
    bd = b <= d;
    cd = c <= d;
    return ({8{ab & ac & ad}} & a) | ({8{!ab & bc & bd}} & b) | ({8{!ac & !bc & cd}} & c) | ({8{!ad & !bd & !cd}} & d);
  endfunction

  function automatic logic [3:0] bit_length(logic [7:0] value);
    logic [3:0] length;
    length = '0;
    for (int b = 0; b < 8; b++)
      if (value[b])
        length = 4'(b + 1);
    return length;
  endfunction

  function automatic logic [7:0] low_bits(logic [3:0] count);
    return 8'((9'd1 << count) - 9'd1);
  endfunction

  // codes at shift h and at h - 1 come from one shift, and the second is used only where h >= 1
  function automatic logic [15:0] quantize_pair(logic [7:0] residual, logic [3:0] shift, logic [3:0] width);
    logic [9:0] kept;
    logic [7:0] top;
    logic full;
    kept = {residual, 2'b00} >> shift;
    top = kept[9:2];
    full = &(top | ~low_bits(width));
    return {kept[8:1] + 8'(kept[0] && !(full && kept[1])), top + 8'(kept[1] && !full)};
  endfunction

  // candidate width scored by lane 0 in a pass
  function automatic logic [3:0] pass_first(logic [PASS_BITS-1:0] pass);
    logic [3:0] first;
    logic [3:0] step;
    first = '0;
    step = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (pass == PASS_BITS'(p))
        first = step;
      step = step + 4'(LANES);
    end
    return first;
  endfunction

  // one block every PASSES cycles, while the packer has room
  logic [PASS_BITS-1:0] gap;

  assign in_ready = (gap == '0) && pack_room;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gap <= '0;
    else if (take)
      gap <= LAST_PASS;
    else if (gap != '0)
      gap <= gap - 1'b1;
  end

  // input register
  logic take_clk;
  logic take_valid;
  logic [511:0] block;
  logic [25:0] block_addr;
  logic [5:0] block_row;

  frc_clock_gate u_take_gate (
    .clk,
    .enable(take),
    .rst_n,
    .scan_en,
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    block <= in_texels;
    block_addr <= in_addr;
    block_row <= in_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      take_valid <= 1'b0;
    else
      take_valid <= take;
  end

  // channel bases
  logic base_clk;
  logic base_valid;
  logic [31:0] base_next;
  logic [31:0] base;
  logic [511:0] base_block;
  logic [25:0] base_addr;
  logic [5:0] base_row;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] quad_min [4];
      for (int q = 0; q < 4; q++)
        quad_min[q] = min4(block[128*q + 8*c +: 8], block[128*q + 32 + 8*c +: 8], block[128*q + 64 + 8*c +: 8], block[128*q + 96 + 8*c +: 8]);
      base_next[8*c +: 8] = min4(quad_min[0], quad_min[1], quad_min[2], quad_min[3]);
    end
  end

  frc_clock_gate u_base_gate (
    .clk,
    .enable(take_valid),
    .rst_n,
    .scan_en,
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= base_next;
    base_addr <= block_addr;
    base_row <= block_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      base_valid <= 1'b0;
    else
      base_valid <= take_valid;
  end

  // the input register holds for a whole pass period unless there is a single pass
  generate
    if (PASSES == 1) begin : g_base_copy
      always_ff @(posedge base_clk)
        base_block <= block;
    end else begin : g_base_shared
      assign base_block = block;
    end
  endgenerate

  // residuals and needs
  logic [511:0] residual_next;
  logic [63:0] need_next;
  logic lanes_clk;
  logic [511:0] pass_residual;
  logic [63:0] need;
  logic [31:0] lanes_base;
  logic [25:0] lanes_addr;
  logic [5:0] lanes_row;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [7:0] spread;
      spread = '0;
      for (int i = 0; i < 4; i++) begin
        logic [7:0] value;
        logic [7:0] residual_value;
        value = base_block[128*(s%4) + 32*i + 8*(s/4) +: 8];
        residual_value = value - base[8*(s/4) +: 8];
        residual_next[32*s + 8*i +: 8] = residual_value;
        spread = spread | residual_value;
      end
      need_next[4*s +: 4] = bit_length(spread);
    end
  end

  frc_clock_gate u_lanes_gate (
    .clk,
    .enable(base_valid),
    .rst_n,
    .scan_en,
    .gated_clk(lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    pass_residual <= residual_next;
    need <= need_next;
    lanes_base <= base;
    lanes_addr <= base_addr;
    lanes_row <= base_row;
  end

  // pass sequence
  logic scoring;
  logic [PASS_BITS-1:0] pass;
  logic advance;
  logic last_pass;

  assign advance = scoring && (pass != LAST_PASS);
  assign last_pass = scoring && (pass == LAST_PASS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoring <= 1'b0;
      pass <= '0;
    end else if (base_valid) begin
      scoring <= 1'b1;
      pass <= '0;
    end else if (advance) begin
      pass <= pass + 1'b1;
    end else begin
      scoring <= 1'b0;
    end
  end

  // cost lanes, one candidate width each in a pass, scored by the bits that it uses
  logic [7:0] lane_used [LANES];
  logic [LANES-1:0] fits;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    frc_cost_lane u_lane (
      .need,
      .width(pass_first(pass) + 4'(j)),
      .used(lane_used[j])
    );

    assign fits[j] = lane_used[j] <= 8'd35;
  end

  // fit of every candidate width, bit k for width k, written pass by pass. The sums rise with the
  // width, so the fits form a prefix and the cap is the widest width set.
  logic [8:0] fit_widths;

  for (genvar p = 0; p < PASSES; p++) begin : g_fit
    logic fit_clk;

    frc_clock_gate u_fit_gate (
      .clk,
      .enable(scoring && pass == PASS_BITS'(p)),
      .rst_n,
      .scan_en,
      .gated_clk(fit_clk)
    );

    for (genvar j = 0; j < LANES && p * LANES + j <= 8; j++) begin : g_width
      always_ff @(posedge fit_clk)
        fit_widths[p * LANES + j] <= fits[j];
    end
  end

  // the block whose passes have ended, held while its errors are ranked
  logic hold_clk;
  logic [511:0] hold_residual;
  logic [63:0] hold_need;
  logic [31:0] hold_base;
  logic [25:0] hold_addr;
  logic [5:0] hold_row;

  frc_clock_gate u_hold_gate (
    .clk,
    .enable(last_pass),
    .rst_n,
    .scan_en,
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_residual <= pass_residual;
    hold_need <= need;
    hold_base <= lanes_base;
    hold_addr <= lanes_addr;
    hold_row <= lanes_row;
  end

  // errors at the cap
  logic error_valid;
  logic error_clk;
  logic [3:0] cap_next;
  logic [143:0] error_sum_next;
  logic [127:0] error_carry_next;
  logic [3:0] error_cap;
  logic [143:0] error_sum;
  logic [127:0] error_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_valid <= 1'b0;
    else
      error_valid <= last_pass;
  end

  always_comb begin
    cap_next = '0;
    for (int k = 1; k <= 8; k++)
      if (fit_widths[k])
        cap_next = 4'(k);
  end

  frc_cap_error u_cap_error (
    .residual(hold_residual),
    .need(hold_need),
    .ceiling(~hold_base),
    .fit_widths,
    .error_sum(error_sum_next),
    .error_carry(error_carry_next)
  );

  frc_clock_gate u_error_gate (
    .clk,
    .enable(error_valid),
    .rst_n,
    .scan_en,
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_cap <= cap_next;
    error_sum <= error_sum_next;
    error_carry <= error_carry_next;
  end

  // with a single pass the next block reaches the hold register while this one is ranked
  logic [511:0] residual;
  logic [63:0] final_need;
  logic [31:0] final_base;
  logic [25:0] final_addr;
  logic [5:0] final_row;
  logic [3:0] final_cap;
  logic [7:0] cap_used;

  assign final_cap = error_cap;

  generate
    if (PASSES == 1) begin : g_second_hold
      logic second_clk;

      frc_clock_gate u_second_gate (
        .clk,
        .enable(error_valid),
        .rst_n,
        .scan_en,
        .gated_clk(second_clk)
      );

      always_ff @(posedge second_clk) begin
        residual <= hold_residual;
        final_need <= hold_need;
        final_base <= hold_base;
        final_addr <= hold_addr;
        final_row <= hold_row;
      end
    end else begin : g_one_hold
      assign residual = hold_residual;
      assign final_need = hold_need;
      assign final_base = hold_base;
      assign final_addr = hold_addr;
      assign final_row = hold_row;
    end
  endgenerate

  // final codes, and the subblock order by error at the cap; ties go to the lower index, so
  // order bit (t, s) with t < s says that t ranks ahead of s
  function automatic int pair_index(int t, int s);
    return s * (s - 1) / 2 + t;
  endfunction

  logic rank_valid;
  logic [15:0] capped;
  logic [63:0] width;
  logic [511:0] codes;
  logic [511:0] codes_wide;
  logic [159:0] cap_error;
  logic [119:0] order_next;
  logic rank_clk;
  logic [119:0] order;
  logic [15:0] staged_capped;
  logic [5:0] staged_spare;
  logic [25:0] staged_addr;
  logic [5:0] staged_row;
  logic [31:0] staged_base;
  logic [63:0] staged_need;
  logic [3:0] staged_cap;
  logic [63:0] staged_width;
  logic [511:0] staged_codes;
  logic [511:0] staged_codes_wide;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rank_valid <= 1'b0;
    else
      rank_valid <= error_valid;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] shift;
      capped[s] = final_need[4*s +: 4] > final_cap;
      shift = capped[s] ? final_need[4*s +: 4] - final_cap : 4'd0;
      width[4*s +: 4] = capped[s] ? final_cap : final_need[4*s +: 4];
      for (int i = 0; i < 4; i++)
        {codes_wide[32*s + 8*i +: 8], codes[32*s + 8*i +: 8]} = quantize_pair(residual[32*s + 8*i +: 8], shift, width[4*s +: 4]);
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++)
      cap_error[10*s +: 10] = 10'(error_sum[9*s +: 9]) + {1'b0, error_carry[8*s +: 8], 1'b0};
    for (int s = 1; s < 16; s++)
      for (int t = 0; t < s; t++)
        order_next[pair_index(t, s)] = cap_error[10*t +: 10] >= cap_error[10*s +: 10];
  end

  // bits used at the cap, which leave the leftover
  frc_cost_lane u_cap_used (
    .need(final_need),
    .width(final_cap),
    .used(cap_used)
  );

  frc_clock_gate u_rank_gate (
    .clk,
    .enable(rank_valid),
    .rst_n,
    .scan_en,
    .gated_clk(rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    order <= order_next;
    staged_capped <= capped;
    staged_spare <= 6'd35 - cap_used[5:0];
    staged_addr <= final_addr;
    staged_row <= final_row;
    staged_base <= final_base;
    staged_need <= final_need;
    staged_cap <= final_cap;
    staged_width <= width;
    staged_codes <= codes;
    staged_codes_wide <= codes_wide;
  end

  // leftover bits to the capped subblocks ranked highest
  logic extra_valid;
  logic [15:0] extra;
  logic extra_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      extra_valid <= 1'b0;
    else
      extra_valid <= rank_valid;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [4:0] count;
      count = '0;
      for (int t = 0; t < 16; t++) begin
        if (t < s)
          count = count + 5'(staged_capped[t] && order[pair_index(t, s)]);
        else if (t > s)
          count = count + 5'(staged_capped[t] && !order[pair_index(s, t)]);
      end
      extra[s] = staged_capped[s] && ({1'b0, count} < staged_spare);
    end
  end

  frc_clock_gate u_extra_gate (
    .clk,
    .enable(extra_valid),
    .rst_n,
    .scan_en,
    .gated_clk(extra_clk)
  );

  always_ff @(posedge extra_clk)
    enc_extra <= extra;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enc_valid <= 1'b0;
    else
      enc_valid <= extra_valid;
  end

  // the codes stay in place for the packer while the next block is ranked, unless blocks come
  // every cycle
  generate
    if (PASSES == 1) begin : g_codes_copy
      always_ff @(posedge extra_clk) begin
        enc_addr <= staged_addr;
        enc_row <= staged_row;
        enc_base <= staged_base;
        enc_need <= staged_need;
        enc_cap <= staged_cap;
        enc_width <= staged_width;
        enc_codes <= staged_codes;
        enc_codes_wide <= staged_codes_wide;
      end
    end else begin : g_codes_shared
      always_ff @(posedge clk) begin
        if (rst_n)
          assert (!(rank_valid && extra_valid));
      end

      assign enc_addr = staged_addr;
      assign enc_row = staged_row;
      assign enc_base = staged_base;
      assign enc_need = staged_need;
      assign enc_cap = staged_cap;
      assign enc_width = staged_width;
      assign enc_codes = staged_codes;
      assign enc_codes_wide = staged_codes_wide;
    end
  endgenerate

endmodule
