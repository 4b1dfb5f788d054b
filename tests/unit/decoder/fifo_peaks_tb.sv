// Link FIFO peak scanner testbench

`timescale 1ns/1ps

module fifo_peaks_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst = 1'b1;
  logic [15:0][11:0] level = '0;
  logic             reg_request = 1'b0;
  logic             reg_write = 1'b0;
  logic [3:0]       reg_index = '0;
  logic             reg_done;
  logic [31:0]      reg_read_data;
  logic             reg_address_error;

  fifo_peaks #(.COUNT(16), .LEVEL_BITS(12)) peaks (.*);

  int failures = 0;
  task automatic check(input string name, input bit ok);
    if (ok) $display("  ok   %s", name);
    else begin
      $display("  FAIL %s", name);
      failures++;
    end
  endtask

  task automatic access(input bit write, input logic [3:0] index, output logic [31:0] data,
                        output bit error);
    int wait_cycles;
    @(posedge clk);
    reg_request <= 1'b1;
    reg_write   <= write;
    reg_index   <= index;
    @(posedge clk);
    reg_request <= 1'b0;
    wait_cycles = 0;
    while (!reg_done) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 8) begin
        $display("FAIL fifo_peaks_tb: no answer");
        $finish;
      end
    end
    data  = reg_read_data;
    error = reg_address_error;
  endtask

  initial begin
    logic [31:0] value;
    bit          error;
    bit          all_right;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    $display("peaks are zero after the reset sweep");
    repeat (40) @(posedge clk);
    all_right = 1'b1;
    for (int l = 0; l < 16; l++) begin
      access(1'b0, 4'(l), value, error);
      if (value != 0 || error) all_right = 1'b0;
    end
    check("every peak reads 0", all_right);

    $display("steady levels");
    for (int l = 0; l < 16; l++) level[l] <= 12'(100 + 7 * l);
    repeat (40) @(posedge clk);
    all_right = 1'b1;
    for (int l = 0; l < 16; l++) begin
      access(1'b0, 4'(l), value, error);
      if (value != 32'(100 + 7 * l)) begin
        $display("  link %0d read %0d", l, value);
        all_right = 1'b0;
      end
    end
    check("every link returns its own level", all_right);

    $display("a peak held for 20 cycles, then a lower level");
    level[5] <= 12'd2048;
    repeat (20) @(posedge clk);
    level[5] <= 12'd10;
    repeat (40) @(posedge clk);
    access(1'b0, 4'd5, value, error);
    check("the peak is returned", value == 32'd2048);
    repeat (40) @(posedge clk);
    access(1'b0, 4'd5, value, error);
    check("the read cleared it, and the next value is the later level", value == 32'd10);
    access(1'b0, 4'd6, value, error);
    check("the neighbour keeps its own peak", value == 32'(100 + 7 * 6));

    $display("write access");
    access(1'b1, 4'd3, value, error);
    check("a write is flagged", error && value == 0);

    if (failures == 0) $display("PASS fifo_peaks_tb");
    else $display("FAIL fifo_peaks_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL fifo_peaks_tb: time-out");
    $finish;
  end

endmodule
