// ============================================================================
// ifu_page_versions.sv
// Page-version table, two copies in four register files
// ============================================================================

module ifu_page_versions (
  input  logic        clk,
  input  logic        reset,

  // Fetch reads in stage 2, versions registered for stage 4
  input  logic        fetch_read_first,
  input  logic [26:0] fetch_page_first,
  input  logic        fetch_read_second,
  input  logic [26:0] fetch_page_second,
  output logic [15:0] version_first,
  output logic [15:0] version_second,

  // Snoop increment: read copy 0, add one, then write both copies
  input  logic        bump_read,
  input  logic [9:0]  bump_hash,
  output logic        bump_write,
  output logic [15:0] bump_version,

  output logic        table_ready
);

  logic [9:0]  fetch_hash_first;
  logic [9:0]  fetch_hash_second;
  logic [9:0]  read_hash [2];
  logic        read_enable [2];
  logic [2:0]  read_select [2];
  logic [63:0] read_data [2][2];
  logic [15:0] read_version [2];

  logic [9:0]  bump_hash_held;
  logic        bump_add;
  logic        clearing;
  logic [6:0]  clear_row;

  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  ifu_page_hash u_hash_first (
    .page (fetch_page_first),
    .hash (fetch_hash_first)
  );

  ifu_page_hash u_hash_second (
    .page (fetch_page_second),
    .hash (fetch_hash_second)
  );

  // Read ports
  assign read_hash[0]   = bump_read ? bump_hash : fetch_hash_first;
  assign read_enable[0] = bump_read | fetch_read_first;
  assign read_hash[1]   = fetch_hash_second;
  assign read_enable[1] = fetch_read_second;

  // Half and lane of each read, for the cycle after it
  always_ff @(posedge clk) begin
    read_select[0] <= {read_hash[0][9], read_hash[0][1:0]};
    read_select[1] <= {read_hash[1][9], read_hash[1][1:0]};
    bump_hash_held <= bump_hash;
  end

  // The incremented version is registered before the write, so that no path
  // runs from a macro output straight to a macro input.
  always_ff @(posedge clk) begin
    if (reset) begin
      bump_add   <= 1'b0;
      bump_write <= 1'b0;
    end else begin
      bump_add   <= bump_read;
      bump_write <= bump_add;
    end
  end

  always_ff @(posedge clk) begin
    if (bump_add) begin
      bump_version <= read_version[0] + 16'd1;
    end
  end

  // Table clear after reset, one row of every macro a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing    <= 1'b1;
      clear_row   <= 7'd0;
      table_ready <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing    <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // Write port, shared by the clear and the snoop increment
  assign write_address = clearing ? clear_row : bump_hash_held[8:2];
  assign write_data    = clearing ? 64'd0 : {4{bump_version}};

  // Decode the lane mask at constant offsets. Yosys reads a variable-offset
  // part-select on the left as a shift by a negative amount, and that shift
  // has no effect in Verilator, so lanes 1 to 3 would stay unwritten.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[16*lane +: 16] = {16{clearing | (bump_hash_held[1:0] == 2'(lane))}};
    end
  end

  // Macros: copy c, half h holds the entries whose hash bit 9 is h
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic read_this;
      logic write_this;

      assign read_this  = read_enable[copy] & (read_hash[copy][9] == 1'(half));
      assign write_this = clearing | (bump_write & (bump_hash_held[9] == 1'(half)));

      ifu_ram_version u_ram (
        .clk           (clk),
        .read_enable   (read_this),
        .read_address  (read_hash[copy][8:2]),
        .read_data     (read_data[copy][half]),
        .write_enable  (write_this),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );
    end
  end

  // Lane select in the cycle after the read
  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    logic [63:0] row;

    assign row                = read_select[copy][2] ? read_data[copy][1] : read_data[copy][0];
    assign read_version[copy] = row[16*read_select[copy][1:0] +: 16];
  end

  always_ff @(posedge clk) begin
    version_first  <= read_version[0];
    version_second <= read_version[1];
  end

endmodule
