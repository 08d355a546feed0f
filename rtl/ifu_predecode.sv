// ============================================================================
// ifu_predecode.sv
// Instruction lengths at the 32 window positions
// ============================================================================

module ifu_predecode (
  input  logic         clk,

  // Stage 5: the window and the 14 bytes after it, and the number of them
  // in the window's page
  input  logic [367:0] window_bytes,
  input  logic [5:0]   page_bytes,

  // Stage 6: window position after the instruction at byte p, in bits 6p+5
  // to 6p, and whether the bytes that decide its length lie in the page
  output logic [191:0] instruction_end,
  output logic [31:0]  decided_in_page
);

  localparam int BYTES = 46;

  // Classes per byte; the roles that an opcode at byte k reads from bytes k+1
  // to k+4 run past the fetched bytes
  logic [BYTES-1:0]    prefix;
  logic [BYTES-1:0]    operand_size;
  logic [BYTES-1:0]    address_size;
  logic [BYTES-1:0]    vex_blocking;
  logic [BYTES-1:0]    rex_w;
  logic [BYTES-1:0]    escape_0f;
  logic [BYTES:0]      escape_38;
  logic [BYTES:0]      escape_3a;
  logic [BYTES-1:0]    vex_two_byte;
  logic [BYTES-1:0]    vex_three_byte;
  logic [2*BYTES+1:0]  vex_map;
  logic [BYTES-1:0]    one_byte_invalid;
  logic [BYTES-1:0]    one_byte_modrm;
  logic [4*BYTES-1:0]  one_byte_fixed;
  logic [BYTES-1:0]    one_byte_sized;
  logic [BYTES-1:0]    one_byte_move;
  logic [BYTES-1:0]    one_byte_offset;
  logic [BYTES-1:0]    one_byte_group;
  logic [BYTES:0]      two_byte_invalid;
  logic [BYTES:0]      two_byte_modrm;
  logic [3*BYTES+2:0]  two_byte_fixed;
  logic [BYTES+2:0]    vex_modrm;
  logic [BYTES+2:0]    vex_immediate;
  logic [3*BYTES+11:0] modrm_length;
  logic [BYTES+3:0]    modrm_sib;
  logic [BYTES:0]      modrm_reg_low;
  logic                unused_roles;

  // Instruction ends for each possible opcode position
  logic [6*BYTES-1:0]  body_fixed_end;
  logic [3*BYTES-1:0]  body_modrm_part;
  logic [BYTES-1:0]    body_sized;
  logic [BYTES-1:0]    body_move;
  logic [BYTES-1:0]    body_offset;
  logic [BYTES-1:0]    body_vex;
  logic [BYTES-1:0]    body_invalid;
  logic [3*BYTES-1:0]  body_deciding_length;
  logic [BYTES-1:0]    body_decided_in_page;

  // ==========================================================================
  // Byte classes
  // ==========================================================================

  for (genvar j = 0; j < BYTES; j++) begin : g_class
    logic [2:0] sib_base;

    if (j < BYTES - 1) begin : g_next
      assign sib_base = window_bytes[8*j+8 +: 3];
    end else begin : g_last
      assign sib_base = 3'd0;
    end

    ifu_byte_class u_class (
      .byte_value         (window_bytes[8*j +: 8]),
      .sib_base           (sib_base),
      .prefix             (prefix[j]),
      .operand_size       (operand_size[j]),
      .address_size       (address_size[j]),
      .vex_blocking       (vex_blocking[j]),
      .rex_w              (rex_w[j]),
      .escape_0f          (escape_0f[j]),
      .escape_38          (escape_38[j]),
      .escape_3a          (escape_3a[j]),
      .vex_two_byte       (vex_two_byte[j]),
      .vex_three_byte     (vex_three_byte[j]),
      .vex_map            (vex_map[2*j +: 2]),
      .one_byte_invalid   (one_byte_invalid[j]),
      .one_byte_modrm     (one_byte_modrm[j]),
      .one_byte_fixed     (one_byte_fixed[4*j +: 4]),
      .one_byte_sized     (one_byte_sized[j]),
      .one_byte_move      (one_byte_move[j]),
      .one_byte_offset    (one_byte_offset[j]),
      .one_byte_group     (one_byte_group[j]),
      .two_byte_invalid   (two_byte_invalid[j]),
      .two_byte_modrm     (two_byte_modrm[j]),
      .two_byte_fixed     (two_byte_fixed[3*j +: 3]),
      .vex_modrm          (vex_modrm[j]),
      .vex_immediate      (vex_immediate[j]),
      .modrm_length       (modrm_length[3*j +: 3]),
      .modrm_sib          (modrm_sib[j]),
      .modrm_reg_low      (modrm_reg_low[j])
    );
  end

  // Only bytes inside an instruction decide its length, so a byte past the
  // fetched 46 can only belong to an instruction over 15 bytes. The padding
  // must never make an instruction shorter than the bytes that it reads.
  assign escape_38[BYTES]             = 1'b0;
  assign escape_3a[BYTES]             = 1'b0;
  assign vex_map[2*BYTES +: 2]        = 2'd0;
  assign two_byte_invalid[BYTES]      = 1'b0;
  assign two_byte_modrm[BYTES]        = 1'b0;
  assign two_byte_fixed[3*BYTES +: 3] = 3'd2;
  assign vex_modrm[BYTES +: 3]        = 3'd0;
  assign vex_immediate[BYTES +: 3]    = 3'd0;
  assign modrm_length[3*BYTES +: 12]  = {4{3'd1}};
  assign modrm_sib[BYTES +: 4]        = 4'd0;
  assign modrm_reg_low[BYTES]         = 1'b0;

  // Roles that no byte position needs: byte 0 never follows an opcode start,
  // and the last byte never stands before an opcode
  assign unused_roles = ^{escape_38[0], escape_3a[0], vex_map[1:0], two_byte_invalid[0],
                          two_byte_modrm[0], two_byte_fixed[2:0], vex_modrm[1:0],
                          vex_immediate[1:0], modrm_length[2:0], modrm_sib[0], modrm_reg_low[0],
                          rex_w[BYTES-1]};

  // ==========================================================================
  // Ends by opcode position
  // ==========================================================================

  for (genvar k = 0; k < BYTES; k++) begin : g_body
    ifu_opcode_length #(
      .POSITION (k)
    ) u_body (
      .first_escape_0f           (escape_0f[k]),
      .first_vex_two_byte        (vex_two_byte[k]),
      .first_vex_three_byte      (vex_three_byte[k]),
      .first_one_byte_invalid    (one_byte_invalid[k]),
      .first_one_byte_modrm      (one_byte_modrm[k]),
      .first_one_byte_fixed      (one_byte_fixed[4*k +: 4]),
      .first_one_byte_sized      (one_byte_sized[k]),
      .first_one_byte_move       (one_byte_move[k]),
      .first_one_byte_offset     (one_byte_offset[k]),
      .first_one_byte_group      (one_byte_group[k]),
      .second_escape_38          (escape_38[k+1]),
      .second_escape_3a          (escape_3a[k+1]),
      .second_vex_map            (vex_map[2*k+2 +: 2]),
      .second_two_byte_invalid   (two_byte_invalid[k+1]),
      .second_two_byte_modrm     (two_byte_modrm[k+1]),
      .second_two_byte_fixed     (two_byte_fixed[3*k+3 +: 3]),
      .second_modrm_length       (modrm_length[3*k+3 +: 3]),
      .second_modrm_sib          (modrm_sib[k+1]),
      .second_modrm_reg_low      (modrm_reg_low[k+1]),
      .third_vex_modrm           (vex_modrm[k+2]),
      .third_vex_immediate       (vex_immediate[k+2]),
      .third_modrm_length        (modrm_length[3*k+6 +: 3]),
      .third_modrm_sib           (modrm_sib[k+2]),
      .fourth_vex_modrm          (vex_modrm[k+3]),
      .fourth_vex_immediate      (vex_immediate[k+3]),
      .fourth_modrm_length       (modrm_length[3*k+9 +: 3]),
      .fourth_modrm_sib          (modrm_sib[k+3]),
      .fifth_modrm_length        (modrm_length[3*k+12 +: 3]),
      .fifth_modrm_sib           (modrm_sib[k+4]),
      .fixed_end                 (body_fixed_end[6*k +: 6]),
      .modrm_part                (body_modrm_part[3*k +: 3]),
      .sized                     (body_sized[k]),
      .move                      (body_move[k]),
      .offset                    (body_offset[k]),
      .vex                       (body_vex[k]),
      .invalid                   (body_invalid[k]),
      .deciding_length           (body_deciding_length[3*k +: 3])
    );
  end

  // An opcode form at byte k whose deciding bytes end inside the page
  for (genvar k = 0; k < BYTES; k++) begin : g_decided
    assign body_decided_in_page[k] = 6'(k) + 6'(body_deciding_length[3*k +: 3]) <= page_bytes;
  end

  // ==========================================================================
  // Decoders
  // ==========================================================================

  for (genvar p = 0; p < 32; p++) begin : g_decoder
    ifu_length_decoder #(
      .POSITION (p)
    ) u_decoder (
      .clk                  (clk),
      .prefix               (prefix[p +: 15]),
      .operand_size         (operand_size[p +: 15]),
      .address_size         (address_size[p +: 15]),
      .vex_blocking         (vex_blocking[p +: 15]),
      .rex_w                (rex_w[p +: 14]),
      .body_fixed_end       (body_fixed_end[6*p +: 90]),
      .body_modrm_part      (body_modrm_part[3*p +: 45]),
      .body_sized           (body_sized[p +: 15]),
      .body_move            (body_move[p +: 15]),
      .body_offset          (body_offset[p +: 15]),
      .body_vex             (body_vex[p +: 15]),
      .body_invalid         (body_invalid[p +: 15]),
      .body_decided_in_page (body_decided_in_page[p +: 15]),
      .page_bytes           (page_bytes),
      .instruction_end      (instruction_end[6*p +: 6]),
      .decided_in_page      (decided_in_page[p])
    );
  end

endmodule
