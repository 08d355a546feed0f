// ============================================================================
// restharrow_ifu.sv
// Restharrow-IFU top level
// ============================================================================

module restharrow_ifu #(
  parameter int TRACE_DEPTH = 6
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  // Redirect
  input  logic         redirect_valid,
  output logic         redirect_ready,
  input  logic [47:0]  redirect_address,

  // Micro-TLB fill
  input  logic         tlb_fill_valid,
  output logic         tlb_fill_ready,
  input  logic [35:0]  tlb_fill_virtual_page,
  input  logic [26:0]  tlb_fill_physical_page,
  input  logic [11:0]  tlb_fill_version,

  // Line fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [38:6]  fill_address,
  input  logic [511:0] fill_data,

  // Store snoop
  input  logic         snoop_valid,
  output logic         snoop_ready,
  input  logic [38:0]  snoop_address,

  // Window
  output logic         window_valid,
  input  logic         window_ready,
  output logic [255:0] window_data,
  output logic [31:0]  window_boundary,
  output logic [47:0]  window_address,
  output logic [15:0]  window_version_first,
  output logic [15:0]  window_version_second,
  output logic [1:0]   window_kind,
  output logic         window_trace_start,

  // Page invalidate
  output logic         invalidate_valid,
  input  logic         invalidate_ready,
  output logic [26:0]  invalidate_page,
  output logic [15:0]  invalidate_version,

  // Register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_address,
  input  logic [31:0]  csr_write_data,
  output logic         csr_ack,
  output logic         csr_error,
  output logic [31:0]  csr_read_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset;
  logic reset_on_reg_clk;
  logic reg_reset;
  logic reg_reset_on_clk;

  ifu_reset_sync u_reset_sync_clk (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (reset)
  );

  ifu_reset_sync u_reset_sync_reg_clk (
    .clk         (reg_clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (reset_on_reg_clk)
  );

  ifu_reset_sync u_reg_reset_sync_reg_clk (
    .clk         (reg_clk),
    .reset_n_pin (reg_rst_n),
    .test_mode   (test_mode),
    .reset       (reg_reset)
  );

  ifu_reset_sync u_reg_reset_sync_clk (
    .clk         (clk),
    .reset_n_pin (reg_rst_n),
    .test_mode   (test_mode),
    .reset       (reg_reset_on_clk)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Port handshakes
  // ==========================================================================

  logic redirect_ready_ungated;
  logic tlb_fill_ready_ungated;
  logic fill_ready_ungated;
  logic snoop_ready_ungated;
  logic window_valid_ungated;
  logic invalidate_valid_ungated;
  logic csr_ack_ungated;
  logic redirect_take;
  logic tlb_fill_take;
  logic fill_take;
  logic snoop_take;
  logic window_pop;
  logic invalidate_pop;

  // Every handshake output is gated by its domain's synchronized reset, so
  // that no transfer completes once the logic behind the port is in reset.
  // The raw pins reach only the reset synchronizers.
  assign redirect_ready   = redirect_ready_ungated & ~reset;
  assign tlb_fill_ready   = tlb_fill_ready_ungated & ~reset;
  assign fill_ready       = fill_ready_ungated & ~reset;
  assign snoop_ready      = snoop_ready_ungated & ~reset;
  assign window_valid     = window_valid_ungated & ~reset;
  assign invalidate_valid = invalidate_valid_ungated & ~reset;
  assign csr_ack          = csr_ack_ungated & ~reg_reset;

  // Transfers
  assign redirect_take  = redirect_valid & redirect_ready;
  assign tlb_fill_take  = tlb_fill_valid & tlb_fill_ready;
  assign fill_take      = fill_valid & fill_ready;
  assign snoop_take     = snoop_valid & snoop_ready;
  assign window_pop     = window_valid & window_ready;
  assign invalidate_pop = invalidate_valid & invalidate_ready;

  // ==========================================================================
  // Fetch and page check
  // ==========================================================================

  logic         hold;
  logic         buffer_hold;
  logic         macro_hold;
  logic         s4_valid;
  logic [1:0]   s4_kind;
  logic         s4_cut;
  logic [5:0]   s4_page_bytes;
  logic [367:0] s4_bytes;
  logic [47:0]  s4_address;
  logic [15:0]  s4_version_first;
  logic [15:0]  s4_version_second;
  logic         s4_trace_start;
  logic         s4_entry_reset;
  logic         restart_valid;
  logic [47:0]  restart_address;
  logic         restart_wait;
  logic         ev_window;
  logic         ev_miss;
  logic         ev_restart;
  logic         ev_snoop;
  logic         ev_parity_error;
  logic         parity_inject;
  logic         inject_copy;
  logic         version_check_disable;
  logic         table_ready;
  logic         miss_outstanding;
  logic         waiting_for_fill;
  logic         waiting_for_tlb;

  assign hold = buffer_hold | macro_hold;

  ifu_front u_front (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .redirect_valid         (redirect_valid),
    .redirect_ready         (redirect_ready_ungated),
    .redirect_address       (redirect_address),
    .redirect_take          (redirect_take),
    .tlb_fill_valid         (tlb_fill_valid),
    .tlb_fill_ready         (tlb_fill_ready_ungated),
    .tlb_fill_virtual_page  (tlb_fill_virtual_page),
    .tlb_fill_physical_page (tlb_fill_physical_page),
    .tlb_fill_version       (tlb_fill_version),
    .tlb_fill_take          (tlb_fill_take),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready_ungated),
    .fill_address           (fill_address),
    .fill_data              (fill_data),
    .fill_take              (fill_take),
    .snoop_valid            (snoop_valid),
    .snoop_ready            (snoop_ready_ungated),
    .snoop_address          (snoop_address),
    .snoop_take             (snoop_take),
    .invalidate_valid       (invalidate_valid_ungated),
    .invalidate_ready       (invalidate_ready),
    .invalidate_page        (invalidate_page),
    .invalidate_version     (invalidate_version),
    .invalidate_pop         (invalidate_pop),
    .hold                   (hold),
    .macro_hold             (macro_hold),
    .s4_valid               (s4_valid),
    .s4_kind                (s4_kind),
    .s4_cut                 (s4_cut),
    .s4_page_bytes          (s4_page_bytes),
    .s4_bytes               (s4_bytes),
    .s4_address             (s4_address),
    .s4_version_first       (s4_version_first),
    .s4_version_second      (s4_version_second),
    .s4_trace_start         (s4_trace_start),
    .s4_entry_reset         (s4_entry_reset),
    .restart_valid          (restart_valid),
    .restart_address        (restart_address),
    .restart_wait           (restart_wait),
    .ev_snoop               (ev_snoop),
    .ev_parity_error        (ev_parity_error),
    .parity_inject          (parity_inject),
    .inject_copy            (inject_copy),
    .version_check_disable  (version_check_disable),
    .table_ready            (table_ready),
    .miss_outstanding       (miss_outstanding),
    .waiting_for_fill       (waiting_for_fill),
    .waiting_for_tlb        (waiting_for_tlb)
  );

  // ==========================================================================
  // Boundary marking and trace buffer
  // ==========================================================================

  ifu_back #(
    .TRACE_DEPTH (TRACE_DEPTH)
  ) u_back (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .hold                  (hold),
    .buffer_hold           (buffer_hold),
    .s4_valid              (s4_valid),
    .s4_kind               (s4_kind),
    .s4_cut                (s4_cut),
    .s4_page_bytes         (s4_page_bytes),
    .s4_bytes              (s4_bytes),
    .s4_address            (s4_address),
    .s4_version_first      (s4_version_first),
    .s4_version_second     (s4_version_second),
    .s4_trace_start        (s4_trace_start),
    .s4_entry_reset        (s4_entry_reset),
    .restart_valid         (restart_valid),
    .restart_address       (restart_address),
    .restart_wait          (restart_wait),
    .window_valid          (window_valid_ungated),
    .window_data           (window_data),
    .window_boundary       (window_boundary),
    .window_address        (window_address),
    .window_version_first  (window_version_first),
    .window_version_second (window_version_second),
    .window_kind           (window_kind),
    .window_trace_start    (window_trace_start),
    .window_pop            (window_pop),
    .ev_window             (ev_window),
    .ev_miss               (ev_miss),
    .ev_restart            (ev_restart)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  ifu_csr_block #(
    .TRACE_DEPTH (TRACE_DEPTH)
  ) u_csr_block (
    .clk               (clk),
    .reset             (reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .ev_window         (ev_window),
    .ev_miss           (ev_miss),
    .ev_restart        (ev_restart),
    .ev_snoop          (ev_snoop),
    .ev_parity_error   (ev_parity_error),
    .table_ready       (table_ready),
    .miss_outstanding  (miss_outstanding),
    .waiting_for_fill  (waiting_for_fill),
    .waiting_for_tlb   (waiting_for_tlb),
    .parity_inject     (parity_inject),
    .inject_copy       (inject_copy),
    .version_check_disable (version_check_disable)
  );

  ifu_csr_bridge u_csr_bridge (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reset_on_reg_clk  (reset_on_reg_clk),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_address       (csr_address),
    .csr_write_data    (csr_write_data),
    .csr_ack           (csr_ack_ungated),
    .csr_error         (csr_error),
    .csr_read_data     (csr_read_data),
    .clk               (clk),
    .reset             (reset),
    .reg_reset_on_clk  (reg_reset_on_clk),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

endmodule
