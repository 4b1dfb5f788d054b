// Clock unit

module clock_unit (
  input  logic reference,
  input  logic bridge_clock,

  input  logic [3:0] eclk_stop,      // banks 7, 6, 2, 3
  input  logic [1:0] divider_reset,  // left, right

  output logic clk_edge_bank7,
  output logic clk_edge_bank6,
  output logic clk_edge_bank2,
  output logic clk_edge_bank3,
  output logic clk_word_left,
  output logic clk_word_right,
  output logic clk_merge,
  output logic clk_command,
  output logic clk_sram,
  output logic clk_bridge,
  output logic clk_oscillator,

  output logic reference_toggle,
  output logic pll_left_lock,
  output logic pll_right_lock,
  output logic pll_sram_lock
);

  logic clk_edge_left;
  logic clk_edge_right;

  // Lock the left PLL to the reference, VCO 600 MHz
  // The command clock gets its own DCCA and the feedback is taken after it. Without the
  // explicit buffer nextpnr routes CLKFB from the PLL output through the fabric, and the
  // global network delay is not compensated.
  logic clk_command_pll;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(3),  .CLKOS_CPHASE(2),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0)
  ) pll_left (
    .CLKI(reference), .CLKFB(clk_command),
    .RST(1'b0), .STDBY(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .CLKOP(clk_command_pll), .CLKOS(clk_edge_left), .CLKOS2(clk_merge), .CLKOS3(), .CLKINTFB(),
    .LOCK(pll_left_lock), .INTLOCK(), .REFCLK()
  );

  DCCA command_buffer (.CLKI(clk_command_pll), .CE(1'b1), .CLKO(clk_command));

  // Lock the right PLL to the reference, VCO 600 MHz
  // CLKFB must come from CLKINTFB. A constant on CLKFB is routed through the fabric into the
  // feedback mux, whose bits overlap those of FEEDBK_PATH in the bitstream.
  logic right_feedback;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) pll_right (
    .CLKI(reference), .CLKFB(right_feedback),
    .RST(1'b0), .STDBY(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .CLKOP(clk_edge_right), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(right_feedback),
    .LOCK(pll_right_lock), .INTLOCK(), .REFCLK()
  );

  // Buffer the bridge clock pin onto a global network
  logic bridge_clock_global;

  DCCA bridge_input_buffer (.CLKI(bridge_clock), .CE(1'b1), .CLKO(bridge_clock_global));

  // Divide the bridge clock by four for loss detection
  logic [1:0] bridge_count = '0;
  always_ff @(posedge bridge_clock) bridge_count <= bridge_count + 2'd1;

  // Hold the output PLL in reset while the bridge clock is missing
  // A PLL whose input stops keeps its VCO running and its lock output cannot be trusted, so
  // the raw bridge clock is watched from the oscillator and the PLL is reset until it toggles.
  // The lock then falls at once and the supervisor sees the loss.
  localparam int LOSS_CYCLES = 32;

  logic       bridge_level, bridge_last;
  logic [5:0] bridge_quiet = 6'(LOSS_CYCLES);
  logic       pll_output_reset = 1'b1;

  sync_bits bridge_sync (.clk(clk_oscillator), .rst(1'b0), .in(bridge_count[1]), .out(bridge_level));

  always_ff @(posedge clk_oscillator) begin
    bridge_last <= bridge_level;
    if (bridge_level != bridge_last) bridge_quiet <= '0;
    else if (bridge_quiet != 6'(LOSS_CYCLES)) bridge_quiet <= bridge_quiet + 6'd1;
    pll_output_reset <= bridge_quiet == 6'(LOSS_CYCLES);
  end

  // Lock the output PLL to the bridge clock, VCO 500 MHz
  // CLKOP is the feedback only. It runs through its own DCCA and global network back to CLKFB,
  // while CLKI arrives from the pin through a global network of the same kind. Both network
  // delays then cancel, and CLKOS reaches the I/O registers one pin-to-register insertion
  // delay after the pin edge, moved by its phase offset.
  // CLKOS lags CLKOP by 7.0 ns (3 VCO cycles and 4 eighths), so the bridge registers are
  // clocked 3.0 ns earlier than by the bridge clock tree alone.
  logic clk_bridge_feedback_pll, clk_bridge_feedback, clk_bridge_pll;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(5),  .CLKOP_CPHASE(4),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(5),  .CLKOS_CPHASE(7),  .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(0)
  ) pll_output (
    .CLKI(bridge_clock_global), .CLKFB(clk_bridge_feedback),
    .RST(pll_output_reset), .STDBY(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .CLKOP(clk_bridge_feedback_pll), .CLKOS(clk_bridge_pll), .CLKOS2(clk_sram), .CLKOS3(),
    .CLKINTFB(), .LOCK(pll_sram_lock), .INTLOCK(), .REFCLK()
  );

  DCCA bridge_feedback_buffer (.CLKI(clk_bridge_feedback_pll), .CE(1'b1), .CLKO(clk_bridge_feedback));
  DCCA bridge_buffer (.CLKI(clk_bridge_pll), .CE(1'b1), .CLKO(clk_bridge));

  // Gate one edge clock per bank
  ECLKSYNCB eclk_sync_bank7 (.ECLKI(clk_edge_left),  .STOP(eclk_stop[0]), .ECLKO(clk_edge_bank7));
  ECLKSYNCB eclk_sync_bank6 (.ECLKI(clk_edge_left),  .STOP(eclk_stop[1]), .ECLKO(clk_edge_bank6));
  ECLKSYNCB eclk_sync_bank2 (.ECLKI(clk_edge_right), .STOP(eclk_stop[2]), .ECLKO(clk_edge_bank2));
  ECLKSYNCB eclk_sync_bank3 (.ECLKI(clk_edge_right), .STOP(eclk_stop[3]), .ECLKO(clk_edge_bank3));

  // Divide one edge clock per side into its word clock
  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider_left (
    .CLKI(clk_edge_bank7), .RST(divider_reset[0]), .ALIGNWD(1'b0), .CDIVX(clk_word_left)
  );
  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider_right (
    .CLKI(clk_edge_bank2), .RST(divider_reset[1]), .ALIGNWD(1'b0), .CDIVX(clk_word_right)
  );

  // Run the supervisor oscillator at 310 MHz / 8
  OSCG #(.DIV(8)) oscillator (.OSC(clk_oscillator));

  // Divide the raw reference by two for loss detection
  logic reference_half = 1'b0;
  always_ff @(posedge reference) reference_half <= ~reference_half;
  assign reference_toggle = reference_half;

endmodule
