// ============================================================================
// ifu_fetch_control.sv
// Next-fetch select, stage valids, drops, replay and waits
// ============================================================================

module ifu_fetch_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,

  // Redirect queue
  input  logic        queue_pending,
  input  logic        queue_restoring,
  input  logic [47:0] queue_address,
  input  logic [3:0]  queue_pointer,
  output logic        queue_issue,
  output logic        queue_restore,
  output logic [3:0]  queue_restore_pointer,
  output logic        queue_commit,

  // Restart from stage 7
  input  logic        restart_valid,
  input  logic [47:0] restart_address,
  input  logic        restart_wait,

  // Stage 1
  output logic        fetch_valid,
  output logic [47:0] fetch_address,
  output logic [35:0] fetch_next_page,

  // Stage 2
  input  logic        tlb_first_hit,
  input  logic [26:0] tlb_first_page,
  input  logic        tlb_second_hit,
  input  logic [26:0] tlb_second_page,
  input  logic [11:0] tlb_second_version,
  input  logic        tlb_second_stale,
  input  logic        line_first_hit,
  input  logic        line_second_hit,
  output logic        stage2_valid,
  output logic [11:0] stage2_offset,
  output logic [26:0] line_second_page,
  output logic        read_request,
  output logic        version_read_first,
  output logic        version_read_second,

  // Fill, micro-TLB fill and snoop events
  input  logic        tlb_fill_write,
  input  logic        fill_done,
  input  logic [32:0] fill_line,
  input  logic        snoop_mark,
  input  logic [26:0] snoop_page,

  // Stage 4
  output logic        stage4_valid,
  output logic        stage4_window,
  output logic [1:0]  stage4_kind,
  output logic [47:0] stage4_address,
  output logic        stage4_trace_start,
  output logic        stage4_entry_reset,
  output logic [11:0] stage4_offset,
  output logic        stage4_second_hit,
  output logic        stage4_second_stale,
  output logic [11:0] stage4_second_version,
  input  logic        stage4_cut,

  // Outstanding miss and status
  output logic        miss_valid,
  output logic [32:0] miss_line,
  output logic        miss_stale,
  output logic        waiting_for_fill,
  output logic        waiting_for_tlb
);

  localparam logic [1:0] MODE_RUN          = 2'd0;
  localparam logic [1:0] MODE_WAIT_FILL    = 2'd1;
  localparam logic [1:0] MODE_WAIT_TLB     = 2'd2;
  localparam logic [1:0] MODE_WAIT_RESTART = 2'd3;

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_MISS   = 2'd2;
  localparam logic [1:0] KIND_PAGE   = 2'd3;

  // Fetch state
  logic [1:0]  mode;
  logic        replay_valid;
  logic [47:0] replay_address;
  logic        replay_trace_start;
  logic        replay_entry_reset;
  logic        replay_queue;
  logic        sequential_valid;
  logic [47:0] sequential_address;
  logic [2:0]  tlb_epoch;
  logic [2:0]  restart_epoch;

  logic [1:0]  mode_next;
  logic        replay_valid_next;
  logic [47:0] replay_address_next;
  logic        replay_trace_start_next;
  logic        replay_entry_reset_next;
  logic        replay_queue_next;

  // Stage registers
  logic [47:0] stage2_address;
  logic        stage2_trace_start;
  logic        stage2_entry_reset;
  logic        stage2_queue_first;
  logic [3:0]  stage2_queue_index;
  logic [2:0]  stage2_epoch;

  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [47:0] stage3_address;
  logic        stage3_trace_start;
  logic        stage3_entry_reset;
  logic        stage3_queue_first;
  logic [3:0]  stage3_queue_index;
  logic [2:0]  stage3_epoch;
  logic [32:0] stage3_line;
  logic        stage3_second_hit;
  logic        stage3_second_stale;
  logic [11:0] stage3_second_version;

  logic [1:0]  stage4_kind_held;
  logic [47:0] stage4_window_address;
  logic        stage4_trace_start_held;
  logic        stage4_entry_reset_held;
  logic        stage4_queue_first;
  logic [3:0]  stage4_queue_index;
  logic [2:0]  stage4_epoch;
  logic [32:0] stage4_line;

  // -------------------------------------------------------------------------
  // Stage 1: next-fetch select
  // -------------------------------------------------------------------------

  logic take_replay;
  logic queue_open;
  logic take_queue;
  logic take_sequential;
  logic fetch_trace_start;
  logic fetch_entry_reset;

  // While the queue restores its issue pointer, neither it nor the sequential
  // address may issue, because a redirect may be waiting to issue again.
  assign take_replay     = (mode == MODE_RUN) & replay_valid;
  assign queue_open      = (mode == MODE_RUN) | (((mode == MODE_WAIT_FILL) | (mode == MODE_WAIT_TLB)) & ~replay_queue);
  assign take_queue      = ~take_replay & queue_open & queue_pending;
  assign take_sequential = ~take_replay & ~take_queue & (mode == MODE_RUN) & sequential_valid & ~queue_restoring;

  assign fetch_valid = ~hold & (take_replay | take_queue | take_sequential);

  // The next page of every source is formed ahead of the select, to keep the
  // increment off the path into the micro-TLB compare.
  always_comb begin
    if (take_replay) begin
      fetch_address     = replay_address;
      fetch_next_page   = replay_address[47:12] + 36'd1;
      fetch_trace_start = replay_trace_start;
      fetch_entry_reset = replay_entry_reset;
    end else if (take_queue) begin
      fetch_address     = queue_address;
      fetch_next_page   = queue_address[47:12] + 36'd1;
      fetch_trace_start = 1'b1;
      fetch_entry_reset = 1'b1;
    end else begin
      fetch_address     = sequential_address;
      fetch_next_page   = sequential_address[47:12] + 36'd1;
      fetch_trace_start = 1'b0;
      fetch_entry_reset = 1'b0;
    end
  end

  assign queue_issue = fetch_valid & take_queue;

  // -------------------------------------------------------------------------
  // Stage 2: records and line misses
  // -------------------------------------------------------------------------

  logic        crosses_page;
  logic        second_needed;
  logic        second_known;
  logic        tlb_miss;
  logic        line_miss;
  logic [32:0] missing_line;

  assign stage2_offset = stage2_address[11:0];
  assign crosses_page  = stage2_address[11:6] == 6'd63;
  assign second_needed = stage2_address[5:0] >= 6'd19;
  assign second_known  = ~crosses_page | tlb_second_hit;

  assign line_second_page = crosses_page ? tlb_second_page : tlb_first_page;

  assign tlb_miss  = stage2_valid & ~tlb_first_hit;
  assign line_miss = stage2_valid & tlb_first_hit & (~line_first_hit | (second_needed & second_known & ~line_second_hit));

  assign missing_line = line_first_hit ? {line_second_page, stage2_address[11:6] + 6'd1} : {tlb_first_page, stage2_address[11:6]};

  assign read_request        = stage2_valid & tlb_first_hit & ~line_miss;
  assign version_read_first  = stage2_valid & tlb_first_hit;
  assign version_read_second = stage2_valid & crosses_page & second_needed & tlb_second_hit;

  // -------------------------------------------------------------------------
  // Drops: hold, failed stitch, stage-2 records and misses
  // -------------------------------------------------------------------------

  logic        stage4_moves;
  logic        cut_event;
  logic        stage2_event;
  logic        record_page;
  logic        record_miss;
  logic        drop_miss;
  logic        hold_drop;
  logic        dropped_miss_record;
  logic [47:0] oldest_address;
  logic        oldest_trace_start;
  logic        oldest_entry_reset;
  logic        oldest_queue_first;
  logic [3:0]  oldest_queue_index;
  logic        epoch_changed;
  logic        restart_epoch_changed;

  assign stage4_moves = stage4_valid & ~hold;
  assign cut_event    = stage4_moves & stage4_cut;
  assign queue_commit = stage4_moves & stage4_queue_first;

  assign stage2_event = stage2_valid & ~hold & ~cut_event & (tlb_miss | line_miss);
  assign record_page  = stage2_event & tlb_miss;
  assign record_miss  = stage2_event & ~tlb_miss & ~miss_valid;
  assign drop_miss    = stage2_event & ~tlb_miss & miss_valid;

  assign hold_drop = hold & (stage4_valid | stage3_valid | stage2_valid);

  // Oldest window in stages 2 to 4, the replay after a hold
  always_comb begin
    if (stage4_valid) begin
      oldest_address     = stage4_window_address;
      oldest_trace_start = stage4_trace_start_held;
      oldest_entry_reset = stage4_entry_reset_held;
      oldest_queue_first = stage4_queue_first;
      oldest_queue_index = stage4_queue_index;
    end else if (stage3_valid) begin
      oldest_address     = stage3_address;
      oldest_trace_start = stage3_trace_start;
      oldest_entry_reset = stage3_entry_reset;
      oldest_queue_first = stage3_queue_first;
      oldest_queue_index = stage3_queue_index;
    end else begin
      oldest_address     = stage2_address;
      oldest_trace_start = stage2_trace_start;
      oldest_entry_reset = stage2_entry_reset;
      oldest_queue_first = stage2_queue_first;
      oldest_queue_index = stage2_queue_index;
    end
  end

  // A miss record dropped before delivery takes its outstanding miss with it
  always_comb begin
    dropped_miss_record = 1'b0;
    if (hold) begin
      dropped_miss_record = (stage4_valid & (stage4_kind_held == KIND_MISS)) | (stage3_valid & (stage3_kind == KIND_MISS));
    end else if (cut_event) begin
      dropped_miss_record = stage3_valid & (stage3_kind == KIND_MISS);
    end
  end

  // A micro-TLB fill since the lookup ends the wait before it starts
  assign epoch_changed         = (stage2_epoch != tlb_epoch) | tlb_fill_write;
  assign restart_epoch_changed = (restart_epoch != tlb_epoch) | tlb_fill_write;

  // Issue pointer after a drop: the queue index of the oldest dropped window.
  // A window carries the issue pointer of its own cycle, so a redirect's first
  // window names its own entry and any other window the next unissued one.
  assign queue_restore = hold_drop | cut_event | stage2_event;

  always_comb begin
    if (hold_drop) begin
      queue_restore_pointer = oldest_queue_index;
    end else if (cut_event) begin
      queue_restore_pointer = stage4_queue_index + {3'd0, stage4_queue_first};
    end else if (drop_miss) begin
      queue_restore_pointer = stage2_queue_index;
    end else begin
      queue_restore_pointer = stage2_queue_index + {3'd0, stage2_queue_first};
    end
  end

  // -------------------------------------------------------------------------
  // Mode and replay, later rules override earlier ones
  // -------------------------------------------------------------------------

  always_comb begin
    mode_next               = mode;
    replay_valid_next       = replay_valid;
    replay_address_next     = replay_address;
    replay_trace_start_next = replay_trace_start;
    replay_entry_reset_next = replay_entry_reset;
    replay_queue_next       = replay_queue;

    // Issue
    if (fetch_valid && take_replay) begin
      replay_valid_next = 1'b0;
    end
    if (queue_issue) begin
      mode_next         = MODE_RUN;
      replay_valid_next = 1'b0;
      replay_queue_next = 1'b0;
    end

    // Wake-up
    if ((mode == MODE_WAIT_FILL) && fill_done) begin
      mode_next         = MODE_RUN;
      replay_queue_next = 1'b0;
    end
    if ((mode == MODE_WAIT_TLB) && tlb_fill_write) begin
      mode_next = MODE_RUN;
    end

    // Restart from stage 7, always a new trace
    if (restart_valid) begin
      replay_valid_next       = 1'b1;
      replay_address_next     = restart_address;
      replay_trace_start_next = 1'b1;
      replay_entry_reset_next = 1'b1;
      replay_queue_next       = 1'b0;
      if (restart_wait && !restart_epoch_changed) begin
        mode_next = MODE_WAIT_TLB;
      end else begin
        mode_next = MODE_RUN;
      end
    end

    // Stage-2 record or miss. A record in place of the first window opens
    // the trace, so its replay continues it from entry offset 0.
    if (record_page || record_miss) begin
      replay_valid_next       = 1'b1;
      replay_address_next     = stage2_address;
      replay_trace_start_next = 1'b0;
      replay_entry_reset_next = stage2_entry_reset;
      replay_queue_next       = 1'b0;
      if (record_miss) begin
        mode_next = MODE_WAIT_FILL;
      end else if (epoch_changed) begin
        mode_next = MODE_RUN;
      end else begin
        mode_next = MODE_WAIT_TLB;
      end
    end

    // A second miss sends no record. A redirect's first window waits in the
    // queue, and only a fill ends that wait, so that its trace is not skipped.
    if (drop_miss) begin
      mode_next               = MODE_WAIT_FILL;
      replay_valid_next       = ~stage2_queue_first;
      replay_address_next     = stage2_address;
      replay_trace_start_next = stage2_trace_start;
      replay_entry_reset_next = stage2_entry_reset;
      replay_queue_next       = stage2_queue_first;
    end

    // Failed stitch: wait for the restart decision
    if (cut_event) begin
      mode_next         = MODE_WAIT_RESTART;
      replay_valid_next = 1'b0;
      replay_queue_next = 1'b0;
    end

    // Hold: replay from the oldest dropped window
    if (hold_drop) begin
      mode_next               = MODE_RUN;
      replay_valid_next       = ~oldest_queue_first;
      replay_address_next     = oldest_address;
      replay_trace_start_next = oldest_trace_start;
      replay_entry_reset_next = oldest_entry_reset;
      replay_queue_next       = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode               <= MODE_RUN;
      replay_valid       <= 1'b0;
      replay_trace_start <= 1'b0;
      replay_entry_reset <= 1'b0;
      replay_queue       <= 1'b0;
      sequential_valid   <= 1'b0;
      tlb_epoch          <= 3'd0;
    end else begin
      mode               <= mode_next;
      replay_valid       <= replay_valid_next;
      replay_trace_start <= replay_trace_start_next;
      replay_entry_reset <= replay_entry_reset_next;
      replay_queue       <= replay_queue_next;
      if (fetch_valid) begin
        sequential_valid <= 1'b1;
      end
      if (tlb_fill_write) begin
        tlb_epoch <= tlb_epoch + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    replay_address     <= replay_address_next;
    if (fetch_valid) begin
      sequential_address <= fetch_address + 48'd32;
    end
    if (cut_event) begin
      restart_epoch <= stage4_epoch;
    end
  end

  // -------------------------------------------------------------------------
  // Outstanding miss
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      miss_stale <= 1'b0;
    end else if (record_miss) begin
      miss_valid <= 1'b1;
      miss_stale <= 1'b0;
    end else if (dropped_miss_record || (fill_done && (fill_line == miss_line))) begin
      miss_valid <= 1'b0;
      miss_stale <= 1'b0;
    end else if (snoop_mark && miss_valid && (miss_line[32:6] == snoop_page)) begin
      miss_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_miss) begin
      miss_line <= missing_line;
    end
  end

  assign waiting_for_fill = mode == MODE_WAIT_FILL;
  assign waiting_for_tlb  = mode == MODE_WAIT_TLB;

  // -------------------------------------------------------------------------
  // Stage registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid            <= 1'b0;
      stage2_trace_start      <= 1'b0;
      stage2_entry_reset      <= 1'b0;
      stage3_valid            <= 1'b0;
      stage3_kind             <= KIND_WINDOW;
      stage3_trace_start      <= 1'b0;
      stage3_entry_reset      <= 1'b0;
      stage4_valid            <= 1'b0;
      stage4_kind_held        <= KIND_WINDOW;
      stage4_trace_start_held <= 1'b0;
      stage4_entry_reset_held <= 1'b0;
    end else begin
      stage2_valid            <= fetch_valid & ~cut_event & ~stage2_event;
      stage2_trace_start      <= fetch_trace_start;
      stage2_entry_reset      <= fetch_entry_reset;
      stage3_trace_start      <= stage2_trace_start;
      stage3_entry_reset      <= stage2_entry_reset;
      stage4_trace_start_held <= stage3_trace_start;
      stage4_entry_reset_held <= stage3_entry_reset;
      stage3_valid <= stage2_valid & ~hold & ~cut_event & ~drop_miss;
      if (tlb_miss) begin
        stage3_kind <= KIND_PAGE;
      end else if (line_miss) begin
        stage3_kind <= KIND_MISS;
      end else begin
        stage3_kind <= KIND_WINDOW;
      end
      stage4_valid     <= stage3_valid & ~hold & ~cut_event;
      stage4_kind_held <= stage3_kind;
    end
  end

  always_ff @(posedge clk) begin
    stage2_address     <= fetch_address;
    stage2_queue_first <= take_queue;
    stage2_queue_index <= queue_pointer;
    stage2_epoch       <= tlb_epoch;

    stage3_address        <= stage2_address;
    stage3_queue_first    <= stage2_queue_first;
    stage3_queue_index    <= stage2_queue_index;
    stage3_epoch          <= stage2_epoch;
    stage3_line           <= missing_line;
    stage3_second_hit     <= tlb_second_hit;
    stage3_second_stale   <= tlb_second_stale;
    stage3_second_version <= tlb_second_version;

    stage4_window_address   <= stage3_address;
    stage4_queue_first      <= stage3_queue_first;
    stage4_queue_index      <= stage3_queue_index;
    stage4_epoch            <= stage3_epoch;
    stage4_line             <= stage3_line;
    stage4_second_hit       <= stage3_second_hit;
    stage4_second_stale     <= stage3_second_stale;
    stage4_second_version   <= stage3_second_version;
  end

  // -------------------------------------------------------------------------
  // Stage 4 to 5
  // -------------------------------------------------------------------------

  assign stage4_kind        = stage4_valid ? stage4_kind_held : KIND_WINDOW;
  assign stage4_offset      = stage4_window_address[11:0];
  assign stage4_window      = stage4_valid & (stage4_kind_held == KIND_WINDOW);
  assign stage4_trace_start = stage4_valid & stage4_trace_start_held;
  assign stage4_entry_reset = stage4_window & stage4_entry_reset_held;

  always_comb begin
    case (stage4_kind_held)
      KIND_MISS: stage4_address = {9'd0, stage4_line, 6'd0};
      KIND_PAGE: stage4_address = {stage4_window_address[47:12], 12'd0};
      default:   stage4_address = stage4_window_address;
    endcase
  end

endmodule
