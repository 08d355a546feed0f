// ============================================================================
// ifu_ram_bank.sv
// Code buffer bank of the register-file derivative, two 128x64 register files
// ============================================================================

// The same module, ports and cycle behaviour as the 256x64 bank of the other
// databases (specification, section 6.7). Row bit 7 (set bit 5) picks the
// half: half h holds rows 128h to 128h+127 in one register file. A read
// enables only the addressed half, and the half bit is registered with it,
// so that in the cycle after the read the 2:1 select passes that half's data,
// since an unread register file drives X (section 4.3). A write fills the
// addressed half's whole row: its 64 mask pins follow the half's write
// enable. The caller never reads and writes a bank in one cycle.

module ifu_ram_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read;
  logic        half_q;
  logic [63:0] half_data [2];

  assign read = enable & ~write;

  // The half bit of the last read selects its data in the cycle after
  always_ff @(posedge clk) begin
    if (read) begin
      half_q <= address[7];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic selected;
    logic write_half;

    assign selected   = address[7] == 1'(h);
    assign write_half = enable & write & selected;

    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read & selected),
      .raddr_in  (address[6:0]),
      .rdata_out (half_data[h]),
      .wen_in    (write_half),
      .waddr_in  (address[6:0]),
      .wdata_in  (write_data),
      .wmask_in  ({64{write_half}})
    );
  end

  assign read_data = half_q ? half_data[1] : half_data[0];

endmodule
