// ============================================================================
// ifu_front.sv
// Fetch front end, stages 0 to 4
// ============================================================================

module ifu_front (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Redirect port
  // verilator lint_off UNUSEDSIGNAL
  input  logic         redirect_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic         redirect_ready,
  input  logic [47:0]  redirect_address,
  input  logic         redirect_take,

  // Micro-TLB fill port
  // verilator lint_off UNUSEDSIGNAL
  input  logic         tlb_fill_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tlb_fill_ready,
  input  logic [35:0]  tlb_fill_virtual_page,
  input  logic [26:0]  tlb_fill_physical_page,
  input  logic [11:0]  tlb_fill_version,
  input  logic         tlb_fill_take,

  // Line fill port
  // verilator lint_off UNUSEDSIGNAL
  input  logic         fill_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic         fill_ready,
  input  logic [38:6]  fill_address,
  input  logic [511:0] fill_data,
  input  logic         fill_take,

  // Snoop port; the byte offset within the page is not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic         snoop_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic         snoop_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [38:0]  snoop_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         snoop_take,

  // Invalidate port
  output logic         invalidate_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         invalidate_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [26:0]  invalidate_page,
  output logic [15:0]  invalidate_version,
  input  logic         invalidate_pop,

  // Stage 4 to 5
  output logic         s4_valid,
  output logic [1:0]   s4_kind,
  output logic         s4_cut,
  output logic [5:0]   s4_page_bytes,
  output logic [367:0] s4_bytes,
  output logic [47:0]  s4_address,
  output logic [15:0]  s4_version_first,
  output logic [15:0]  s4_version_second,
  output logic         s4_trace_start,
  output logic         s4_entry_reset,

  // Back end
  input  logic         restart_valid,
  input  logic [47:0]  restart_address,
  input  logic         restart_wait,
  input  logic         hold,
  output logic         macro_hold,

  // Register block
  output logic         ev_snoop,
  output logic         ev_parity_error,
  input  logic         parity_inject,
  input  logic         inject_copy,
  input  logic         version_check_disable,
  output logic         table_ready,
  output logic         miss_outstanding,
  output logic         waiting_for_fill,
  output logic         waiting_for_tlb
);

  // Redirect queue
  logic        queue_not_full;
  logic        queue_pending;
  logic        queue_restoring;
  logic [47:0] queue_address;
  logic [3:0]  queue_pointer;
  logic        queue_issue;
  logic        queue_restore;
  logic [3:0]  queue_restore_pointer;
  logic        queue_commit;

  // Fetch pipeline
  logic        fetch_valid;
  logic [47:0] fetch_address;
  logic [35:0] fetch_next_page;
  logic        stage2_valid;
  logic [11:0] stage2_offset;
  logic [26:0] line_second_page;
  logic        read_request;
  logic        version_read_first;
  logic        version_read_second;
  logic        line_first_hit;
  logic        line_second_hit;
  logic        stage4_window;
  logic [11:0] stage4_offset;
  logic        stage4_second_hit;
  logic        stage4_second_stale;
  logic [11:0] stage4_second_version;
  logic [45:0] lane_enable;

  // Micro-TLB
  logic        tlb_first_hit;
  logic [26:0] tlb_first_page;
  logic        tlb_second_hit;
  logic [26:0] tlb_second_page;
  logic [11:0] tlb_second_version;
  logic        tlb_second_stale;
  logic        tlb_fill_write;

  // Page versions
  logic [15:0] table_version_first;
  logic [15:0] table_version_second;
  logic        bump_write;
  logic [15:0] bump_version;

  // Fill and snoop
  logic        miss_valid;
  logic [32:0] miss_line;
  logic        miss_stale;
  logic        fill_busy;
  logic        fill_busy_next;
  logic        fill_prepare;
  logic        fill_write;
  logic        fill_hold_request;
  logic [32:0] fill_line;
  logic        fill_install;
  logic        snoop_busy;
  logic        snoop_hold_request;
  logic [26:0] snoop_page;
  logic [9:0]  snoop_hash;
  logic        bump_read;
  logic        stale_mark;
  logic        sweep_read;
  logic [4:0]  sweep_pair;
  logic        parity_error;

  // -------------------------------------------------------------------------
  // Redirect queue and fetch control
  // -------------------------------------------------------------------------

  ifu_redirect_queue u_redirect_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .redirect_take    (redirect_take),
    .redirect_address (redirect_address),
    .not_full         (queue_not_full),
    .issue_advance    (queue_issue),
    .restore          (queue_restore),
    .restore_pointer  (queue_restore_pointer),
    .commit           (queue_commit),
    .pending          (queue_pending),
    .restoring        (queue_restoring),
    .issue_address    (queue_address),
    .issue_pointer    (queue_pointer)
  );

  assign redirect_ready = queue_not_full & table_ready;

  ifu_fetch_control u_fetch_control (
    .clk                   (clk),
    .reset                 (reset),
    .hold                  (hold),
    .queue_pending         (queue_pending),
    .queue_restoring       (queue_restoring),
    .queue_address         (queue_address),
    .queue_pointer         (queue_pointer),
    .queue_issue           (queue_issue),
    .queue_restore         (queue_restore),
    .queue_restore_pointer (queue_restore_pointer),
    .queue_commit          (queue_commit),
    .restart_valid         (restart_valid),
    .restart_address       (restart_address),
    .restart_wait          (restart_wait),
    .fetch_valid           (fetch_valid),
    .fetch_address         (fetch_address),
    .fetch_next_page       (fetch_next_page),
    .tlb_first_hit         (tlb_first_hit),
    .tlb_first_page        (tlb_first_page),
    .tlb_second_hit        (tlb_second_hit),
    .tlb_second_page       (tlb_second_page),
    .tlb_second_version    (tlb_second_version),
    .tlb_second_stale      (tlb_second_stale),
    .line_first_hit        (line_first_hit),
    .line_second_hit       (line_second_hit),
    .stage2_valid          (stage2_valid),
    .stage2_offset         (stage2_offset),
    .line_second_page      (line_second_page),
    .read_request          (read_request),
    .version_read_first    (version_read_first),
    .version_read_second   (version_read_second),
    .tlb_fill_write        (tlb_fill_write),
    .fill_done             (fill_write),
    .fill_line             (fill_line),
    .snoop_mark            (stale_mark),
    .snoop_page            (snoop_page),
    .stage4_valid          (s4_valid),
    .stage4_window         (stage4_window),
    .stage4_kind           (s4_kind),
    .stage4_address        (s4_address),
    .stage4_trace_start    (s4_trace_start),
    .stage4_entry_reset    (s4_entry_reset),
    .stage4_offset         (stage4_offset),
    .stage4_second_hit     (stage4_second_hit),
    .stage4_second_stale   (stage4_second_stale),
    .stage4_second_version (stage4_second_version),
    .stage4_cut            (s4_cut),
    .miss_valid            (miss_valid),
    .miss_line             (miss_line),
    .miss_stale            (miss_stale),
    .waiting_for_fill      (waiting_for_fill),
    .waiting_for_tlb       (waiting_for_tlb)
  );

  assign miss_outstanding = miss_valid;

  // -------------------------------------------------------------------------
  // Page check
  // -------------------------------------------------------------------------

  ifu_micro_tlb u_micro_tlb (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lookup_valid         (fetch_valid),
    .lookup_page          (fetch_address[47:12]),
    .lookup_next_page     (fetch_next_page),
    .first_hit            (tlb_first_hit),
    .first_physical_page  (tlb_first_page),
    .second_hit           (tlb_second_hit),
    .second_physical_page (tlb_second_page),
    .second_version       (tlb_second_version),
    .second_stale         (tlb_second_stale),
    .fill_take            (tlb_fill_take),
    .fill_virtual_page    (tlb_fill_virtual_page),
    .fill_physical_page   (tlb_fill_physical_page),
    .fill_version         (tlb_fill_version),
    .fill_write           (tlb_fill_write),
    .stale_mark           (stale_mark),
    .stale_hash           (snoop_hash)
  );

  assign tlb_fill_ready = table_ready;

  ifu_page_versions u_page_versions (
    .clk               (clk),
    .reset             (reset),
    .fetch_read_first  (version_read_first),
    .fetch_page_first  (tlb_first_page),
    .fetch_read_second (version_read_second),
    .fetch_page_second (tlb_second_page),
    .version_first     (table_version_first),
    .version_second    (table_version_second),
    .bump_read         (bump_read),
    .bump_hash         (snoop_hash),
    .bump_write        (bump_write),
    .bump_version      (bump_version),
    .table_ready       (table_ready)
  );

  ifu_stitch u_stitch (
    .window               (stage4_window),
    .page_offset          (stage4_offset),
    .second_hit           (stage4_second_hit),
    .second_stale         (stage4_second_stale),
    .second_tlb_version   (stage4_second_version),
    .table_version_first  (table_version_first),
    .table_version_second (table_version_second),
    .version_check_disable (version_check_disable),
    .cut                  (s4_cut),
    .page_bytes           (s4_page_bytes),
    .lane_enable          (lane_enable),
    .version_first        (s4_version_first),
    .version_second       (s4_version_second)
  );

  // -------------------------------------------------------------------------
  // Code buffer
  // -------------------------------------------------------------------------

  ifu_code_buffer u_code_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .fetch_read          (fetch_valid),
    .fetch_offset        (fetch_address[11:0]),
    .compare_valid       (stage2_valid),
    .compare_offset      (stage2_offset),
    .compare_page_first  (tlb_first_page),
    .compare_page_second (line_second_page),
    .hit_first           (line_first_hit),
    .hit_second          (line_second_hit),
    .read_request        (read_request),
    .fill_take           (fill_take),
    .fill_data           (fill_data),
    .fill_prepare        (fill_prepare),
    .fill_write          (fill_write),
    .fill_set            (fill_line[5:0]),
    .fill_page           (fill_line[32:6]),
    .fill_install        (fill_install),
    .parity_inject       (parity_inject),
    .inject_copy         (inject_copy),
    .sweep_read          (sweep_read),
    .sweep_pair          (sweep_pair),
    .sweep_page          (snoop_page),
    .parity_error        (parity_error),
    .lane_enable         (lane_enable),
    .window_bytes        (s4_bytes)
  );

  // -------------------------------------------------------------------------
  // Fill and snoop
  // -------------------------------------------------------------------------

  ifu_fill_unit u_fill_unit (
    .clk          (clk),
    .reset        (reset),
    .fill_take    (fill_take),
    .fill_address (fill_address),
    .table_ready  (table_ready),
    .snoop_busy   (snoop_busy),
    .fill_ready   (fill_ready),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .miss_stale   (miss_stale),
    .busy         (fill_busy),
    .busy_next    (fill_busy_next),
    .prepare      (fill_prepare),
    .write        (fill_write),
    .hold_request (fill_hold_request),
    .line         (fill_line),
    .install      (fill_install)
  );

  ifu_snoop_unit u_snoop_unit (
    .clk                (clk),
    .reset              (reset),
    .snoop_take         (snoop_take),
    .snoop_page_in      (snoop_address[38:12]),
    .table_ready        (table_ready),
    .fill_busy          (fill_busy),
    .fill_busy_next     (fill_busy_next),
    .snoop_ready        (snoop_ready),
    .busy               (snoop_busy),
    .hold_request       (snoop_hold_request),
    .page               (snoop_page),
    .hash               (snoop_hash),
    .bump_read          (bump_read),
    .bump_write         (bump_write),
    .bump_version       (bump_version),
    .stale_mark         (stale_mark),
    .sweep_read         (sweep_read),
    .sweep_pair         (sweep_pair),
    .invalidate_pop     (invalidate_pop),
    .invalidate_valid   (invalidate_valid),
    .invalidate_page    (invalidate_page),
    .invalidate_version (invalidate_version)
  );

  // Macro hold, high in every cycle in which a fill or snoop uses the macros.
  // Event pulses are registered, because the register block is placed far away.
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_hold      <= 1'b0;
      ev_snoop        <= 1'b0;
      ev_parity_error <= 1'b0;
    end else begin
      macro_hold      <= fill_hold_request | snoop_hold_request;
      ev_snoop        <= snoop_take;
      ev_parity_error <= parity_error;
    end
  end

endmodule
