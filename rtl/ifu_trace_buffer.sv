// ============================================================================
// ifu_trace_buffer.sv
// Window FIFO whose head entry is the port register
// ============================================================================

module ifu_trace_buffer #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 371,
  parameter int CONTROL_BITS = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             buffer_hold
);

  // Entries fill from 0, so valid is a thermometer and entry 0 is the head
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] load;
  logic [WIDTH-1:0] entry [DEPTH];

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  for (genvar k = 0; k < DEPTH; k++) begin : g_state
    if (k == 0) begin : g_head
      assign free[k] = ~valid[k];
    end else begin : g_body
      assign free[k] = valid[k-1] & ~valid[k];
    end

    if (k == DEPTH - 1) begin : g_tail
      assign last[k] = valid[k];
    end else begin : g_inner
      assign last[k] = valid[k] & ~valid[k+1];
    end
  end

  always_comb begin
    valid_next = valid;
    if (pop & ~push) begin
      valid_next = valid >> 1;
    end
    if (push & ~pop) begin
      valid_next = valid | free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid       <= '0;
      buffer_hold <= 1'b0;
    end else begin
      valid       <= valid_next;
      buffer_hold <= valid_next[DEPTH-2];
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // On a pop every entry takes its successor and the push lands behind the
  // last survivor; the data select needs no pop, only the clock enables do.
  // The low control bits (kind and trace start) are reset, so that the port
  // qualifiers are known from reset.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                        gated_clock;
    logic [WIDTH-1:CONTROL_BITS] data;
    logic [CONTROL_BITS-1:0]     control;
    logic [WIDTH-1:0]            next_entry;

    assign entry[k] = {data, control};

    if (k == DEPTH - 1) begin : g_tail
      assign load[k]    = push & (pop ? last[k] : free[k]);
      assign next_entry = push_data;
    end else begin : g_inner
      assign load[k]    = pop ? (valid[k+1] | (push & last[k])) : (push & free[k]);
      assign next_entry = valid[k+1] ? entry[k+1] : push_data;
    end

    always_ff @(posedge gated_clock) begin
      data <= next_entry[WIDTH-1:CONTROL_BITS];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        control <= '0;
      end else if (load[k]) begin
        control <= next_entry[CONTROL_BITS-1:0];
      end
    end

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );
  end

  assign head_valid = valid[0];
  assign head_data  = entry[0];

  // Assertion qualifier only, removed by synthesis. The two-state bit
  // starts at 0 even from a random start state, so the assertion waits for
  // the first reset instead of judging an arbitrary occupancy.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The hold threshold leaves room for the one window behind it
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ~(push & ~pop & valid[DEPTH-1]))
    else $error("trace buffer overflow");

endmodule
