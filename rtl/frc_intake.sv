module frc_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ls_valid,
  output logic         ls_ready,
  input  logic [25:0]  ls_addr,
  input  logic [1:0]   ls_quad,
  input  logic [3:0]   ls_mask,
  input  logic [127:0] ls_data,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [25:0]  write_addr,
  output logic [1:0]   write_quad,
  output logic [3:0]   write_mask,
  output logic [127:0] write_data,
  output logic         empty,
  output logic         ev_write,
  output logic         ev_stall
);

  localparam int DEPTH = 2;

  logic         port_valid;
  logic         port_ready;
  logic [25:0]  port_addr;
  logic [1:0]   port_quad;
  logic [3:0]   port_mask;
  logic [127:0] port_data;
  logic         taken;
  logic         arrival;

  logic [25:0]  buffer_addr [DEPTH];
  logic [1:0]   buffer_quad [DEPTH];
  logic [3:0]   buffer_mask [DEPTH];
  logic [127:0] buffer_data [DEPTH];
  logic         read_pointer;
  logic         write_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         buffer_clk;

  // port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= ls_valid;
      port_ready <= ls_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= ls_addr;
    port_quad <= ls_quad;
    port_mask <= ls_mask;
    port_data <= ls_data;
  end

  assign taken = port_valid && port_ready;
  assign ev_write = taken;
  assign ev_stall = port_valid && !port_ready;

  // a write with an empty mask is counted and then dropped
  assign arrival = taken && port_mask != 4'd0;

  // skid buffer, bypassed while empty
  assign write_valid = count != 2'd0 || arrival;
  assign write_addr = count != 2'd0 ? buffer_addr[read_pointer] : port_addr;
  assign write_quad = count != 2'd0 ? buffer_quad[read_pointer] : port_quad;
  assign write_mask = count != 2'd0 ? buffer_mask[read_pointer] : port_mask;
  assign write_data = count != 2'd0 ? buffer_data[read_pointer] : port_data;

  assign pop = count != 2'd0 && write_ready;
  assign push = arrival && !(count == 2'd0 && write_ready);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  frc_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(push),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (push) begin
      buffer_addr[write_pointer] <= port_addr;
      buffer_quad[write_pointer] <= port_quad;
      buffer_mask[write_pointer] <= port_mask;
      buffer_data[write_pointer] <= port_data;
    end
  end

  // ready
  // The write taken at this edge and the one taken at the next may both
  // still land in the buffer, so ready stays high only with room for two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_ready <= 1'b0;
    end else begin
      ls_ready <= {1'b0, count_next} + {2'd0, ls_ready} + 3'd1 <= 3'(DEPTH);
    end
  end

  assign empty = count == 2'd0 && !arrival;

  no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(count == 2'(DEPTH) && push && !pop)
  );

endmodule
