// ============================================================================
// stitch_control_tb.sv
// Testbench of STITCH_CONTROL and the stitch bypass
// ============================================================================

`timescale 1ns / 1ps

module stitch_control_tb;

  import ifu_tb_pkg::*;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  real   period_ns = 1.2987;
  string test_name = "all";
  bit    show      = 1'b0;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    show = $test$plusargs("show");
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
  logic         invalidate_ready = 1'b1;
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
  // Failure and time
  // ==========================================================================

  localparam logic [15:0] CSR_STITCH_CONTROL = 16'h0030;

  string  current_test = "start";
  longint cycle        = 0;

  // The first mismatch ends the run, so that later checks do not pile up on it
  function automatic void fail(input string message);
    $display("BENCH FAIL %s, cycle %0d: %s", current_test, cycle, message);
    $error("%s: %s", current_test, message);
    $fatal(1, "stitch_control_tb stopped at its first failure");
  endfunction

  // Reset pins never change within 10 ps of a clock edge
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

  // ==========================================================================
  // Guest image and pages
  // ==========================================================================

  logic [7:0] image [IMAGE_BYTES];
  logic [7:0] length_reference [IMAGE_BYTES];
  bit         chain_start [IMAGE_BYTES];

  localparam int VIRTUAL_PAGES = PAGES + 1;
  localparam int NO_PAGE       = -1;

  function automatic logic [47:0] image_address(input int index);
    return {VPN_BASE + 36'(index / PAGE_BYTES), 12'(index % PAGE_BYTES)};
  endfunction

  function automatic int image_index(input logic [47:0] address);
    return int'(address[47:12] - VPN_BASE) * PAGE_BYTES + int'(address[11:0]);
  endfunction

  function automatic int page_of(input logic [35:0] virtual_page);
    if (virtual_page < VPN_BASE || virtual_page > VPN_BASE + 36'(PAGES)) return NO_PAGE;
    return int'(virtual_page - VPN_BASE);
  endfunction

  function automatic logic [26:0] physical_of(input int page);
    return (page >= 0 && page < PAGES) ? PHYSICAL_PAGE[page] : 27'h0;
  endfunction

  function automatic bit mapped(input int page);
    return physical_of(page) != 27'h0;
  endfunction

  function automatic int page_of_physical(input logic [26:0] physical_page);
    for (int k = 0; k < PAGES; k++) begin
      if (mapped(k) && PHYSICAL_PAGE[k] == physical_page) return k;
    end
    return NO_PAGE;
  endfunction

  // Unmapped physical page in the same page-version hash entry as a mapped one
  function automatic logic [26:0] hash_alias(input int page);
    return PHYSICAL_PAGE[page] ^ 27'h00B_56D5;
  endfunction

  function automatic logic [7:0] guest_byte(input int page, input int offset);
    return image[page * PAGE_BYTES + offset];
  endfunction

  function automatic int reference_length(input logic [47:0] address);
    return int'(length_reference[image_index(address)][3:0]);
  endfunction

  function automatic logic [511:0] line_content(input logic [32:0] line);
    logic [511:0] data;
    int           page;
    data = '0;
    page = page_of_physical(line[32:6]);
    if (page != NO_PAGE) begin
      for (int b = 0; b < 64; b++) data[8*b +: 8] = guest_byte(page, int'(line[5:0]) * 64 + b);
    end
    return data;
  endfunction

  task automatic load_image();
    int position;
    $readmemh("tests/cases/guest_code.hex", image);
    $readmemh("tests/cases/guest_length.hex", length_reference);
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      if ($isunknown(image[i]) || $isunknown(length_reference[i]) || length_reference[i][3:0] == 4'h0) begin
        fail("guest image files are missing or short; run from the project's root");
        return;
      end
      chain_start[i] = 1'b0;
    end
    position = 0;
    while (position < IMAGE_BYTES) begin
      chain_start[position] = 1'b1;
      position += int'(length_reference[position][3:0]);
    end
    if (page_of_physical(hash_alias(2)) != NO_PAGE || page_hash(hash_alias(2)) != page_hash(PHYSICAL_PAGE[2])) begin
      fail("the alias of page 2 is mapped or has another hash entry");
    end
  endtask

  // ==========================================================================
  // Unit state as the bench knows it
  // ==========================================================================

  typedef struct packed {
    logic        present;
    logic        stale;
    logic [11:0] version;
  } tlb_entry_t;

  // Each entry keeps its state before the last change, for windows looked up around it
  tlb_entry_t  tlb_now     [VIRTUAL_PAGES];
  tlb_entry_t  tlb_before  [VIRTUAL_PAGES];
  longint      tlb_changed [VIRTUAL_PAGES];
  bit          tlb_snooped [VIRTUAL_PAGES];
  int          tlb_pages_held;

  logic [15:0] table_version [1024];

  bit          line_valid   [64][4];
  logic [26:0] line_tag     [64][4];
  logic [1:0]  line_pointer [64];

  // STITCH_CONTROL.version_check_disable: last written value, the one before,
  // and the clk edges of the write's request and acknowledge
  bit          stitch_bit;
  bit          stitch_bit_before;
  longint      bit_request_edge;
  longint      bit_ack_edge;
  bit          bit_free;
  bit          bit_new_seen;

  longint      tlb_fill_edges [$];
  longint      line_fill_edges [$];

  // Fills taken before the lookup of a window presented at edge pop. The
  // epoch rule refetches a window at once when a fill came after its lookup,
  // so a wait counts fills from there, with two cycles to spare.
  function automatic longint fills_before(ref longint edges [$], input longint pop);
    longint count;
    count = 0;
    foreach (edges[i]) begin
      if (edges[i] < pop - 10) count++;
    end
    return count;
  endfunction

  function automatic logic [15:0] version_of(input int page);
    return mapped(page) ? table_version[page_hash(physical_of(page))] : 16'h0000;
  endfunction

  function automatic void set_tlb(input int page, input tlb_entry_t entry, input bit by_snoop);
    tlb_before[page]  = tlb_now[page];
    tlb_now[page]     = entry;
    tlb_changed[page] = cycle;
    tlb_snooped[page] = by_snoop;
  endfunction

  // Entry that a window popped at edge pop looked up. A fill taken at edge F
  // is written in the cycle that ends at edge F + 1, which still reads the old
  // entry, and a window presented at edge P was looked up in the cycle that
  // ends at edge P - 8 when nothing held it. A snoop's stale mark may land
  // within a few cycles of its transfer, so either state is allowed there.
  function automatic int tlb_choices(input int page, input longint pop, output tlb_entry_t first,
                                     output tlb_entry_t second);
    first  = '0;
    second = '0;
    if (page == NO_PAGE || !mapped(page)) return 1;
    first = (pop >= tlb_changed[page] + 10) ? tlb_now[page] : tlb_before[page];
    if (tlb_snooped[page] && pop >= tlb_changed[page] + 6 && pop < tlb_changed[page] + 14) begin
      first  = tlb_before[page];
      second = tlb_now[page];
      return 2;
    end
    return 1;
  endfunction

  // Values of the bit that a window presented at edge pop may have been decided
  // with. Its stage 4 began at edge pop - 6, the write edge lies after the
  // request and before the acknowledge.
  function automatic int bit_choices(input longint pop, output bit first, output bit second);
    first  = stitch_bit;
    second = stitch_bit;
    if (bit_free) begin
      first  = 1'b0;
      second = 1'b1;
      return 2;
    end
    if (bit_request_edge < 0) return 1;
    if (pop - 6 <= bit_request_edge) begin
      first = stitch_bit_before;
      return 1;
    end
    if (bit_ack_edge >= 0 && pop - 6 >= bit_ack_edge) return 1;
    first = stitch_bit_before;
    return 2;
  endfunction

  function automatic bit line_present(input logic [26:0] page, input int set);
    for (int w = 0; w < 4; w++) begin
      if (line_valid[set][w] && line_tag[set][w] == page) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void apply_fill(input logic [32:0] line);
    int set;
    int victim;
    set    = int'(line[5:0]);
    victim = int'(line_pointer[set]);
    for (int w = 3; w >= 0; w--) begin
      if (!line_valid[set][w]) victim = w;
    end
    line_pointer[set]       = line_pointer[set] + 2'd1;
    line_valid[set][victim] = 1'b1;
    line_tag[set][victim]   = line[32:6];
    line_fill_edges.push_back(cycle);
  endfunction

  function automatic void apply_tlb_fill(input logic [35:0] virtual_page, input logic [26:0] physical_page,
                                         input logic [11:0] version);
    int page;
    page = page_of(virtual_page);
    if (!mapped(page) || physical_of(page) != physical_page) fail("bench filled the micro-TLB with an unmapped page");
    if (!tlb_now[page].present) tlb_pages_held++;
    if (tlb_pages_held > 16) fail("bench uses more pages than the micro-TLB holds");
    set_tlb(page, '{1'b1, 1'b0, version}, 1'b0);
    tlb_fill_edges.push_back(cycle);
  endfunction

  // ==========================================================================
  // Port agents
  // ==========================================================================

  typedef struct {
    int          page;
    logic [11:0] version;
    longint      due;
  } tlb_request_t;

  typedef struct {
    logic [32:0] line;
    longint      due;
  } fill_request_t;

  typedef struct {
    logic [26:0] page;
    logic [15:0] version;
  } invalidate_t;

  typedef struct {
    logic [1:0]   kind;
    logic [47:0]  address;
    logic [255:0] data;
    logic [31:0]  boundary;
    logic [15:0]  version_first;
    logic [15:0]  version_second;
    bit           trace_start;
  } item_t;

  logic [47:0]   redirect_queue [$];
  logic [47:0]   redirect_log [$];
  longint        redirect_edge [$];
  tlb_request_t  tlb_queue [$];
  fill_request_t fill_queue [$];
  logic [26:0]   snoop_queue [$];
  invalidate_t   invalidate_expected [$];

  bit     monitor_on     = 1'b0;
  bit     ready_low      = 1'b0;
  bit     auto_fill      = 1'b1;
  int     fill_delay     = 3;
  int     tlb_delay      = 4;
  bit     tlb_answer     [VIRTUAL_PAGES];
  int     answer_version [VIRTUAL_PAGES];
  longint last_pop_edge  = 0;
  longint last_take_edge = 0;
  longint items_popped   = 0;
  item_t  last_item;
  item_t  held_item;
  bit     port_held      = 1'b0;
  item_t   pop_log [$];
  longint  pop_log_edge [$];
  realtime pop_log_time [$];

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

  function automatic string describe(input item_t item);
    return $sformatf("kind %0d address %h trace_start %0d versions %h/%h boundary %h", item.kind, item.address,
                     item.trace_start, item.version_first, item.version_second, item.boundary);
  endfunction

  function automatic void request_tlb(input int page, input logic [11:0] version, input int delay);
    tlb_request_t request;
    request.page    = page;
    request.version = version;
    request.due     = cycle + delay;
    tlb_queue.push_back(request);
  endfunction

  function automatic void request_fill(input logic [32:0] line, input int delay);
    fill_request_t request;
    request.line = line;
    request.due  = cycle + delay;
    fill_queue.push_back(request);
  endfunction

  // Records are answered as the translator and fill engine would
  function automatic void answer_item(input item_t item);
    int page;
    if (item.kind == KIND_PAGE) begin
      page = page_of(item.address[47:12]);
      if (mapped(page) && tlb_answer[page]) begin
        request_tlb(page, (answer_version[page] < 0) ? version_of(page)[11:0] : 12'(answer_version[page]), tlb_delay);
      end
    end
    if (item.kind == KIND_MISS && auto_fill) request_fill(item.address[38:6], fill_delay);
  endfunction

  function automatic void apply_snoop(input logic [26:0] page);
    logic [9:0]  hash;
    tlb_entry_t  entry;
    hash = page_hash(page);
    table_version[hash]++;
    for (int k = 0; k < VIRTUAL_PAGES; k++) begin
      if (mapped(k) && page_hash(physical_of(k)) == hash && tlb_now[k].present) begin
        entry       = tlb_now[k];
        entry.stale = 1'b1;
        set_tlb(k, entry, 1'b1);
      end
    end
    for (int set = 0; set < 64; set++) begin
      for (int w = 0; w < 4; w++) begin
        if (line_tag[set][w] == page) line_valid[set][w] = 1'b0;
      end
    end
    invalidate_expected.push_back('{page, table_version[hash]});
  endfunction

  always @(posedge clk) begin : agents
    item_t item;
    cycle++;

    if (monitor_on) begin
      if ($isunknown({redirect_ready, tlb_fill_ready, fill_ready, snoop_ready, window_valid, invalidate_valid})) begin
        fail("a handshake output is unknown after reset");
      end
      if (port_held && (window_valid !== 1'b1 || !same_item(port_item(), held_item))) begin
        fail($sformatf("the presented item changed while window_ready was low: %s", describe(port_item())));
      end
      port_held = window_valid && !window_ready;
      held_item = port_item();

      // windows first: a transfer at this edge cannot have caused them
      if (window_valid && window_ready) begin
        item = port_item();
        if ($isunknown({item.kind, item.address, item.data, item.boundary, item.version_first,
                        item.version_second, item.trace_start})) begin
          fail($sformatf("window with unknown bits: %s", describe(item)));
        end
        check_item(item);
        answer_item(item);
        last_item     = item;
        last_pop_edge = cycle;
        items_popped++;
        pop_log.push_back(item);
        pop_log_edge.push_back(cycle);
        pop_log_time.push_back($realtime);
      end

      if (redirect_valid && redirect_ready) begin
        redirect_log.push_back(redirect_address);
        redirect_edge.push_back(cycle);
        void'(redirect_queue.pop_front());
        redirect_valid <= 1'b0;
        last_take_edge = cycle;
      end

      if (tlb_fill_valid && tlb_fill_ready) begin
        apply_tlb_fill(tlb_fill_virtual_page, tlb_fill_physical_page, tlb_fill_version);
        void'(tlb_queue.pop_front());
        tlb_fill_valid <= 1'b0;
        last_take_edge = cycle;
      end

      if (fill_valid && fill_ready) begin
        apply_fill(fill_address);
        void'(fill_queue.pop_front());
        fill_valid <= 1'b0;
        last_take_edge = cycle;
      end

      if (snoop_valid && snoop_ready) begin
        if (invalidate_expected.size() != 0) fail("snoop taken while an invalidate waits");
        apply_snoop(snoop_address[38:12]);
        void'(snoop_queue.pop_front());
        snoop_valid <= 1'b0;
        last_take_edge = cycle;
      end

      if (invalidate_valid && invalidate_ready) begin
        if (invalidate_expected.size() == 0) fail("invalidate without a snoop");
        if (invalidate_page !== invalidate_expected[0].page || invalidate_version !== invalidate_expected[0].version) begin
          fail($sformatf("invalidate page %h version %h, expected page %h version %h", invalidate_page,
                         invalidate_version, invalidate_expected[0].page, invalidate_expected[0].version));
        end
        void'(invalidate_expected.pop_front());
        last_take_edge = cycle;
      end

      // next offers
      if (!(redirect_valid && !redirect_ready) && redirect_queue.size() > 0) begin
        redirect_valid   <= 1'b1;
        redirect_address <= redirect_queue[0];
      end
      if (!(tlb_fill_valid && !tlb_fill_ready) && tlb_queue.size() > 0 && tlb_queue[0].due <= cycle) begin
        tlb_fill_valid         <= 1'b1;
        tlb_fill_virtual_page  <= VPN_BASE + 36'(tlb_queue[0].page);
        tlb_fill_physical_page <= physical_of(tlb_queue[0].page);
        tlb_fill_version       <= tlb_queue[0].version;
      end
      if (!(fill_valid && !fill_ready) && fill_queue.size() > 0 && fill_queue[0].due <= cycle) begin
        fill_valid   <= 1'b1;
        fill_address <= fill_queue[0].line;
        fill_data    <= line_content(fill_queue[0].line);
      end
      if (!(snoop_valid && !snoop_ready) && snoop_queue.size() > 0) begin
        snoop_valid   <= 1'b1;
        snoop_address <= {snoop_queue[0], 12'h000};
      end
    end else begin
      port_held = 1'b0;
    end
    window_ready <= !ready_low;
  end

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  typedef enum int {
    MODE_IDLE, MODE_RUN, MODE_RECORD, MODE_WAIT_TLB, MODE_WAIT_FILL
  } mode_t;

  typedef enum int {
    EV_WINDOW, EV_STITCHED, EV_BYPASSED, EV_CUT, EV_CUT_END, EV_CUT_CARRIED, EV_CUT_CROSSING,
    EV_FOLLOW_RECORD, EV_PAGE_MISS, EV_MISS, EV_VERSION_CUT, EV_NONE
  } event_t;

  typedef struct {
    logic [47:0] address;
    int          entry;
    bit          begun;
    bit          carried_valid;
    logic [47:0] carried;
    logic [47:0] next_instruction;
  } position_t;

  typedef struct {
    mode_t       mode;
    position_t   at;
    position_t   resume;
    logic [47:0] record_address;
    logic [15:0] record_version [2];
    longint      wait_mark;
    int          next_redirect;
    longint      windows;
    longint      misses;
    longint      restarts;
    event_t      event_code;
    int          decision;
    bit          on_bit;
  } trace_t;

  typedef struct {
    longint index;
    longint pop;
    bit     stitched;
  } decision_t;

  trace_t    trace;
  int        event_count [EV_NONE + 1];
  decision_t decision_log [$];

  function automatic position_t trace_opening(input logic [47:0] address);
    position_t at;
    at.address          = address;
    at.entry            = 0;
    at.begun            = 1'b0;
    at.carried_valid    = 1'b0;
    at.carried          = '0;
    at.next_instruction = address;
    return at;
  endfunction

  function automatic bit record_matches(input item_t item, input logic [1:0] kind, input logic [47:0] address,
                                        input bit trace_start, input logic [15:0] version_a,
                                        input logic [15:0] version_b, output string reason);
    reason = "";
    if (item.kind != kind || item.address != address || item.trace_start != trace_start || item.data != '0
        || item.boundary != '0 || item.version_first != 16'h0000
        || (item.version_second != version_a && item.version_second != version_b)) begin
      reason = $sformatf("%s, expected a record of kind %0d address %h trace_start %0d versions 0000/%h", describe(item),
                         kind, address, trace_start, version_a);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit window_matches(input item_t item, input logic [1:0] kind, input logic [47:0] address,
                                        input bit trace_start, input fetch_bytes_t bytes, input logic [31:0] mask,
                                        input logic [15:0] version_first, input logic [15:0] version_second,
                                        output string reason);
    reason = "";
    if (item.kind != kind || item.address != address || item.trace_start != trace_start) begin
      reason = $sformatf("%s, expected kind %0d address %h trace_start %0d", describe(item), kind, address, trace_start);
      return 1'b0;
    end
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      if (item.data[8*j +: 8] != bytes[j]) begin
        reason = $sformatf("window %h byte %0d is %h, the guest code holds %h", address, j, item.data[8*j +: 8], bytes[j]);
        return 1'b0;
      end
    end
    if (item.boundary != mask) begin
      reason = $sformatf("window %h kind %0d boundary %h, expected %h", address, kind, item.boundary, mask);
      return 1'b0;
    end
    if (item.version_first != version_first || item.version_second != version_second) begin
      reason = $sformatf("window %h kind %0d versions %h/%h, expected %h/%h", address, kind, item.version_first,
                         item.version_second, version_first, version_second);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Instruction starts of a window against the reference lengths of the guest code
  function automatic bit starts_in_order(inout position_t at, input logic [47:0] address, input logic [31:0] mask,
                                         output string reason);
    reason = "";
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      if (mask[p]) begin
        if (address + 48'(p) != at.next_instruction) begin
          reason = $sformatf("instruction start %h out of order, the previous instruction ends at %h",
                             address + 48'(p), at.next_instruction);
          return 1'b0;
        end
        at.next_instruction = address + 48'(p) + 48'(reference_length(address + 48'(p)));
      end
    end
    return 1'b1;
  endfunction

  // One item under one trace state: the successor, or 0 with the reason
  function automatic bit interpret(input trace_t state, input item_t item, input longint pop, output trace_t next,
                                   output string reason);
    position_t       at;
    int              page1;
    int              page2;
    int              offset;
    int              page_bytes;
    int              set1;
    bit              needs_next;
    bit              trace_start;
    logic [26:0]     physical1;
    tlb_entry_t      choice [2];
    int              choices;
    bit              value [2];
    int              values;
    bit              may_present;
    bit              may_absent;
    bit              line2_needed;
    bit              line2_known;
    logic [26:0]     line2_page;
    int              line2_set;
    logic [32:0]     missing;
    bit              may_stitch;
    bit              may_cut;
    bit              all_on_bit;
    bit              hit;
    bit              match;
    bit              stitched;
    logic [15:0]     record_version [2];
    logic [47:0]     next_page;
    fetch_bytes_t    bytes;
    window_lengths_t lengths;
    logic [31:0]     mask;
    int              carry;
    int              last_start;
    int              last_end;
    int              position;

    next            = state;
    next.event_code = EV_NONE;
    next.decision   = -1;
    next.on_bit     = 1'b0;
    reason          = "";

    case (state.mode)
      MODE_IDLE: begin
        reason = $sformatf("%s while no trace is open", describe(item));
        return 1'b0;
      end
      MODE_RECORD: begin
        if (!record_matches(item, KIND_PAGE, state.record_address, 1'b0, state.record_version[0],
                            state.record_version[1], reason)) begin
          reason = {"after a cut at the page end: ", reason};
          return 1'b0;
        end
        next.mode       = MODE_WAIT_TLB;
        next.wait_mark  = fills_before(tlb_fill_edges, pop);
        next.event_code = EV_FOLLOW_RECORD;
        return 1'b1;
      end
      MODE_WAIT_TLB: begin
        if (tlb_fill_edges.size() <= state.wait_mark) begin
          reason = $sformatf("%s while fetch waits for a micro-TLB fill", describe(item));
          return 1'b0;
        end
        at = state.resume;
      end
      MODE_WAIT_FILL: begin
        if (line_fill_edges.size() <= state.wait_mark) begin
          reason = $sformatf("%s while fetch waits for a fill", describe(item));
          return 1'b0;
        end
        at = state.resume;
      end
      default: at = state.at;
    endcase
    next.mode = MODE_RUN;

    offset      = int'(at.address[11:0]);
    page1       = page_of(at.address[47:12]);
    page2       = page_of(at.address[47:12] + 36'd1);
    page_bytes  = PAGE_BYTES - offset;
    needs_next  = offset >= 4051;
    trace_start = !at.begun;
    next_page   = {at.address[47:12] + 36'd1, 12'h000};

    // first page in the micro-TLB
    choices     = tlb_choices(page1, pop, choice[0], choice[1]);
    may_present = 1'b0;
    may_absent  = 1'b0;
    for (int i = 0; i < choices; i++) begin
      if (choice[i].present) may_present = 1'b1;
      else may_absent = 1'b1;
    end
    if (may_absent && item.kind == KIND_PAGE && item.address == {at.address[47:12], 12'h000}) begin
      if (!record_matches(item, KIND_PAGE, {at.address[47:12], 12'h000}, trace_start, 16'h0000, 16'h0000, reason)) begin
        return 1'b0;
      end
      next.mode         = MODE_WAIT_TLB;
      next.wait_mark    = fills_before(tlb_fill_edges, pop);
      next.resume       = at;
      next.resume.begun = 1'b1;
      next.event_code   = EV_PAGE_MISS;
      return 1'b1;
    end
    if (!may_present) begin
      reason = $sformatf("%s, expected the next-page record of window %h", describe(item), at.address);
      return 1'b0;
    end

    // lines in the code buffer
    physical1    = physical_of(page1);
    set1         = int'(at.address[11:6]);
    line2_needed = at.address[5:0] >= 6'd19;
    choices      = tlb_choices(page2, pop, choice[0], choice[1]);
    if (set1 == 63) begin
      line2_page  = physical_of(page2);
      line2_set   = 0;
      line2_known = mapped(page2) && choice[choices - 1].present;
    end else begin
      line2_page  = physical1;
      line2_set   = set1 + 1;
      line2_known = 1'b1;
    end
    missing = '0;
    if (!line_present(physical1, set1)) begin
      missing = {physical1, 6'(set1)};
    end else if (line2_needed && line2_known && !line_present(line2_page, line2_set)) begin
      missing = {line2_page, 6'(line2_set)};
    end
    if (missing != '0) begin
      if (!record_matches(item, KIND_MISS, {9'h000, missing, 6'h00}, trace_start, 16'h0000, 16'h0000, reason)) begin
        return 1'b0;
      end
      next.mode         = MODE_WAIT_FILL;
      next.wait_mark    = fills_before(line_fill_edges, pop);
      next.resume       = at;
      next.resume.begun = 1'b1;
      next.misses++;
      next.event_code   = EV_MISS;
      return 1'b1;
    end

    // stitch decision
    stitched          = 1'b1;
    record_version[0] = 16'h0000;
    record_version[1] = 16'h0000;
    if (needs_next) begin
      values     = bit_choices(pop, value[0], value[1]);
      may_stitch = 1'b0;
      may_cut    = 1'b0;
      all_on_bit = 1'b1;
      for (int i = 0; i < choices; i++) begin
        hit   = mapped(page2) && choice[i].present;
        match = choice[i].version == version_of(page2)[11:0];
        if (!(hit && !choice[i].stale && !match)) all_on_bit = 1'b0;
        record_version[i] = hit ? version_of(page2) : 16'h0000;
        for (int j = 0; j < values; j++) begin
          if (hit && !choice[i].stale && (match || value[j])) may_stitch = 1'b1;
          else may_cut = 1'b1;
        end
      end
      if (choices == 1) record_version[1] = record_version[0];
      stitched = item.kind == KIND_FETCHED;
      if (stitched && !may_stitch) begin
        reason = $sformatf("%s stitched, but its next page must cut it (%s)", describe(item),
                           !mapped(page2) || !choice[0].present ? "micro-TLB miss" : choice[0].stale ? "stale entry" : "version differs");
        return 1'b0;
      end
      if (!stitched && !may_cut) begin
        reason = $sformatf("%s, expected window %h stitched", describe(item), at.address);
        return 1'b0;
      end
      next.decision = stitched;
      next.on_bit   = all_on_bit;
    end

    // fetched or stitched window
    if (stitched) begin
      for (int j = 0; j < FETCH_BYTES; j++) begin
        bytes[j] = (!needs_next || j < page_bytes) ? guest_byte(page1, offset + j) : guest_byte(page2, j - page_bytes);
      end
      fetch_lengths(bytes, lengths);
      mark_starts(lengths, at.entry, mask, carry, last_start);
      if (!window_matches(item, KIND_FETCHED, at.address, trace_start, bytes, mask, version_of(page1),
                          needs_next ? version_of(page2) : 16'h0000, reason)) begin
        return 1'b0;
      end
      if (!starts_in_order(at, at.address, mask, reason)) return 1'b0;
      next.at               = at;
      next.at.address       = at.address + 48'd32;
      next.at.entry         = carry;
      next.at.carried_valid = carry != 0;
      next.at.carried       = at.address + 48'(last_start);
      next.at.begun         = 1'b1;
      next.windows++;
      next.event_code       = !needs_next ? EV_WINDOW : all_on_bit ? EV_BYPASSED : EV_STITCHED;
      return 1'b1;
    end

    // cut window, with the bytes from page_bytes on at zero
    for (int j = 0; j < FETCH_BYTES; j++) begin
      bytes[j] = (j < page_bytes) ? guest_byte(page1, offset + j) : 8'h00;
    end
    fetch_lengths(bytes, lengths);
    mask     = '0;
    last_end = -1;
    position = at.entry;
    while (position < WINDOW_BYTES && position + lengths[position] <= page_bytes
           && decide_end(bytes, position) <= page_bytes) begin
      mask[position] = 1'b1;
      last_end       = position + lengths[position];
      position       = last_end;
    end
    next.restarts++;

    // (a) the carried instruction does not end in this page
    if (at.entry > page_bytes) begin
      if (!record_matches(item, KIND_PAGE, next_page, trace_start, record_version[0], record_version[1], reason)) begin
        reason = {"carried instruction across the page: ", reason};
        return 1'b0;
      end
      if (!at.carried_valid) begin
        reason = "entry offset past the page without a carried instruction";
        return 1'b0;
      end
      next.mode       = MODE_WAIT_TLB;
      next.wait_mark  = fills_before(tlb_fill_edges, pop);
      next.resume     = trace_opening(at.carried);
      next.event_code = EV_CUT_CARRIED;
      return 1'b1;
    end

    // (b) no instruction ends in the page
    if (last_end < 0) begin
      if (!record_matches(item, KIND_PAGE, next_page, trace_start, record_version[0], record_version[1], reason)) begin
        reason = {"first instruction across the page: ", reason};
        return 1'b0;
      end
      next.mode       = MODE_WAIT_TLB;
      next.wait_mark  = fills_before(tlb_fill_edges, pop);
      next.resume     = trace_opening(at.address + 48'(at.entry));
      next.event_code = EV_CUT_CROSSING;
      return 1'b1;
    end

    // (c) cut window with its kept instructions
    if (!window_matches(item, KIND_CUT, at.address, trace_start, bytes, mask, version_of(page1), 16'h0000, reason)) begin
      return 1'b0;
    end
    if (!starts_in_order(at, at.address, mask, reason)) return 1'b0;
    next.windows++;
    if (last_end == page_bytes) begin
      next.mode              = MODE_RECORD;
      next.record_address    = next_page;
      next.record_version[0] = record_version[0];
      next.record_version[1] = record_version[1];
      next.resume            = trace_opening(at.address + 48'(last_end));
      next.event_code        = EV_CUT_END;
    end else begin
      next.at         = trace_opening(at.address + 48'(last_end));
      next.event_code = EV_CUT;
    end
    return 1'b1;
  endfunction

  function automatic void check_item(input item_t item);
    trace_t next;
    trace_t taken;
    string  reason;
    string  reason_redirect;
    bit     accepted;

    accepted = interpret(trace, item, cycle, next, reason);
    // A queued redirect may open its trace in place of any later item, but for the record after a cut
    if (!accepted && trace.mode != MODE_RECORD && trace.next_redirect < redirect_log.size()) begin
      taken               = trace;
      taken.mode          = MODE_RUN;
      taken.at            = trace_opening(redirect_log[trace.next_redirect]);
      taken.next_redirect = trace.next_redirect + 1;
      accepted            = interpret(taken, item, cycle, next, reason_redirect);
      if (!accepted) reason = {reason, "; as the next redirect: ", reason_redirect};
    end
    if (!accepted) fail($sformatf("window port: %s", reason));

    if (show) $display("ITEM %0d edge %0d: %s, event %s", items_popped, cycle, describe(item), next.event_code.name());
    trace = next;
    event_count[next.event_code]++;
    if (next.decision == 0 && next.on_bit) event_count[EV_VERSION_CUT]++;
    if (next.decision >= 0 && next.on_bit) begin
      decision_log.push_back('{items_popped, cycle, next.decision == 1});
      // Windows reach stage 4 in order, so one write switches the decisions once
      if (bit_request_edge >= 0 && stitch_bit != stitch_bit_before) begin
        if (next.decision == int'(stitch_bit)) begin
          bit_new_seen = 1'b1;
        end else if (bit_new_seen) begin
          fail($sformatf("window %h decided with the old value of version_check_disable after one decided with the new",
                         item.address));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  realtime csr_ack_time;

  // Four-phase transfer, driven and sampled at the falling edge of reg_clk
  task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge reg_clk);
    csr_write      = write;
    csr_address    = address;
    csr_write_data = data;
    csr_req        = 1'b1;
    if (write && address == CSR_STITCH_CONTROL) begin
      stitch_bit_before = stitch_bit;
      stitch_bit        = data[0];
      bit_request_edge  = cycle;
      bit_ack_edge      = -1;
      bit_new_seen      = 1'b0;
    end
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) break;
      waited++;
      if (waited > 100) fail($sformatf("no csr_ack for register %h", address));
    end
    if (write && address == CSR_STITCH_CONTROL) bit_ack_edge = cycle;
    csr_ack_time = $realtime;
    read_data    = csr_read_data;
    error        = csr_error;
    if ($isunknown({read_data, error})) fail($sformatf("unknown register response for %h", address));
    csr_req = 1'b0;
    waited  = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack !== 1'b1) break;
      if (csr_read_data !== read_data || csr_error !== error) fail("register response changed while csr_ack was high");
      waited++;
      if (waited > 100) fail($sformatf("csr_ack stuck high for register %h", address));
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          error;
    csr_transfer(1'b0, address, '0, data, error);
    if (error || data !== expected) begin
      fail($sformatf("%s: read of %h gives data %h error %0d, expected %h", what, address, data, error, expected));
    end
  endtask

  task automatic csr_write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    csr_transfer(1'b1, address, data, read_data, error);
    if (error || read_data !== '0) begin
      fail($sformatf("write of %h to %h: error %0d data %h, expected no error and data 0", data, address, error, read_data));
    end
  endtask

  task automatic csr_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    csr_transfer(write, address, data, read_data, error);
    if (!error || read_data !== '0) begin
      fail($sformatf("%s of %h: error %0d data %h, expected an error with data 0", write ? "write" : "read", address,
                     error, read_data));
    end
  endtask

  task automatic set_stitch_bit(input bit value);
    csr_write_ok(CSR_STITCH_CONTROL, {31'h0, value});
  endtask

  task automatic check_counters(input string what);
    csr_expect(CSR_WINDOWS, 32'(trace.windows), {what, ", WINDOWS"});
    csr_expect(CSR_MISSES, 32'(trace.misses), {what, ", MISSES"});
    csr_expect(CSR_RESTARTS, 32'(trace.restarts), {what, ", RESTARTS"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_models();
    for (int k = 0; k < VIRTUAL_PAGES; k++) begin
      tlb_now[k]        = '0;
      tlb_before[k]     = '0;
      tlb_changed[k]    = cycle;
      tlb_snooped[k]    = 1'b0;
      tlb_answer[k]     = 1'b0;
      answer_version[k] = -1;
    end
    tlb_pages_held = 0;
    for (int h = 0; h < 1024; h++) table_version[h] = '0;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        line_valid[s][w] = 1'b0;
        line_tag[s][w]   = '0;
      end
      line_pointer[s] = '0;
    end
    stitch_bit         = 1'b0;
    stitch_bit_before  = 1'b0;
    bit_request_edge   = -1;
    bit_ack_edge       = -1;
    bit_free           = 1'b0;
    bit_new_seen       = 1'b0;
    redirect_queue.delete();
    tlb_queue.delete();
    fill_queue.delete();
    snoop_queue.delete();
    invalidate_expected.delete();
    decision_log.delete();
    tlb_fill_edges.delete();
    line_fill_edges.delete();
    trace.mode          = MODE_IDLE;
    trace.at            = trace_opening('0);
    trace.resume        = trace_opening('0);
    trace.next_redirect = redirect_log.size();
    trace.windows       = 0;
    trace.misses        = 0;
    trace.restarts      = 0;
    for (int e = 0; e <= EV_NONE; e++) event_count[e] = 0;
    auto_fill  = 1'b1;
    fill_delay = 3;
    tlb_delay  = 4;
    ready_low  = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(redirect_ready === 1'b1 && tlb_fill_ready === 1'b1 && fill_ready === 1'b1 && snoop_ready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > 400) fail("west ports did not become ready after reset");
    end
  endtask

  // rst_n alone, or both pins; the bench is quiet and no register access is open
  task automatic pulse_reset(input bit with_reg_reset);
    monitor_on     = 1'b0;
    redirect_valid = 1'b0;
    tlb_fill_valid = 1'b0;
    fill_valid     = 1'b0;
    snoop_valid    = 1'b0;
    @(negedge clk);
    step_off_edges();
    rst_n = 1'b0;
    if (with_reg_reset) reg_rst_n = 1'b0;
    #100;
    step_off_edges();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    reset_models();
    wait_ready();
    monitor_on = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    @(negedge reg_clk);
    step_off_edges();
    reg_rst_n = 1'b0;
    #100;
    step_off_edges();
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Nothing queued, offered or presented, and no window for a while
  task automatic wait_quiet(input int quiet_cycles, input int limit);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (redirect_queue.size() == 0 && !redirect_valid && tlb_queue.size() == 0 && !tlb_fill_valid
          && fill_queue.size() == 0 && !fill_valid && snoop_queue.size() == 0 && !snoop_valid
          && invalidate_expected.size() == 0 && window_valid !== 1'b1 && cycle - last_pop_edge >= quiet_cycles
          && cycle - last_take_edge >= quiet_cycles) begin
        return;
      end
      waited++;
      if (waited > limit) fail("the unit did not settle");
    end
  endtask

  task automatic fill_tlb(input int page, input logic [11:0] version);
    request_tlb(page, version, 0);
  endtask

  task automatic fill_tlb_current(input int page);
    request_tlb(page, version_of(page)[11:0], 0);
  endtask

  task automatic warm_page(input int page);
    for (int s = 0; s < 64; s++) request_fill({physical_of(page), 6'(s)}, 0);
  endtask

  task automatic send_redirect(input logic [47:0] address);
    redirect_queue.push_back(address);
  endtask

  task automatic wait_taken(input int count_before);
    int waited;
    waited = 0;
    while (redirect_log.size() <= count_before) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) fail("redirect not taken");
    end
  endtask

  task automatic wait_event(input event_t code, input int minimum, input int limit, input string what);
    int waited;
    waited = 0;
    while (event_count[code] < minimum) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("%s never happened", what));
    end
  endtask

  task automatic require_event(input event_t code, input int minimum, input string what);
    if (event_count[code] < minimum) begin
      fail($sformatf("%s: seen %0d times, at least %0d expected", what, event_count[code], minimum));
    end
  endtask

  // Stop fetch on a page that is never mapped and wait for its record
  task automatic park();
    int records;
    records = event_count[EV_PAGE_MISS];
    send_redirect({VPN_BASE + 36'd6, 12'h340});
    wait_event(EV_PAGE_MISS, records + 1, 4000, "record of the parking redirect");
    wait_quiet(24, 4000);
  endtask

  // Largest chain start S <= index with index - S a multiple of 32
  function automatic int trace_start_for(input int index);
    for (int s = index; s >= 0 && s > index - 2048; s -= 32) begin
      if (chain_start[s]) return s;
    end
    return -1;
  endfunction

  // The chain's instruction that runs over the end of page, or -1
  function automatic int crossing_start(input int page);
    for (int i = (page + 1) * PAGE_BYTES - 15; i < (page + 1) * PAGE_BYTES; i++) begin
      if (chain_start[i] && i + int'(length_reference[i][3:0]) > (page + 1) * PAGE_BYTES) return i;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "stitch_control_runs.svh"

  initial begin : main
    #0.1;
    load_image();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #100;
    step_off_edges();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    reset_models();
    wait_ready();
    monitor_on = 1'b1;

    case (test_name)
      "registers": run_registers();
      "bypass":    run_bypass();
      "stale":     run_stale();
      "midstream": run_midstream();
      "release":   run_release();
      "figures":   run_figures();
      "all": begin
        run_registers();
        run_bypass();
        run_stale();
        run_midstream();
        run_release();
        run_figures();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("INFO %s done at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #2_000_000;
    fail("watchdog: the run did not finish");
  end

endmodule
