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
