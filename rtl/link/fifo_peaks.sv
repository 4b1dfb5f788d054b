// Link FIFO peak levels

module fifo_peaks #(
  parameter int COUNT      = 16,
  parameter int LEVEL_BITS = 12
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [COUNT-1:0][LEVEL_BITS-1:0]    level,

  input  logic                                reg_request,
  input  logic                                reg_write,
  input  logic [$clog2(COUNT)-1:0]            reg_index,
  output logic                                reg_done,
  output logic [31:0]                         reg_read_data,
  output logic                                reg_address_error
);

  localparam int INDEX_BITS = $clog2(COUNT);
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(COUNT - 1);

  // One comparator visits the FIFOs in turn and keeps the peaks in a
  // distributed RAM. A level is sampled once every COUNT cycles, so a peak
  // can read a few entries below the true one.
  logic [LEVEL_BITS-1:0] peak [COUNT];

  logic [INDEX_BITS-1:0] scan;
  logic                  clearing;
  logic                  sample_valid;
  logic [INDEX_BITS-1:0] sample_index;
  logic [LEVEL_BITS-1:0] sample;

  // sample the next level, clearing every peak once after reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan         <= '0;
      clearing     <= 1'b1;
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample       <= '0;
    end else begin
      scan         <= scan == INDEX_LAST ? '0 : scan + 1'b1;
      if (scan == INDEX_LAST) clearing <= 1'b0;
      sample_valid <= !clearing;
      sample_index <= scan;
      sample       <= level[scan];
    end
  end

  // A read takes the RAM's read port for one cycle and clears the peak it
  // returns, and the sample compared in that cycle is skipped.
  logic                  reading;
  logic [INDEX_BITS-1:0] read_index;
  logic [LEVEL_BITS-1:0] stored;

  assign reading    = reg_request && !reg_write;
  assign read_index = reading ? reg_index : sample_index;
  assign stored     = peak[read_index];

  always_ff @(posedge clk) begin
    if (clearing)                              peak[scan]         <= '0;
    else if (reading)                          peak[reg_index]    <= '0;
    else if (sample_valid && sample > stored)  peak[sample_index] <= sample;
  end

  // answer in the next cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done          <= reg_request;
      reg_read_data     <= reading ? 32'(stored) : '0;
      reg_address_error <= reg_request && reg_write;
    end
  end

endmodule
