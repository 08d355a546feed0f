// ============================================================================
// ifu_opcode_length.sv
// Instruction end from the escape or opcode byte on
// ============================================================================

module ifu_opcode_length #(
  parameter int POSITION = 0
) (
  // Byte at this position
  input  logic       first_escape_0f,
  input  logic       first_vex_two_byte,
  input  logic       first_vex_three_byte,
  input  logic       first_one_byte_invalid,
  input  logic       first_one_byte_modrm,
  input  logic [3:0] first_one_byte_fixed,
  input  logic       first_one_byte_sized,
  input  logic       first_one_byte_move,
  input  logic       first_one_byte_offset,
  input  logic       first_one_byte_group,

  // Following bytes
  input  logic       second_escape_38,
  input  logic       second_escape_3a,
  input  logic [1:0] second_vex_map,
  input  logic       second_two_byte_invalid,
  input  logic       second_two_byte_modrm,
  input  logic [2:0] second_two_byte_fixed,
  input  logic [2:0] second_modrm_length,
  input  logic       second_modrm_sib,
  input  logic       second_modrm_reg_low,
  input  logic       third_vex_modrm,
  input  logic       third_vex_immediate,
  input  logic [2:0] third_modrm_length,
  input  logic       third_modrm_sib,
  input  logic       fourth_vex_modrm,
  input  logic       fourth_vex_immediate,
  input  logic [2:0] fourth_modrm_length,
  input  logic       fourth_modrm_sib,
  input  logic [2:0] fifth_modrm_length,
  input  logic       fifth_modrm_sib,

  // Window position after the instruction without prefixes, as the position
  // after the opcode and immediate plus the ModRM part, and what the prefixes
  // change
  output logic [5:0] fixed_end,
  output logic [2:0] modrm_part,
  output logic       sized,
  output logic       move,
  output logic       offset,
  output logic       vex,
  output logic       invalid,

  // Bytes from this position on that decide the length: escape and VEX
  // bytes, opcode, ModRM and SIB
  output logic [2:0] deciding_length
);

  logic       one_byte;
  logic       two_byte;
  logic       three_byte;
  logic       vex_map_wide;
  logic       immediate_taken;
  logic [3:0] fixed;
  logic       modrm;
  logic [2:0] modrm_length;
  logic       sib;
  logic [2:0] form_length;

  // ==========================================================================
  // Opcode form
  // ==========================================================================

  assign one_byte     = ~first_escape_0f & ~first_vex_two_byte & ~first_vex_three_byte;
  assign three_byte   = first_escape_0f & (second_escape_38 | second_escape_3a);
  assign two_byte     = first_escape_0f & ~three_byte;
  assign vex          = first_vex_two_byte | first_vex_three_byte;
  assign vex_map_wide = first_vex_three_byte & second_vex_map[1];

  // F6 and F7 take their immediate only for ModRM.reg 0 and 1
  assign immediate_taken = ~first_one_byte_group | second_modrm_reg_low;

  // ==========================================================================
  // Escape, opcode and immediate bytes
  // ==========================================================================

  always_comb begin
    fixed = immediate_taken ? first_one_byte_fixed : 4'd1;
    if (two_byte) begin
      fixed = {1'b0, second_two_byte_fixed};
    end
    if (three_byte) begin
      fixed = second_escape_3a ? 4'd4 : 4'd3;
    end
    if (first_vex_two_byte) begin
      fixed = third_vex_immediate ? 4'd4 : 4'd3;
    end
    if (first_vex_three_byte) begin
      fixed = fourth_vex_immediate ? 4'd5 : 4'd4;
    end
    if (vex_map_wide) begin
      fixed = second_vex_map[0] ? 4'd5 : 4'd4;
    end
  end

  // ==========================================================================
  // ModRM, SIB and displacement bytes
  // ==========================================================================

  always_comb begin
    modrm = first_one_byte_modrm;
    if (two_byte) begin
      modrm = second_two_byte_modrm;
    end
    if (three_byte | vex_map_wide) begin
      modrm = 1'b1;
    end
    if (first_vex_two_byte) begin
      modrm = third_vex_modrm;
    end
    if (first_vex_three_byte & ~second_vex_map[1]) begin
      modrm = fourth_vex_modrm;
    end
  end

  // The ModRM byte follows the opcode
  always_comb begin
    modrm_length = second_modrm_length;
    if (two_byte) begin
      modrm_length = third_modrm_length;
    end
    if (three_byte | first_vex_two_byte) begin
      modrm_length = fourth_modrm_length;
    end
    if (first_vex_three_byte) begin
      modrm_length = fifth_modrm_length;
    end
  end

  always_comb begin
    sib = second_modrm_sib;
    if (two_byte) begin
      sib = third_modrm_sib;
    end
    if (three_byte | first_vex_two_byte) begin
      sib = fourth_modrm_sib;
    end
    if (first_vex_three_byte) begin
      sib = fifth_modrm_sib;
    end
  end

  // ==========================================================================
  // Bytes that decide the length
  // ==========================================================================

  // An invalid opcode ends with itself and an invalid VEX map with its map
  // byte, so that a cut window keeps them only when that byte is in the page
  always_comb begin
    form_length = 3'd1;
    if (two_byte) begin
      form_length = 3'd2;
    end
    if (three_byte | first_vex_two_byte) begin
      form_length = 3'd3;
    end
    if (first_vex_three_byte) begin
      form_length = 3'd4;
    end
  end

  always_comb begin
    deciding_length = form_length + 3'(modrm) + 3'(modrm & sib);
    if ((one_byte & first_one_byte_invalid) | (two_byte & second_two_byte_invalid)) begin
      deciding_length = form_length;
    end
    if (first_vex_three_byte & (second_vex_map == 2'd0)) begin
      deciding_length = 3'd2;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The two parts are added after the opcode select to keep stage 5 short
  assign fixed_end  = 6'(POSITION) + 6'(fixed);
  assign modrm_part = modrm ? modrm_length : 3'd0;
  assign sized      = one_byte & first_one_byte_sized & immediate_taken;
  assign move       = one_byte & first_one_byte_move;
  assign offset     = one_byte & first_one_byte_offset;

  // A VEX map field of 0 or 4 to 31 is invalid
  assign invalid = (one_byte & first_one_byte_invalid) |
                   (two_byte & second_two_byte_invalid) |
                   (first_vex_three_byte & (second_vex_map == 2'd0));

endmodule
