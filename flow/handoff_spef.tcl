# ============================================================================
# handoff_spef.tcl
# Extracted parasitics of a routed database
# ============================================================================

read_db $::env(ODB)

# The platform's rules hold one process corner, so the file is the same at
# every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
