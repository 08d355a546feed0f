// ============================================================================
// stitch_control_runs.svh
// Test sequences of the STITCH_CONTROL testbench
// ============================================================================

  // ==========================================================================
  // Shared stimulus
  // ==========================================================================

  // Pages 1 and 2 carry the crossings: page 1 ends in an instruction that runs
  // into page 2, and pages 0, 2 and 3 end with an instruction at the page end.
  localparam int FIRST  = 1;
  localparam int SECOND = 2;

  int event_mark [EV_NONE + 1];

  task automatic mark_events();
    for (int e = 0; e <= EV_NONE; e++) event_mark[e] = event_count[e];
  endtask

  function automatic int new_events(input event_t code);
    return event_count[code] - event_mark[code];
  endfunction

  task automatic require_new(input event_t code, input int minimum, input string what);
    if (new_events(code) < minimum) begin
      fail($sformatf("%s: seen %0d times, at least %0d expected", what, new_events(code), minimum));
    end
  endtask

  task automatic require_none(input event_t code, input string what);
    if (new_events(code) != 0) fail($sformatf("%s: seen %0d times, expected none", what, new_events(code)));
  endtask

  function automatic logic [11:0] other_version(input int page);
    return version_of(page)[11:0] ^ 12'h5A5;
  endfunction

  task automatic wait_window(input logic [47:0] address, input int limit);
    int waited;
    waited = 0;
    while (!(last_pop_edge == cycle && last_item.address == address)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("window %h never delivered", address));
    end
  endtask

  // Index into pop_log of the first item at or after edge, or -1
  function automatic int first_pop_after(input longint from_edge);
    foreach (pop_log_edge[i]) begin
      if (pop_log_edge[i] >= from_edge) return i;
    end
    return -1;
  endfunction

  // Kind-0 items presented on consecutive edges from the pop_log index first
  function automatic int stream_length(input int first);
    int count;
    count = 0;
    for (int i = first; i < pop_log.size(); i++) begin
      if (pop_log[i].kind != KIND_FETCHED) break;
      if (i > first && pop_log_edge[i] != pop_log_edge[i - 1] + 1) break;
      count++;
    end
    return count;
  endfunction

  // A chain start S in FIRST whose window at S + 32 * position is the first to need the next page
  function automatic int start_with_crossing_at(input int position);
    int page_start;
    page_start = FIRST * PAGE_BYTES;
    for (int target = 4051; target <= 4095; target++) begin
      if (target - 32 * position >= 0 && chain_start[page_start + target - 32 * position]
          && (position == 0 || target - 32 < 4051)) begin
        return page_start + target - 32 * position;
      end
    end
    return -1;
  endfunction

  task automatic prepare_pair(input logic [11:0] second_version);
    fill_tlb_current(FIRST);
    fill_tlb(SECOND, second_version);
    wait_quiet(24, 4000);
  endtask

  // ==========================================================================
  // registers: reset value, read-back, neighbours and resets
  // ==========================================================================

  task automatic run_registers();
    logic [15:0] refused [11] = '{16'h002C, 16'h0034, 16'h0031, 16'h0032, 16'h0033, 16'h0024, 16'h0028,
                                  16'h0040, 16'h0070, 16'h0130, 16'h8030};
    logic [15:0] counters [5] = '{CSR_WINDOWS, CSR_MISSES, CSR_RESTARTS, CSR_SNOOPS, CSR_PARITY_ERRORS};
    logic [31:0] ident;

    current_test = "registers";
    pulse_reset(1'b1);
    csr_read_ident(ident);
    csr_expect(CSR_STITCH_CONTROL, 32'h0, "reset value");

    // read-back and the bits that read as 0
    csr_write_ok(CSR_STITCH_CONTROL, 32'h0000_0001);
    csr_expect(CSR_STITCH_CONTROL, 32'h0000_0001, "after writing 1");
    csr_write_ok(CSR_STITCH_CONTROL, 32'hFFFF_FFFF);
    csr_expect(CSR_STITCH_CONTROL, 32'h0000_0001, "after writing all ones");
    csr_write_ok(CSR_STITCH_CONTROL, 32'hFFFF_FFFE);
    csr_expect(CSR_STITCH_CONTROL, 32'h0000_0000, "after writing all ones but bit 0");
    csr_write_ok(CSR_STITCH_CONTROL, 32'h8000_0001);
    csr_expect(CSR_STITCH_CONTROL, 32'h0000_0001, "after writing 8000_0001");
    csr_write_ok(CSR_STITCH_CONTROL, 32'h0000_0000);
    csr_expect(CSR_STITCH_CONTROL, 32'h0000_0000, "after writing 0");

    // neighbours, aliases and unaligned addresses, with the bit at 0 and at 1
    for (int value = 0; value < 2; value++) begin
      set_stitch_bit(1'(value));
      foreach (refused[i]) begin
        csr_expect_error(1'b0, refused[i], 32'h0);
        csr_expect_error(1'b1, refused[i], (value == 1) ? 32'h0000_0000 : 32'hFFFF_FFFF);
        csr_expect(CSR_STITCH_CONTROL, 32'(value), $sformatf("after refused accesses to %h", refused[i]));
      end
      csr_expect_error(1'b1, CSR_IDENT, (value == 1) ? 32'h0 : 32'h1);
      csr_expect_error(1'b1, CSR_STATUS, (value == 1) ? 32'h0 : 32'h1);
      csr_expect(CSR_STITCH_CONTROL, 32'(value), "after refused writes of IDENT and STATUS");
      csr_expect(CSR_CONTROL, 32'h0, "CONTROL after refused writes");
    end

    // the other registers and STITCH_CONTROL do not write each other
    set_stitch_bit(1'b0);
    csr_write_ok(CSR_CONTROL, 32'hFFFF_FFFF);
    csr_expect(CSR_CONTROL, 32'h0000_0003, "CONTROL after writing all ones");
    foreach (counters[i]) csr_write_ok(counters[i], 32'h0000_0001 + 32'(i));
    csr_expect(CSR_STITCH_CONTROL, 32'h0, "after writes of CONTROL and the counters with bit 0 set");
    csr_write_ok(CSR_STITCH_CONTROL, 32'hFFFF_FFFF);
    csr_expect(CSR_CONTROL, 32'h0000_0003, "CONTROL after a write of STITCH_CONTROL");
    foreach (counters[i]) csr_expect(counters[i], 32'h0000_0001 + 32'(i), "counter after a write of STITCH_CONTROL");
    csr_write_ok(CSR_CONTROL, 32'h0);
    foreach (counters[i]) csr_write_ok(counters[i], 32'h0);
    csr_expect(CSR_STITCH_CONTROL, 32'h1, "after writes of 0 to CONTROL and the counters");
    csr_write_ok(CSR_STITCH_CONTROL, 32'h0);
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL after writing 0 to STITCH_CONTROL");

    // reg_rst_n leaves the clk-domain registers alone, rst_n clears them
    set_stitch_bit(1'b1);
    pulse_reg_reset();
    csr_expect(CSR_STITCH_CONTROL, 32'h1, "after reg_rst_n alone");
    pulse_reset(1'b0);
    csr_expect(CSR_STITCH_CONTROL, 32'h0, "after rst_n");
    set_stitch_bit(1'b1);
    csr_write_ok(CSR_CONTROL, 32'h1);
    pulse_reset(1'b1);
    csr_expect(CSR_STITCH_CONTROL, 32'h0, "after both resets");
    csr_expect(CSR_CONTROL, 32'h0, "CONTROL after both resets");
    $display("INFO registers: IDENT %h, STITCH_CONTROL and its neighbours checked", ident);
  endtask

  task automatic csr_read_ident(output logic [31:0] ident);
    bit error;
    csr_transfer(1'b0, CSR_IDENT, '0, ident, error);
    if (error || ident[31:8] != IDENT_BASE[31:8]) fail($sformatf("IDENT reads %h", ident));
  endtask

  // ==========================================================================
  // bypass: a next page whose version differs, stitched with the bit at 1
  // ==========================================================================

  // WINDOWS read while windows flow. The access is performed at least two
  // reg_clk edges before csr_ack rises, which the bench sees up to 5 ns late,
  // and it returns the count before the windows of its own cycle.
  task automatic read_windows_while_running(input string what);
    longint      low;
    longint      high;
    logic [31:0] data;
    bit          error;
    int          first;
    first = pop_log.size();
    low   = trace.windows;
    csr_transfer(1'b0, CSR_WINDOWS, '0, data, error);
    high = trace.windows;
    for (int i = first; i < pop_log.size(); i++) begin
      if (pop_log_time[i] >= csr_ack_time - 25.0 && (pop_log[i].kind == KIND_FETCHED || pop_log[i].kind == KIND_CUT)) high--;
    end
    if (error || longint'(data) < low || longint'(data) > high || trace.windows - low < 20) begin
      fail($sformatf("%s: WINDOWS read in the stream gives %0d error %0d, expected %0d to %0d", what, data, error, low, high));
    end
    $display("INFO %s: WINDOWS read in the stream gives %0d, bounds %0d to %0d", what, data, low, high);
  endtask

  // One trace from a chain start in FIRST, run until it stops at the
  // crossing out of SECOND, whose next page is never answered
  task automatic stitched_stream(input int start, input string what);
    int first;
    int length;
    mark_events();
    pop_log.delete();
    pop_log_edge.delete();
    pop_log_time.delete();
    send_redirect(image_address(start));
    wait_cycles(20);
    read_windows_while_running(what);
    wait_quiet(30, 6000);
    require_new(EV_BYPASSED, 1, {what, ", windows stitched with a differing version"});
    require_none(EV_VERSION_CUT, {what, ", cuts on the version"});

    // one window a cycle up to the end of SECOND
    first = -1;
    foreach (pop_log[i]) begin
      if (first < 0 && pop_log[i].trace_start && pop_log[i].address == image_address(start)) first = i;
    end
    if (first < 0) fail({what, ": the redirect's first window is missing"});
    length = stream_length(first);
    if (pop_log[first + length].address[47:12] != VPN_BASE + 36'(SECOND) || pop_log[first + length].kind == KIND_FETCHED) begin
      fail($sformatf("%s: the stream broke at %s", what, describe(pop_log[first + length])));
    end
    $display("INFO %s: %0d windows on consecutive cycles, %0d stitched with a differing version, then %s", what,
             length, new_events(EV_BYPASSED), describe(pop_log[first + length]));
  endtask

  task automatic run_bypass();
    current_test = "bypass";
    pulse_reset(1'b0);
    prepare_pair(12'h5A5);
    warm_page(FIRST);
    warm_page(SECOND);
    wait_quiet(24, 4000);
    set_stitch_bit(1'b1);
    csr_expect(CSR_STITCH_CONTROL, 32'h1, "bit set");

    // a window at page offset 4069 ahead of the instruction at 4094, then two windows across the page
    stitched_stream(trace_start_for(FIRST * PAGE_BYTES + 4069), "micro-TLB filled with another version");
    stitched_stream(start_with_crossing_at(3), "two windows across the page");
    check_counters("bypass");

    // a store to a page of the same hash entry, then a refill at the old version
    snoop_queue.push_back(hash_alias(SECOND));
    wait_quiet(24, 4000);
    fill_tlb(SECOND, version_of(SECOND)[11:0] - 12'd1);
    wait_quiet(24, 4000);
    if (tlb_now[SECOND].stale || tlb_now[SECOND].version == version_of(SECOND)[11:0]) fail("bench version bookkeeping");
    stitched_stream(trace_start_for(FIRST * PAGE_BYTES + 4060), "refilled at the version before a store");

    // a store to the page itself: its lines miss, then fill again behind the stitched window
    snoop_queue.push_back(PHYSICAL_PAGE[SECOND]);
    wait_quiet(24, 4000);
    fill_tlb(SECOND, version_of(SECOND)[11:0] - 12'd1);
    wait_quiet(24, 4000);
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(40, 20000);
    require_new(EV_MISS, 64, "miss records of the stored page");
    require_new(EV_BYPASSED, 1, "stitch after the miss of the next page's first line");
    require_none(EV_VERSION_CUT, "cuts on the version after the store");
    check_counters("bypass after the store");
  endtask

  // ==========================================================================
  // stale: a stale entry or a miss still cuts with the bit at 1
  // ==========================================================================

  task automatic run_stale();
    logic [11:0] future;

    current_test = "stale";
    pulse_reset(1'b0);
    prepare_pair(12'h000);
    warm_page(FIRST);
    warm_page(SECOND);
    wait_quiet(24, 4000);
    set_stitch_bit(1'b1);

    // stale and with another version; the refresh at the old version then stitches
    snoop_queue.push_back(hash_alias(SECOND));
    wait_quiet(24, 4000);
    tlb_answer[SECOND]     = 1'b1;
    answer_version[SECOND] = 0;
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(30, 6000);
    require_new(EV_CUT, 1, "cut of the window at 4069 before the stale page");
    require_new(EV_CUT_CROSSING, 1, "record for the instruction across the stale page");
    require_new(EV_BYPASSED, 1, "stitch after the refresh at the old version");
    require_new(EV_CUT_END, 1, "cut before the page that misses in the micro-TLB");

    // stale, with the 12 recorded bits equal to the table's again
    tlb_answer[SECOND] = 1'b0;
    future = version_of(SECOND)[11:0] + 12'd1;
    fill_tlb(SECOND, future);
    wait_quiet(24, 4000);
    snoop_queue.push_back(hash_alias(SECOND));
    wait_quiet(24, 4000);
    if (!tlb_now[SECOND].stale || version_of(SECOND)[11:0] != future) fail("bench version bookkeeping");
    mark_events();
    send_redirect(image_address(start_with_crossing_at(2)));
    wait_quiet(30, 6000);
    require_none(EV_STITCHED, "stitches into a stale entry whose version matches");
    require_none(EV_BYPASSED, "stitches into a stale entry");
    if (new_events(EV_CUT) + new_events(EV_CUT_CROSSING) + new_events(EV_CUT_CARRIED) + new_events(EV_CUT_END) == 0) begin
      fail("a stale entry with a matching version was not cut");
    end

    // a micro-TLB miss of the next page
    pulse_reset(1'b0);
    fill_tlb_current(FIRST);
    warm_page(FIRST);
    warm_page(SECOND);
    wait_quiet(24, 4000);
    set_stitch_bit(1'b1);
    tlb_answer[SECOND] = 1'b1;
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(30, 6000);
    require_new(EV_CUT, 1, "cut before a page that misses in the micro-TLB");
    require_new(EV_STITCHED, 1, "stitch after the next page's micro-TLB fill");
    check_counters("stale");
  endtask

  // ==========================================================================
  // midstream: the bit changed while windows flow, during a hold and a wait
  // ==========================================================================

  // Clear the bit when the stream reaches a window before the crossing out of FIRST
  task automatic clear_in_stream(input int windows_before);
    logic [47:0] trigger;
    bit          stitched;
    for (int page = FIRST; page <= 3; page++) fill_tlb(page, other_version(page));
    wait_quiet(24, 4000);
    set_stitch_bit(1'b1);
    mark_events();
    trigger = image_address(FIRST * PAGE_BYTES + 4064 - 32 * windows_before);
    send_redirect(image_address(0));
    wait_window(trigger, 4000);
    set_stitch_bit(1'b0);
    wait_quiet(30, 8000);
    require_new(EV_BYPASSED, 1, "stitch out of page 0 before the write");
    require_new(EV_CUT_END, 1, "cut out of page 2 after the write");
    stitched = new_events(EV_BYPASSED) == 2;
    if (stitched) $display("INFO bit cleared %0d windows before the crossing out of page %0d: stitched", windows_before, FIRST);
    else $display("INFO bit cleared %0d windows before the crossing out of page %0d: cut", windows_before, FIRST);
  endtask

  // Sequential windows from a chain start with window_ready low from the
  // start. The bit is written while the hold stands, then the port runs free.
  // At a steady hold the trace buffer keeps depth - 1 windows and stages 5 to
  // 8 four more, and these keep the decision made before the write.
  task automatic write_during_hold(input int position, input bit from, input bit to, input int held);
    int start;
    int first_item;
    int first_decision;
    int taken;
    int index;
    int switch_index;

    start = start_with_crossing_at(position);
    if (start < 0) fail($sformatf("no chain start with its first crossing window at position %0d", position));
    fill_tlb_current(FIRST);
    fill_tlb(SECOND, other_version(SECOND));
    wait_quiet(24, 4000);
    set_stitch_bit(from);
    wait_cycles(20);

    ready_low      = 1'b1;
    first_item     = items_popped;
    first_decision = decision_log.size();
    taken          = redirect_log.size();
    send_redirect(image_address(start));
    wait_taken(taken);
    wait_cycles(40);
    bit_free = 1'b1;
    set_stitch_bit(to);
    wait_cycles(4);
    ready_low = 1'b0;
    wait_cycles(2);
    wait_quiet(30, 6000);
    bit_free = 1'b0;

    if (decision_log.size() == first_decision || decision_log[first_decision].index - first_item != position) begin
      fail($sformatf("hold: the first window across the page is not item %0d", position));
    end
    switch_index = -1;
    for (int i = first_decision; i < decision_log.size(); i++) begin
      index = int'(decision_log[i].index - first_item);
      if (switch_index < 0 && decision_log[i].stitched == to) switch_index = index;
      if ((to == 1'b0 || i == first_decision) && decision_log[i].stitched != ((index < held) ? from : to)) begin
        fail($sformatf("hold, bit written %0d: item %0d decided %0d, but %0d items were past stage 4 at the write",
                       to, index, decision_log[i].stitched, held));
      end
    end
    if (to) begin
      $display("INFO hold, bit set, first window across the page at item %0d: first stitch at item %0d", position,
               switch_index);
    end else begin
      $display("INFO hold, bit cleared, first window across the page at item %0d: first cut at item %0d", position,
               switch_index);
    end
  endtask

  task automatic run_midstream();
    int          depth;
    int          held;
    int          loops;
    logic [31:0] ident;
    logic [47:0] missing_line;

    current_test = "midstream";
    pulse_reset(1'b0);
    csr_read_ident(ident);
    depth = int'(ident[7:0]);
    fill_tlb_current(0);
    for (int page = 0; page <= 3; page++) warm_page(page);
    for (int page = FIRST; page <= 3; page++) tlb_answer[page] = 1'b1;
    wait_quiet(24, 4000);

    // cleared while windows flow: decided before the request, with the old
    // value, and after the acknowledge with the new one
    clear_in_stream(100);
    clear_in_stream(70);
    clear_in_stream(50);
    clear_in_stream(40);
    clear_in_stream(32);
    clear_in_stream(24);
    clear_in_stream(16);
    clear_in_stream(8);
    clear_in_stream(2);

    // set while fetch restarts again and again on a version that stays wrong
    set_stitch_bit(1'b0);
    fill_tlb_current(FIRST);
    fill_tlb(SECOND, other_version(SECOND));
    fill_tlb_current(3);
    answer_version[SECOND] = int'(other_version(SECOND));
    wait_quiet(24, 4000);
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 3500)));
    wait_event(EV_CUT_CROSSING, event_count[EV_CUT_CROSSING] + 4, 4000, "repeated restarts on the wrong version");
    set_stitch_bit(1'b1);
    loops = new_events(EV_CUT_CROSSING);
    wait_quiet(30, 6000);
    require_new(EV_BYPASSED, 1, "stitch once the bit is set");
    $display("INFO bit set after %0d restarts on the wrong version, %0d restarts in all", loops, new_events(EV_CUT_CROSSING));
    answer_version[SECOND] = -1;
    check_counters("midstream, set in a restart loop");

    // written during a hold: windows past stage 4 keep their decision, and
    // those that the hold dropped are decided again with the new value
    held = depth + 3;
    for (int position = 0; position <= held + 4; position++) write_during_hold(position, 1'b1, 1'b0, held);
    for (int position = 0; position <= held + 4; position++) write_during_hold(position, 1'b0, 1'b1, held);

    // written while fetch waits for a micro-TLB fill: the refetched window takes the new value
    tlb_answer[SECOND] = 1'b0;
    prepare_pair(other_version(SECOND));
    set_stitch_bit(1'b0);
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(30, 4000);
    require_new(EV_CUT_CROSSING, 1, "record before the wait");
    set_stitch_bit(1'b1);
    fill_tlb(SECOND, other_version(SECOND));
    wait_quiet(30, 6000);
    require_new(EV_BYPASSED, 1, "stitch of the window fetched again after the wait");

    // the same, ended by a fill of another page
    prepare_pair(other_version(SECOND));
    set_stitch_bit(1'b0);
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(30, 4000);
    set_stitch_bit(1'b1);
    fill_tlb_current(0);
    wait_quiet(30, 6000);
    require_new(EV_BYPASSED, 1, "stitch after a micro-TLB fill of another page");

    // cleared during the wait behind a stale entry: the refetched window cuts on the version
    prepare_pair(other_version(SECOND));
    set_stitch_bit(1'b1);
    snoop_queue.push_back(hash_alias(SECOND));
    wait_quiet(24, 4000);
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(30, 4000);
    require_new(EV_CUT_CROSSING, 1, "record before the wait on the stale entry");
    set_stitch_bit(1'b0);
    tlb_answer[SECOND] = 1'b1;
    fill_tlb(SECOND, other_version(SECOND));
    wait_quiet(30, 6000);
    require_new(EV_VERSION_CUT, 1, "cut on the version of the window fetched again");
    require_new(EV_STITCHED, 1, "stitch after the refresh at the current version");

    // written while fetch waits for a fill of the next page's first line
    missing_line = {PHYSICAL_PAGE[SECOND], 6'd0};
    for (int value = 0; value < 2; value++) begin
      snoop_queue.push_back(PHYSICAL_PAGE[SECOND]);
      wait_quiet(24, 4000);
      prepare_pair(other_version(SECOND));
      for (int s = 1; s < 64; s++) request_fill({PHYSICAL_PAGE[SECOND], 6'(s)}, 0);
      wait_quiet(24, 4000);
      set_stitch_bit(1'(value));
      auto_fill = 1'b0;
      mark_events();
      send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
      wait_quiet(30, 4000);
      require_new(EV_MISS, 1, "miss record of the next page's first line");
      set_stitch_bit(1'(1 - value));
      auto_fill = 1'b1;
      request_fill(missing_line, 0);
      wait_quiet(30, 6000);
      if (value == 0) require_new(EV_BYPASSED, 1, "stitch of the window fetched again after the fill");
      else require_new(EV_VERSION_CUT, 1, "cut on the version of the window fetched again after the fill");
    end
    check_counters("midstream");
  endtask

  // ==========================================================================
  // release: with the bit at 0, cuts and restarts as in release 1.1
  // ==========================================================================

  // Runs on release 1.1 as well, because it never reaches STITCH_CONTROL
  task automatic run_release();
    int start;
    int carried_window;
    int position;

    current_test = "release";
    pulse_reset(1'b0);
    fill_tlb_current(0);
    for (int page = 0; page <= 3; page++) warm_page(page);
    for (int page = FIRST; page <= 3; page++) tlb_answer[page] = 1'b1;
    wait_quiet(24, 4000);

    // (c) at page offset 4069, then (b) for the instruction at 4094 that runs into the next page
    for (int page = FIRST; page <= 3; page++) fill_tlb(page, other_version(page));
    wait_quiet(24, 4000);
    mark_events();
    send_redirect(image_address(trace_start_for(FIRST * PAGE_BYTES + 4069)));
    wait_quiet(30, 6000);
    require_new(EV_CUT, 1, "cut window with kept instructions at 4069");
    require_new(EV_CUT_CROSSING, 1, "record for the instruction at 4094");
    require_new(EV_CUT_END, 2, "cut windows ending at the page end");
    require_new(EV_VERSION_CUT, 3, "cuts on the version alone");
    check_counters("release, example at 4069");

    // (b) at a redirect, and (c) from every chain start that needs the next page
    for (int index = FIRST * PAGE_BYTES + 4051; index < (FIRST + 1) * PAGE_BYTES; index++) begin
      if (!chain_start[index]) continue;
      fill_tlb(SECOND, other_version(SECOND));
      wait_quiet(24, 4000);
      mark_events();
      send_redirect(image_address(index));
      wait_quiet(30, 6000);
      require_new(EV_VERSION_CUT, 1, "cut on the version");
    end
    check_counters("release, every start before the crossing");

    // (c) at the page end: page 0 ends with an instruction
    fill_tlb(FIRST, other_version(FIRST));
    wait_quiet(24, 4000);
    mark_events();
    send_redirect(image_address(trace_start_for(4064)));
    wait_quiet(30, 6000);
    require_new(EV_CUT_END, 1, "cut window ending at the end of page 0");
    require_new(EV_FOLLOW_RECORD, 1, "record after the cut at the page end");

    // (a): a micro-TLB fill with another version between the two windows across the page
    carried_window = crossing_start(FIRST) + 1 - FIRST * PAGE_BYTES;
    if (carried_window < 4083) carried_window = 4083;
    start    = trace_start_for(FIRST * PAGE_BYTES + carried_window - 32);
    position = (FIRST * PAGE_BYTES + carried_window - 32 - start) / 32;
    mark_events();
    for (int offset = -3; offset <= 3; offset++) begin
      fill_tlb_current(SECOND);
      wait_quiet(24, 4000);
      @(negedge clk);
      send_redirect(image_address(start));
      request_tlb(SECOND, other_version(SECOND), position + 1 + offset);
      wait_quiet(30, 6000);
    end
    require_new(EV_CUT_CARRIED, 1, "record for an instruction carried from a stitched window");
    check_counters("release");
    $display("INFO release: %0d restarts, %0d windows, %0d miss records", trace.restarts, trace.windows, trace.misses);
  endtask

  // ==========================================================================
  // figures: redirect latency and throughput with the bit at 0
  // ==========================================================================

  task automatic run_figures();
    localparam int PROBES = 12;
    localparam int STREAM = 100;
    int          offsets [PROBES] = '{120, 700, 1330, 2050, 2600, 3100, 3480, 3900, 4000, 250, 1800, 3700};
    int          index;
    int          taken;
    int          found;
    int          latency;
    int          worst;
    int          first;
    int          throughput;
    logic [47:0] probe;

    current_test = "figures";
    pulse_reset(1'b0);
    for (int page = 0; page <= 3; page++) fill_tlb_current(page);
    for (int page = 0; page <= 2; page++) warm_page(page);
    wait_quiet(24, 4000);

    // latency probes into an empty redirect queue
    worst = -1;
    pop_log.delete();
    pop_log_edge.delete();
    pop_log_time.delete();
    for (int i = 0; i < PROBES; i++) begin
      index = trace_start_for((i % 2) * PAGE_BYTES + offsets[i]);
      probe = image_address(index);
      taken = redirect_log.size();
      send_redirect(probe);
      wait_taken(taken);
      wait_cycles(14);
      found = -1;
      for (int k = first_pop_after(redirect_edge[taken]); k >= 0 && k < pop_log.size(); k++) begin
        if (pop_log[k].trace_start && pop_log[k].address == probe) begin
          found = k;
          break;
        end
      end
      if (found < 0) fail($sformatf("probe %h: no first window within 14 cycles", probe));
      latency = int'(pop_log_edge[found] - redirect_edge[taken]);
      if (latency != 9) fail($sformatf("probe %h: first window taken %0d cycles after the redirect, expected 9", probe, latency));
      if (latency > worst) worst = latency;
      wait_cycles(5 + 3 * i);
    end
    park();

    // sustained stream across a stitched page crossing
    pop_log.delete();
    pop_log_edge.delete();
    pop_log_time.delete();
    index = trace_start_for(4064 - 32 * (STREAM - 20));
    send_redirect(image_address(index));
    wait_taken(redirect_log.size() - 1);
    wait_cycles(STREAM + 30);
    first = 0;
    if (pop_log.size() < STREAM || !pop_log[0].trace_start || pop_log[0].address != image_address(index)) begin
      fail("the sustained stream did not start with its redirect");
    end
    if (stream_length(first) < STREAM) begin
      fail($sformatf("stream of %0d windows on consecutive cycles, then %s", stream_length(first),
                     describe(pop_log[stream_length(first)])));
    end
    throughput = int'((100 * STREAM) / (pop_log_edge[STREAM - 1] - pop_log_edge[0] + 1));
    require_event(EV_STITCHED, 1, "stitched window in the sustained stream");
    park();

    $display("FIGURE window_throughput_pct %0d", throughput);
    $display("FIGURE redirect_latency_cycles %0d", worst);
    if (throughput != 100) fail($sformatf("throughput %0d windows in 100 cycles", throughput));
    check_counters("figures");
  endtask
