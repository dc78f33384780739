# Release 1.1 testbench run on the patched RTL, and on 1.0's RTL where it must fail

BGR_BENCH := $(BUILD)/bgr_tb
BGR_RUN ?= +test=core_reset +seed=9 +period_ns=8.0
BGR_BENCH_FILES = $(addprefix $(BGR_SRC)/,model/sre_model_pkg.sv tb/sre_tb_pkg.sv tb/sre_axi_slave.sv \
	tb/sre_ring_host.sv tb/sre_display_sink.sv tb/sre_tb.sv)

# $(call bgr_bench_run,FOLDER,RTL) runs the patched testbench on RTL and
# keeps the exit status beside the log.
define bgr_bench_run
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(abspath $(2) $(MODELS_top) $(BGR_BENCH_FILES)) > $(1)/files.f
cd $(1) && { $(call simulate,files.f,sre_tb,.) $(BGR_RUN) > sim.log 2>&1 && echo 0 || echo $$?; } > sim.log.status
@grep -E '^(\[.*\] (ERROR|display frame|core reset|write in the first)|BENCH )' $(1)/sim.log | head -24 || true
endef

# The simulator's exit status does not see a BENCH FAIL, so the log's last
# result line decides.
bgr_bench_result = grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -1

.PHONY: bgr-bench bgr-bench-old-rtl
bgr-bench: $(BGR_SRC)/patched
	$(call bgr_bench_run,$(BGR_BENCH)/new_rtl,$(RTL_bgr))
	@result=$$($(call bgr_bench_result,$(BGR_BENCH)/new_rtl)); \
	if test "$$(cat $(BGR_BENCH)/new_rtl/sim.log.status)" = 0 && test "$$result" = "BENCH PASS"; then \
	  echo "PASS bgr-bench: $(BGR_RUN) on the patched RTL"; \
	else \
	  echo "FAIL bgr-bench: $(BGR_RUN) on the patched RTL, see $(BGR_BENCH)/new_rtl/sim.log"; exit 1; \
	fi

# Must fail, and on the pixel order, since 1.0's RTL never sends blue first
bgr-bench-old-rtl: $(BGR_SRC)/patched
	$(call bgr_bench_run,$(BGR_BENCH)/old_rtl,$(RTL_top))
	@result=$$($(call bgr_bench_result,$(BGR_BENCH)/old_rtl)); \
	if echo "$$result" | grep -q '^BENCH FAIL' && grep -q 'expected [0-9a-f]* (BGR)' $(BGR_BENCH)/old_rtl/sim.log; then \
	  echo "PASS bgr-bench-old-rtl: $(BGR_RUN) fails on 1.0's RTL, as it must"; \
	else \
	  echo "FAIL bgr-bench-old-rtl: $(BGR_RUN) did not fail on the pixel order with 1.0's RTL, see $(BGR_BENCH)/old_rtl/sim.log"; exit 1; \
	fi
