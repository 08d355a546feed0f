// ============================================================================
// ifu_boundary_marker.sv
// Instruction starts and carry for every entry offset
// ============================================================================

module ifu_boundary_marker (
  input  logic         clk,

  // Stage 6: window position after the instruction at each byte
  input  logic [191:0] instruction_end,

  // Stage 7, offsets one-hot
  input  logic [14:0]  entry_offset,
  output logic [31:0]  start_mask,
  output logic [14:0]  carry
);

  // Tables by group size: entry i of a group holds the starts of a walk whose
  // first start in the group is byte i, and its exit past the group
  logic [32*1-1:0]  single_mask;
  logic [32*15-1:0] single_exit;
  logic [32*2-1:0]  pair_mask;
  logic [32*15-1:0] pair_exit;
  logic [32*4-1:0]  quad_mask;
  logic [32*15-1:0] quad_exit;
  logic [32*8-1:0]  octet_mask;
  logic [32*15-1:0] octet_exit;
  logic [32*4-1:0]  octet_code;
  logic [32*8-1:0]  octet_mask_held;
  logic [32*4-1:0]  octet_code_held;
  logic [32*15-1:0] octet_exit_held;
  logic [15*16-1:0] low_mask;
  logic [15*15-1:0] low_exit;
  logic [15*16-1:0] high_mask;
  logic [15*15-1:0] high_exit;
  logic [15*15-1:0] carry_table;
  logic [15:0]      low_selected_mask;
  logic [14:0]      low_selected_exit;
  logic [15:0]      high_selected_mask;

  // ==========================================================================
  // Stage 6: groups of 2, 4 and 8 bytes
  // ==========================================================================

  for (genvar p = 0; p < 32; p++) begin : g_single
    assign single_mask[p] = 1'b1;

    for (genvar r = 0; r < 15; r++) begin : g_exit
      assign single_exit[15*p+r] = instruction_end[6*p +: 6] == 6'(p + 1 + r);
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_pair
    ifu_group_merge #(
      .HALF (1)
    ) u_merge (
      .left_mask  (single_mask[2*g]),
      .left_exit  (single_exit[30*g +: 15]),
      .right_mask (single_mask[2*g+1]),
      .right_exit (single_exit[30*g+15 +: 15]),
      .mask       (pair_mask[4*g +: 4]),
      .exit       (pair_exit[30*g +: 30])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : g_quad
    ifu_group_merge #(
      .HALF (2)
    ) u_merge (
      .left_mask  (pair_mask[8*g +: 4]),
      .left_exit  (pair_exit[60*g +: 30]),
      .right_mask (pair_mask[8*g+4 +: 4]),
      .right_exit (pair_exit[60*g+30 +: 30]),
      .mask       (quad_mask[16*g +: 16]),
      .exit       (quad_exit[60*g +: 60])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_octet
    ifu_group_merge #(
      .HALF (4)
    ) u_merge (
      .left_mask  (quad_mask[32*g +: 16]),
      .left_exit  (quad_exit[120*g +: 60]),
      .right_mask (quad_mask[32*g+16 +: 16]),
      .right_exit (quad_exit[120*g+60 +: 60]),
      .mask       (octet_mask[64*g +: 64]),
      .exit       (octet_exit[120*g +: 120])
    );
  end

  // Exits cross the register in binary
  for (genvar t = 0; t < 32; t++) begin : g_encode
    always_comb begin
      octet_code[4*t +: 4] = '0;
      for (int r = 0; r < 15; r++) begin
        octet_code[4*t +: 4] = octet_code[4*t +: 4] | ({4{octet_exit[15*t+r]}} & 4'(r));
      end
    end
  end

  // ==========================================================================
  // Stage 6 to 7 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    octet_mask_held <= octet_mask;
    octet_code_held <= octet_code;
  end

  for (genvar t = 0; t < 32; t++) begin : g_decode
    for (genvar r = 0; r < 15; r++) begin : g_exit
      assign octet_exit_held[15*t+r] = octet_code_held[4*t +: 4] == 4'(r);
    end
  end

  // ==========================================================================
  // Stage 7: halves of the window, entries 0 to 14 only
  // ==========================================================================

  ifu_group_merge #(
    .HALF    (8),
    .ENTRIES (15)
  ) u_low (
    .left_mask  (octet_mask_held[0 +: 64]),
    .left_exit  (octet_exit_held[0 +: 120]),
    .right_mask (octet_mask_held[64 +: 64]),
    .right_exit (octet_exit_held[120 +: 120]),
    .mask       (low_mask),
    .exit       (low_exit)
  );

  ifu_group_merge #(
    .HALF    (8),
    .ENTRIES (15)
  ) u_high (
    .left_mask  (octet_mask_held[128 +: 64]),
    .left_exit  (octet_exit_held[240 +: 120]),
    .right_mask (octet_mask_held[192 +: 64]),
    .right_exit (octet_exit_held[360 +: 120]),
    .mask       (high_mask),
    .exit       (high_exit)
  );

  // Carry of the whole window by entry offset, composed ahead of the select
  // so that the carry loop closes through one 15-to-1 select
  for (genvar e = 0; e < 15; e++) begin : g_carry
    always_comb begin
      carry_table[15*e +: 15] = '0;
      for (int x = 0; x < 15; x++) begin
        carry_table[15*e +: 15] = carry_table[15*e +: 15] | ({15{low_exit[15*e+x]}} & high_exit[15*x +: 15]);
      end
    end
  end

  // ==========================================================================
  // Stage 7: entry offset select
  // ==========================================================================

  always_comb begin
    low_selected_mask = '0;
    low_selected_exit = '0;
    carry             = '0;
    for (int e = 0; e < 15; e++) begin
      low_selected_mask = low_selected_mask | ({16{entry_offset[e]}} & low_mask[16*e +: 16]);
      low_selected_exit = low_selected_exit | ({15{entry_offset[e]}} & low_exit[15*e +: 15]);
      carry             = carry | ({15{entry_offset[e]}} & carry_table[15*e +: 15]);
    end
  end

  always_comb begin
    high_selected_mask = '0;
    for (int x = 0; x < 15; x++) begin
      high_selected_mask = high_selected_mask | ({16{low_selected_exit[x]}} & high_mask[16*x +: 16]);
    end
  end

  assign start_mask = {high_selected_mask, low_selected_mask};

endmodule
