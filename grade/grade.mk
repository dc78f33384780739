# Speed grade 140 MHz (release 1.2)
# Release 1.1's function laid out again at 7.14 ns. rtl/, model/ and tb/
# keep 1.0's content. The grade's sources are a copy under build/g140/src
# with release 1.1's patches and the grade's own RTL patch applied, and both
# levels are built afresh into build/strip140 and build/top140.

G140 := $(BUILD)/g140
G140_SRC := $(G140)/src
G140_PATCHES := $(BASE_1V0_PATCH) eco/bgr_rtl.patch eco/bgr_bench.patch $(wildcard grade/rtl.patch)
G140_ENV := SRE_PERIOD=7.14 SRE_GRADE=140

# Settings that every stage of the grade reads
$(G140)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(G140_ENV)' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: settings changed"; fi

$(G140_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(BGR_BASE) $(G140_PATCHES),)

$(G140_SRC)/patched: $(G140_SRC)/inputs.sha256
	rm -rf $(G140_SRC)/rtl $(G140_SRC)/model $(G140_SRC)/tb
	tar cf - $(BGR_BASE) | tar xf - -C $(G140_SRC)
	for patch in $(G140_PATCHES); do \
	  patch -d $(G140_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: g140-src
g140-src: $(G140_SRC)/patched

# Synthesis of both levels at the grade's period
define g140_synthesis
DESIGN_$(1)140 := $(DESIGN_$(1))
SDC_$(1)140 := $(SDC_$(1))
MACROS_$(1)140 := $(MACROS_$(1))
RESETS_$(1)140 := $(RESETS_$(1))
BLOCKS_$(1)140 := $(BLOCKS_$(1))
RTL_$(1)140 := $(patsubst %,$(G140_SRC)/%,$(RTL_FILES_$(1)))
SYNTH_LIBS_$(1)140 = $(CELL_LIB_slow) $(call macro_libs,$(1),slow_1p08V_125C) $(BLOCK_LIBS_$(1)140)
SYNTH_LEFS_$(1)140 = $(SYNTH_LEFS_$(1))
SYNTH_INPUTS_$(1)140 := $(G140)/settings.sha256
$$(RTL_$(1)140): $(G140_SRC)/patched
$(BUILD)/$(1)140/synth/inputs.sha256: $(G140_SRC)/patched $(G140)/settings.sha256
$(BUILD)/$(1)140/synth/$(DESIGN_$(1)).v: export SRE_PERIOD := 7.14
endef
BLOCK_LIBS_top140 := $(BUILD)/strip140/views/sre_strip_slow.lib
$(eval $(call g140_synthesis,strip))
$(eval $(call g140_synthesis,top))
$(eval $(call synthesis_rules,strip140))
$(eval $(call synthesis_rules,top140))
RTL_g140 := $(RTL_top140)

# Layout of both levels
LEVEL_strip140 := strip
NETLIST_strip140 := build/strip140/synth/sre_strip.v
NETLIST_top140 := build/top140/synth/sre_top.v
LEVEL_top140 := top
STAGE_ENV_strip140 := $(G140_ENV)
STAGE_ENV_top140 := $(G140_ENV) PARTITION_RESULTS=$(CURDIR)/build/strip140 FIXED_PINS=$(CURDIR)/build/bgr/final.def
STAGE_INPUTS_strip140 := $(G140)/settings.sha256 flow/strip/grade_140.tcl
STAGE_INPUTS_top140 := $(G140)/settings.sha256 flow/top/grade_140.tcl flow/common/trees.tcl build/bgr/final.def
FINAL_AFTER_top140 := eco

# The top reads the grade's partition by its views of each corner, each
# written from that corner's scaled parasitics in a session of its own.
STRIP140_VIEWS := build/strip140/views/sre_strip.lef build/strip140/views/sre_strip_slow.lib \
  build/strip140/views/sre_strip_typ.lib build/strip140/views/sre_strip_fast.lib

$(eval $(call level_stages,strip140,$(G140)/settings.sha256))
$(eval $(call level_stages,top140,$(STRIP140_VIEWS) $(G140)/settings.sha256 build/bgr/final.def))
$(eval $(call layout_stage,top140,eco,build/top140/route.def))
build/top140/final.gds: build/strip140/final.gds

build/strip140/views.sum: build/strip140/final.def FORCE
	$(call content_sum,build/strip140/final.def constraints/sre_strip.sdc $(COMMON_TCL) flow/strip/settings.tcl \
	  scripts/handoff_views.tcl $(STAGE_INPUTS_strip140))

# $(call g140_strip_view,CORNER)
define g140_strip_view
sed '1,/^\*D_NET/ s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$(1)) PF/' build/strip140/final.spef > build/strip140/views/final_$(1).spef
grep -q -m1 -x '\*C_UNIT $(SPEF_SCALE_$(1)) PF' build/strip140/views/final_$(1).spef
env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/strip140 LEVEL=strip $(G140_ENV) \
  SDC_FILE=$(CURDIR)/constraints/sre_strip.sdc SRE_MODE=func SRE_VIEWS=1 CORNER=$(1) \
  SPEF=$(CURDIR)/build/strip140/views/final_$(1).spef PROBE_NET=clknet_0_clk \
  LIBERTY=$(CURDIR)/build/strip140/views/sre_strip_$(1).lib \
  $(if $(filter slow,$(1)),LEF=$(CURDIR)/build/strip140/views/sre_strip.lef) \
  $(CHECK_TIMING) scripts/handoff_views.tcl > build/strip140/views_strip_$(1).log 2>&1 \
  || { tail -20 build/strip140/views_strip_$(1).log; exit 1; }
endef

$(STRIP140_VIEWS) &: build/strip140/views.sum
	mkdir -p build/strip140/views
	$(call g140_strip_view,slow)
	$(call g140_strip_view,typ)
	$(call g140_strip_view,fast)
	$(call views_scale_check,strip,build/strip140)

.PHONY: strip140-views strip140 top140 g140
strip140-views: $(STRIP140_VIEWS)
strip140: strip140-synth strip140-final strip140-gds strip140-views strip140-pictures
top140: top140-synth top140-final top140-gds top140-pictures
g140: strip140 top140

# Hand-off package of the grade, built and checked by the hand-off rules of
# release 1.1 with the grade's layouts and period. The partition's clk port
# net has under 1 fF of wire, too little for the scale check to read to 0.5%,
# so the check reads the tree's root net, as the grade's own views do.
G140_HANDOFF_VARIABLES := HANDOFF=build/handoff140 HANDOFF_CHECK=build/handoff140_check HANDOFF_PROBE_NET_strip=clknet_0_clk \
  HANDOFF_SOURCE_strip=build/strip140 HANDOFF_TOP=build/top140 HANDOFF_FLOORPLAN_top=build/top140 \
  $(STAGE_ENV_top140)

.PHONY: g140-handoff g140-handoff-check g140-abstract-same g140-abstract-same-bad
g140-handoff:
	$(MAKE) --no-print-directory handoff $(G140_HANDOFF_VARIABLES)

g140-handoff-check: | g140-handoff
	$(MAKE) --no-print-directory handoff-checks $(G140_HANDOFF_VARIABLES)

# The drop-in: the grade's top abstract against release 1.1's in outline,
# pins and pin order
g140-abstract-same:
	$(call require,build/handoff140/sre_top.lef build/handoff/sre_top.lef,abstract comparison)
	python3 scripts/compare_abstracts.py build/handoff/sre_top.lef build/handoff140/sre_top.lef

# One pin of the grade's abstract moved by a track, and the VDD strap at
# y = 6 um starting at x = 50.3 um, as the grid generator drew it before the
# supply pins were set to 1.1's: each must fail
g140-abstract-same-bad:
	$(call require,build/handoff140/sre_top.lef,abstract comparison)
	mkdir -p build/handoff140_check/cases
	awk '/PIN disp_valid$$/ { pin = 1 } pin && /^ *RECT / { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; pin = 0 } { print }' \
	  build/handoff140/sre_top.lef > build/handoff140_check/cases/sre_top_moved_pin.lef
	! python3 scripts/compare_abstracts.py build/handoff140/sre_top.lef build/handoff140_check/cases/sre_top_moved_pin.lef
	awk '/PIN VDD$$/ { pin = 1 } /END VDD$$/ { pin = 0 } pin && $$1 == "RECT" && $$2 == 0 && $$3 == 4 && $$4 == 1715.7 { $$2 = 50.3 } { print }' \
	  build/handoff140/sre_top.lef > build/handoff140_check/cases/sre_top_strap_end.lef
	! cmp -s build/handoff140/sre_top.lef build/handoff140_check/cases/sre_top_strap_end.lef
	! python3 scripts/compare_abstracts.py build/handoff140/sre_top.lef build/handoff140_check/cases/sre_top_strap_end.lef

# Sign-off of the grade: the sign-off command on both levels, the grade's
# own checks, both equivalence proofs, the budget run, the port traces, the
# clock reports of both routed levels, and the hand-off package with its
# checks and its abstract against release 1.1's
.PHONY: signoff-1.2 signoff-strip140 signoff-top140
signoff-1.2: signoff-strip140 signoff-top140 g140-checks equivalence-strip140 equivalence-top140 \
	g140-budget-bench g140-trace-compare clock-report-strip140 clock-report-top140 g140-handoff-check \
	g140-abstract-same edge-drc-strip140 edge-drc-top140
signoff-strip140: strip140 strip140-views
	signoff run signoff/sre_strip_140.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-top140: top140 | signoff-strip140
	signoff run signoff/sre_top_140.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
g140-abstract-same: | handoff g140-handoff
