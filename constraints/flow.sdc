# ============================================================================
# flow.sdc
# Layout constraints: functional, with scan controls free
# ============================================================================

# Scan controls free
# The layout flow leaves scan_en and test_mode free, so that the shift paths
# between scan flops get hold repair beside the functional ones. Sign-off
# holds them in each mode by case analysis.
set scan_controls free
source $::env(CONSTRAINTS_DIR)/func.sdc

# Slew in hand
# Repair keeps every slew 40 ps under the libraries' 320 ps at SS. A hold
# cell that repair put on three macro pins, within the limit on global
# routes, came out at 347 ps once extracted (run 26).
set_max_transition 280 [current_design]
