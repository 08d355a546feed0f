// ============================================================================
// ifu_page_hash.sv
// Page-version table index from a physical page
// ============================================================================

module ifu_page_hash (
  input  logic [26:0] page,
  output logic [9:0]  hash
);

  assign hash = page[9:0] ^ page[19:10] ^ {3'b000, page[26:20]};

endmodule
