// ============================================================================
// restharrow_ifu_tb.sv
// Self-checking top-level testbench of the fetch unit
// ============================================================================

`timescale 1ns / 1ps

module restharrow_ifu_tb;

  import ifu_tb_pkg::*;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  real   period_ns = 1.2987;
  string test_name = "random";
  int    seed      = 1;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
  end

  initial begin
    #0.3;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         redirect_valid = 1'b0;
  logic         redirect_ready;
  logic [47:0]  redirect_address = '0;
  logic         tlb_fill_valid = 1'b0;
  logic         tlb_fill_ready;
  logic [35:0]  tlb_fill_virtual_page = '0;
  logic [26:0]  tlb_fill_physical_page = '0;
  logic [11:0]  tlb_fill_version = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [38:6]  fill_address = '0;
  logic [511:0] fill_data = '0;
  logic         snoop_valid = 1'b0;
  logic         snoop_ready;
  logic [38:0]  snoop_address = '0;
  logic         window_valid;
  logic         window_ready = 1'b0;
  logic [255:0] window_data;
  logic [31:0]  window_boundary;
  logic [47:0]  window_address;
  logic [15:0]  window_version_first;
  logic [15:0]  window_version_second;
  logic [1:0]   window_kind;
  logic         window_trace_start;
  logic         invalidate_valid;
  logic         invalidate_ready = 1'b0;
  logic [26:0]  invalidate_page;
  logic [15:0]  invalidate_version;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_address = '0;
  logic [31:0]  csr_write_data = '0;
  logic         csr_ack;
  logic         csr_error;
  logic [31:0]  csr_read_data;
  logic [7:0]   scan_out;

  restharrow_ifu dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reg_clk                (reg_clk),
    .reg_rst_n              (reg_rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (8'h00),
    .scan_out               (scan_out),
    .redirect_valid         (redirect_valid),
    .redirect_ready         (redirect_ready),
    .redirect_address       (redirect_address),
    .tlb_fill_valid         (tlb_fill_valid),
    .tlb_fill_ready         (tlb_fill_ready),
    .tlb_fill_virtual_page  (tlb_fill_virtual_page),
    .tlb_fill_physical_page (tlb_fill_physical_page),
    .tlb_fill_version       (tlb_fill_version),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_address           (fill_address),
    .fill_data              (fill_data),
    .snoop_valid            (snoop_valid),
    .snoop_ready            (snoop_ready),
    .snoop_address          (snoop_address),
    .window_valid           (window_valid),
    .window_ready           (window_ready),
    .window_data            (window_data),
    .window_boundary        (window_boundary),
    .window_address         (window_address),
    .window_version_first   (window_version_first),
    .window_version_second  (window_version_second),
    .window_kind            (window_kind),
    .window_trace_start     (window_trace_start),
    .invalidate_valid       (invalidate_valid),
    .invalidate_ready       (invalidate_ready),
    .invalidate_page        (invalidate_page),
    .invalidate_version     (invalidate_version),
    .csr_req                (csr_req),
    .csr_write              (csr_write),
    .csr_address            (csr_address),
    .csr_write_data         (csr_write_data),
    .csr_ack                (csr_ack),
    .csr_error              (csr_error),
    .csr_read_data          (csr_read_data)
  );

  // ==========================================================================
  // Failure, random numbers and time
  // ==========================================================================

  longint cycle     = 0;
  longint reg_cycle = 0;

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // xorshift, so that both simulators draw the same sequence
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[39:8];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Reset synchronizer shadows
  // ==========================================================================

  // Each shadow follows one two-flop reset synchronizer of the unit from its
  // pin alone. A stage reads RESET_UNKNOWN until the pin has reached it,
  // because the unit's own flops start random or unknown.
  localparam int RESET_UNKNOWN = 2;

  typedef struct {
    int first_stage;
    int second_stage;
  } reset_shadow_t;

  function automatic reset_shadow_t reset_shadow_step(input reset_shadow_t shadow, input logic reset_n_pin);
    reset_shadow_t next;
    next.first_stage  = (reset_n_pin === 1'b1) ? 0 : 1;
    next.second_stage = shadow.first_stage;
    return next;
  endfunction

  // rst_n on clk, reg_rst_n on reg_clk, and rst_n as the reg_clk half of the bridge sees it
  reset_shadow_t clk_reset_shadow        = '{RESET_UNKNOWN, RESET_UNKNOWN};
  reset_shadow_t reg_reset_shadow        = '{RESET_UNKNOWN, RESET_UNKNOWN};
  reset_shadow_t clk_reset_on_reg_shadow = '{RESET_UNKNOWN, RESET_UNKNOWN};

  // ==========================================================================
  // Types
  // ==========================================================================

  // Change times are the last cycle at which the change may still be taking effect
  localparam longint MARGIN = 4;

  typedef struct {
    longint      time_stamp;
    bit          present;
    bit          stale;
    bit          stale_unknown;
    bit          present_unknown;
    logic [11:0] version;
  } tlb_state_t;

  typedef struct {
    longint      time_stamp;
    logic [15:0] version;
  } version_state_t;

  typedef struct packed {
    logic [15:0] version;
    logic [7:0]  value;
  } byte_change_t;

  typedef struct {
    logic [1:0]   kind;
    logic [47:0]  address;
    logic [255:0] data;
    logic [31:0]  boundary;
    logic [15:0]  version_first;
    logic [15:0]  version_second;
    bit           trace_start;
  } item_t;

  typedef struct {
    bit          active;
    bit          restart;
    int          items;
    bit          begun;
    logic [47:0] address;
    int          entry;
    bit          carried_valid;
    logic [47:0] carried;
    int          next_redirect;
    bit          expect_record;
    logic [47:0] record_address;
    logic [47:0] restart_address;
    longint      lower;
    bit          previous_stitched;
    int          straddle;
    int          cut_entry;
    longint      restarts;
    longint      item_lower;
  } trace_state_t;

  typedef enum int {
    EVENT_WINDOW, EVENT_STITCHED, EVENT_CUT, EVENT_CUT_END, EVENT_FOLLOW_RECORD,
    EVENT_RECORD_CARRIED, EVENT_RECORD_CROSSING, EVENT_CARRIED_AFTER_STITCH,
    EVENT_MISS_FIRST, EVENT_MISS_SECOND, EVENT_PAGE_MISS, EVENT_COUNT
  } event_t;

  typedef enum int {
    PORT_REDIRECT, PORT_TLB_FILL, PORT_FILL, PORT_SNOOP, PORT_WINDOW, PORT_INVALIDATE, PORT_COUNT
  } port_t;

  typedef struct {
    logic [32:0]  line;
    longint       due;
    bit           has_data;
    logic [511:0] data;
  } fill_request_t;

  typedef struct {
    logic [35:0] virtual_page;
    logic [26:0] physical_page;
    logic [11:0] version;
    longint      due;
  } tlb_request_t;

  typedef struct {
    logic [38:0] address;
    int          count;
    logic [7:0]  values [8];
    longint      due;
  } store_request_t;

  typedef struct {
    logic [26:0] page;
    logic [15:0] version;
  } invalidate_t;

  // ==========================================================================
  // Guest memory
  // ==========================================================================

  logic [7:0]   image_now   [IMAGE_BYTES];
  logic [7:0]   image_epoch [IMAGE_BYTES];
  logic [7:0]   image_reference [IMAGE_BYTES];
  logic [7:0]   length_reference [IMAGE_BYTES];
  bit           chain_start [IMAGE_BYTES];
  byte_change_t byte_history [int][$];

  function automatic logic [47:0] image_address(input int index);
    return {VPN_BASE + 36'(index / PAGE_BYTES), 12'(index % PAGE_BYTES)};
  endfunction

  // Virtual pages 0 to 15 hold the image; pages 32 to 47 map to the same physical pages.
  // Pages 64 to 67 are placed by a test at any virtual and physical page, and keep
  // their bytes in an image page that is not mapped.
  localparam int ALIAS_BASE    = 32;
  localparam int PLACED_BASE   = 64;
  localparam int PLACED_PAGES  = 4;
  localparam int VIRTUAL_PAGES = PLACED_BASE + PLACED_PAGES;

  logic [35:0] placed_virtual  [PLACED_PAGES];
  logic [26:0] placed_physical [PLACED_PAGES] = '{default: 27'h0};
  int          placed_image    [PLACED_PAGES];

  function automatic int page_of_vpn(input logic [35:0] virtual_page);
    logic [35:0] delta;
    for (int k = 0; k < PLACED_PAGES; k++) begin
      if (placed_physical[k] != '0 && placed_virtual[k] == virtual_page) return PLACED_BASE + k;
    end
    if (virtual_page < VPN_BASE) return -1;
    delta = virtual_page - VPN_BASE;
    if (delta <= 36'd16 || (delta >= 36'(ALIAS_BASE) && delta <= 36'(ALIAS_BASE + 16))) return int'(delta);
    return -1;
  endfunction

  function automatic logic [26:0] physical_of(input int page);
    if (page >= 0 && page < PAGES) return PHYSICAL_PAGE[page];
    if (page >= ALIAS_BASE && page < ALIAS_BASE + PAGES) return PHYSICAL_PAGE[page - ALIAS_BASE];
    if (page >= PLACED_BASE && page < VIRTUAL_PAGES) return placed_physical[page - PLACED_BASE];
    return '0;
  endfunction

  function automatic logic [35:0] virtual_of(input int page);
    return (page >= PLACED_BASE) ? placed_virtual[page - PLACED_BASE] : VPN_BASE + 36'(page);
  endfunction

  function automatic int image_page(input int page);
    if (page >= PLACED_BASE) return placed_image[page - PLACED_BASE];
    return (page >= ALIAS_BASE) ? page - ALIAS_BASE : page;
  endfunction

  function automatic bit page_mapped(input int page);
    return physical_of(page) != '0;
  endfunction

  function automatic int page_of_physical(input logic [26:0] physical_page);
    for (int k = 0; k < PAGES; k++) begin
      if (page_mapped(k) && PHYSICAL_PAGE[k] == physical_page) begin
        return k;
      end
    end
    for (int k = 0; k < PLACED_PAGES; k++) begin
      if (placed_physical[k] != '0 && placed_physical[k] == physical_page) return placed_image[k];
    end
    return -1;
  endfunction

  function automatic logic [7:0] content_at(input int index, input logic [15:0] version);
    logic [7:0] value;
    value = image_epoch[index];
    if (byte_history.exists(index)) begin
      for (int k = 0; k < byte_history[index].size(); k++) begin
        if (byte_history[index][k].version <= version) begin
          value = byte_history[index][k].value;
        end
      end
    end
    return value;
  endfunction

  function automatic logic [511:0] line_content(input logic [32:0] line);
    logic [511:0] data;
    int           page;
    data = '0;
    page = page_of_physical(line[32:6]);
    if (page >= 0) begin
      for (int b = 0; b < 64; b++) begin
        data[8*b +: 8] = image_now[page * PAGE_BYTES + int'(line[5:0]) * 64 + b];
      end
    end
    return data;
  endfunction

  function automatic void length_at(input int index, output int length, output bit invalid);
    logic [7:0] slice [15];
    for (int k = 0; k < 15; k++) begin
      slice[k] = (index + k < IMAGE_BYTES) ? image_now[index + k] : 8'h00;
    end
    instruction_length(slice, length, invalid);
  endfunction

  // ==========================================================================
  // Unit state as the bench knows it
  // ==========================================================================

  logic [15:0]    table_version [1024];
  // Histories are associative arrays of queues: Verilator 5.046 mishandles fixed arrays of queues of structs
  version_state_t version_history [int][$];
  tlb_state_t     tlb_history [int][$];

  // Code buffer: valid 0, 1, or 2 when the bench cannot tell
  logic [1:0]   buffer_valid   [64][4];
  logic [26:0]  buffer_tag     [64][4];
  bit           buffer_bad     [64][4][2];
  logic [1:0]   buffer_pointer [64];
  bit           buffer_unknown [64];
  longint       buffer_time    [64];

  longint       page_snoop_time [logic [26:0]];

  bit           miss_known;
  logic [32:0]  miss_line;
  longint       miss_lower;
  bit           miss_snooped_after_pop;

  logic [1:0]   control_shadow;

  function automatic void possible_versions(input logic [9:0] hash, input longint lower,
                                            ref logic [15:0] versions [$]);
    int key;
    key = int'(hash);
    versions.delete();
    for (int i = version_history[key].size() - 1; i >= 0; i--) begin
      versions.push_back(version_history[key][i].version);
      if (version_history[key][i].time_stamp < lower - MARGIN) begin
        break;
      end
    end
  endfunction

  function automatic void possible_tlb(input int page, input longint lower, ref tlb_state_t states [$]);
    tlb_state_t absent;
    states.delete();
    if (!page_mapped(page)) begin
      absent = '{0, 1'b0, 1'b0, 1'b0, 1'b0, 12'h000};
      states.push_back(absent);
      return;
    end
    for (int i = tlb_history[page].size() - 1; i >= 0; i--) begin
      states.push_back(tlb_history[page][i]);
      if (tlb_history[page][i].time_stamp < lower - MARGIN) begin
        break;
      end
    end
  endfunction

  function automatic tlb_state_t tlb_current(input int page);
    tlb_state_t absent;
    absent = '{0, 1'b0, 1'b0, 1'b0, 1'b0, 12'h000};
    if (!page_mapped(page)) begin
      return absent;
    end
    return tlb_history[page][tlb_history[page].size() - 1];
  endfunction

  function automatic bit version_in(input logic [15:0] version, ref logic [15:0] versions [$]);
    foreach (versions[i]) begin
      if (versions[i] == version) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void tlb_presence(input int page, input longint lower, output bit maybe_present,
                                       output bit maybe_absent);
    tlb_state_t states [$];
    possible_tlb(page, lower, states);
    maybe_present = 1'b0;
    maybe_absent  = 1'b0;
    foreach (states[i]) begin
      if (states[i].present || states[i].present_unknown) maybe_present = 1'b1;
      if (!states[i].present || states[i].present_unknown) maybe_absent = 1'b1;
    end
  endfunction

  function automatic bit stitch_may_succeed(input int page, input logic [15:0] version, input longint lower);
    tlb_state_t  states [$];
    logic [15:0] versions [$];
    if (!page_mapped(page)) return 1'b0;
    possible_tlb(page, lower, states);
    possible_versions(page_hash(physical_of(page)), lower, versions);
    if (!version_in(version, versions)) return 1'b0;
    foreach (states[i]) begin
      if ((states[i].present || states[i].present_unknown) && (!states[i].stale || states[i].stale_unknown)
          && states[i].version == version[11:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit stitch_may_fail(input int page, input longint lower);
    tlb_state_t  states [$];
    logic [15:0] versions [$];
    if (!page_mapped(page)) return 1'b1;
    possible_tlb(page, lower, states);
    possible_versions(page_hash(physical_of(page)), lower, versions);
    foreach (states[i]) begin
      foreach (versions[j]) begin
        if (!(states[i].present && !states[i].present_unknown && !states[i].stale && !states[i].stale_unknown
              && states[i].version == versions[j][11:0])) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // version_second of a next-page record sent by cut handling
  function automatic bit record_version_allowed(input int page, input logic [15:0] version, input longint lower);
    tlb_state_t  states [$];
    logic [15:0] versions [$];
    if (!page_mapped(page)) return version == 16'h0000;
    possible_tlb(page, lower, states);
    possible_versions(page_hash(physical_of(page)), lower, versions);
    foreach (states[i]) begin
      if ((!states[i].present || states[i].present_unknown) && version == 16'h0000) return 1'b1;
      if ((states[i].present || states[i].present_unknown) && version_in(version, versions)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void line_presence(input logic [26:0] page, input int set, input int copy,
                                        input longint lower, output bit maybe_present,
                                        output bit maybe_absent);
    bit definite;
    bit possible;
    definite = 1'b0;
    possible = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (buffer_tag[set][w] == page && buffer_valid[set][w] != 2'd0 && !buffer_bad[set][w][copy]) begin
        possible = 1'b1;
        if (buffer_valid[set][w] == 2'd1 && !buffer_bad[set][w][1 - copy]) begin
          definite = 1'b1;
        end
      end
    end
    if (buffer_unknown[set] || buffer_time[set] >= lower - MARGIN) begin
      maybe_present = 1'b1;
      maybe_absent  = 1'b1;
      return;
    end
    maybe_present = possible;
    maybe_absent  = !definite;
  endfunction

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  logic [47:0]  redirect_log [$];
  longint       redirect_time [$];
  longint       pop_time [$];
  trace_state_t hypotheses [$];

  int           event_count [EVENT_COUNT];
  int           straddle_seen [32];
  int           cut_with_carry;
  int           widest_hypotheses = 0;
  int           epoch_redirects = 0;
  longint       last_item_lower = 0;
  longint       quiet_since     = 0;
  longint       count_windows;
  longint       count_misses;
  longint       count_snoops;
  longint       count_parity;

  function automatic trace_state_t empty_trace(input int next_redirect);
    trace_state_t state;
    state.active            = 1'b0;
    state.restart           = 1'b0;
    state.items             = 0;
    state.begun             = 1'b0;
    state.address           = '0;
    state.entry             = 0;
    state.carried_valid     = 1'b0;
    state.carried           = '0;
    state.next_redirect     = next_redirect;
    state.expect_record     = 1'b0;
    state.record_address    = '0;
    state.restart_address   = '0;
    state.lower             = 0;
    state.previous_stitched = 1'b0;
    state.straddle          = -1;
    state.cut_entry         = -1;
    state.restarts          = 0;
    state.item_lower        = 0;
    return state;
  endfunction

  function automatic trace_state_t restart_trace(input trace_state_t from, input logic [47:0] address,
                                                 input longint lower);
    trace_state_t state;
    state               = empty_trace(from.next_redirect);
    state.restarts      = from.restarts;
    state.active        = 1'b1;
    state.restart       = 1'b1;
    state.address       = address;
    state.lower         = lower;
    return state;
  endfunction

  function automatic bit can_take_over(input trace_state_t state);
    return state.next_redirect < redirect_log.size() && !state.expect_record
        && (!state.active || state.restart || state.items > 0);
  endfunction

  function automatic trace_state_t take_over(input trace_state_t from);
    trace_state_t state;
    state               = empty_trace(from.next_redirect + 1);
    state.restarts      = from.restarts;
    state.active        = 1'b1;
    state.address       = redirect_log[from.next_redirect];
    state.lower         = redirect_time[from.next_redirect];
    return state;
  endfunction

  function automatic bit same_trace(input trace_state_t a, input trace_state_t b);
    return a.active == b.active && a.restart == b.restart && a.items == b.items && a.begun == b.begun
        && a.address == b.address && a.entry == b.entry && a.carried_valid == b.carried_valid
        && a.carried == b.carried && a.next_redirect == b.next_redirect
        && a.expect_record == b.expect_record && a.record_address == b.record_address
        && a.restart_address == b.restart_address && a.previous_stitched == b.previous_stitched
        && a.restarts == b.restarts;
  endfunction

  function automatic string describe_item(input item_t item);
    return $sformatf("kind %0d address %h trace_start %0d versions %h/%h boundary %h",
                     item.kind, item.address, item.trace_start, item.version_first,
                     item.version_second, item.boundary);
  endfunction

  // 46 fetched bytes, those past the page end from the second page or zero
  function automatic void fetched_bytes(input int page1, input int offset, input logic [15:0] version1,
                                        input int page2, input logic [15:0] version2, input bit stitched,
                                        output fetch_bytes_t bytes);
    int page_bytes;
    page_bytes = PAGE_BYTES - offset;
    for (int j = 0; j < FETCH_BYTES; j++) begin
      if (j < page_bytes) begin
        bytes[j] = content_at(image_page(page1) * PAGE_BYTES + offset + j, version1);
      end else if (stitched) begin
        bytes[j] = content_at(image_page(page2) * PAGE_BYTES + j - page_bytes, version2);
      end else begin
        bytes[j] = 8'h00;
      end
    end
  endfunction

  function automatic bit data_matches(input item_t item, input fetch_bytes_t bytes, output string reason);
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      if (item.data[8*j +: 8] !== bytes[j]) begin
        reason = $sformatf("data byte %0d is %h, memory holds %h", j, item.data[8*j +: 8], bytes[j]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Kept starts of a window whose stitch failed; returns 0 when none is kept. A start
  // is kept while its instruction and the bytes that decide its length are in the page.
  function automatic bit kept_starts(input fetch_bytes_t bytes, input int entry, input int page_bytes,
                                     output logic [31:0] mask, output int last_end);
    window_lengths_t lengths;
    int              position;
    fetch_lengths(bytes, lengths);
    mask     = '0;
    last_end = -1;
    position = entry;
    while (position < WINDOW_BYTES && position + lengths[position] <= page_bytes
           && decide_end(bytes, position) <= page_bytes) begin
      mask[position] = 1'b1;
      last_end       = position + lengths[position];
      position       = last_end;
    end
    return last_end >= 0;
  endfunction

  // One item under one trace state: the successor state, or 0 with a reason
  function automatic bit interpret_item(input trace_state_t state, input item_t item, input longint lower_items,
                                   output trace_state_t next, output int event_code, output string reason);
    logic [47:0]     address;
    logic [35:0]     page_number;
    int              page1;
    int              page2;
    int              offset;
    int              page_bytes;
    bit              needs_next;
    int              set1;
    int              line_offset;
    longint          lower;
    logic [26:0]     physical1;
    logic [26:0]     physical2;
    logic [15:0]     versions [$];
    fetch_bytes_t    bytes;
    window_lengths_t lengths;
    logic [31:0]     mask;
    int              carry;
    int              last_start;
    int              last_end;
    bit              tlb1_present;
    bit              tlb1_absent;
    bit              tlb2_present;
    bit              tlb2_absent;
    bit              line1_present;
    bit              line1_absent;
    bit              line2_present;
    bit              line2_absent;
    bit              line2_known;
    logic [26:0]     line2_page;
    int              line2_set;
    bit              found;

    next       = state;
    event_code = EVENT_WINDOW;
    reason     = "";
    lower      = (state.lower > lower_items) ? state.lower : lower_items;

    // follow-up record after a cut at the page end
    if (state.expect_record) begin
      page2 = page_of_vpn(state.record_address[47:12]);
      if (item.kind != KIND_PAGE || item.address != state.record_address || item.data != '0
          || item.boundary != '0 || item.trace_start) begin
        reason = $sformatf("expected the next-page record %h after a cut at the page end", state.record_address);
        return 1'b0;
      end
      if (!record_version_allowed(page2, item.version_second, lower) || item.version_first != '0) begin
        reason = $sformatf("next-page record versions %h/%h, expected 0 and the table's version",
                           item.version_first, item.version_second);
        return 1'b0;
      end
      next       = restart_trace(state, state.restart_address, state.lower);
      event_code = EVENT_FOLLOW_RECORD;
      return 1'b1;
    end

    if (!state.active) begin
      reason = "no trace has started";
      return 1'b0;
    end

    // The first item of a trace, window or record, opens it. A window that
    // replays a record starts at entry offset 0 but does not open the trace.
    if (item.trace_start != !state.begun) begin
      reason = $sformatf("%s: trace_start expected %0d", describe_item(item), !state.begun);
      return 1'b0;
    end
    next.begun = 1'b1;

    address     = state.address;
    page_number = address[47:12];
    page1       = page_of_vpn(page_number);
    page2       = page_of_vpn(page_number + 36'd1);
    offset      = int'(address[11:0]);
    page_bytes  = PAGE_BYTES - offset;
    needs_next  = offset >= 4051;
    set1        = int'(address[11:6]);
    line_offset = int'(address[5:0]);
    physical1   = physical_of(page1);
    physical2   = physical_of(page2);

    tlb_presence(page1, lower, tlb1_present, tlb1_absent);
    tlb_presence(page2, lower, tlb2_present, tlb2_absent);
    line_presence(physical1, set1, 0, lower, line1_present, line1_absent);
    line2_page  = needs_next ? physical2 : physical1;
    line2_set   = (set1 + 1) % 64;
    line2_known = !needs_next || (page_mapped(page2) && tlb2_present);
    line_presence(line2_page, line2_set, 1, lower, line2_present, line2_absent);

    // records
    if (item.kind == KIND_MISS || item.kind == KIND_PAGE) begin
      if (item.data != '0 || item.boundary != '0) begin
        reason = "record with data or boundary set";
        return 1'b0;
      end
    end

    if (item.kind == KIND_MISS) begin
      if (!page_mapped(page1) || !tlb1_present) begin
        reason = $sformatf("miss record for window %h whose page cannot hit in the micro-TLB", address);
        return 1'b0;
      end
      if (item.address[47:39] != '0 || item.address[5:0] != '0) begin
        reason = "miss record address is not a line address";
        return 1'b0;
      end
      if (item.version_first != '0 || item.version_second != '0) begin
        reason = "miss record with versions not zero";
        return 1'b0;
      end
      if (item.address[38:6] == {physical1, address[11:6]}) begin
        if (!line1_absent) begin
          reason = $sformatf("miss record for line %h that is present", item.address[38:6]);
          return 1'b0;
        end
        event_code = EVENT_MISS_FIRST;
      end else if (line_offset >= 19 && line2_known && item.address[38:6] == {line2_page, 6'(line2_set)}) begin
        if (!line1_present || !line2_absent) begin
          reason = $sformatf("miss record for second line %h with first line absent or second present",
                             item.address[38:6]);
          return 1'b0;
        end
        event_code = EVENT_MISS_SECOND;
      end else begin
        reason = $sformatf("miss record %h is not a line of window %h", item.address, address);
        return 1'b0;
      end
      next.items++;
      return 1'b1;
    end

    if (item.kind == KIND_PAGE && item.address == {page_number, 12'h000}) begin
      if (!tlb1_absent) begin
        reason = $sformatf("next-page record for page %h that hits in the micro-TLB (lookup after cycle %0d, entry filled at %0d)",
                           page_number, lower, tlb_current(page1).time_stamp - 2);
        return 1'b0;
      end
      if (item.version_first != '0 || item.version_second != '0) begin
        reason = "micro-TLB miss record with versions not zero";
        return 1'b0;
      end
      next.items++;
      event_code = EVENT_PAGE_MISS;
      return 1'b1;
    end

    // windows and cut handling share these checks
    if (!page_mapped(page1) || !tlb1_present) begin
      reason = $sformatf("%s for window %h whose page cannot hit in the micro-TLB", describe_item(item), address);
      return 1'b0;
    end
    if (!line1_present) begin
      reason = $sformatf("window %h delivered while its first line is absent", address);
      return 1'b0;
    end

    if (item.kind == KIND_PAGE) begin
      if (!needs_next || item.address != {page_number + 36'd1, 12'h000}) begin
        reason = $sformatf("next-page record %h does not belong to window %h", item.address, address);
        return 1'b0;
      end
      if (!stitch_may_fail(page2, lower)) begin
        reason = $sformatf("next-page record for window %h whose stitch succeeds", address);
        return 1'b0;
      end
      if (!tlb2_absent && !line2_present) begin
        reason = $sformatf("next-page record for window %h whose second line misses", address);
        return 1'b0;
      end
      if (!record_version_allowed(page2, item.version_second, lower) || item.version_first != '0) begin
        reason = $sformatf("next-page record versions %h/%h, expected 0 and the table's version",
                           item.version_first, item.version_second);
        return 1'b0;
      end
      if (state.entry > page_bytes) begin
        if (!state.carried_valid) begin
          reason = "carried instruction without a start";
          return 1'b0;
        end
        next       = restart_trace(state, state.carried, lower);
        next.restarts++;
        event_code = state.previous_stitched ? EVENT_CARRIED_AFTER_STITCH : EVENT_RECORD_CARRIED;
        return 1'b1;
      end
      possible_versions(page_hash(physical1), lower, versions);
      found = 1'b0;
      foreach (versions[i]) begin
        fetched_bytes(page1, offset, versions[i], page2, '0, 1'b0, bytes);
        if (!kept_starts(bytes, state.entry, page_bytes, mask, last_end)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        reason = $sformatf("next-page record for window %h that has an instruction ending in its page", address);
        return 1'b0;
      end
      next       = restart_trace(state, address + 48'(state.entry), lower);
      next.restarts++;
      event_code = EVENT_RECORD_CROSSING;
      return 1'b1;
    end

    // fetched or cut window
    if (item.address != address) begin
      reason = $sformatf("window address %h, expected %h", item.address, address);
      return 1'b0;
    end
    possible_versions(page_hash(physical1), lower, versions);
    if (!version_in(item.version_first, versions)) begin
      reason = $sformatf("window %h version_first %h is not the table's version", address, item.version_first);
      return 1'b0;
    end

    if (item.kind == KIND_FETCHED) begin
      if (needs_next) begin
        if (!stitch_may_succeed(page2, item.version_second, lower)) begin
          reason = $sformatf("window %h stitched with version_second %h that does not match", address,
                             item.version_second);
          return 1'b0;
        end
      end else if (item.version_second != '0) begin
        reason = $sformatf("window %h in one page with version_second %h", address, item.version_second);
        return 1'b0;
      end
      if (line_offset >= 19 && !line2_present) begin
        reason = $sformatf("window %h delivered while its second line is absent", address);
        return 1'b0;
      end
      fetched_bytes(page1, offset, item.version_first, page2, item.version_second, needs_next, bytes);
      if (!data_matches(item, bytes, reason)) begin
        reason = $sformatf("window %h: %s", address, reason);
        return 1'b0;
      end
      fetch_lengths(bytes, lengths);
      mark_starts(lengths, state.entry, mask, carry, last_start);
      if (item.boundary != mask) begin
        reason = $sformatf("window %h entry %0d boundary %h, expected %h", address, state.entry,
                           item.boundary, mask);
        return 1'b0;
      end
      next.address           = address + 48'd32;
      next.entry             = carry;
      next.carried_valid     = carry != 0;
      next.carried           = address + 48'(last_start);
      next.begun             = 1'b1;
      next.items++;
      next.previous_stitched = needs_next;
      next.straddle          = (carry != 0) ? last_start : -1;
      event_code             = needs_next ? EVENT_STITCHED : EVENT_WINDOW;
      return 1'b1;
    end

    if (item.kind == KIND_CUT) begin
      if (!needs_next) begin
        reason = $sformatf("cut window %h that does not need the next page", address);
        return 1'b0;
      end
      if (!stitch_may_fail(page2, lower)) begin
        reason = $sformatf("cut window %h whose stitch succeeds", address);
        return 1'b0;
      end
      if (!tlb2_absent && !line2_present) begin
        reason = $sformatf("cut window %h whose second line misses", address);
        return 1'b0;
      end
      if (item.version_second != '0) begin
        reason = "cut window with version_second not zero";
        return 1'b0;
      end
      fetched_bytes(page1, offset, item.version_first, page2, '0, 1'b0, bytes);
      if (!data_matches(item, bytes, reason)) begin
        reason = $sformatf("cut window %h: %s", address, reason);
        return 1'b0;
      end
      if (state.entry > page_bytes || !kept_starts(bytes, state.entry, page_bytes, mask, last_end)) begin
        reason = $sformatf("cut window %h with no instruction ending in its page", address);
        return 1'b0;
      end
      if (item.boundary != mask) begin
        reason = $sformatf("cut window %h entry %0d boundary %h, expected %h", address, state.entry,
                           item.boundary, mask);
        return 1'b0;
      end
      next.cut_entry = state.entry;
      if (last_end == page_bytes) begin
        next.expect_record   = 1'b1;
        next.record_address  = {page_number + 36'd1, 12'h000};
        next.restart_address = address + 48'(last_end);
        next.lower           = lower;
        next.restarts++;
        event_code           = EVENT_CUT_END;
      end else begin
        next           = restart_trace(state, address + 48'(last_end), lower);
        next.cut_entry = state.entry;
        next.restarts++;
        event_code     = EVENT_CUT;
      end
      return 1'b1;
    end

    reason = "unknown kind";
    return 1'b0;
  endfunction

  function automatic bit interpret(input trace_state_t state, input item_t item, input longint lower_items,
                                   output trace_state_t next, output int event_code, output string reason);
    bit accepted;
    accepted        = interpret_item(state, item, lower_items, next, event_code, reason);
    next.item_lower = (state.lower > lower_items) ? state.lower : lower_items;
    return accepted;
  endfunction

  // What a window or a miss record shows of a line whose valid bit the bench could not tell
  function automatic void resolve_line(input logic [26:0] page, input int set, input longint lower,
                                       input bit seen_valid);
    int ways;
    int unknown_way;
    if (buffer_unknown[set] || buffer_time[set] >= lower - MARGIN) return;
    ways        = 0;
    unknown_way = -1;
    for (int w = 0; w < 4; w++) begin
      if (buffer_tag[set][w] == page && buffer_valid[set][w] != 2'd0) begin
        ways++;
        if (buffer_valid[set][w] == 2'd2) unknown_way = w;
      end
    end
    if (unknown_way < 0) return;
    if (seen_valid && ways == 1) begin
      buffer_valid[set][unknown_way] = 2'd1;
    end
    if (!seen_valid) begin
      for (int w = 0; w < 4; w++) begin
        if (buffer_tag[set][w] == page && buffer_valid[set][w] == 2'd2) buffer_valid[set][w] = 2'd0;
      end
    end
  endfunction

  function automatic void resolve_lines(input item_t item, input trace_state_t state);
    int          page1;
    int          page2;
    logic [47:0] address;
    if (item.kind == KIND_MISS) begin
      resolve_line(item.address[38:12], int'(item.address[11:6]), state.item_lower, 1'b0);
      return;
    end
    if (item.kind != KIND_FETCHED && item.kind != KIND_CUT) return;
    address = item.address;
    page1   = page_of_vpn(address[47:12]);
    page2   = page_of_vpn(address[47:12] + 36'd1);
    resolve_line(physical_of(page1), int'(address[11:6]), state.item_lower, 1'b1);
    if (address[5:0] >= 6'd19 && address[11:6] != 6'd63) begin
      resolve_line(physical_of(page1), int'(address[11:6]) + 1, state.item_lower, 1'b1);
    end else if (address[5:0] >= 6'd19 && item.kind == KIND_FETCHED) begin
      resolve_line(physical_of(page2), 0, state.item_lower, 1'b1);
    end
  endfunction

  function automatic void note_event(input int event_code, input trace_state_t state);
    event_count[event_code]++;
    if ((event_code == EVENT_WINDOW || event_code == EVENT_STITCHED) && state.straddle >= 0) begin
      straddle_seen[state.straddle]++;
    end
    if ((event_code == EVENT_CUT || event_code == EVENT_CUT_END) && state.cut_entry > 0) begin
      cut_with_carry++;
    end
  endfunction

  function automatic void check_item(input item_t item);
    trace_state_t successors [$];
    int           events [$];
    trace_state_t next;
    trace_state_t taken;
    int           event_code;
    string        reason;
    string        reasons;
    longint       lower_items;
    bit           duplicate;

    lower_items = (pop_time.size() >= 16) ? pop_time[pop_time.size() - 16] : 0;
    reasons     = "";
    foreach (hypotheses[i]) begin
      if (interpret(hypotheses[i], item, lower_items, next, event_code, reason)) begin
        successors.push_back(next);
        events.push_back(event_code);
      end else if (reasons.len() < 600) begin
        reasons = {reasons, "\n    ", reason};
      end
      if (can_take_over(hypotheses[i])) begin
        taken = take_over(hypotheses[i]);
        if (interpret(taken, item, lower_items, next, event_code, reason)) begin
          successors.push_back(next);
          events.push_back(event_code);
        end else if (reasons.len() < 600) begin
          reasons = {reasons, "\n    redirect ", $sformatf("%h", taken.address), ": ", reason};
        end
      end
    end
    if (successors.size() == 0) begin
      fail($sformatf("window port: %s (%0d open interpretations)%s", describe_item(item), hypotheses.size(), reasons));
      return;
    end

    hypotheses.delete();
    foreach (successors[i]) begin
      duplicate = 1'b0;
      foreach (hypotheses[j]) begin
        if (same_trace(hypotheses[j], successors[i])) duplicate = 1'b1;
      end
      if (!duplicate && hypotheses.size() < 24) begin
        hypotheses.push_back(successors[i]);
      end
    end
    pop_time.push_back(cycle);
    if (hypotheses.size() > widest_hypotheses) widest_hypotheses = hypotheses.size();
    note_event(events[0], successors[0]);
    last_item_lower = successors[0].item_lower;
    if (successors.size() == 1) resolve_lines(item, successors[0]);
  endfunction

  function automatic int fewest_started();
    int fewest;
    fewest = redirect_log.size();
    foreach (hypotheses[i]) begin
      if (hypotheses[i].next_redirect < fewest) fewest = hypotheses[i].next_redirect;
    end
    return fewest;
  endfunction

  function automatic bit all_redirects_started();
    foreach (hypotheses[i]) begin
      if (hypotheses[i].next_redirect == redirect_log.size()) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Port agents
  // ==========================================================================

  logic [47:0]    redirect_queue [$];
  fill_request_t  fill_queue [$];
  tlb_request_t   tlb_queue [$];
  store_request_t store_queue [$];
  invalidate_t    invalidate_expected [$];
  store_request_t store_current;

  bit     auto_fill         = 1'b1;
  int     fill_delay_low    = 2;
  int     fill_delay_high   = 12;
  bit     auto_tlb          = 1'b1;
  int     tlb_delay_low     = 2;
  int     tlb_delay_high    = 10;
  int     ready_percent     = 100;
  int     invalidate_percent = 100;
  int     redirect_gap_percent = 0;
  longint ready_block_until = 0;
  longint last_pop_cycle    = 0;
  longint reset_release_cycle = -1000;
  longint last_macro_cycle  = 0;
  longint last_take_cycle   = 0;
  longint last_tlb_take_cycle = 0;
  longint last_ready_low    = 0;
  bit     ports_up          = 1'b0;
  bit     window_stalled    = 1'b0;
  item_t  stalled_item;
  bit     invalidate_stalled = 1'b0;
  invalidate_t stalled_invalidate;
  bit     parked_seen       = 1'b0;
  int     late_transfers [PORT_COUNT];
  item_t  last_item;
  longint items_popped      = 0;

  // latency probes
  bit     probe_armed       = 1'b0;
  bit     probe_accepted    = 1'b0;
  logic [47:0] probe_address;
  longint probe_accept_cycle;
  int     probe_worst       = -1;
  int     probe_count       = 0;

  function automatic item_t port_item();
    item_t item;
    item.kind           = window_kind;
    item.address        = window_address;
    item.data           = window_data;
    item.boundary       = window_boundary;
    item.version_first  = window_version_first;
    item.version_second = window_version_second;
    item.trace_start    = window_trace_start;
    return item;
  endfunction

  function automatic bit same_item(input item_t a, input item_t b);
    return a.kind === b.kind && a.address === b.address && a.data === b.data && a.boundary === b.boundary
        && a.version_first === b.version_first && a.version_second === b.version_second
        && a.trace_start === b.trace_start;
  endfunction

  // Fill accepted: victim as the specification chooses it
  function automatic void apply_fill(input logic [32:0] line);
    int         set;
    logic [26:0] page;
    int         victim;
    bit         uncertain;
    logic [1:0] valid;
    longint     in_flight_lower;

    set  = int'(line[5:0]);
    page = line[32:6];

    // Written invalid only for a stale outstanding miss. A record still in flight was looked up
    // after the window 16 places back in the stream was taken.
    in_flight_lower = (pop_time.size() >= 16) ? pop_time[pop_time.size() - 16] : 0;
    if (redirect_log.size() == epoch_redirects) begin
      in_flight_lower = cycle + 1;
    end else if (redirect_time[epoch_redirects] > in_flight_lower) begin
      in_flight_lower = redirect_time[epoch_redirects];
    end
    if (quiet_since > in_flight_lower) in_flight_lower = quiet_since;
    if (miss_known && line == miss_line) begin
      if (miss_snooped_after_pop) valid = 2'd0;
      else if (page_snoop_time.exists(page) && page_snoop_time[page] >= miss_lower - MARGIN) valid = 2'd2;
      else valid = 2'd1;
      miss_known = 1'b0;
    end else if (!miss_known && page_snoop_time.exists(page) && page_snoop_time[page] >= in_flight_lower - MARGIN) begin
      valid = 2'd2;
    end else begin
      valid = 2'd1;
    end

    uncertain = buffer_unknown[set];
    victim    = -1;
    if (!uncertain) begin
      for (int w = 0; w < 4; w++) begin
        if (buffer_valid[set][w] == 2'd2) begin
          uncertain = 1'b1;
          break;
        end
        if (buffer_valid[set][w] == 2'd0) begin
          victim = w;
          break;
        end
      end
    end
    if (!uncertain && victim < 0) begin
      victim = int'(buffer_pointer[set]);
    end
    buffer_pointer[set] = buffer_pointer[set] + 2'd1;
    buffer_time[set]    = cycle + 4;
    if (uncertain) begin
      buffer_unknown[set] = 1'b1;
      return;
    end
    buffer_tag[set][victim]    = page;
    buffer_valid[set][victim]  = valid;
    buffer_bad[set][victim][0] = control_shadow[0] && !control_shadow[1];
    buffer_bad[set][victim][1] = control_shadow[0] && control_shadow[1];
  endfunction

  function automatic void apply_snoop(input store_request_t store);
    logic [26:0] page;
    logic [9:0]  hash;
    logic [15:0] version;
    tlb_state_t  state;
    int          image_page;
    int          index;
    int          copy;
    bit          parity_cycle;
    byte_change_t change;
    version_state_t entry;

    page    = store.address[38:12];
    hash    = page_hash(page);
    version = table_version[hash] + 16'd1;
    table_version[hash] = version;
    entry = '{cycle + 48, version};
    version_history[int'(hash)].push_back(entry);

    for (int k = 0; k < VIRTUAL_PAGES; k++) begin
      if (page_mapped(k) && page_hash(physical_of(k)) == hash) begin
        state = tlb_current(k);
        if (state.present || state.present_unknown) begin
          state.stale         = 1'b1;
          state.stale_unknown = 1'b0;
          state.time_stamp = cycle + 48;
          tlb_history[k].push_back(state);
        end
      end
    end

    if (miss_known && miss_line[32:6] == page) begin
      miss_snooped_after_pop = 1'b1;
    end
    page_snoop_time[page] = cycle;

    for (int set = 0; set < 64; set++) begin
      copy = set % 2;
      if (copy == 0) parity_cycle = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (buffer_valid[set][w] != 2'd0 && (buffer_bad[set][w][copy] || buffer_tag[set][w] == page)) begin
          if (buffer_bad[set][w][copy] && buffer_valid[set][w] == 2'd1) begin
            parity_cycle = 1'b1;
          end
          buffer_valid[set][w] = 2'd0;
        end
      end
      if (copy == 1 && parity_cycle) count_parity++;
      buffer_time[set] = cycle + 48;
    end

    image_page = page_of_physical(page);
    if (image_page >= 0) begin
      for (int b = 0; b < store.count; b++) begin
        index = image_page * PAGE_BYTES + int'(store.address[11:0]) + b;
        if (index < (image_page + 1) * PAGE_BYTES) begin
          image_now[index] = store.values[b];
          change = {version, store.values[b]};
          byte_history[index].push_back(change);
        end
      end
    end

    invalidate_expected.push_back('{page, version});
    count_snoops++;
  endfunction

  function automatic void apply_tlb_fill(input logic [35:0] virtual_page, input logic [26:0] physical_page,
                                         input logic [11:0] version);
    int         page;
    int         held;
    tlb_state_t state;
    tlb_state_t other;
    page = page_of_vpn(virtual_page);
    if (!page_mapped(page) || physical_of(page) != physical_page) begin
      fail($sformatf("bench filled the micro-TLB with an unmapped page %h", virtual_page));
    end
    // More than 16 pages in use: the round-robin victim is not known, so every other entry may be gone
    state = tlb_current(page);
    if (!(state.present && !state.present_unknown)) begin
      held = 0;
      for (int k = 0; k < VIRTUAL_PAGES; k++) begin
        other = tlb_current(k);
        if (k != page && (other.present || other.present_unknown)) held++;
      end
      if (held >= 16) begin
        for (int k = 0; k < VIRTUAL_PAGES; k++) begin
          other = tlb_current(k);
          if (k != page && other.present && !other.present_unknown) begin
            other.present_unknown = 1'b1;
            other.time_stamp      = cycle + 2;
            tlb_history[k].push_back(other);
          end
        end
      end
    end

    // a fill taken before the invalidate of a snoop with the same hash may be marked stale
    state = '{cycle + 2, 1'b1, 1'b0, 1'b0, 1'b0, version};
    foreach (invalidate_expected[i]) begin
      if (page_hash(invalidate_expected[i].page) == page_hash(physical_page)) state.stale_unknown = 1'b1;
    end
    tlb_history[page].push_back(state);
  endfunction

  function automatic void request_fill(input logic [32:0] line, input int delay);
    fill_request_t request;
    request.line     = line;
    request.due      = cycle + delay;
    request.has_data = 1'b0;
    request.data     = '0;
    fill_queue.push_back(request);
  endfunction

  function automatic void request_tlb(input int page, input logic [11:0] version, input int delay);
    tlb_request_t request;
    request.virtual_page  = virtual_of(page);
    request.physical_page = physical_of(page);
    request.version       = version;
    request.due           = cycle + delay;
    tlb_queue.push_back(request);
  endfunction

  // Answers to records seen at the window port
  function automatic void answer_item(input item_t item);
    int          page;
    logic [11:0] version;
    if (item.kind == KIND_MISS) begin
      miss_known             = 1'b1;
      miss_line              = item.address[38:6];
      miss_lower             = last_item_lower;
      miss_snooped_after_pop = 1'b0;
      clear_parity_way(item.address[38:6]);
      if (auto_fill) begin
        request_fill(item.address[38:6], random_range(fill_delay_low, fill_delay_high));
      end
    end
    if (item.kind == KIND_PAGE) begin
      page = page_of_vpn(item.address[47:12]);
      if (page_mapped(page)) begin
        if (auto_tlb) begin
          version = (item.version_second != '0) ? item.version_second[11:0]
                                                 : table_version[page_hash(physical_of(page))][11:0];
          request_tlb(page, version, random_range(tlb_delay_low, tlb_delay_high));
        end
      end else begin
        parked_seen = 1'b1;
      end
    end
  endfunction

  // A miss on a line whose tag was written with bad parity means the unit saw the error
  function automatic void clear_parity_way(input logic [32:0] line);
    int set;
    set = int'(line[5:0]);
    for (int w = 0; w < 4; w++) begin
      if (buffer_tag[set][w] == line[32:6] && buffer_valid[set][w] != 2'd0
          && (buffer_bad[set][w][0] || buffer_bad[set][w][1])) begin
        if (buffer_valid[set][w] == 2'd1) count_parity++;
        buffer_valid[set][w] = 2'd0;
        buffer_time[set]     = cycle + 4;
      end
    end
  endfunction

  // Fetch may stop only behind a record that the bench leaves unanswered
  function automatic bit fetch_may_stop();
    if (!hypotheses[0].active || !auto_fill || !auto_tlb) return 1'b1;
    if (fill_queue.size() != 0 || tlb_queue.size() != 0 || fill_valid || tlb_fill_valid) return 1'b1;
    if (cycle - last_pop_cycle < 300 || cycle - last_ready_low < 300 || cycle - last_macro_cycle < 300) return 1'b1;
    if (items_popped != 0 && last_item.kind == KIND_PAGE && !page_mapped(page_of_vpn(last_item.address[47:12]))) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin : agents
    item_t item;
    int    clk_reset;
    cycle++;
    clk_reset        = clk_reset_shadow.second_stage;
    clk_reset_shadow = reset_shadow_step(clk_reset_shadow, rst_n);

    // ------------------------------------------------------------------
    // Reset gating and stability
    // ------------------------------------------------------------------
    if (clk_reset == 1) begin
      if (redirect_ready !== 1'b0 || tlb_fill_ready !== 1'b0 || fill_ready !== 1'b0 || snoop_ready !== 1'b0
          || window_valid !== 1'b0 || invalidate_valid !== 1'b0) begin
        fail($sformatf("a handshake output is not low while the synchronized reset is on: ready %b%b%b%b valid %b%b",
                       redirect_ready, tlb_fill_ready, fill_ready, snoop_ready, window_valid, invalidate_valid));
      end
      window_stalled     = 1'b0;
      invalidate_stalled = 1'b0;
    end else if (clk_reset == 0) begin
      if (cycle - reset_release_cycle < 128
          && (redirect_ready || tlb_fill_ready || fill_ready || snoop_ready)) begin
        fail("a west port is ready before the page-version table can be initialised");
      end
      if (window_stalled && (window_valid !== 1'b1 || !same_item(port_item(), stalled_item))) begin
        fail("window changed while window_ready was low");
      end
      if (invalidate_stalled && (invalidate_valid !== 1'b1 || invalidate_page !== stalled_invalidate.page
                                 || invalidate_version !== stalled_invalidate.version)) begin
        fail("invalidate changed while invalidate_ready was low");
      end
      if ($isunknown({redirect_ready, tlb_fill_ready, fill_ready, snoop_ready, window_valid, invalidate_valid})) begin
        fail("a handshake output is unknown");
      end
      window_stalled     = window_valid && !window_ready;
      stalled_item       = port_item();
      invalidate_stalled = invalidate_valid && !invalidate_ready;
      stalled_invalidate = '{invalidate_page, invalidate_version};
    end

    // ------------------------------------------------------------------
    // Transfers at this edge
    // ------------------------------------------------------------------
    // Nothing is judged before the reset has acted, because the unit starts random or unknown
    if (clk_reset != RESET_UNKNOWN) begin
      if (rst_n !== 1'b1) begin
        if (redirect_valid && redirect_ready === 1'b1) late_transfers[PORT_REDIRECT]++;
        if (tlb_fill_valid && tlb_fill_ready === 1'b1) late_transfers[PORT_TLB_FILL]++;
        if (fill_valid && fill_ready === 1'b1) late_transfers[PORT_FILL]++;
        if (snoop_valid && snoop_ready === 1'b1) late_transfers[PORT_SNOOP]++;
        if (window_valid === 1'b1 && window_ready) late_transfers[PORT_WINDOW]++;
        if (invalidate_valid === 1'b1 && invalidate_ready) late_transfers[PORT_INVALIDATE]++;
      end
      if (snoop_valid && snoop_ready === 1'b1 && invalidate_expected.size() != 0) begin
        fail("snoop taken while an invalidate is waiting");
      end
      if (ports_up) begin
        if (tlb_fill_ready !== 1'b1) fail("tlb_fill_ready low after reset");
        if (redirect_ready !== 1'b1 && redirect_log.size() - fewest_started() < 8) begin
          fail($sformatf("redirect_ready low with at most %0d redirects held", redirect_log.size() - fewest_started()));
        end
        if (fill_ready !== 1'b1 && cycle - last_macro_cycle > 100) fail("fill_ready low with no fill or snoop");
        if (snoop_ready !== 1'b1 && cycle - last_macro_cycle > 100 && invalidate_expected.size() == 0) begin
          fail("snoop_ready low with no fill, snoop or invalidate");
        end
      end
      if (clk_reset == 0 && !ports_up && cycle - reset_release_cycle >= 128 && redirect_ready === 1'b1) begin
        ports_up = 1'b1;
      end
      if (!window_ready) last_ready_low = cycle;
      if (ports_up && !fetch_may_stop()) begin
        fail($sformatf("fetch stopped after %s with nothing left to answer", describe_item(last_item)));
      end

      if (redirect_valid && redirect_ready === 1'b1) begin
        last_take_cycle = cycle;
        redirect_log.push_back(redirect_address);
        redirect_time.push_back(cycle);
        if (probe_armed && redirect_address == probe_address) begin
          probe_accepted     = 1'b1;
          probe_accept_cycle = cycle;
        end
        void'(redirect_queue.pop_front());
        redirect_valid <= 1'b0;
      end

      if (tlb_fill_valid && tlb_fill_ready === 1'b1) begin
        last_take_cycle = cycle;
        apply_tlb_fill(tlb_fill_virtual_page, tlb_fill_physical_page, tlb_fill_version);
        last_tlb_take_cycle = cycle;
        void'(tlb_queue.pop_front());
        tlb_fill_valid <= 1'b0;
      end

      if (fill_valid && fill_ready === 1'b1) begin
        last_macro_cycle = cycle;
        last_take_cycle  = cycle;
        apply_fill(fill_address);
        void'(fill_queue.pop_front());
        fill_valid <= 1'b0;
      end

      if (snoop_valid && snoop_ready === 1'b1) begin
        last_macro_cycle = cycle;
        last_take_cycle  = cycle;
        apply_snoop(store_current);
        void'(store_queue.pop_front());
        snoop_valid <= 1'b0;
      end

      if (invalidate_valid === 1'b1 && invalidate_ready) begin
        if (invalidate_expected.size() == 0) begin
          fail($sformatf("invalidate %h version %h without a snoop", invalidate_page, invalidate_version));
        end
        if (invalidate_page !== invalidate_expected[0].page || invalidate_version !== invalidate_expected[0].version) begin
          fail($sformatf("invalidate page %h version %h, expected page %h version %h", invalidate_page,
                         invalidate_version, invalidate_expected[0].page, invalidate_expected[0].version));
        end
        void'(invalidate_expected.pop_front());
      end

      if (probe_accepted && window_valid === 1'b1 && window_trace_start && window_address == probe_address) begin
        if (int'(cycle - probe_accept_cycle) > probe_worst) begin
          probe_worst = int'(cycle - probe_accept_cycle);
        end
        probe_count++;
        probe_accepted = 1'b0;
        probe_armed    = 1'b0;
      end

      if (window_valid === 1'b1 && window_ready) begin
        item = port_item();
        if ($isunknown({item.kind, item.address, item.data, item.boundary, item.version_first,
                        item.version_second, item.trace_start})) begin
          fail($sformatf("window with unknown bits: %s", describe_item(item)));
        end
        check_item(item);
        if (item.kind == KIND_FETCHED || item.kind == KIND_CUT) count_windows++;
        if (item.kind == KIND_MISS) count_misses++;
        answer_item(item);
        last_item      = item;
        last_pop_cycle = cycle;
        items_popped++;
      end
    end

    // Expectations are flushed where the unit's reset takes effect, after the
    // transfers of this edge, which the unit took and now discards
    if (clk_reset != 1 && clk_reset_shadow.second_stage == 1) begin
      reset_models();
    end
    if (clk_reset == 1 && clk_reset_shadow.second_stage == 0) begin
      reset_release_cycle = cycle + 1;
    end

    // ------------------------------------------------------------------
    // Next values
    // ------------------------------------------------------------------
    if (!(redirect_valid && redirect_ready !== 1'b1) && redirect_queue.size() > 0) begin
      if (!random_percent(redirect_gap_percent)) begin
        redirect_valid   <= 1'b1;
        redirect_address <= redirect_queue[0];
      end
    end

    if (!(tlb_fill_valid && tlb_fill_ready !== 1'b1) && tlb_queue.size() > 0 && tlb_queue[0].due <= cycle) begin
      tlb_fill_valid         <= 1'b1;
      tlb_fill_virtual_page  <= tlb_queue[0].virtual_page;
      tlb_fill_physical_page <= tlb_queue[0].physical_page;
      tlb_fill_version       <= tlb_queue[0].version;
    end

    if (!(fill_valid && fill_ready !== 1'b1) && fill_queue.size() > 0 && fill_queue[0].due <= cycle) begin
      fill_valid   <= 1'b1;
      fill_address <= fill_queue[0].line;
      fill_data    <= fill_queue[0].has_data ? fill_queue[0].data : line_content(fill_queue[0].line);
    end

    if (!(snoop_valid && snoop_ready !== 1'b1) && store_queue.size() > 0 && store_queue[0].due <= cycle) begin
      snoop_valid   <= 1'b1;
      snoop_address <= store_queue[0].address;
      store_current  = store_queue[0];
    end

    if (cycle < ready_block_until) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= random_percent(ready_percent);
    end
    invalidate_ready <= random_percent(invalidate_percent);
  end

  // ==========================================================================
  // Register master and reg_clk checks
  // ==========================================================================

  realtime csr_ack_rise_time = 0;
  realtime csr_request_time  = 0;
  realtime clk_reset_time    = 0;
  realtime bridge_reset_time = 0;

  always @(posedge csr_ack) csr_ack_rise_time = $realtime;

  bit     csr_previous_ack = 1'b0;
  bit     csr_previous_req = 1'b0;
  bit     csr_abandoned    = 1'b0;
  bit     bridge_in_reset  = 1'b0;
  int     csr_request_low  = 0;
  int     late_acks        = 0;

  always @(posedge reg_clk) begin : register_checks
    int reg_reset;
    int reset_on_reg_clk;
    reg_cycle++;
    reg_reset               = reg_reset_shadow.second_stage;
    reg_reset_shadow        = reset_shadow_step(reg_reset_shadow, reg_rst_n);
    reset_on_reg_clk        = clk_reset_on_reg_shadow.second_stage;
    clk_reset_on_reg_shadow = reset_shadow_step(clk_reset_on_reg_shadow, rst_n);

    // first edge at which the reg_clk half acts on rst_n
    if (reset_on_reg_clk == 1 && !bridge_in_reset) bridge_reset_time = $realtime;
    bridge_in_reset = reset_on_reg_clk == 1;

    if (reg_reset == 1 && csr_ack !== 1'b0) begin
      fail("csr_ack is not low while the synchronized reg_rst_n is on");
    end
    // A request dropped by the master at the fall of reg_rst_n can still be
    // answered until the synchronized reset takes effect.
    if (reg_reset == 0 && csr_ack === 1'b1 && !csr_previous_ack && !csr_previous_req && !csr_abandoned) begin
      fail("csr_ack rose without a request");
    end
    if (reg_reset == 0 && csr_ack === 1'b1 && !csr_previous_ack && !csr_previous_req) late_acks++;

    // Neither the four-phase return path nor the reset synchronizer can take
    // csr_ack down before the third edge that samples csr_req low.
    csr_request_low = (csr_req === 1'b1) ? 0 : csr_request_low + 1;
    if (reg_reset != RESET_UNKNOWN && csr_previous_ack && csr_ack !== 1'b1 && csr_request_low < 3) begin
      fail($sformatf("csr_ack fell at the %s reg_clk edge with csr_req low, before the third",
                     (csr_request_low == 1) ? "first" : "second"));
    end
    if (reg_reset == 0 && $isunknown(csr_ack)) begin
      fail("csr_ack is unknown");
    end
    csr_previous_ack = csr_ack === 1'b1;
    csr_previous_req = csr_req;
    if (reg_reset_shadow.second_stage == 1) csr_abandoned = 1'b0;
  end

  // Four-phase transfer, driven and sampled at the falling edge of reg_clk
  task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit ended_by_reset);
    int waited;
    ended_by_reset = 1'b0;
    read_data      = '0;
    error          = 1'b0;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
    csr_write         = write;
    csr_address       = address;
    csr_write_data    = data;
    csr_req           = 1'b1;
    csr_request_time  = $realtime;
    waited            = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        csr_req        = 1'b0;
        ended_by_reset = 1'b1;
        return;
      end
      if (csr_ack === 1'b1) break;
      waited++;
      if (waited > 300) fail($sformatf("no csr_ack for register %h", address));
    end
    read_data = csr_read_data;
    error     = csr_error;
    if ($isunknown({read_data, error})) fail($sformatf("unknown register response for %h", address));
    csr_req   = 1'b0;
    waited    = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        ended_by_reset = 1'b1;
        return;
      end
      if (csr_ack !== 1'b1) break;
      if (csr_read_data !== read_data || csr_error !== error) fail("register response changed while csr_ack was high");
      waited++;
      if (waited > 300) fail($sformatf("csr_ack stuck high for register %h", address));
    end
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit ended;
    csr_transfer(1'b0, address, '0, data, error, ended);
    if (ended || error) fail($sformatf("read of register %h failed (error %0d, reset %0d)", address, error, ended));
  endtask

  task automatic csr_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bit          ended;
    csr_transfer(1'b1, address, data, ignored, error, ended);
    if (ended || error) fail($sformatf("write of register %h failed (error %0d, reset %0d)", address, error, ended));
    if (address == CSR_CONTROL) control_shadow = data[1:0];
    if (address == CSR_RESTARTS) begin
      foreach (hypotheses[i]) hypotheses[i].restarts = longint'(data);
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic csr_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          ended;
    csr_transfer(write, address, data, read_data, error, ended);
    if (ended || !error || read_data !== '0) begin
      fail($sformatf("%s of register %h: error %0d data %h, expected an error with data 0",
                     write ? "write" : "read", address, error, read_data));
    end
  endtask

  // ==========================================================================
  // Model reset
  // ==========================================================================

  task automatic reset_models();
    version_state_t entry;
    tlb_state_t     absent;
    entry  = '{cycle, 16'h0000};
    absent = '{cycle, 1'b0, 1'b0, 1'b0, 1'b0, 12'h000};
    version_history.delete();
    for (int h = 0; h < 1024; h++) begin
      table_version[h] = '0;
      version_history[h].push_back(entry);
    end
    tlb_history.delete();
    for (int k = 0; k < VIRTUAL_PAGES; k++) begin
      tlb_history[k].push_back(absent);
    end
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        buffer_valid[s][w]  = 2'd0;
        buffer_tag[s][w]    = '0;
        buffer_bad[s][w][0] = 1'b0;
        buffer_bad[s][w][1] = 1'b0;
      end
      buffer_pointer[s] = '0;
      buffer_unknown[s] = 1'b0;
      buffer_time[s]    = cycle;
    end
    page_snoop_time.delete();
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      image_epoch[i] = image_now[i];
    end
    byte_history.delete();
    miss_known     = 1'b0;
    control_shadow = '0;
    invalidate_expected.delete();
    hypotheses.delete();
    hypotheses.push_back(empty_trace(redirect_log.size()));
    epoch_redirects = redirect_log.size();
    count_windows  = 0;
    count_misses   = 0;
    count_snoops   = 0;
    count_parity   = 0;
    probe_armed    = 1'b0;
    probe_accepted = 1'b0;
    parked_seen    = 1'b0;
    ports_up       = 1'b0;
    cut_with_carry = 0;
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(rst_n === 1'b1 && clk_reset_shadow.second_stage == 0 && redirect_ready === 1'b1
             && fill_ready === 1'b1 && snoop_ready === 1'b1 && tlb_fill_ready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail("west ports did not become ready after reset");
    end
  endtask

  // Reset pins never change within 10 ps of a clock edge, so no edge races them
  function automatic bit near_edge(input realtime now);
    real half;
    real phase;
    half  = $rtoi(period_ns / 2.0 * 1000.0 + 0.5) / 1000.0;
    phase = now - 0.3 - half * $floor((now - 0.3) / half);
    if (phase < 0.010 || phase > half - 0.010) return 1'b1;
    phase = now - 3.7 - 5.0 * $floor((now - 3.7) / 5.0);
    return phase < 0.010 || phase > 4.990;
  endfunction

  task automatic step_off_edges();
    while (near_edge($realtime)) #0.007;
  endtask

  task automatic assert_rst_n(input real length_ns);
    #(real'(random_range(1, 997)) / 1000.0 * period_ns);
    step_off_edges();
    rst_n = 1'b0;
    clk_reset_time = $realtime;
    #(length_ns);
    step_off_edges();
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic assert_reg_rst_n(input real length_ns);
    #(real'(random_range(1, 997)) / 100.0);
    step_off_edges();
    reg_rst_n     = 1'b0;
    csr_abandoned = csr_req;
    csr_req       = 1'b0;
    #(length_ns);
    step_off_edges();
    reg_rst_n = 1'b1;
  endtask

  task automatic assert_both_resets(input real length_ns);
    #(real'(random_range(1, 997)) / 1000.0 * period_ns);
    step_off_edges();
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    csr_abandoned = csr_req;
    csr_req       = 1'b0;
    clk_reset_time = $realtime;
    #(length_ns);
    step_off_edges();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic send_redirect(input logic [47:0] address);
    redirect_queue.push_back(address);
  endtask

  task automatic store_bytes(input logic [38:0] address, input int count, input int delay);
    store_request_t store;
    store.address = address;
    store.count   = count;
    for (int b = 0; b < 8; b++) store.values[b] = 8'(random_range(0, 255));
    store.due = cycle + delay;
    store_queue.push_back(store);
  endtask

  function automatic logic [38:0] physical_address(input int page, input int offset);
    return {physical_of(page), 12'(offset)};
  endfunction

  // Settled: nothing queued, nothing presented, no window for quiet_cycles
  task automatic wait_quiet(input int quiet_cycles, input int limit);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (redirect_queue.size() == 0 && !redirect_valid && fill_queue.size() == 0 && !fill_valid
          && tlb_queue.size() == 0 && !tlb_fill_valid && store_queue.size() == 0 && !snoop_valid
          && invalidate_expected.size() == 0 && cycle - last_pop_cycle >= quiet_cycles
          && cycle - last_take_cycle >= quiet_cycles + 16 && cycle - last_macro_cycle >= 64) begin
        quiet_since = cycle;
        return;
      end
      waited++;
      if (waited > limit) fail("the unit did not settle");
    end
  endtask

  // Stop fetch with a redirect to an unmapped page and wait for its record
  task automatic park();
    int waited;
    parked_seen = 1'b0;
    send_redirect({VPN_BASE + 36'd6, 12'(random_range(0, 4095))});
    waited = 0;
    while (!parked_seen) begin
      @(negedge clk);
      waited++;
      if (waited > 6000) fail("parking redirect produced no next-page record");
    end
    wait_quiet(24, 6000);
  endtask

  task automatic fill_tlb_now(input int page);
    request_tlb(page, table_version[page_hash(physical_of(page))][11:0], 0);
  endtask

  task automatic warm_lines(input int page, input int first_set, input int last_set);
    for (int s = first_set; s <= last_set; s++) begin
      request_fill({physical_of(page), 6'(s)}, 0);
    end
  endtask

  // Largest chain start S <= index with index - S a multiple of 32
  function automatic int trace_start_for(input int index);
    for (int s = index; s >= 0 && s > index - 2048; s -= 32) begin
      if (chain_start[s]) return s;
    end
    return -1;
  endfunction

  task automatic wait_items(input longint count, input int limit);
    longint target;
    int     waited;
    target = items_popped + count;
    waited = 0;
    while (items_popped < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("expected %0d more windows", target - items_popped));
    end
  endtask

  task automatic wait_next_item(input int limit, output item_t item);
    longint target;
    int     waited;
    target = items_popped + 1;
    waited = 0;
    while (items_popped < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail("expected a window");
    end
    item = last_item;
  endtask

  task automatic require_event(input int event_code, input int minimum, input string what);
    if (event_count[event_code] < minimum) begin
      fail($sformatf("coverage: %s seen %0d times, at least %0d needed", what, event_count[event_code], minimum));
    end
  endtask

  // The restart count can differ between open interpretations of the stream
  task automatic check_restarts(input string what);
    logic [31:0] data;
    csr_read(CSR_RESTARTS, data);
    foreach (hypotheses[i]) begin
      if (32'(hypotheses[i].restarts) == data) return;
    end
    fail($sformatf("%s RESTARTS: register reads %h, expected %h", what, data, 32'(hypotheses[0].restarts)));
  endtask

  task automatic check_counters(input string what);
    csr_expect(CSR_WINDOWS, 32'(count_windows), {what, " WINDOWS"});
    csr_expect(CSR_MISSES, 32'(count_misses), {what, " MISSES"});
    check_restarts(what);
    csr_expect(CSR_SNOOPS, 32'(count_snoops), {what, " SNOOPS"});
    csr_expect(CSR_PARITY_ERRORS, 32'(count_parity), {what, " PARITY_ERRORS"});
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic load_image();
    int length;
    bit invalid;
    int position;
    $readmemh("tests/cases/guest_code.hex", image_reference);
    $readmemh("tests/cases/guest_length.hex", length_reference);
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      if ($isunknown(image_reference[i]) || $isunknown(length_reference[i])) begin
        fail("guest image files are missing or short");
      end
      image_now[i] = image_reference[i];
    end
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      length_at(i, length, invalid);
      if (length_reference[i] !== {3'b000, invalid, 4'(length)}) begin
        fail($sformatf("length function at image byte %0d gives %0d/%0d, the reference model %h",
                       i, length, invalid, length_reference[i]));
      end
      chain_start[i] = 1'b0;
    end
    position = 0;
    while (position < IMAGE_BYTES) begin
      chain_start[position] = 1'b1;
      length_at(position, length, invalid);
      position += length;
    end
  endtask

  task automatic check_page_map();
    for (int a = 0; a < PAGES; a++) begin
      for (int b = a + 1; b < PAGES; b++) begin
        if (page_mapped(a) && page_mapped(b) && page_hash(PHYSICAL_PAGE[a]) == page_hash(PHYSICAL_PAGE[b])
            && !(a == 4 && b == 12)) begin
          fail($sformatf("pages %0d and %0d share a hash entry by accident", a, b));
        end
      end
    end
    if (page_hash(PHYSICAL_PAGE[4]) != page_hash(PHYSICAL_PAGE[12])) fail("pages 4 and 12 must share a hash entry");
  endtask

  task automatic start_run();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random_word());
    load_image();
    check_page_map();
    redirect_log.delete();
    redirect_time.delete();
    reset_models();
    for (int e = 0; e < EVENT_COUNT; e++) event_count[e] = 0;
    for (int p = 0; p < 32; p++) straddle_seen[p] = 0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #100;
    step_off_edges();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    wait_ready(400);
  endtask

  task automatic finish_run();
    int unknown_sets;
    wait_quiet(30, 20000);
    if (!all_redirects_started()) fail("an accepted redirect never started its trace");
    if (invalidate_expected.size() != 0) fail("a snoop produced no invalidate");
    $display("INFO %s: %0d windows, %0d miss records, %0d restarts, %0d snoops, %0d redirects, %0d cycles",
             test_name, count_windows, count_misses, hypotheses[0].restarts, count_snoops, redirect_log.size(), cycle);
    $display("INFO events: window %0d stitched %0d cut %0d cut_end %0d follow %0d carried %0d crossing %0d case4 %0d miss1 %0d miss2 %0d page %0d",
             event_count[EVENT_WINDOW], event_count[EVENT_STITCHED], event_count[EVENT_CUT],
             event_count[EVENT_CUT_END], event_count[EVENT_FOLLOW_RECORD], event_count[EVENT_RECORD_CARRIED],
             event_count[EVENT_RECORD_CROSSING], event_count[EVENT_CARRIED_AFTER_STITCH],
             event_count[EVENT_MISS_FIRST], event_count[EVENT_MISS_SECOND], event_count[EVENT_PAGE_MISS]);
    unknown_sets = 0;
    for (int set = 0; set < 64; set++) unknown_sets += int'(buffer_unknown[set]);
    $display("INFO at most %0d interpretations of the window stream were open at once, %0d code buffer sets unknown",
             widest_hypotheses, unknown_sets);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "restharrow_ifu_tb_runs.svh"

  initial begin : main
    #0.1;
    start_run();
    case (test_name)
      "workload":     run_workload();
      "crossing":     begin
                        run_crossing();
                        run_cut_decided();
                        run_cut_sweep();
                      end
      "straddle":     run_straddle();
      "misses":       run_misses();
      "backpressure": run_backpressure();
      "parity":       run_parity();
      "registers":    run_registers();
      "resets":       run_resets();
      "random":       run_random();
      "records":      run_records();
      "versions":     run_versions();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: run did not finish");
  end

endmodule
