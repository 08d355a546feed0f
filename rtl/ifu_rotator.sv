// ============================================================================
// ifu_rotator.sv
// Rotate 64 bank bytes to the 46-byte window
// ============================================================================

module ifu_rotator (
  input  logic [511:0] bank_bytes,
  input  logic [47:0]  bank_offsets,
  input  logic [45:0]  lane_enable,
  output logic [367:0] window_bytes
);

  // Log shifter, largest step first, each level only as wide as later levels
  // need. Output byte j of every level takes its select from the offset copy of
  // slice j/8, so each slice drives the muxes next to its own bank.
  logic [7:0] level_input [64];
  logic [5:0] control [64];
  logic [7:0] level_32 [64];
  logic [7:0] level_16 [61];
  logic [7:0] level_8 [53];
  logic [7:0] level_4 [49];
  logic [7:0] level_2 [47];
  logic [7:0] level_1 [46];

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      level_input[j] = bank_bytes[8*j +: 8];
      control[j]     = bank_offsets[6*(j/8) +: 6];
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      level_32[j] = control[j][5] ? level_input[(j + 32) % 64] : level_input[j];
    end
    for (int j = 0; j < 61; j++) begin
      level_16[j] = control[j][4] ? level_32[(j + 16) % 64] : level_32[j];
    end
    for (int j = 0; j < 53; j++) begin
      level_8[j] = control[j][3] ? level_16[j + 8] : level_16[j];
    end
    for (int j = 0; j < 49; j++) begin
      level_4[j] = control[j][2] ? level_8[j + 4] : level_8[j];
    end
    for (int j = 0; j < 47; j++) begin
      level_2[j] = control[j][1] ? level_4[j + 2] : level_4[j];
    end
    for (int j = 0; j < 46; j++) begin
      level_1[j] = control[j][0] ? level_2[j + 1] : level_2[j];
    end
  end

  // Lane enables
  always_comb begin
    for (int j = 0; j < 46; j++) begin
      window_bytes[8*j +: 8] = level_1[j] & {8{lane_enable[j]}};
    end
  end

endmodule
