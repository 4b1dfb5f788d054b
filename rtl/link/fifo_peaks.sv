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
  localparam int PARTS      = (COUNT + 3) / 4;
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(COUNT - 1);

  // One comparator visits the FIFOs in turn and keeps the peaks in a
  // distributed RAM. A level is sampled once every COUNT cycles, so a peak
  // can read a few entries below the true one.
  logic [INDEX_BITS-1:0] scan;
  logic                  clearing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan     <= '0;
      clearing <= 1'b1;
    end else begin
      scan <= scan == INDEX_LAST ? '0 : scan + 1'b1;
      if (scan == INDEX_LAST) clearing <= 1'b0;
    end
  end

  // select the level in two registered steps of four
  logic [PARTS-1:0][LEVEL_BITS-1:0] part;
  logic                             part_valid;
  logic [INDEX_BITS-1:0]            part_index;
  logic                             sample_valid;
  logic [INDEX_BITS-1:0]            sample_index;
  logic [LEVEL_BITS-1:0]            sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      part         <= '0;
      part_valid   <= 1'b0;
      part_index   <= '0;
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample       <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        part[p] <= '0;
        for (int m = 0; m < 4; m++) begin
          if (p * 4 + m < COUNT && scan[1:0] == 2'(m)) part[p] <= level[p * 4 + m];
        end
      end
      part_valid   <= !clearing;
      part_index   <= scan;
      sample_valid <= part_valid;
      sample_index <= part_index;
      sample       <= part[part_index / 4];
    end
  end

  // Keep two copies of the peaks, one read by the comparator and one by the
  // registers, so that neither read address needs a multiplexer.
  logic [LEVEL_BITS-1:0] compare_peak [COUNT];
  logic [LEVEL_BITS-1:0] read_peak [COUNT];

  // compare with the stored peak, and write a higher sample a cycle later
  logic                  update_valid;
  logic [INDEX_BITS-1:0] update_index;
  logic [LEVEL_BITS-1:0] update_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_index <= '0;
      update_value <= '0;
    end else begin
      update_valid <= sample_valid && sample > compare_peak[sample_index];
      update_index <= sample_index;
      update_value <= sample;
    end
  end

  // Take the register request into local registers. The index is loaded only
  // with a request, so that synthesis cannot merge it with the counters' copy
  // of the same address bits, which serves the other half of the side.
  logic                  request;
  logic                  request_write;
  logic [INDEX_BITS-1:0] request_index;

  status_request #(.ADDRESS_BITS(INDEX_BITS), .HOLD_WRITE(1'b0)) access (
    .clk, .rst, .reg_request, .reg_write, .reg_address(reg_index),
    .request, .write(request_write), .address(request_index)
  );

  // A read clears the peak it returns and takes the write port for that
  // cycle, so the update written in that cycle is dropped. A sample compared
  // before the clear and higher than the old peak lands after it.
  logic reading;
  assign reading = request && !request_write;

  logic                  write;
  logic [INDEX_BITS-1:0] write_index;
  logic [LEVEL_BITS-1:0] write_value;

  always_comb begin
    write       = 1'b1;
    write_index = scan;
    write_value = '0;
    if (clearing) begin
      write_index = scan;
    end else if (reading) begin
      write_index = request_index;
    end else begin
      write       = update_valid;
      write_index = update_index;
      write_value = update_value;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      compare_peak[write_index] <= write_value;
      read_peak[write_index]    <= write_value;
    end
  end

  // answer in the next cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done          <= request;
      reg_read_data     <= reading ? 32'(read_peak[request_index]) : '0;
      reg_address_error <= request && request_write;
    end
  end

endmodule
