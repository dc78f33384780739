# Semnan-SRE: sre_strip and sre_top from RTL to layout

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

BUILD := build
LEVELS := strip top

# Kit views, as sign-off takes them: the flow's platform first, then the kit
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_view = $(firstword $(wildcard $(KIT_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(call sram_view,$(macro),lef,.lef))
macro_libs = $(foreach macro,$(MACROS_$(1)),$(call sram_view,$(macro),lib,_$(2).lib))

# Synthesis maps to plain cells only. Clock gates are instantiated in the
# RTL, scan flops come with the layout, and delay cells are left for hold.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* \
	sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
SDC_INCLUDE_DIR := /opt/signoff

# RTL
RTL_common := rtl/common/sre_pkg.sv $(filter-out %/sre_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_strip := $(RTL_common) $(sort $(wildcard rtl/strip/*.sv))
RTL_FILES_strip := $(RTL_strip)
RTL_FILES_top := $(RTL_strip) $(sort $(wildcard rtl/top/*.sv))

# Releases 1.0 to 1.3 were built from the base sources as they were before
# release 1.3.1's repairs. Their copy, build/base1v0/src, is rtl/, model/ and
# tb/ with eco/base_1v0.patch applied, and the 1.0 top is synthesized from
# it. The partition's sources are the same in both.
BASE_1V0_PATCH := eco/base_1v0.patch
BASE_1V0_SRC := $(BUILD)/base1v0/src
RTL_top := $(RTL_strip) $(patsubst %,$(BASE_1V0_SRC)/%,$(sort $(wildcard rtl/top/*.sv)))

# Partition
DESIGN_strip := sre_strip
SDC_strip := constraints/sre_strip.sdc
MACROS_strip := RM_IHPSG13_2P_256x32_c2_bm_bist
RESETS_strip := rst_n
BLOCKS_strip :=

# Top, with the partition as a hardened block
DESIGN_top := sre_top
SDC_top := constraints/sre_top.sdc
MACROS_top := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
	RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
RESETS_top := rst_n ring_rst_n
BLOCKS_top := sre_strip

# Synthesis of the top reads the partition's slow view from its placed
# layout. Without the layout rules the partition stays a black box, whose
# pins synthesis times by a guess.
ifneq ($(wildcard flow/layout.mk),)
BLOCK_LIBS_top := $(BUILD)/strip/views/sre_strip_slow.lib
endif

include tools/tools.mk
include tools/equivalence.mk

SYNTH_LIBS_strip = $(CELL_LIB_slow) $(call macro_libs,strip,slow_1p08V_125C)
SYNTH_LEFS_strip = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,strip)
SYNTH_LIBS_top = $(CELL_LIB_slow) $(call macro_libs,top,slow_1p08V_125C) $(BLOCK_LIBS_top)
SYNTH_LEFS_top = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,top)

# Stage stamps
# A stage depends on a stamp that holds the hash of its inputs' content and
# settings. The stamp is rewritten only when that hash changes, so a stage
# is redone when its inputs change and not when they are merely touched.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

# Synthesis of one level
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE $$(BLOCK_LIBS_$(1))
	$$(call content_stamp,$$(RTL_$(1)) $$(SDC_$(1)) $$(SDC_INCLUDE_DIR)/sdc.tcl tools/synth.tcl $$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1)) $$(SYNTH_INPUTS_$(1)),\
		'$$(SYNTH_OPTIONS)' '$$(DONT_USE)' '$$(BLOCKS_$(1))' '$$(RESETS_$(1))')

$(BUILD)/$(1)/synth/$(DESIGN_$(1)).v: $(BUILD)/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1))

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/$(DESIGN_$(1)).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))
$(BUILD)/top/synth/inputs.sha256: $(BASE_1V0_SRC)/patched

# Layout stages, each level from its synthesized netlist
-include flow/layout.mk
ifneq ($(wildcard flow/layout.mk),)
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/floorplan.sum: $(BUILD)/$(level)/synth/$(DESIGN_$(level)).v))
endif

# Early sign-off of the constraints, on the placed layout where the layout
# rules are present and on the synthesized netlist otherwise
EARLY_INPUT = $(if $(wildcard flow/layout.mk),$(BUILD)/%/place.def,$(BUILD)/%/synth/sre_%.v)
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $(EARLY_INPUT)
	signoff run signoff/sre_$*.toml --early $< --out build/signoff/early_$* -j 4

# Sign-off groups that need only the sources
.PHONY: $(addprefix functional-,$(LEVELS))
$(addprefix functional-,$(LEVELS)): functional-%: $(BASE_1V0_SRC)/patched
	signoff run signoff/sre_$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/functional_$* -j 4

# The CI gate on each routed level: constraints, macros, supplies, routing,
# router violations and slack, against the pending list
# $(call gate_rule,BUILD,LEVEL,SETTINGS)
define gate_rule
.PHONY: gate-$(1)
gate-$(1): build/$(1)/final.def
	env FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/build/$(1) LEVEL=$(2) SDC_FILE=$(CURDIR)/constraints/sre_$(2).sdc SRE_MODE=func $(3) \
	  $$(PNR) scripts/flow_gate.tcl > build/$(1)/gate.log 2>&1; status=$$$$?; grep "^gate: \|^FLOW GATE" build/$(1)/gate.log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call gate_rule,$(level),$(level),)))

# The gate must fail on constraints that leave endpoints unconstrained.
.PHONY: gate-bad
gate-bad: build/strip/final.def
	env FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/build/strip LEVEL=strip SDC_FILE=$(CURDIR)/tests/cases/gate_unconstrained.sdc SRE_MODE=func \
	  $(PNR) scripts/flow_gate.tcl > build/strip/gate_bad.log 2>&1; status=$$?; grep "^gate: FAIL\|^FLOW GATE" build/strip/gate_bad.log; exit $$status

# Each level goes as far as its layout stages go.
.PHONY: all synth strip top early functional ci FORCE
all: strip top
synth: $(addsuffix -synth,$(LEVELS))
strip: strip-synth strip-final strip-gds strip-views strip-pictures
top: top-synth top-final top-gds top-pictures
early: $(addprefix early-,$(LEVELS))
functional: $(addprefix functional-,$(LEVELS))
# Lanes side by side. The functional groups on the 1.0 sources and on
# release 1.3.2's, with its bench on 1.3's and 1.3.1's RTL, the grade's RTL checks
# and the 1.3 bench runs. The layouts that the others start from: 1.0's
# partition and top and the 1.1 ECO, whose routed pins every later top
# takes, and the partitions of the grade and of release 1.4. Then, side by
# side, release 1.3.2's top with its early checks, floorplan check, flow
# gate, equivalence proof, reset fall check and DRC where its SRAMs meet,
# and the checks of the 1.0 and 1.1 layouts and of both partitions, the
# grade's with the DRC where its SRAMs meet. The functional lane also runs
# that DRC's bad case. Every level that CI routes passes the flow gate.
# The 1.2 and 1.3 layouts are left to the release run, which builds and
# signs them off, and release 1.4's top to make signoff, while 1.4 waits.
CI_FUNCTIONAL := functional-strip functional-top functional-top140repair repair-bench-old-rtl repair-bench-1v3-1-rtl \
	g140-budget-bench g140-check-xcheck id-bench id-bench-old-rtl edge-drc-bad
CI_BASE_LAYOUTS := strip top bgr
CI_PARTITIONS := strip140 strip140lp
CI_REPAIR := after-lane-2 after-lane-3 top140repair early-top140repair top140repair-check-floorplan \
	gate-top140repair equivalence-top140repair repair-reset-fall repair-reset-fall-bad edge-drc-top140repair
CI_BASE_CHECKS := after-lane-2 early-strip early-top strip-check-floorplan top-check-floorplan \
	gate-strip gate-top equivalence-strip equivalence-top bgr-check-floorplan gate-bgr equivalence-bgr \
	bgr-bench bgr-bench-old-rtl g140-trace-compare
CI_PARTITION_CHECKS := after-lane-3 strip140-check-floorplan gate-strip140 early-strip140lp strip140lp-check-floorplan \
	gate-strip140lp equivalence-strip140lp edge-drc-strip140
ci:
	scripts/ci.sh $(CI_FUNCTIONAL) -- $(CI_BASE_LAYOUTS) -- $(CI_PARTITIONS) -- $(CI_REPAIR) \
	  -- $(CI_BASE_CHECKS) -- $(CI_PARTITION_CHECKS)
FORCE:

# The whole sign-off: each level rebuilt to GDS, the sign-off command on the
# partition, on the 1.0 top and on the top with the 1.1 ECO (whose levels
# checks read the partition's verdict), our own checks of all three, the
# 1.1 hand-off package, the same for both levels of the 140 MHz grade
# (signoff-1.2), for the 1.3 ECO of the grade's top (signoff-1.3), for
# release 1.3.2's top (signoff-1.3.2) and for release 1.4, each with the
# DRC where its blocks meet (scripts/edge_drc.mk). Run it with -k, so that
# one miss does not hide the rest.
# SIGNOFF_FLAGS takes --release and --record.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.0 signoff-strip signoff-top signoff-bgr
signoff: signoff-strip signoff-top signoff-bgr checks bgr-checks strip-check-floorplan top-check-floorplan \
	equivalence-strip equivalence-top equivalence-bgr handoff handoff-check signoff-1.2 signoff-1.3 signoff-1.3.2 \
	signoff-1.4 edge-drc-strip edge-drc-top edge-drc-bgr edge-drc-bad
signoff-1.0: signoff-strip signoff-top checks strip-check-floorplan top-check-floorplan \
	equivalence-strip equivalence-top edge-drc-strip edge-drc-top
signoff-strip: strip strip-views $(BASE_1V0_SRC)/patched
	signoff run signoff/sre_strip.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-top: top $(BASE_1V0_SRC)/patched | signoff-strip
	signoff run signoff/sre_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-bgr: bgr | signoff-strip
	signoff run signoff/sre_top_bgr.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

include scripts/handoff.mk

# Layout pictures kept in the repository
FIGURES := $(foreach level,$(LEVELS) strip140 top140 top140repair strip140lp top140lp,doc/figures/sre_$(level).png doc/figures/sre_$(level)_small.png)
.PHONY: figures
figures: $(FIGURES)
doc/figures/sre_%.png: build/%/final.png
	mkdir -p doc/figures
	cp $< $@
doc/figures/sre_%_small.png: build/%/final.png
	cp build/$*/final_small.png $@

include scripts/checks.mk
include scripts/feed.mk
include scripts/density.mk
include eco/eco.mk
include scripts/antenna.mk
include grade/grade.mk
include grade/checks.mk
include eco/id.mk
include eco/id_bench.mk
include repair/repair.mk
include lp/lp.mk
include lp/trees.mk
include tests/budget/budget.mk
include tests/trace/trace.mk
include tests/trace/lp.mk
include scripts/clock_report.mk
include scripts/masks.mk
include scripts/edge_drc.mk

# The CI gate on the other routed levels: the 1.1 ECO, the grade's
# partition, release 1.3.2's top and both levels of release 1.4
$(eval $(call gate_rule,bgr,top,))
$(eval $(call gate_rule,strip140,strip,$(STAGE_ENV_strip140)))
$(eval $(call gate_rule,top140repair,top,$(STAGE_ENV_top140repair)))
$(eval $(call gate_rule,strip140lp,strip,$(STAGE_ENV_strip140lp)))
$(eval $(call gate_rule,top140lp,top,$(STAGE_ENV_top140lp)))
