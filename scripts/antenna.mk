# Antenna ratios across partition edges, with the kit's antenna deck made stricter
# The partition's abstract has no antenna values, so sign-off's antenna
# check passes nets that cross its edge, and the kit's deck passes a gate
# whose net reaches any diode through upper metal. This copy of the deck,
# written at run time, counts no such diode. A ratio up to 220 against the
# limit of 200 may stand.

ANTENNA := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT_DRC ?= klayout -b -r

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	grep -q '"d" => diode' $@

# $(call antenna_strict,GDS,NAME)
define antenna_strict
$(call require,$(1),strict antenna)
$(KLAYOUT_DRC) $(ANTENNA)/strict.drc -rd input=$(1) -rd topcell=sre_top -rd report=$(ANTENNA)/$(2).lyrdb \
  > $(ANTENNA)/$(2).log 2>&1 || { tail -20 $(ANTENNA)/$(2).log; echo "FAIL strict antenna: $(2) did not finish"; exit 1; }
python3 scripts/antenna_report.py $(ANTENNA)/$(2).lyrdb $(2)
endef

.PHONY: antenna-strict-top antenna-strict-bgr
antenna-strict-top: $(ANTENNA)/strict.drc
	$(call antenna_strict,build/top/final.gds,top)
antenna-strict-bgr: $(ANTENNA)/strict.drc
	$(call antenna_strict,$(BGR)/final.gds,bgr)

# A report with one ratio of 251.5 on Metal2: must fail
.PHONY: antenna-strict-bad
antenna-strict-bad:
	python3 scripts/antenna_report.py tests/cases/antenna_over.lyrdb bad
