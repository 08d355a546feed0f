# ============================================================================
# reset_reach.mk
# Endpoints of the reset pins in each mode
# ============================================================================

# Included by the Makefile after its own variables, which the rule below
# reads when it is parsed

RESET_REACH_DIR   ?= $(BUILD)/reset_reach
RESET_REACH_MODES := func shift flow

.PHONY: reset-reach

# Every endpoint that rst_n and reg_rst_n reach on the routed database, with
# what times it and its slack: in both sign-off modes and under the layout's
# constraints, which leave the scan controls free. Tables in
# $(RESET_REACH_DIR)/MODE.txt, counts after them. Like the layout reports it
# reads the database as it stands and builds nothing.
reset-reach:
	@mkdir -p $(RESET_REACH_DIR)
	@for mode in $(RESET_REACH_MODES); do \
	    ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef MODE=$$mode \
	    SDC=constraints/$$mode.sdc CONSTRAINTS_DIR=constraints \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" REPORT=$(RESET_REACH_DIR)/$$mode.txt \
	    $(LAYOUT_CMD) flow/reset_reach.tcl > $(RESET_REACH_DIR)/$$mode.log 2>&1 \
	        || { tail -5 $(RESET_REACH_DIR)/$$mode.log; exit 1; }; \
	    sed '/^mode /,$$d' $(RESET_REACH_DIR)/$$mode.txt; \
	done
