# ============================================================================
# patch.mk
# Metal-only patch on the released base databases
# ============================================================================

# Included by the Makefile after its own variables and the ECO's, which the
# rules below read when they are parsed

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# The base of each clock is rebuilt from the base release's own files in a
# folder of its own, and must match the committed digest before the patch
# is applied
BASE_DIR      := build/base
BASE_SOURCE   := $(BASE_DIR)/source
BASE_770_DEF  := $(BASE_SOURCE)/build/flow/final/$(TOP).def
BASE_770_ODB  := $(BASE_SOURCE)/build/flow/results/asap7/$(TOP)/base/6_final.odb
BASE_800_DEF  := $(BASE_SOURCE)/build/eco/final/$(TOP).def
BASE_800_ODB  := $(BASE_SOURCE)/build/eco/final/$(TOP).odb
BASE_PLACE_DEF := $(BASE_SOURCE)/build/flow/$(TOP).place.def

$(BASE_DIR)/commit.key: FORCE
	$(call write_key, echo $(BASE_COMMIT))

$(BASE_770_ODB) $(BASE_800_ODB) &: $(BASE_DIR)/commit.key
	rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	$(call timed, $(MAKE) --no-print-directory -C $(BASE_SOURCE) final eco build/flow/$(TOP).place.def THREADS=$(THREADS) \
	    > $(BASE_DIR)/build.log 2>&1 || { tail -5 $(BASE_DIR)/build.log; false; },base)

$(BASE_DIR)/digest.txt: $(BASE_770_ODB) $(BASE_800_ODB) $(BASE_DIGESTS)
	python3 checks/base_digest.py check --def $(BASE_770_DEF) --digest base/$(TOP)_770.digest > $@.new
	python3 checks/base_digest.py check --def $(BASE_800_DEF) --digest base/$(TOP)_800.digest >> $@.new
	@cat $@.new
	mv $@.new $@

base: $(BASE_DIR)/digest.txt

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

PATCH_DIR := build/patch

define patch_database
$(PATCH_DIR)/$(1)/patched.odb: $(BASE_DIR)/digest.txt flow/patch.tcl $(ECO_EDITS_TCL)
	@mkdir -p $(PATCH_DIR)/$(1)
	$$(call timed, $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CURDIR)/flow/config.mk \
	    WORK_HOME=$$(CURDIR)/$(PATCH_DIR)/$(1) THREADS=$$(THREADS) CLK_PERIOD=$(3) \
	    run RUN_SCRIPT=$$(CURDIR)/flow/patch.tcl RUN_LOG_NAME_STEM=patch \
	    PATCH_IN=$$(CURDIR)/$(2) PATCH_OUT=$$(CURDIR)/$$@.new PATCH_SDC=$$(CURDIR)/$(PATCH_DIR)/$(1)/patched.sdc \
	    PATCH_USED=$$(CURDIR)/$(PATCH_DIR)/$(1)/spares_used.txt ECO_EDITS_TCL=$$(CURDIR)/$$(ECO_EDITS_TCL) \
	    > $(PATCH_DIR)/$(1)/patch.log 2>&1 || { tail -5 $(PATCH_DIR)/$(1)/patch.log; false; },patch-$(1))
	@grep -h "^Patch:" $(PATCH_DIR)/$(1)/patch.log
	mv $$@.new $$@

# The patched database stands in for the routed stage of the flow, whose
# finish and GDS steps then run unchanged
$(PATCH_DIR)/$(1)/results/asap7/$(TOP)/base/6_final.odb: $(PATCH_DIR)/$(1)/patched.odb
	@mkdir -p $$(@D)
	cp $$< $$(@D)/5_route.odb
	cp $(PATCH_DIR)/$(1)/patched.sdc $$(@D)/5_route.sdc
	$$(call timed, $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CURDIR)/flow/config.mk \
	    WORK_HOME=$$(CURDIR)/$(PATCH_DIR)/$(1) THREADS=$$(THREADS) CLK_PERIOD=$(3) do-finish do-gds \
	    > $(PATCH_DIR)/$(1)/finish.log 2>&1 || { tail -5 $(PATCH_DIR)/$(1)/finish.log; false; },patch-finish-$(1))

$(4)/$(TOP).odb: $(PATCH_DIR)/$(1)/results/asap7/$(TOP)/base/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
	cp $$(<D)/6_final.gds $$(@D)/$(TOP).gds
	cp $$(<D)/6_final.v $$(@D)/$(TOP).v
	ODB=$$@ DEF=$$(@D)/$(TOP).def $$(LAYOUT_CMD) flow/write_def.tcl > $$(@D)/write_def.log 2>&1

$(4)/$(TOP).def $(4)/$(TOP).gds $(4)/$(TOP).v: $(4)/$(TOP).odb
endef
$(eval $(call patch_database,770,$(BASE_770_ODB),1298.7,$(FINAL)))
$(eval $(call patch_database,800,$(BASE_800_ODB),1250,$(ECO_FINAL)))

.PHONY: base patch

# The delivered databases of both clocks
patch final eco: $(FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).odb

# ----------------------------------------------------------------------------
# Stitch loop before and after
# ----------------------------------------------------------------------------

# Setup of the stitch loop at SS with clk at 1.25 ns, by path, and the ten
# worst ends of clk in the block, on the base and the patched database of
# each clock. It reads the databases as they stand.
STITCH_LOOP_DIR := $(PATCH_DIR)/stitch_loop
STITCH_LOOP_DBS  = base_770:$(BASE_770_ODB) patched_770:$(FINAL)/$(TOP).odb \
                   base_800:$(BASE_800_ODB) patched_800:$(ECO_FINAL)/$(TOP).odb

stitch-loop:
	@mkdir -p $(STITCH_LOOP_DIR)
	@for entry in $(STITCH_LOOP_DBS); do \
	    stage=$${entry%%:*}; \
	    ODB=$${entry#*:} STAGE=$$stage SDC=constraints/func.sdc CLK_PERIOD=1250 SLOW_LIBS="$(SLOW_LIBS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(STITCH_LOOP_DIR)/$$stage.spef REPORT=$(STITCH_LOOP_DIR)/$$stage.txt \
	    BASE_GATE=_2186_ PATCHED_GATE=spare_s1_AO21x2_17 PATCH_FLOP=spare_r2_SDFHx1_30 \
	    $(LAYOUT_CMD) flow/stitch_loop.tcl > $(STITCH_LOOP_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(STITCH_LOOP_DIR)/$$stage.log; exit 1; }; \
	    sed -n '1,/^Startpoint/p' $(STITCH_LOOP_DIR)/$$stage.txt | grep -v "^Startpoint"; \
	    sed -n '/^Worst ends from/,$$p' $(STITCH_LOOP_DIR)/$$stage.txt; \
	done

.PHONY: stitch-loop
