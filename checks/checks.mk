# ============================================================================
# checks.mk
# Targets of the project's own checks
# ============================================================================

# Included by the Makefile after its own variables, which the rules below
# read when they are parsed

include tools/checks.mk

CHECKS_DIR    := build/checks$(filter-out 770,$(GRADE))
CHECK_MODELS  := $(sort $(wildcard tb/models/*.sv))
CELL_LIBS      = $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SLOW_LIBS))

# The routed database once it exists, else the placed one
CHECK_STAGE   ?= $(if $(wildcard $(FINAL)/$(TOP).def),final,place)
CHECK_DEF     ?= $(if $(filter final,$(CHECK_STAGE)),$(FINAL)/$(TOP).def,$(BUILD)/$(TOP).place.def)
CHECK_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(FINAL)/$(TOP).v,$(CHECKS_DIR)/place/$(TOP).v)

# The 770 MHz database has the lower SLVT limit, and the ECO's takes 800
VT_DATABASE   ?= 770
ECO_ODB       ?= $(RESULTS)/6_final.odb

OWN_CHECK_TARGETS := scan-shift reset-x utilization vt-share check-floorplan eco-forecast throughput-depth digest-check

.PHONY: $(OWN_CHECK_TARGETS) own-checks own-checks-eco

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

$(CHECKS_DIR)/place/$(TOP).v: $(RESULTS)/3_place.odb
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(LAYOUT_CMD) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

scan-shift: $(CHECK_NETLIST)
	python3 checks/scan_shift.py --netlist $< --libs $(CELL_LIBS) --models $(CHECK_MODELS) \
	    --work $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE) --threads $(THREADS)

# ----------------------------------------------------------------------------
# Control outputs after reset, in four states
# ----------------------------------------------------------------------------

reset-x: $(SYNTH_DIR)/$(TOP).v
	python3 checks/reset_x.py --simulator '$(SIM_FOUR_STATE)' --testbench checks/reset_x_tb.sv \
	    --models $(CHECK_MODELS) --rtl $(RTL_FILES) --netlist $< --libs $(CELL_LIBS) \
	    --work $(CHECKS_DIR)/reset_x

# ----------------------------------------------------------------------------
# Utilization and threshold voltages
# ----------------------------------------------------------------------------

UTILIZATION_DEF ?= $(CHECK_DEF)
UTILIZATION_PLACE_DEF ?= $(BUILD)/$(TOP).place.def

utilization: $(UTILIZATION_DEF) $(UTILIZATION_PLACE_DEF) $(SYNTH_DIR)/$(TOP).v
	python3 checks/utilization.py --def $< --place-def $(UTILIZATION_PLACE_DEF) \
	    --netlist $(SYNTH_DIR)/$(TOP).v --platform $(PLATFORM_DIR) \
	    --target $(START_UTILIZATION) --region-widths "$(REGION_WIDTHS)" \
	    --halo $(MACRO_HALO_UM)

vt-share: $(CHECK_DEF)
	python3 checks/vt_share.py --def $< --platform $(PLATFORM_DIR) --database $(VT_DATABASE)

# ----------------------------------------------------------------------------
# Vectorless power and static IR drop
# ----------------------------------------------------------------------------

# A quick reading on a grade's routed database, beside the sign-off command's
# workload figures: at the typical corner with the macros' estimates of the
# locked limits (mW), against the locked limit of 3% a rail
POWER_IR_MACRO_MW ?= fakeram_256x64 3.0 fakeram7_64x28 1.0 fakeregfile_128x64 1.5
POWER_IR_LIMIT    ?= 3
POWER_IR_ODB      ?= $(RESULTS)/6_final.odb

.PHONY: power-ir

power-ir: $(POWER_IR_ODB)
	@mkdir -p $(CHECKS_DIR)/power_ir
	@$(GRADE_ENV) ODB=$< LIBS="$(TYPICAL_LIBS)" SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_MW="$(POWER_IR_MACRO_MW)" LIMIT_PCT=$(POWER_IR_LIMIT) VOLTS=0.7 WORK=$(abspath $(CHECKS_DIR)/power_ir) \
	    REPORT=$(CHECKS_DIR)/power_ir/report.txt $(LAYOUT_CMD) checks/power_ir.tcl > $(CHECKS_DIR)/power_ir/run.log 2>&1; \
	    status=$$?; \
	    if [ -f $(CHECKS_DIR)/power_ir/report.txt ] && grep -q "^CHECK power_ir" $(CHECKS_DIR)/power_ir/report.txt; then \
	        cat $(CHECKS_DIR)/power_ir/report.txt; \
	    else \
	        tail -3 $(CHECKS_DIR)/power_ir/run.log; \
	        echo "CHECK power_ir FAIL could not run (see $(CHECKS_DIR)/power_ir/run.log)"; status=1; \
	    fi; \
	    exit $$status

# ----------------------------------------------------------------------------
# Touch forecast of the 800 MHz ECO
# ----------------------------------------------------------------------------

eco-forecast: $(ECO_ODB)
	@mkdir -p $(CHECKS_DIR)/eco_forecast
	@ODB=$< LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORT=$(CHECKS_DIR)/eco_forecast/forecast.txt \
	    $(LAYOUT_CMD) checks/eco_forecast.tcl > $(CHECKS_DIR)/eco_forecast/run.log 2>&1; status=$$?; \
	    if grep -q "^endpoint " $(CHECKS_DIR)/eco_forecast/run.log; then \
	        sed -n '/^endpoint /,$$p' $(CHECKS_DIR)/eco_forecast/run.log; \
	    elif ! grep "^CHECK" $(CHECKS_DIR)/eco_forecast/run.log; then \
	        tail -3 $(CHECKS_DIR)/eco_forecast/run.log; \
	        echo "CHECK eco_forecast FAIL could not run (see $(CHECKS_DIR)/eco_forecast/run.log)"; status=1; \
	    fi; \
	    exit $$status

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

# Each runs whatever the others give, and any failure fails the target
own-checks:
	@status=0; \
	for target in $(OWN_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# The 800 MHz database: scan shift on its netlist, utilization, SLVT share
# and its digest
ECO_CHECK_TARGETS := scan-shift utilization vt-share digest-check

own-checks-eco: $(ECO_FINAL)/$(TOP).odb
	@status=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target CHECK_STAGE=eco \
	        CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v \
	        UTILIZATION_DEF=$(ECO_FINAL)/$(TOP).def VT_DATABASE=800 \
	        DIGEST_DEF=$(ECO_FINAL)/$(TOP).def DIGEST_NAME=800 || status=1; \
	done; \
	exit $$status

# The 900 MHz and derivative grades, each in its own make call (GRADE=900,
# c800 or rf800): scan shift on its netlist, reset state, utilization, SLVT
# share, floorplan and its digest
GRADE_CHECK_TARGETS := scan-shift reset-x utilization vt-share check-floorplan digest-check

.PHONY: own-checks-grade

own-checks-grade:
	@status=0; \
	for target in $(GRADE_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target VT_DATABASE=$(GRADE) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Digest of the released base database, tried on a moved cell
# ----------------------------------------------------------------------------

BASE_DIGEST_DEF  ?= $(FINAL)/$(TOP).def
BASE_DIGEST_WORK ?= $(CHECKS_DIR)/base_digest

.PHONY: base-digest-test

base-digest-test: $(BASE_DIGEST_DEF)
	sh checks/base_digest_test.sh $< $(BASE_DIGEST_WORK)
