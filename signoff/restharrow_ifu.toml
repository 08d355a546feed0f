# ============================================================================
# restharrow_ifu.toml
# Sign-off configuration of the 770 MHz database
# ============================================================================

include = ["signoff/restharrow_ifu.limits.toml", "signoff/restharrow_ifu.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/restharrow_ifu.v"
def   = "build/flow/final/restharrow_ifu.def"
gds   = "build/flow/final/restharrow_ifu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The abstract views of the 770 MHz database that a top level reads, written
# by make handoff and committed by make views; GDS, netlist and parasitics
# stay in the build
[[rebuilt]]
committed = "views/770/*.lef"
built     = "build/handoff/770/*.lef"

[[rebuilt]]
committed = "views/770/*.lib"
built     = "build/handoff/770/*.lib"

[[rebuilt]]
committed = "views/770/*.sdc"
built     = "build/handoff/770/*.sdc"
