# Budget run of the 140 MHz grade, at its largest LINE_BUDGET, and the same run with a panel line too short

BUDGET_RTL ?= $(RTL_g140)
BUDGET_BENCH = $(BUILD)/budget140
BUDGET_RUN ?= +period_ns=7.14 +seed=5
BUDGET_BAD_RUN ?= $(BUDGET_RUN) +panel_period=3960
BUDGET_BENCH_FILES = $(addprefix $(G140_SRC)/,model/sre_model_pkg.sv tb/sre_tb_pkg.sv tb/sre_axi_slave.sv \
	tb/sre_ring_host.sv tb/sre_display_sink.sv) tests/budget/sre_budget_tb.sv

# $(call budget_run,FOLDER,PLUSARGS) runs the budget bench on BUDGET_RTL and
# keeps the exit status beside the log.
define budget_run
@for file in $(BUDGET_RTL) $(BUDGET_BENCH_FILES); do \
  test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
done
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(abspath $(BUDGET_RTL) $(MODELS_top) $(BUDGET_BENCH_FILES)) > $(1)/files.f
cd $(1) && { $(call simulate,files.f,sre_budget_tb,.) $(2) > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@{ grep -E '^\[.*\] (ERROR|budget run|images|counters|errors by cause)' $(1)/sim.log | head -12; \
  grep -E '^BENCH ' $(1)/sim.log | tail -1; } || true
endef

# The simulator's exit status does not see a BENCH FAIL, so the log's last
# result line decides.
budget_result = grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -1

# The bench's sources are the grade's copies, with release 1.1's bench patch.
.PHONY: g140-budget-bench g140-budget-bench-bad
g140-budget-bench: $(G140_SRC)/patched
	$(call budget_run,$(BUDGET_BENCH)/run,$(BUDGET_RUN))
	@result=$$($(call budget_result,$(BUDGET_BENCH)/run)); \
	if test "$$(cat $(BUDGET_BENCH)/run/sim.log.status)" = 0 && test "$$result" = "BENCH PASS" && \
	  grep -q 'LINE_BUDGET 4437, panel line 4437 cycles' $(BUDGET_BENCH)/run/sim.log; then \
	  echo "PASS g140-budget-bench: $(BUDGET_RUN) at LINE_BUDGET 4437"; \
	else \
	  echo "FAIL g140-budget-bench: $(BUDGET_RUN), see $(BUDGET_BENCH)/run/sim.log"; exit 1; \
	fi

# Must fail, and on underflow or line period alone: lines costed for 4,437
# cycles cannot be shown one every 3,960. The bench's closing count of
# errors by cause decides, since the log prints only the first 20 errors.
g140-budget-bench-bad: $(G140_SRC)/patched
	$(call budget_run,$(BUDGET_BENCH)/bad,$(BUDGET_BAD_RUN))
	@log=$(BUDGET_BENCH)/bad/sim.log; result=$$($(call budget_result,$(BUDGET_BENCH)/bad)); \
	causes=$$(sed -nE 's/^\[.*\] errors by cause: ([0-9]+) display underflow, ([0-9]+) line period, (-?[0-9]+) other$$/\1 \2 \3/p' $$log); \
	set -- $$causes; \
	if echo "$$result" | grep -q '^BENCH FAIL' && test $$# = 3 && test $$(($$1 + $$2)) -gt 0 && test "$$3" = 0; then \
	  echo "PASS g140-budget-bench-bad: $(BUDGET_BAD_RUN) fails on underflow and line period alone ($$1 and $$2 errors), as it must"; \
	else \
	  echo "FAIL g140-budget-bench-bad: $(BUDGET_BAD_RUN) did not fail on underflow or line period alone, see $$log"; exit 1; \
	fi
