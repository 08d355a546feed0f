# ============================================================================
# restharrow_ifu-eco800.toml
# Sign-off configuration of the 800 MHz ECO database
# ============================================================================

include = ["signoff/restharrow_ifu.limits.toml", "signoff/restharrow_ifu.common.toml"]
design  = "design.json"
patience = 3

# The ECO netlist is proved against the routed 770 MHz one, scan included
[files]
synth = "build/flow/final/restharrow_ifu.v"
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
stage  = "synthesis"
reason = "scan flops and chains come with the routed 770 MHz netlist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs clk at the ECO's period
[power]
workload = "test=workload +period_ns=1.25"

# ----------------------------------------------------------------------------
# Frozen against the routed 770 MHz database
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/restharrow_ifu.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO may only size, swap threshold voltages, buffer and move cells"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.25

# 3% of the 56,453 placed instances of the 770 MHz database of release 1.0,
# without fill and taps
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
