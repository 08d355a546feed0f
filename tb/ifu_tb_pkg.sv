// ============================================================================
// ifu_tb_pkg.sv
// Testbench constants, guest length rules and helpers
// ============================================================================

package ifu_tb_pkg;

  // --------------------------------------------------------------------------
  // Guest image and address map
  // --------------------------------------------------------------------------

  localparam int PAGES       = 16;
  localparam int PAGE_BYTES  = 4096;
  localparam int IMAGE_BYTES = PAGES * PAGE_BYTES;

  localparam logic [35:0] VPN_BASE = 36'h8_7F3A_5C0;

  // Physical page of each virtual page; zero marks an unmapped page.
  // Pages 4 and 12 share a page-version hash entry.
  localparam logic [26:0] PHYSICAL_PAGE [PAGES] = '{
    27'h1A3_5F20, 27'h0C4_E731, 27'h5B0_124A, 27'h2F7_D093,
    27'h446_0B1C, 27'h731_C4E5, 27'h000_0000, 27'h0E9_2A67,
    27'h6D5_4F08, 27'h3B8_E6D9, 27'h25C_3B4A, 27'h000_0000,
    27'h44D_5DC9, 27'h1F0_AD3E, 27'h000_0000, 27'h6A1_B7F5
  };

  localparam int WINDOW_BYTES = 32;
  localparam int FETCH_BYTES  = 46;

  // --------------------------------------------------------------------------
  // Window kinds and CSR map
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_FETCHED = 2'd0;
  localparam logic [1:0] KIND_CUT     = 2'd1;
  localparam logic [1:0] KIND_MISS    = 2'd2;
  localparam logic [1:0] KIND_PAGE    = 2'd3;

  localparam logic [15:0] CSR_IDENT         = 16'h0000;
  localparam logic [15:0] CSR_CONTROL       = 16'h0004;
  localparam logic [15:0] CSR_STATUS        = 16'h0008;
  localparam logic [15:0] CSR_WINDOWS       = 16'h0010;
  localparam logic [15:0] CSR_MISSES        = 16'h0014;
  localparam logic [15:0] CSR_RESTARTS      = 16'h0018;
  localparam logic [15:0] CSR_SNOOPS        = 16'h001C;
  localparam logic [15:0] CSR_PARITY_ERRORS = 16'h0020;

  localparam logic [31:0] IDENT_BASE = 32'h5249_0100;

  // --------------------------------------------------------------------------
  // Page-version hash
  // --------------------------------------------------------------------------

  function automatic logic [9:0] page_hash(input logic [26:0] page);
    return page[9:0] ^ page[19:10] ^ {3'b000, page[26:20]};
  endfunction

  // --------------------------------------------------------------------------
  // Length rules
  // --------------------------------------------------------------------------

  function automatic bit is_legacy_prefix(input logic [7:0] value);
    case (value)
      8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit one_byte_invalid(input logic [7:0] op);
    case (op)
      8'h06, 8'h07, 8'h0E, 8'h16, 8'h17, 8'h1E, 8'h1F, 8'h27, 8'h2F, 8'h37, 8'h3F,
      8'h60, 8'h61, 8'h62, 8'h82, 8'h9A, 8'hCE, 8'hD4, 8'hD5, 8'hD6, 8'hEA: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit one_byte_modrm(input logic [7:0] op);
    if (op < 8'h40 && op[2] == 1'b0) begin
      return 1'b1;
    end
    case (op)
      8'h63, 8'h69, 8'h6B, 8'h80, 8'h81, 8'h83, 8'hC0, 8'hC1, 8'hC6, 8'hC7,
      8'hF6, 8'hF7, 8'hFE, 8'hFF: return 1'b1;
      default: ;
    endcase
    return (op >= 8'h84 && op <= 8'h8F) || (op >= 8'hD0 && op <= 8'hD3) || (op >= 8'hD8 && op <= 8'hDF);
  endfunction

  function automatic bit one_byte_imm8(input logic [7:0] op);
    case (op)
      8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C, 8'h6A, 8'h6B, 8'h80, 8'h83,
      8'hA8, 8'hC0, 8'hC1, 8'hC6, 8'hCD, 8'hEB: return 1'b1;
      default: ;
    endcase
    return (op >= 8'h70 && op <= 8'h7F) || (op >= 8'hB0 && op <= 8'hB7) || (op >= 8'hE0 && op <= 8'hE7);
  endfunction

  function automatic bit one_byte_immz(input logic [7:0] op);
    case (op)
      8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D, 8'h68, 8'h69, 8'h81, 8'hA9, 8'hC7: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit two_byte_invalid(input logic [7:0] op);
    case (op)
      8'h04, 8'h0A, 8'h0C, 8'h0E, 8'h0F, 8'h36, 8'h39, 8'h7A, 8'h7B, 8'hA6, 8'hA7, 8'hFF: return 1'b1;
      default: ;
    endcase
    return (op >= 8'h24 && op <= 8'h27) || (op >= 8'h3B && op <= 8'h3F);
  endfunction

  function automatic bit two_byte_no_modrm(input logic [7:0] op);
    case (op)
      8'h0B, 8'h37, 8'h77: return 1'b1;
      default: ;
    endcase
    return (op >= 8'h05 && op <= 8'h09) || (op >= 8'h30 && op <= 8'h35) || (op >= 8'h80 && op <= 8'h8F)
        || (op >= 8'hA0 && op <= 8'hA2) || (op >= 8'hA8 && op <= 8'hAA) || (op >= 8'hC8 && op <= 8'hCF);
  endfunction

  function automatic bit two_byte_imm8(input logic [7:0] op);
    case (op)
      8'hA4, 8'hAC, 8'hBA, 8'hC2, 8'hC4, 8'hC5, 8'hC6: return 1'b1;
      default: return op >= 8'h70 && op <= 8'h73;
    endcase
  endfunction

  // Length and invalid flag of the instruction at bytes[0]; bytes[15] and up are never read.
  function automatic void instruction_length(input logic [7:0] bytes [15], output int length,
                                             output bit invalid);
    int  index;
    bit  operand_size;
    bit  address_size;
    bit  rex_active;
    bit  rex_w;
    bit  vex_blocked;
    bit  wide;
    bit  has_modrm;
    int  immediate;
    int  vex_map;
    logic [7:0] op;
    logic [7:0] second;
    logic [7:0] modrm;
    logic [7:0] reg_dependent;

    index        = 0;
    operand_size = 1'b0;
    address_size = 1'b0;
    rex_active   = 1'b0;
    rex_w        = 1'b0;
    vex_blocked  = 1'b0;
    length       = 1;
    invalid      = 1'b1;

    // prefixes
    while (index < 15 && (is_legacy_prefix(bytes[index]) || bytes[index][7:4] == 4'h4)) begin
      if (bytes[index][7:4] == 4'h4) begin
        rex_active  = 1'b1;
        rex_w       = bytes[index][3];
        vex_blocked = 1'b1;
      end else begin
        rex_active = 1'b0;
        if (bytes[index] == 8'h66) operand_size = 1'b1;
        if (bytes[index] == 8'h67) address_size = 1'b1;
        if (bytes[index] == 8'h66 || bytes[index] == 8'hF2 || bytes[index] == 8'hF3 || bytes[index] == 8'hF0) begin
          vex_blocked = 1'b1;
        end
      end
      index++;
    end
    if (index == 15) return;
    wide = rex_active && rex_w;

    op            = bytes[index];
    index++;
    has_modrm     = 1'b0;
    immediate     = 0;
    reg_dependent = 8'h00;

    // opcode and escapes
    if (op == 8'h0F) begin
      if (index >= 15) return;
      second = bytes[index];
      index++;
      if (second == 8'h38 || second == 8'h3A) begin
        if (index >= 15) return;
        index++;
        has_modrm = 1'b1;
        immediate = (second == 8'h3A) ? 1 : 0;
      end else begin
        if (two_byte_invalid(second)) return;
        if (two_byte_no_modrm(second)) begin
          if (second >= 8'h80 && second <= 8'h8F) immediate = 4;
        end else begin
          has_modrm = 1'b1;
          if (two_byte_imm8(second)) immediate = 1;
        end
      end
    end else if (op == 8'hC4 || op == 8'hC5) begin
      if (vex_blocked) return;
      if (op == 8'hC5) begin
        vex_map = 1;
        index += 1;
      end else begin
        if (index >= 15) return;
        vex_map = int'(bytes[index][4:0]);
        index += 2;
        if (vex_map < 1 || vex_map > 3) return;
      end
      if (index >= 15) return;
      second = bytes[index];
      index++;
      has_modrm = !(vex_map == 1 && second == 8'h77);
      if (vex_map == 3) immediate = 1;
      if (vex_map == 1 && ((second >= 8'h70 && second <= 8'h73) || second == 8'hC2 || second == 8'hC4
                           || second == 8'hC5 || second == 8'hC6)) begin
        immediate = 1;
      end
    end else begin
      if (one_byte_invalid(op)) return;
      has_modrm = one_byte_modrm(op);
      if (one_byte_imm8(op)) begin
        immediate = 1;
      end else if (one_byte_immz(op)) begin
        immediate = (wide || !operand_size) ? 4 : 2;
      end else if (op == 8'hE8 || op == 8'hE9) begin
        immediate = 4;
      end else if (op >= 8'hB8 && op <= 8'hBF) begin
        immediate = wide ? 8 : (operand_size ? 2 : 4);
      end else if (op == 8'hC2 || op == 8'hCA) begin
        immediate = 2;
      end else if (op == 8'hC8) begin
        immediate = 3;
      end else if (op >= 8'hA0 && op <= 8'hA3) begin
        immediate = address_size ? 4 : 8;
      end else if (op == 8'hF6 || op == 8'hF7) begin
        reg_dependent = op;
      end
    end

    // ModRM, SIB and displacement
    if (has_modrm) begin
      if (index >= 15) return;
      modrm = bytes[index];
      index++;
      if (reg_dependent != 8'h00 && modrm[5:4] == 2'b00) begin
        immediate = (reg_dependent == 8'hF6) ? 1 : ((wide || !operand_size) ? 4 : 2);
      end
      if (modrm[7:6] != 2'b11) begin
        if (modrm[2:0] == 3'd4) begin
          if (index >= 15) return;
          if (modrm[7:6] == 2'b00 && bytes[index][2:0] == 3'd5) begin
            index += 4;
          end
          index++;
        end else if (modrm[7:6] == 2'b00 && modrm[2:0] == 3'd5) begin
          index += 4;
        end
        if (modrm[7:6] == 2'b10) index += 4;
        if (modrm[7:6] == 2'b01) index += 1;
      end
    end
    index += immediate;
    if (index > 15) return;
    length  = index;
    invalid = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Boundary marking
  // --------------------------------------------------------------------------

  typedef logic [7:0] fetch_bytes_t [FETCH_BYTES];
  typedef int         window_lengths_t [WINDOW_BYTES];

  function automatic void fetch_lengths(input fetch_bytes_t fetched, output window_lengths_t lengths);
    logic [7:0] slice [15];
    int         length;
    bit         invalid;
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      for (int k = 0; k < 15; k++) begin
        slice[k] = fetched[p + k];
      end
      instruction_length(slice, length, invalid);
      lengths[p] = length;
    end
  endfunction

  function automatic bit has_sib(input logic [7:0] modrm);
    return modrm[7:6] != 2'b11 && modrm[2:0] == 3'd4;
  endfunction

  // Position just past the bytes that decide the length at position: prefixes,
  // escape and VEX bytes, opcode, ModRM and SIB. Bytes past the fetch read as 0.
  function automatic int decide_end(input fetch_bytes_t fetched, input int position);
    logic [7:0] bytes [FETCH_BYTES + 4];
    logic [7:0] op;
    int         index;
    int         decided;
    bit         modrm;

    for (int k = 0; k < FETCH_BYTES + 4; k++) begin
      bytes[k] = (k < FETCH_BYTES) ? fetched[k] : 8'h00;
    end

    // prefixes
    index = position;
    while (index < position + 15 && (is_legacy_prefix(bytes[index]) || bytes[index][7:4] == 4'h4)) begin
      index++;
    end
    if (index == position + 15) return position + 15;

    // opcode forms
    op = bytes[index];
    if (op == 8'hC4) begin
      if (bytes[index + 1][4:0] < 5'd1 || bytes[index + 1][4:0] > 5'd3) begin
        decided = index + 2;
      end else begin
        modrm   = !(bytes[index + 1][4:0] == 5'd1 && bytes[index + 3] == 8'h77);
        decided = index + 4 + int'(modrm) + int'(modrm && has_sib(bytes[index + 4]));
      end
    end else if (op == 8'hC5) begin
      modrm   = bytes[index + 2] != 8'h77;
      decided = index + 3 + int'(modrm) + int'(modrm && has_sib(bytes[index + 3]));
    end else if (op == 8'h0F && (bytes[index + 1] == 8'h38 || bytes[index + 1] == 8'h3A)) begin
      decided = index + 4 + int'(has_sib(bytes[index + 3]));
    end else if (op == 8'h0F) begin
      if (two_byte_invalid(bytes[index + 1])) begin
        decided = index + 2;
      end else begin
        modrm   = !two_byte_no_modrm(bytes[index + 1]);
        decided = index + 2 + int'(modrm) + int'(modrm && has_sib(bytes[index + 2]));
      end
    end else if (one_byte_invalid(op)) begin
      decided = index + 1;
    end else begin
      modrm   = one_byte_modrm(op);
      decided = index + 1 + int'(modrm) + int'(modrm && has_sib(bytes[index + 1]));
    end
    return (decided < position + 15) ? decided : position + 15;
  endfunction

  // Start mask from the entry offset; carry is the first position past the window, minus 32
  function automatic void mark_starts(input window_lengths_t lengths, input int entry,
                                      output logic [31:0] mask, output int carry, output int last_start);
    int position;
    mask       = '0;
    last_start = -1;
    position   = entry;
    while (position < WINDOW_BYTES) begin
      mask[position] = 1'b1;
      last_start     = position;
      position      += lengths[position];
    end
    carry = position - WINDOW_BYTES;
  endfunction

endpackage
