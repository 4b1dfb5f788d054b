// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 36,
  parameter int ADDRESS_BITS = 11,
  // Set the read side's reset copies from a level of middle copies, for a
  // FIFO whose read-side registers are spread too far for one net from the
  // synchronizer. The read side then leaves reset one edge later.
  parameter bit READ_RESET_TREE = 1'b0
) (
  // write side
  input  logic                  write_clk,
  input  logic                  write_rst_in,    // this side's own reset, asynchronous
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,      // also asserted while either side is in reset
  output logic [ADDRESS_BITS:0] write_level,
  output logic                  write_in_reset,

  // read side, first word falls through
  input  logic                  read_clk,
  input  logic                  read_rst_in,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,      // also asserted while either side is in reset
  output logic [ADDRESS_BITS:0] read_level,
  output logic                  read_in_reset
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reduce each bit on its own, because a chain through the bits maps to one
  // LUT level per bit
  function automatic logic [ADDRESS_BITS:0] from_gray(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] value;
    for (int i = 0; i <= ADDRESS_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Hold both sides in reset while either is, so the pointers restart
  // together. The write side's registers and write_in_reset take copies of
  // the second synchronizer stage, so the consumer's copy is not the net
  // that resets this FIFO's registers, and both release three edges after
  // the reset input falls.
  logic write_rst_early;
  logic write_rst;

  reset_sync #(.STAGES(2)) write_reset (.clk(write_clk), .rst_in(write_rst_in || read_rst_in), .rst_out(write_rst_early));

  (* keep *)
  always_ff @(posedge write_clk or posedge write_rst_early) begin
    if (write_rst_early) begin
      write_rst      <= 1'b1;
      write_in_reset <= 1'b1;
    end else begin
      write_rst      <= 1'b0;
      write_in_reset <= 1'b0;
    end
  end

  // Give the read side one last synchronizer stage per group of registers,
  // because one net to every read-side reset pin routed longer than a
  // 125 MHz cycle. Every copy takes the same second stage, so all of them
  // release on the same edge, three edges after the reset input falls.
  localparam int GROUPS      = (WIDTH + 17) / 18;
  localparam int RESET_SYNC  = 0;
  localparam int RESET_LEVEL = 1;
  localparam int RESET_FETCH = 2;
  localparam int RESET_STAGE = 3;
  localparam int RESET_GROUP = 4;
  localparam int READ_RESETS = RESET_GROUP + GROUPS;

  logic                   read_reset_input;
  logic                   read_rst_early;
  logic [READ_RESETS-1:0] read_rst;

  assign read_reset_input = write_rst_in || read_rst_in;

  reset_sync #(.STAGES(2)) read_reset (.clk(read_clk), .rst_in(read_reset_input), .rst_out(read_rst_early));

  // Set every copy from the second stage, which asserts at once with the
  // reset input, so the input's own net stays short. With the tree, the
  // second stage sets one middle copy per three last copies, and the middle
  // copies set the last ones; each level asserts at once and releases one
  // edge after the level before it, so all last copies still release on the
  // same edge.
  localparam int MIDDLES = READ_RESET_TREE ? (READ_RESETS + 3) / 3 : 1;

  logic [READ_RESETS:0] copy_set;

  if (READ_RESET_TREE) begin : read_reset_tree
    logic [MIDDLES-1:0] read_rst_middle;

    for (genvar middle = 0; middle < MIDDLES; middle++) begin : middle_copy
      (* keep *)
      always_ff @(posedge read_clk or posedge read_rst_early) begin
        if (read_rst_early) read_rst_middle[middle] <= 1'b1;
        else                read_rst_middle[middle] <= 1'b0;
      end
    end

    for (genvar copy = 0; copy <= READ_RESETS; copy++) begin : middle_select
      assign copy_set[copy] = read_rst_middle[copy / 3];
    end
  end else begin : read_reset_flat
    assign copy_set = {(READ_RESETS + 1){read_rst_early}};
  end

  for (genvar copy = 0; copy < READ_RESETS; copy++) begin : read_reset_copy
    (* keep *)
    always_ff @(posedge read_clk or posedge copy_set[copy]) begin
      if (copy_set[copy]) read_rst[copy] <= 1'b1;
      else                read_rst[copy] <= 1'b0;
    end
  end

  // give read_in_reset a copy of its own as well
  (* keep *)
  always_ff @(posedge read_clk or posedge copy_set[READ_RESETS]) begin
    if (copy_set[READ_RESETS]) read_in_reset <= 1'b1;
    else                       read_in_reset <= 1'b0;
  end

  logic [ADDRESS_BITS:0] write_pointer, write_gray;
  logic [ADDRESS_BITS:0] read_pointer, read_gray;
  logic [ADDRESS_BITS:0] read_gray_at_write, write_gray_at_read;

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clk(write_clk), .rst(write_rst), .in(read_gray), .out(read_gray_at_write)
  );
  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
    .clk(read_clk), .rst(read_rst[RESET_SYNC]), .in(write_gray), .out(write_gray_at_read)
  );

  // write side
  logic write_accept;
  assign write_accept = write_enable && !write_full;

  // Stage every accepted write for one cycle, so the memory's write port is
  // driven from registers and not from the writer's logic across the die.
  // The pointer, level and full flag count the staged entry, and the Gray
  // pointer follows the memory write, so write_full stays exact.
  logic                    stage_valid;
  logic [ADDRESS_BITS-1:0] stage_address;
  logic [WIDTH-1:0]        stage_data;

  always_ff @(posedge write_clk) begin
    stage_address <= write_pointer[ADDRESS_BITS-1:0];
    stage_data    <= write_data;
  end

  // Convert the read pointer a cycle before the level uses it. The level
  // then counts reads one cycle later, which only holds the writer back.
  logic [ADDRESS_BITS:0] read_pointer_at_write;

  // Find the level with and without a write from registers alone, so that a
  // late write_enable only selects between them. write_pointer_next is always
  // write_pointer + 1.
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] level_held, level_written;

  assign level_held    = write_pointer - read_pointer_at_write;
  assign level_written = write_pointer_next - read_pointer_at_write;

  // Select with a copy of write_full, and keep both registers so that yosys
  // does not merge them. With one register, abc9 reuses write_accept and puts
  // a second LUT level behind write_enable.
  logic level_full;
  logic level_accept;
  logic full_next;

  assign level_accept = write_enable && !level_full;
  assign full_next    = level_accept ? level_written[ADDRESS_BITS] : level_held[ADDRESS_BITS];

  (* keep *)
  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) write_full <= 1'b1;
    else           write_full <= full_next;
  end

  (* keep *)
  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) level_full <= 1'b1;
    else           level_full <= full_next;
  end

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) begin
      stage_valid           <= 1'b0;
      write_pointer         <= '0;
      write_pointer_next    <= (ADDRESS_BITS + 1)'(1);
      write_gray            <= '0;
      read_pointer_at_write <= '0;
      write_level           <= '0;
    end else begin
      stage_valid <= write_accept;
      if (write_accept) begin
        write_pointer      <= write_pointer_next;
        write_pointer_next <= write_pointer_next + 1'b1;
      end
      write_gray            <= to_gray(write_pointer);
      read_pointer_at_write <= from_gray(read_gray_at_write);
      write_level           <= level_accept ? level_written : level_held;
    end
  end

  // The read pipeline (memory read, output register and, for two banks, the
  // bank select) moves only when the output stage had room at the end of the
  // last cycle. advance is a register, so read_enable never reaches the
  // memory or the pointers, and a stalled pipeline keeps its entries, so two
  // output entries are enough for one read per cycle.
  localparam bit BANKED = ADDRESS_BITS > 11;

  logic                  advance;
  logic                  fetch_ready;
  logic                  fetch;
  logic                  fetched_valid, latched_valid, selected_valid;
  logic                  land;
  logic [ADDRESS_BITS:0] read_pointer_ahead, read_gray_ahead;
  logic [WIDTH-1:0]      read_data_fetched;
  logic [1:0]            held, next_held;
  logic [1:0]            held_kept, held_popped;
  (* keep *) logic       empty_kept;
  (* keep *) logic       empty_popped;
  (* keep *) logic       room_kept;
  (* keep *) logic       room_popped;
  logic                  empty_next, room_next;
  logic [2:0]            stage_total;

  assign fetch       = advance && fetch_ready;
  assign land        = advance && (BANKED ? selected_valid : fetched_valid);
  assign stage_total = 3'(held) + 3'(latched_valid) + 3'(fetched_valid) + 3'(BANKED && selected_valid);

  // memory
  localparam int BANK_BITS = ADDRESS_BITS > 11 ? ADDRESS_BITS - 11 : 1;
  localparam int BANKS     = 1 << (ADDRESS_BITS - 11 > 0 ? ADDRESS_BITS - 11 : 0);
  localparam int LANES     = (WIDTH + 8) / 9;

`ifdef SYNTHESIS
  localparam bit USE_BLOCK_RAM = ADDRESS_BITS >= 11;
`else
  localparam bit USE_BLOCK_RAM = 1'b0;
`endif

  logic advance_memory;

  // each group's own select of room_next, made in control_copy below and
  // used by the bank select registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0] group_room;
  /* verilator lint_on UNUSEDSIGNAL */

  if (USE_BLOCK_RAM) begin : block_ram
`ifdef SYNTHESIS
    // Map the memory onto 2,048 x 9 DP16KD blocks by hand, because yosys
    // leaves the block RAM output register unused and the clock to output
    // without it (about 5 ns) takes most of a merge cycle.
    logic [BANKS-1:0][LANES*9-1:0] bank_data;
    logic [LANES*9-1:0]            write_word;
    logic [BANK_BITS-1:0]          write_bank, read_bank, fetched_bank;
    logic [BANK_BITS-1:0]          latched_bank;

    assign write_word = (LANES * 9)'(stage_data);
    assign write_bank = BANK_BITS'(stage_address >> 11);
    assign read_bank  = BANK_BITS'(read_pointer[ADDRESS_BITS-1:0] >> 11);

    always_ff @(posedge read_clk) begin
      if (advance) begin
        latched_bank <= read_bank;
        fetched_bank <= latched_bank;
      end
    end

    // Select the bank into a register of its own, because the block RAM's
    // clock to output leaves no room for a second LUT level at 125 MHz
    if (BANKED) begin : bank_select
      logic [WIDTH-1:0] selected;
      logic [GROUPS-1:0] advance_data;

      for (genvar group = 0; group < GROUPS; group++) begin : select_group
        localparam int LOW  = 18 * group;
        localparam int BITS = WIDTH - LOW < 18 ? WIDTH - LOW : 18;

        (* keep *)
        always_ff @(posedge read_clk or posedge read_rst[RESET_GROUP + group]) begin
          if (read_rst[RESET_GROUP + group]) advance_data[group] <= 1'b1;
          else          advance_data[group] <= group_room[group];
        end

        always_ff @(posedge read_clk) begin
          if (advance_data[group]) selected[LOW +: BITS] <= bank_data[fetched_bank][LOW +: BITS];
        end
      end

      assign read_data_fetched = selected;
    end else begin : single_bank
      assign read_data_fetched = WIDTH'(bank_data[0]);
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_ram
      logic       write_bank_enable;
      logic [10:0] write_index, read_index;

      assign write_bank_enable = stage_valid && (BANKS == 1 || write_bank == BANK_BITS'(bank));
      assign write_index       = stage_address[10:0];
      assign read_index        = read_pointer[10:0];

      for (genvar lane = 0; lane < LANES; lane++) begin : lane_ram
        logic [8:0] write_lane;
        logic [8:0] read_lane;

        assign write_lane = write_word[9*lane +: 9];
        assign bank_data[bank][9*lane +: 9] = read_lane;

        DP16KD #(
          .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
          .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
          .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
          .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
          .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
          .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
          .GSR("DISABLED")
        ) memory (
          // write port, word index on ADA13:3
          .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(write_bank_enable),
          .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
          .ADA13(write_index[10]), .ADA12(write_index[9]), .ADA11(write_index[8]),
          .ADA10(write_index[7]), .ADA9(write_index[6]), .ADA8(write_index[5]),
          .ADA7(write_index[4]), .ADA6(write_index[3]), .ADA5(write_index[2]),
          .ADA4(write_index[1]), .ADA3(write_index[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
          .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
          .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
          .DIA8(write_lane[8]), .DIA7(write_lane[7]), .DIA6(write_lane[6]), .DIA5(write_lane[5]),
          .DIA4(write_lane[4]), .DIA3(write_lane[3]), .DIA2(write_lane[2]), .DIA1(write_lane[1]),
          .DIA0(write_lane[0]),
          .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
          .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
          .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),

          // read port through the output register, both stalled with the pipeline
          .CLKB(read_clk), .CEB(advance_memory), .OCEB(advance_memory), .RSTB(1'b0), .WEB(1'b0),
          .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
          .ADB13(read_index[10]), .ADB12(read_index[9]), .ADB11(read_index[8]),
          .ADB10(read_index[7]), .ADB9(read_index[6]), .ADB8(read_index[5]),
          .ADB7(read_index[4]), .ADB6(read_index[3]), .ADB5(read_index[2]),
          .ADB4(read_index[1]), .ADB3(read_index[0]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
          .DOB8(read_lane[8]), .DOB7(read_lane[7]), .DOB6(read_lane[6]), .DOB5(read_lane[5]),
          .DOB4(read_lane[4]), .DOB3(read_lane[3]), .DOB2(read_lane[2]), .DOB1(read_lane[1]),
          .DOB0(read_lane[0])
        );
      end
    end
`endif
  end else begin : small_ram
    // model of the memory, its output register and the bank select register
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_data_latched;
    logic [WIDTH-1:0] read_data_registered;

    always_ff @(posedge write_clk) begin
      if (stage_valid) memory[stage_address] <= stage_data;
    end

    always_ff @(posedge read_clk) begin
      if (advance_memory) begin
        read_data_latched    <= memory[read_pointer[ADDRESS_BITS-1:0]];
        read_data_registered <= read_data_latched;
      end
    end

    if (BANKED) begin : bank_select
      logic [WIDTH-1:0] selected;
      logic [GROUPS-1:0] advance_data;

      for (genvar group = 0; group < GROUPS; group++) begin : select_group
        localparam int LOW  = 18 * group;
        localparam int BITS = WIDTH - LOW < 18 ? WIDTH - LOW : 18;

        (* keep *)
        always_ff @(posedge read_clk or posedge read_rst[RESET_GROUP + group]) begin
          if (read_rst[RESET_GROUP + group]) advance_data[group] <= 1'b1;
          else          advance_data[group] <= group_room[group];
        end

        always_ff @(posedge read_clk) begin
          if (advance_data[group]) selected[LOW +: BITS] <= read_data_registered[LOW +: BITS];
        end
      end

      assign read_data_fetched = selected;
    end else begin : single_bank
      assign read_data_fetched = read_data_registered;
    end
  end

  // Keep the pointer one ahead and compare both against the write pointer in
  // parallel, so fetch only selects and never drives the carry chain. The
  // select is a LUT of its own, because abc otherwise puts advance at the
  // head of the compare tree, five LUTs before fetch_ready.
  function automatic logic [15:0] select_table();
    logic [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      logic [3:0] bits;
      bits = 4'(index);
      table_bits[index] = (bits[0] && bits[1]) ? bits[2] : bits[3];
    end
    return table_bits;
  endfunction

  logic ahead_differs;
  logic current_differs;
  logic fetch_ready_next;

  assign ahead_differs   = read_gray_ahead != write_gray_at_read;
  assign current_differs = read_gray != write_gray_at_read;

  logic_cut #(.INIT(select_table())) fetch_ready_cut (
    .in({current_differs, ahead_differs, fetch_ready, advance}), .out(fetch_ready_next)
  );

  always_ff @(posedge read_clk or posedge read_rst[RESET_FETCH]) begin
    if (read_rst[RESET_FETCH]) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      read_pointer_ahead <= (ADDRESS_BITS + 1)'(1);
      read_gray_ahead    <= (ADDRESS_BITS + 1)'(1);
      fetch_ready        <= 1'b0;
      latched_valid      <= 1'b0;
      fetched_valid      <= 1'b0;
      selected_valid     <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer       <= read_pointer_ahead;
        read_gray          <= read_gray_ahead;
        read_pointer_ahead <= read_pointer_ahead + 1'b1;
        read_gray_ahead    <= to_gray(read_pointer_ahead + 1'b1);
      end
      fetch_ready <= fetch_ready_next;
      if (advance) begin
        latched_valid  <= fetch_ready;
        fetched_valid  <= latched_valid;
        selected_valid <= BANKED && fetched_valid;
      end
    end
  end

  // Find the level in three steps, so that no carry chain follows another
  // and the Gray conversion after the synchronizer takes one LUT per step.
  // The first step keeps the parity of each bit and the bits above it within
  // its group of four, and the second adds the parities of the higher groups.
  // read_level then reports the FIFO of three read cycles earlier.
  function automatic logic [ADDRESS_BITS:0] group_parities(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] parity;
    for (int i = 0; i <= ADDRESS_BITS; i++) begin
      parity[i] = 1'b0;
      for (int j = i; j <= ADDRESS_BITS && j < (i / 4) * 4 + 4; j++) parity[i] ^= gray[j];
    end
    return parity;
  endfunction

  function automatic logic [ADDRESS_BITS:0] from_group_parities(input logic [ADDRESS_BITS:0] parity);
    logic [ADDRESS_BITS:0] value;
    for (int i = 0; i <= ADDRESS_BITS; i++) begin
      value[i] = parity[i];
      for (int j = (i / 4) * 4 + 4; j <= ADDRESS_BITS; j += 4) value[i] ^= parity[j];
    end
    return value;
  endfunction

  logic [ADDRESS_BITS:0] write_parity_at_read;
  logic [ADDRESS_BITS:0] write_pointer_at_read;
  logic [ADDRESS_BITS:0] read_taken;
  logic [ADDRESS_BITS:0] read_taken_late;

  always_ff @(posedge read_clk or posedge read_rst[RESET_LEVEL]) begin
    if (read_rst[RESET_LEVEL]) begin
      write_parity_at_read  <= '0;
      write_pointer_at_read <= '0;
      read_taken            <= '0;
      read_taken_late       <= '0;
      read_level            <= '0;
    end else begin
      write_parity_at_read  <= group_parities(write_gray_at_read);
      write_pointer_at_read <= from_group_parities(write_parity_at_read);
      read_taken            <= read_pointer - (ADDRESS_BITS + 1)'(stage_total);
      read_taken_late       <= read_taken;
      read_level            <= write_pointer_at_read - read_taken_late;
    end
  end

  // Output stage of read_data and one spare. Each group of 18 bits has its
  // own copies of the control registers, and read_enable only reaches the
  // clock enables.
  logic              stage_empty;
  logic [GROUPS-1:0] stage_room;
  logic [GROUPS-1:0] group_empty;

  assign next_held = read_enable ? held_popped : held_kept;

  // Find the held count and its flags for both outcomes of read_enable from
  // registers, so that read_enable, which comes from the reader's decision
  // across the die, only selects in front of each control register. The
  // keep holds abc to this split.
  assign held_kept    = held + 2'(land);
  assign held_popped  = held + 2'(land) - 2'(!stage_empty);
  assign empty_kept   = held_kept == 2'd0;
  assign empty_popped = held_popped == 2'd0;
  assign room_kept    = held_kept != 2'd2;
  assign room_popped  = held_popped != 2'd2;
  assign empty_next   = read_enable ? empty_popped : empty_kept;
  assign room_next    = read_enable ? room_popped : room_kept;

  always_ff @(posedge read_clk or posedge read_rst[RESET_STAGE]) begin
    if (read_rst[RESET_STAGE]) held <= 2'd0;
    else          held <= next_held;
  end

  // Keep every copy of the control registers, the first one too, because
  // yosys merges a register without keep into an equal one. A keep on the
  // net alone does not stop this.
  (* keep *)
  always_ff @(posedge read_clk or posedge read_rst[RESET_STAGE]) begin
    if (read_rst[RESET_STAGE]) begin
      read_empty     <= 1'b1;
      stage_empty    <= 1'b1;
      advance        <= 1'b1;
      advance_memory <= 1'b1;
    end else begin
      read_empty     <= empty_next;
      stage_empty    <= empty_next;
      advance        <= room_next;
      advance_memory <= room_next;
    end
  end

  // Select each group's flags in a LUT of its own, so the select sits by
  // the group's registers and the flags for both outcomes take the route.
  for (genvar group = 0; group < GROUPS; group++) begin : control_copy
    (* keep *) logic group_empty_next;
    (* keep *) logic group_room_next;

    assign group_empty_next  = read_enable ? empty_popped : empty_kept;
    assign group_room_next   = read_enable ? room_popped : room_kept;
    assign group_room[group] = group_room_next;

    (* keep *)
    always_ff @(posedge read_clk or posedge read_rst[RESET_GROUP + group]) begin
      if (read_rst[RESET_GROUP + group]) begin
        group_empty[group] <= 1'b1;
        stage_room[group]  <= 1'b1;
      end else begin
        group_empty[group] <= group_empty_next;
        stage_room[group]  <= group_room_next;
      end
    end
  end

  // Load read_data from the pipeline while at most read_data holds an entry,
  // and from the spare otherwise
  logic [WIDTH-1:0] spare;

  for (genvar group = 0; group < GROUPS; group++) begin : output_group
    localparam int LOW  = 18 * group;
    localparam int BITS = WIDTH - LOW < 18 ? WIDTH - LOW : 18;

    always_ff @(posedge read_clk) begin
      if (read_enable || group_empty[group])
        read_data[LOW +: BITS] <= stage_room[group] ? read_data_fetched[LOW +: BITS] : spare[LOW +: BITS];
      if (read_enable || stage_room[group])
        spare[LOW +: BITS] <= read_data_fetched[LOW +: BITS];
    end
  end

endmodule
