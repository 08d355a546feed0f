# ============================================================================
# checks.mk
# Simulator command of the project's own checks
# ============================================================================

# Four-state simulation; the check fills in {top} and {files}
SIM_FOUR_STATE = poppy sim --threads $(THREADS) --top {top} -f {files}
