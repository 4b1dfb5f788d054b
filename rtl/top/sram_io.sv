// SRAM I/O registers

module sram_io (
  input  logic        clk_sram,

  // core side
  input  logic [20:0] address,
  input  logic [35:0] data_out,
  input  logic        data_enable,
  output logic [35:0] data_in,
  input  logic [3:0]  byte_write_n,
  input  logic        write_n,
  input  logic        chip_enable_n,
  input  logic        advance_load,
  input  logic        output_enable_n,
  input  logic        clock_enable_n,

  // pins
  output logic        sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_data,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n
);

  // Start every register in the deselected state of the controller's reset,
  // so the SRAM sees no command and the data pins stay released between
  // configuration and the first reset reaching the pins.
  localparam logic [29:0] CONTROL_IDLE = {21'd0, 4'b1111, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};

  // Pass every signal through two fabric registers
  // The pins span the left, bottom and right edges of the die. With two
  // registers between the core and each I/O cell, no path has to cross the
  // bottom of the die within one cycle.
  logic [29:0] control_transit = CONTROL_IDLE;
  logic [29:0] control_near    = CONTROL_IDLE;
  logic [35:0] data_out_transit;
  logic [35:0] data_out_near;
  logic [35:0] data_in_near;
  logic [35:0] data_in_io;

  always_ff @(posedge clk_sram) begin
    control_transit  <= {address, byte_write_n, write_n, chip_enable_n, advance_load,
                         output_enable_n, clock_enable_n};
    control_near     <= control_transit;
    data_out_transit <= data_out;
    data_out_near    <= data_out_transit;
    data_in_near     <= data_in_io;
    data_in          <= data_in_near;
  end

  // Copy the data enable per group of six pads
  // Each bank's 18 data pins span about 36 rows of its edge, and one copy per
  // bank left its route to the farthest tristate register short of a cycle.
  // The groups follow the ball rows, so each copy's pads lie together. The
  // copies have equal inputs, so keep stops yosys from merging them.
  localparam int ENABLE_GROUPS = 6;
  localparam int PAD_GROUP [36] = '{
    0, 0, 0, 0, 1, 1, 1, 2, 2, 0, 0, 1, 1, 2, 2, 2, 1, 2,
    3, 3, 4, 4, 5, 5, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5};

  logic [ENABLE_GROUPS-1:0] drive_transit = '0;
  logic [ENABLE_GROUPS-1:0] release_near  = '1;

  for (genvar group = 0; group < ENABLE_GROUPS; group++) begin : enable_copy
    (* keep *)
    always_ff @(posedge clk_sram) begin
      drive_transit[group] <= data_enable;
      release_near[group]  <= !drive_transit[group];
    end
  end

  // Register controls and address in the I/O cells
  // Each pin gets its own flip-flop, because yosys merges equal bits of one register
  // and a shared flip-flop cannot be placed in an I/O cell.
  logic [29:0] control_q;

  for (genvar bit_index = 0; bit_index < 30; bit_index++) begin : control_pad
    logic pin_q = CONTROL_IDLE[bit_index];

    (* syn_useioff, keep *)
    always_ff @(posedge clk_sram) pin_q <= control_near[bit_index];

    assign control_q[bit_index] = pin_q;
  end

  assign {sram_address, sram_byte_write_n, sram_write_n, sram_chip_enable_n, sram_advance_load,
          sram_output_enable_n, sram_clock_enable_n} = control_q;

  // Forward the clock inverted
  // The SRAM then samples in the middle of each output cycle, half a period
  // of setup and hold on every address, control and write data pin.
  ODDRX1F clock_forward (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clock));

  // Register the data bus in the I/O cells
  // Every pad keeps its own tristate register, loaded from its group's copy of
  // the inverted enable, so no LUT or shared flip-flop sits between the
  // register and the pad.
  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : data_pad
    logic out_q;
    logic tristate_q = 1'b1;
    logic pad_in;

    (* syn_useioff, keep *)
    always_ff @(posedge clk_sram) begin
      out_q                 <= data_out_near[bit_index];
      tristate_q            <= release_near[PAD_GROUP[bit_index]];
      data_in_io[bit_index] <= pad_in;
    end

    BB pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(sram_data[bit_index]));
  end

endmodule
