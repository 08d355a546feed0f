// ============================================================================
// ifu_group_merge.sv
// Start table of a byte group from its halves
// ============================================================================

module ifu_group_merge #(
  parameter int HALF    = 1,
  parameter int ENTRIES = 2 * HALF
) (
  // Entry i: starts and exit of a walk whose first start in the half is i;
  // the exit, one-hot, is the first start past the half, counted from its end
  input  logic [HALF*HALF-1:0]      left_mask,
  input  logic [15*HALF-1:0]        left_exit,
  input  logic [HALF*HALF-1:0]      right_mask,
  input  logic [15*HALF-1:0]        right_exit,

  output logic [ENTRIES*2*HALF-1:0] mask,
  output logic [15*ENTRIES-1:0]     exit
);

  // Walks entering the left half
  for (genvar i = 0; i < HALF; i++) begin : g_left
    logic [14:0]     left;
    logic [HALF-1:0] right_selected_mask;
    logic [14:0]     right_selected_exit;
    logic [14:0]     skipped_exit;

    assign left = left_exit[15*i +: 15];

    always_comb begin
      right_selected_mask = '0;
      right_selected_exit = '0;
      for (int r = 0; r < HALF; r++) begin
        right_selected_mask = right_selected_mask | ({HALF{left[r]}} & right_mask[HALF*r +: HALF]);
        right_selected_exit = right_selected_exit | ({15{left[r]}} & right_exit[15*r +: 15]);
      end
    end

    // A long instruction can step over the whole right half; the two exit
    // terms never both hold a bit
    assign skipped_exit = left >> HALF;

    assign mask[2*HALF*i +: 2*HALF] = {right_selected_mask, left_mask[HALF*i +: HALF]};
    assign exit[15*i +: 15]         = right_selected_exit | skipped_exit;
  end

  // Walks entering the right half
  for (genvar i = HALF; i < ENTRIES; i++) begin : g_right
    assign mask[2*HALF*i +: 2*HALF] = {right_mask[HALF*(i-HALF) +: HALF], {HALF{1'b0}}};
    assign exit[15*i +: 15]         = right_exit[15*(i-HALF) +: 15];
  end

endmodule
