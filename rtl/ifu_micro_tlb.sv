// ============================================================================
// ifu_micro_tlb.sv
// Sixteen-entry micro-TLB with two lookups a cycle
// ============================================================================

module ifu_micro_tlb (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Lookup in stage 1, result registered for stage 2
  input  logic        lookup_valid,
  input  logic [35:0] lookup_page,
  input  logic [35:0] lookup_next_page,
  output logic        first_hit,
  output logic [26:0] first_physical_page,
  output logic        second_hit,
  output logic [26:0] second_physical_page,
  output logic [11:0] second_version,
  output logic        second_stale,

  // Fill
  input  logic        fill_take,
  input  logic [35:0] fill_virtual_page,
  input  logic [26:0] fill_physical_page,
  input  logic [11:0] fill_version,
  output logic        fill_write,

  // Stale marking by page hash
  input  logic        stale_mark,
  input  logic [9:0]  stale_hash
);

  logic [15:0] entry_valid;
  logic [15:0] entry_stale;
  logic [35:0] entry_virtual [16];
  logic [26:0] entry_physical [16];
  logic [11:0] entry_version [16];
  logic [9:0]  entry_hash [16];

  logic        fill_pending;
  logic [35:0] pending_virtual;
  logic [26:0] pending_physical;
  logic [11:0] pending_version;
  logic [9:0]  pending_hash;
  logic        input_clock;

  logic [15:0] fill_match;
  logic [15:0] write_select;
  logic [3:0]  replace_pointer;
  logic        use_pointer;

  logic [15:0] match_first;
  logic [15:0] match_second;
  logic [26:0] select_first_physical;
  logic [26:0] select_second_physical;
  logic [11:0] select_second_version;
  logic        select_second_stale;

  // Fill input register
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= fill_take;
    end
  end

  ifu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    pending_virtual  <= fill_virtual_page;
    pending_physical <= fill_physical_page;
    pending_version  <= fill_version;
  end

  assign fill_write = fill_pending;

  ifu_page_hash u_pending_hash (
    .page (pending_physical),
    .hash (pending_hash)
  );

  // Fill entry choice: matching entry, else lowest invalid, else round robin
  for (genvar index = 0; index < 16; index++) begin : g_fill_match
    assign fill_match[index] = entry_valid[index] & (entry_virtual[index] == pending_virtual);
  end

  always_comb begin
    write_select = 16'd0;
    use_pointer  = 1'b0;
    if (|fill_match) begin
      write_select = fill_match;
    end else if (~&entry_valid) begin
      for (int index = 15; index >= 0; index--) begin
        if (!entry_valid[index]) begin
          write_select = 16'd1 << index;
        end
      end
    end else begin
      write_select = 16'd1 << replace_pointer;
      use_pointer  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_pointer <= 4'd0;
    end else if (fill_pending && use_pointer) begin
      replace_pointer <= replace_pointer + 4'd1;
    end
  end

  // Entries
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic        mark;
    logic [35:0] virtual_value;
    logic [26:0] physical_value;
    logic [11:0] version_value;

    assign load = fill_pending & write_select[index];
    assign mark = stale_mark & (entry_hash[index] == stale_hash);

    ifu_page_hash u_hash (
      .page (entry_physical[index]),
      .hash (entry_hash[index])
    );

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      virtual_value  <= pending_virtual;
      physical_value <= pending_physical;
      version_value  <= pending_version;
    end

    assign entry_virtual[index]  = virtual_value;
    assign entry_physical[index] = physical_value;
    assign entry_version[index]  = version_value;

    // A snoop marking in the cycle of the fill is judged on the new page, so a
    // translation that races the store is kept stale.
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[index] <= 1'b0;
        entry_stale[index] <= 1'b0;
      end else if (load) begin
        entry_valid[index] <= 1'b1;
        entry_stale[index] <= stale_mark & (pending_hash == stale_hash);
      end else if (mark) begin
        entry_stale[index] <= 1'b1;
      end
    end
  end

  // Lookups of the page and the next page
  for (genvar index = 0; index < 16; index++) begin : g_lookup
    assign match_first[index]  = entry_valid[index] & (entry_virtual[index] == lookup_page);
    assign match_second[index] = entry_valid[index] & (entry_virtual[index] == lookup_next_page);
  end

  always_comb begin
    select_first_physical  = 27'd0;
    select_second_physical = 27'd0;
    select_second_version  = 12'd0;
    select_second_stale    = 1'b0;
    for (int index = 0; index < 16; index++) begin
      select_first_physical  = select_first_physical  | ({27{match_first[index]}}  & entry_physical[index]);
      select_second_physical = select_second_physical | ({27{match_second[index]}} & entry_physical[index]);
      select_second_version  = select_second_version  | ({12{match_second[index]}} & entry_version[index]);
      select_second_stale    = select_second_stale    | (match_second[index] & entry_stale[index]);
    end
  end

  always_ff @(posedge clk) begin
    first_hit            <= lookup_valid & (|match_first);
    second_hit           <= lookup_valid & (|match_second);
    first_physical_page  <= select_first_physical;
    second_physical_page <= select_second_physical;
    second_version       <= select_second_version;
    second_stale         <= select_second_stale;
  end

endmodule
