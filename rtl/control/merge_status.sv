// Merge status registers

module merge_status
  import abiuret_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [11:0]      tree_epoch,
  input  logic [31:0]      late_count,
  input  logic [LINKS-1:0] link_present,
  input  logic [LINKS-1:0] link_done,
  input  logic [12:0]      burst_level,     // burst FIFO write-side level

  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [11:0]      reg_address,
  output logic             reg_done,
  output logic [31:0]      reg_read_data,
  output logic             reg_address_error
);

  // register the request next to this unit
  logic        port_request;
  logic        port_write;
  logic [11:0] port_address;

  status_request #(.HOLD_WRITE(1'b0), .HOLD_ADDRESS(1'b0), .KEEP(1'b0)) access (
    .clk, .rst, .reg_request, .reg_write, .reg_address,
    .request(port_request), .write(port_write), .address(port_address)
  );

  // keep the burst FIFO's highest level, restarted by each read
  logic [12:0] burst_peak;
  logic        read_peak;

  assign read_peak = port_request && !port_write && port_address == 12'h004;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                           burst_peak <= '0;
    else if (read_peak)                burst_peak <= burst_level;
    else if (burst_level > burst_peak) burst_peak <= burst_level;
  end

  // answer reads; every register is read-only
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done          <= port_request;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
      if (port_request) begin
        case (port_address)
          12'h000: reg_read_data <= {20'd0, tree_epoch};
          12'h001: reg_read_data <= late_count;
          12'h002: reg_read_data <= link_present;
          12'h003: reg_read_data <= link_done;
          12'h004: reg_read_data <= {19'd0, burst_peak};
          default: reg_address_error <= 1'b1;
        endcase
        if (port_write) reg_address_error <= 1'b1;
      end
    end
  end

endmodule
