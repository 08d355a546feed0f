# ============================================================================
# Makefile
# Build and check targets of restharrow_ifu
# ============================================================================

include tools/tools.mk

.SECONDEXPANSION:

TOP          := restharrow_ifu
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The flow serves each grade with its clk period (ps), build folder and
# floorplan, and every grade is laid out on all layers from the RTL. Grade 770
# gives the 770 MHz database, from which the timing ECO makes the 800 MHz one
# (eco/eco.mk). Grade 900 is the 900 MHz database in the same outline. Grade
# c800 is the compact derivative at 800 MHz and grade rf800 the register-file
# derivative at 800 MHz, each in its own outline (FLOORPLAN); rf800 reads its
# own file list, which takes the bank wrapper of rtl/rf800. Every grade fixes
# its pins where the released abstract of its outline has them (PIN_LEF).
# SHIFT_BOUND bounds the asynchronous paths in shift mode, where the clocks
# run at 10 ns.
GRADE ?= 770

ifeq ($(GRADE),900)
BUILD         := build/flow900
CLK_PERIOD    := 1111.1
SHIFT_BOUND   := 1298.7
FLOORPLAN     := 770
PIN_LEF       := build/pins/$(TOP)_770.lef
SIGNOFF_NAME  := $(TOP)-s900
TIMING_PERIODS := 1111.1
else ifeq ($(GRADE),c800)
BUILD         := build/flowc800
CLK_PERIOD    := 1250
SHIFT_BOUND   := 1250
FLOORPLAN     := c800
PIN_LEF       := build/pins/$(TOP)_c800.lef
SIGNOFF_NAME  := $(TOP)-c800
TIMING_PERIODS := 1250
else ifeq ($(GRADE),rf800)
BUILD         := build/flowrf800
CLK_PERIOD    := 1250
SHIFT_BOUND   := 1250
FLOORPLAN     := rf800
PIN_LEF       := build/pins/$(TOP)_rf800.lef
SIGNOFF_NAME  := $(TOP)-rf800
TIMING_PERIODS := 1250
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_rf800.json"))["files"]))')
else ifeq ($(GRADE),770)
BUILD         := build/flow
CLK_PERIOD    := 1298.7
SHIFT_BOUND   := 1298.7
FLOORPLAN     := 770
PIN_LEF       := build/pins/$(TOP)_770.lef
SIGNOFF_NAME  := $(TOP)
TIMING_PERIODS := 1298.7 1250
else
$(error GRADE is 770, 900, c800 or rf800)
endif

# Outline, regions and starting utilization of the grade's floorplan
include flow/floorplans.mk

# The constraints read both from the environment of each command
GRADE_ENV     := CLK_PERIOD=$(CLK_PERIOD) SHIFT_BOUND=$(SHIFT_BOUND)

# The folders of the 900 MHz and derivative grades, which the 770 grade's
# targets also read
GRADE_900_BUILD  := build/flow900
GRADE_c800_BUILD := build/flowc800
GRADE_rf800_BUILD := build/flowrf800
SYNTH_DIR    := $(BUILD)/synth
RESULTS      := $(BUILD)/results/asap7/$(TOP)/base
LOGS         := $(BUILD)/logs/asap7/$(TOP)/base
FINAL        := $(BUILD)/final
RUN_TIMES    := $(CURDIR)/$(BUILD)/run_times.txt

empty        :=
space        := $(empty) $(empty)
comma        := ,

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
VT_FLAVOURS  := LVT RVT SLVT
MACROS       := fakeram_256x64 fakeram7_64x28 fakeregfile_128x64
SLOW_LIBS     = $(foreach flavour,$(VT_FLAVOURS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_$(flavour)_SS_nldm_2*.lib*)) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The 2025 copy of the fast SIMPLE library repeats the 2021 one
FAST_LIBS     = $(foreach flavour,$(VT_FLAVOURS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_$(flavour)_FF_nldm_2[12]*.lib*)) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) THREADS=$(THREADS) \
       FLOW_BUILD=$(BUILD) CLK_PERIOD=$(CLK_PERIOD) SHIFT_BOUND=$(SHIFT_BOUND) FLOORPLAN=$(FLOORPLAN) \
       $(if $(PIN_LEF),PIN_LEF=$(CURDIR)/$(PIN_LEF))

.PHONY: synth floorplan place check-place check-floorplan timing equivalence early FORCE \
        cts global-route route final gds image spares base-digest report-cts report-grt report-final scan-hold hold-padding hold-probe signoff own-checks model throughput-depth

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

# The settings of the named sections of flow/config.mk, as NAME|NAME
config_section = awk -v want='$(1)' 'previous ~ /^\# -+$$/ && /^\# [A-Z]/ { section = substr($$0, 3) } \
                     { previous = $$0 } section ~ "^(" want ")$$"' flow/config.mk

$(BUILD)/synth.key: FORCE
	$(call write_key, sha256sum $(RTL_FILES) tools/synth.tcl constraints/func.sdc; \
	                  echo $(VT_FLAVOURS) $(MACROS) $(CLK_PERIOD); $(SYNTH_VERSION) 2>&1 | head -1)

$(BUILD)/floorplan.key: $(SYNTH_DIR)/$(TOP).v $(PIN_LEF) FORCE
	$(call write_key, sha256sum $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/reset_synchronizers.txt \
	                  flow/floorplan.tcl flow/floorplans.mk flow/tapcell.tcl flow/anchors.tcl flow/pins.tcl flow/pins_fixed.tcl flow/pins_spread.tcl flow/pdn.tcl flow/scan.tcl \
	                  constraints/flow.sdc constraints/func.sdc $(PIN_LEF); echo $(CLK_PERIOD) $(SHIFT_BOUND) $(FLOORPLAN); \
	                  $(call config_section,Design|Libraries|Floorplan|Power grid); $(LAYOUT_VERSION) 2>&1 | head -1)

$(BUILD)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_key, cat $(BUILD)/floorplan.key; sha256sum flow/spares.tcl flow/spare_plan.tcl; \
	                  $(call config_section,Placement))

$(BUILD)/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call write_key, cat $(BUILD)/place.key; sha256sum flow/cts.tcl flow/post_cts.tcl flow/restitch.tcl; \
	                  $(call config_section,Timing repair|Clock tree))

$(BUILD)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call write_key, cat $(BUILD)/cts.key; sha256sum flow/global_route.tcl; $(call config_section,Global route))

$(BUILD)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	$(call write_key, cat $(BUILD)/grt.key; $(call config_section,Detailed route))

$(BUILD)/final.key: $(RESULTS)/5_route.odb FORCE
	$(call write_key, cat $(BUILD)/route.key; sha256sum flow/final_report.tcl; $(call config_section,Finish))

# ----------------------------------------------------------------------------
# Released pins
# ----------------------------------------------------------------------------

# The abstracts of release 1.6, whose signal pins each grade keeps
# (flow/pins_fixed.tcl), taken from that release's commit: the 770 MHz one
# for grades 770 and 900, and each derivative's own
PIN_COMMIT := 6494f06

build/pins/$(TOP)_%.lef:
	@mkdir -p $(@D)
	git show $(PIN_COMMIT):views/$*/$(TOP).lef > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(BUILD)/synth.key
	rm -rf $(SYNTH_DIR).new && mkdir -p $(SYNTH_DIR).new
	$(call timed, SYNTH_DIR=$(SYNTH_DIR).new PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CLK_PERIOD=$(CLK_PERIOD) \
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
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(BUILD)/cts.key
	$(call timed, $(ORFS) do-cts,cts)

global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(BUILD)/grt.key
	$(call timed, $(ORFS) do-5_1_grt,global-route)
	@grep -h "GRT-9010\|GRT-9041\|GRT-9012\|Total   " $(LOGS)/5_1_grt.log | tail -2

# Detailed route with its antenna repair, then fill
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(BUILD)/route.key
	$(call timed, $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	@grep -h "DRT-9910\|DRT-0199\|Violations left" $(LOGS)/5_2_route.log | tail -1

final: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v

$(RESULTS)/6_final.odb: $(BUILD)/final.key
	$(call timed, $(ORFS) do-finish,final)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(call timed, $(ORFS) do-gds,gds)

gds: $(FINAL)/$(TOP).gds

$(FINAL)/$(TOP).def: $(RESULTS)/6_final.odb flow/write_def.tcl
	@mkdir -p $(@D)
	ODB=$< DEF=$@ $(LAYOUT_CMD) flow/write_def.tcl > $(FINAL)/write_def.log 2>&1

$(FINAL)/$(TOP).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FINAL)/$(TOP).v: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

# ----------------------------------------------------------------------------
# Layout reports and picture
# ----------------------------------------------------------------------------

# Timing at both corners in both modes, the clock at the registers, cells
# and area: after the tree on placement estimates, on global routes, and
# extracted from the final layout. They read the stage's database as it
# stands and build nothing.
report-cts:   STAGE_ODB = $(RESULTS)/4_cts.odb
report-cts:   PARASITICS = placement
report-grt:   STAGE_ODB = $(RESULTS)/5_1_grt.odb
report-grt:   PARASITICS = global_route
report-final: STAGE_ODB = $(RESULTS)/6_final.odb
report-final: PARASITICS = extraction

report-cts report-grt report-final: report-%:
	@for mode in func shift; do \
	    $(GRADE_ENV) ODB=$(STAGE_ODB) STAGE=$* PARASITICS=$(PARASITICS) SDC=constraints/$$mode.sdc \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SPEF=$(BUILD)/$*.spef REPORT=$(BUILD)/report.$*.$$mode.txt \
	    $(LAYOUT_CMD) flow/report_layout.tcl > $(BUILD)/report.$*.$$mode.log 2>&1 || exit 1; \
	    cat $(BUILD)/report.$*.$$mode.txt; \
	done

# Hold of each scan chain link at the fast corner in shift mode, split into
# skew, data delay and hold time, with the link's own hold buffers taken out:
# on the tree before hold repair (placement estimates) and on the routed
# layout (extracted). Tables in $(BUILD)/scan_hold.*.csv, summaries after
# them; the margin of the summary is the flow's hold margin.
SCAN_HOLD_MARGIN = $(shell awk '$$2 == "HOLD_SLACK_MARGIN" { print $$4 }' flow/config.mk)

scan-hold: $(RESULTS)/6_final.odb
	@for stage in tree final; do \
	    if [ $$stage = tree ]; then odb=$(RESULTS)/4_1_cts_tree.odb; parasitics=placement; \
	    else odb=$(RESULTS)/6_final.odb; parasitics=extraction; fi; \
	    $(GRADE_ENV) ODB=$$odb PARASITICS=$$parasitics SPEF=$(BUILD)/scan_hold.$$stage.spef SDC=constraints/shift.sdc \
	    FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(BUILD)/scan_hold.$$stage.csv \
	    $(LAYOUT_CMD) flow/scan_hold.tcl > $(BUILD)/scan_hold.$$stage.log 2>&1 \
	        || { tail -5 $(BUILD)/scan_hold.$$stage.log; exit 1; }; \
	    echo "Scan hold at FF, shift mode, $$stage ($$parasitics):"; \
	    python3 flow/scan_hold_summary.py $(BUILD)/scan_hold.$$stage.csv $(SCAN_HOLD_MARGIN) || exit 1; \
	done

# Where the hold buffers go: the ends within HOLD_PADDING_REACH ps of zero
# hold slack on the tree before repair (placement estimates, flow SDC, both
# corners), and each buffer of hold repair after the tree and in the routed
# layout with the ends that it serves. Tables in $(BUILD)/hold_padding.*.csv,
# summary after them. Like the reports, it reads the databases as they stand.
HOLD_PADDING_REACH = 60

hold-padding:
	@for table in ends:tree buffers:cts buffers:final; do \
	    kind=$${table%%:*}; stage=$${table#*:}; \
	    case $$stage in \
	        tree)  odb=$(RESULTS)/4_1_cts_tree.odb; parasitics=placement ;; \
	        cts)   odb=$(RESULTS)/4_cts.odb; parasitics=placement ;; \
	        final) odb=$(RESULTS)/6_final.odb; parasitics=extraction ;; \
	    esac; \
	    $(GRADE_ENV) ODB=$$odb PARASITICS=$$parasitics TABLE=$$kind SLACK_MAX=$(HOLD_PADDING_REACH) \
	    SPEF=$(BUILD)/hold_padding.$$stage.spef SDC=constraints/flow.sdc CONSTRAINTS_DIR=constraints \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUT=$(BUILD)/hold_padding.$$kind.$$stage.csv \
	    $(LAYOUT_CMD) flow/hold_padding.tcl > $(BUILD)/hold_padding.$$kind.$$stage.log 2>&1 \
	        || { tail -5 $(BUILD)/hold_padding.$$kind.$$stage.log; exit 1; }; \
	done
	@python3 flow/hold_padding_summary.py $(SCAN_HOLD_MARGIN) $(HOLD_PADDING_REACH) $(BUILD)/hold_padding.ends.tree.csv \
	    $(BUILD)/hold_padding.buffers.cts.csv $(BUILD)/hold_padding.buffers.final.csv

# The repair on global routes replayed from the tree stage's database on a
# scratch copy (flow/hold_probe.tcl, by the flow's run target): setup repair,
# then hold repair with all its passes, with at most 4, 8 and 12, and with
# all after a delay cell on each end that 4 passes leave under the margin.
# Tables and logs in $(BUILD)/hold_probe; the flow's databases stay as they
# are. Five runs of about two minutes. The last table joins the first run's
# ends with the routed database's buffers from make hold-padding.
HOLD_PROBE_DIR  = $(abspath $(BUILD))/hold_probe
HOLD_PROBE_CELL = HB1xp67_ASAP7_75t_R
HOLD_PROBE_RUN  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(HOLD_PROBE_DIR)/work THREADS=$(THREADS) run RUN_SCRIPT=$(CURDIR)/flow/hold_probe.tcl \
                  HOLD_PROBE_REACH=$(HOLD_PADDING_REACH) HOLD_PROBE_PAD_CELL=$(HOLD_PROBE_CELL)

hold-probe:
	@rm -rf $(HOLD_PROBE_DIR) && mkdir -p $(HOLD_PROBE_DIR)/work/results/asap7/$(TOP)/base
	@cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(HOLD_PROBE_DIR)/work/results/asap7/$(TOP)/base/
	@for variant in all passes4 passes8 passes12 padded; do \
	    case $$variant in \
	        all|padded) args= ;; \
	        *) args="-max_passes $${variant#passes}" ;; \
	    esac; \
	    pad=; \
	    if [ $$variant = padded ]; then \
	        python3 flow/hold_probe_summary.py pad $(SCAN_HOLD_MARGIN) $(HOLD_PROBE_DIR)/passes4.after.csv \
	            > $(HOLD_PROBE_DIR)/pad.txt || exit 1; \
	        pad=$(HOLD_PROBE_DIR)/pad.txt; \
	    fi; \
	    $(HOLD_PROBE_RUN) HOLD_PROBE_ARGS="$$args" HOLD_PROBE_PAD=$$pad HOLD_PROBE_OUT=$(HOLD_PROBE_DIR)/$$variant \
	        > $(HOLD_PROBE_DIR)/$$variant.log 2>&1 || { tail -5 $(HOLD_PROBE_DIR)/$$variant.log; exit 1; }; \
	done
	@echo "Hold repair on global routes, replayed from the tree stage's database:"
	@python3 flow/hold_probe_summary.py table $(SCAN_HOLD_MARGIN) $(HOLD_PROBE_DIR) all passes4 passes8 passes12 padded
	@echo
	@python3 flow/hold_probe_summary.py served $(SCAN_HOLD_MARGIN) $(HOLD_PADDING_REACH) $(HOLD_PROBE_DIR)/all.before.csv \
	    $(BUILD)/hold_padding.buffers.cts.csv $(BUILD)/hold_padding.buffers.final.csv

# Every spare cell of the routed database with its master, place, cluster
# and use, for a metal-only change. It reads the database as it stands.
SPARE_ODB ?= $(RESULTS)/6_final.odb

spares:
	@ODB=$(SPARE_ODB) OUT=$(BUILD)/spares.txt $(LAYOUT_CMD) flow/spare_list.tcl > $(BUILD)/spares.log 2>&1 \
	    || { tail -5 $(BUILD)/spares.log; exit 1; }
	@grep -h "^Spares:" $(BUILD)/spares.log
	@awk 'NR > 1 { count[$$6] += 1; if ($$11 != "free") used += 1 } \
	      END { for (c in count) clusters += 1; printf "%d clusters, %d spares in use\n", clusters, used }' $(BUILD)/spares.txt

# A picture of the routed block for the documents
image: doc/layout.png

doc/layout.png: $(FINAL)/$(TOP).def flow/layout_image.tcl
	DEF=$< PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" SPARE_LIST=$(BUILD)/spares.txt QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/layout_image.tcl > $(BUILD)/layout_image.log 2>&1

# The 900 MHz and derivative databases, each from its own make call
.PHONY: image-900 image-c800 image-rf800

ifeq ($(GRADE),770)
image-900 image-c800 image-rf800: image-%: grade-%
	$(MAKE) --no-print-directory doc/layout_$*.png

doc/layout_900.png doc/layout_c800.png doc/layout_rf800.png: doc/layout_%.png: $$(GRADE_$$*_BUILD)/final/$(TOP).def flow/layout_image.tcl
	DEF=$< PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" $(if $(filter c800 rf800,$*),SPARE_LIST=$(GRADE_$*_BUILD)/spares.txt) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(GRADE_$*_BUILD)/layout_image.log 2>&1
endif

# Setup slack of each interface's input and output paths at SS in func,
# extracted, on the routed database of the grade. It reads the database as
# it stands.
PORT_SLACK_ODB ?= $(RESULTS)/6_final.odb

port-slack:
	@$(GRADE_ENV) ODB=$(PORT_SLACK_ODB) STAGE=$(notdir $(PORT_SLACK_ODB)) SDC=constraints/func.sdc \
	    SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(BUILD)/port_slack.spef \
	    REPORT=$(BUILD)/port_slack.txt $(LAYOUT_CMD) flow/port_slack.tcl > $(BUILD)/port_slack.log 2>&1 \
	    || { tail -5 $(BUILD)/port_slack.log; exit 1; }
	@cat $(BUILD)/port_slack.txt

.PHONY: port-slack

# Setup of the stitch loop at SS at 1.25 ns, from the registered version and
# micro-TLB result to the replay decision, with the ten worst ends of clk, on
# the placed (estimates, ideal clocks) and the routed (extracted) database of
# a grade. It reads the databases as they stand.
STITCH_LOOP_DIR := $(BUILD)/stitch_loop

stitch-loop:
	@mkdir -p $(STITCH_LOOP_DIR)
	@for entry in place:$(RESULTS)/3_place.odb:placement final:$(RESULTS)/6_final.odb:extraction; do \
	    stage=$${entry%%:*}; rest=$${entry#*:}; odb=$${rest%%:*}; parasitics=$${rest#*:}; \
	    if [ ! -f $$odb ]; then echo "Stitch loop: $$stage: no database yet ($$odb)"; continue; fi; \
	    ODB=$$odb STAGE=$$stage PARASITICS=$$parasitics SDC=constraints/func.sdc CLK_PERIOD=1250 \
	    SHIFT_BOUND=$(SHIFT_BOUND) SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SPEF=$(STITCH_LOOP_DIR)/$$stage.spef REPORT=$(STITCH_LOOP_DIR)/$$stage.txt \
	    BASE_GATE= PATCHED_GATE= PATCH_FLOP= \
	    $(LAYOUT_CMD) flow/stitch_loop.tcl > $(STITCH_LOOP_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(STITCH_LOOP_DIR)/$$stage.log; exit 1; }; \
	    sed -n '1,/^Startpoint/p' $(STITCH_LOOP_DIR)/$$stage.txt | grep -v "^Startpoint"; \
	    sed -n '/^Worst ends of clk/,$$p' $(STITCH_LOOP_DIR)/$$stage.txt; \
	done

.PHONY: stitch-loop

# Global-route usage of M2 to M7 in each floorplan region, from the guide
# lengths of the grade's global routes, with the router's own figures. It
# reads the database as it stands.
MACRO_HALO_UM = $(shell awk '$$2 == "MACRO_HALO_UM" { print $$4 }' flow/config.mk)

congestion:
	@MACRO_HALO_UM=$(MACRO_HALO_UM) REGION_WIDTHS="$(REGION_WIDTHS)" ODB=$(RESULTS)/5_1_grt.odb \
	    REPORT=$(BUILD)/congestion.txt $(LAYOUT_CMD) flow/congestion.tcl > $(BUILD)/congestion.log 2>&1 \
	    || { tail -5 $(BUILD)/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/5_1_grt.log | tail -n +2
	@grep -h "Tightest area" $(LOGS)/5_1_grt.log | tail -1
	@grep -h "exceed the adjusted capacity" $(LOGS)/5_1_grt.log | tail -1
	@echo "Guide length against track length, by region:"
	@cat $(BUILD)/congestion.txt

.PHONY: congestion

# Setup ends within PATH_GROUP_REACH ps of failing at SS, grouped by cause,
# on the placed (ideal clocks) and routed (extracted) database, in both modes.
# Tables in $(BUILD)/path_groups.*.csv. It reads the databases as they stand.
PATH_GROUP_REACH = 150

path-groups:
	@for entry in place:$(RESULTS)/3_place.odb:placement final:$(RESULTS)/6_final.odb:extraction; do \
	    stage=$${entry%%:*}; rest=$${entry#*:}; odb=$${rest%%:*}; parasitics=$${rest#*:}; \
	    for mode in func shift; do \
	        $(GRADE_ENV) ODB=$$odb STAGE=$$stage PARASITICS=$$parasitics SDC=constraints/$$mode.sdc \
	        SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SLACK_MAX=$(PATH_GROUP_REACH) \
	        SPEF=$(BUILD)/path_groups.$$stage.spef OUT=$(BUILD)/path_groups.$$stage.$$mode.csv \
	        REPORT=$(BUILD)/path_groups.$$stage.$$mode.txt \
	        $(LAYOUT_CMD) flow/path_groups.tcl > $(BUILD)/path_groups.$$stage.$$mode.log 2>&1 \
	            || { tail -5 $(BUILD)/path_groups.$$stage.$$mode.log; exit 1; }; \
	        cat $(BUILD)/path_groups.$$stage.$$mode.txt; \
	    done; \
	done

.PHONY: path-groups

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

# On the globally placed design, in both sign-off modes
check-place: $(RESULTS)/3_place.odb
	@for mode in func shift; do \
	    $(GRADE_ENV) ODB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$$mode.sdc LIBS="$(SLOW_LIBS)" \
	    $(LAYOUT_CMD) flow/check_place.tcl > $(BUILD)/check_place.$$mode.log 2>&1; status=$$?; \
	    grep -h "^Check:" $(BUILD)/check_place.$$mode.log; \
	    if grep -qi "not found" $(BUILD)/check_place.$$mode.log; then \
	        grep -hi "not found" $(BUILD)/check_place.$$mode.log; echo "Check: $$mode.sdc names objects that do not exist"; status=1; \
	    fi; \
	    test $$status -eq 0 || exit 1; \
	done

check-floorplan: $(BUILD)/$(TOP).place.def
	python3 checks/floorplan_check.py --def $< --netlist $(SYNTH_DIR)/$(TOP).v --config flow/config.mk \
	    --pdn flow/pdn.tcl --unscanned $(SYNTH_DIR)/reset_synchronizers.txt --platform $(PLATFORM_DIR) \
	    --die "$(FLOORPLAN_DIE)" --core "$(FLOORPLAN_CORE)" --utilization $(START_UTILIZATION) \
	    --aspect $(FLOORPLAN_ASPECT)

# Placed timing at the slow corner, at the grade's periods
timing: $(RESULTS)/3_place.odb
	@for period in $(TIMING_PERIODS); do \
	    ODB=$< CLK_PERIOD=$$period SHIFT_BOUND=$(SHIFT_BOUND) LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc \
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
	signoff run signoff/$(SIGNOFF_NAME).toml --early $<

# ----------------------------------------------------------------------------
# Protocol models and throughput at each trace buffer depth
# ----------------------------------------------------------------------------

model:
	sh model/murphi/run.sh

throughput-depth:
	python3 checks/throughput_depth.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The 800 MHz timing ECO on the routed database
include eco/eco.mk

# The project's own checks, beside those of the sign-off command
include checks/checks.mk

# Unit testbench of the register-file derivative's bank wrapper
include checks/bank_bench.mk

# Hand-off views of both databases
include flow/handoff.mk

# Endpoints that the reset pins reach, by mode
include flow/reset_reach.mk

# ----------------------------------------------------------------------------
# Other grades
# ----------------------------------------------------------------------------

# The 900 MHz database and the two derivatives, each built by a make call of
# its own, with its period and build folder
.PHONY: grade-900 grade-c800 grade-rf800 own-checks-900 own-checks-c800 own-checks-rf800

ifeq ($(GRADE),770)
grade-900 grade-c800 grade-rf800: grade-%:
	$(MAKE) --no-print-directory GRADE=$* THREADS=$(THREADS) $(GRADE_$*_BUILD)/final/$(TOP).def \
	    $(GRADE_$*_BUILD)/final/$(TOP).gds $(GRADE_$*_BUILD)/final/$(TOP).v

own-checks-900 own-checks-c800 own-checks-rf800: own-checks-%: grade-%
	$(MAKE) --no-print-directory GRADE=$* THREADS=$(THREADS) own-checks-grade
endif

# Every level from its sources to GDS, the ECO and the hand-off views, then
# the sign-off command on the five databases and the project's own checks;
# all run, and any failing fails the target. SIGNOFF_ARGS passes options to
# the sign-off command, such as --record or --release.
SIGNOFF_ARGS ?=

signoff: $(SYNTH_DIR)/$(TOP).v $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v \
         $(ECO_FINAL)/$(TOP).odb grade-900 grade-c800 grade-rf800 handoff
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)-eco800.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)-s900.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)-c800.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)-rf800.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	$(MAKE) --no-print-directory own-checks-900 || status=1; \
	$(MAKE) --no-print-directory own-checks-c800 || status=1; \
	$(MAKE) --no-print-directory own-checks-rf800 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Digest of the base databases
# ----------------------------------------------------------------------------

# The digest of each delivered routed database (every cell with its master,
# place and orientation, and the routed wires and vias), committed in base/
# by make base-digest and make base-digest-GRADE and checked among the own
# checks (digest-check), so that a rebuild shows that it gives the released
# database and a later metal-only change can start from it
DIGEST_RELEASE ?= 1.7
DIGEST_770_LABEL   := 770 MHz
DIGEST_800_LABEL   := 800 MHz
DIGEST_900_LABEL   := 900 MHz
DIGEST_c800_LABEL  := compact 800 MHz
DIGEST_rf800_LABEL := register-file 800 MHz

base-digest: $(FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).odb
	@mkdir -p base
	python3 checks/base_digest.py write --def $(FINAL)/$(TOP).def --out base/$(TOP)_770.digest \
	    --label "release $(DIGEST_RELEASE), $(DIGEST_770_LABEL)"
	python3 checks/base_digest.py write --def $(ECO_FINAL)/$(TOP).def --out base/$(TOP)_800.digest \
	    --label "release $(DIGEST_RELEASE), $(DIGEST_800_LABEL)"

.PHONY: base-digest-900 base-digest-c800 base-digest-rf800 digest-check

ifeq ($(GRADE),770)
base-digest-900 base-digest-c800 base-digest-rf800: base-digest-%: grade-%
	python3 checks/base_digest.py write --def $(GRADE_$*_BUILD)/final/$(TOP).def --out base/$(TOP)_$*.digest \
	    --label "release $(DIGEST_RELEASE), $(DIGEST_$*_LABEL)"
endif

DIGEST_DEF  ?= $(FINAL)/$(TOP).def
DIGEST_NAME ?= $(GRADE)

digest-check: $(DIGEST_DEF)
	python3 checks/base_digest.py check --def $< --digest base/$(TOP)_$(DIGEST_NAME).digest
