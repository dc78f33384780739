# Release 1.3.2: release 1.3 with the repairs of the base RTL, laid out again.
# Release 1.3.1 (commit 6b449c7) had the first three repairs; 1.3.2 adds the
# mend of BUSY answers after a short core reset. 1.3.1 builds at commit
# 103665f.
# The sources are the checkout's rtl/, model/ and tb/ with the patches of
# releases 1.1 to 1.3 (the grade's and eco/id_*.patch), in
# build/g140repair/src. The partition is the grade's (build/strip140), since
# the repairs change only the top. The top is laid out afresh with the
# grade's settings and keeps 1.1's pins and supply pin shapes, which it takes
# from the 1.1 ECO's routed top, as the grade did.

REPAIR_SRC := $(BUILD)/g140repair/src
REPAIR_PATCHES := $(filter-out $(BASE_1V0_PATCH),$(ID_PATCHES))

$(REPAIR_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(BGR_BASE) $(REPAIR_PATCHES),)

$(REPAIR_SRC)/patched: $(REPAIR_SRC)/inputs.sha256
	rm -rf $(REPAIR_SRC)/rtl $(REPAIR_SRC)/model $(REPAIR_SRC)/tb
	tar cf - $(BGR_BASE) | tar xf - -C $(REPAIR_SRC)
	for patch in $(REPAIR_PATCHES); do \
	  patch -d $(REPAIR_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: repair-src
repair-src: $(REPAIR_SRC)/patched

# Synthesis of the top at the grade's period
DESIGN_top140repair := $(DESIGN_top)
SDC_top140repair := $(SDC_top)
MACROS_top140repair := $(MACROS_top)
RESETS_top140repair := $(RESETS_top)
BLOCKS_top140repair := $(BLOCKS_top)
BLOCK_LIBS_top140repair := $(BLOCK_LIBS_top140)
RTL_top140repair := $(patsubst %,$(REPAIR_SRC)/%,$(RTL_FILES_top))
SYNTH_LIBS_top140repair = $(SYNTH_LIBS_top140)
SYNTH_LEFS_top140repair = $(SYNTH_LEFS_top)
SYNTH_INPUTS_top140repair := $(G140)/settings.sha256
$(RTL_top140repair): $(REPAIR_SRC)/patched
$(BUILD)/top140repair/synth/inputs.sha256: $(REPAIR_SRC)/patched $(G140)/settings.sha256
$(BUILD)/top140repair/synth/sre_top.v: export SRE_PERIOD := 7.14
$(eval $(call synthesis_rules,top140repair))

# Layout, with the grade's settings and partition, and the clock trunk of 1.3
REPAIR_ENV := SRE_PERIOD=7.14 SRE_GRADE=140repair
REPAIR := $(BUILD)/g140repair

$(REPAIR)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(REPAIR_ENV)' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: settings changed"; fi

LEVEL_top140repair := top
NETLIST_top140repair := build/top140repair/synth/sre_top.v
STAGE_ENV_top140repair := $(REPAIR_ENV) PARTITION_RESULTS=$(CURDIR)/build/strip140 FIXED_PINS=$(CURDIR)/build/bgr/final.def
STAGE_INPUTS_top140repair := $(REPAIR)/settings.sha256 $(FLOW)/top/grade_140.tcl $(FLOW)/top/grade_140repair.tcl \
  $(FLOW)/common/trees.tcl build/bgr/final.def
FINAL_AFTER_top140repair := eco
$(eval $(call level_stages,top140repair,$(STRIP140_VIEWS) $(REPAIR)/settings.sha256 build/bgr/final.def))
$(eval $(call layout_stage,top140repair,eco,build/top140repair/route.def))
build/top140repair/final.gds: build/strip140/final.gds

.PHONY: top140repair
top140repair: top140repair-synth top140repair-final top140repair-gds top140repair-pictures

# Sign-off groups that need only the sources
.PHONY: functional-top140repair
functional-top140repair: $(REPAIR_SRC)/patched
	signoff run signoff/sre_top_140_repair.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/functional_top140repair -j 4

.PHONY: early-top140repair
early-top140repair: build/top140repair/place.def
	signoff run signoff/sre_top_140_repair.toml --early $< --out build/signoff/early_top140repair -j 4

# Own checks, as for the grade
REPAIR_CHECKS := $(CHECKS)/repair
SCAN_RECORDS_top140repair := $(foreach first,0 6 12 18,$(first):build/strip140/scan_chains.csv) 0:build/top140repair/scan_chains.csv

.PHONY: repair-checks repair-check-scan repair-check-xcheck repair-check-flat-timing repair-check-floorplan
repair-checks: repair-check-scan repair-check-xcheck repair-check-flat-timing repair-check-floorplan repair-reset-fall \
	repair-reset-fall-bad

repair-check-scan:
	$(call scan_shift,$(REPAIR_CHECKS)/scan_top,build/strip140/final.v build/top140repair/final.v,$(MODELS_top),$(SCAN_RECORDS_top140repair))

repair-check-xcheck: $(REPAIR_SRC)/patched
	$(call xcheck,$(REPAIR_CHECKS)/xcheck_top,$(RTL_top140repair),$(MODELS_top),tests/xcheck/xcheck_top_tb.sv)

repair-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing SRE_PERIOD=7.14 CHECKS=$(REPAIR_CHECKS) \
	  FLAT_TOP_NETLIST=build/top140repair/final.v FLAT_TOP_SPEF=build/top140repair/final.spef \
	  FLAT_STRIP_NETLIST=build/strip140/final.v FLAT_STRIP_SPEF=build/strip140/final.spef

repair-check-floorplan: top140repair-check-floorplan
	env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/top140repair LEVEL=top STAGE=final $(STAGE_ENV_top140repair) \
	  $(CHECK) scripts/check_floorplan.tcl > build/top140repair/check_final.log 2>&1 || { cat build/top140repair/check_final.log; exit 1; }
	grep '^check_floorplan' build/top140repair/check_final.log

# Bench runs of the repairs
# The bench on release 1.3's RTL must fail in the runs that hold the
# new checks, each on the check that the repair answers: STATUS[0] read 0
# with image bursts open (axi) or while the display holds a line that is
# still to be issued (turns), and the drain assertion after a core reset
# shorter than two cycles (core_reset).
REPAIR_BENCH := $(BUILD)/repair_tb

# $(call repair_old_run,TEST,SEED,EXPECTED) runs one test of the bench
# on 1.3's RTL and passes when the run fails with EXPECTED in its log
define repair_old_run
@mkdir -p $(REPAIR_BENCH)/old_rtl/$(1)
@printf '%s\n' $(abspath $(MODELS_top) $(RTL_top140id) $(call bench_files,$(REPAIR_SRC))) > $(REPAIR_BENCH)/old_rtl/$(1)/files.f
cd $(REPAIR_BENCH)/old_rtl/$(1) && { $(call simulate,files.f,sre_tb,.) +test=$(1) +seed=$(2) +watchdog_us=5000 +period_ns=7.14 \
  > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@log=$(REPAIR_BENCH)/old_rtl/$(1)/sim.log; \
  if ! grep -qx 'BENCH PASS' $$log && grep -q '$(3)' $$log; then \
    echo "$(1): fails on 1.3's RTL: $$(grep -m1 '$(3)' $$log)"; \
  else \
    echo "FAIL repair-bench-old-rtl: $(1) did not fail on '$(3)', see $$log"; exit 1; \
  fi
endef

.PHONY: repair-bench-old-rtl
repair-bench-old-rtl: $(REPAIR_SRC)/patched $(ID_SRC)/patched
	rm -rf $(REPAIR_BENCH)/old_rtl
	$(call repair_old_run,axi,2,STATUS reads [0-9a-f]* with [0-9]* AXI bursts open)
	$(call repair_old_run,turns,3,STATUS reads [0-9a-f]* while the display holds the last beat)
	$(call repair_old_run,core_reset,9,drain request not at P3 four cycles after issue)
	@echo "PASS repair-bench-old-rtl: the bench fails on release 1.3's RTL in each run that holds a new check"

# The bench on release 1.3.1's RTL
# repair/rtl_1v3_1.patch takes the mended ring node and registers back to
# release 1.3.1's (commit 103665f); it is written by repair-1v3-1-patch. The
# bench's core_reset run must fail there on the check that a write answered
# BUSY after a short core reset left its register unchanged.
REPAIR_1V3_1_PATCH := repair/rtl_1v3_1.patch
REPAIR_1V3_1_FILES := rtl/top/sre_regs.sv rtl/top/sre_ring_node.sv rtl/top/sre_top.sv
REPAIR_1V3_1_SRC := $(REPAIR_BENCH)/src_1v3_1

.PHONY: repair-1v3-1-patch repair-bench-1v3-1-rtl
repair-1v3-1-patch:
	{ echo '# Generated by make repair-1v3-1-patch: release 1.3.1 ring node and registers'; \
	  git diff -R 103665f -- $(REPAIR_1V3_1_FILES); } > $(REPAIR_1V3_1_PATCH)

repair-bench-1v3-1-rtl: $(REPAIR_SRC)/patched
	rm -rf $(REPAIR_1V3_1_SRC) $(REPAIR_BENCH)/rtl_1v3_1
	mkdir -p $(REPAIR_1V3_1_SRC)
	cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/model $(REPAIR_SRC)/tb $(REPAIR_1V3_1_SRC)/
	patch -d $(REPAIR_1V3_1_SRC) -p1 --no-backup-if-mismatch -s < $(REPAIR_1V3_1_PATCH)
	! grep -q node_running $(REPAIR_1V3_1_SRC)/rtl/top/sre_regs.sv
	@mkdir -p $(REPAIR_BENCH)/rtl_1v3_1
	@printf '%s\n' $(abspath $(MODELS_top) $(patsubst %,$(REPAIR_1V3_1_SRC)/%,$(RTL_FILES_top)) \
	  $(call bench_files,$(REPAIR_SRC))) > $(REPAIR_BENCH)/rtl_1v3_1/files.f
	cd $(REPAIR_BENCH)/rtl_1v3_1 && { $(call simulate,files.f,sre_tb,.) +test=core_reset +seed=9 +watchdog_us=5000 \
	  +period_ns=7.14 > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
	@log=$(REPAIR_BENCH)/rtl_1v3_1/sim.log; \
	  if ! grep -qx 'BENCH PASS' $$log && grep -q 'write after a core reset .*answered BUSY, yet the register reads' $$log; then \
	    echo "core_reset: fails on 1.3.1's RTL: $$(grep -c 'answered BUSY, yet the register reads' $$log) writes answered BUSY and performed, first: $$(grep -m1 'answered BUSY, yet' $$log)"; \
	  else \
	    echo "FAIL repair-bench-1v3-1-rtl: core_reset did not fail on a BUSY write that was performed, see $$log"; exit 1; \
	  fi
	@echo "PASS repair-bench-1v3-1-rtl: the bench fails on release 1.3.1's RTL"

# Reset fall check
# No ring_clk register may take a net that rst_n clears asynchronously
# through logic into its D input. repair-reset-fall checks release 1.3.2's
# routed top, and repair-reset-fall-bad the release 1.0 top, where the ring
# node takes core_running through logic. That one passes only when the
# check finds violating flops there and resolves everything else.
RESET_FALL_OUT ?= $(BUILD)/reset_fall
RESET_FALL_NETLIST ?= $(BUILD)/top140repair/final.v
RESET_FALL_VIEWS ?= $(BUILD)/strip140/views
RESET_FALL_PERIOD ?= 7.14
RESET_FALL_BAD_NETLIST ?= $(BUILD)/top/final.v
RESET_FALL_BAD_VIEWS ?= $(BUILD)/strip/views
RESET_FALL_BAD_PERIOD ?= 8.0
# A routed netlist is written with its layout, so the rule waits for that.
layout_of = $(patsubst %/final.v,%/final.def,$(1))
RESET_FALL_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,top)
RESET_FALL_LIBS = $(CELL_LIB_slow) $(call macro_libs,top,slow_1p08V_125C)

# $(call reset_fall_session,NETLIST,VIEWS,PERIOD,LOG) writes LOG and LOG.status
define reset_fall_session
$(call require,$(1) $(SDC_top) $(RESET_FALL_LEFS) $(RESET_FALL_LIBS) $(2)/sre_strip.lef $(2)/sre_strip_slow.lib,reset fall check)
@mkdir -p $(dir $(4))
status=0; env NETLIST=$(1) SDC_FILE=$(SDC_top) SRE_MODE=func SRE_PERIOD=$(3) \
  LEFS="$(RESET_FALL_LEFS) $(2)/sre_strip.lef" LIBS="$(RESET_FALL_LIBS) $(2)/sre_strip_slow.lib" \
  $(PNR) scripts/reset_fall_check.tcl > $(4) 2>&1 || status=$$?; echo $$status > $(4).status
endef

.PHONY: repair-reset-fall repair-reset-fall-bad
repair-reset-fall: $(call layout_of,$(RESET_FALL_NETLIST))
	$(call reset_fall_session,$(RESET_FALL_NETLIST),$(RESET_FALL_VIEWS),$(RESET_FALL_PERIOD),$(RESET_FALL_OUT)/check.log)
	@grep "^reset fall: VIOLATION\|^reset fall: cannot\|^RESET FALL CHECK" $(RESET_FALL_OUT)/check.log || tail -20 $(RESET_FALL_OUT)/check.log
	@test "$$(cat $(RESET_FALL_OUT)/check.log.status)" = 0 && grep -qx "RESET FALL CHECK: PASS" $(RESET_FALL_OUT)/check.log

repair-reset-fall-bad: $(call layout_of,$(RESET_FALL_BAD_NETLIST))
	$(call reset_fall_session,$(RESET_FALL_BAD_NETLIST),$(RESET_FALL_BAD_VIEWS),$(RESET_FALL_BAD_PERIOD),$(RESET_FALL_OUT)/bad.log)
	@grep "^reset fall: cannot\|^RESET FALL CHECK" $(RESET_FALL_OUT)/bad.log || tail -20 $(RESET_FALL_OUT)/bad.log
	@test "$$(cat $(RESET_FALL_OUT)/bad.log.status)" != 0 && grep -qE "^RESET FALL CHECK: FAIL \([1-9][0-9]* flops\)$$" $(RESET_FALL_OUT)/bad.log

# Clock report of the routed top, beside release 1.2's
.PHONY: repair-clock-report
repair-clock-report:
	$(MAKE) --no-print-directory clock-report-top140repair CLOCK_PERIOD=7.14 CLOCK_BLOCK_VIEWS=build/strip140/views

# Hand-off package of release 1.3.2, built and checked by the hand-off rules
REPAIR_HANDOFF := build/handoff140repair
REPAIR_HANDOFF_VARIABLES := HANDOFF=$(REPAIR_HANDOFF) HANDOFF_CHECK=build/handoff140repair_check \
  HANDOFF_PROBE_NET_strip=clknet_0_clk HANDOFF_SOURCE_strip=build/strip140 HANDOFF_TOP=build/top140repair \
  HANDOFF_FLOORPLAN_top=build/top140repair $(STAGE_ENV_top140repair)

.PHONY: repair-handoff repair-handoff-check repair-abstract-same
repair-handoff:
	$(MAKE) --no-print-directory handoff $(REPAIR_HANDOFF_VARIABLES)

repair-handoff-check: | repair-handoff
	$(MAKE) --no-print-directory handoff-checks $(REPAIR_HANDOFF_VARIABLES)

# The drop-in: outline, pins, pin order and supply shapes against release
# 1.2's abstract, and so against 1.1's and 1.3's. 1.2's package needs the
# 1.2 top, which a run of signoff-1.3.2 alone does not otherwise build.
repair-abstract-same: | top140 g140-handoff repair-handoff
	$(call require,build/handoff140/sre_top.lef $(REPAIR_HANDOFF)/sre_top.lef,abstract comparison)
	python3 scripts/compare_abstracts.py build/handoff140/sre_top.lef $(REPAIR_HANDOFF)/sre_top.lef

# Sign-off of release 1.3.2: the sign-off command on the new top, whose
# levels check reads the grade partition's verdict, the own checks, the
# equivalence proof, the bench on 1.3's and on 1.3.1's RTL, the clock report, and the
# hand-off package with its checks and its abstract against 1.2's
.PHONY: signoff-1.3.2 signoff-top140repair
signoff-1.3.2: signoff-top140repair repair-checks equivalence-top140repair repair-bench-old-rtl repair-bench-1v3-1-rtl \
	repair-clock-report \
	repair-handoff-check repair-abstract-same edge-drc-top140repair
signoff-top140repair: top140repair $(REPAIR_SRC)/patched | signoff-strip140
	signoff run signoff/sre_top_140_repair.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
