// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,   // asynchronous, active high
  output logic rst_out   // asserted at once, released on clk
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  // Keep every instance, because instances with the same reset input would
  // otherwise be merged into one whose output spans the die.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= '1;
    else        stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign rst_out = stage[STAGES-1];

endmodule
