# ============================================================================
# restharrow_ifu-rf800.toml
# Sign-off configuration of the register-file 800 MHz derivative
# ============================================================================

include = ["signoff/restharrow_ifu-rf800.limits.toml", "signoff/restharrow_ifu.common.toml"]
design  = "design_rf800.json"
patience = 3

# Laid out with its own bank wrapper in its own outline, and proved against
# the netlist synthesized at 1.25 ns in its own build folder
[files]
synth = "build/flowrf800/synth/restharrow_ifu.v"
def   = "build/flowrf800/final/restharrow_ifu.def"
gds   = "build/flowrf800/final/restharrow_ifu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# clk at 1.25 ns. The reset bypass and the crossings are bounded to 1.25 ns
# in both modes, as in the 800 MHz database of 1.3.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1250", SHIFT_BOUND = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1250", SHIFT_BOUND = "1250" }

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

# The workload runs clk at the derivative's period
[power]
workload = "test=workload +period_ns=1.25"

# ----------------------------------------------------------------------------
# Ports of the 770 MHz database
# ----------------------------------------------------------------------------

# The outline and the pins' places are the derivative's own; its port list
# is that of the 770 MHz database
[frozen]
start  = "build/flow/final/restharrow_ifu.def"
keep   = ["ports"]
reason = "the derivative keeps the port list of the 770 MHz database in its own outline"

# ----------------------------------------------------------------------------
# Targets of the derivative
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.25

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The abstract views of the derivative that a top level reads, written by
# make handoff and committed by make views; GDS, netlist and parasitics stay
# in the build
[[rebuilt]]
committed = "views/rf800/*.lef"
built     = "build/handoff/rf800/*.lef"

[[rebuilt]]
committed = "views/rf800/*.lib"
built     = "build/handoff/rf800/*.lib"

[[rebuilt]]
committed = "views/rf800/*.sdc"
built     = "build/handoff/rf800/*.sdc"
