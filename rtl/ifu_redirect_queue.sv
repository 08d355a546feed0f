// ============================================================================
// ifu_redirect_queue.sv
// Eight-entry redirect queue with issue and commit pointers
// ============================================================================

module ifu_redirect_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        redirect_take,
  input  logic [47:0] redirect_address,
  output logic        not_full,

  input  logic        issue_advance,
  input  logic        restore,
  input  logic [3:0]  restore_pointer,
  input  logic        commit,
  output logic        pending,
  output logic        restoring,
  output logic [47:0] issue_address,
  output logic [3:0]  issue_pointer
);

  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  issue;
  logic [3:0]  issue_next;
  logic        restore_held;
  logic [3:0]  restore_pointer_held;
  logic [3:0]  occupancy;
  logic [47:0] entry [8];

  // Pointers. A restore is applied in the cycle after it is asked for, and no
  // entry issues in that cycle. This keeps the stage-2 miss decision off the
  // path through the entry select into the issue register.
  always_comb begin
    issue_next = issue;
    if (restore_held) begin
      issue_next = restore_pointer_held;
    end else if (issue_advance) begin
      issue_next = issue + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head         <= 4'd0;
      tail         <= 4'd0;
      issue        <= 4'd0;
      restore_held <= 1'b0;
    end else begin
      issue        <= issue_next;
      restore_held <= restore;
      if (redirect_take) begin
        tail <= tail + 4'd1;
      end
      if (commit) begin
        head <= head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    restore_pointer_held <= restore_pointer;
  end

  assign occupancy     = tail - head;
  assign not_full      = occupancy != 4'd8;
  assign restoring     = restore_held;
  assign pending       = ~restore_held & (issue != tail);
  assign issue_pointer = restore_held ? restore_pointer_held : issue;

  // Entries, each on its own clock gate
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic [47:0] value;

    assign load         = redirect_take & (tail[2:0] == 3'(index));
    assign entry[index] = value;

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= redirect_address;
    end
  end

  // Entry to issue next, registered for a short stage-1 select
  always_ff @(posedge clk) begin
    if (redirect_take && (tail == issue_next)) begin
      issue_address <= redirect_address;
    end else begin
      issue_address <= entry[issue_next[2:0]];
    end
  end

endmodule
