// ============================================================================
// ifu_cut_control.sv
// Entry offset, cut windows and restart decision
// ============================================================================

module ifu_cut_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         stage7_clock,
  input  logic         stage8_clock,

  // Stage 6
  input  logic [191:0] s6_instruction_end,
  input  logic [31:0]  s6_decided_in_page,
  input  logic [5:0]   s6_page_bytes,

  // Stage 7
  input  logic         s7_valid,
  input  logic [1:0]   s7_kind,
  input  logic         s7_cut,
  input  logic         s7_trace_start,
  input  logic         s7_entry_reset,
  output logic [14:0]  entry_offset,
  input  logic [31:0]  start_mask,
  input  logic [14:0]  carry,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [31:0]  out_boundary,
  output logic         out_next_page,
  output logic         out_trace_start,

  // Stage 8
  input  logic         s8_valid,
  input  logic [47:0]  s8_address,
  input  logic [31:0]  s8_boundary,

  // Restart to fetch
  output logic         restart_valid,
  output logic [47:0]  restart_address,
  output logic         restart_wait
);

  // Stage 6 and 7
  logic [31:0] fits;
  logic [31:0] s7_fits;
  logic [5:0]  s7_page_bytes;
  logic [14:0] carry_held;
  logic [14:0] above_page;
  logic [31:0] below_page;
  logic        dropped_below;
  logic [3:0]  entry_code;
  logic [3:0]  carry_code;
  logic        record_pending;
  logic        window;
  logic        fetched;
  logic        cut;
  logic        first_fits;
  logic        beyond;
  logic [46:0] points;
  logic        page_end;

  // Stage 8
  logic        s8_cut;
  logic        s8_fetched;
  logic        s8_beyond;
  logic        s8_record;
  logic        s8_wait;
  logic [3:0]  s8_entry;
  logic [31:0] s8_candidates;
  logic [3:0]  s8_carry;
  logic [4:0]  last_start;
  logic [5:0]  end_offset;
  logic [5:0]  offset;
  logic [47:0] offset_address;
  logic        restart_load;
  logic        carried_load;
  logic        restart_clock;
  logic        carried_clock;
  logic [47:0] carried_address;

  // ==========================================================================
  // Stage 6: instructions that end in the page, decided by its bytes
  // ==========================================================================

  for (genvar p = 0; p < 32; p++) begin : g_fits
    assign fits[p] = (s6_instruction_end[6*p +: 6] <= s6_page_bytes) & s6_decided_in_page[p];
  end

  always_ff @(posedge stage7_clock) begin
    s7_fits       <= fits;
    s7_page_bytes <= s6_page_bytes;
  end

  // ==========================================================================
  // Stage 7: entry offset and carry
  // ==========================================================================

  assign window  = s7_valid & (s7_kind == 2'd0);
  assign fetched = window & ~s7_cut;
  assign cut     = window & s7_cut;

  // Offsets are one-hot
  assign entry_offset = s7_entry_reset ? 15'd1 : carry_held;

  // Only fetched windows carry into the next window
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_held <= 15'd1;
    end else if (~hold & fetched) begin
      carry_held <= carry;
    end
  end

  always_comb begin
    entry_code = '0;
    carry_code = '0;
    for (int q = 0; q < 15; q++) begin
      entry_code = entry_code | ({4{entry_offset[q]}} & 4'(q));
      carry_code = carry_code | ({4{carry[q]}} & 4'(q));
    end
  end

  // ==========================================================================
  // Stage 7: cut window
  // ==========================================================================

  assign above_page[0] = 1'b0;

  for (genvar q = 1; q < 15; q++) begin : g_above
    assign above_page[q] = 6'(q) > s7_page_bytes;
  end

  // When the first instruction does not end in the page, no later one does
  assign first_fits = |(entry_offset & s7_fits[14:0]);
  assign beyond     = |(entry_offset & above_page);

  // Walk points up to the first one past the window
  assign points = {carry, start_mask};

  // A start below the page end that is not kept ends the kept instructions
  // there, even when the walk goes on to the page end
  for (genvar q = 0; q < 32; q++) begin : g_below
    assign below_page[q] = 6'(q) < s7_page_bytes;
  end

  assign dropped_below = |(start_mask & ~s7_fits & below_page);

  always_comb begin
    page_end = 1'b0;
    for (int q = 0; q < 47; q++) begin
      page_end = page_end | ((s7_page_bytes == 6'(q)) & points[q]);
    end
    page_end = page_end & ~dropped_below;
  end

  // The next-page record after a cut window that ends at the page end leaves
  // in the next cycle, in the slot that the fetch stall leaves empty
  always_ff @(posedge clk) begin
    if (reset) begin
      record_pending <= 1'b0;
    end else if (~hold) begin
      record_pending <= cut & first_fits & page_end;
    end
  end

  // Assertion qualifier only, removed by synthesis. The two-state bit
  // starts at 0 even from a random start state, so the assertion waits for
  // the first reset instead of judging an arbitrary pipeline state.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Fetch stops behind a cut window until the restart, so the record never
  // meets a window in stage 7
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ~(record_pending & s7_valid))
    else $error("window behind a pending next-page record");

  // ==========================================================================
  // Stage 7: output to stage 8
  // ==========================================================================

  assign out_valid = s7_valid | record_pending;

  always_comb begin
    out_kind = s7_kind;
    if (window) begin
      out_kind = {~first_fits & s7_cut, s7_cut};
    end
    if (record_pending) begin
      out_kind = 2'd3;
    end
  end

  always_comb begin
    out_boundary = '0;
    if (window) begin
      out_boundary = s7_cut ? (start_mask & s7_fits) : start_mask;
    end
  end

  assign out_next_page = record_pending | (cut & ~first_fits);

  // A record in place of the first window opens the trace. The record that
  // follows a cut window does not.
  assign out_trace_start = s7_trace_start & ~record_pending;

  always_ff @(posedge stage8_clock) begin
    s8_cut        <= cut;
    s8_fetched    <= fetched;
    s8_beyond     <= beyond;
    s8_record     <= ~first_fits;
    s8_wait       <= ~first_fits | page_end;
    s8_entry      <= entry_code;
    s8_candidates <= start_mask & ~s7_fits;
    s8_carry      <= carry_code;
  end

  // ==========================================================================
  // Stage 8: restart address
  // ==========================================================================

  always_comb begin
    last_start = 5'd0;
    for (int p = 0; p < 32; p++) begin
      if (s8_boundary[p]) begin
        last_start = 5'(p);
      end
    end
  end

  // End of the last kept instruction: the first start that is not kept, or
  // the first walk point past the window
  always_comb begin
    end_offset = 6'd32 + 6'(s8_carry);
    for (int p = 31; p >= 0; p--) begin
      if (s8_candidates[p]) begin
        end_offset = 6'(p);
      end
    end
  end

  always_comb begin
    offset = {1'b0, last_start};
    if (s8_cut) begin
      offset = s8_record ? 6'(s8_entry) : end_offset;
    end
  end

  assign offset_address = s8_address + 48'(offset);

  assign restart_load = s8_valid & s8_cut;
  assign carried_load = s8_valid & s8_fetched;

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= restart_load;
    end
  end

  ifu_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (restart_load),
    .test_enable (scan_en),
    .gated_clock (restart_clock)
  );

  // A carried instruction that does not end in the page restarts at its own start
  always_ff @(posedge restart_clock) begin
    restart_address <= s8_beyond ? carried_address : offset_address;
    restart_wait    <= s8_wait;
  end

  ifu_clock_gate u_carried_gate (
    .clk         (clk),
    .enable      (carried_load),
    .test_enable (scan_en),
    .gated_clock (carried_clock)
  );

  // Start of the last instruction of each fetched window
  always_ff @(posedge carried_clock) begin
    carried_address <= offset_address;
  end

endmodule
