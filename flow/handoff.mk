# ============================================================================
# handoff.mk
# Hand-off views of every delivered database
# ============================================================================

# Included by the Makefile after its own variables, which the rules below
# read when they are parsed

HANDOFF            := build/handoff

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The routed databases, their GDS, their clk periods and their shift-mode
# bounds (ps)
HANDOFF_770_ODB    ?= $(RESULTS)/6_final.odb
HANDOFF_770_GDS    ?= $(FINAL)/$(TOP).gds
HANDOFF_770_PERIOD ?= 1298.7
HANDOFF_770_BOUND  ?= 1298.7

HANDOFF_800_ODB    ?= build/eco/final/$(TOP).odb
HANDOFF_800_GDS    ?= build/eco/final/$(TOP).gds
HANDOFF_800_PERIOD ?= 1250
HANDOFF_800_BOUND  ?= 1250

HANDOFF_900_ODB    ?= $(GRADE_900_BUILD)/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_900_GDS    ?= $(GRADE_900_BUILD)/final/$(TOP).gds
HANDOFF_900_PERIOD ?= 1111.1
HANDOFF_900_BOUND  ?= 1298.7

HANDOFF_c800_ODB    ?= $(GRADE_c800_BUILD)/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_c800_GDS    ?= $(GRADE_c800_BUILD)/final/$(TOP).gds
HANDOFF_c800_PERIOD ?= 1250
HANDOFF_c800_BOUND  ?= 1250

HANDOFF_rf800_ODB    ?= $(GRADE_rf800_BUILD)/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_rf800_GDS    ?= $(GRADE_rf800_BUILD)/final/$(TOP).gds
HANDOFF_rf800_PERIOD ?= 1250
HANDOFF_rf800_BOUND  ?= 1250

HANDOFF_DATABASES  := 770 800 900 c800 rf800

# The name of each database in the views' headers
HANDOFF_770_NAME   := 770 MHz
HANDOFF_800_NAME   := 800 MHz
HANDOFF_900_NAME   := 900 MHz
HANDOFF_c800_NAME  := compact 800 MHz
HANDOFF_rf800_NAME := register-file 800 MHz

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# The macros have one typical view, which every corner reads
HANDOFF_MACRO_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TYPICAL_LIBS        = $(foreach flavour,$(VT_FLAVOURS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_$(flavour)_TT_nldm_2*.lib*)) \
                      $(HANDOFF_MACRO_LIBS)

HANDOFF_LIBS_ss     = $(SLOW_LIBS)
HANDOFF_LIBS_tt     = $(TYPICAL_LIBS)
HANDOFF_LIBS_ff     = $(FAST_LIBS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS    := ss tt ff
HANDOFF_VIEWS       = $(TOP).gds $(TOP).lef $(TOP).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).lib) \
                      $(TOP)_func.sdc $(TOP)_shift.sdc

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_DATABASES))

handoff: $(addprefix handoff-,$(HANDOFF_DATABASES))

$(addprefix handoff-,$(HANDOFF_DATABASES)): handoff-%: $(HANDOFF)/%/check.txt

# Every view follows its database. The key holds the checksums of the
# database, its GDS and the view scripts, and the clk period, so that a
# changed database, or a variable pointed at another one, redoes the views.
$(HANDOFF)/770/database.key: $(HANDOFF_770_ODB) $(HANDOFF_770_GDS)

# The ECO writes its GDS beside its database, without a rule of its own
$(HANDOFF)/800/database.key: $(HANDOFF_800_ODB) $(wildcard $(HANDOFF_800_GDS))

# The 900 MHz and derivative grades are built by their own make calls (the
# Makefile's grade-900, grade-c800 and grade-rf800)
$(HANDOFF)/900/database.key: grade-900
$(HANDOFF)/c800/database.key: grade-c800
$(HANDOFF)/rf800/database.key: grade-rf800

$(HANDOFF)/%/database.key: FORCE
	$(call write_key, echo $(HANDOFF_$*_PERIOD) $(HANDOFF_$*_BOUND); sha256sum $(HANDOFF_$*_ODB) $(HANDOFF_$*_GDS) \
	                  flow/handoff_*.tcl constraints/func.sdc constraints/shift.sdc)

$(addprefix $(HANDOFF)/770/,$(HANDOFF_VIEWS)): $(HANDOFF)/770/database.key
$(addprefix $(HANDOFF)/800/,$(HANDOFF_VIEWS)): $(HANDOFF)/800/database.key
$(addprefix $(HANDOFF)/900/,$(HANDOFF_VIEWS)): $(HANDOFF)/900/database.key
$(addprefix $(HANDOFF)/c800/,$(HANDOFF_VIEWS)): $(HANDOFF)/c800/database.key
$(addprefix $(HANDOFF)/rf800/,$(HANDOFF_VIEWS)): $(HANDOFF)/rf800/database.key

# The database of a view's folder, its clk period and shift-mode bound
handoff_database = ODB=$(HANDOFF_$*_ODB) CLK_PERIOD=$(HANDOFF_$*_PERIOD) SHIFT_BOUND=$(HANDOFF_$*_BOUND)

# One layout session: the script, then its environment. A session that
# fails or prints an error leaves no view behind.
define handoff_session
	@mkdir -p $(@D)/logs
	@start=$$(date +%s); \
	$(2) $(LAYOUT_CMD) $(1) > $(@D)/logs/$(@F).log 2>&1; status=$$?; \
	echo "$(@F) $$(( $$(date +%s) - start )) s" >> $(@D)/run_times.txt; \
	if [ $$status -ne 0 ] || grep -q "^\[ERROR\|^Error\|not found" $(@D)/logs/$(@F).log; then \
	    grep -h "^\[ERROR\|^Error\|not found" $(@D)/logs/$(@F).log | head -5; \
	    rm -f $@; echo "$(@F): session failed, see $(@D)/logs/$(@F).log"; exit 1; \
	fi
	@echo "$@"
endef

# The layout tool's stamp on the first line of a view gives way to a header
# that names the make target, the command and the script: the comment's
# opening and closing, then the command and script
define handoff_header
	@{ printf '%s\n' '$(1) Written by make handoff-$*: $(3), on the $(HANDOFF_$*_NAME) database$(if $(2), $(2))'; \
	   sed '1{/$(LAYOUT_STAMP)/d}' $@; } > $@.header && mv $@.header $@
endef

$(HANDOFF)/%/$(TOP).gds:
	@mkdir -p $(@D)
	cp $(HANDOFF_$*_GDS) $@

$(HANDOFF)/%/$(TOP).lef: flow/handoff_lef.tcl
	$(call handoff_session,flow/handoff_lef.tcl,$(handoff_database) LEF=$@)
	$(call handoff_header,#,,write_abstract_lef in flow/handoff_lef.tcl)

$(HANDOFF)/%/$(TOP).v: flow/handoff_netlist.tcl
	$(call handoff_session,flow/handoff_netlist.tcl,$(handoff_database) NETLIST=$@)

# Parasitics, one extraction a corner
$(HANDOFF)/%/$(TOP)_ss.spef: flow/handoff_spef.tcl
	$(call handoff_session,flow/handoff_spef.tcl,$(handoff_database) PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$@)

$(HANDOFF)/%/$(TOP)_tt.spef: flow/handoff_spef.tcl
	$(call handoff_session,flow/handoff_spef.tcl,$(handoff_database) PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$@)

$(HANDOFF)/%/$(TOP)_ff.spef: flow/handoff_spef.tcl
	$(call handoff_session,flow/handoff_spef.tcl,$(handoff_database) PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$@)

# Timing views, one corner a session, from the functional constraints
# without the inputs' driving cell
$(HANDOFF)/%/$(TOP)_ss.lib: $(HANDOFF)/%/$(TOP)_ss.spef flow/handoff_liberty.tcl constraints/func.sdc $(HANDOFF_LIBS_ss)
	$(call handoff_session,flow/handoff_liberty.tcl,$(handoff_database) LIBS="$(HANDOFF_LIBS_ss)" \
	    SPEF=$(HANDOFF)/$*/$(TOP)_ss.spef SDC=constraints/func.sdc TIMING_VIEW=1 LIBRARY=$(TOP)_ss LIBERTY=$@)
	$(call handoff_header,/*,*/,write_timing_model in flow/handoff_liberty.tcl at SS from constraints/func.sdc)

$(HANDOFF)/%/$(TOP)_tt.lib: $(HANDOFF)/%/$(TOP)_tt.spef flow/handoff_liberty.tcl constraints/func.sdc $(HANDOFF_LIBS_tt)
	$(call handoff_session,flow/handoff_liberty.tcl,$(handoff_database) LIBS="$(HANDOFF_LIBS_tt)" \
	    SPEF=$(HANDOFF)/$*/$(TOP)_tt.spef SDC=constraints/func.sdc TIMING_VIEW=1 LIBRARY=$(TOP)_tt LIBERTY=$@)
	$(call handoff_header,/*,*/,write_timing_model in flow/handoff_liberty.tcl at TT from constraints/func.sdc)

$(HANDOFF)/%/$(TOP)_ff.lib: $(HANDOFF)/%/$(TOP)_ff.spef flow/handoff_liberty.tcl constraints/func.sdc $(HANDOFF_LIBS_ff)
	$(call handoff_session,flow/handoff_liberty.tcl,$(handoff_database) LIBS="$(HANDOFF_LIBS_ff)" \
	    SPEF=$(HANDOFF)/$*/$(TOP)_ff.spef SDC=constraints/func.sdc TIMING_VIEW=1 LIBRARY=$(TOP)_ff LIBERTY=$@)
	$(call handoff_header,/*,*/,write_timing_model in flow/handoff_liberty.tcl at FF from constraints/func.sdc)

# Each mode's constraints as the database reads them, at its own clk period
handoff_corners = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
                  SLOW_SPEF=$(HANDOFF)/$*/$(TOP)_ss.spef FAST_SPEF=$(HANDOFF)/$*/$(TOP)_ff.spef

$(HANDOFF)/%/$(TOP)_func.sdc: $(HANDOFF)/%/$(TOP)_ss.spef $(HANDOFF)/%/$(TOP)_ff.spef flow/handoff_sdc.tcl constraints/func.sdc
	$(call handoff_session,flow/handoff_sdc.tcl,$(handoff_database) $(handoff_corners) SDC=constraints/func.sdc OUT_SDC=$@)
	$(call handoff_header,#,,write_sdc in flow/handoff_sdc.tcl from constraints/func.sdc)

$(HANDOFF)/%/$(TOP)_shift.sdc: $(HANDOFF)/%/$(TOP)_ss.spef $(HANDOFF)/%/$(TOP)_ff.spef flow/handoff_sdc.tcl constraints/shift.sdc
	$(call handoff_session,flow/handoff_sdc.tcl,$(handoff_database) $(handoff_corners) SDC=constraints/shift.sdc OUT_SDC=$@)
	$(call handoff_header,#,,write_sdc in flow/handoff_sdc.tcl from constraints/shift.sdc)

# A failed check keeps its report beside the views, and make tries it again
$(HANDOFF)/%/check.txt: $(addprefix $(HANDOFF)/%/,$(HANDOFF_VIEWS)) flow/handoff_check.tcl
	@mkdir -p $(@D)/logs && rm -f $@ $(@D)/check.failed.txt
	@$(handoff_database) VIEWS=$(@D) GDS_SOURCE=$(HANDOFF_$*_GDS) \
	    REPORT=$(@D)/check.new $(LAYOUT_CMD) flow/handoff_check.tcl > $(@D)/logs/check.log 2>&1; status=$$?; \
	grep -h "^Check:\|^      " $(@D)/logs/check.log; \
	if [ $$status -ne 0 ]; then \
	    grep -h "^\[ERROR\|^Error" $(@D)/logs/check.log | head -5; \
	    mv -f $(@D)/check.new $(@D)/check.failed.txt 2>/dev/null; exit 1; \
	fi
	@mv $(@D)/check.new $@

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract views that a top level reads are committed in views/, and the
# sign-off command compares them with the ones just built ([[rebuilt]]).
# GDS, netlist and parasitics stay in the build.
COMMITTED_VIEWS = $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) \
                  $(TOP)_func.sdc $(TOP)_shift.sdc

.PHONY: views

views: handoff
	@for database in $(HANDOFF_DATABASES); do \
	    mkdir -p views/$$database; \
	    for view in $(COMMITTED_VIEWS); do cp $(HANDOFF)/$$database/$$view views/$$database/$$view; done; \
	done
	@git status --short views
