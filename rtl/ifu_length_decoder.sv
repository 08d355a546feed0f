// ============================================================================
// ifu_length_decoder.sv
// Instruction length at one window position
// ============================================================================

module ifu_length_decoder #(
  parameter int POSITION = 0
) (
  input  logic        clk,

  // Stage 5: classes of the 15 bytes from this position, and the instruction
  // end for an opcode at each of them
  input  logic [14:0] prefix,
  input  logic [14:0] operand_size,
  input  logic [14:0] address_size,
  input  logic [14:0] vex_blocking,
  input  logic [13:0] rex_w,
  input  logic [89:0] body_fixed_end,
  input  logic [44:0] body_modrm_part,
  input  logic [14:0] body_sized,
  input  logic [14:0] body_move,
  input  logic [14:0] body_offset,
  input  logic [14:0] body_vex,
  input  logic [14:0] body_invalid,
  input  logic [14:0] body_decided_in_page,
  input  logic [5:0]  page_bytes,

  // Stage 6: window position after the instruction, POSITION + length, and
  // whether the bytes that decide the length lie in the window's page
  output logic [5:0]  instruction_end,
  output logic        decided_in_page
);

  localparam logic [5:0] LAST_END = 6'(POSITION + 15);

  logic [15:0] run;
  logic [14:0] first;
  logic        none;
  logic        operand;
  logic        address;
  logic        blocking;
  logic        wide;
  logic [5:0]  selected_fixed_end;
  logic [2:0]  selected_modrm_part;
  logic        selected_sized;
  logic        selected_move;
  logic        selected_offset;
  logic        selected_vex;
  logic        selected_invalid;
  logic        read_in_page;
  logic        selected_in_page;

  logic        decoded_none;
  logic        decoded_operand;
  logic        decoded_address;
  logic        decoded_blocking;
  logic        decoded_wide;
  logic [5:0]  decoded_fixed_end;
  logic [2:0]  decoded_modrm_part;
  logic        decoded_sized;
  logic        decoded_move;
  logic        decoded_offset;
  logic        decoded_vex;
  logic        decoded_invalid;
  logic        decoded_in_page;

  logic [5:0]  adjust;
  logic [5:0]  adjusted_end;
  logic        invalid;

  // ==========================================================================
  // Stage 5: prefix scan and opcode select
  // ==========================================================================

  // run[j]: bytes 0 to j-1 are all prefixes
  assign run[0] = 1'b1;

  for (genvar j = 1; j < 16; j++) begin : g_run
    assign run[j] = &prefix[j-1:0];
  end

  assign first = run[14:0] & ~prefix;
  assign none  = run[15];

  // Size prefixes count anywhere in the run; REX.W only just before the opcode
  assign operand  = |(operand_size & run[14:0]);
  assign address  = |(address_size & run[14:0]);
  assign blocking = |(vex_blocking & run[14:0]);
  assign wide     = |(rex_w & first[14:1]);

  // The bytes that decide the length are the prefixes, escape and VEX bytes,
  // opcode, ModRM and SIB, and never more than the 15 that the decoder reads
  assign read_in_page = LAST_END <= page_bytes;

  always_comb begin
    selected_fixed_end  = '0;
    selected_modrm_part = '0;
    selected_sized   = 1'b0;
    selected_move    = 1'b0;
    selected_offset  = 1'b0;
    selected_vex     = 1'b0;
    selected_invalid = 1'b0;
    selected_in_page = read_in_page;
    for (int j = 0; j < 15; j++) begin
      selected_fixed_end  = selected_fixed_end | ({6{first[j]}} & body_fixed_end[6*j +: 6]);
      selected_modrm_part = selected_modrm_part | ({3{first[j]}} & body_modrm_part[3*j +: 3]);
      selected_sized   = selected_sized | (first[j] & body_sized[j]);
      selected_move    = selected_move | (first[j] & body_move[j]);
      selected_offset  = selected_offset | (first[j] & body_offset[j]);
      selected_vex     = selected_vex | (first[j] & body_vex[j]);
      selected_invalid = selected_invalid | (first[j] & body_invalid[j]);
      selected_in_page = selected_in_page | (first[j] & body_decided_in_page[j]);
    end
  end

  // ==========================================================================
  // Stage 5 to 6 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    decoded_none     <= none;
    decoded_operand  <= operand;
    decoded_address  <= address;
    decoded_blocking <= blocking;
    decoded_wide     <= wide;
    decoded_fixed_end  <= selected_fixed_end;
    decoded_modrm_part <= selected_modrm_part;
    decoded_sized    <= selected_sized;
    decoded_move     <= selected_move;
    decoded_offset   <= selected_offset;
    decoded_vex      <= selected_vex;
    decoded_invalid  <= selected_invalid;
    decoded_in_page  <= selected_in_page;
  end

  // ==========================================================================
  // Stage 6: prefix effects and limits
  // ==========================================================================

  // Immediate change in two's complement: +4, -2 or -4
  always_comb begin
    adjust = 6'd0;
    if (decoded_move & decoded_wide) begin
      adjust = 6'd4;
    end
    if ((decoded_sized | decoded_move) & decoded_operand & ~decoded_wide) begin
      adjust = 6'b111110;
    end
    if (decoded_offset & decoded_address) begin
      adjust = 6'b111100;
    end
  end

  assign adjusted_end    = decoded_fixed_end + 6'(decoded_modrm_part) + adjust;
  assign invalid         = decoded_none | decoded_invalid | (decoded_vex & decoded_blocking) | (adjusted_end > LAST_END);
  assign instruction_end = invalid ? 6'(POSITION + 1) : adjusted_end;

  // A valid encoding ends after the bytes that decide its length. A cut
  // window keeps an invalid one only when those bytes lie in the page, so
  // that no length read from the zeroed bytes of the next page is kept.
  assign decided_in_page = ~invalid | decoded_in_page;

endmodule
