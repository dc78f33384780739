# Mask comparison of a metal-only change against the merged GDS it starts from

MASKS_LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_ALLOWED := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
MASKS_THREADS := 4
KLAYOUT_SCRIPT ?= klayout -zz -r
CHECKS ?= build/checks

# $(call masks_command,OLD,NEW,FOLDER)
masks_command = $(KLAYOUT_SCRIPT) scripts/compare_masks.py -rd old=$(1) -rd new=$(2) -rd layers=$(MASKS_LAYER_TABLE) \
  -rd allowed="$(MASKS_ALLOWED)" -rd threads=$(MASKS_THREADS) -rd report=$(3)/masks.rpt > $(3)/masks.log 2>&1

# $(call compare_masks,OLD,NEW,FOLDER) prints the report and passes only on
# a clean exit with a final PASS line.
define compare_masks
$(call require,$(1) $(2) $(MASKS_LAYER_TABLE),masks)
rm -rf $(3)
mkdir -p $(3)
{ $(call masks_command,$(1),$(2),$(3)) && echo 0 || echo $$?; } > $(3)/masks.status
@cat $(3)/masks.rpt 2>/dev/null || { tail -20 $(3)/masks.log; echo "FAIL masks: no report, see $(3)/masks.log"; }
@test "$$(cat $(3)/masks.status)" = 0 && test "$$(tail -1 $(3)/masks.rpt)" = "PASS masks"
endef

# Release 1.2's routed top against itself: must pass with no layer changed
.PHONY: masks-same-1v2 masks-bad
masks-same-1v2:
	$(call compare_masks,build/top140/final.gds,build/top140/final.gds,$(CHECKS)/masks_same_1v2)
	@grep -qx 'changed: none' $(CHECKS)/masks_same_1v2/masks.rpt

# Planted cases
# Each case is a copy of release 1.2's top with one change, with the verdict
# that the comparison must give and a line that its report must hold.
MASKS_BAD := $(CHECKS)/masks_bad
MASKS_BAD_SOURCE := build/top140/final.gds
MASKS_BAD_CASES := metal3_top activ_top topmetal1_top metal2_strip cell_moved

MASKS_PLANT_metal3_top := -rd cell=sre_top -rd layer=Metal3.drawing
MASKS_VERDICT_metal3_top := PASS
MASKS_LINE_metal3_top := '^changed: Metal3\.drawing$$'
MASKS_PLANT_activ_top := -rd cell=sre_top -rd layer=Activ.drawing
MASKS_VERDICT_activ_top := FAIL
MASKS_LINE_activ_top := '^FAIL masks: Activ\.drawing changed in sre_top'
MASKS_PLANT_topmetal1_top := -rd cell=sre_top -rd layer=TopMetal1.drawing
MASKS_VERDICT_topmetal1_top := FAIL
MASKS_LINE_topmetal1_top := '^FAIL masks: TopMetal1\.drawing changed in sre_top'
MASKS_PLANT_metal2_strip := -rd cell=sre_strip -rd layer=Metal2.drawing
MASKS_VERDICT_metal2_strip := FAIL
MASKS_LINE_metal2_strip := '^cell sre_strip: Metal2\.drawing '
MASKS_PLANT_cell_moved := -rd move=sg13g2_nand2_1 -rd cell_lef=$(CELL_LEF)
MASKS_VERDICT_cell_moved := FAIL
MASKS_LINE_cell_moved := '^FAIL masks: placements in sre_top removed 1, added 1 \(sg13g2_nand2_1 '

# $(call masks_case,CASE)
define masks_case
mkdir -p $(MASKS_BAD)/$(1)
$(KLAYOUT_SCRIPT) scripts/plant_masks.py -rd gds=$(MASKS_BAD_SOURCE) -rd layers=$(MASKS_LAYER_TABLE) $(MASKS_PLANT_$(1)) \
  -rd out=$(MASKS_BAD)/$(1).gds > $(MASKS_BAD)/$(1).log 2>&1 || { tail -20 $(MASKS_BAD)/$(1).log; exit 1; }
@grep '^plant:' $(MASKS_BAD)/$(1).log
@status=0; $(call masks_command,$(MASKS_BAD_SOURCE),$(MASKS_BAD)/$(1).gds,$(MASKS_BAD)/$(1)) || status=$$?; \
  verdict=$$(tail -1 $(MASKS_BAD)/$(1)/masks.rpt 2>/dev/null); \
  case "$$status $$verdict" in "0 PASS masks") got=PASS;; [1-9]*" FAIL masks: "*) got=FAIL;; *) got=none;; esac; \
  test $$got = $(MASKS_VERDICT_$(1)) && grep -qE $(MASKS_LINE_$(1)) $(MASKS_BAD)/$(1)/masks.rpt && result="as expected" || result=WRONG; \
  echo "masks-bad: $(1): expected $(MASKS_VERDICT_$(1)), got $${verdict:-no verdict} ($$result)" | tee $(MASKS_BAD)/$(1).verdict
endef

define masks_cases
$(foreach case,$(MASKS_BAD_CASES),
$(call masks_case,$(case)))
endef

masks-bad:
	$(call require,$(MASKS_BAD_SOURCE) $(MASKS_LAYER_TABLE) $(CELL_LEF),masks)
	rm -rf $(MASKS_BAD)
	$(masks_cases)
	@test "$$(cat $(MASKS_BAD)/*.verdict | grep -c '(as expected)$$')" = $(words $(MASKS_BAD_CASES)) \
	  || { echo "FAIL masks-bad: a case gave the wrong verdict"; exit 1; }
	@echo "PASS masks-bad: $(words $(MASKS_BAD_CASES)) cases"
