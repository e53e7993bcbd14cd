module encoder_equiv_miter #(
  parameter int LANES = 5,
  parameter string PART = "ports"  // ports, control, window or first
) (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [25:0]  in_addr,
  input logic [5:0]   in_row,
  input logic [511:0] in_texels,
  input logic         pack_room
);

  localparam int PASSES = (9 + LANES - 1) / LANES;
  localparam int LATENCY = 6 + PASSES;
  localparam bit WINDOW = PART == "window" || PART == "first";
  localparam int TAKEN = PART == "first" ? 1 : 0;

  logic         in_ready [2];
  logic         take [2];
  logic         enc_valid [2];
  logic [25:0]  enc_addr [2];
  logic [5:0]   enc_row [2];
  logic [31:0]  enc_base [2];
  logic [63:0]  enc_need [2];
  logic [3:0]   enc_cap [2];
  logic [15:0]  enc_extra [2];
  logic [63:0]  enc_width [2];
  logic [511:0] enc_codes [2];
  logic [511:0] enc_codes_wide [2];

  // cycle count
  logic [3:0] step = '0;

  always_ff @(posedge clk)
    step <= step + 4'(step != '1);

  // in a window a block is taken in cycle TAKEN, and no reset follows until it leaves
  logic run_n;
  logic offer;
  logic room;

  if (WINDOW) begin : g_window_inputs
    assign run_n = step >= TAKEN && step < TAKEN + LATENCY ? 1'b1 : rst_n;
    assign offer = step == TAKEN ? 1'b1 : in_valid;
    assign room = step == TAKEN ? 1'b1 : pack_room;
  end else begin : g_inputs
    assign run_n = rst_n;
    assign offer = in_valid;
    assign room = pack_room;
  end

  frc_encoder_r10 #(.LANES(LANES)) u_old (
    .clk, .rst_n(run_n), .scan_en(1'b0), .in_valid(offer), .in_ready(in_ready[0]), .in_addr, .in_row, .in_texels,
    .pack_room(room), .take(take[0]), .enc_valid(enc_valid[0]), .enc_addr(enc_addr[0]), .enc_row(enc_row[0]),
    .enc_base(enc_base[0]), .enc_need(enc_need[0]), .enc_cap(enc_cap[0]), .enc_extra(enc_extra[0]),
    .enc_width(enc_width[0]), .enc_codes(enc_codes[0]), .enc_codes_wide(enc_codes_wide[0])
  );

  frc_encoder #(.LANES(LANES)) u_new (
    .clk, .rst_n(run_n), .scan_en(1'b0), .in_valid(offer), .in_ready(in_ready[1]), .in_addr, .in_row, .in_texels,
    .pack_room(room), .take(take[1]), .enc_valid(enc_valid[1]), .enc_addr(enc_addr[1]), .enc_row(enc_row[1]),
    .enc_base(enc_base[1]), .enc_need(enc_need[1]), .enc_cap(enc_cap[1]), .enc_extra(enc_extra[1]),
    .enc_width(enc_width[1]), .enc_codes(enc_codes[1]), .enc_codes_wide(enc_codes_wide[1])
  );

  // reset in the first cycle, then free
  if (PART != "window") begin : g_reset
    always_comb begin
      if (step == '0)
        assume (!rst_n);
    end
  end

  // control ports in every cycle
  if (!WINDOW) begin : g_control_ports
    always_comb begin
      if (step != '0) begin
        ap_in_ready: assert (in_ready[0] == in_ready[1]);
        ap_take: assert (take[0] == take[1]);
        ap_enc_valid: assert (enc_valid[0] == enc_valid[1]);
      end
    end
  end

  // data ports only while enc_valid is high, because the packer reads them only then
  if (PART != "control") begin : g_data_ports
    logic compared;

    assign compared = enc_valid[0] && (WINDOW ? step == TAKEN + LATENCY : step != '0);

    always_comb begin
      if (compared) begin
        ap_enc_addr: assert (enc_addr[0] == enc_addr[1]);
        ap_enc_row: assert (enc_row[0] == enc_row[1]);
        ap_enc_base: assert (enc_base[0] == enc_base[1]);
        ap_enc_need: assert (enc_need[0] == enc_need[1]);
        ap_enc_cap: assert (enc_cap[0] == enc_cap[1]);
        ap_enc_extra: assert (enc_extra[0] == enc_extra[1]);
        ap_enc_width: assert (enc_width[0] == enc_width[1]);
        ap_enc_codes: assert (enc_codes[0] == enc_codes[1]);
        ap_enc_codes_wide: assert (enc_codes_wide[0] == enc_codes_wide[1]);
      end
    end
  end

  // A block reaches enc_valid LATENCY cycles after its take, with no reset in between, and with
  // gap at zero in both copies in the cycle of the take. That cycle starts a window.
  if (PART == "control") begin : g_history
    logic [LATENCY-1:0] taken = '0;
    logic [LATENCY-1:0] running = '0;

    always_ff @(posedge clk) begin
      taken <= {taken[LATENCY-2:0], in_valid && pack_room && u_old.gap == '0 && u_new.gap == '0};
      running <= {running[LATENCY-2:0], rst_n};
    end

    always_comb begin
      if (step != '0 && enc_valid[0])
        ap_window: assert (taken[LATENCY-1] && &running);
    end
  end

  if (PART == "window") begin : g_start
    always_comb begin
      if (step == '0)
        assume (u_old.gap == '0 && u_new.gap == '0);
    end
  end

endmodule
