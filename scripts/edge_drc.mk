# DRC where blocks meet
# Sign-off's DRC takes the kit's SRAMs and the partition as black boxes, so
# it cannot see two blocks' drawn shapes break a rule between them. From
# each level's GDS, every group of blocks that stand within 20 um of one
# another is taken out whole and as placed, and the kit's main deck and
# extra rules run on each group (scripts/macro_edge_drc.py). Any marker
# fails, but one that a block's cell shows alone, at the same place, which
# is the kit's own. Those runs are kept in build/edge_drc/kit for every
# level.

EDGE_DRC_DIR := build/edge_drc
EDGE_DRC := $(or $(PYTHON_EXE),python3) scripts/macro_edge_drc.py --mp 3 --jobs 4 --baseline $(EDGE_DRC_DIR)/kit
EDGE_DRC_LEVELS := strip top bgr strip140 top140 top140id top140repair strip140lp top140lp

# $(call edge_drc,NAME,GDS)
define edge_drc
rm -rf $(EDGE_DRC_DIR)/$(1)
mkdir -p $(EDGE_DRC_DIR)
$(EDGE_DRC) --gds $(2) --out $(EDGE_DRC_DIR)/$(1) > $(EDGE_DRC_DIR)/$(1).log 2>&1 \
  || { cat $(EDGE_DRC_DIR)/$(1).log; exit 1; }
grep '^pass\|^MACRO EDGE DRC' $(EDGE_DRC_DIR)/$(1).log
endef

.PHONY: edge-drc edge-drc-bad $(addprefix edge-drc-,$(EDGE_DRC_LEVELS))
edge-drc: $(addprefix edge-drc-,$(EDGE_DRC_LEVELS)) edge-drc-bad
$(addprefix edge-drc-,$(EDGE_DRC_LEVELS)): edge-drc-%: $(EDGE_DRC_DIR)/%.pass

# A level's check is run again when its GDS or the check changes.
.SECONDARY: $(patsubst %,$(EDGE_DRC_DIR)/%.sha256,$(EDGE_DRC_LEVELS))
$(EDGE_DRC_DIR)/%.sha256: build/%/final.gds FORCE
	$(call content_stamp,build/$*/final.gds scripts/macro_edge_drc.py,'$(EDGE_DRC)')

$(EDGE_DRC_DIR)/%.pass: $(EDGE_DRC_DIR)/%.sha256
	rm -f $@
	$(call edge_drc,$*,build/$*/final.gds)
	touch $@

# The kit's SRAMs touching, back to back and side by side, as the partition
# and the top placed them before the SRAM gap: both groups must fail.
edge-drc-bad:
	rm -rf $(EDGE_DRC_DIR)/bad
	mkdir -p $(EDGE_DRC_DIR)/bad
	$(or $(PYTHON_EXE),python3) tests/cases/blocks_abutted.py $(EDGE_DRC_DIR)/bad/blocks_abutted.gds
	status=0; $(EDGE_DRC) --gds $(EDGE_DRC_DIR)/bad/blocks_abutted.gds --out $(EDGE_DRC_DIR)/bad/run \
	  > $(EDGE_DRC_DIR)/bad.log 2>&1 || status=$$?; \
	cat $(EDGE_DRC_DIR)/bad.log; \
	test $$status = 1 && test "$$(grep -c '^FAIL cut' $(EDGE_DRC_DIR)/bad.log)" = 2 \
	  && grep -q '^MACRO EDGE DRC: FAIL (2 cuts, 2 failed)' $(EDGE_DRC_DIR)/bad.log \
	  || { echo "FAIL edge-drc-bad: the check did not fail on both touching groups (status $$status)"; exit 1; }
	@echo "PASS edge-drc-bad: both touching groups fail"
