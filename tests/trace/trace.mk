# Port traces of the grade's budget run on release 1.1's RTL and on the grade's

TRACE ?= $(BUILD)/trace
TRACE_SRC_1V1 ?= $(BGR_SRC)
TRACE_SRC_1V2 ?= $(G140_SRC)
TRACE_MONITOR := tests/trace/sre_port_trace.sv
TRACE_COMPARE := python3 tests/trace/compare_traces.py

# $(call trace_run,FOLDER,SOURCES,PLUSARGS) runs the budget bench with the
# port monitor bound in, on the RTL, model and testbench copy in SOURCES.
define trace_run
@for file in $(patsubst %,$(2)/%,$(RTL_FILES_top)) $(patsubst $(G140_SRC)/%,$(2)/%,$(BUDGET_BENCH_FILES)) $(TRACE_MONITOR); do \
  test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
done
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(abspath $(patsubst %,$(2)/%,$(RTL_FILES_top)) $(MODELS_top) \
  $(patsubst $(G140_SRC)/%,$(2)/%,$(BUDGET_BENCH_FILES)) $(TRACE_MONITOR)) > $(1)/files.f
cd $(1) && { $(call simulate,files.f,sre_budget_tb,.) $(3) +trace_file=ports.trace > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@test "$$(cat $(1)/sim.log.status)" = 0 || { tail -20 $(1)/sim.log; echo "FAIL $@: the simulator stopped, see $(1)/sim.log"; exit 1; }
@grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -1 | grep -q . || { echo "FAIL $@: the bench did not finish, see $(1)/sim.log"; exit 1; }
@echo "$(1): $$(grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -1), $$(grep -m1 -E 'ERROR: display underflow' $(1)/sim.log || echo 'no display underflow')"
endef

# Both budget runs are traced on both RTLs before either pair is compared,
# so that a difference in the good run does not hide the bad run's.
.PHONY: g140-trace-compare g140-trace-compare-bad
g140-trace-compare: $(TRACE_SRC_1V1)/patched $(TRACE_SRC_1V2)/patched
	$(call trace_run,$(TRACE)/good_1v1,$(TRACE_SRC_1V1),$(BUDGET_RUN))
	$(call trace_run,$(TRACE)/good_1v2,$(TRACE_SRC_1V2),$(BUDGET_RUN))
	$(call trace_run,$(TRACE)/bad_1v1,$(TRACE_SRC_1V1),$(BUDGET_BAD_RUN))
	$(call trace_run,$(TRACE)/bad_1v2,$(TRACE_SRC_1V2),$(BUDGET_BAD_RUN))
	@status=0; \
	for run in good bad; do \
	  echo "$$run run:"; \
	  $(TRACE_COMPARE) $(TRACE)/$${run}_1v1/ports.trace $(TRACE)/$${run}_1v2/ports.trace || status=1; \
	done; \
	if test $$status = 0; then \
	  echo "PASS g140-trace-compare: no port of sre_top differs between release 1.1 and the grade in either budget run"; \
	else \
	  echo "FAIL g140-trace-compare: the port traces of release 1.1 and the grade differ or could not be compared"; exit 1; \
	fi

# Must fail: release 1.1's good trace against itself delayed by one cycle
# from TRACE_PLANT_CYCLE on, the cycle of the bad run's first underflow and
# well inside the paced frames. The comparison must name the first cycle
# from there at which any port changes.
TRACE_PLANT_CYCLE ?= 153777

g140-trace-compare-bad: $(TRACE_SRC_1V1)/patched
	$(call trace_run,$(TRACE)/planted,$(TRACE_SRC_1V1),$(BUDGET_RUN))
	awk -v plant=$(TRACE_PLANT_CYCLE) '!/^#/ { values = $$0; sub(/^[^ ]+ [^ ]+ /, "", values); \
	  if ($$1 >= plant && previous != values) { print $$1; exit } previous = values }' \
	  $(TRACE)/planted/ports.trace > $(TRACE)/planted/expected_cycle
	awk -v plant=$(TRACE_PLANT_CYCLE) '/^#/ { print; next } { values = $$0; sub(/^[^ ]+ [^ ]+ /, "", values); \
	  print $$1, $$2, ($$1 >= plant ? previous : values); previous = values }' \
	  $(TRACE)/planted/ports.trace > $(TRACE)/planted/delayed.trace
	@expected=$$(cat $(TRACE)/planted/expected_cycle); \
	status=0; $(TRACE_COMPARE) $(TRACE)/planted/ports.trace $(TRACE)/planted/delayed.trace \
	  > $(TRACE)/planted/compare.log || status=$$?; \
	cat $(TRACE)/planted/compare.log; \
	if test -n "$$expected" && test $$status = 1 && \
	  grep -q "^FAIL port traces: first difference at cycle $$expected " $(TRACE)/planted/compare.log; then \
	  echo "PASS g140-trace-compare-bad: the trace delayed by one cycle from cycle $(TRACE_PLANT_CYCLE) differs first at cycle $$expected, as it must"; \
	else \
	  echo "FAIL g140-trace-compare-bad: the trace delayed from cycle $(TRACE_PLANT_CYCLE) was not found to differ first at cycle $$expected"; exit 1; \
	fi
