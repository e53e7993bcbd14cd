// release 1.0's encoder at c8f42b1, renamed for the proof

module frc_encoder_r10 #(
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
  logic [127:0] span_next;
  logic [63:0] need_next;
  logic lanes_clk;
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
      for (int b = 0; b < 8; b++)
        span_next[8*s + b] = |(spread >> b);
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

  // cost lanes, each with its own copy of the load strobe
  logic [LANES-1:0] lane_load;
  logic [511:0] lane_residual [LANES];
  logic [143:0] lane_sum [LANES];
  logic [127:0] lane_carry [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_load <= '0;
    else
      lane_load <= {LANES{take_valid}};
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    frc_cost_lane_r10 #(
      .LANE(j),
      .LANES(LANES)
    ) u_lane (
      .clk,
      .rst_n,
      .scan_en,
      .load(lane_load[j]),
      .advance,
      .scoring,
      .residual_in(residual_next),
      .ceiling_in(~base),
      .span_in(span_next),
      .residual(lane_residual[j]),
      .error_sum(lane_sum[j]),
      .error_carry(lane_carry[j])
    );
  end

  // bits used at each candidate width, the sum of min(need, width) over the subblocks; the
  // widths of the first pass are summed as it scores, the others over two cycles
  function automatic logic [5:0] group_used(logic [15:0] needs, logic [3:0] width);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++)
      sum = sum + 6'((needs[4*i +: 4] < width) ? needs[4*i +: 4] : width);
    return sum;
  endfunction

  logic first_scoring;
  logic used_clk;
  logic [7:0] used [9];

  assign first_scoring = scoring && (pass == '0);
  assign used[0] = '0;

  frc_clock_gate u_used_gate (
    .clk,
    .enable(first_scoring),
    .rst_n,
    .scan_en,
    .gated_clk(used_clk)
  );

  for (genvar k = 1; k < LANES && k < 9; k++) begin : g_used_first
    logic [7:0] used_q;

    always_ff @(posedge used_clk)
      used_q <= 8'(group_used(need[15:0], 4'(k))) + 8'(group_used(need[31:16], 4'(k))) + 8'(group_used(need[47:32], 4'(k))) + 8'(group_used(need[63:48], 4'(k)));

    assign used[k] = used_q;
  end

  if (LANES < 9) begin : g_used_late
    logic late_valid;
    logic late_clk;

    always_ff @(posedge clk) begin
      if (!rst_n)
        late_valid <= 1'b0;
      else
        late_valid <= first_scoring;
    end

    frc_clock_gate u_late_gate (
      .clk,
      .enable(late_valid),
      .rst_n,
      .scan_en,
      .gated_clk(late_clk)
    );

    for (genvar k = LANES; k < 9; k++) begin : g_width
      logic [5:0] group [4];
      logic [7:0] used_q;

      always_ff @(posedge used_clk)
        for (int q = 0; q < 4; q++)
          group[q] <= group_used(need[16*q +: 16], 4'(k));

      always_ff @(posedge late_clk)
        used_q <= 8'(group[0]) + 8'(group[1]) + 8'(group[2]) + 8'(group[3]);

      assign used[k] = used_q;
    end
  end

  // widest candidate that fits, carried across passes; only a select here, because the lanes
  // are far apart
  logic choose_valid;
  logic [PASS_BITS-1:0] choose_pass;
  logic [7:0] candidate_used [LANES];
  logic [LANES:0] fits;
  logic [143:0] pick_sum;
  logic [127:0] pick_carry;
  logic [3:0] pick_cap;
  logic [5:0] pick_spare;
  logic best_clk;
  logic [143:0] best_sum;
  logic [127:0] best_carry;
  logic [3:0] best_cap;
  logic [5:0] best_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_valid <= 1'b0;
      choose_pass <= '0;
    end else begin
      choose_valid <= scoring;
      choose_pass <= pass;
    end
  end

  always_comb begin
    fits[LANES] = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      candidate_used[j] = '0;
      for (int p = 0; p < PASSES; p++)
        if (choose_pass == PASS_BITS'(p) && p * LANES + j <= 8)
          candidate_used[j] = used[(p * LANES + j <= 8) ? p * LANES + j : 0];
      fits[j] = (pass_first(choose_pass) + 4'(j) <= 4'd8) && (candidate_used[j] <= 8'd35);
    end
    pick_sum = '0;
    pick_carry = '0;
    pick_cap = '0;
    pick_spare = '0;
    for (int j = 0; j < LANES; j++) begin
      if (fits[j] && !fits[j+1]) begin
        pick_sum = pick_sum | lane_sum[j];
        pick_carry = pick_carry | lane_carry[j];
        pick_cap = pick_cap | (pass_first(choose_pass) + 4'(j));
        pick_spare = pick_spare | (6'd35 - candidate_used[j][5:0]);
      end
    end
  end

  frc_clock_gate u_best_gate (
    .clk,
    .enable(choose_valid && fits[0]),
    .rst_n,
    .scan_en,
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sum <= pick_sum;
    best_carry <= pick_carry;
    best_cap <= pick_cap;
    best_spare <= pick_spare;
  end

  // residuals held until the cap is known
  logic hold_clk;
  logic [511:0] hold_residual;
  logic [63:0] hold_need;
  logic [31:0] hold_base;
  logic [25:0] hold_addr;
  logic [5:0] hold_row;
  logic [511:0] residual;
  logic [63:0] final_need;
  logic [31:0] final_base;
  logic [25:0] final_addr;
  logic [5:0] final_row;

  frc_clock_gate u_hold_gate (
    .clk,
    .enable(last_pass),
    .rst_n,
    .scan_en,
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_residual <= lane_residual[0];
    hold_need <= need;
    hold_base <= lanes_base;
    hold_addr <= lanes_addr;
    hold_row <= lanes_row;
  end

  // with a single pass the next block reaches the hold register a cycle before the cap is known
  generate
    if (PASSES == 1) begin : g_second_hold
      logic second_clk;
      logic second_load;

      always_ff @(posedge clk) begin
        if (!rst_n)
          second_load <= 1'b0;
        else
          second_load <= last_pass;
      end

      frc_clock_gate u_second_gate (
        .clk,
        .enable(second_load),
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
  logic [159:0] best_error;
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
      rank_valid <= choose_valid && (choose_pass == LAST_PASS);
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] shift;
      capped[s] = final_need[4*s +: 4] > best_cap;
      shift = capped[s] ? final_need[4*s +: 4] - best_cap : 4'd0;
      width[4*s +: 4] = capped[s] ? best_cap : final_need[4*s +: 4];
      for (int i = 0; i < 4; i++)
        {codes_wide[32*s + 8*i +: 8], codes[32*s + 8*i +: 8]} = quantize_pair(residual[32*s + 8*i +: 8], shift, width[4*s +: 4]);
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++)
      best_error[10*s +: 10] = 10'(best_sum[9*s +: 9]) + {1'b0, best_carry[8*s +: 8], 1'b0};
    for (int s = 1; s < 16; s++)
      for (int t = 0; t < s; t++)
        order_next[pair_index(t, s)] = best_error[10*t +: 10] >= best_error[10*s +: 10];
  end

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
    staged_spare <= best_spare;
    staged_addr <= final_addr;
    staged_row <= final_row;
    staged_base <= final_base;
    staged_need <= final_need;
    staged_cap <= best_cap;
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

module frc_cost_lane_r10 #(
  parameter int LANE = 0,
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         advance,
  input  logic         scoring,
  input  logic [511:0] residual_in,
  input  logic [31:0]  ceiling_in,
  input  logic [127:0] span_in,
  output logic [511:0] residual,
  output logic [143:0] error_sum,
  output logic [127:0] error_carry
);

  // error of residual r at shift h, given as its mask of low bits. A code that rounds up past 255
  // decodes to 255, so the error is then 255 - v, which is below 2^(h-1) <= 64.
  function automatic logic [7:0] texel_error(logic [7:0] r, logic [7:0] ceiling, logic [7:0] below, logic [7:0] span);
    logic [7:0] top;
    logic [7:0] lower;
    logic up;
    logic clamp;
    logic [5:0] headroom;
    top = below & ~(below >> 1);
    up = |(r & top) && !(&(r | below | ~span));
    clamp = ((r ^ ceiling) & ~below) == 8'd0;
    headroom = ceiling[5:0] - r[5:0];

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

  // four errors as {carry, sum} worth sum + 2 * carry; the encoder does the carry propagate add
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

  logic copy_clk;
  logic mask_clk;
  logic score_clk;
  logic [31:0] ceiling;
  logic [127:0] span;
  logic [127:0] below;
  logic [143:0] sum_next;
  logic [127:0] carry_next;

  // block register copy
  frc_clock_gate u_copy_gate (
    .clk,
    .enable(load),
    .rst_n,
    .scan_en,
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    residual <= residual_in;
    ceiling <= ceiling_in;
    span <= span_in;
  end

  // low bits of the pass, which are the span moved down by the candidate width
  frc_clock_gate u_mask_gate (
    .clk,
    .enable(load | advance),
    .rst_n,
    .scan_en,
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (load)
        below[8*s +: 8] <= span_in[8*s +: 8] >> LANE;
      else
        below[8*s +: 8] <= below[8*s +: 8] >> LANES;
    end
  end

  // texel errors in carry save form
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [7:0] part [4];
      for (int i = 0; i < 4; i++)
        part[i] = texel_error(residual[32*s + 8*i +: 8], ceiling[8*(s/4) +: 8], below[8*s +: 8], span[8*s +: 8]);
      {carry_next[8*s +: 8], sum_next[9*s +: 9]} = compress(part[0], part[1], part[2], part[3]);
    end
  end

  frc_clock_gate u_score_gate (
    .clk,
    .enable(scoring),
    .rst_n,
    .scan_en,
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    error_sum <= sum_next;
    error_carry <= carry_next;
  end

endmodule
