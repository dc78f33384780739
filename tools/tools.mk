# Tools of this machine and their options; the Makefile calls only what is defined here

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Synthesis
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
SYNTH_OPTIONS = $(SYNTH_TOOL_VERSION) effort=$(SYNTH_EFFORT)

# $(call synthesize,LEVEL) runs tools/synth.tcl on that level's settings.
# gatesyn prints its log on standard error.
define synthesize
rm -rf $(BUILD)/$(1)/synth/stages
$(GATESYN) tools/synth.tcl \
	top $(DESIGN_$(1)) \
	rtl "$(RTL_$(1))" \
	sdc $(SDC_$(1)) \
	sdc_dir $(SDC_INCLUDE_DIR) \
	libs "$(SYNTH_LIBS_$(1))" \
	lefs "$(SYNTH_LEFS_$(1))" \
	dont_use "$(DONT_USE)" \
	blackboxes "$(BLOCKS_$(1))" \
	resets "$(RESETS_$(1))" \
	out $(BUILD)/$(1)/synth \
	threads $(SYNTH_THREADS) \
	effort $(SYNTH_EFFORT) \
	2>&1 | tee $(BUILD)/$(1)/synth/synth.log
endef

# Place and route: flow/layout.mk runs each stage script with $(PNR).
# The stages that need the tool's own commands source LAYOUT_HOOKS.
PNR = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_HOOKS := tools/layout_hooks.tcl
# The metal-only ECO's routing session sources ECO_HOOKS.
ECO_HOOKS := tools/eco_hooks.tcl
