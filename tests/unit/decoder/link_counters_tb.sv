// Link counters testbench

`timescale 1ns/1ps

module link_counters_tb;
  import abiuret_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [15:0][7:0] count_event = '0;
  logic [15:0]      link_up = '0;
  logic [15:0]      link_ack_pending = '0;
  logic [15:0][7:0] link_epoch = '0;
  logic             reg_request = 1'b0;
  logic             reg_write = 1'b0;
  logic [11:0]      reg_address = '0;
  logic [31:0]      reg_write_data = '0;
  logic             reg_done;
  logic [31:0]      reg_read_data;
  logic             reg_address_error;

  link_counters dut (.*);

  int failures = 0;
  task automatic check(input string name, input bit ok);
    if (ok) $display("  ok   %s", name);
    else begin
      $display("  FAIL %s", name);
      failures++;
    end
  endtask

  // random events; the model counts what each read should have returned
  longint sent [8];
  longint returned [8];
  bit     drive = 1'b0;
  int     density = 50;
  always @(posedge clk) begin
    if (drive) begin
      for (int l = 0; l < 16; l++) begin
        for (int k = 0; k < 8; k++) begin
          count_event[l][k] <= ($urandom % 100) < density;
          if (count_event[l][k]) sent[k]++;
        end
      end
    end else begin
      count_event <= '0;
      for (int l = 0; l < 16; l++) for (int k = 0; k < 8; k++) if (count_event[l][k]) sent[k]++;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, output logic [31:0] data,
                        output bit error, output int latency);
    @(posedge clk);
    reg_request <= 1'b1;
    reg_write   <= write;
    reg_address <= address;
    @(posedge clk);
    reg_request <= 1'b0;
    latency = 1;
    while (!reg_done) begin
      @(posedge clk);
      latency++;
    end
    data  = reg_read_data;
    error = reg_address_error;
  endtask

  initial begin
    logic [31:0] value;
    bit          error;
    int          latency;
    int          worst = 0;
    for (int k = 0; k < 8; k++) begin sent[k] = 0; returned[k] = 0; end
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (20) @(posedge clk);

    $display("counts under random events, reads in between");
    drive = 1'b1;
    for (int i = 0; i < 400; i++) begin
      int k;
      k = $urandom % 8;
      repeat ($urandom % 30) @(posedge clk);
      access(1'b0, 12'(k), value, error, latency);
      if (latency > worst) worst = latency;
      returned[k] += value;
    end
    drive = 1'b0;
    repeat (20) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      access(1'b0, 12'(k), value, error, latency);
      returned[k] += value;
      check($sformatf("kind %0d: %0d events, %0d returned", k, sent[k], returned[k]),
            sent[k] == returned[k]);
    end
    $display("  longest answer %0d cycles", worst);
    check("every read answered within 11 cycles", worst <= 11);
    access(1'b0, 12'd3, value, error, latency);
    check("a second read returns zero", value == 0);

    $display("status registers");
    link_up = 16'hA5A5;
    link_ack_pending = 16'h0101;
    link_epoch[7] = 8'h3C;
    @(posedge clk);
    access(1'b0, 12'h008, value, error, latency);
    check("link up mask", value == 32'hA5A5 && !error);
    access(1'b0, 12'h009, value, error, latency);
    check("acknowledge mask", value == 32'h0101);
    access(1'b0, 12'h017, value, error, latency);
    check("epoch of link 7", value == 32'h3C);
    access(1'b0, 12'h00A, value, error, latency);
    access(1'b0, 12'h00B, value, error, latency);
    @(posedge clk);
    count_event[4][6] <= 1'b1;
    count_event[9][3] <= 1'b1;
    @(posedge clk);
    count_event <= '0;
    access(1'b0, 12'h00A, value, error, latency);
    check("link 4 went down", value == 32'h0010);
    access(1'b0, 12'h00A, value, error, latency);
    check("down mark cleared on read", value == 32'h0000);
    access(1'b0, 12'h00B, value, error, latency);
    check("link 9 had an error", value == 32'h0200);
    access(1'b1, 12'h000, value, error, latency);
    check("write flagged", error);
    access(1'b0, 12'h0F0, value, error, latency);
    check("unknown address flagged", error);

    $display("saturation");
    dut.memory[2] = 32'hFFFF_FFF0;
    repeat (2) begin
      @(posedge clk);
      count_event <= '1;
    end
    @(posedge clk);
    count_event <= '0;
    repeat (20) @(posedge clk);
    access(1'b0, 12'd2, value, error, latency);
    check("a counter saturates at all ones", value == 32'hFFFF_FFFF);
    access(1'b0, 12'd2, value, error, latency);
    check("and reads zero after the read", value == 0);

    if (failures == 0) $display("PASS link_counters_tb");
    else               $display("FAIL link_counters_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL link_counters_tb: time-out");
    $finish;
  end

endmodule
