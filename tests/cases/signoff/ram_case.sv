// Block RAM test design

module ram_case (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [3:0] q
);

  // Step the write and read addresses
  logic [9:0] write_address = '0;
  logic [9:0] read_address  = 10'd5;
  logic [3:0] sample;
  always_ff @(posedge clk) begin
    write_address <= write_address + 10'd1;
    read_address  <= read_address + 10'd1;
    sample        <= d;
  end

  // Store a word built from the inputs
  (* ram_style = "block" *)
  logic [15:0] memory [1024];
  logic [15:0] read_word;
  always_ff @(posedge clk) begin
    memory[write_address] <= {4{sample}} ^ {6'd0, write_address};
    read_word             <= memory[read_address];
  end

  // Fold the read word onto the outputs
  always_ff @(posedge clk) q <= read_word[3:0] ^ read_word[7:4] ^ read_word[11:8] ^ read_word[15:12];

endmodule
