// Crossing test design with two clocks

module crossing_case #(
  parameter int FAULT = 0   // 1 slow Gray bit, 2 unsynchronized register
) (
  input  logic       clk_source,
  input  logic       clk_target,
  input  logic       rst,
  output logic [3:0] q
);

  // Release each side's reset on its own clock
  logic source_rst;
  logic target_rst;
  reset_sync source_reset (.clk(clk_source), .rst_in(rst), .rst_out(source_rst));
  reset_sync target_reset (.clk(clk_target), .rst_in(rst), .rst_out(target_rst));

  // Count on the source side
  logic [3:0] d;
  always_ff @(posedge clk_source) d <= d + 4'd3;

  // Move data through an ordinary FIFO
  logic [3:0] fifo_data;
  logic       fifo_empty;
  async_fifo #(.WIDTH(4), .ADDRESS_BITS(3)) fifo (
    .write_clk(clk_source), .write_rst_in(rst), .write_enable(1'b1), .write_data(d),
    .write_full(), .write_level(), .write_in_reset(),
    .read_clk(clk_target), .read_rst_in(rst), .read_enable(1'b1), .read_data(fifo_data),
    .read_empty(fifo_empty), .read_level(), .read_in_reset()
  );

  // Hand a counter across
  logic [7:0] count;
  logic       count_busy;
  logic       count_valid;
  logic [7:0] count_seen;
  always_ff @(posedge clk_source) count <= count + 8'd1;
  bus_sync #(.WIDTH(8)) count_crossing (
    .source_clk(clk_source), .source_rst(source_rst), .source_valid(1'b1), .source_data(count),
    .source_busy(count_busy), .target_clk(clk_target), .target_rst(target_rst),
    .target_valid(count_valid), .target_data(count_seen)
  );

  // Publish a Gray count of its own
  logic [3:0] step;
  logic [3:0] step_gray;
  logic [3:0] step_gray_late;
  always_ff @(posedge clk_source) begin
    step      <= step + 4'd1;
    step_gray <= (step + 4'd1) ^ ((step + 4'd1) >> 1);
  end

  // Delay one bit through 24 LUTs for the slow Gray bit fault
  logic [24:0] chain;
  assign chain[0] = step_gray[0];
  for (genvar stage = 0; stage < 24; stage++) begin : delay
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[stage + 1]));
  end
  assign step_gray_late = {step_gray[3:1], FAULT == 1 ? chain[24] : step_gray[0]};

  logic [3:0] step_seen;
  sync_bits #(.WIDTH(4)) step_pointer_sync (
    .clk(clk_target), .rst(target_rst), .in(step_gray_late), .out(step_seen)
  );

  // Sample a source register directly for the unsynchronized fault
  logic loose;
  always_ff @(posedge clk_target) loose <= FAULT == 2 ? count[7] : 1'b0;

  always_ff @(posedge clk_target)
    q <= fifo_data ^ count_seen[3:0] ^ step_seen ^ {loose, fifo_empty, count_valid, 1'b0};

endmodule
