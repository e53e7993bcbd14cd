// reads of each instance, by hierarchical name, for the testbench's count of block-store reads
package fakeregfile_reads_pkg;
  int unsigned reads [string];
endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The macro gives no defined read data when one row is read and written at the same edge. Such a
  // read returns the row inverted, so that any use of it fails the bench's data checks.
  logic collide;
  assign collide = ren_in && wen_in && raddr_in == waddr_in;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= collide ? ~mem[raddr_in] : mem[raddr_in];
    end
  end

  // The design must never read and write one row at the same edge in operation. The check is armed at
  // the first edge with both ports idle, which a reset of the design brings: before it, the design's
  // flops still hold their power-up state, and a collision then only spoils data that nothing reads.
  logic armed = 1'b0;

  initial
    fakeregfile_reads_pkg::reads[$sformatf("%m")] = 0;

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
    end
    if (ren_in) begin
      fakeregfile_reads_pkg::reads[$sformatf("%m")]++;
    end
    if (armed && collide) begin
      $error("fakeregfile_64x64 %m: row %0d read and written in one cycle", raddr_in);
    end
  end

endmodule
