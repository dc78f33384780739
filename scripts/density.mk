# Metal density of each level's GDS, by the kit's own density rules

DENSITY := build/density
DENSITY_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_PYTHON := $(or $(PYTHON_EXE),python3)
DENSITY_THREADS := 4

# The runner exits 1 when a rule fails, so these targets fail until the
# chip's fill is in. The summary keeps each layer's density and each
# marker's rule, coverage, limit and window.
# $(call density,LEVEL,TOP_CELL)
define density
rm -rf $(DENSITY)/$(1)
mkdir -p $(DENSITY)/$(1)
status=0; \
$(DENSITY_PYTHON) $(DENSITY_RUNNER) --path=build/$(1)/final.gds --topcell=$(2) --run_dir=$(DENSITY)/$(1) \
  --density_only --density_thr=$(DENSITY_THREADS) > $(DENSITY)/$(1)/run.log 2>&1 || status=$$?; \
grep -q 'density table completed' $(DENSITY)/$(1)/run.log || { tail -20 $(DENSITY)/$(1)/run.log; echo "FAIL density: $(2) did not finish"; exit 1; }; \
grep -E 'Total Area|Density % =|Violated rules' $(DENSITY)/$(1)/run.log | sed 's/^.*) : //; s/^.* | //' > $(DENSITY)/$(1)/summary.txt; \
awk -F"'" '/<category>/ { rule = $$2 } /_bbox_um/ { box = $$2; sub(/^[^:]*: /, "", box) } \
  /ratio_percent/ { ratio = $$2; sub(/^[^:]*: /, "", ratio) } \
  /limit_percent/ { limit = $$2; sub(/^[^:]*: /, "", limit); print rule, ratio, limit, box }' \
  $(DENSITY)/$(1)/*.lyrdb > $(DENSITY)/$(1)/markers.txt; \
cat $(DENSITY)/$(1)/summary.txt; \
echo "$$(wc -l < $(DENSITY)/$(1)/markers.txt) markers in $(DENSITY)/$(1)/markers.txt"; \
exit $$status
endef

.PHONY: density density-strip density-top
density: density-strip density-top

density-strip: build/strip/final.gds
	$(call density,strip,sre_strip)

density-top: build/top/final.gds
	$(call density,top,sre_top)
