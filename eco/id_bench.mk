# Release 1.3 testbench runs: the 1.3 bench on the patched RTL, and on
# release 1.2's RTL where it must fail; the grade's bench (the locked bench
# with release 1.1's patch) on the ECO's RTL and routed netlist, where it
# must fail by the ID read alone

ID_BENCH := $(BUILD)/id_tb
# Every test reads ID after reset, so each of them must fail on the other
# release's ID.
ID_TESTS := shapes:1 axi:2 turns:3 budget:4 images:5 costs:6 list129:7 list256:8 core_reset:9 ring_reset:10 \
  workload:11 random:12
bench_files = $(addprefix $(1)/,model/sre_model_pkg.sv tb/sre_tb_pkg.sv tb/sre_axi_slave.sv \
	tb/sre_ring_host.sv tb/sre_display_sink.sv tb/sre_tb.sv)

# $(call id_bench_run,FOLDER,DESIGN FILES,SOURCES,SIMULATE) runs the bench of
# SOURCES on each test of ID_TESTS, one folder a test.
define id_bench_run
rm -rf $(1)
@for run in $(ID_TESTS); do \
  test=$${run%%:*}; seed=$${run##*:}; \
  mkdir -p $(1)/$$test; \
  printf '%s\n' $(abspath $(MODELS_top) $(2) $(call bench_files,$(3))) > $(1)/$$test/files.f; \
  ( cd $(1)/$$test && { $(call $(4),files.f,sre_tb,.) +test=$$test +seed=$$seed +watchdog_us=5000 +period_ns=7.14 \
      > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status ); \
  echo "$$test: $$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$test/sim.log | tail -1)"; \
done
endef

# Each run passes
define id_bench_pass
@for run in $(ID_TESTS); do \
  test=$${run%%:*}; \
  grep -qx 'BENCH PASS' $(1)/$$test/sim.log && test "$$(cat $(1)/$$test/sim.log.status)" = 0 \
    || { echo "FAIL $(2): $$test, see $(1)/$$test/sim.log"; exit 1; }; \
done
@echo "PASS $(2)"
endef

# Each run fails, and every error is a read of ID that gives the other
# release's value: the reads after reset and after a write, the read at
# byte address 03, and the reads held back by a full ring
id_errors = ID( after a write)? reads $(1), expected $(2)|read of byte address 03: status 0 data $(1)|read held back by a full ring: answered 1 status 0 data $(1)
define id_bench_fail_on_id
@for run in $(ID_TESTS); do \
  test=$${run%%:*}; log=$(1)/$$test/sim.log; \
  grep -q '^BENCH FAIL' $$log || { echo "FAIL $(2): $$test did not fail, see $$log"; exit 1; }; \
  grep -E '\] ERROR: ' $$log | sed "s/^/  $$test: /"; \
  if grep -E '\] ERROR: ' $$log | grep -qvE '\] ERROR: ($(call id_errors,$(3),$(4)))$$'; then \
    echo "FAIL $(2): $$test failed on more than the ID read, see $$log"; exit 1; \
  fi; \
  grep -qE '\] ERROR: ID( after a write)? reads $(3)' $$log || { echo "FAIL $(2): $$test gave no ID error"; exit 1; }; \
done
@echo "PASS $(2)"
endef

.PHONY: id-bench id-bench-old-rtl id-locked-bench-rtl id-locked-bench-netlist id-benches
id-benches: id-bench id-bench-old-rtl id-locked-bench-rtl id-locked-bench-netlist id-bench-judges-bad

id-bench: $(ID_SRC)/patched
	$(call id_bench_run,$(ID_BENCH)/new_rtl,$(RTL_top140id),$(ID_SRC),simulate)
	$(call id_bench_pass,$(ID_BENCH)/new_rtl,id-bench: the 1.3 bench on the patched RTL)

id-bench-old-rtl: $(ID_SRC)/patched $(G140_SRC)/patched
	$(call id_bench_run,$(ID_BENCH)/old_rtl,$(RTL_top140),$(ID_SRC),simulate)
	$(call id_bench_fail_on_id,$(ID_BENCH)/old_rtl,id-bench-old-rtl: the 1.3 bench fails on release 1.2's RTL by the ID read alone,53524501,53524502)

id-locked-bench-rtl: $(ID_SRC)/patched $(G140_SRC)/patched
	$(call id_bench_run,$(ID_BENCH)/locked_rtl,$(RTL_top140id),$(G140_SRC),simulate)
	$(call id_bench_fail_on_id,$(ID_BENCH)/locked_rtl,id-locked-bench-rtl: the grade's bench fails on the 1.3 RTL by the ID read alone,53524502,53524501)

# The model takes the design's package, which a netlist lacks
id-locked-bench-netlist: $(G140_SRC)/patched
	$(call require,build/strip140/final.v $(ID_TOP)/final.v,locked bench on the ECO's netlist)
	$(call id_bench_run,$(ID_BENCH)/locked_netlist,$(G140_SRC)/rtl/common/sre_pkg.sv build/strip140/final.v $(ID_TOP)/final.v,$(G140_SRC),simulate_netlist)
	$(call id_bench_fail_on_id,$(ID_BENCH)/locked_netlist,id-locked-bench-netlist: the grade's bench fails on the ECO's netlist by the ID read alone,53524502,53524501)

# Each judge on the other kind of run: must fail
.PHONY: id-bench-judges-bad id-judge-fail-on-passing id-judge-pass-on-failing
id-bench-judges-bad: | id-bench id-bench-old-rtl
	$(call require,$(ID_BENCH)/new_rtl/shapes/sim.log $(ID_BENCH)/old_rtl/shapes/sim.log,bench judges)
	! $(MAKE) --no-print-directory id-judge-fail-on-passing
	! $(MAKE) --no-print-directory id-judge-pass-on-failing
	@echo "PASS id-bench-judges-bad: each judge fails on the other kind of run"
id-judge-fail-on-passing:
	$(call id_bench_fail_on_id,$(ID_BENCH)/new_rtl,fail-on-ID judge on the passing runs,53524501,53524502)
id-judge-pass-on-failing:
	$(call id_bench_pass,$(ID_BENCH)/old_rtl,pass judge on the failing runs)
