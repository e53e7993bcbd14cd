`timescale 1ns/1ps

module frc_ram_tb;

  localparam int ROWS = 64;
  localparam int CYCLES = 20000;
  localparam int RESET_CYCLES = 4;
  localparam int SHIFT_CYCLES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        read_enable = 1'b0;
  logic [5:0]  read_row = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [5:0]  write_row = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;

  logic         enable = 1'b0;
  logic         single_write = 1'b0;
  logic [5:0]   row = '0;
  logic [255:0] single_data = '0;
  logic [255:0] single_read;

  frc_ram_2p64x64 u_two_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  frc_ram_sp64x256 u_single_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .write_enable(single_write),
    .row(row),
    .write_data(single_data),
    .read_data(single_read)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int reads = 0;
  int single_reads = 0;
  logic [63:0]  model [ROWS];
  logic [255:0] single_model [ROWS];
  logic [63:0]  expected = '0;
  logic [255:0] single_expected = '0;
  bit           checking = 1'b0;

  function automatic logic [255:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // reference
  // read data is taken at the edge, before that edge's write
  always @(posedge clk) begin
    if (checking && read_data !== expected) begin
      errors++;
      $error("two-port read gave %h, expected %h", read_data, expected);
    end
    if (checking && single_read !== single_expected) begin
      errors++;
      $error("single-port read gave %h, expected %h", single_read, single_expected);
    end

    if (read_enable) begin
      expected = model[read_row];
      reads++;
    end
    if (write_enable) begin
      model[write_row] = (model[write_row] & ~write_mask) | (write_data & write_mask);
    end

    if (enable && single_write) begin
      single_model[row] = single_data;
    end else if (enable) begin
      single_expected = single_model[row];
      single_reads++;
    end
  end

  // macro clock pins: 0 rclk, 1 wclk, 2 return buffer clk
  localparam int PINS = 3;
  localparam string PIN_NAMES [PINS] = '{"u_two_port.u_macro.rclk", "u_two_port.u_macro.wclk",
                                         "u_single_port.u_macro.clk"};
  localparam string PIN_LABELS [PINS] = '{"two_port_rclk", "two_port_wclk", "single_port_clk"};

  int edges = 0;
  int pulses [PINS] = '{default: 0};
  int opens [PINS] = '{default: 0};

  always @(posedge u_two_port.u_macro.rclk) pulses[0]++;
  always @(posedge u_two_port.u_macro.wclk) pulses[1]++;
  always @(posedge u_single_port.u_macro.clk) pulses[2]++;

  // a pin is clocked at an edge exactly when its port is accessed, or in reset or shift
  always @(posedge clk) begin
    edges++;
    opens[0] += read_enable || !rst_n || scan_en;
    opens[1] += write_enable || !rst_n || scan_en;
    opens[2] += enable || !rst_n || scan_en;
  end

  // Compare at the falling edge, where every pulse of the cycle has been counted. A difference is
  // reported once, and the expected count then restarts from the pulses seen.
  always @(negedge clk) begin
    for (int pin = 0; pin < PINS; pin++) begin
      if (pulses[pin] != opens[pin]) begin
        errors++;
        $error("clock pulses differ from accesses: %s pulsed %0d times, expected %0d (access, reset or shift)",
               PIN_NAMES[pin], pulses[pin], opens[pin]);
        opens[pin] = pulses[pin];
      end
    end
  end

  // read data holds in a cycle without a read
  bit           read_edge = 1'b0;
  bit           single_read_edge = 1'b0;
  logic [63:0]  held_read;
  logic [255:0] held_single_read;

  always @(posedge clk) begin
    read_edge = read_enable;
    single_read_edge = enable && !single_write;
  end

  always @(negedge clk) begin
    if (!read_edge && read_data !== held_read) begin
      errors++;
      $error("read data changed without a read: two-port %h to %h", held_read, read_data);
    end
    if (!single_read_edge && single_read !== held_single_read) begin
      errors++;
      $error("read data changed without a read: single-port %h to %h", held_single_read, single_read);
    end
    held_read = read_data;
    held_single_read = single_read;
  end

  task automatic idle_ports();
    read_enable = 1'b0;
    write_enable = 1'b0;
    enable = 1'b0;
    single_write = 1'b0;
  endtask

  // Every pin must pulse at every edge of the phase. The rows keep moving with the enables low, so
  // that a macro read taken without its enable also shows up in the read data. Called with clk low.
  task automatic open_phase(input string name, input int cycles);
    int start [PINS];
    idle_ports();
    start = pulses;
    if (name == "reset") begin
      rst_n = 1'b0;
    end else begin
      scan_en = 1'b1;
    end
    repeat (cycles) begin
      read_row = 6'($urandom);
      write_row = 6'($urandom);
      row = 6'($urandom);
      @(negedge clk);
    end
    rst_n = 1'b1;
    scan_en = 1'b0;
    for (int pin = 0; pin < PINS; pin++) begin
      if (pulses[pin] - start[pin] != cycles) begin
        errors++;
        $error("gate closed in %s: %s pulsed %0d times in %0d cycles", name, PIN_NAMES[pin],
               pulses[pin] - start[pin], cycles);
      end
    end
  endtask

  task automatic fill();
    for (int k = 0; k < ROWS; k++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_row = 6'(k);
      write_data = {$urandom, $urandom};
      write_mask = '1;
      enable = 1'b1;
      single_write = 1'b1;
      row = 6'(k);
      single_data = random_wide();
    end
    @(negedge clk);
    write_enable = 1'b0;
    enable = 1'b0;
    single_write = 1'b0;
  endtask

  // Rows read and written in one cycle, which the regfile model rejects.
  task automatic collide(input string path);
    logic [5:0] rows [4];
    $readmemh(path, rows);
    foreach (rows[k]) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_row = rows[k];
      write_enable = 1'b1;
      write_row = rows[k];
      write_data = '0;
      write_mask = '1;
    end
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  // random traffic, with idle and write-only cycles to show that read data is held
  task automatic traffic(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      read_enable = $urandom_range(3) != 0;
      read_row = 6'($urandom);
      write_enable = $urandom_range(1) != 0;
      write_row = 6'($urandom);
      if (read_enable && write_enable && write_row == read_row) begin
        write_row = write_row + 6'd1;
      end
      write_data = {$urandom, $urandom};
      write_mask = {$urandom, $urandom} & {$urandom, $urandom};
      enable = $urandom_range(3) != 0;
      single_write = $urandom_range(1) != 0;
      row = 6'($urandom);
      single_data = random_wide();
    end
    @(negedge clk);
    idle_ports();
  endtask

  initial begin
    string path;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // The regfile model arms its collision check at an rclk edge with both ports idle. A gated
    // rclk has such edges only in reset or shift, so the core reset comes before any traffic.
    open_phase("reset", RESET_CYCLES);
    fill();

    // first reads of the filled rows
    @(negedge clk);
    read_enable = 1'b1;
    read_row = 6'd0;
    enable = 1'b1;
    row = 6'd0;
    @(negedge clk);
    checking = 1'b1;

    if ($value$plusargs("collide=%s", path)) begin
      collide(path);
    end

    traffic(CYCLES / 2);

    // macro contents survive a shift with the access enables low, and a reset follows it
    open_phase("shift", SHIFT_CYCLES);
    open_phase("reset", RESET_CYCLES);

    traffic(CYCLES / 2);
    repeat (3) @(negedge clk);

    for (int pin = 0; pin < PINS; pin++) begin
      $display("FIGURE %s_pulses %0d of %0d edges", PIN_LABELS[pin], pulses[pin], edges);
    end
    $display("FIGURE two_port_reads %0d", reads);
    $display("FIGURE single_port_reads %0d", single_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
