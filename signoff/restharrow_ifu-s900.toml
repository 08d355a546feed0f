# ============================================================================
# restharrow_ifu-s900.toml
# Sign-off configuration of the 900 MHz grade
# ============================================================================

include = ["signoff/restharrow_ifu.limits.toml", "signoff/restharrow_ifu.common.toml"]
design  = "design.json"
patience = 3

# Proved against the netlist synthesized at 1.1111 ns in the grade's own
# build folder
[files]
synth = "build/flow900/synth/restharrow_ifu.v"
def   = "build/flow900/final/restharrow_ifu.def"
gds   = "build/flow900/final/restharrow_ifu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# clk at 1.1111 ns. In shift the clocks stay at 10 ns, and the reset bypass
# and crossings keep the 770 MHz bound of 1298.7 ps (specification 6.5).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1111.1", SHIFT_BOUND = "1298.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1111.1", SHIFT_BOUND = "1298.7" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs clk at the grade's period
[power]
workload = "test=workload +period_ns=1.1111"

# ----------------------------------------------------------------------------
# Outline and pins of the 770 MHz database
# ----------------------------------------------------------------------------

# The grade drops into the same core floorplan with the same abstract pins
[frozen]
start  = "build/flow/final/restharrow_ifu.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz block takes the outline and pins of the 770 MHz database"

# ----------------------------------------------------------------------------
# Targets of the grade
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.1111

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The abstract views of the 900 MHz database that a top level reads, written
# by make handoff and committed by make views; GDS, netlist and parasitics
# stay in the build
[[rebuilt]]
committed = "views/900/*.lef"
built     = "build/handoff/900/*.lef"

[[rebuilt]]
committed = "views/900/*.lib"
built     = "build/handoff/900/*.lib"

[[rebuilt]]
committed = "views/900/*.sdc"
built     = "build/handoff/900/*.sdc"
