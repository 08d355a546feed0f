// ============================================================================
// ifu_snoop_unit.sv
// Store snoop: version increment, invalidate and set sweep
// ============================================================================

module ifu_snoop_unit (
  input  logic        clk,
  input  logic        reset,

  input  logic        snoop_take,
  input  logic [26:0] snoop_page_in,
  input  logic        table_ready,
  input  logic        fill_busy,
  input  logic        fill_busy_next,
  output logic        snoop_ready,
  output logic        busy,
  output logic        hold_request,

  // Version increment and stale marking
  output logic [26:0] page,
  output logic [9:0]  hash,
  output logic        bump_read,
  input  logic        bump_write,
  input  logic [15:0] bump_version,
  output logic        stale_mark,

  // Tag sweep, two sets a cycle
  output logic        sweep_read,
  output logic [4:0]  sweep_pair,

  // Invalidate port
  input  logic        invalidate_pop,
  output logic        invalidate_valid,
  output logic [26:0] invalidate_page,
  output logic [15:0] invalidate_version
);

  logic       waiting;
  logic       active;
  logic [5:0] step;
  logic       start;
  logic [9:0] take_hash;

  // A snoop taken with a fill waits until the fill has written the macros
  assign start = (snoop_take | waiting) & ~fill_busy_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      active  <= 1'b0;
      step    <= 6'd0;
    end else begin
      waiting <= (snoop_take | waiting) & fill_busy_next;
      if (start) begin
        active <= 1'b1;
        step   <= 6'd0;
      end else if (active) begin
        step <= step + 6'd1;
        if (step == 6'd32) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Page and its hash, registered when the snoop is taken
  ifu_page_hash u_hash (
    .page (snoop_page_in),
    .hash (take_hash)
  );

  always_ff @(posedge clk) begin
    if (snoop_take) begin
      page <= snoop_page_in;
      hash <= take_hash;
    end
  end

  // Steps 0 to 31 read the version and tags and hold the pipeline; step 32
  // only compares the last pair of sets.
  assign busy         = waiting | active;
  assign hold_request = start | (active & (step <= 6'd30));
  assign bump_read    = active & (step == 6'd0);
  assign stale_mark   = active & (step == 6'd0);
  assign sweep_read   = active & ~step[5];
  assign sweep_pair   = step[4:0];
  assign snoop_ready  = table_ready & ~busy & ~fill_busy & ~invalidate_valid;

  // Invalidate port
  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_valid <= 1'b0;
    end else if (bump_write) begin
      invalidate_valid <= 1'b1;
    end else if (invalidate_pop) begin
      invalidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bump_write) begin
      invalidate_page    <= page;
      invalidate_version <= bump_version;
    end
  end

endmodule
