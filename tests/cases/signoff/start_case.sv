// Controlled start test design on the frozen clock pins

module start_case #(
  parameter bit LATE_DIVIDER_RESET = 1'b0,
  parameter bit BYPASS_STOP_COPY = 1'b0
) (
  input  logic       reference_p,
  input  logic       bridge_clock,
  input  logic [3:0] link_p,
  output logic [3:0] led
);

  logic clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3;
  logic clk_word_left, clk_word_right, clk_merge, clk_command, clk_sram, clk_oscillator;
  logic reference_toggle, pll_left_lock, pll_right_lock, pll_sram_lock;
  logic eclk_stop, divider_reset, deserializer_reset, start_done;
  logic [3:0] start_eclk_stop, start_bank_reset;
  logic [3:0] eclk_stop_pin;
  logic [1:0] start_divider_reset, divider_reset_pin;

  clock_unit clock_unit (
    .reference(reference_p), .bridge_clock,
    .eclk_stop(eclk_stop_pin), .divider_reset(divider_reset_pin),
    .clk_edge_bank7, .clk_edge_bank6, .clk_edge_bank2, .clk_edge_bank3,
    .clk_word_left, .clk_word_right, .clk_merge, .clk_command, .clk_sram, .clk_oscillator,
    .reference_toggle, .pll_left_lock, .pll_right_lock, .pll_sram_lock
  );

  // Release the sequencer a while after configuration
  logic [7:0] power_up = '0;
  logic       sequencer_reset;
  always_ff @(posedge clk_command) if (!power_up[7]) power_up <= power_up + 8'd1;
  assign sequencer_reset = !power_up[7];

  deserializer_start start (
    .clk(clk_command), .rst(sequencer_reset), .start_request(pll_left_lock && pll_right_lock),
    .eclk_stop, .divider_reset, .deserializer_reset, .start_done
  );

  // Copy the start signals per bank and side as the top level does
  for (genvar bank = 0; bank < 4; bank++) begin : start_bank
    logic eclk_stop_copy = 1'b0;
    logic reset_copy = 1'b1;

    (* keep *)
    always_ff @(posedge clk_command) begin
      eclk_stop_copy <= eclk_stop;
      reset_copy     <= deserializer_reset;
    end

    assign start_eclk_stop[bank]  = eclk_stop_copy;
    assign start_bank_reset[bank] = reset_copy;
  end

  for (genvar side = 0; side < 2; side++) begin : start_side
    logic reset_copy = 1'b1;

    (* keep *)
    always_ff @(posedge clk_command) reset_copy <= divider_reset;

    assign start_divider_reset[side] = reset_copy;
  end

  // Delay the left divider reset through 24 LUTs for the late reset fault
  logic [24:0] chain;
  assign chain[0] = start_divider_reset[0];
  for (genvar stage = 0; stage < 24; stage++) begin : delay
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[stage + 1]));
  end
  assign divider_reset_pin = {start_divider_reset[1], LATE_DIVIDER_RESET ? chain[24] : start_divider_reset[0]};

  // Stop bank 3 straight from the sequencer for the bypass fault
  assign eclk_stop_pin = {BYPASS_STOP_COPY ? eclk_stop : start_eclk_stop[3], start_eclk_stop[2:0]};

  // Place one input cell in every bank
  logic [3:0][3:0] sample;
  logic [3:0]      clk_edge;
  assign clk_edge = {clk_edge_bank3, clk_edge_bank2, clk_edge_bank6, clk_edge_bank7};

  for (genvar link = 0; link < 4; link++) begin : link_cell
    link_phy phy (
      .pad(link_p[link]), .clk_edge(clk_edge[link]),
      .clk_word(link < 2 ? clk_word_left : clk_word_right),
      .clk_command, .deserializer_reset(start_bank_reset[link]),
      .delay_load_n(1'b1), .delay_move(1'b0), .delay_direction(1'b0),
      .sample(sample[link])
    );
  end

  // Fold the samples onto the LEDs
  always_ff @(posedge clk_word_left)  led[1:0] <= {^sample[1], ^sample[0]};
  always_ff @(posedge clk_word_right) led[2]   <= ^sample[3] ^ ^sample[2];
  always_ff @(posedge clk_command)    led[3]   <= start_done;

endmodule
