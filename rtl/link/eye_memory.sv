// Eye-scan memory

module eye_memory (
  // word clock port, a count write or a read for the sample point choice
  input  logic        word_clk,
  input  logic        write_enable,
  input  logic [10:0] word_address,    // {link, tap}
  input  logic [7:0]  write_data,
  output logic [7:0]  word_read_data,  // one word_clk cycle after the address

  // bridge clock port
  input  logic        read_clk,
  input  logic [10:0] read_address,
  output logic [7:0]  read_data        // three read_clk cycles after the address
);

  logic [7:0] memory [2048];

  always_ff @(posedge word_clk) begin
    if (write_enable) memory[word_address] <= write_data;
    word_read_data <= memory[word_address];
  end

  // Register the bridge port's address and data in fabric next to the block
  // RAM. The reader sits across the die, and the block RAM's clock to output
  // without its output register is about 5 ns.
  logic [10:0] read_address_held;
  logic [7:0]  memory_data;

  always_ff @(posedge read_clk) begin
    read_address_held <= read_address;
    memory_data       <= memory[read_address_held];
    read_data         <= memory_data;
  end

endmodule
