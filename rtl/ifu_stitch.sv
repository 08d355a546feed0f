// ============================================================================
// ifu_stitch.sv
// Stage-4 page stitch decision and byte-lane enables
// ============================================================================

module ifu_stitch (
  input  logic        window,
  input  logic [11:0] page_offset,
  input  logic        second_hit,
  input  logic        second_stale,
  input  logic [11:0] second_tlb_version,
  input  logic [15:0] table_version_first,
  input  logic [15:0] table_version_second,
  input  logic        version_check_disable,

  output logic        cut,
  output logic [5:0]  page_bytes,
  output logic [45:0] lane_enable,
  output logic [15:0] version_first,
  output logic [15:0] version_second
);

  logic       needs_next_page;
  logic       stitch_ok;
  logic [45:0] first_page_lane;

  // The 46 bytes run past the page from page offset 4051
  assign needs_next_page = (page_offset[11:6] == 6'd63) & (page_offset[5:0] >= 6'd19);

  // The loop: registered version and TLB result, 12-bit compare, every lane
  assign stitch_ok = second_hit & ~second_stale & ((table_version_second[11:0] == second_tlb_version) | version_check_disable);
  assign cut       = window & needs_next_page & ~stitch_ok;

  assign page_bytes = (window & needs_next_page) ? (6'd0 - page_offset[5:0]) : 6'd46;

  always_comb begin
    for (int j = 0; j < 46; j++) begin
      first_page_lane[j] = ~needs_next_page | (7'(j) + {1'b0, page_offset[5:0]} < 7'd64);
    end
  end

  assign lane_enable = {46{window}} & (first_page_lane | {46{stitch_ok}});

  // Versions
  assign version_first  = window ? table_version_first : 16'd0;
  assign version_second = (window & needs_next_page & second_hit) ? table_version_second : 16'd0;

endmodule
