module decoder_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [255:0] in_data,
  input logic [511:0] in_texels,
  input logic [15:0]  in_mask,
  input logic [25:0]  in_addr,
  input logic [5:0]   in_row
);

  logic         released_valid;
  logic [511:0] released_texels;
  logic [25:0]  released_addr;
  logic [5:0]   released_row;
  logic         candidate_valid;
  logic [511:0] candidate_texels;
  logic [25:0]  candidate_addr;
  logic [5:0]   candidate_row;

  frc_decoder_r10 u_released (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .in_valid,
    .in_data,
    .in_texels,
    .in_mask,
    .in_addr,
    .in_row,
    .out_valid(released_valid),
    .out_texels(released_texels),
    .out_addr(released_addr),
    .out_row(released_row)
  );

  frc_decoder u_candidate (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .in_valid,
    .in_data,
    .in_texels,
    .in_mask,
    .in_addr,
    .in_row,
    .out_valid(candidate_valid),
    .out_texels(candidate_texels),
    .out_addr(candidate_addr),
    .out_row(candidate_row)
  );

  // ports
  // Both units start from zeros, a state that they agree on. A reset opens every clock gate, so
  // three edges of it leave each unit in a state that the same inputs also give from zeros. What is
  // proved from zeros for every input sequence therefore holds after any power-up and a reset of at
  // least three cycles.
  always_comb begin
    ports_valid: assert (candidate_valid == released_valid);
    ports_texels: assert (candidate_texels == released_texels);
    ports_addr: assert (candidate_addr == released_addr);
    ports_row: assert (candidate_row == released_row);
  end

  // lemmas, proved with the ports

  always_comb begin
    lemma_valid: assert (u_candidate.stage_valid == u_released.stage_valid);
    lemma_line: assert (u_candidate.line_payload == u_released.line_payload
      && u_candidate.line_base == u_released.line_base && u_candidate.line_texels == u_released.line_texels
      && u_candidate.line_mask == u_released.line_mask && u_candidate.line_addr == u_released.line_addr
      && u_candidate.line_row == u_released.line_row);
    lemma_code: assert (u_candidate.texels_next == u_released.texels_next
      && u_candidate.code_addr == u_released.chunk_addr && u_candidate.code_row == u_released.chunk_row);
  end

  // The release sums pairs of widths and the candidate single widths, so both are held to a running
  // sum of single widths.
  logic [6:0] running [16];

  always_comb begin
    running[0] = '0;
    for (int s = 1; s < 16; s++)
      running[s] = running[s-1] + 7'(u_released.line_width[s-1]);
  end

  for (genvar g = 0; g < 8; g++) begin : g_pair
    always_comb
      lemma_pair: assert (u_released.line_pair_width[g]
        == 5'(u_released.line_width[2*g]) + 5'(u_released.line_width[2*g+1]));
  end

  for (genvar s = 0; s < 16; s++) begin : g_subblock
    always_comb begin
      lemma_width: assert (u_candidate.line_width[s] == u_released.line_width[s]);
      lemma_shift: assert (u_candidate.line_shift[s] == u_released.line_shift[s][2:0]);
      lemma_need: assert (5'(u_released.line_width[s]) + 5'(u_released.line_shift[s]) <= 5'd8);
      lemma_chunk: assert (u_candidate.g_subblock[s].chunk == u_released.chunk_next[32*s +: 32]);
    end

    if (s > 0) begin : g_offset
      always_comb begin
        lemma_released: assert (u_released.offset[s] == running[s]);
        lemma_candidate: assert (7'(u_candidate.g_subblock[s].g_later.offset) == running[s]);
      end
    end

    // The candidate lifts the codes one stage earlier than the release, so each code of the release
    // is also formed where the candidate forms it, and where the candidate holds it.
    for (genvar i = 0; i < 4; i++) begin : g_texel
      localparam int T = 4*(s % 4) + i;
      localparam int C = s / 4;
      logic [7:0] early;
      logic [7:0] late;

      assign early = 8'({u_released.chunk_next[32*s +: 32], u_released.chunk_next[32*s +: 32]}
        >> u_released.amount_next[4*s + i]) & u_released.band_next[8*s +: 8];
      assign late = u_released.chunk_mask[T] ? u_released.chunk_texels[32*T + 8*C +: 8]
        : 8'({u_released.chunk[32*s +: 32], u_released.chunk[32*s +: 32]} >> u_released.amount[4*s + i])
          & u_released.band[8*s +: 8];

      always_comb begin
        lemma_early: assert (u_candidate.g_subblock[s].g_texel[i].lifted == early);
        lemma_late: assert (u_candidate.code[32*T + 8*C +: 8] == late);
      end
    end
  end

endmodule
