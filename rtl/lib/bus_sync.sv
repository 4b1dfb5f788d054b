// Multi-bit value crossing by four-phase handshake

module bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_valid,   // load a new value; ignored while busy
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,    // also high while either side is in reset
  input  logic             target_clk,
  input  logic             target_rst,
  output logic             target_valid,   // one cycle with the new value
  output logic [WIDTH-1:0] target_data
);

  // Hold both sides in reset while either is. A request or acknowledge left
  // high by one side's reset would otherwise end the other side's next
  // transfer, which matters most when the target's clock is stopped and its
  // acknowledge stays high through the whole reset.
  logic source_side_rst;
  logic target_side_rst;

  reset_sync source_reset (.clk(source_clk), .rst_in(source_rst || target_rst), .rst_out(source_side_rst));
  reset_sync target_reset (.clk(target_clk), .rst_in(source_rst || target_rst), .rst_out(target_side_rst));

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  // source side: hold the value until the target has taken it
  always_ff @(posedge source_clk or posedge source_side_rst) begin
    if (source_side_rst) begin
      request <= 1'b0;
      held    <= '0;
    end else if (!request && !acknowledge_seen && source_valid) begin
      request <= 1'b1;
      held    <= source_data;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  assign source_busy = source_side_rst || request || acknowledge_seen;

  sync_bits #(.WIDTH(1)) request_sync (
    .clk(target_clk), .rst(target_side_rst), .in(request), .out(request_seen)
  );

  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clk(source_clk), .rst(source_side_rst), .in(acknowledge), .out(acknowledge_seen)
  );

  // target side: held is stable while request is high, so sample it once
  always_ff @(posedge target_clk or posedge target_side_rst) begin
    if (target_side_rst) begin
      acknowledge  <= 1'b0;
      target_valid <= 1'b0;
      target_data  <= '0;
    end else begin
      target_valid <= 1'b0;
      if (request_seen && !acknowledge) begin
        acknowledge  <= 1'b1;
        target_valid <= 1'b1;
        target_data  <= held;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
