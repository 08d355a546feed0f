// ============================================================================
// ifu_back.sv
// Predecode, boundary marking, cut handling and window port
// ============================================================================

module ifu_back #(
  parameter int TRACE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hold,
  output logic         buffer_hold,

  // Stage 4 to 5
  input  logic         s4_valid,
  input  logic [1:0]   s4_kind,
  input  logic         s4_cut,
  input  logic [5:0]   s4_page_bytes,
  input  logic [367:0] s4_bytes,
  input  logic [47:0]  s4_address,
  input  logic [15:0]  s4_version_first,
  input  logic [15:0]  s4_version_second,
  input  logic         s4_trace_start,
  input  logic         s4_entry_reset,

  // Restart to fetch
  output logic         restart_valid,
  output logic [47:0]  restart_address,
  output logic         restart_wait,

  // Window port, valid not yet gated by reset
  output logic         window_valid,
  output logic [255:0] window_data,
  output logic [31:0]  window_boundary,
  output logic [47:0]  window_address,
  output logic [15:0]  window_version_first,
  output logic [15:0]  window_version_second,
  output logic [1:0]   window_kind,
  output logic         window_trace_start,
  input  logic         window_pop,

  // Events
  output logic         ev_window,
  output logic         ev_miss,
  output logic         ev_restart
);

  localparam int WIDTH = 371;

  // Stage clocks
  logic         stage5_clock;
  logic         stage6_clock;
  logic         stage7_clock;
  logic         stage8_clock;

  // Stage 5
  logic         s5_valid;
  logic [367:0] s5_bytes;
  logic [47:0]  s5_address;
  logic [15:0]  s5_version_first;
  logic [15:0]  s5_version_second;
  logic [5:0]   s5_page_bytes;
  logic [1:0]   s5_kind;
  logic         s5_cut;
  logic         s5_trace_start;
  logic         s5_entry_reset;

  // Stage 6
  logic         s6_valid;
  logic [255:0] s6_data;
  logic [47:0]  s6_address;
  logic [15:0]  s6_version_first;
  logic [15:0]  s6_version_second;
  logic [5:0]   s6_page_bytes;
  logic [1:0]   s6_kind;
  logic         s6_cut;
  logic         s6_trace_start;
  logic         s6_entry_reset;
  logic [191:0] s6_instruction_end;
  logic [31:0]  s6_decided_in_page;

  // Stage 7
  logic         s7_valid;
  logic [255:0] s7_data;
  logic [47:0]  s7_address;
  logic [15:0]  s7_version_first;
  logic [15:0]  s7_version_second;
  logic [1:0]   s7_kind;
  logic         s7_cut;
  logic         s7_trace_start;
  logic         s7_entry_reset;
  logic [14:0]  entry_offset;
  logic [31:0]  start_mask;
  logic [14:0]  carry;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [31:0]  out_boundary;
  logic         out_next_page;
  logic         out_trace_start;

  // Stage 8
  logic             s8_valid;
  logic [255:0]     s8_data;
  logic [47:0]      s8_address;
  logic [15:0]      s8_version_first;
  logic [15:0]      s8_version_second;
  logic [1:0]       s8_kind;
  logic             s8_trace_start;
  logic [31:0]      s8_boundary;
  logic             s8_next_page;
  logic             record;
  logic [35:0]      next_page;
  logic [WIDTH-1:0] push_data;
  logic [WIDTH-1:0] head_data;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  // The hold stops stages 5 to 7 in place; stage 8 always drains into the
  // trace buffer, whose hold threshold keeps one entry free for it
  ifu_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (~hold & s4_valid),
    .test_enable (scan_en),
    .gated_clock (stage5_clock)
  );

  ifu_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (~hold & s5_valid),
    .test_enable (scan_en),
    .gated_clock (stage6_clock)
  );

  ifu_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (~hold & s6_valid),
    .test_enable (scan_en),
    .gated_clock (stage7_clock)
  );

  ifu_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (~hold & out_valid),
    .test_enable (scan_en),
    .gated_clock (stage8_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      if (~hold) begin
        s5_valid <= s4_valid;
        s6_valid <= s5_valid;
        s7_valid <= s6_valid;
      end
      s8_valid <= ~hold & out_valid;
    end
  end

  // Kind and trace start are reset, so that the port qualifiers are known
  // after reset. The wide fields are not reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_kind        <= 2'd0;
      s5_cut         <= 1'b0;
      s5_trace_start <= 1'b0;
      s5_entry_reset <= 1'b0;
      s6_kind        <= 2'd0;
      s6_cut         <= 1'b0;
      s6_trace_start <= 1'b0;
      s6_entry_reset <= 1'b0;
      s7_kind        <= 2'd0;
      s7_cut         <= 1'b0;
      s7_trace_start <= 1'b0;
      s7_entry_reset <= 1'b0;
      s8_kind        <= 2'd0;
      s8_trace_start <= 1'b0;
    end else begin
      if (~hold & s4_valid) begin
        s5_kind        <= s4_kind;
        s5_cut         <= s4_cut;
        s5_trace_start <= s4_trace_start;
        s5_entry_reset <= s4_trace_start | s4_entry_reset;
      end
      if (~hold & s5_valid) begin
        s6_kind        <= s5_kind;
        s6_cut         <= s5_cut;
        s6_trace_start <= s5_trace_start;
        s6_entry_reset <= s5_entry_reset;
      end
      if (~hold & s6_valid) begin
        s7_kind        <= s6_kind;
        s7_cut         <= s6_cut;
        s7_trace_start <= s6_trace_start;
        s7_entry_reset <= s6_entry_reset;
      end
      if (~hold & out_valid) begin
        s8_kind        <= out_kind;
        s8_trace_start <= out_trace_start;
      end
    end
  end

  // ==========================================================================
  // Stage 5: capture
  // ==========================================================================

  always_ff @(posedge stage5_clock) begin
    s5_bytes          <= s4_bytes;
    s5_address        <= s4_address;
    s5_version_first  <= s4_version_first;
    s5_version_second <= s4_version_second;
    s5_page_bytes     <= s4_page_bytes;
  end

  // ==========================================================================
  // Stages 5 and 6: length predecode
  // ==========================================================================

  ifu_predecode u_predecode (
    .clk             (stage6_clock),
    .window_bytes    (s5_bytes),
    .page_bytes      (s5_page_bytes),
    .instruction_end (s6_instruction_end),
    .decided_in_page (s6_decided_in_page)
  );

  // Bytes past the window serve only the predecode
  always_ff @(posedge stage6_clock) begin
    s6_data           <= s5_bytes[255:0];
    s6_address        <= s5_address;
    s6_version_first  <= s5_version_first;
    s6_version_second <= s5_version_second;
    s6_page_bytes     <= s5_page_bytes;
  end

  // ==========================================================================
  // Stages 6 and 7: boundary marking and cut handling
  // ==========================================================================

  always_ff @(posedge stage7_clock) begin
    s7_data           <= s6_data;
    s7_address        <= s6_address;
    s7_version_first  <= s6_version_first;
    s7_version_second <= s6_version_second;
  end

  ifu_boundary_marker u_boundary_marker (
    .clk             (stage7_clock),
    .instruction_end (s6_instruction_end),
    .entry_offset    (entry_offset),
    .start_mask      (start_mask),
    .carry           (carry)
  );

  ifu_cut_control u_cut_control (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .hold               (hold),
    .stage7_clock       (stage7_clock),
    .stage8_clock       (stage8_clock),
    .s6_instruction_end (s6_instruction_end),
    .s6_decided_in_page (s6_decided_in_page),
    .s6_page_bytes      (s6_page_bytes),
    .s7_valid           (s7_valid),
    .s7_kind            (s7_kind),
    .s7_cut             (s7_cut),
    .s7_trace_start     (s7_trace_start),
    .s7_entry_reset     (s7_entry_reset),
    .entry_offset       (entry_offset),
    .start_mask         (start_mask),
    .carry              (carry),
    .out_valid          (out_valid),
    .out_kind           (out_kind),
    .out_boundary       (out_boundary),
    .out_next_page      (out_next_page),
    .out_trace_start    (out_trace_start),
    .s8_valid           (s8_valid),
    .s8_address         (s8_address),
    .s8_boundary        (s8_boundary),
    .restart_valid      (restart_valid),
    .restart_address    (restart_address),
    .restart_wait       (restart_wait)
  );

  // ==========================================================================
  // Stage 8: window or record into the trace buffer
  // ==========================================================================

  // A pending next-page record reuses the stage 7 fields of its cut window
  always_ff @(posedge stage8_clock) begin
    s8_data           <= s7_data;
    s8_address        <= s7_address;
    s8_version_first  <= s7_version_first;
    s8_version_second <= s7_version_second;
    s8_boundary       <= out_boundary;
    s8_next_page      <= out_next_page;
  end

  assign record    = s8_kind[1];
  assign next_page = s8_address[47:12] + 36'd1;

  assign push_data = {
    record ? 256'd0 : s8_data,
    s8_boundary,
    s8_next_page ? {next_page, 12'd0} : s8_address,
    s8_next_page ? 16'd0 : s8_version_first,
    (s8_kind == 2'd1) ? 16'd0 : s8_version_second,
    s8_kind,
    s8_trace_start
  };

  ifu_trace_buffer #(
    .DEPTH        (TRACE_DEPTH),
    .WIDTH        (WIDTH),
    .CONTROL_BITS (3)
  ) u_trace_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (s8_valid),
    .push_data   (push_data),
    .pop         (window_pop),
    .head_valid  (window_valid),
    .head_data   (head_data),
    .buffer_hold (buffer_hold)
  );

  assign {window_data, window_boundary, window_address, window_version_first,
          window_version_second, window_kind, window_trace_start} = head_data;

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_window <= 1'b0;
      ev_miss   <= 1'b0;
    end else begin
      ev_window <= window_pop & ~window_kind[1];
      ev_miss   <= window_pop & (window_kind == 2'd2);
    end
  end

  // Every restart follows exactly one cut window
  assign ev_restart = restart_valid;

endmodule
