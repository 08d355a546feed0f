// ============================================================================
// ifu_csr_block.sv
// Identification, control, status and event counters
// ============================================================================

module ifu_csr_block #(
  parameter int TRACE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,

  // Access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // Events
  input  logic        ev_window,
  input  logic        ev_miss,
  input  logic        ev_restart,
  input  logic        ev_snoop,
  input  logic        ev_parity_error,

  // Status
  input  logic        table_ready,
  input  logic        miss_outstanding,
  input  logic        waiting_for_fill,
  input  logic        waiting_for_tlb,

  // Control
  output logic        parity_inject,
  output logic        inject_copy,
  output logic        version_check_disable
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_IDENT    = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL  = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS   = 16'h0008;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0010;
  localparam logic [15:0] ADDRESS_STITCH_CONTROL = 16'h0030;
  localparam int          COUNTERS         = 5;

  localparam logic [31:0] IDENT_VALUE      = 32'h5249_0100 + 32'(TRACE_DEPTH);

  logic                select_ident;
  logic                select_control;
  logic                select_status;
  logic [COUNTERS-1:0] select_counter;
  logic                select_stitch_control;
  logic                mapped;
  logic                write_enable;
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter_value [COUNTERS];
  logic [31:0]         status_value;
  logic [31:0]         read_value;

  // Decode
  // Exact compares, so an address with bits 1:0 set is unmapped
  assign select_ident   = access_address == ADDRESS_IDENT;
  assign select_control = access_address == ADDRESS_CONTROL;
  assign select_status  = access_address == ADDRESS_STATUS;
  assign select_stitch_control = access_address == ADDRESS_STITCH_CONTROL;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_select
    assign select_counter[index] = access_address == ADDRESS_COUNTERS + 16'(4 * index);
  end

  assign mapped       = select_ident | select_control | select_status | (|select_counter) | select_stitch_control;
  assign access_error = ~mapped | (access_write & (select_ident | select_status));
  assign write_enable = access_valid & access_write & ~access_error;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_inject <= 1'b0;
      inject_copy   <= 1'b0;
    end else if (write_enable & select_control) begin
      parity_inject <= access_write_data[0];
      inject_copy   <= access_write_data[1];
    end
  end

  // Stitch control
  always_ff @(posedge clk) begin
    if (reset) begin
      version_check_disable <= 1'b0;
    end else if (write_enable & select_stitch_control) begin
      version_check_disable <= access_write_data[0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  assign counter_event = {ev_parity_error, ev_snoop, ev_restart, ev_miss, ev_window};

  // A register write takes priority, and an event in the same cycle is lost
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter_value[index] <= '0;
      end else if (write_enable & select_counter[index]) begin
        counter_value[index] <= access_write_data;
      end else if (counter_event[index]) begin
        counter_value[index] <= counter_value[index] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign status_value = {28'b0, waiting_for_tlb, waiting_for_fill, miss_outstanding, table_ready};

  // Writes and errors return zero
  always_comb begin
    read_value = '0;
    if (select_ident) begin
      read_value = IDENT_VALUE;
    end
    if (select_control) begin
      read_value = {30'b0, inject_copy, parity_inject};
    end
    if (select_status) begin
      read_value = status_value;
    end
    if (select_stitch_control) begin
      read_value = {31'b0, version_check_disable};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (select_counter[index]) begin
        read_value = counter_value[index];
      end
    end
  end

  assign access_read_data = access_write ? 32'b0 : read_value;

endmodule
