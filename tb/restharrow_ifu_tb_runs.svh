// ============================================================================
// restharrow_ifu_tb_runs.svh
// Test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared stimulus
  // ==========================================================================

  int event_mark [EVENT_COUNT];

  task automatic mark_events();
    for (int e = 0; e < EVENT_COUNT; e++) event_mark[e] = event_count[e];
  endtask

  task automatic require_new_events(input int event_code, input int minimum, input string what);
    if (event_count[event_code] - event_mark[event_code] < minimum) begin
      fail($sformatf("%s: %0d new events of kind %0d, at least %0d expected", what,
                     event_count[event_code] - event_mark[event_code], event_code, minimum));
    end
  endtask

  // A chain start in page, at or after offset
  function automatic int chain_start_after(input int page, input int offset);
    for (int i = page * PAGE_BYTES + offset; i < (page + 1) * PAGE_BYTES; i++) begin
      if (chain_start[i]) return i;
    end
    return page * PAGE_BYTES;
  endfunction

  function automatic int random_mapped_page(input int first, input int last);
    int page;
    do begin
      page = random_range(first, last);
    end while (!page_mapped(page));
    return page;
  endfunction

  // Redirect target, in the image or in its alias pages
  function automatic logic [47:0] random_target(input int alias_percent);
    int          choice;
    int          page;
    logic [47:0] shift;
    choice = random_range(0, 99);
    page   = random_mapped_page(0, PAGES - 1);
    shift  = random_percent(alias_percent) ? 48'(ALIAS_BASE * PAGE_BYTES) : 48'h0;
    if (choice < 60) return image_address(chain_start_after(page, random_range(0, 4000))) + shift;
    if (choice < 75) return image_address(page * PAGE_BYTES + random_range(0, 4095)) + shift;
    if (choice < 92) return image_address(chain_start_after(page, random_range(3980, 4080))) + shift;
    return {VPN_BASE + 36'(random_percent(50) ? 11 : 14), 12'(random_range(0, 4095))};
  endfunction

  // Unmapped physical page with the same hash entry as a mapped one
  function automatic logic [26:0] hash_alias(input int page);
    return PHYSICAL_PAGE[page] ^ 27'h00B_56D5;
  endfunction

  task automatic random_store();
    int choice;
    int page;
    choice = random_range(0, 99);
    page   = random_mapped_page(0, PAGES - 1);
    if (choice < 60) begin
      store_bytes(physical_address(page, random_range(0, 4095)), random_range(1, 8), 0);
    end else if (choice < 85) begin
      store_bytes({hash_alias(page), 12'(random_range(0, 4095))}, 1, 0);
    end else begin
      store_bytes({27'(random_word()) | 27'h400_0000, 12'h000}, 1, 0);
    end
  endtask

  task automatic random_tlb_fill(input int alias_percent);
    int page;
    page = random_mapped_page(0, PAGES - 1) + (random_percent(alias_percent) ? ALIAS_BASE : 0);
    if (random_percent(70)) begin
      fill_tlb_now(page);
    end else begin
      request_tlb(page, table_version[page_hash(physical_of(page))][11:0] - 12'(random_range(1, 3)), 0);
    end
  endtask

  // Refill of a line that is present, so that the victim choice is exercised
  task automatic random_present_fill();
    int set;
    int way;
    set = random_range(0, 63);
    way = random_range(0, 3);
    if (!buffer_unknown[set] && buffer_valid[set][way] == 2'd1 && !fill_valid && fill_queue.size() == 0) begin
      request_fill({buffer_tag[set][way], 6'(set)}, 0);
    end
  endtask

  task automatic traffic_step(input int redirect_permille, input int store_permille, input int tlb_permille,
                              input int fill_permille, input int alias_percent);
    @(negedge clk);
    if (random_range(0, 999) < redirect_permille && redirect_queue.size() < 3) send_redirect(random_target(alias_percent));
    if (random_range(0, 999) < store_permille && store_queue.size() < 2) random_store();
    if (random_range(0, 999) < tlb_permille && tlb_queue.size() < 2) random_tlb_fill(alias_percent);
    if (random_range(0, 999) < fill_permille) random_present_fill();
  endtask

  task automatic reset_knobs();
    auto_fill            = 1'b1;
    auto_tlb             = 1'b1;
    fill_delay_low       = 2;
    fill_delay_high      = 12;
    tlb_delay_low        = 2;
    tlb_delay_high       = 10;
    ready_percent        = 100;
    invalidate_percent   = 100;
    redirect_gap_percent = 0;
  endtask

  task automatic expect_item(input logic [1:0] kind, input logic [47:0] address, input string what);
    item_t item;
    wait_next_item(4000, item);
    if (item.kind != kind || item.address != address) begin
      fail($sformatf("%s: got %s, expected kind %0d address %h", what, describe_item(item), kind, address));
    end
  endtask

  task automatic expect_opening(input logic [1:0] kind, input logic [47:0] address, input bit trace_start,
                                input string what);
    expect_item(kind, address, what);
    if (last_item.trace_start != trace_start) begin
      fail($sformatf("%s: %s, expected trace_start %0d", what, describe_item(last_item), trace_start));
    end
  endtask

  function automatic logic [47:0] line_record(input int page, input int set);
    return {9'h000, PHYSICAL_PAGE[page], 6'(set), 6'h00};
  endfunction

  // ==========================================================================
  // workload: throughput and redirect latency
  // ==========================================================================

  task automatic run_workload();
    longint first_cycle;
    longint last_cycle;
    longint seen;
    int     count;
    int     throughput;
    int     index;
    logic [31:0] ident;
    localparam int STREAM = 320;

    csr_read(CSR_IDENT, ident);
    $display("INFO trace depth %0d", ident[3:0]);

    // warm micro-TLB and code buffer
    for (int k = 0; k <= 3; k++) fill_tlb_now(k);
    for (int k = 0; k <= 2; k++) warm_lines(k, 0, 63);
    wait_quiet(10, 6000);

    // latency probes into an empty queue
    for (int i = 0; i < 12; i++) begin
      index          = chain_start_after(i % 2, random_range(0, 3000));
      probe_address  = image_address(index);
      probe_armed    = 1'b1;
      probe_accepted = 1'b0;
      count          = probe_count;
      send_redirect(probe_address);
      for (int w = 0; probe_count == count; w++) begin
        @(negedge clk);
        if (w > 400) fail("latency probe window never presented");
      end
      wait_cycles(random_range(12, 30));
    end
    park();

    // sustained stream
    send_redirect(image_address(0));
    seen  = items_popped;
    count = 0;
    for (int w = 0; count < STREAM; w++) begin
      @(negedge clk);
      if (w > 20000) fail("sustained stream stopped");
      if (items_popped != seen) begin
        if (items_popped != seen + 1) fail("sample missed a window");
        seen = items_popped;
        if (last_item.kind != KIND_FETCHED) fail($sformatf("stream interrupted by %s", describe_item(last_item)));
        if (count == 0) begin
          if (!last_item.trace_start || last_item.address != image_address(0)) begin
            fail($sformatf("stream began with %s", describe_item(last_item)));
          end
          first_cycle = last_pop_cycle;
        end
        count++;
        last_cycle = last_pop_cycle;
      end
    end
    throughput = int'((100 * STREAM) / (last_cycle - first_cycle + 1));
    park();

    $display("FIGURE window_throughput_pct %0d", throughput);
    $display("FIGURE redirect_latency_cycles %0d", probe_worst);
    $display("FIGURE cycles %0d", cycle);
    if (throughput < 100) fail($sformatf("throughput %0d windows per 100 cycles, the specification asks 100", throughput));
    if (probe_count != 12) fail("latency probes incomplete");
    if (probe_worst > 9) fail($sformatf("redirect latency %0d cycles, the specification gives 9", probe_worst));
  endtask

  // ==========================================================================
  // crossing: stitched and failed page crossings
  // ==========================================================================

  task automatic cross_at(input int page, input int window_offset, input int wait_limit);
    int start;
    start = trace_start_for(page * PAGE_BYTES + window_offset);
    if (start < page * PAGE_BYTES) fail($sformatf("no trace start for page %0d offset %0d", page, window_offset));
    send_redirect(image_address(start));
    wait_items(1, wait_limit);
  endtask

  task automatic wait_event(input int event_code, input int limit, input string what);
    int start;
    start = event_count[event_code];
    for (int w = 0; event_count[event_code] == start; w++) begin
      @(negedge clk);
      if (w > limit) fail($sformatf("%s never happened", what));
    end
  endtask

  task automatic wait_page_record(input logic [35:0] page_number, output item_t item, input int limit);
    longint seen;
    seen = items_popped;
    for (int w = 0; ; w++) begin
      @(negedge clk);
      if (w > limit) fail($sformatf("no next-page record for %h", page_number));
      if (items_popped != seen) begin
        seen = items_popped;
        if (last_item.kind == KIND_PAGE && last_item.address[47:12] == page_number) begin
          item = last_item;
          return;
        end
      end
    end
  endtask

  // A fetched window in the page, after its next-page record was answered
  task automatic wait_window_in(input logic [35:0] page_number, input int limit);
    longint seen;
    seen = items_popped;
    for (int w = 0; ; w++) begin
      @(negedge clk);
      if (w > limit) fail($sformatf("no window fetched in page %h", page_number));
      if (items_popped != seen) begin
        seen = items_popped;
        if (last_item.kind == KIND_FETCHED && last_item.address[47:12] == page_number) return;
      end
    end
  endtask

  task automatic run_crossing();
    int          fill_order [2][16]  = '{'{1, 0, 2, 3, 4, 5, 7, 8, 9, 10, 12, 13, 32, 33, 34, 35},
                                         '{0, 1, 2, 3, 4, 5, 8, 7, 9, 10, 13, 12, 33, 32, 34, 35}};
    bit          fill_target [2][16] = '{'{1, 0, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 1, 1, 1},
                                         '{0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 1, 0, 0, 0}};
    int          page;
    int          target;
    int          carried;
    item_t       item;
    logic [15:0] version;
    logic [11:0] future;
    logic [26:0] alias_page;
    int          start;

    fill_delay_low  = 1;
    fill_delay_high = 6;

    // cut before a straddling instruction, then a record and a stitch after the micro-TLB fill
    fill_tlb_now(1);
    wait_quiet(10, 2000);
    mark_events();
    cross_at(1, 4069, 3000);
    wait_event(EVENT_STITCHED, 4000, "stitch after the micro-TLB fill");
    park();
    require_new_events(EVENT_CUT, 1, "cut at page offset 4069");
    require_new_events(EVENT_RECORD_CROSSING, 1, "record for the straddling instruction");

    // instruction ending exactly at the page end
    fill_tlb_now(3);
    wait_quiet(10, 2000);
    mark_events();
    cross_at(3, 4064, 3000);
    wait_event(EVENT_FOLLOW_RECORD, 4000, "record after a cut at the page end");
    wait_cycles(200);
    park();
    require_new_events(EVENT_CUT_END, 1, "cut at the page end");

    // stitched crossings
    fill_tlb_now(0);
    fill_tlb_now(2);
    wait_quiet(10, 2000);
    mark_events();
    cross_at(0, 4000, 3000);
    wait_cycles(120);
    park();
    cross_at(2, 3990, 3000);
    wait_cycles(120);
    park();
    require_new_events(EVENT_STITCHED, 2, "stitched crossings");
    if (event_count[EVENT_CUT] != event_mark[EVENT_CUT] || event_count[EVENT_CUT_END] != event_mark[EVENT_CUT_END]) begin
      fail("a crossing with a current micro-TLB entry was cut");
    end

    // legal code before an unmapped next page
    for (int k = 0; k < PAGES; k++) begin
      if (page_mapped(k) && !page_mapped(k + 1)) begin
        fill_tlb_now(k);
        wait_quiet(10, 2000);
        mark_events();
        cross_at(k, 4064, 3000);
        wait_page_record(VPN_BASE + 36'(k + 1), item, 4000);
        if (item.version_second != '0) fail("next-page record for an unmapped page carries a version");
        wait_quiet(30, 4000);
        if (event_count[EVENT_CUT] + event_count[EVENT_CUT_END] - event_mark[EVENT_CUT] - event_mark[EVENT_CUT_END] < 1) begin
          fail($sformatf("page %0d: code before the unmapped page was not delivered", k));
        end
      end
    end
    park();

    // stale micro-TLB entry after a store: the record carries the table's version
    fill_tlb_now(7);
    fill_tlb_now(8);
    wait_quiet(10, 2000);
    store_bytes(physical_address(8, 2000), 2, 0);
    wait_quiet(10, 2000);
    version = table_version[page_hash(PHYSICAL_PAGE[8])];
    mark_events();
    cross_at(7, 4060, 3000);
    wait_page_record(VPN_BASE + 36'd8, item, 4000);
    if (item.version_second != version) begin
      fail($sformatf("stale record version_second %h, table holds %h", item.version_second, version));
    end
    wait_event(EVENT_STITCHED, 4000, "stitch after refilling the stale entry");
    park();

    // recorded version that does not match
    fill_tlb_now(9);
    request_tlb(10, 12'hABC, 0);
    wait_quiet(10, 2000);
    mark_events();
    cross_at(9, 4062, 3000);
    wait_page_record(VPN_BASE + 36'd10, item, 4000);
    wait_event(EVENT_STITCHED, 4000, "stitch after a version mismatch");
    park();

    // a store to a page sharing the hash entry marks the entry stale
    fill_tlb_now(3);
    fill_tlb_now(4);
    wait_quiet(10, 2000);
    store_bytes(physical_address(12, 300), 1, 0);
    wait_quiet(10, 2000);
    mark_events();
    cross_at(3, 4060, 3000);
    wait_page_record(VPN_BASE + 36'd4, item, 4000);
    if (item.version_second != table_version[page_hash(PHYSICAL_PAGE[4])]) fail("shared-hash record version");
    wait_event(EVENT_STITCHED, 4000, "stitch after the shared-hash store");
    park();

    // stale entry whose 12 recorded bits match again
    fill_tlb_now(3);
    version = table_version[page_hash(PHYSICAL_PAGE[4])];
    future  = version[11:0] + 12'd1;
    request_tlb(4, future, 0);
    wait_quiet(10, 2000);
    store_bytes({hash_alias(4), 12'h010}, 1, 0);
    wait_quiet(10, 2000);
    if (table_version[page_hash(PHYSICAL_PAGE[4])][11:0] != future) fail("bench version bookkeeping");
    mark_events();
    cross_at(3, 4060, 3000);
    wait_page_record(VPN_BASE + 36'd4, item, 4000);
    wait_event(EVENT_STITCHED, 4000, "stitch after the matching stale entry was refilled");
    park();

    // 4096 stores to one page wrap the recorded 12 bits
    fill_tlb_now(3);
    fill_tlb_now(4);
    wait_quiet(10, 2000);
    invalidate_percent = 100;
    for (int i = 0; i < 4096; i++) begin
      store_bytes({PHYSICAL_PAGE[12], 12'(random_range(0, 4095))}, 1, 0);
      while (store_queue.size() > 8) @(negedge clk);
    end
    wait_quiet(10, 400000);
    if (table_version[page_hash(PHYSICAL_PAGE[4])][11:0] != tlb_current(4).version) fail("bench version bookkeeping");
    mark_events();
    cross_at(3, 4060, 3000);
    wait_page_record(VPN_BASE + 36'd4, item, 4000);
    if (item.version_second != table_version[page_hash(PHYSICAL_PAGE[4])]) begin
      fail($sformatf("record after the wrap carries version %h, the table holds %h", item.version_second,
                     table_version[page_hash(PHYSICAL_PAGE[4])]));
    end
    park();

    // an instruction carried from a stitched window into a window that fails
    for (int s = 50; s <= 63; s++) request_fill({PHYSICAL_PAGE[4], 6'(s)}, 0);
    for (int s = 0; s <= 2; s++) request_fill({PHYSICAL_PAGE[5], 6'(s)}, 0);
    alias_page = hash_alias(5);
    if (page_of_physical(alias_page) >= 0) fail("alias of page 5 is mapped");
    start = trace_start_for(4 * PAGE_BYTES + 4061);
    mark_events();
    for (int d = 0; d <= 24; d++) begin
      fill_tlb_now(4);
      fill_tlb_now(5);
      wait_quiet(10, 3000);
      send_redirect(image_address(start));
      while (redirect_queue.size() != 0 || redirect_valid) @(negedge clk);
      wait_cycles(d);
      store_bytes({alias_page, 12'h000}, 1, 0);
      wait_cycles(120);
      park();
    end
    require_new_events(EVENT_CARRIED_AFTER_STITCH, 1, "instruction carried from a stitched window into a failed stitch");

    // the same with the carried instruction at every offset of its window
    carried = -1;
    for (int x = 4 * PAGE_BYTES + 4051; x < 5 * PAGE_BYTES; x++) begin
      if (chain_start[x]) carried = x;
    end
    warm_lines(4, 0, 63);
    for (int position = 0; position < 32; position++) begin
      start = trace_start_for(carried - position);
      if (start < 4 * PAGE_BYTES + 2048 || start == trace_start_for(4 * PAGE_BYTES + 4061)) continue;
      for (int d = (carried - position - start) / 32; d <= (carried - position - start) / 32 + 24; d++) begin
        fill_tlb_now(4);
        fill_tlb_now(5);
        wait_quiet(10, 3000);
        send_redirect(image_address(start));
        while (redirect_queue.size() != 0 || redirect_valid) @(negedge clk);
        wait_cycles(d);
        store_bytes({alias_page, 12'h000}, 1, 0);
        wait_cycles(120);
        park();
      end
    end

    // stale marking in every micro-TLB entry whose 12 recorded bits match again
    // After a reset the entries fill from the lowest, in the listed order. A target page is filled
    // at the version that the following store writes, and it is crossed into once the page before
    // it is held. The two orders place a target in each of the 16 entries.
    for (int order = 0; order < 2; order++) begin
      reset_unit();
      target = -1;
      for (int entry = 0; entry < 16; entry++) begin
        page = fill_order[order][entry];
        if (fill_target[order][entry]) begin
          version = table_version[page_hash(physical_of(page))];
          future  = version[11:0] + 12'd1;
          request_tlb(page, future, 0);
          wait_quiet(10, 2000);
          store_bytes({hash_alias(image_page(page)), 12'(random_range(0, 4095))}, 1, 0);
          wait_quiet(10, 2000);
          if (table_version[page_hash(physical_of(page))][11:0] != future) fail("bench version bookkeeping");
          target = page;
        end else begin
          fill_tlb_now(page);
          wait_quiet(10, 2000);
        end
        if (target >= 0 && tlb_current(target - 1).present) begin
          start = trace_start_for(image_page(target - 1) * PAGE_BYTES + 4061);
          if (start < image_page(target - 1) * PAGE_BYTES) fail($sformatf("no trace start for page %0d", target - 1));
          send_redirect(image_address(start) + ((target >= ALIAS_BASE) ? 48'(ALIAS_BASE * PAGE_BYTES) : 48'h0));
          wait_page_record(VPN_BASE + 36'(target), item, 4000);
          wait_window_in(VPN_BASE + 36'(target), 4000);
          park();
          target = -1;
        end
      end
    end
  endtask

  // ==========================================================================
  // straddle: instructions starting at every offset 18 to 31
  // ==========================================================================

  task automatic run_straddle();
    int    cut_pages [2] = '{5, 10};
    item_t item;
    int length;
    bit invalid;
    int start;
    int found;
    int seen_before;

    for (int k = 0; k <= 4; k++) fill_tlb_now(k);
    wait_quiet(10, 2000);
    for (int p = 18; p <= 31; p++) begin
      found = -1;
      for (int x = 64 + random_range(0, 2000); x < 3 * PAGE_BYTES && found < 0; x++) begin
        if (!chain_start[x]) continue;
        length_at(x, length, invalid);
        if (length <= 32 - p) continue;
        if (p == 30 && (image_now[x] != 8'h66 || length != 9)) continue;
        start = trace_start_for(x - p);
        if (start >= (x / PAGE_BYTES) * PAGE_BYTES) found = start;
      end
      if (found < 0) fail($sformatf("no instruction found for straddle offset %0d", p));
      seen_before = straddle_seen[p];
      send_redirect(image_address(found));
      for (int w = 0; straddle_seen[p] == seen_before; w++) begin
        @(negedge clk);
        if (w > 4000) fail($sformatf("no window with an instruction starting at byte %0d", p));
      end
      if (random_percent(50)) park();
    end
    park();
    for (int p = 18; p <= 31; p++) begin
      if (straddle_seen[p] == 0) fail($sformatf("straddle offset %0d not covered", p));
    end

    // carried instructions into windows that are cut before an unmapped page
    mark_events();
    foreach (cut_pages[i]) begin
      fill_tlb_now(cut_pages[i]);
      for (int w = 4051; w <= 4095; w++) begin
        start = trace_start_for(cut_pages[i] * PAGE_BYTES + w);
        if (start < cut_pages[i] * PAGE_BYTES) continue;
        send_redirect(image_address(start));
        wait_page_record(VPN_BASE + 36'(cut_pages[i] + 1), item, 4000);
      end
    end
    park();
    if (cut_with_carry == 0) fail("no cut window with a carried instruction");

    run_decode_table();
  endtask

  // ==========================================================================
  // Decode table: every opcode of each map at every window offset
  // ==========================================================================

  logic [7:0] decode_table [$];
  int         decode_starts [$];
  logic [7:0] decode_pattern [$];

  // Completes the pattern with zero bytes to the end of the instruction that
  // holds its last byte, so that the next pattern starts an instruction
  function automatic void add_pattern();
    logic [7:0] slice [15];
    int         length;
    bit         invalid;
    int         position;
    position = 0;
    while (position < decode_pattern.size()) begin
      for (int k = 0; k < 15; k++) begin
        slice[k] = (position + k < decode_pattern.size()) ? decode_pattern[position + k] : 8'h00;
      end
      instruction_length(slice, length, invalid);
      position += length;
    end
    decode_starts.push_back(decode_table.size());
    for (int k = 0; k < position; k++) begin
      decode_table.push_back((k < decode_pattern.size()) ? decode_pattern[k] : 8'h00);
    end
    decode_pattern.delete();
  endfunction

  // Segment prefixes, which change no length and allow VEX
  function automatic void add_prefixes(input int count);
    logic [7:0] segments [6] = '{8'h2E, 8'h3E, 8'h26, 8'h36, 8'h64, 8'h65};
    for (int k = 0; k < count; k++) decode_pattern.push_back(segments[k % 6]);
  endfunction

  function automatic void add_modrm_forms(input logic [7:0] modrm);
    logic [7:0] heads [4][4] = '{'{8'h0F, 8'h10, 8'h00, 8'h00}, '{8'h0F, 8'h38, 8'h00, 8'h00},
                                 '{8'hC5, 8'hF9, 8'h10, 8'h00}, '{8'hC4, 8'hE1, 8'h79, 8'h10}};
    int         sizes [4] = '{2, 3, 3, 4};
    for (int form = 0; form < 4; form++) begin
      for (int sib = 0; sib < ((modrm[2:0] == 3'd4 && modrm[7:6] != 2'd3) ? 2 : 1); sib++) begin
        for (int k = 0; k < sizes[form]; k++) decode_pattern.push_back(heads[form][k]);
        decode_pattern.push_back(modrm);
        if (sib == 1) decode_pattern.push_back(8'h25);
        add_pattern();
      end
    end
  endfunction

  function automatic void build_decode_table();
    logic [7:0] sized_opcodes [14] = '{8'h05, 8'h68, 8'h69, 8'h6B, 8'h81, 8'hA9, 8'hC7, 8'hF7, 8'hB8, 8'hBF,
                                       8'hA0, 8'hA3, 8'hC2, 8'hE8};
    // 90 marks an empty prefix slot
    logic [7:0] prefix_sets [10][2] = '{'{8'h90, 8'h90}, '{8'h66, 8'h90}, '{8'h67, 8'h90}, '{8'h48, 8'h90},
                                        '{8'h40, 8'h90}, '{8'h66, 8'h48}, '{8'h48, 8'h66}, '{8'h66, 8'h67},
                                        '{8'hF3, 8'h48}, '{8'h4F, 8'h26}};
    logic [7:0] vex_blocking [9] = '{8'h66, 8'hF2, 8'hF3, 8'hF0, 8'h40, 8'h48, 8'h26, 8'h3E, 8'h67};
    decode_table.delete();
    decode_starts.delete();

    // one-byte map, bare and behind five prefixes
    for (int prefixes = 0; prefixes <= 5; prefixes += 5) begin
      for (int value = 0; value < 256; value++) begin
        if (is_legacy_prefix(8'(value)) || value / 16 == 4 || value == 'h0F || value == 'hC4 || value == 'hC5) continue;
        add_prefixes(prefixes);
        decode_pattern.push_back(8'(value));
        add_pattern();
      end
    end
    for (int value = 'hF6; value <= 'hF7; value++) begin
      for (int field = 0; field < 8; field++) begin
        decode_pattern.push_back(8'(value));
        decode_pattern.push_back(8'hC0 | 8'(field << 3));
        add_pattern();
      end
    end

    // two-byte map, bare and behind seven prefixes
    for (int prefixes = 0; prefixes <= 7; prefixes += 7) begin
      for (int value = 0; value < 256; value++) begin
        add_prefixes(prefixes);
        decode_pattern.push_back(8'h0F);
        decode_pattern.push_back(8'(value));
        add_pattern();
      end
    end

    // VEX map 1, the two-byte form bare and the three-byte form behind five
    // prefixes, which carries the opcode into the 14 bytes after the window
    for (int value = 0; value < 256; value++) begin
      decode_pattern = '{8'hC5, 8'hF9, 8'(value)};
      add_pattern();
    end
    for (int value = 0; value < 256; value++) begin
      add_prefixes(5);
      decode_pattern.push_back(8'hC4);
      decode_pattern.push_back(8'hE1);
      decode_pattern.push_back(8'h79);
      decode_pattern.push_back(8'(value));
      add_pattern();
    end

    // VEX map field and the prefixes that make VEX invalid
    for (int map = 0; map < 32; map++) begin
      decode_pattern = '{8'hC4, 8'hE0 | 8'(map), 8'h79, 8'h10};
      add_pattern();
    end
    foreach (vex_blocking[i]) begin
      decode_pattern = '{vex_blocking[i], 8'hC5, 8'hF9, 8'h58};
      add_pattern();
      decode_pattern = '{vex_blocking[i], 8'hC4, 8'hE1, 8'h79, 8'h58};
      add_pattern();
    end

    // ModRM and SIB, every value after a one-byte opcode, every mode and
    // register field after the other opcode forms
    for (int modrm = 0; modrm < 256; modrm++) begin
      decode_pattern = '{8'h8B, 8'(modrm)};
      add_pattern();
      if (modrm % 8 == 4 && modrm < 'hC0) begin
        decode_pattern = '{8'h8B, 8'(modrm), 8'h25};
        add_pattern();
      end
    end
    for (int modrm = 0; modrm < 256; modrm += 9) add_modrm_forms(8'(modrm));

    // operand size, address size and REX.W on the sized opcodes
    foreach (prefix_sets[i]) begin
      foreach (sized_opcodes[j]) begin
        for (int k = 0; k < 2; k++) begin
          if (prefix_sets[i][k] != 8'h90) decode_pattern.push_back(prefix_sets[i][k]);
        end
        decode_pattern.push_back(sized_opcodes[j]);
        add_pattern();
      end
    end
  endfunction

  // Code written on pages that the unit has never fetched, as if memory had
  // always held it: 32 one-byte NOPs, the decode table, then NOPs to the end
  // of the last page
  task automatic place_table(input int page, input int pages);
    int          base;
    int          index;
    int          length;
    bit          invalid;
    logic [26:0] physical;
    base = page * PAGE_BYTES;
    for (int k = page; k < page + pages; k++) begin
      physical = physical_of(k);
      for (int set = 0; set < 64; set++) begin
        for (int w = 0; w < 4; w++) begin
          if (buffer_valid[set][w] != 2'd0 && buffer_tag[set][w] == physical) fail($sformatf("page %0d is cached", k));
        end
      end
    end
    for (int i = 0; i < pages * PAGE_BYTES; i++) begin
      index = base + i;
      if (byte_history.exists(index)) fail($sformatf("page %0d has been stored to", index / PAGE_BYTES));
      image_now[index]   = (i >= 32 && i < 32 + decode_table.size()) ? decode_table[i - 32] : 8'h90;
      image_epoch[index] = image_now[index];
    end

    // chain starts of the whole image, and the patterns in step with them
    for (int i = 0; i < IMAGE_BYTES; i++) chain_start[i] = 1'b0;
    index = 0;
    while (index < IMAGE_BYTES) begin
      chain_start[index] = 1'b1;
      length_at(index, length, invalid);
      index += length;
    end
    foreach (decode_starts[i]) begin
      if (!chain_start[base + 32 + decode_starts[i]]) begin
        fail($sformatf("decode table pattern %0d is out of step", i));
      end
    end
  endtask

  // Each pattern is fetched at every window offset: one trace from each of
  // the first 32 bytes of page 7, through the NOPs into the table
  task automatic run_decode_table();
    localparam int FIRST_PAGE = 7;
    localparam int TABLE_PAGES = 3;
    longint      seen;
    logic [47:0] end_address;

    build_decode_table();
    if (decode_table.size() > TABLE_PAGES * PAGE_BYTES - 128) begin
      fail($sformatf("decode table of %0d bytes does not fit", decode_table.size()));
    end
    place_table(FIRST_PAGE, TABLE_PAGES);
    fill_delay_low  = 1;
    fill_delay_high = 3;
    for (int k = FIRST_PAGE; k <= FIRST_PAGE + TABLE_PAGES; k++) fill_tlb_now(k);
    for (int k = FIRST_PAGE; k < FIRST_PAGE + TABLE_PAGES; k++) warm_lines(k, 0, 63);
    wait_quiet(10, 6000);

    end_address = image_address(FIRST_PAGE * PAGE_BYTES + 32 + decode_table.size());
    for (int shift = 0; shift < 32; shift++) begin
      send_redirect(image_address(FIRST_PAGE * PAGE_BYTES + shift));
      seen = items_popped;
      for (int w = 0; ; w++) begin
        @(negedge clk);
        if (w > 20000) fail($sformatf("decode table trace from byte %0d did not reach its end", shift));
        if (items_popped != seen) begin
          seen = items_popped;
          if (last_item.kind == KIND_FETCHED && last_item.address >= end_address) break;
        end
      end
      park();
    end
    $display("INFO decode table of %0d bytes in %0d patterns fetched at every window offset", decode_table.size(),
             decode_starts.size());
    reset_knobs();
  endtask

  // ==========================================================================
  // misses: fills, snoops and holds against windows in stages 1 to 4
  // ==========================================================================

  task automatic run_misses();
    int          start;
    int          redirects;
    logic [511:0] old_data;
    fill_request_t request;
    item_t       item;
    longint      snoops;

    // cold code with random fill delays
    for (int k = 7; k <= 10; k++) fill_tlb_now(k);
    fill_delay_low  = 0;
    fill_delay_high = 30;
    ready_percent   = 70;
    send_redirect(image_address(chain_start_after(7, 100)));
    wait_items(220, 30000);
    park();
    ready_percent   = 100;
    fill_delay_low  = 1;
    fill_delay_high = 4;

    // events at each cycle after a redirect
    for (int k = 0; k <= 2; k++) fill_tlb_now(k);
    warm_lines(0, 0, 63);
    warm_lines(1, 0, 63);
    wait_quiet(10, 4000);
    for (int d = 0; d <= 12; d++) begin
      for (int e = 0; e < 5; e++) begin
        start     = chain_start_after(0, 300 + 700 * e + 13 * d);
        redirects = redirect_log.size();
        send_redirect(image_address(start));
        while (redirect_log.size() == redirects) @(negedge clk);
        wait_cycles(d);
        case (e)
          0: request_fill({PHYSICAL_PAGE[2], 6'(start / 64 % 64)}, 0);
          1: request_fill({PHYSICAL_PAGE[3], 6'((start / 64 + 7) % 64)}, 0);
          2: store_bytes({hash_alias(9), 12'h100}, 1, 0);
          3: store_bytes(physical_address(0, (start + 2048) % PAGE_BYTES), 2, 0);
          default: ready_block_until = cycle + 6;
        endcase
        wait_cycles(30);
        park();
      end
    end

    // snoop between a miss record and its fill, with the fill carrying the old line
    fill_tlb_now(8);
    fill_tlb_now(9);
    store_bytes(physical_address(8, 3000), 1, 0);
    wait_quiet(10, 2000);
    auto_fill = 1'b0;
    start = chain_start_after(8, 20 * 64);
    if (start > 8 * PAGE_BYTES + 20 * 64 + 12) fail("no instruction start early in line 20 of page 8");
    send_redirect(image_address(start));
    expect_opening(KIND_MISS, line_record(8, 20), 1'b1, "first miss of the line");
    old_data = line_content({PHYSICAL_PAGE[8], 6'd20});
    snoops   = count_snoops;
    store_bytes(physical_address(8, 20 * 64 + 3), 4, 0);
    while (count_snoops == snoops || invalidate_expected.size() != 0) @(negedge clk);
    wait_cycles(40);
    request.line     = {PHYSICAL_PAGE[8], 6'd20};
    request.due      = cycle;
    request.has_data = 1'b1;
    request.data     = old_data;
    fill_queue.push_back(request);
    expect_opening(KIND_MISS, line_record(8, 20), 1'b0, "miss again after the fill of a stale miss");
    auto_fill = 1'b1;
    request_fill({PHYSICAL_PAGE[8], 6'd20}, 0);
    wait_next_item(4000, item);
    if (item.kind != KIND_FETCHED || item.address != image_address(start) || item.trace_start) begin
      fail($sformatf("after the refill: %s", describe_item(item)));
    end
    if (item.version_first != table_version[page_hash(PHYSICAL_PAGE[8])]) fail("window after the refill has an old version");
    park();
  endtask

  // ==========================================================================
  // backpressure: streaming with random window_ready
  // ==========================================================================

  task automatic run_backpressure();
    int percents [4] = '{90, 50, 20, 75};
    int redirects;
    int accepted;
    int start_failing;

    for (int k = 0; k <= 5; k++) fill_tlb_now(k);
    for (int k = 0; k <= 2; k++) warm_lines(k, 0, 63);
    wait_quiet(10, 6000);

    // random window_ready, invalidate_ready low behind snoops
    foreach (percents[i]) begin
      ready_percent      = percents[i];
      invalidate_percent = (i % 2 == 1) ? 25 : 100;
      for (int r = 0; r < 6; r++) begin
        send_redirect(image_address(chain_start_after(random_range(0, 2), random_range(0, 4000))));
        if (i == 3) ready_block_until = cycle + random_range(3, 20);
        if (random_percent(40)) store_bytes({hash_alias(9), 12'(random_range(0, 4095))}, 1, 0);
        wait_cycles(random_range(15, 80));
      end
      park();
    end
    ready_percent      = 100;
    invalidate_percent = 100;

    // buffer hold with windows in each of stages 1 to 4
    for (int d = 0; d <= 12; d++) begin
      redirects = redirect_log.size();
      send_redirect(image_address(chain_start_after(d % 3, 200 + 250 * d)));
      while (redirect_log.size() == redirects) @(negedge clk);
      wait_cycles(d);
      ready_block_until = cycle + random_range(1, 8);
      wait_cycles(40);
      park();
    end

    // eight redirects held while the buffer is full
    ready_block_until = cycle + 1_000_000;
    send_redirect(image_address(chain_start_after(0, 500)));
    wait_cycles(40);
    redirects = redirect_log.size();
    for (int r = 0; r < 10; r++) send_redirect(image_address(chain_start_after(r % 3, 100 + 300 * r)));
    wait_cycles(60);
    accepted = redirect_log.size() - redirects;
    if (accepted != 8 || redirect_ready !== 1'b0) begin
      fail($sformatf("%0d redirects taken while fetch was held, redirect_ready %b; the queue holds 8",
                     accepted, redirect_ready));
    end
    ready_block_until = 0;
    wait_quiet(30, 20000);
    if (!all_redirects_started()) fail("held redirects did not all start their traces");
    park();

    // a redirect whose first fetch is dropped behind a failing crossing
    ready_percent = 60;
    start_failing = trace_start_for(5 * PAGE_BYTES + 4064);
    for (int d = 0; d <= 15; d++) begin
      redirects = redirect_log.size();
      send_redirect(image_address(start_failing));
      while (redirect_log.size() == redirects) @(negedge clk);
      wait_cycles(d);
      send_redirect(image_address(chain_start_after(random_range(0, 1), random_range(0, 3000))));
      wait_cycles(60);
      if (!all_redirects_started()) begin
        wait_cycles(200);
        if (!all_redirects_started()) fail("redirect behind a failing crossing did not start its trace");
      end
      park();
    end
    ready_percent = 100;
  endtask

  // ==========================================================================
  // parity: injected tag parity errors in fetch and in the snoop sweep
  // ==========================================================================

  task automatic inject_fill(input int page, input int set, input logic [1:0] control);
    csr_write_checked(CSR_CONTROL, {30'h0, control});
    request_fill({PHYSICAL_PAGE[page], 6'(set)}, 0);
    wait_quiet(10, 2000);
    csr_write_checked(CSR_CONTROL, 32'h0);
  endtask

  task automatic fetch_expecting_miss(input int page, input int offset, input int missing_set);
    int start;
    item_t item;
    start = chain_start_after(page, offset);
    if (start - page * PAGE_BYTES > offset + 10) fail("no instruction start near the parity test line");
    auto_fill = 1'b0;
    send_redirect(image_address(start));
    expect_item(KIND_MISS, line_record(page, missing_set), "miss on a line with a parity error");
    auto_fill = 1'b1;
    request_fill({PHYSICAL_PAGE[page], 6'(missing_set)}, 0);
    wait_next_item(4000, item);
    if (item.kind != KIND_FETCHED || item.address != image_address(start)) begin
      fail($sformatf("after the refill: %s", describe_item(item)));
    end
    wait_cycles(4);
    park();
  endtask

  task automatic run_parity();
    fill_tlb_now(0);
    fill_tlb_now(1);
    fill_delay_low  = 1;
    fill_delay_high = 3;
    wait_quiet(10, 2000);

    // copy 0 in fetch: first line of a window
    inject_fill(0, 10, 2'b01);
    fetch_expecting_miss(0, 10 * 64, 10);
    csr_expect(CSR_PARITY_ERRORS, 32'd1, "copy 0 in fetch");

    // copy 1 in fetch: second line of a window
    inject_fill(0, 41, 2'b11);
    request_fill({PHYSICAL_PAGE[0], 6'd40}, 0);
    wait_quiet(10, 2000);
    fetch_expecting_miss(0, 40 * 64 + 20, 41);
    csr_expect(CSR_PARITY_ERRORS, 32'd2, "copy 1 in fetch");

    // copy 1 of an odd set in the sweep of its own page
    inject_fill(0, 21, 2'b11);
    store_bytes(physical_address(0, 21 * 64 + 8), 2, 0);
    wait_quiet(10, 2000);
    csr_expect(CSR_PARITY_ERRORS, 32'd3, "copy 1 in the sweep");
    fetch_expecting_miss(0, 21 * 64, 21);

    // copy 0 of an even set in the sweep of another page
    inject_fill(1, 30, 2'b01);
    store_bytes(physical_address(2, 100), 1, 0);
    wait_quiet(10, 2000);
    csr_expect(CSR_PARITY_ERRORS, 32'd4, "copy 0 in the sweep");
    fetch_expecting_miss(1, 30 * 64, 30);
    csr_expect(CSR_PARITY_ERRORS, 32'd4, "line cleared by the sweep");

    // copy 0 of an odd set: the sweep reads copy 1 and keeps the line, fetch finds it
    inject_fill(1, 33, 2'b01);
    store_bytes(physical_address(2, 200), 1, 0);
    wait_quiet(10, 2000);
    csr_expect(CSR_PARITY_ERRORS, 32'd4, "sweep through the good copy");
    fetch_expecting_miss(1, 33 * 64, 33);
    csr_expect(CSR_PARITY_ERRORS, 32'd5, "copy 0 in fetch after a sweep");

    csr_expect(CSR_CONTROL, 32'd0, "control after the parity test");
    check_counters("parity");

    // count through the top of the range
    csr_write_checked(CSR_PARITY_ERRORS, 32'hFFFF_FFFE);
    count_parity = 64'hFFFF_FFFE;
    inject_fill(0, 12, 2'b01);
    fetch_expecting_miss(0, 12 * 64, 12);
    csr_expect(CSR_PARITY_ERRORS, 32'hFFFF_FFFF, "count to all ones");
    inject_fill(0, 15, 2'b01);
    fetch_expecting_miss(0, 15 * 64, 15);
    csr_expect(CSR_PARITY_ERRORS, 32'h0, "count wraps");
    check_counters("parity wrap");
  endtask

  // ==========================================================================
  // registers: every register, errors, counter writes, bridge
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] ident;
    longint      before_request;
    longint      after_ack;
    logic [15:0] counters [5] = '{CSR_WINDOWS, CSR_MISSES, CSR_RESTARTS, CSR_SNOOPS, CSR_PARITY_ERRORS};
    logic [15:0] unmapped [8] = '{16'h000C, 16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8010, 16'hFFFC};
    logic [15:0] misaligned [5] = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h0013};

    // identity and status
    csr_read(CSR_IDENT, ident);
    if (ident[31:4] != IDENT_BASE[31:4] || ident[3:0] < 4'd3 || ident[3:0] > 4'd6) begin
      fail($sformatf("IDENT reads %h", ident));
    end
    csr_expect(CSR_STATUS, 32'h1, "idle status");

    // control
    for (int v = 0; v < 4; v++) begin
      csr_write_checked(CSR_CONTROL, 32'(v));
      csr_expect(CSR_CONTROL, 32'(v), "control write");
    end
    csr_write_checked(CSR_CONTROL, 32'hFFFF_FFFF);
    csr_expect(CSR_CONTROL, 32'h3, "CONTROL bits 31:2 read as 0");
    csr_write_checked(CSR_CONTROL, 32'hFFFF_FFFC);
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL bits 31:2 ignored");

    // errors
    csr_expect_error(1'b1, CSR_IDENT, 32'h1234_5678);
    csr_expect(CSR_IDENT, ident, "IDENT after a write");
    csr_expect_error(1'b1, CSR_STATUS, 32'hFFFF_FFFF);
    csr_expect(CSR_STATUS, 32'h1, "STATUS after a write");
    foreach (unmapped[i]) begin
      csr_expect_error(1'b0, unmapped[i], '0);
      csr_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (misaligned[i]) begin
      csr_expect_error(1'b0, misaligned[i], '0);
      csr_expect_error(1'b1, misaligned[i], 32'h0000_0003);
    end
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL after misaligned writes");

    // counters hold what is written
    foreach (counters[i]) begin
      csr_write_checked(counters[i], 32'hA5C3_0F00 + 32'(i));
      csr_expect(counters[i], 32'hA5C3_0F00 + 32'(i), "counter write");
      csr_write_checked(counters[i], 32'h5A3C_F0FF - 32'(i));
      csr_expect(counters[i], 32'h5A3C_F0FF - 32'(i), "counter write");
      csr_write_checked(counters[i], 32'h0);
    end

    // counting against traffic
    for (int k = 0; k <= 5; k++) fill_tlb_now(k);
    wait_quiet(10, 2000);
    send_redirect(image_address(chain_start_after(0, 3500)));
    wait_items(60, 20000);
    store_bytes(physical_address(1, 64), 1, 0);
    store_bytes({hash_alias(3), 12'h000}, 1, 0);
    park();
    cross_at(5, 4064, 3000);
    wait_quiet(30, 4000);
    check_counters("after traffic");

    // status while waiting for a fill, then for the micro-TLB
    auto_fill = 1'b0;
    fill_tlb_now(7);
    wait_quiet(10, 2000);
    send_redirect(image_address(chain_start_after(7, 500)));
    wait_items(1, 4000);
    if (last_item.kind != KIND_MISS) fail($sformatf("expected a miss record in page 7, got %s", describe_item(last_item)));
    wait_quiet(30, 4000);
    csr_expect(CSR_STATUS, 32'h7, "waiting for a fill");
    auto_fill = 1'b1;
    request_fill(last_item.address[38:6], 0);
    park();
    csr_expect(CSR_STATUS, 32'h9, "waiting for the micro-TLB");

    // wrap
    csr_write_checked(CSR_SNOOPS, 32'hFFFF_FFFF);
    count_snoops = 32'hFFFF_FFFF;
    store_bytes({hash_alias(3), 12'h040}, 1, 0);
    wait_quiet(10, 2000);
    csr_expect(CSR_SNOOPS, 32'h0, "SNOOPS wraps");
    count_snoops = 0;

    // write against update: snoops arrive while SNOOPS is written
    for (int i = 0; i < 40; i++) store_bytes({hash_alias(2), 12'(i)}, 1, 6 * i);
    wait_cycles(random_range(20, 60));
    before_request = count_snoops;
    fork
      csr_write_checked(CSR_SNOOPS, 32'd1000);
      begin
        while (csr_req !== 1'b1) @(posedge clk);
        before_request = count_snoops;
        while (csr_ack !== 1'b1) @(posedge clk);
        after_ack = count_snoops;
      end
    join
    wait_quiet(10, 20000);
    csr_read(CSR_SNOOPS, data);
    if (data > 1000 + (count_snoops - before_request) || data < 1000 + (count_snoops - after_ack)) begin
      fail($sformatf("SNOOPS after a write during snoops reads %0d, expected %0d to %0d", data,
                     1000 + (count_snoops - after_ack), 1000 + (count_snoops - before_request)));
    end
    count_snoops = longint'(data);

    // write against update: windows stream while WINDOWS is written
    for (int k = 0; k <= 2; k++) warm_lines(k, 0, 63);
    wait_quiet(10, 6000);
    send_redirect(image_address(chain_start_after(0, 100)));
    wait_items(20, 4000);
    fork
      csr_write_checked(CSR_WINDOWS, 32'd50000);
      begin
        while (csr_req !== 1'b1) @(posedge clk);
        before_request = count_windows;
        while (csr_ack !== 1'b1) @(posedge clk);
        after_ack = count_windows;
      end
    join
    park();
    csr_read(CSR_WINDOWS, data);
    if (data > 50000 + (count_windows - before_request) || data < 50000 + (count_windows - after_ack)) begin
      fail($sformatf("WINDOWS after a write during a stream reads %0d, expected %0d to %0d", data,
                     50000 + (count_windows - after_ack), 50000 + (count_windows - before_request)));
    end
    count_windows = longint'(data);

    // back-to-back transfers
    for (int i = 0; i < 8; i++) begin
      csr_write_checked(CSR_MISSES, 32'h1111_1111 * 32'(i));
      csr_expect(CSR_MISSES, 32'h1111_1111 * 32'(i), "back-to-back");
      csr_expect(CSR_IDENT, ident, "back-to-back");
    end
    csr_write_checked(CSR_MISSES, 32'(count_misses));
    check_counters("registers end");
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic background_traffic(input int cycles);
    repeat (cycles) traffic_step(20, 4, 4, 4, 0);
  endtask

  task automatic check_after_clk_reset(input string what);
    csr_expect(CSR_CONTROL, 32'h0, {what, ": CONTROL"});
    check_counters(what);
  endtask

  // Register transfer with rst_n asserted reg_clk edge number offset after the request
  task automatic transfer_with_clk_reset(input int offset, input bit write);
    logic [31:0] data;
    bit          error;
    bit          ended;
    wait_quiet(10, 4000);
    csr_write_checked(CSR_CONTROL, 32'h0);
    fork
      csr_transfer(write, write ? CSR_CONTROL : CSR_IDENT, 32'h2, data, error, ended);
      begin
        while (csr_req !== 1'b1) @(posedge clk);
        repeat (offset) @(posedge reg_clk);
        assert_rst_n(80.0);
      end
    join
    if (ended) fail("rst_n alone ended a register transfer without csr_ack");
    if (error && data !== '0) fail("register transfer ended with an error and data");
    if (!error && !write && data[31:4] != IDENT_BASE[31:4]) fail($sformatf("IDENT read across rst_n gave %h", data));
    // The reg_clk half acts on rst_n at the third reg_clk edge after the fall, through its own
    // synchronizer. An acknowledge rising before that edge is the normal response, and an
    // open request is refused exactly at that edge.
    if (csr_ack_rise_time < csr_request_time) begin
      fail("no csr_ack seen for the transfer");
    end else if (csr_ack_rise_time > bridge_reset_time - 0.001) begin
      if (!error) begin
        fail($sformatf("open request at offset %0d not ended with an error by rst_n (csr_ack %0.1f ns after the assertion, request %0.1f ns before it)",
                       offset, csr_ack_rise_time - clk_reset_time, clk_reset_time - csr_request_time));
      end
      if (csr_ack_rise_time > bridge_reset_time + 0.001) begin
        fail($sformatf("error response %0.1f ns after rst_n, %0.1f ns after the reg_clk half saw it",
                       csr_ack_rise_time - clk_reset_time, csr_ack_rise_time - bridge_reset_time));
      end
    end else if (error) begin
      fail($sformatf("error response at offset %0d before the reg_clk half saw rst_n", offset));
    end
    wait_ready(600);
    csr_expect(CSR_CONTROL, 32'h0, $sformatf("CONTROL after rst_n at offset %0d", offset));
  endtask

  task automatic transfer_with_reg_reset(input int offset, input bit both);
    logic [31:0] data;
    bit          error;
    bit          ended;
    wait_quiet(10, 4000);
    csr_write_checked(CSR_CONTROL, 32'h2);
    fork
      csr_transfer(1'b1, CSR_CONTROL, 32'h1, data, error, ended);
      begin
        while (csr_req !== 1'b1) @(posedge clk);
        repeat (offset) @(posedge reg_clk);
        if (both) assert_both_resets(80.0);
        else assert_reg_rst_n(80.0);
      end
    join
    if (both) begin
      wait_ready(600);
      csr_expect(CSR_CONTROL, 32'h0, $sformatf("CONTROL after both resets at offset %0d", offset));
    end else begin
      csr_read(CSR_CONTROL, data);
      if (data !== 32'h1 && data !== 32'h2) fail($sformatf("CONTROL after reg_rst_n at offset %0d reads %h", offset, data));
      control_shadow = data[1:0];
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] ident;
    bit          error;
    bit          ended;

    csr_read(CSR_IDENT, ident);
    for (int k = 0; k <= 4; k++) fill_tlb_now(k);
    ready_percent = 80;

    // rst_n alone in mid-traffic, with an access right after it ends
    background_traffic(random_range(300, 600));
    send_redirect(image_address(chain_start_after(0, 1000)));
    assert_rst_n(80.0);
    fork
      csr_transfer(1'b0, CSR_IDENT, '0, data, error, ended);
      for (int k = 0; k <= 4; k++) fill_tlb_now(k);
    join
    if (ended || (error && data !== '0) || (!error && data !== ident)) fail("register read right after rst_n");
    wait_ready(600);
    csr_read(CSR_STATUS, data);
    if (!data[0]) fail("STATUS.table_ready low after rst_n");
    background_traffic(400);
    park();
    csr_expect(CSR_STATUS, 32'h9, "STATUS parked after rst_n");
    check_after_clk_reset("after rst_n");

    // rst_n at random phases in a window stream, so that transfers complete
    // at the edges between the fall and the reset taking effect
    for (int i = 0; i < 12; i++) begin
      for (int k = 0; k <= 2; k++) fill_tlb_now(k);
      send_redirect(image_address(chain_start_after(random_range(0, 2), random_range(0, 3000))));
      wait_items(random_range(4, 40), 6000);
      send_redirect(image_address(chain_start_after(random_range(0, 2), random_range(0, 3000))));
      if (random_percent(50)) random_store();
      assert_rst_n(80.0);
      wait_ready(600);
    end

    // rst_n while a window and an invalidate are presented and not taken
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k <= 2; k++) fill_tlb_now(k);
      ready_block_until  = cycle + 1_000_000;
      invalidate_percent = 0;
      send_redirect(image_address(chain_start_after(random_range(0, 2), random_range(0, 3000))));
      store_bytes({hash_alias(random_mapped_page(0, PAGES - 1)), 12'(random_range(0, 4095))}, 1, 0);
      for (int w = 0; !(window_valid === 1'b1 && invalidate_valid === 1'b1); w++) begin
        @(negedge clk);
        if (w > 3000) fail("no window and invalidate presented together before rst_n");
      end
      wait_cycles(random_range(0, 3));
      assert_rst_n(80.0);
      ready_block_until  = 0;
      invalidate_percent = 100;
      wait_ready(600);
    end
    $display("INFO taken before rst_n took effect: redirect %0d tlb_fill %0d fill %0d snoop %0d window %0d invalidate %0d",
             late_transfers[PORT_REDIRECT], late_transfers[PORT_TLB_FILL], late_transfers[PORT_FILL],
             late_transfers[PORT_SNOOP], late_transfers[PORT_WINDOW], late_transfers[PORT_INVALIDATE]);
    if (late_transfers[PORT_REDIRECT] == 0 || late_transfers[PORT_WINDOW] == 0) begin
      fail("coverage: no redirect or no window taken between the fall of rst_n and its effect");
    end
    for (int k = 0; k <= 4; k++) fill_tlb_now(k);
    park();
    check_after_clk_reset("after rst_n in a window stream");

    // reg_rst_n alone in mid-traffic: the clk domain keeps its state
    csr_write_checked(CSR_CONTROL, 32'h2);
    fork
      background_traffic(500);
      begin
        wait_cycles(random_range(50, 200));
        assert_reg_rst_n(80.0);
        csr_expect(CSR_IDENT, ident, "first access after reg_rst_n");
        csr_expect(CSR_CONTROL, 32'h2, "CONTROL kept through reg_rst_n");
      end
    join
    park();
    check_counters("after reg_rst_n");

    // both resets at the minimum length in mid-traffic
    background_traffic(random_range(200, 400));
    assert_both_resets(80.0);
    wait_ready(600);
    csr_expect(CSR_IDENT, ident, "first access after both resets");
    for (int k = 0; k <= 4; k++) fill_tlb_now(k);
    background_traffic(300);
    park();
    check_after_clk_reset("after both resets");

    // a request made while the clk side is in reset ends with an error
    fork
      begin
        step_off_edges();
        rst_n = 1'b0;
        clk_reset_time = $realtime;
        #(400.0);
        step_off_edges();
        rst_n = 1'b1;
        @(posedge clk);
      end
      begin
        #(100.0);
        csr_transfer(1'b1, CSR_CONTROL, 32'h1, data, error, ended);
        if (ended || !error || data !== '0) fail("request during rst_n did not end with an error");
      end
    join
    wait_ready(600);
    csr_expect(CSR_CONTROL, 32'h0, "write made during rst_n");

    // each reset in each cycle of a register transfer
    ready_percent = 100;
    for (int offset = 0; offset <= 14; offset++) begin
      transfer_with_clk_reset(offset, offset % 2 == 0);
      transfer_with_reg_reset(offset, 1'b0);
      transfer_with_reg_reset(offset, 1'b1);
    end
    $display("INFO csr_ack raised between the fall of reg_rst_n and its effect: %0d", late_acks);
    if (late_acks == 0) fail("coverage: no csr_ack between the fall of reg_rst_n and its effect");
    for (int k = 0; k <= 4; k++) fill_tlb_now(k);
    send_redirect(image_address(chain_start_after(2, 100)));
    wait_items(20, 6000);
    park();
    csr_write_checked(CSR_CONTROL, 32'h0);
    check_counters("resets end");
  endtask

  // ==========================================================================
  // random: everything mixed
  // ==========================================================================

  task automatic run_random();
    int     redirect_permille;
    int     store_permille;
    logic [31:0] ident;

    csr_read(CSR_IDENT, ident);
    for (int k = 0; k < PAGES; k++) begin
      if (page_mapped(k) && random_percent(60)) fill_tlb_now(k);
    end
    for (int k = 0; k < 4; k++) warm_lines(random_mapped_page(0, PAGES - 1), 0, 63);
    wait_quiet(10, 8000);
    fill_delay_low  = 0;
    fill_delay_high = 25;
    tlb_delay_low   = 0;
    tlb_delay_high  = 20;
    redirect_gap_percent = 20;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          wait_cycles(random_range(200, 800));
          csr_expect(CSR_IDENT, ident, "IDENT during traffic");
        end
      end
      begin
        for (int phase = 0; phase < 16; phase++) begin
          redirect_permille  = random_range(2, 30);
          store_permille     = random_range(0, 12);
          ready_percent      = (phase % 3 == 0) ? 100 : random_range(20, 100);
          invalidate_percent = random_range(40, 100);
          for (int i = 0; i < 2000; i++) begin
            traffic_step(redirect_permille, store_permille, 6, 8, (phase < 6) ? 0 : 35);
            if (!all_redirects_started() && cycle - last_pop_cycle > 3000) begin
              fail("no window for 3000 cycles with a redirect waiting");
            end
          end
        end
      end
    join
    ready_percent      = 100;
    invalidate_percent = 100;
    park();
    check_counters("random end");
  endtask

  // ==========================================================================
  // records: record and replay cases from the protocol model check
  // ==========================================================================

  item_t watched [$];

  // Items taken at the port over the next cycles
  task automatic watch_items(input int cycles);
    longint seen;
    seen = items_popped;
    watched.delete();
    repeat (cycles) begin
      @(negedge clk);
      if (items_popped != seen) begin
        if (items_popped != seen + 1) fail("sample missed a window");
        seen = items_popped;
        watched.push_back(last_item);
      end
    end
  endtask

  function automatic int watched_count(input logic [1:0] kind, input logic [47:0] address, input int trace_start);
    int count;
    count = 0;
    foreach (watched[i]) begin
      if (watched[i].kind == kind && watched[i].address == address
          && (trace_start < 0 || int'(watched[i].trace_start) == trace_start)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int watched_starts();
    int count;
    count = 0;
    foreach (watched[i]) count += int'(watched[i].trace_start);
    return count;
  endfunction

  task automatic reset_unit();
    assert_rst_n(80.0);
    wait_ready(600);
  endtask

  task automatic wait_accepted(input int redirects);
    for (int w = 0; redirect_log.size() == redirects; w++) begin
      @(negedge clk);
      if (w > 2000) fail("redirect not accepted");
    end
  endtask

  // Start near the page end of an instruction that crosses it
  function automatic int crossing_start(input int page);
    int length;
    bit invalid;
    for (int x = page * PAGE_BYTES + 4095; x >= page * PAGE_BYTES + 4051; x--) begin
      length_at(x, length, invalid);
      if (x + length > (page + 1) * PAGE_BYTES) return x;
    end
    return -1;
  endfunction

  // Start near the page end whose window keeps an instruction and then meets
  // one that crosses the page end; returns that crossing start
  function automatic int kept_then_crossing(input int page, output int first);
    int length;
    bit invalid;
    int position;
    int kept;
    for (int x = page * PAGE_BYTES + 4064; x <= page * PAGE_BYTES + 4090; x++) begin
      position = x;
      kept     = 0;
      forever begin
        length_at(position, length, invalid);
        if (position + length > (page + 1) * PAGE_BYTES) break;
        position += length;
        kept++;
      end
      if (kept > 0 && position < (page + 1) * PAGE_BYTES) begin
        first = x;
        return position;
      end
    end
    first = -1;
    return -1;
  endfunction

  // Start near the page end whose instructions end exactly at the page end
  function automatic int ending_start(input int page);
    int length;
    bit invalid;
    int position;
    for (int x = page * PAGE_BYTES + 4064; x <= page * PAGE_BYTES + 4090; x++) begin
      position = x;
      while (position < (page + 1) * PAGE_BYTES) begin
        length_at(position, length, invalid);
        position += length;
      end
      if (position == (page + 1) * PAGE_BYTES) return x;
    end
    return -1;
  endfunction

  task automatic run_records();
    localparam int V = 2;
    logic [47:0] end_window;
    logic [47:0] crossing;
    logic [47:0] second;
    logic [31:0] status;
    item_t       item;
    int          redirects;
    int          first;
    int          restart;
    int          cross_page;
    longint      taken;

    end_window = image_address(V * PAGE_BYTES + 12'hFC0);

    // record opens the trace: a micro-TLB miss record, then a miss record
    auto_fill = 1'b0;
    send_redirect(end_window);
    expect_opening(KIND_PAGE, {VPN_BASE + 36'(V), 12'h000}, 1'b1, "micro-TLB miss record of a redirect");
    expect_opening(KIND_MISS, line_record(V, 63), 1'b0, "miss record of the replayed window");
    send_redirect(end_window);
    wait_cycles(40);
    request_fill({PHYSICAL_PAGE[V], 6'd63}, 0);
    expect_opening(KIND_FETCHED, end_window, 1'b1, "first window of the second redirect");
    auto_fill = 1'b1;
    park();

    // record opens the trace: a next-page record for a crossing instruction
    first = -1;
    for (int k = 0; k < PAGES - 1 && first < 0; k++) begin
      if (k != V && k != V + 1 && page_mapped(k) && page_mapped(k + 1) && crossing_start(k) >= 0) first = k;
    end
    if (first < 0) fail("no instruction crossing a page end");
    cross_page = first;
    crossing   = image_address(crossing_start(cross_page));
    fill_tlb_now(cross_page);
    request_fill({PHYSICAL_PAGE[cross_page], 6'd63}, 0);
    request_fill({PHYSICAL_PAGE[cross_page + 1], 6'd0}, 0);
    wait_quiet(10, 2000);
    send_redirect(crossing);
    expect_opening(KIND_PAGE, {VPN_BASE + 36'(cross_page + 1), 12'h000}, 1'b1, "next-page record of a crossing instruction");
    expect_opening(KIND_FETCHED, crossing, 1'b1, "restarted window after the next-page record");
    park();

    // a cut first window at the page end opens the trace, and its next-page record does not
    first = -1;
    for (int k = 0; k < PAGES - 1 && first < 0; k++) begin
      if (page_mapped(k) && page_mapped(k + 1) && ending_start(k) >= 0) first = k;
    end
    if (first < 0) fail("no instruction ending at a page end");
    reset_unit();
    fill_tlb_now(first);
    request_fill({PHYSICAL_PAGE[first], 6'd63}, 0);
    request_fill({PHYSICAL_PAGE[first + 1], 6'd0}, 0);
    wait_quiet(10, 2000);
    send_redirect(image_address(ending_start(first)));
    expect_opening(KIND_CUT, image_address(ending_start(first)), 1'b1, "cut first window ending at the page end");
    expect_opening(KIND_PAGE, {VPN_BASE + 36'(first + 1), 12'h000}, 1'b0, "next-page record after the cut window");
    expect_opening(KIND_FETCHED, image_address((first + 1) * PAGE_BYTES), 1'b1, "window restarted at the page start");
    park();

    // issue pointer after a partial drop: the second window misses while a miss is outstanding
    reset_unit();
    fill_tlb_now(V);
    fill_tlb_now(V + 1);
    request_fill({PHYSICAL_PAGE[V], 6'd63}, 0);
    wait_quiet(10, 2000);
    auto_fill = 1'b0;
    send_redirect(image_address((V + 1) * PAGE_BYTES));
    expect_opening(KIND_MISS, line_record(V + 1, 0), 1'b1, "miss left outstanding");
    redirects = redirect_log.size();
    send_redirect(end_window);
    wait_accepted(redirects);
    watch_items(60);
    if (watched.size() != 1 || watched_count(KIND_FETCHED, end_window, 1) != 1) begin
      fail($sformatf("partial drop: %0d items before the fill, expected the first window alone", watched.size()));
    end
    auto_fill = 1'b1;
    request_fill({PHYSICAL_PAGE[V + 1], 6'd0}, 0);
    watch_items(200);
    if (watched.size() == 0 || watched[0].address != end_window + 48'd32 || watched_starts() != 0) begin
      fail("partial drop: the trace did not continue in order after the fill");
    end
    park();

    // miss record dropped by a hold, a snoop accepted in each cycle
    for (int d = 0; d <= 7; d++) begin
      store_bytes(physical_address(V, 100), 1, 0);
      wait_quiet(10, 2000);
      redirects = redirect_log.size();
      send_redirect(end_window);
      fork
        watch_items(120);
        begin
          wait_accepted(redirects);
          wait_cycles(d);
          store_bytes({hash_alias(9), 12'h040}, 1, 0);
        end
      join
      if (watched_count(KIND_MISS, line_record(V, 63), -1) != 1 || watched_count(KIND_FETCHED, end_window, -1) != 1) begin
        fail($sformatf("hold %0d cycles after the redirect: %0d miss records and %0d windows for line 63", d,
                       watched_count(KIND_MISS, line_record(V, 63), -1), watched_count(KIND_FETCHED, end_window, -1)));
      end
      park();
      csr_read(CSR_STATUS, status);
      if (status[1]) fail($sformatf("STATUS.miss_outstanding set after the dropped miss record (%0d cycles)", d));
    end

    // the same for the miss record that opens a restarted trace
    tlb_delay_low  = 2;
    tlb_delay_high = 2;
    for (int d = 0; d <= 8; d++) begin
      reset_unit();
      fill_tlb_now(cross_page);
      request_fill({PHYSICAL_PAGE[cross_page], 6'd63}, 0);
      wait_quiet(10, 2000);
      taken = last_tlb_take_cycle;
      send_redirect(crossing);
      fork
        watch_items(200);
        begin
          while (last_tlb_take_cycle == taken) @(negedge clk);
          wait_cycles(d);
          store_bytes({hash_alias(9), 12'h100}, 1, 0);
        end
      join
      if (watched_count(KIND_MISS, line_record(cross_page + 1, 0), 1) != 1
          || watched_count(KIND_FETCHED, crossing, 0) != 1) begin
        fail($sformatf("hold %0d cycles after the micro-TLB fill: the restarted trace did not open once with its miss record", d));
      end
      park();
    end
    reset_knobs();

    // re-steer during a hold, raised by a snoop and by the trace buffer
    restart = kept_then_crossing(4, first);
    if (restart < 0) fail("no cut window with a kept instruction before a crossing one in page 4");
    for (int d = 0; d <= 23; d++) begin
      reset_unit();
      fill_tlb_now(3);
      fill_tlb_now(4);
      request_fill({PHYSICAL_PAGE[4], 6'd63}, 0);
      request_fill({PHYSICAL_PAGE[5], 6'd0}, 0);
      for (int s = 50; s <= 62; s++) request_fill({PHYSICAL_PAGE[3], 6'(s)}, 0);
      wait_quiet(10, 3000);
      redirects = redirect_log.size();
      fork
        watch_items(300);
        if (d < 12) begin
          send_redirect(image_address(first));
          wait_accepted(redirects);
          wait_cycles(d);
          store_bytes({hash_alias(9), 12'h080}, 1, 0);
        end else begin
          ready_block_until = cycle + 1_000;
          send_redirect(image_address(3 * PAGE_BYTES + 3200));
          wait_accepted(redirects);
          wait_cycles(d - 12);
          send_redirect(image_address(first));
          wait_cycles(30);
          ready_block_until = cycle + random_range(0, 3);
        end
      join
      if (watched_count(KIND_CUT, image_address(first), -1) != 1 || watched_count(KIND_FETCHED, image_address(restart), 1) < 1) begin
        fail($sformatf("re-steer during a hold (%0d): the cut window or the re-steered window is missing", d));
      end
      park();
    end

    // redirect whose first window and record are dropped by snoops
    for (int d = 0; d <= 7; d++) begin
      reset_unit();
      fill_tlb_now(0);
      wait_quiet(10, 2000);
      second = image_address(chain_start_after(0, 200));
      redirects = redirect_log.size();
      send_redirect(end_window);
      fork
        watch_items(200);
        begin
          wait_accepted(redirects);
          send_redirect(second);
          wait_cycles(d);
          store_bytes({hash_alias(9), 12'h0C0}, 1, 0);
        end
      join
      if (watched.size() < 2 || watched[0].kind != KIND_PAGE || !watched[0].trace_start
          || watched_count(KIND_PAGE, {VPN_BASE + 36'(V), 12'h000}, 1) != 1) begin
        fail($sformatf("dropped first window (%0d): the redirect's trace did not open once with its record", d));
      end
      park();
    end

    // micro-TLB fill accepted with a second redirect or up to five cycles later
    for (int d = 0; d <= 5; d++) begin
      reset_unit();
      auto_tlb = 1'b0;
      request_fill({PHYSICAL_PAGE[V], 6'd63}, 0);
      wait_quiet(10, 2000);
      send_redirect(end_window);
      expect_opening(KIND_PAGE, {VPN_BASE + 36'(V), 12'h000}, 1'b1, "record of the first redirect");
      wait_cycles(10);
      send_redirect(end_window);
      request_tlb(V, table_version[page_hash(PHYSICAL_PAGE[V])][11:0], d);
      watch_items(100);
      if (watched_count(KIND_FETCHED, end_window, -1) != 1) begin
        fail($sformatf("micro-TLB fill %0d cycles after the redirect: fetch waited for a second fill", d));
      end
      auto_tlb = 1'b1;
      park();
    end

    require_event(EVENT_CUT, 1, "cut window before a re-steer");
  endtask

  // ==========================================================================
  // versions: micro-TLB fills against snoops to a shared hash entry
  // ==========================================================================

  // Pages 3 and 4 are V and V+1; page 12 shares the version entry of page 4
  task automatic prepare_crossing_pages();
    reset_unit();
    fill_tlb_now(3);
    request_fill({PHYSICAL_PAGE[3], 6'd63}, 0);
    request_fill({PHYSICAL_PAGE[4], 6'd0}, 0);
    wait_quiet(10, 2000);
  endtask

  task automatic run_versions();
    localparam logic [47:0] END_WINDOW = {VPN_BASE + 36'd3, 12'hFE0};
    logic [9:0]  hash;
    logic [15:0] version;
    item_t       item;
    longint      snoop_cycle;
    longint      fill_cycle;
    int          due;
    logic [9:0]  lane_hash;
    logic [26:0] lane_page;
    logic [15:0] version_base [2][4];

    hash = page_hash(PHYSICAL_PAGE[4]);

    // micro-TLB fill of V+1 at version 0x000 in each cycle around the version
    // write that takes the entry from 0x0FFF to 0x1000
    for (int k = -1; k <= 1; k++) begin
      prepare_crossing_pages();
      for (int i = 0; i < 4095; i++) begin
        store_bytes({PHYSICAL_PAGE[12], 12'(random_range(0, 4095))}, 1, 0);
        while (store_queue.size() > 8) @(negedge clk);
      end
      wait_quiet(10, 400000);
      if (table_version[hash] != 16'h0FFF) fail("bench version bookkeeping before the wrap");
      request_tlb(4, 12'h000, 0);
      wait_quiet(10, 2000);
      due = 4;
      store_bytes({PHYSICAL_PAGE[12], 12'h123}, 1, due);
      request_tlb(4, 12'h000, due + k);
      wait_quiet(10, 2000);
      snoop_cycle = page_snoop_time[PHYSICAL_PAGE[12]];
      fill_cycle  = last_tlb_take_cycle;
      send_redirect(END_WINDOW);
      wait_items(1, 4000);
      if (fill_cycle <= snoop_cycle) begin
        wait_page_record(VPN_BASE + 36'd4, item, 4000);
        if (item.version_second != 16'h1000) begin
          fail($sformatf("fill %0d cycles after the snoop: next-page record version %h, expected 1000",
                         fill_cycle - snoop_cycle, item.version_second));
        end
      end
      $display("INFO micro-TLB fill %0d cycles after the snoop", fill_cycle - snoop_cycle);
      wait_cycles(100);
      park();
    end

    // a filler that answers with a version older than a store to the shared entry
    prepare_crossing_pages();
    auto_tlb = 1'b0;
    store_bytes({PHYSICAL_PAGE[12], 12'h200}, 1, 0);
    wait_quiet(10, 2000);
    version = table_version[hash];
    if (crossing_start(3) < 0) fail("no instruction crossing the end of page 3");
    send_redirect(image_address(crossing_start(3)));
    wait_page_record(VPN_BASE + 36'd4, item, 4000);
    if (item.version_second != 16'h0000) fail("next-page record for an absent page carries a version");
    request_tlb(4, 12'h000, 0);
    wait_page_record(VPN_BASE + 36'd4, item, 4000);
    if (item.version_second != version) begin
      fail($sformatf("second next-page record version %h, the table holds %h", item.version_second, version));
    end
    mark_events();
    request_tlb(4, version[11:0], 0);
    wait_event(EVENT_STITCHED, 4000, "stitch after the refill at the record's version");
    auto_tlb = 1'b1;
    park();

    // every lane of a row in both halves
    // Lane l takes l + 1 stores a round, so a write that spills into another
    // lane shows in the version of the next invalidate from that lane.
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++) version_base[half][lane] = table_version[{1'(half), hash[8:2], 2'(lane)}];
    end
    for (int half = 0; half < 2; half++) begin
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_hash = {1'(half), hash[8:2], 2'(lane)};
          lane_page = PHYSICAL_PAGE[0] ^ 27'(page_hash(PHYSICAL_PAGE[0]) ^ lane_hash);
          if (page_hash(lane_page) != lane_hash) fail("bench lane page choice");
          for (int n = 0; n <= lane; n++) begin
            store_bytes({lane_page, 12'(64 * n)}, 1, 0);
            wait_quiet(4, 2000);
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_hash = {1'(half), hash[8:2], 2'(lane)};
        if (table_version[lane_hash] != version_base[half][lane] + 16'(3 * (lane + 1))) begin
          fail($sformatf("bench version bookkeeping in lane %0d", lane));
        end
      end
    end
  endtask

  // ==========================================================================
  // cut_decided: length-1 encodings decided by bytes of the next page
  // ==========================================================================

  // Test page over an unmapped image page, filled with one-byte NOPs
  task automatic place_page(input int slot, input logic [35:0] virtual_page, input logic [26:0] physical_page,
                            input int storage);
    if (page_mapped(storage)) fail($sformatf("image page %0d is mapped and cannot hold a placed page", storage));
    placed_virtual[slot]  = virtual_page;
    placed_physical[slot] = physical_page;
    placed_image[slot]    = storage;
    for (int i = storage * PAGE_BYTES; i < (storage + 1) * PAGE_BYTES; i++) begin
      image_now[i]   = 8'h90;
      image_epoch[i] = 8'h90;
    end
  endtask

  task automatic place_bytes(input int slot, input int offset, input logic [7:0] values [$]);
    foreach (values[k]) begin
      image_now[placed_image[slot] * PAGE_BYTES + offset + k]   = values[k];
      image_epoch[placed_image[slot] * PAGE_BYTES + offset + k] = values[k];
    end
  endtask

  // Byte at an offset from the start of placed page 0, running on into page 1
  function automatic logic [7:0] placed_byte(input int offset);
    return image_now[placed_image[offset / PAGE_BYTES] * PAGE_BYTES + offset % PAGE_BYTES];
  endfunction

  // The window at page offset 4070 of placed pages 0 and 1 is cut because the
  // second page's micro-TLB entry holds version 001. Its kept starts end at the
  // restart offset, whose own window is replaced by a next-page record. After a
  // fill at version 000 the restarted window delivers the instruction whole.
  task automatic cut_across(input logic [31:0] boundary, input int restart, input int length, input string what);
    logic [47:0] window;
    logic [47:0] restarted;
    int          next_start;

    window    = {placed_virtual[0], 12'd4070};
    restarted = {placed_virtual[0], 12'(restart)};
    auto_tlb  = 1'b0;
    request_tlb(PLACED_BASE, 12'h000, 0);
    request_tlb(PLACED_BASE + 1, 12'h001, 0);
    wait_quiet(10, 2000);
    send_redirect(window);

    // both lines miss, the second one in the next page
    expect_opening(KIND_MISS, {9'h000, placed_physical[0], 6'd63, 6'h00}, 1'b1, {what, ": miss record of the first line"});
    expect_opening(KIND_MISS, {9'h000, placed_physical[1], 6'd0, 6'h00}, 1'b0, {what, ": miss record of the second line"});

    // cut window and re-steer with no record
    expect_opening(KIND_CUT, window, 1'b0, {what, ": cut window"});
    if (last_item.boundary != boundary) begin
      fail($sformatf("%s: cut window boundary %h, expected %h", what, last_item.boundary, boundary));
    end
    expect_opening(KIND_PAGE, {placed_virtual[1], 12'h000}, 1'b1, {what, ": next-page record of the re-steered window"});

    // stitched window after the micro-TLB fill
    request_tlb(PLACED_BASE + 1, 12'h000, 0);
    expect_opening(KIND_FETCHED, restarted, 1'b1, {what, ": stitched window"});
    next_start = 1;
    while (next_start < WINDOW_BYTES && !last_item.boundary[next_start]) next_start++;
    if (!last_item.boundary[0] || next_start != length) begin
      fail($sformatf("%s: stitched window boundary %h, expected an instruction of %0d bytes at byte 0", what,
                     last_item.boundary, length));
    end
    for (int j = 0; j < length; j++) begin
      if (last_item.data[8*j +: 8] != placed_byte(restart + j)) begin
        fail($sformatf("%s: stitched window byte %0d is %h, expected %h", what, j, last_item.data[8*j +: 8],
                       placed_byte(restart + j)));
      end
    end
    auto_tlb = 1'b1;
    park();
  endtask

  task automatic run_cut_decided();
    logic [7:0] prefixes [$];

    // C4 on the last byte of the page, its map byte in the next page, from a
    // reset so that the earlier cases leave no version or micro-TLB entry
    reset_unit();
    place_page(0, 36'h4_6808_B56C, 27'h5B3_4CC1, 6);
    place_page(1, 36'h4_6808_B56D, 27'h5D4_BDE6, 11);
    place_bytes(0, 4095, '{8'hC4});
    place_bytes(1, 0, '{8'hE2, 8'h79, 8'h18, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44});
    cut_across(32'h01FF_FFFF, 4095, 9, "VEX across the page end");

    // 14 prefixes at the page end, the opcode in the next page
    reset_unit();
    place_page(0, 36'h7_5E18_25D0, 27'h5F2_769D, 6);
    place_page(1, 36'h7_5E18_25D1, 27'h6BC_1732, 11);
    for (int k = 0; k < 14; k++) prefixes.push_back(8'h2E);
    place_bytes(0, 4082, prefixes);
    cut_across(32'h0000_0FFF, 4082, 15, "prefix run across the page end");
  endtask

  // ==========================================================================
  // cut_sweep: deciding bytes past the page end at every byte position
  // ==========================================================================

  // Length-1 forms placed at the page end. The body lies in the page and the
  // byte after it, which a cut window reads as 0, still decides the length.
  // The VEX forms are invalid after their 66, and the 81 form goes over 15
  // bytes with its imm32 after nine prefixes. The last form is a prefix run
  // that ends on the last page byte, so its opcode and ModRM are both zero.
  localparam int SWEEP_FORMS = 6;

  function automatic void sweep_form(input int form, output logic [7:0] body [$], output int deciding,
                                     output int least_prefixes);
    body.delete();
    case (form)
      0:       begin body = '{8'hC4};                             deciding = 2; least_prefixes = 0;  end
      1:       begin body = '{8'hC5, 8'hF8, 8'h58};               deciding = 4; least_prefixes = 1;  end
      2:       begin body = '{8'hC4, 8'hE1, 8'h78, 8'h58};        deciding = 5; least_prefixes = 1;  end
      3:       begin body = '{8'hC4, 8'hE1, 8'h78, 8'h58, 8'h04}; deciding = 6; least_prefixes = 1;  end
      4:       begin body = '{8'h81, 8'h04};                      deciding = 3; least_prefixes = 9;  end
      default: begin                                              deciding = 2; least_prefixes = 14; end
    endcase
  endfunction

  // Start of a form whose opcode is at byte k, or -1. As many NOPs come
  // first as the page and the 32 decoders allow, and the start's 15 bytes
  // must run past the page end.
  function automatic int sweep_start(input int form, input int k);
    logic [7:0] body [$];
    int         deciding;
    int         least_prefixes;
    int         page_bytes;
    int         start;
    sweep_form(form, body, deciding, least_prefixes);
    page_bytes = k + body.size();
    start      = k - least_prefixes;
    if (start > page_bytes - 1) start = page_bytes - 1;
    if (start > WINDOW_BYTES - 1) start = WINDOW_BYTES - 1;
    if (page_bytes < 1 || page_bytes > FETCH_BYTES - 1 || start < 0 || start + 15 <= page_bytes) return -1;
    return start;
  endfunction

  // One cut window at page offset 4096 - page_bytes, from a reset
  task automatic sweep_case(input int form, input int k, input int start);
    logic [7:0]   body [$];
    logic [7:0]   values [$];
    logic [7:0]   slice [15];
    fetch_bytes_t bytes;
    int           deciding;
    int           least_prefixes;
    int           page_bytes;
    int           offset;
    int           length;
    bit           invalid;
    int           decided;
    longint       seen;

    sweep_form(form, body, deciding, least_prefixes);
    page_bytes = k + body.size();
    offset     = PAGE_BYTES - page_bytes;
    for (int j = start; j < k; j++) values.push_back((j == k - 1 && form >= 1 && form <= 3) ? 8'h66 : 8'h2E);
    foreach (body[j]) values.push_back(body[j]);

    reset_unit();
    place_page(0, 36'h2_93C4_17A8, 27'h3D6_0A59, 6);
    place_page(1, 36'h2_93C4_17A9, 27'h12E_C7B3, 11);
    place_bytes(0, offset + start, values);

    // the start as the cut window reads it
    for (int j = 0; j < FETCH_BYTES; j++) bytes[j] = (j < page_bytes) ? placed_byte(offset + j) : 8'h00;
    for (int j = 0; j < 15; j++) slice[j] = bytes[start + j];
    instruction_length(slice, length, invalid);
    decided = (k + deciding < start + 15) ? k + deciding : start + 15;
    if (!invalid || decide_end(bytes, start) != decided || decided <= page_bytes) begin
      fail($sformatf("sweep form %0d at byte %0d is not a length-1 start decided past the page", form, k));
    end

    // second page one version ahead, so the stitch fails
    auto_tlb = 1'b0;
    request_tlb(PLACED_BASE, 12'h000, 0);
    request_tlb(PLACED_BASE + 1, 12'h001, 0);
    wait_quiet(10, 2000);
    send_redirect({placed_virtual[0], 12'(offset)});

    // misses, then the cut window, or the next-page record when nothing is kept
    seen = items_popped;
    for (int w = 0; ; w++) begin
      @(negedge clk);
      if (w > 4000) fail($sformatf("sweep form %0d at byte %0d: no cut window", form, k));
      if (items_popped != seen) begin
        seen = items_popped;
        if (last_item.kind == KIND_CUT || last_item.kind == KIND_PAGE) break;
      end
    end
    auto_tlb = 1'b1;
    park();
  endtask

  // Every opcode position gets a case with bit 2 of its deciding end set and
  // one with it clear, where a form allows. Position 0 cannot set the bit, and
  // from position 42 every deciding end falls in 44 to 47, where it is set.
  // The prefix run misses the page by two bytes, so it is used only where no
  // other form fits.
  task automatic run_cut_sweep();
    logic [7:0] body [$];
    int         deciding;
    int         least_prefixes;
    int         candidates [$];
    int         form;
    int         cases;
    int         set_cases;

    cases     = 0;
    set_cases = 0;
    for (int k = 0; k < FETCH_BYTES; k++) begin
      for (int bit_two = 0; bit_two < 2; bit_two++) begin
        candidates.delete();
        for (int f = 0; f < SWEEP_FORMS; f++) begin
          sweep_form(f, body, deciding, least_prefixes);
          if (f == SWEEP_FORMS - 1 && candidates.size() != 0) break;
          if (sweep_start(f, k) >= 0 && ((k + deciding) >> 2) % 2 == bit_two) candidates.push_back(f);
        end
        if (candidates.size() == 0) continue;
        form = candidates[k % candidates.size()];
        sweep_case(form, k, sweep_start(form, k));
        cases++;
        set_cases += bit_two;
      end
    end
    if (set_cases != FETCH_BYTES - 1) fail($sformatf("cut sweep set bit 2 at %0d positions", set_cases));
    $display("INFO cut sweep: %0d cases, %0d with bit 2 of the deciding end set", cases, set_cases);
  endtask
