# ============================================================================
# eco.mk
# 800 MHz timing ECO rounds on the routed database
# ============================================================================

ECO_DIR      := build/eco
ECO_RESULTS  := $(ECO_DIR)/results/asap7/$(TOP)/base
ECO_FINAL    := $(ECO_DIR)/final
ECO_PERIOD   := 1250

# Moves of each round: size (sizing and threshold swaps), buffer (the same
# with buffering) or hold (hold repair)
ECO_ROUNDS         := 1 2
ECO_ROUND_1_MOVES  := size
ECO_ROUND_2_MOVES  := hold

# Slack that each round aims to keep in hand over its own extraction
ECO_SETUP_MARGIN   := 5
ECO_HOLD_MARGIN    := 10

ECO_LAST     := $(lastword $(ECO_ROUNDS))

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR) THREADS=$(THREADS) \
           CLK_PERIOD=$(ECO_PERIOD)

.PHONY: eco eco-final

# ----------------------------------------------------------------------------
# Start: the routed 770 MHz database
# ----------------------------------------------------------------------------

$(ECO_DIR)/eco.key: $(RESULTS)/6_final.odb FORCE
	$(call write_key, sha256sum $(RESULTS)/6_final.odb eco/round.tcl constraints/flow.sdc constraints/func.sdc \
	                  flow/global_route.tcl; \
	                  echo $(ECO_PERIOD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN); \
	                  $(foreach round,$(ECO_ROUNDS),echo $(round) $(ECO_ROUND_$(round)_MOVES);) \
	                  $(LAYOUT_VERSION) 2>&1 | head -1)

$(ECO_DIR)/eco_0.odb: $(ECO_DIR)/eco.key
	rm -f $(ECO_DIR)/eco_*.odb $(ECO_DIR)/eco_*.txt $(ECO_DIR)/start_cells.txt
	cp $(RESULTS)/6_final.odb $@

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Slack of the start and of each round by mode, at the ECO's period
define eco_mode_reports
	@for mode in func shift; do \
	    ODB=$(1) STAGE=$(2) PARASITICS=extraction SDC=constraints/$$mode.sdc CLK_PERIOD=$(ECO_PERIOD) \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SPEF=$(ECO_DIR)/$(2).spef REPORT=$(ECO_DIR)/$(2).$$mode.txt \
	    $(LAYOUT_CMD) flow/report_layout.tcl > $(ECO_DIR)/$(2).$$mode.log 2>&1 || exit 1; \
	    grep -h "setup_\|hold_" $(ECO_DIR)/$(2).$$mode.txt | sed "s/^/$$mode /"; \
	done
endef

$(ECO_DIR)/eco_0.func.txt: $(ECO_DIR)/eco_0.odb
	$(call eco_mode_reports,$<,eco_0)

define eco_round
$(ECO_DIR)/eco_$(1).odb: $(ECO_DIR)/eco_$(2).odb
	$$(call timed, $$(ORFS_ECO) run RUN_SCRIPT=$$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=eco_$(1) \
	    PROJECT_DIR=$$(CURDIR) ECO_ROUND=$(1) ECO_MOVES="$$(ECO_ROUND_$(1)_MOVES)" \
	    ECO_IN=$$(CURDIR)/$$< ECO_OUT=$$(CURDIR)/$$@.new ECO_SDC=$$(CURDIR)/$(ECO_DIR)/eco_$(1).sdc \
	    ECO_REPORT=$$(CURDIR)/$(ECO_DIR)/eco_$(1).txt ECO_SPEF=$$(CURDIR)/$(ECO_DIR)/eco.spef \
	    ECO_START_CELLS=$$(CURDIR)/$(ECO_DIR)/start_cells.txt \
	    ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
	    ECO_EDITS_TCL=$$(CURDIR)/$$(ECO_EDITS_TCL) \
	    > $(ECO_DIR)/eco_$(1).log 2>&1 || { tail -5 $(ECO_DIR)/eco_$(1).log; false; },eco-round-$(1))
	@grep -h "WNS\|touched\|SLVT" $(ECO_DIR)/eco_$(1).txt
	$$(call eco_mode_reports,$$@.new,eco_$(1))
	mv $$@.new $$@
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

# ----------------------------------------------------------------------------
# Finish, GDS and final views
# ----------------------------------------------------------------------------

# The last round's database stands in for the routed stage of the flow,
# whose finish and GDS steps then run unchanged
$(ECO_RESULTS)/6_final.odb: $(ECO_DIR)/eco_$(ECO_LAST).odb
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(ECO_DIR)/eco_$(ECO_LAST).sdc $(ECO_RESULTS)/5_route.sdc
	$(call timed, $(ORFS_ECO) do-finish do-gds > $(ECO_DIR)/finish.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/finish.log; false; },eco-finish)

$(ECO_FINAL)/$(TOP).odb: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	ODB=$< DEF=$(ECO_FINAL)/$(TOP).def $(LAYOUT_CMD) flow/write_def.tcl > $(ECO_FINAL)/write_def.log 2>&1

eco eco-final: $(ECO_FINAL)/$(TOP).odb $(ECO_DIR)/eco_0.func.txt
