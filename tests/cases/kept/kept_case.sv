// Register copies with and without the keep attribute

module kept_case (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] d,
  output logic [3:0] q
);

  // Keep each copy in an always block of its own
  logic [1:0] kept;
  for (genvar copy = 0; copy < 2; copy++) begin : kept_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) kept[copy] <= 1'b1;
      else     kept[copy] <= 1'b0;
    end
  end

  // Leave the same copies without keep
  logic [1:0] plain;
  for (genvar copy = 0; copy < 2; copy++) begin : plain_copy
    always_ff @(posedge clk or posedge rst) begin
      if (rst) plain[copy] <= 1'b1;
      else     plain[copy] <= 1'b0;
    end
  end

  // Reset one output bit from each copy
  logic [3:0] copy_reset;
  assign copy_reset = {plain, kept};
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : output_bit
    always_ff @(posedge clk or posedge copy_reset[bit_index]) begin
      if (copy_reset[bit_index]) q[bit_index] <= 1'b0;
      else                       q[bit_index] <= d[bit_index];
    end
  end

endmodule
