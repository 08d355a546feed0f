// ============================================================================
// ifu_ram_bank_tb.sv
// Self-checking testbench of the register-file code buffer bank
// ============================================================================

module ifu_ram_bank_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PS      = 500;
  localparam int SETTLE_PS    = 100;
  localparam int RANDOM_OPS   = 3000;
  localparam int REPORT_LIMIT = 12;

  typedef enum logic [1:0] {IDLE, READ, WRITE} operation_t;

  // --------------------------------------------------------------------------
  // Clock and bank ports
  // --------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        enable     = 1'b0;
  logic        write      = 1'b0;
  logic [7:0]  address    = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  always #HALF_PS clk = ~clk;

  ifu_ram_bank dut (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Reference model and counts
  // --------------------------------------------------------------------------

  logic [63:0] reference [256];
  bit          written   [256];

  bit          read_pending = 1'b0;
  logic [7:0]  pending_row;
  logic [63:0] pending_data;

  int unsigned cycles, reads, reads_checked, writes, misses;

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= REPORT_LIMIT) $display("BANK_BENCH miss at %0t ps: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Sampled with the next operation already on the ports, so that a half
  // select taken straight from address[7] is seen
  task automatic check_read_data();
    if (!read_pending) return;
    reads_checked++;
    if ($isunknown(read_data)) begin
      miss($sformatf("row %0d read data %h has unknown bits", pending_row, read_data));
    end else if (read_data !== pending_data) begin
      miss($sformatf("row %0d read data %h, expected %h", pending_row, read_data, pending_data));
    end
  endtask

  task automatic check_half(int half, logic read_enable, logic write_enable, logic [63:0] write_mask);
    logic selected;
    selected = enable === 1'b1 && address[7] === half[0];
    if (read_enable !== (selected && write === 1'b0)) begin
      miss($sformatf("half %0d ren_in %b for enable %b write %b address %0d",
                     half, read_enable, enable, write, address));
    end
    if (write_enable !== (selected && write === 1'b1)) begin
      miss($sformatf("half %0d wen_in %b for enable %b write %b address %0d",
                     half, write_enable, enable, write, address));
    end
    if (write_mask !== {64{selected && write === 1'b1}}) begin
      miss($sformatf("half %0d wmask_in %h with wen_in %b", half, write_mask, write_enable));
    end
  endtask

  task automatic check_pins();
    check_half(0, dut.g_half[0].u_macro.ren_in, dut.g_half[0].u_macro.wen_in, dut.g_half[0].u_macro.wmask_in);
    check_half(1, dut.g_half[1].u_macro.ren_in, dut.g_half[1].u_macro.wen_in, dut.g_half[1].u_macro.wmask_in);
  endtask

  task automatic check_clocks();
    if (dut.g_half[0].u_macro.rclk !== clk || dut.g_half[0].u_macro.wclk !== clk) begin
      miss($sformatf("half 0 rclk %b wclk %b with clk %b",
                     dut.g_half[0].u_macro.rclk, dut.g_half[0].u_macro.wclk, clk));
    end
    if (dut.g_half[1].u_macro.rclk !== clk || dut.g_half[1].u_macro.wclk !== clk) begin
      miss($sformatf("half 1 rclk %b wclk %b with clk %b",
                     dut.g_half[1].u_macro.rclk, dut.g_half[1].u_macro.wclk, clk));
    end
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge. The read data of the previous cycle and
  // the pins of this one are checked shortly before the rising edge, and the
  // clock pins once more in the high phase.
  task automatic step(operation_t operation, logic [7:0] row, logic [63:0] data);
    logic idle_write;
    idle_write = random_below(2) == 1;

    @(negedge clk);
    enable     = operation != IDLE;
    write      = operation == WRITE || (operation == IDLE && idle_write);
    address    = row;
    write_data = data;

    #(HALF_PS - SETTLE_PS);
    check_read_data();
    check_pins();
    check_clocks();

    @(posedge clk);
    cycles++;
    read_pending = 1'b0;
    case (operation)
      READ: begin
        reads++;
        read_pending = written[row];
        pending_row  = row;
        pending_data = reference[row];
      end
      WRITE: begin
        writes++;
        reference[row] = data;
        written[row]   = 1'b1;
      end
      default: ;
    endcase

    #(HALF_PS / 2);
    check_clocks();
  endtask

  task automatic read_row(logic [7:0] row);
    step(READ, row, random_word());
  endtask

  task automatic write_row(logic [7:0] row, logic [63:0] data);
    step(WRITE, row, data);
  endtask

  task automatic idle();
    step(IDLE, 8'(random_word()), random_word());
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // Rows r and r + 128 hold different data, then both are read back to back
  task automatic both_halves(logic [6:0] index);
    logic [7:0]  low_row;
    logic [7:0]  high_row;
    logic [63:0] low_data;
    logic [63:0] high_data;
    low_row   = {1'b0, index};
    high_row  = {1'b1, index};
    low_data  = random_word();
    high_data = ~low_data ^ 64'(index);

    write_row(low_row, low_data);
    write_row(high_row, high_data);
    read_row(low_row);
    read_row(high_row);
    read_row(low_row);
    read_row(high_row);
    read_row(high_row);
    idle();
    read_row(low_row);
    write_row(high_row, random_word());
    read_row(high_row);
    write_row(low_row, random_word());
    read_row(high_row);
    read_row(low_row);
    idle();
  endtask

  // Every row once, then the halves in turn
  task automatic sweep();
    for (int row = 0; row < 256; row++) write_row(8'(row), random_word());
    for (int index = 0; index < 128; index++) begin
      read_row(8'(index));
      read_row(8'(index + 128));
    end
    for (int index = 127; index >= 0; index--) begin
      read_row(8'(index + 128));
      idle();
      read_row(8'(index));
      write_row(8'(index + 128), random_word());
    end
  endtask

  // Most addresses come from a few rows, so that both halves of a row and
  // reads after writes meet often
  task automatic random_operations(int count);
    logic [6:0] indexes [4];
    foreach (indexes[i]) indexes[i] = 7'(random_word());
    for (int n = 0; n < count; n++) begin
      logic [7:0]  row;
      int unsigned choice;
      row    = random_below(4) == 0 ? 8'(random_word()) : {random_below(2) == 1, indexes[random_below(4)]};
      choice = random_below(10);
      if (choice < 5)      read_row(row);
      else if (choice < 8) write_row(row, random_word());
      else                 idle();
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    // Rows never written, read only for their pins
    read_row(8'd0);
    read_row(8'd128);
    idle();

    both_halves(7'd0);
    both_halves(7'd1);
    both_halves(7'd63);
    both_halves(7'd64);
    both_halves(7'd126);
    both_halves(7'd127);
    for (int n = 0; n < 8; n++) both_halves(7'(random_word()));

    sweep();
    random_operations(RANDOM_OPS);
    idle();

    if (misses == 0 && reads_checked > 0) begin
      $display("BANK_BENCH PASS %0d cycles, %0d reads of which %0d checked, %0d writes",
               cycles, reads, reads_checked, writes);
      $finish;
    end else begin
      $display("BANK_BENCH FAIL %0d misses in %0d cycles, %0d reads checked",
               misses, cycles, reads_checked);
      $fatal(1, "bank testbench failed");
    end
  end

endmodule
