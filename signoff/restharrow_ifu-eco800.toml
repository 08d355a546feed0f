# ============================================================================
# restharrow_ifu-eco800.toml
# Sign-off configuration of the 800 MHz ECO database
# ============================================================================

include = ["signoff/restharrow_ifu.limits.toml", "signoff/restharrow_ifu.common.toml"]
design  = "design.json"
patience = 3

# The patched netlist is proved against the netlist synthesized at
# 1.2987 ns from the 1.3 RTL, as at 770 MHz
[files]
synth = "build/flow/synth/restharrow_ifu.v"
def   = "build/eco/final/restharrow_ifu.def"
gds   = "build/eco/final/restharrow_ifu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# clk at 1.25 ns; reg_clk and the shift clocks keep their periods
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1250" }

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

# The workload runs clk at the ECO's period
[power]
workload = "test=workload +period_ns=1.25"

# ----------------------------------------------------------------------------
# Frozen against the 1.2 base of this clock
# ----------------------------------------------------------------------------

# The 800 MHz base is release 1.2's ECO database, which the timing ECO made
# from the 770 MHz one; the patch is the same as at 770 MHz
[frozen]
start  = "build/base/source/build/eco/final/restharrow_ifu.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "release 1.3 is a metal-only change on the spare cells of the 1.2 base"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.25

# 3% of the 56,453 placed instances of the 770 MHz database, without fill and
# taps; against the 1.2 base it counts the cells that the patch touched
[[goal]]
figure = "eco_touched_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 1693

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The abstract views of the 800 MHz database that a top level reads, written
# by make handoff and committed by make views; GDS, netlist and parasitics
# stay in the build
[[rebuilt]]
committed = "views/800/*.lef"
built     = "build/handoff/800/*.lef"

[[rebuilt]]
committed = "views/800/*.lib"
built     = "build/handoff/800/*.lib"

[[rebuilt]]
committed = "views/800/*.sdc"
built     = "build/handoff/800/*.sdc"
