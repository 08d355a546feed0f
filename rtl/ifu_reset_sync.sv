// ============================================================================
// ifu_reset_sync.sv
// Reset synchronizer for assertion and release
// ============================================================================

module ifu_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Both edges are synchronized, so that no running flop sees the reset change near its clock edge
  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n_pin;
    second_stage <= first_stage;
  end

  // Scan controls the reset directly from the pin
  assign reset = test_mode ? ~reset_n_pin : second_stage;

endmodule
