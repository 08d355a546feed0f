# ============================================================================
# restharrow_ifu.common.toml
# Sign-off entries shared by the 770 and 800 MHz databases
# ============================================================================

# ----------------------------------------------------------------------------
# Ports outside the interface budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*rst_n"              # asynchronous, bounded by set_max_delay
input_pct = [0, 0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name       = "scan_*"             # chain ends, timed in func so that none is open
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "*"                  # scan shift at 10 ns
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name    = "*"                     # clocks, scan_en and test_mode
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin reaches only the two-flop synchronizers of both domains"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode selects the reset pins past the synchronizers, so that scan controls the reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_bridge.request_level", "u_csr_bridge.ack_level", "u_csr_bridge.armed"]
reason = "four-phase request and acknowledge levels of the register bridge, two flops each way"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_bridge.held_*", "u_csr_bridge.response_*"]
reason = "address, write data and response are held stable while the request or acknowledge level is up"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["snoop_address[0]", "snoop_address[1]", "snoop_address[2]", "snoop_address[3]", "snoop_address[4]", "snoop_address[5]", "snoop_address[6]", "snoop_address[7]", "snoop_address[8]", "snoop_address[9]", "snoop_address[10]", "snoop_address[11]"]
reason = "a snoop acts on the whole 4 KB page, so the byte offset of the store is not used"

# ----------------------------------------------------------------------------
# STITCH_CONTROL testbench
# ----------------------------------------------------------------------------

# The register and bypass of release 1.3, which the locked testbench does not
# reach. The RTL and the macro models are added by the sign-off run, and
# stitch_control_runs.svh is included from bench/.
[[extra_bench]]
top      = "stitch_control_tb"
files    = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/ifu_tb_pkg.sv", "bench/stitch_control_tb.sv"]
plusargs = ["+test=registers", "+test=bypass", "+test=stale", "+test=midstream", "+test=release", "+test=figures"]
