// Block RAM model check

`timescale 1ns / 1ps

module dp16kd_check #(
  parameter int WIDTH = 36,
  parameter int ADDRESS_BITS = 11
);

  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;
  logic write_rst = 1'b1;
  logic read_rst  = 1'b1;

  always #5.0 write_clk = ~write_clk;
  initial begin
    #1.7;
    forever #6.667 read_clk = ~read_clk;
  end

  logic        write_enable = 1'b0;
  logic        read_enable  = 1'b0;
  logic [WIDTH-1:0] write_data = '0;

  logic        rtl_full, rtl_empty, net_full, net_empty;
  logic [WIDTH-1:0] rtl_data, net_data;

  async_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) rtl (
    .write_clk, .write_rst_in(write_rst), .write_enable, .write_data,
    .write_full(rtl_full), .write_level(), .write_in_reset(),
    .read_clk, .read_rst_in(read_rst), .read_enable,
    .read_data(rtl_data), .read_empty(rtl_empty), .read_level(), .read_in_reset()
  );

  fifo_netlist netlist (
    .write_clk, .write_rst_in(write_rst), .write_enable, .write_data,
    .write_full(net_full), .write_level(), .write_in_reset(),
    .read_clk, .read_rst_in(read_rst), .read_enable,
    .read_data(net_data), .read_empty(net_empty), .read_level(), .read_in_reset()
  );

  // write in bursts, so the FIFO level rises and falls
  int writes = 0;
  int reads = 0;
  int mismatches = 0;
  int phase = 0;

  always @(posedge write_clk) begin
    phase <= (phase + 1) % 6000;
    write_enable <= !write_rst && !rtl_full && ($urandom % 4 != 0) && phase < 4000;
    write_data   <= WIDTH'({$urandom, $urandom, $urandom});
    if (write_enable && !rtl_full) writes++;
  end

  always @(posedge read_clk) begin
    read_enable <= !read_rst && !rtl_empty && ($urandom % 3 != 0);
    if (read_enable && !rtl_empty) reads++;
  end

  // compare every cycle of each side
  always @(negedge read_clk) if (!read_rst) begin
    if (rtl_empty !== net_empty || (!rtl_empty && rtl_data !== net_data)) begin
      if (mismatches < 5)
        $display("dp16kd-check: %0.1f ns  empty %b/%b data %h/%h (RTL/netlist)",
                 $realtime, rtl_empty, net_empty, rtl_data, net_data);
      mismatches++;
    end
  end

  always @(negedge write_clk) if (!write_rst && rtl_full !== net_full) begin
    if (mismatches < 5) $display("dp16kd-check: %0.1f ns  full %b/%b (RTL/netlist)", $realtime, rtl_full, net_full);
    mismatches++;
  end

  initial begin
    #100.0;
    write_rst = 1'b0;
    read_rst  = 1'b0;
    $display("dp16kd-check: random traffic through a %0d x %0d FIFO, RTL against its netlist",
             1 << ADDRESS_BITS, WIDTH);
    #400000.0;
    $display("dp16kd-check: %0d writes, %0d reads, %0d mismatches", writes, reads, mismatches);
    if (mismatches == 0 && reads > 10000) $display("dp16kd-check: PASS");
    else                                   $display("dp16kd-check: FAIL");
    $finish;
  end

endmodule
