# ============================================================================
# Makefile
# Build and check targets of restharrow_ifu
# ============================================================================

include tools/tools.mk

TOP          := restharrow_ifu
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        := build/flow
SYNTH_DIR    := $(BUILD)/synth
RESULTS      := $(BUILD)/results/asap7/$(TOP)/base
RUN_TIMES    := $(CURDIR)/$(BUILD)/run_times.txt

empty        :=
space        := $(empty) $(empty)
comma        := ,

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
VT_FLAVOURS  := LVT RVT SLVT
MACROS       := fakeram_256x64 fakeram7_64x28 fakeregfile_128x64
SLOW_LIBS     = $(foreach flavour,$(VT_FLAVOURS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_$(flavour)_SS_nldm_2*.lib*)) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) THREADS=$(THREADS)

.PHONY: synth floorplan place check-place check-floorplan timing equivalence early FORCE

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes; a key file is
# rewritten only then, so its date follows its content.
define write_key
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(RUN_TIMES); exit $$status
endef

config_before_placement = awk '/^\# Placement$$/ { exit } { print }' flow/config.mk
config_placement        = awk 'found; /^\# Placement$$/ { found = 1 }' flow/config.mk

$(BUILD)/synth.key: FORCE
	$(call write_key, sha256sum $(RTL_FILES) tools/synth.tcl constraints/func.sdc; \
	                  echo $(VT_FLAVOURS) $(MACROS); $(SYNTH_VERSION) 2>&1 | head -1)

$(BUILD)/floorplan.key: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call write_key, sha256sum $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/reset_synchronizers.txt \
	                  flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
	                  constraints/flow.sdc constraints/func.sdc; \
	                  $(config_before_placement); $(LAYOUT_VERSION) 2>&1 | head -1)

$(BUILD)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_key, cat $(BUILD)/floorplan.key; $(config_placement))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(BUILD)/synth.key
	rm -rf $(SYNTH_DIR).new && mkdir -p $(SYNTH_DIR).new
	$(call timed, SYNTH_DIR=$(SYNTH_DIR).new PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    VT_FLAVOURS="$(VT_FLAVOURS)" MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" \
	    SYNTH_SDC=constraints/func.sdc $(SYNTH_CMD) > $(SYNTH_DIR).new/synth.log 2>&1 \
	    || { tail -5 $(SYNTH_DIR).new/synth.log; false; },synth)
	rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).new $(SYNTH_DIR)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.key
	$(call timed, $(ORFS) do-yosys do-1_synth do-floorplan,floorplan)

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(BUILD)/place.key
	$(call timed, $(ORFS) do-place,place)

$(BUILD)/$(TOP).place.def: $(RESULTS)/3_place.odb
	ODB=$< DEF=$@ $(LAYOUT_CMD) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

# On the globally placed design, in both sign-off modes
check-place: $(RESULTS)/3_place.odb
	@for mode in func shift; do \
	    ODB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$$mode.sdc LIBS="$(SLOW_LIBS)" \
	    $(LAYOUT_CMD) flow/check_place.tcl > $(BUILD)/check_place.$$mode.log 2>&1; status=$$?; \
	    grep -h "^Check:" $(BUILD)/check_place.$$mode.log; \
	    if grep -qi "not found" $(BUILD)/check_place.$$mode.log; then \
	        grep -hi "not found" $(BUILD)/check_place.$$mode.log; echo "Check: $$mode.sdc names objects that do not exist"; status=1; \
	    fi; \
	    test $$status -eq 0 || exit 1; \
	done

check-floorplan: $(BUILD)/$(TOP).place.def
	python3 checks/floorplan_check.py --def $< --netlist $(SYNTH_DIR)/$(TOP).v --config flow/config.mk \
	    --pdn flow/pdn.tcl --unscanned $(SYNTH_DIR)/reset_synchronizers.txt --platform $(PLATFORM_DIR)

# Placed timing at the slow corner, at the 770 and 800 MHz periods
timing: $(RESULTS)/3_place.odb
	@for period in 1298.7 1250; do \
	    ODB=$< CLK_PERIOD=$$period LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(BUILD)/timing.$$period.txt \
	    $(LAYOUT_CMD) flow/report_timing.tcl > $(BUILD)/timing.$$period.log 2>&1 || exit 1; \
	    grep -h "^Timing:" $(BUILD)/timing.$$period.txt; \
	done

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(RESULTS)/3_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	ODB=$< NETLIST=$(EQUIV_DIR)/in/placed.v $(LAYOUT_CMD) flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	    -e '/^module $(TOP) *(/,/);/{/^\s*scan_out,\s*$$/d; s/\<scan_out\>, *//}' $(EQUIV_DIR)/in/placed.v > $(EQUIV_DIR)/in/net.v
	$(EQUIV_REF_CMD) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|[$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]|' \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(call timed, (cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) job.yaml > check.log 2>&1; \
	    status=$$?; tail -3 check.log; exit $$status),equivalence)

# ----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------------

early: $(BUILD)/$(TOP).place.def
	signoff run signoff/$(TOP).toml --early $<
