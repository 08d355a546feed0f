# ============================================================================
# tools.mk
# Tool commands for the Makefile and the flow
# ============================================================================

# At most this many threads a run
THREADS        ?= 4

# Synthesis
SYNTH_CMD       = gatesyn tools/synth.tcl
SYNTH_VERSION   = gatesyn --version

# Place and route, also the flow's OPENROAD_EXE
LAYOUT_EXE      = /usr/local/bin/laypnr
LAYOUT_CMD      = $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION  = $(LAYOUT_EXE) -version

# Equivalence: reference from the RTL, then the check
EQUIV_REF_CMD   = gatesyn ref
EQUIV_CMD       = eqcheck --config
EQUIV_JOB       = tools/eqcheck.yaml
EQUIV_VERSION   = eqcheck --version

# Installed machine tools, which no package manager provides
TOOL_COMMANDS   = gatesyn $(LAYOUT_EXE) eqcheck poppy

.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# Placement and routing of ECO edits
ECO_EDITS_TCL   = tools/eco_edits.tcl

# The first line of each file that the layout tool writes names the tool and
# its version; the committed hand-off views carry a header of the project's
# in its place (flow/handoff.mk)
LAYOUT_STAMP    = generated-by: laypnr
