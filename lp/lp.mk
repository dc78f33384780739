# Release 1.4: the 140 MHz grade on new base layers, for power and area
# The sources are release 1.3's copy (the grade's patches and eco/id_*.patch)
# with the recovery's patches of the partition and the top, in build/g140lp/src.

LP_SRC := $(BUILD)/g140lp/src
LP_RTL_PATCHES := $(wildcard lp/rtl_strip.patch lp/rtl_top.patch)
LP_PATCHES := $(filter-out $(BASE_1V0_PATCH),$(ID_PATCHES)) $(LP_RTL_PATCHES)

$(LP_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(BGR_BASE) $(LP_PATCHES),)

$(LP_SRC)/patched: $(LP_SRC)/inputs.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb
	tar cf - $(BGR_BASE) | tar xf - -C $(LP_SRC)
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: lp-src
lp-src: $(LP_SRC)/patched

# SRAM duty on the workload
# The bench's workload run with a monitor bound into every SRAM wrapper,
# which prints each macro's read and write cycles when the run ends.
# $(call sram_duty_run,FOLDER,SOURCES)
LP_BENCH_FILES := model/sre_model_pkg.sv tb/sre_tb_pkg.sv tb/sre_axi_slave.sv tb/sre_ring_host.sv \
  tb/sre_display_sink.sv tb/sre_tb.sv
LP_WORKLOAD_RUN := +test=workload +seed=11 +watchdog_us=5000 +period_ns=7.14

define sram_duty_run
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(abspath $(MODELS_top) $(patsubst %,$(2)/%,$(RTL_FILES_top) $(LP_BENCH_FILES)) tests/power/sram_duty.sv) > $(1)/files.f
cd $(1) && { $(call simulate,files.f,sre_tb,.) $(LP_WORKLOAD_RUN) > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@test "$$(cat $(1)/sim.log.status)" = 0 && grep -qx 'BENCH PASS' $(1)/sim.log \
  || { echo "FAIL $@: the workload run did not pass, see $(1)/sim.log"; exit 1; }
grep '^SRAM DUTY ' $(1)/sim.log > $(1)/duty.txt
@test "$$(wc -l < $(1)/duty.txt)" = 26 || { echo "FAIL $@: $$(wc -l < $(1)/duty.txt) of 26 SRAMs reported, see $(1)/sim.log"; exit 1; }
endef

.PHONY: lp-duty-1v3 lp-duty
lp-duty-1v3: $(ID_SRC)/patched
	$(call sram_duty_run,$(BUILD)/lp_duty/1v3,$(ID_SRC))

lp-duty: $(LP_SRC)/patched
	$(call sram_duty_run,$(BUILD)/lp_duty/1v4,$(LP_SRC))

# Synthesis of both levels at the grade's period
LP_ENV := SRE_PERIOD=7.14 SRE_GRADE=140lp
LP := $(BUILD)/g140lp

$(LP)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(LP_ENV)' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: settings changed"; fi

define lp_synthesis
DESIGN_$(1)140lp := $(DESIGN_$(1))
SDC_$(1)140lp := $(SDC_$(1))
MACROS_$(1)140lp := $(MACROS_$(1))
RESETS_$(1)140lp := $(RESETS_$(1))
BLOCKS_$(1)140lp := $(BLOCKS_$(1))
RTL_$(1)140lp := $(patsubst %,$(LP_SRC)/%,$(RTL_FILES_$(1)))
SYNTH_LIBS_$(1)140lp = $(CELL_LIB_slow) $(call macro_libs,$(1),slow_1p08V_125C) $(BLOCK_LIBS_$(1)140lp)
SYNTH_LEFS_$(1)140lp = $(SYNTH_LEFS_$(1))
SYNTH_INPUTS_$(1)140lp := $(LP)/settings.sha256
$$(RTL_$(1)140lp): $(LP_SRC)/patched
$(BUILD)/$(1)140lp/synth/inputs.sha256: $(LP_SRC)/patched $(LP)/settings.sha256
$(BUILD)/$(1)140lp/synth/$(DESIGN_$(1)).v: export SRE_PERIOD := 7.14
endef
BLOCK_LIBS_top140lp := $(BUILD)/strip140lp/views/sre_strip_slow.lib
$(eval $(call lp_synthesis,strip))
$(eval $(call lp_synthesis,top))
$(eval $(call synthesis_rules,strip140lp))
$(eval $(call synthesis_rules,top140lp))

# Layout of both levels
# The top keeps release 1.2's pins and supply pin shapes, which are 1.1's,
# and takes them from the 1.1 ECO's routed top, as the grade did.
LEVEL_strip140lp := strip
LEVEL_top140lp := top
NETLIST_strip140lp := build/strip140lp/synth/sre_strip.v
NETLIST_top140lp := build/top140lp/synth/sre_top.v
STAGE_ENV_strip140lp := $(LP_ENV)
STAGE_ENV_top140lp := $(LP_ENV) PARTITION_RESULTS=$(CURDIR)/build/strip140lp FIXED_PINS=$(CURDIR)/build/bgr/final.def
LP_FLOW_INPUTS := $(FLOW)/common/trees.tcl $(FLOW)/common/spare_guard.tcl
STAGE_INPUTS_strip140lp := $(LP)/settings.sha256 $(FLOW)/strip/grade_140.tcl $(FLOW)/strip/grade_140lp.tcl $(LP_FLOW_INPUTS)
STAGE_INPUTS_top140lp := $(LP)/settings.sha256 $(FLOW)/top/grade_140.tcl $(FLOW)/top/grade_140lp.tcl $(LP_FLOW_INPUTS) \
  build/bgr/final.def
FINAL_AFTER_top140lp := eco

STRIP140LP_VIEWS := build/strip140lp/views/sre_strip.lef build/strip140lp/views/sre_strip_slow.lib \
  build/strip140lp/views/sre_strip_typ.lib build/strip140lp/views/sre_strip_fast.lib

$(eval $(call level_stages,strip140lp,$(LP)/settings.sha256))
$(eval $(call level_stages,top140lp,$(STRIP140LP_VIEWS) $(LP)/settings.sha256 build/bgr/final.def))
$(eval $(call layout_stage,top140lp,eco,build/top140lp/route.def))
build/top140lp/final.gds: build/strip140lp/final.gds

# The partition's views of each corner, each written from that corner's
# scaled parasitics in a session of its own
build/strip140lp/views.sum: build/strip140lp/final.def FORCE
	$(call content_sum,build/strip140lp/final.def constraints/sre_strip.sdc $(COMMON_TCL) flow/strip/settings.tcl \
	  scripts/handoff_views.tcl $(STAGE_INPUTS_strip140lp))

# $(call lp_strip_view,CORNER)
define lp_strip_view
sed '1,/^\*D_NET/ s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$(1)) PF/' build/strip140lp/final.spef > build/strip140lp/views/final_$(1).spef
grep -q -m1 -x '\*C_UNIT $(SPEF_SCALE_$(1)) PF' build/strip140lp/views/final_$(1).spef
env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/strip140lp LEVEL=strip $(LP_ENV) \
  SDC_FILE=$(CURDIR)/constraints/sre_strip.sdc SRE_MODE=func SRE_VIEWS=1 CORNER=$(1) \
  SPEF=$(CURDIR)/build/strip140lp/views/final_$(1).spef PROBE_NET=clknet_0_clk \
  LIBERTY=$(CURDIR)/build/strip140lp/views/sre_strip_$(1).lib \
  $(if $(filter slow,$(1)),LEF=$(CURDIR)/build/strip140lp/views/sre_strip.lef) \
  $(CHECK_TIMING) scripts/handoff_views.tcl > build/strip140lp/views_strip_$(1).log 2>&1 \
  || { tail -20 build/strip140lp/views_strip_$(1).log; exit 1; }
endef

$(STRIP140LP_VIEWS) &: build/strip140lp/views.sum
	mkdir -p build/strip140lp/views
	$(call lp_strip_view,slow)
	$(call lp_strip_view,typ)
	$(call lp_strip_view,fast)
	$(call views_scale_check,strip,build/strip140lp)

.PHONY: strip140lp-views strip140lp top140lp lp
strip140lp-views: $(STRIP140LP_VIEWS)
strip140lp: strip140lp-synth strip140lp-final strip140lp-gds strip140lp-views strip140lp-pictures
top140lp: top140lp-synth top140lp-final top140lp-gds top140lp-pictures
lp: strip140lp top140lp

# Early sign-off of both levels' constraints and taps on the placed layout
.PHONY: early-strip140lp early-top140lp
early-strip140lp early-top140lp: early-%: build/%/place.def
	signoff run signoff/sre_$(subst 140lp,_140lp,$*).toml --early $< --out build/signoff/early_$* -j 4

# Power breakdown by class and by unit
# Each level's sign-off power report, run on its own, summed by unit with
# the routed netlist that the run exported. The tables are committed in
# runs/power/.
LP_POWER_RUNS := $(BUILD)/signoff/lp_power
BREAKDOWN := python3 scripts/power_breakdown.py

# $(call power_breakdown,RUN,TITLE,OUT,DUTY)
define power_breakdown
$(BREAKDOWN) --report $(1)/report.json --instances $(1)/power/instances.tsv --netlist $(1)/layout/final.v \
  --activity $(1)/activity/activity.tcl --title "$(2)" $(if $(4),--duty $(4)) > $(3).next || { cat $(3).next; rm -f $(3).next; exit 1; }
mv $(3).next $(3)
endef

.PHONY: lp-power-1v3 lp-breakdown-1v3 lp-breakdown-bad
lp-power-1v3:
	signoff run signoff/sre_strip_140.toml --only power --out $(LP_POWER_RUNS)/strip140 -j $(SIGNOFF_CORES)
	signoff run signoff/sre_top_140_id.toml --only power --out $(LP_POWER_RUNS)/top140id -j $(SIGNOFF_CORES)

lp-breakdown-1v3: lp-duty-1v3
	mkdir -p runs/power
	$(call power_breakdown,$(LP_POWER_RUNS)/strip140,Release 1.3 partition (sre_strip_140) on the workload,runs/power/1v3_strip.tsv,)
	$(call power_breakdown,$(LP_POWER_RUNS)/top140id,Release 1.3 top (sre_top_140_id) on the workload,runs/power/1v3_top.tsv,$(BUILD)/lp_duty/1v3/duty.txt)

.PHONY: lp-power lp-breakdown
lp-power:
	signoff run signoff/sre_strip_140lp.toml --only power --out $(LP_POWER_RUNS)/strip140lp -j $(SIGNOFF_CORES)
	signoff run signoff/sre_top_140lp.toml --only power --out $(LP_POWER_RUNS)/top140lp -j $(SIGNOFF_CORES)

# The sign-off runs of 1.4 serve as well as runs of the power check alone:
# make lp-breakdown LP_POWER_STRIP=build/signoff/sre_strip_140lp LP_POWER_TOP=build/signoff/sre_top_140lp
LP_POWER_STRIP ?= $(LP_POWER_RUNS)/strip140lp
LP_POWER_TOP ?= $(LP_POWER_RUNS)/top140lp
lp-breakdown: lp-duty
	mkdir -p runs/power
	$(call power_breakdown,$(LP_POWER_STRIP),Release 1.4 partition (sre_strip_140lp) on the workload,runs/power/1v4_strip.tsv,)
	$(call power_breakdown,$(LP_POWER_TOP),Release 1.4 top (sre_top_140lp) on the workload,runs/power/1v4_top.tsv,$(BUILD)/lp_duty/1v4/duty.txt)

# A report without a class figure, and an instance list with a line cut
# short, must each stop the breakdown
lp-breakdown-bad:
	$(call require,$(LP_POWER_RUNS)/strip140/report.json $(LP_POWER_RUNS)/strip140/power/instances.tsv,power breakdown)
	rm -rf $(CHECKS)/breakdown_bad
	mkdir -p $(CHECKS)/breakdown_bad/cut/power $(CHECKS)/breakdown_bad/figure/power
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['figures']['clock_power_mw']; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(LP_POWER_RUNS)/strip140/report.json $(CHECKS)/breakdown_bad/figure/report.json
	ln -s $(abspath $(LP_POWER_RUNS)/strip140/power/instances.tsv) $(CHECKS)/breakdown_bad/figure/power/instances.tsv
	ln -s $(abspath $(LP_POWER_RUNS)/strip140/layout) $(CHECKS)/breakdown_bad/figure/layout
	cp $(LP_POWER_RUNS)/strip140/report.json $(CHECKS)/breakdown_bad/cut/report.json
	awk 'NR == 1000 { sub(/\t[^\t]*$$/, "") } { print }' $(LP_POWER_RUNS)/strip140/power/instances.tsv > $(CHECKS)/breakdown_bad/cut/power/instances.tsv
	ln -s $(abspath $(LP_POWER_RUNS)/strip140/layout) $(CHECKS)/breakdown_bad/cut/layout
	@for case in figure cut; do \
	  if $(BREAKDOWN) --report $(CHECKS)/breakdown_bad/$$case/report.json --instances $(CHECKS)/breakdown_bad/$$case/power/instances.tsv \
	      --netlist $(CHECKS)/breakdown_bad/$$case/layout/final.v --title bad > $(CHECKS)/breakdown_bad/$$case.log 2>&1; then \
	    echo "FAIL lp-breakdown-bad: the breakdown passed the $$case case"; exit 1; \
	  fi; \
	  grep '^FAIL power breakdown' $(CHECKS)/breakdown_bad/$$case.log; \
	done
	@echo "PASS lp-breakdown-bad: a missing class figure and a line cut short each stop the breakdown"

# Spares that a metal-only change can reach
# Release 1.3's query for a free spare (eco/spare_query.tcl) on each routed
# level: no other net's Metal2 over a spare's input pin, no Metal1 within
# 0.3 um of one. At least 90% of each level's spares must pass.
LP_LEAST_FREE_PCT := 90
# $(call spare_report,BUILD,LEVEL,LOG,LEAST,ENV)
define spare_report
env FLOW_DIR=$(CURDIR)/$(FLOW) ECO_DIR=$(CURDIR)/eco RESULTS=$(CURDIR)/$(1) LEVEL=$(2) DEF=$(CURDIR)/$(1)/final.def \
  LEAST_FREE_PCT=$(4) $(5) $(PNR) scripts/spare_report.tcl > $(3) 2>&1 && status=0 || status=$$?; \
  grep -E '^(spares: [0-9]+ of|PASS spares|FAIL spares)' $(3); test $$status = 0
endef

.PHONY: lp-spares lp-spares-strip lp-spares-top lp-spares-1v2 lp-spares-bad
lp-spares: lp-spares-strip lp-spares-top
lp-spares-strip:
	$(call require,build/strip140lp/final.def,spare report)
	$(call spare_report,build/strip140lp,strip,build/strip140lp/spares.log,$(LP_LEAST_FREE_PCT),$(STAGE_ENV_strip140lp))
lp-spares-top:
	$(call require,build/top140lp/final.def,spare report)
	$(call spare_report,build/top140lp,top,build/top140lp/spares.log,$(LP_LEAST_FREE_PCT),$(STAGE_ENV_top140lp))

# Release 1.2's levels by the same query, against no bar
lp-spares-1v2:
	$(call require,build/strip140/final.def build/top140/final.def,spare report)
	$(call spare_report,build/strip140,strip,build/strip140/spares.log,0,$(STAGE_ENV_strip140))
	$(call spare_report,build/top140,top,build/top140/spares.log,0,$(STAGE_ENV_top140))

# Release 1.2's top, with 255 of its 400 spares free, must fail the bar.
lp-spares-bad:
	$(call require,build/top140/final.def,spare report)
	mkdir -p $(CHECKS)/spares_bad
	! { $(call spare_report,build/top140,top,$(CHECKS)/spares_bad/top140.log,$(LP_LEAST_FREE_PCT),$(STAGE_ENV_top140)); }
	@echo "PASS lp-spares-bad: release 1.2's top fails the bar of $(LP_LEAST_FREE_PCT)%"

# The grade's budget run on the 1.4 RTL, at LINE_BUDGET 4,437, reading the
# grade's ID of release 1.3
LP_BUDGET_RUN := +period_ns=7.14 +seed=5 +id=53524502
.PHONY: lp-budget-bench
lp-budget-bench: $(LP_SRC)/patched $(G140_SRC)/patched
	$(MAKE) --no-print-directory g140-budget-bench BUDGET_RTL="$(RTL_top140lp)" BUDGET_BENCH=$(BUILD)/budget140lp \
	  BUDGET_RUN="$(LP_BUDGET_RUN)"

# Own checks of release 1.4, as for the grade
LP_CHECKS := $(CHECKS)/lp
SCAN_RECORDS_strip140lp := 0:build/strip140lp/scan_chains.csv
SCAN_RECORDS_top140lp := $(foreach first,0 6 12 18,$(first):build/strip140lp/scan_chains.csv) 0:build/top140lp/scan_chains.csv

.PHONY: lp-checks lp-check-scan lp-check-xcheck lp-check-flat-timing lp-check-floorplan lp-trees lp-clock-reports
lp-checks: lp-check-scan lp-check-xcheck lp-check-flat-timing lp-check-floorplan lp-trees lp-spares lp-clock-reports

lp-check-scan:
	$(call scan_shift,$(LP_CHECKS)/scan_strip,build/strip140lp/final.v,$(MODELS_strip),$(SCAN_RECORDS_strip140lp))
	$(call scan_shift,$(LP_CHECKS)/scan_top,build/strip140lp/final.v build/top140lp/final.v,$(MODELS_top),$(SCAN_RECORDS_top140lp))

lp-check-xcheck: $(LP_SRC)/patched
	$(call xcheck,$(LP_CHECKS)/xcheck_strip,$(RTL_strip140lp),$(MODELS_strip),tests/xcheck/xcheck_strip_tb.sv)
	$(call xcheck,$(LP_CHECKS)/xcheck_top,$(RTL_top140lp),$(MODELS_top),tests/xcheck/xcheck_top_tb.sv)

# Both levels' routed netlists with each corner's scaled parasitics, in both
# modes, with both bus bounds
lp-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing SRE_PERIOD=7.14 CHECKS=$(LP_CHECKS) \
	  FLAT_TOP_NETLIST=build/top140lp/final.v FLAT_TOP_SPEF=build/top140lp/final.spef \
	  FLAT_STRIP_NETLIST=build/strip140lp/final.v FLAT_STRIP_SPEF=build/strip140lp/final.spef

lp-check-floorplan: strip140lp-check-floorplan top140lp-check-floorplan
	env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/top140lp LEVEL=top STAGE=final $(STAGE_ENV_top140lp) \
	  $(CHECK) scripts/check_floorplan.tcl > build/top140lp/check_final.log 2>&1 || { cat build/top140lp/check_final.log; exit 1; }
	grep '^check_floorplan' build/top140lp/check_final.log

# Trees of both routed levels against their plans
lp-trees:
	$(MAKE) --no-print-directory tree-report TREE_BUILD=build/strip140lp TREE_LEVEL=strip
	$(MAKE) --no-print-directory tree-report TREE_BUILD=build/top140lp TREE_LEVEL=top

# Clock reports of both routed levels at the grade's period, with release
# 1.3's top beside them for the mean arrival at the top's registers
lp-clock-reports:
	$(MAKE) --no-print-directory clock-report-strip140lp CLOCK_PERIOD=7.14 CLOCK_BLOCK_VIEWS=
	$(MAKE) --no-print-directory clock-report-top140lp CLOCK_PERIOD=7.14 CLOCK_BLOCK_VIEWS=build/strip140lp/views
	$(MAKE) --no-print-directory clock-report-top140id CLOCK_PERIOD=7.14 CLOCK_BLOCK_VIEWS=build/strip140/views

# Hand-off package of release 1.4 from its routed levels, with its checks,
# and its abstract against release 1.2's
LP_HANDOFF := build/handoff140lp
LP_HANDOFF_VARIABLES := HANDOFF=$(LP_HANDOFF) HANDOFF_CHECK=build/handoff140lp_check HANDOFF_PROBE_NET_strip=clknet_0_clk \
  HANDOFF_SOURCE_strip=build/strip140lp HANDOFF_TOP=build/top140lp HANDOFF_FLOORPLAN_top=build/top140lp \
  $(STAGE_ENV_top140lp)

.PHONY: lp-handoff lp-handoff-check lp-abstract-same
lp-handoff:
	$(MAKE) --no-print-directory handoff $(LP_HANDOFF_VARIABLES)

lp-handoff-check: | lp-handoff
	$(MAKE) --no-print-directory handoff-checks $(LP_HANDOFF_VARIABLES)

lp-abstract-same: | g140-handoff lp-handoff
	$(call require,build/handoff140/sre_top.lef $(LP_HANDOFF)/sre_top.lef,abstract comparison)
	python3 scripts/compare_abstracts.py build/handoff140/sre_top.lef $(LP_HANDOFF)/sre_top.lef

# Clock arrival at the top's port registers from the hand-off views, 1.4
# against 1.3, at most 0.10 ns apart at both corners
LP_CLOCK_SHIFT_LIMIT := 0.10
LP_CLOCK_SHIFT := python3 scripts/liberty_clock_shift.py --limit $(LP_CLOCK_SHIFT_LIMIT)
.PHONY: lp-liberty-clock lp-liberty-clock-bad
lp-liberty-clock: | id-handoff lp-handoff
	@status=0; for corner in slow fast; do \
	  $(LP_CLOCK_SHIFT) --title "top, $$corner corner" --before $(ID_HANDOFF)/sre_top_$$corner.lib \
	    --after $(LP_HANDOFF)/sre_top_$$corner.lib || status=1; \
	done; exit $$status

# A view of the wrong corner must fail.
lp-liberty-clock-bad:
	$(call require,$(ID_HANDOFF)/sre_top_slow.lib $(ID_HANDOFF)/sre_top_fast.lib,liberty clock shift)
	! $(LP_CLOCK_SHIFT) --title "1.3's fast view for its slow one" --before $(ID_HANDOFF)/sre_top_slow.lib \
	  --after $(ID_HANDOFF)/sre_top_fast.lib
	@echo "PASS lp-liberty-clock-bad: a view of the wrong corner fails"

# Sign-off of release 1.4: the sign-off command on the partition and then
# the top, which reads the partition's verdict and power, the own checks,
# both equivalence proofs, the budget run, the port traces and the hand-off
# package with its checks and its abstract against 1.2's
.PHONY: signoff-1.4 signoff-strip140lp signoff-top140lp lp-trace-routed
lp-trace-routed:
	$(MAKE) --no-print-directory lp-trace-netlist LP_TRACE_NETLIST="build/strip140lp/final.v build/top140lp/final.v"

signoff-1.4: signoff-strip140lp signoff-top140lp lp-checks equivalence-strip140lp equivalence-top140lp \
	lp-budget-bench lp-trace-compare lp-trace-compare-bad lp-trace-routed lp-handoff-check lp-abstract-same \
	lp-liberty-clock lp-liberty-clock-bad early-strip140lp early-top140lp tree-report-bad lp-spares-bad \
	edge-drc-strip140lp edge-drc-top140lp
signoff-strip140lp: strip140lp strip140lp-views
	signoff run signoff/sre_strip_140lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-top140lp: top140lp | signoff-strip140lp
	signoff run signoff/sre_top_140lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
