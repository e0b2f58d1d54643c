# Tools behind each build step. The Makefile names only the steps.

SYNTHESIS := gatesyn
LAYOUT := laypnr

TILE_SYNTH_SCRIPT := tools/synth_tile.tcl

# $(call synthesize,SCRIPT,LOG): a synthesis script, with its settings in the environment
synthesize = $(SYNTHESIS) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# $(call lay_out,SCRIPT,LOG): one layout stage
lay_out = $(LAYOUT) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# Layout stages source this file for the layout tool's own commands.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# The four tools must be on the machine; no package manager brings them.
STEP_TOOLS := $(SYNTHESIS) $(LAYOUT) poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(STEP_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# $(call prove_mutant,NAME,FOLDER,TOP,CLOCK,RESET,RESET_EDGES,BUDGET): proves the sources listed in FOLDER/mutant
# equal at every port to those in FOLDER/design, working in FOLDER/proof; without RESET the unit has no registers
prove_mutant = NAME=$(strip $(1)) WORK=$(strip $(2))/proof GOLDEN=$(strip $(2))/design/sources.f \
               CANDIDATE=$(strip $(2))/mutant/sources.f TOP=$(strip $(3)) CLOCK=$(strip $(4)) RESET=$(strip $(5)) \
               RESET_EDGES=$(strip $(6)) BUDGET=$(strip $(7)) tclsh tools/prove_mutant.tcl
