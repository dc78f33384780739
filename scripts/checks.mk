# Scan shift, four-state and flat timing checks, each with its bad case

include tools/checks.mk

CHECKS := build/checks

# Simulation models of the kit
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_CORES := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
sram_models = $(foreach macro,$(1),$(KIT_VERILOG)/sg13g2_sram/verilog/$(macro).v)
MODELS_strip = $(CELL_MODELS) $(SRAM_CORES) $(call sram_models,$(MACROS_strip))
MODELS_top = $(CELL_MODELS) $(SRAM_CORES) $(call sram_models,$(MACROS_top) $(MACROS_strip))

# $(call require,FILES,CHECK) fails the check when an input is missing.
define require
@for file in $(1); do \
  test -f $$file || { echo "FAIL $(2): $$file is missing"; exit 1; }; \
done
endef

# $(call judge,LOG,CHECK) prints the log's result lines and passes only on
# a clean exit with a PASS line.
define judge
@grep -E '^(PASS|FAIL) ' $(1) || { tail -20 $(1); echo "FAIL $(2): no result, see $(1)"; }
@test "$$(cat $(1).status)" = 0 && grep -q '^PASS ' $(1)
endef

# Scan shift
# Each partition copy at the top carries the partition's six chains on
# scan_in bits 6k to 6k + 5, and the top's record names its own chains.
SCAN_RECORDS_strip := 0:build/strip/scan_chains.csv
SCAN_RECORDS_top := $(foreach first,0 6 12 18,$(first):build/strip/scan_chains.csv) 0:build/top/scan_chains.csv
SCAN_NETLISTS_strip := build/strip/final.v
SCAN_NETLISTS_top := build/strip/final.v build/top/final.v

# $(call scan_shift,FOLDER,NETLISTS,MODELS,RECORDS); the last netlist is the level's own.
define scan_shift
$(call require,$(2) $(foreach record,$(4),$(lastword $(subst :, ,$(record)))),scan shift)
rm -rf $(1)
mkdir -p $(1)
tclsh scripts/scan_shift.tcl $(1)/chains.svh $(lastword $(2)) $(4)
printf '%s\n' $(abspath $(3) $(2) tests/scan/scan_shift_tb.sv) > $(1)/files.f
cd $(1) && { $(call simulate_netlist,files.f,scan_shift_tb,.) > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@grep -E '^ *(chain|[0-9]+ )' $(1)/sim.log || true
$(call judge,$(1)/sim.log,scan shift)
endef

.PHONY: check-scan check-scan-strip check-scan-top check-scan-bad
check-scan: check-scan-strip check-scan-top

check-scan-strip check-scan-top: check-scan-%:
	$(call scan_shift,$(CHECKS)/scan_$*,$(SCAN_NETLISTS_$*),$(MODELS_$*),$(SCAN_RECORDS_$*))

# One flop of the partition left out of its chain: must fail
check-scan-bad:
	$(call require,build/strip/final.v,scan shift)
	mkdir -p $(CHECKS)/cases
	tclsh tests/cases/scan_skip_flop.tcl build/strip/final.v $(CHECKS)/cases/scan_skip_flop.v
	$(call scan_shift,$(CHECKS)/scan_bad,$(CHECKS)/cases/scan_skip_flop.v,$(MODELS_strip),$(SCAN_RECORDS_strip))

# Four-state check on the RTL
# $(call xcheck,FOLDER,RTL,MODELS,TESTBENCH)
define xcheck
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(abspath $(2) $(3) $(4)) > $(1)/files.f
cd $(1) && { $(call simulate,files.f,$(basename $(notdir $(4))),.) > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@grep -E 'unknown' $(1)/sim.log || true
$(call judge,$(1)/sim.log,four-state check)
endef

.PHONY: check-xcheck check-xcheck-strip check-xcheck-top check-xcheck-bad
check-xcheck: check-xcheck-strip check-xcheck-top

check-xcheck-strip check-xcheck-top: check-xcheck-%: $(BASE_1V0_SRC)/patched
	$(call xcheck,$(CHECKS)/xcheck_$*,$(RTL_$*),$(MODELS_$*),tests/xcheck/xcheck_$*_tb.sv)

# The AXI port's arvalid register without its reset: must fail
XCHECK_BAD_UNIT := $(BASE_1V0_SRC)/rtl/top/sre_axi_rd.sv
check-xcheck-bad: $(BASE_1V0_SRC)/patched
	mkdir -p $(CHECKS)/cases
	cp $(XCHECK_BAD_UNIT) $(CHECKS)/cases/$(notdir $(XCHECK_BAD_UNIT))
	patch -s $(CHECKS)/cases/$(notdir $(XCHECK_BAD_UNIT)) tests/cases/xcheck_arvalid_no_reset.patch
	$(call xcheck,$(CHECKS)/xcheck_bad,$(patsubst $(XCHECK_BAD_UNIT),$(CHECKS)/cases/$(notdir $(XCHECK_BAD_UNIT)),$(RTL_top)),$(MODELS_top),tests/xcheck/xcheck_top_tb.sv)

# Flat timing across both levels, one corner and mode a session
FLAT_TOP_NETLIST ?= build/top/final.v
FLAT_TOP_SPEF ?= build/top/final.spef
FLAT_STRIP_NETLIST ?= build/strip/final.v
FLAT_STRIP_SPEF ?= build/strip/final.spef
FLAT_SESSIONS ?= slow-func fast-func slow-shift fast-shift

# Each corner reads the extraction with its capacitance scaled as sign-off
# times that corner (the SPEF_SCALE values of the hand-off).
# $(call flat_timing,FOLDER,SDC)
define flat_timing
$(call require,$(FLAT_TOP_NETLIST) $(FLAT_STRIP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_STRIP_SPEF),flat timing)
rm -rf $(1)
mkdir -p $(1)/scaled
@for corner in $(sort $(foreach session,$(FLAT_SESSIONS),$(firstword $(subst -, ,$(session))))); do \
  scale=$$(case $$corner in slow) echo $(SPEF_SCALE_slow);; fast) echo $(SPEF_SCALE_fast);; *) echo $(SPEF_SCALE_typ);; esac); \
  for level in top strip; do \
    source=$$(test $$level = top && echo $(FLAT_TOP_SPEF) || echo $(FLAT_STRIP_SPEF)); \
    sed "1,/^\*D_NET/ s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $$source > $(1)/scaled/$${level}_$$corner.spef; \
    grep -q -m1 -x "\*C_UNIT $$scale PF" $(1)/scaled/$${level}_$$corner.spef \
      || { echo "FAIL flat timing: $$source has no capacitance unit of 1 PF to scale"; exit 1; }; \
  done; \
done
@status=0; \
for session in $(FLAT_SESSIONS); do \
  corner=$${session%-*}; mode=$${session#*-}; \
  env CORNER=$$corner SRE_MODE=$$mode WORK=$(1) REPORT=$(1)/$$session.rpt SDC_FILE=$(2) \
    SRAM_MACROS="$(MACROS_top) $(MACROS_strip)" \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(1)/scaled/top_$$corner.spef \
    STRIP_NETLIST=$(FLAT_STRIP_NETLIST) STRIP_SPEF=$(1)/scaled/strip_$$corner.spef \
    $(CHECK_TIMING) scripts/flat_timing.tcl > $(1)/$$session.log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL) ' $(1)/$$session.log || { tail -20 $(1)/$$session.log; echo "FAIL flat timing: $$session did not finish"; status=1; }; \
done; \
exit $$status
endef

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-bad-spef
check-flat-timing:
	$(call flat_timing,$(CHECKS)/flat_timing,$(SDC_top))

# The core clock cut to half its period: must fail
check-flat-timing-bad:
	$(call flat_timing,$(CHECKS)/flat_timing_bad,tests/cases/flat_timing_short_period.sdc)

# Top parasitics whose partition copies carry other names: must fail
check-flat-timing-bad-spef:
	$(call require,$(FLAT_TOP_SPEF),flat timing)
	mkdir -p $(CHECKS)/cases
	sed '1,/^\*D_NET/ s/^\(\*[0-9]* \)g_strip/\1other_strip/' $(FLAT_TOP_SPEF) > $(CHECKS)/cases/flat_other_names.spef
	$(MAKE) --no-print-directory check-flat-timing FLAT_SESSIONS=slow-func FLAT_TOP_SPEF=$(CHECKS)/cases/flat_other_names.spef \
	  CHECKS=$(CHECKS)/bad_spef

# Test control nets of a routed top: loads, buffers and depth from the port
TEST_NETS := scan_en test_mode
.PHONY: test-nets-bad
test-nets-%:
	$(call require,build/$*/final.odb,test nets)
	env RESULTS=$(CURDIR)/build/$* NETS="$(TEST_NETS)" $(CHECK_TIMING) scripts/test_nets.tcl

# A port that the top does not have: must fail
test-nets-bad:
	$(call require,build/top/final.odb,test nets)
	! env RESULTS=$(CURDIR)/build/top NETS="scan_en no_such_port" $(CHECK_TIMING) scripts/test_nets.tcl

.PHONY: checks
checks: check-scan check-xcheck check-flat-timing
