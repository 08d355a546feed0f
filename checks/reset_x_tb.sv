// ============================================================================
// reset_x_tb.sv
// Control outputs after reset from an unknown start
// ============================================================================

module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 80_000;
  localparam int RUN_PS   = 400_000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #649  clk = ~clk;
  always #5000 reg_clk = ~reg_clk;

  // --------------------------------------------------------------------------
  // Idle ports
  // --------------------------------------------------------------------------

  logic         scan_en                = 1'b0;
  logic         test_mode              = 1'b0;
  logic [7:0]   scan_in                = '0;
  wire  [7:0]   scan_out;

  logic         redirect_valid         = 1'b0;
  wire          redirect_ready;
  logic [47:0]  redirect_address       = '0;

  logic         tlb_fill_valid         = 1'b0;
  wire          tlb_fill_ready;
  logic [35:0]  tlb_fill_virtual_page  = '0;
  logic [26:0]  tlb_fill_physical_page = '0;
  logic [11:0]  tlb_fill_version       = '0;

  logic         fill_valid             = 1'b0;
  wire          fill_ready;
  logic [38:6]  fill_address           = '0;
  logic [511:0] fill_data              = '0;

  logic         snoop_valid            = 1'b0;
  wire          snoop_ready;
  logic [38:0]  snoop_address          = '0;

  wire          window_valid;
  logic         window_ready           = 1'b1;
  wire  [255:0] window_data;
  wire  [31:0]  window_boundary;
  wire  [47:0]  window_address;
  wire  [15:0]  window_version_first;
  wire  [15:0]  window_version_second;
  wire  [1:0]   window_kind;
  wire          window_trace_start;

  wire          invalidate_valid;
  logic         invalidate_ready       = 1'b1;
  wire  [26:0]  invalidate_page;
  wire  [15:0]  invalidate_version;

  logic         csr_req                = 1'b0;
  logic         csr_write              = 1'b0;
  logic [15:0]  csr_address            = '0;
  logic [31:0]  csr_write_data         = '0;
  wire          csr_ack;
  wire          csr_error;
  wire  [31:0]  csr_read_data;

  restharrow_ifu dut (.*);

  // --------------------------------------------------------------------------
  // Control outputs by clock
  // --------------------------------------------------------------------------

  wire [8:0] clk_controls = {redirect_ready, tlb_fill_ready, fill_ready, snoop_ready, window_valid,
                             window_kind, window_trace_start, invalidate_valid};
  string clk_names [9] = '{"invalidate_valid", "window_trace_start", "window_kind[0]", "window_kind[1]",
                           "window_valid", "snoop_ready", "fill_ready", "tlb_fill_ready", "redirect_ready"};

  wire [1:0] reg_controls = {csr_ack, csr_error};
  string reg_names [2] = '{"csr_error", "csr_ack"};

  bit released = 1'b0;
  int samples  = 0;
  int unknown  = 0;
  bit reported [string];

  function automatic void sample(logic value, string name);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("RESET_X unknown %s at %0t ps", name, $time);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (released) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) sample(clk_controls[bit_index], clk_names[bit_index]);
    end
  end

  always @(negedge reg_clk) begin
    if (released) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) sample(reg_controls[bit_index], reg_names[bit_index]);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #RESET_PS;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    released  = 1'b1;
    #RUN_PS;
    $display("RESET_X done: %0d samples, %0d unknown, %0d outputs unknown at least once",
             samples, unknown, reported.num());
    $finish;
  end

endmodule
