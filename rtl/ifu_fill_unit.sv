// ============================================================================
// ifu_fill_unit.sv
// Line fill sequence into banks and tags
// ============================================================================

module ifu_fill_unit (
  input  logic        clk,
  input  logic        reset,

  input  logic        fill_take,
  input  logic [38:6] fill_address,
  input  logic        table_ready,
  input  logic        snoop_busy,
  output logic        fill_ready,

  // Outstanding miss, for the install decision
  input  logic        miss_valid,
  input  logic [32:0] miss_line,
  input  logic        miss_stale,

  // Sequence: prepare (victim, write command), then write macros
  output logic        busy,
  output logic        busy_next,
  output logic        prepare,
  output logic        write,
  output logic        hold_request,
  output logic [32:0] line,
  output logic        install
);

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      prepare <= 1'b0;
      write   <= 1'b0;
    end else begin
      prepare <= fill_take;
      write   <= prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      line <= fill_address;
    end
  end

  assign busy         = prepare | write;
  assign busy_next    = fill_take | prepare;
  assign hold_request = prepare;
  assign fill_ready   = table_ready & ~busy & ~snoop_busy;

  // A fill for a miss that a snoop made stale is written invalid
  assign install = ~(miss_valid & miss_stale & (miss_line == line));

endmodule
