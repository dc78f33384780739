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
$(KLAYOUT_DRC) $(ANTENNA)/strict.drc -rd input=$(CURDIR)/$(1) -rd topcell=sre_top -rd report=$(CURDIR)/$(ANTENNA)/$(2).lyrdb \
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

# Planted fault
# One diode at a partition edge of the release 1.1 top is taken out of a
# window around its net, and the deck must then flag the gate it protected.
# antenna_partition_919 guards the scan output of P3 where it runs 273 um on
# Metal2 up the west channel to a buffer, and the partition's driver only
# joins that wire through Metal4. The same window with the diode in place,
# and the whole top, must give no item.
ANTENNA_PLANTED := $(BUILD)/antenna_planted
ANTENNA_PLANT_DIODE := antenna_partition_919
ANTENNA_PLANT_MARGIN := 10
ANTENNA_THREADS := 4
KLAYOUT_SCRIPT ?= klayout -zz -r

# $(call antenna_window,NAME)
define antenna_window
$(KLAYOUT_DRC) $(ANTENNA)/strict.drc -rd input=$(CURDIR)/$(ANTENNA_PLANTED)/$(1).gds -rd topcell=sre_top \
  -rd report=$(CURDIR)/$(ANTENNA_PLANTED)/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) \
  > $(ANTENNA_PLANTED)/$(1).log 2>&1 || { tail -20 $(ANTENNA_PLANTED)/$(1).log; echo "FAIL strict antenna: $(1) window did not finish"; exit 1; }
endef

.PHONY: antenna-strict-planted
antenna-strict-planted: $(ANTENNA)/strict.drc
	$(call require,$(BGR)/final.gds $(BGR)/final.def build/strip/final.def $(CELL_LEF) $(ANTENNA)/bgr.lyrdb,strict antenna planted)
	mkdir -p $(ANTENNA_PLANTED)
	rm -f $(addprefix $(ANTENNA_PLANTED)/,plant.json plant.log unplanted.gds planted.gds unplanted.lyrdb planted.lyrdb unplanted.log planted.log)
	$(KLAYOUT_SCRIPT) scripts/antenna_plant.py -rd gds=$(BGR)/final.gds -rd def=$(BGR)/final.def \
	  -rd block_def=build/strip/final.def -rd block=sre_strip -rd cell_lef=$(CELL_LEF) \
	  -rd diode=$(ANTENNA_PLANT_DIODE) -rd margin=$(ANTENNA_PLANT_MARGIN) -rd out=$(ANTENNA_PLANTED) \
	  > $(ANTENNA_PLANTED)/plant.log 2>&1 || { tail -20 $(ANTENNA_PLANTED)/plant.log; exit 1; }
	grep '^antenna plant:' $(ANTENNA_PLANTED)/plant.log
	$(call antenna_window,unplanted)
	$(call antenna_window,planted)
	python3 scripts/antenna_report.py $(ANTENNA_PLANTED)/unplanted.lyrdb unplanted
	if python3 scripts/antenna_report.py $(ANTENNA_PLANTED)/planted.lyrdb planted; then \
	  echo "FAIL strict antenna planted: the report passes the planted window"; exit 1; fi
	python3 scripts/antenna_planted.py $(ANTENNA_PLANTED)/plant.json $(ANTENNA)/bgr.lyrdb $(BGR)/final.gds \
	  $(ANTENNA_PLANTED)/unplanted.lyrdb $(ANTENNA_PLANTED)/planted.lyrdb
