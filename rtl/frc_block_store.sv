module frc_block_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [5:0]   write_row,
  input  logic [1:0]   write_quad,
  input  logic [3:0]   write_mask,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [511:0] read_texels
);

  logic         command_valid;
  logic [5:0]   command_row;
  logic [1:0]   command_quad;
  logic [3:0]   command_mask;
  logic [127:0] command_data;
  logic         read_done;
  logic [7:0][63:0] read_data;
  logic         read_clk;

  // write command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      command_valid <= write_valid;
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= write_row;
    command_quad <= write_quad;
    command_mask <= write_mask;
    command_data <= write_data;
  end

  // macro k holds texels 2k and 2k+1, so a quad goes to macros 2q and 2q+1
  for (genvar k = 0; k < 8; k++) begin : g_macro
    localparam int HALF = k % 2;

    frc_ram_2p64x64 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_row(read_row),
      .read_data(read_data[k]),
      .write_enable(command_valid && command_quad == 2'(k / 2) && command_mask[2 * HALF +: 2] != 2'd0),
      .write_row(command_row),
      .write_data(command_data[64 * HALF +: 64]),
      .write_mask({{32{command_mask[2 * HALF + 1]}}, {32{command_mask[2 * HALF]}}})
    );
  end

  // read register
  frc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_done) begin
      read_texels <= read_data;
    end
  end

endmodule
