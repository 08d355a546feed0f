// ============================================================================
// ifu_code_buffer.sv
// Code buffer banks, duplicated tags, valid and replacement state
// ============================================================================

module ifu_code_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Tag reads in stage 1
  input  logic         fetch_read,
  input  logic [11:0]  fetch_offset,

  // Tag compare in stage 2
  input  logic         compare_valid,
  input  logic [11:0]  compare_offset,
  input  logic [26:0]  compare_page_first,
  input  logic [26:0]  compare_page_second,
  output logic         hit_first,
  output logic         hit_second,

  // Bank read command from stage 2
  input  logic         read_request,

  // Line fill
  input  logic         fill_take,
  input  logic [511:0] fill_data,
  input  logic         fill_prepare,
  input  logic         fill_write,
  input  logic [5:0]   fill_set,
  input  logic [26:0]  fill_page,
  input  logic         fill_install,
  input  logic         parity_inject,
  input  logic         inject_copy,

  // Snoop sweep
  input  logic         sweep_read,
  input  logic [4:0]   sweep_pair,
  input  logic [26:0]  sweep_page,

  output logic         parity_error,

  // Stage 4
  input  logic [45:0]  lane_enable,
  output logic [367:0] window_bytes
);

  logic [3:0]  line_valid [64];
  logic [1:0]  replace_pointer [64];
  logic [3:0]  valid_clear [64];
  logic [3:0]  valid_next [64];
  logic [1:0]  pointer_next [64];

  logic [27:0] tag_data [2][4];
  logic [5:0]  tag_address [2];
  logic        tag_read [2];
  logic [27:0] tag_write_data [2];
  logic        fill_parity;

  logic        sweep_compare;
  logic [4:0]  sweep_pair_held;
  logic [5:0]  compare_set [2];
  logic [26:0] reference_page [2];
  logic [3:0]  way_valid [2];
  logic [3:0]  way_match [2];
  logic [3:0]  way_odd [2];
  logic [3:0]  way_hit [2];
  logic [3:0]  way_bad [2];
  logic        second_needed;
  logic [1:0]  way_first;
  logic [1:0]  way_second;

  logic [3:0]  fetch_clear [2];
  logic [3:0]  sweep_clear [2];
  logic        fetch_parity;
  logic        sweep_parity;

  logic [3:0]  victim_valid;
  logic [1:0]  victim;
  logic [1:0]  fill_way;

  logic        command_valid;
  logic        command_write;
  logic [5:0]  command_set_first;
  logic [1:0]  command_way_first;
  logic [5:0]  command_set_second;

  logic [63:0] bank_data [8];
  logic [511:0] bank_bytes;
  logic [47:0] bank_offsets;

  // -------------------------------------------------------------------------
  // Tag macros
  // -------------------------------------------------------------------------

  // Copy 0 reads the first line's set and copy 1 the next set. The sweep reads
  // even sets through copy 0 and odd sets through copy 1.
  always_comb begin
    if (sweep_read) begin
      tag_address[0] = {sweep_pair, 1'b0};
      tag_address[1] = {sweep_pair, 1'b1};
    end else if (fill_write) begin
      tag_address[0] = fill_set;
      tag_address[1] = fill_set;
    end else begin
      tag_address[0] = fetch_offset[11:6];
      tag_address[1] = fetch_offset[11:6] + 6'd1;
    end
  end

  assign tag_read[0] = sweep_read | fetch_read;
  assign tag_read[1] = sweep_read | (fetch_read & (fetch_offset[5:0] >= 6'd19));

  // Tag entry with even parity, inverted in one copy when injection is on
  assign fill_parity       = ^fill_page;
  assign tag_write_data[0] = {fill_parity ^ (parity_inject & ~inject_copy), fill_page};
  assign tag_write_data[1] = {fill_parity ^ (parity_inject & inject_copy), fill_page};

  for (genvar copy = 0; copy < 2; copy++) begin : g_tag_copy
    for (genvar way = 0; way < 4; way++) begin : g_tag_way
      logic write_this;

      assign write_this = fill_write & (fill_way == 2'(way));

      ifu_ram_tag u_tag (
        .clk        (clk),
        .enable     (tag_read[copy] | write_this),
        .write      (write_this),
        .address    (tag_address[copy]),
        .write_data (tag_write_data[copy]),
        .read_data  (tag_data[copy][way])
      );
    end
  end

  // -------------------------------------------------------------------------
  // Tag compare, for fetch or sweep, in the cycle after the read
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_compare <= 1'b0;
    end else begin
      sweep_compare <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    sweep_pair_held <= sweep_pair;
  end

  always_comb begin
    if (sweep_compare) begin
      compare_set[0]    = {sweep_pair_held, 1'b0};
      compare_set[1]    = {sweep_pair_held, 1'b1};
      reference_page[0] = sweep_page;
      reference_page[1] = sweep_page;
    end else begin
      compare_set[0]    = compare_offset[11:6];
      compare_set[1]    = compare_offset[11:6] + 6'd1;
      reference_page[0] = compare_page_first;
      reference_page[1] = compare_page_second;
    end
  end

  assign second_needed = compare_offset[5:0] >= 6'd19;

  for (genvar copy = 0; copy < 2; copy++) begin : g_compare
    for (genvar way = 0; way < 4; way++) begin : g_way
      assign way_match[copy][way] = tag_data[copy][way][26:0] == reference_page[copy];
      assign way_odd[copy][way]   = ^tag_data[copy][way];
    end

    assign way_valid[copy] = line_valid[compare_set[copy]];
    assign way_hit[copy]   = way_valid[copy] & way_match[copy] & ~way_odd[copy];
    assign way_bad[copy]   = way_valid[copy] & way_odd[copy];
  end

  assign hit_first  = compare_valid & (|way_hit[0]);
  assign hit_second = compare_valid & second_needed & (|way_hit[1]);

  // Lowest way wins when a set holds a line twice
  always_comb begin
    way_first = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[0][way]) begin
        way_first = 2'(way);
      end
    end
    way_second = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[1][way]) begin
        way_second = 2'(way);
      end
    end
  end

  // A tag with bad parity is a miss in fetch and a match in the sweep
  assign fetch_clear[0] = compare_valid ? way_bad[0] : 4'd0;
  assign fetch_clear[1] = (compare_valid & second_needed) ? way_bad[1] : 4'd0;
  assign sweep_clear[0] = sweep_compare ? (way_valid[0] & (way_match[0] | way_odd[0])) : 4'd0;
  assign sweep_clear[1] = sweep_compare ? (way_valid[1] & (way_match[1] | way_odd[1])) : 4'd0;

  assign fetch_parity = |fetch_clear[0] | (|fetch_clear[1]);
  assign sweep_parity = sweep_compare & (|way_bad[0] | (|way_bad[1]));
  assign parity_error = fetch_parity | sweep_parity;

  // -------------------------------------------------------------------------
  // Valid and replacement state
  // -------------------------------------------------------------------------

  // Victim: lowest invalid way, else the set's round-robin pointer
  assign victim_valid = line_valid[fill_set];

  always_comb begin
    victim = replace_pointer[fill_set];
    if (~&victim_valid) begin
      for (int way = 3; way >= 0; way--) begin
        if (!victim_valid[way]) begin
          victim = 2'(way);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_prepare) begin
      fill_way <= victim;
    end
  end

  // Fetch clears, sweep clears and the fill's install in one update. The fill
  // wins over a clear of the same way, because it has just written a new tag.
  always_comb begin
    for (int set = 0; set < 64; set++) begin
      valid_clear[set] = 4'd0;
      if (compare_set[0] == 6'(set)) begin
        valid_clear[set] = valid_clear[set] | fetch_clear[0] | sweep_clear[0];
      end
      if (compare_set[1] == 6'(set)) begin
        valid_clear[set] = valid_clear[set] | fetch_clear[1] | sweep_clear[1];
      end
      valid_next[set]   = line_valid[set] & ~valid_clear[set];
      pointer_next[set] = replace_pointer[set];
      if (fill_write && (fill_set == 6'(set))) begin
        valid_next[set][fill_way] = fill_install;
        pointer_next[set]         = replace_pointer[set] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int set = 0; set < 64; set++) begin
        line_valid[set]      <= 4'd0;
        replace_pointer[set] <= 2'd0;
      end
    end else begin
      for (int set = 0; set < 64; set++) begin
        line_valid[set]      <= valid_next[set];
        replace_pointer[set] <= pointer_next[set];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bank command bus, registered at each slice
  // -------------------------------------------------------------------------

  assign command_valid      = fill_prepare | read_request;
  assign command_write      = fill_prepare;
  assign command_set_first  = fill_prepare ? fill_set : compare_offset[11:6];
  assign command_way_first  = fill_prepare ? victim : way_first;
  assign command_set_second = compare_offset[11:6] + 6'd1;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    ifu_bank_slice #(
      .BANK (bank)
    ) u_slice (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .command_valid      (command_valid),
      .command_write      (command_write),
      .command_set_first  (command_set_first),
      .command_way_first  (command_way_first),
      .command_set_second (command_set_second),
      .command_way_second (way_second),
      .command_offset     (compare_offset[5:0]),
      .fill_take          (fill_take),
      .fill_data          (fill_data[64*bank +: 64]),
      .bank_enable        (enable),
      .bank_write         (write),
      .bank_address       (address),
      .bank_write_data    (write_data),
      .rotate_offset      (bank_offsets[6*bank +: 6])
    );

    ifu_ram_bank u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    assign bank_bytes[64*bank +: 64] = bank_data[bank];
  end

  // -------------------------------------------------------------------------
  // Rotator in stage 4
  // -------------------------------------------------------------------------

  ifu_rotator u_rotator (
    .bank_bytes   (bank_bytes),
    .bank_offsets (bank_offsets),
    .lane_enable  (lane_enable),
    .window_bytes (window_bytes)
  );

endmodule
