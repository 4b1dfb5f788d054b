// SECDED (72,64) checker

module ecc_checker #(
  parameter int VALID_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [71:0]             in_code,        // {check bits 7:0, data 63:0}
  output logic [VALID_COPIES-1:0] out_valid,      // equal copies, one per consumer group
  output logic [63:0]             out_data,
  output logic                    out_corrected,
  output logic                    out_fatal
);

  // flat masks, bit 64 j + i for check bit j and data bit i, in a form Icarus also takes
  function automatic logic [447:0] parity_masks();
    logic [447:0] masks;
    int data_index;
    masks = '0;
    data_index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 7; j++) masks[j * 64 + data_index] = position[j];
        data_index++;
      end
    end
    return masks;
  endfunction

  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int data_index;
    positions = '0;
    data_index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[data_index] = 7'(position);
        data_index++;
      end
    end
    return positions;
  endfunction

  logic [6:0][63:0] MASKS;
  logic [63:0][6:0] POSITIONS;
  assign MASKS     = parity_masks();
  assign POSITIONS = data_positions();

  // Reduce every parity over groups of eight code bits first and over the
  // nine group results in the next cycle, two LUT levels each. The records
  // arrive from the SRAM side across the die, and one 72-bit reduction
  // after that route did not fit in a cycle. This stage adds a cycle to the
  // checker.
  logic             partial_valid;
  logic [6:0][8:0]  syndrome_part;
  logic [8:0]       parity_part;
  logic [63:0]      partial_data;
  logic [6:0][71:0] CODE_MASKS;

  for (genvar j = 0; j < 7; j++) begin : code_mask
    assign CODE_MASKS[j] = {8'(1 << j), MASKS[j]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) partial_valid <= 1'b0;
    else     partial_valid <= in_valid;
  end

  for (genvar group = 0; group < 9; group++) begin : code_group
    for (genvar j = 0; j < 7; j++) begin : syndrome_bit
      always_ff @(posedge clk)
        syndrome_part[j][group] <= ^(in_code[8 * group +: 8] & CODE_MASKS[j][8 * group +: 8]);
    end

    always_ff @(posedge clk) parity_part[group] <= ^in_code[8 * group +: 8];
  end

  always_ff @(posedge clk) partial_data <= in_code[63:0];

  // syndrome and overall parity
  logic        syndrome_valid;
  logic [6:0]  syndrome;
  logic        parity_odd;
  logic [63:0] syndrome_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) syndrome_valid <= 1'b0;
    else     syndrome_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) syndrome[j] <= ^syndrome_part[j];
    parity_odd    <= ^parity_part;
    syndrome_data <= partial_data;
  end

  // Decode the syndrome into two one-hot halves first, so each data bit's
  // flip needs one LUT in the cycle after. This stage adds a cycle to the
  // checker.
  logic        decoded_valid;
  logic [15:0] syndrome_high;
  logic [7:0]  syndrome_low;
  logic        decoded_odd;
  logic        decoded_corrected;
  logic        decoded_fatal;
  logic [63:0] decoded_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) decoded_valid <= 1'b0;
    else     decoded_valid <= syndrome_valid;
  end

  // A zero syndrome with odd parity is a flip of check bit 7, and a syndrome
  // above 71 with odd parity can only come from three or more flips.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) syndrome_high[i] <= syndrome[6:3] == 4'(i);
    for (int i = 0; i < 8; i++)  syndrome_low[i]  <= syndrome[2:0] == 3'(i);
    decoded_odd       <= parity_odd;
    decoded_corrected <= parity_odd && syndrome <= 7'd71;
    decoded_fatal     <= parity_odd ? syndrome > 7'd71 : syndrome != 7'd0;
    decoded_data      <= syndrome_data;
  end

  // correct
  logic [63:0] flip;
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [6:0] position;
      position = POSITIONS[i];
      flip[i]  = decoded_odd && syndrome_high[position[6:3]] && syndrome_low[position[2:0]];
    end
  end

  // Give every consumer group its own copy of out_valid. Each copy needs a
  // block of its own, since yosys merges equal registers of one block.
  for (genvar copy = 0; copy < VALID_COPIES; copy++) begin : valid_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) out_valid[copy] <= 1'b0;
      else     out_valid[copy] <= decoded_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data      <= decoded_data ^ flip;
    out_corrected <= decoded_corrected;
    out_fatal     <= decoded_fatal;
  end

endmodule
