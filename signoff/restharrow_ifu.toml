# ============================================================================
# restharrow_ifu.toml
# Sign-off configuration of the 770 MHz database
# ============================================================================

include = ["signoff/restharrow_ifu.limits.toml", "signoff/restharrow_ifu.common.toml"]
design  = "design.json"
patience = 3

# The patched netlist is proved against the netlist synthesized at
# 1.2987 ns from the 1.3 RTL, which the 900 MHz grade leaves as it is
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
# Frozen against the 1.2 base of this clock
# ----------------------------------------------------------------------------

# The base is rebuilt from release 1.2's commit and checked against its
# digest before the patch (flow/patch.mk)
[frozen]
start  = "build/base/source/build/flow/final/restharrow_ifu.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "release 1.3 is a metal-only change on the spare cells of the 1.2 base"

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
