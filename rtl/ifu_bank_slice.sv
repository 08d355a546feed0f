// ============================================================================
// ifu_bank_slice.sv
// Bank command decode, fill data and rotate control
// ============================================================================

module ifu_bank_slice #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Command bus from stage 2
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [5:0]  command_set_first,
  input  logic [1:0]  command_way_first,
  input  logic [5:0]  command_set_second,
  input  logic [1:0]  command_way_second,
  input  logic [5:0]  command_offset,

  // Fill data for this bank
  input  logic        fill_take,
  input  logic [63:0] fill_data,

  // Macro side in stage 3
  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_write_data,

  // Start offset for this slice's rotator muxes in stage 4
  output logic [5:0]  rotate_offset
);

  logic       valid;
  logic       write;
  logic [5:0] set_first;
  logic [1:0] way_first;
  logic [5:0] set_second;
  logic [1:0] way_second;
  logic [5:0] offset;
  logic       data_clock;
  logic [3:0] last_first_bank;
  logic [2:0] last_second_bank;
  logic [7:0] first_line_banks;
  logic [7:0] first_needed_banks;
  logic [7:0] second_needed_banks;
  logic       from_first_line;
  logic       needed_first;
  logic       needed_second;

  // Command register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    write      <= command_write;
    set_first  <= command_set_first;
    way_first  <= command_way_first;
    set_second <= command_set_second;
    way_second <= command_way_second;
    offset     <= command_offset;
  end

  // Row and enable decode. Banks from offset/8 up read the first line, the
  // others the second line, which holds window bytes up to offset-19.
  assign last_first_bank  = 4'(({1'b0, offset} + 7'd45) >> 3);
  assign last_second_bank = 3'((offset - 6'd19) >> 3);

  assign first_line_banks    = 8'hff << offset[5:3];
  assign first_needed_banks  = last_first_bank[3] ? 8'hff : ~(8'hfe << last_first_bank[2:0]);
  assign second_needed_banks = (offset >= 6'd19) ? ~(8'hfe << last_second_bank) : 8'h00;

  assign from_first_line = first_line_banks[BANK];
  assign needed_first    = from_first_line & first_needed_banks[BANK];
  assign needed_second   = ~from_first_line & second_needed_banks[BANK];

  assign bank_enable  = valid & (write | needed_first | needed_second);
  assign bank_write   = valid & write;
  assign bank_address = (write | from_first_line) ? {set_first, way_first} : {set_second, way_second};

  // Fill data register, loaded when the fill is taken
  ifu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    bank_write_data <= fill_data;
  end

  // Rotate control for stage 4
  always_ff @(posedge clk) begin
    rotate_offset <= offset;
  end

endmodule
