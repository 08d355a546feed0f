// ============================================================================
// ifu_byte_class.sv
// Length classes of one window byte
// ============================================================================

module ifu_byte_class (
  input  logic [7:0] byte_value,
  input  logic [2:0] sib_base,

  // Byte as a prefix
  output logic       prefix,
  output logic       operand_size,
  output logic       address_size,
  output logic       vex_blocking,
  output logic       rex_w,

  // Byte as an escape or escape payload
  output logic       escape_0f,
  output logic       escape_38,
  output logic       escape_3a,
  output logic       vex_two_byte,
  output logic       vex_three_byte,
  output logic [1:0] vex_map,

  // Byte as a one-byte map opcode
  output logic       one_byte_invalid,
  output logic       one_byte_modrm,
  output logic [3:0] one_byte_fixed,
  output logic       one_byte_sized,
  output logic       one_byte_move,
  output logic       one_byte_offset,
  output logic       one_byte_group,

  // Byte as a two-byte map opcode
  output logic       two_byte_invalid,
  output logic       two_byte_modrm,
  output logic [2:0] two_byte_fixed,

  // Byte as a VEX map 0F opcode
  output logic       vex_modrm,
  output logic       vex_immediate,

  // Byte as ModRM, with the base field of the next byte as SIB
  output logic [2:0] modrm_length,
  output logic       modrm_sib,
  output logic       modrm_reg_low
);

  logic       legacy;
  logic       rex;
  logic [1:0] mode;
  logic [2:0] rm;

  // ==========================================================================
  // Prefixes and escapes
  // ==========================================================================

  always_comb begin
    legacy = 1'b0;
    case (byte_value)
      8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: legacy = 1'b1;
      default: legacy = 1'b0;
    endcase
  end

  assign rex          = byte_value[7:4] == 4'h4;
  assign prefix       = legacy | rex;
  assign operand_size = byte_value == 8'h66;
  assign address_size = byte_value == 8'h67;
  assign rex_w        = rex & byte_value[3];

  always_comb begin
    vex_blocking = rex;
    case (byte_value)
      8'h66, 8'hF0, 8'hF2, 8'hF3: vex_blocking = 1'b1;
      default: ;
    endcase
  end

  assign escape_0f      = byte_value == 8'h0F;
  assign escape_38      = byte_value == 8'h38;
  assign escape_3a      = byte_value == 8'h3A;
  assign vex_two_byte   = byte_value == 8'hC5;
  assign vex_three_byte = byte_value == 8'hC4;

  // Map field of the first VEX payload byte, 0 for an invalid map
  always_comb begin
    vex_map = 2'd0;
    case (byte_value[4:0])
      5'd1: vex_map = 2'd1;
      5'd2: vex_map = 2'd2;
      5'd3: vex_map = 2'd3;
      default: vex_map = 2'd0;
    endcase
  end

  // ==========================================================================
  // One-byte map
  // ==========================================================================

  always_comb begin
    one_byte_invalid = 1'b0;
    case (byte_value)
      8'h06, 8'h07, 8'h0E, 8'h16, 8'h17, 8'h1E, 8'h1F, 8'h27, 8'h2F, 8'h37, 8'h3F: one_byte_invalid = 1'b1;
      8'h60, 8'h61, 8'h62, 8'h82, 8'h9A, 8'hCE, 8'hD4, 8'hD5, 8'hD6, 8'hEA: one_byte_invalid = 1'b1;
      default: one_byte_invalid = 1'b0;
    endcase
  end

  always_comb begin
    one_byte_modrm = 1'b0;
    case (byte_value) inside
      [8'h00:8'h03], [8'h08:8'h0B], [8'h10:8'h13], [8'h18:8'h1B]: one_byte_modrm = 1'b1;
      [8'h20:8'h23], [8'h28:8'h2B], [8'h30:8'h33], [8'h38:8'h3B]: one_byte_modrm = 1'b1;
      8'h63, 8'h69, 8'h6B, 8'h80, 8'h81, 8'h83, [8'h84:8'h8F]: one_byte_modrm = 1'b1;
      8'hC0, 8'hC1, 8'hC6, 8'hC7, [8'hD0:8'hD3], [8'hD8:8'hDF]: one_byte_modrm = 1'b1;
      8'hF6, 8'hF7, 8'hFE, 8'hFF: one_byte_modrm = 1'b1;
      default: one_byte_modrm = 1'b0;
    endcase
  end

  // Opcode and immediate bytes without prefixes; sized immediates shrink by 2
  // with 66, moves grow by 4 with REX.W and offsets shrink by 4 with 67
  always_comb begin
    one_byte_fixed = 4'd1;
    case (byte_value) inside
      8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C: one_byte_fixed = 4'd2;
      8'h6A, 8'h6B, [8'h70:8'h7F], 8'h80, 8'h83, 8'hA8, [8'hB0:8'hB7]: one_byte_fixed = 4'd2;
      8'hC0, 8'hC1, 8'hC6, 8'hCD, [8'hE0:8'hE7], 8'hEB, 8'hF6: one_byte_fixed = 4'd2;
      8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D: one_byte_fixed = 4'd5;
      8'h68, 8'h69, 8'h81, 8'hA9, 8'hC7, 8'hF7, 8'hE8, 8'hE9: one_byte_fixed = 4'd5;
      [8'hB8:8'hBF]: one_byte_fixed = 4'd5;
      8'hC2, 8'hCA: one_byte_fixed = 4'd3;
      8'hC8: one_byte_fixed = 4'd4;
      [8'hA0:8'hA3]: one_byte_fixed = 4'd9;
      default: one_byte_fixed = 4'd1;
    endcase
  end

  always_comb begin
    one_byte_sized = 1'b0;
    case (byte_value)
      8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D: one_byte_sized = 1'b1;
      8'h68, 8'h69, 8'h81, 8'hA9, 8'hC7, 8'hF7: one_byte_sized = 1'b1;
      default: one_byte_sized = 1'b0;
    endcase
  end

  assign one_byte_move   = byte_value[7:3] == 5'b10111;
  assign one_byte_offset = byte_value[7:2] == 6'b101000;

  // F6 and F7 take their immediate only for ModRM.reg 0 and 1
  assign one_byte_group = byte_value[7:1] == 7'b1111011;

  // ==========================================================================
  // Two-byte map
  // ==========================================================================

  always_comb begin
    two_byte_invalid = 1'b0;
    case (byte_value) inside
      8'h04, 8'h0A, 8'h0C, 8'h0E, 8'h0F, [8'h24:8'h27], 8'h36, 8'h39: two_byte_invalid = 1'b1;
      [8'h3B:8'h3F], 8'h7A, 8'h7B, 8'hA6, 8'hA7, 8'hFF: two_byte_invalid = 1'b1;
      default: two_byte_invalid = 1'b0;
    endcase
  end

  always_comb begin
    two_byte_modrm = 1'b1;
    case (byte_value) inside
      [8'h05:8'h09], 8'h0B, [8'h30:8'h35], 8'h37, 8'h77: two_byte_modrm = 1'b0;
      [8'h80:8'h8F], [8'hA0:8'hA2], [8'hA8:8'hAA], [8'hC8:8'hCF]: two_byte_modrm = 1'b0;
      default: two_byte_modrm = 1'b1;
    endcase
  end

  // Escape, opcode and immediate bytes
  always_comb begin
    two_byte_fixed = 3'd2;
    case (byte_value) inside
      [8'h70:8'h73], 8'hA4, 8'hAC, 8'hBA, 8'hC2, 8'hC4, 8'hC5, 8'hC6: two_byte_fixed = 3'd3;
      [8'h80:8'h8F]: two_byte_fixed = 3'd6;
      default: two_byte_fixed = 3'd2;
    endcase
  end

  // ==========================================================================
  // VEX map 0F
  // ==========================================================================

  assign vex_modrm = byte_value != 8'h77;

  always_comb begin
    vex_immediate = 1'b0;
    case (byte_value) inside
      [8'h70:8'h73], 8'hC2, 8'hC4, 8'hC5, 8'hC6: vex_immediate = 1'b1;
      default: vex_immediate = 1'b0;
    endcase
  end

  // ==========================================================================
  // ModRM
  // ==========================================================================

  assign mode          = byte_value[7:6];
  assign rm            = byte_value[2:0];
  assign modrm_reg_low = byte_value[5:4] == 2'b00;
  assign modrm_sib     = (mode != 2'd3) & (rm == 3'd4);

  // ModRM, SIB and displacement bytes
  always_comb begin
    modrm_length = 3'd1;
    case (mode)
      2'd0: begin
        if (rm == 3'd4) begin
          modrm_length = (sib_base == 3'd5) ? 3'd6 : 3'd2;
        end else if (rm == 3'd5) begin
          modrm_length = 3'd5;
        end
      end
      2'd1: modrm_length = (rm == 3'd4) ? 3'd3 : 3'd2;
      2'd2: modrm_length = (rm == 3'd4) ? 3'd6 : 3'd5;
      default: modrm_length = 3'd1;
    endcase
  end

endmodule
