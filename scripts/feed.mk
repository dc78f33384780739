# Static IR drop of the top with a chip feed instead of ideal pins

FEED := build/feed
FEED_PITCH := 200
FEED_NAMES := pins ring bumps
FEED_CONFIGS := $(foreach name,$(FEED_NAMES),signoff/sre_top_feed_$(name).toml)

# The partition's power is taken from its recorded sign-off run, because
# sign-off finds its own run only for the very GDS file that it judged, and
# each rebuild of the top streams that file again.
FEED_STRIP_MW = $(shell awk -F, '$$1 == "sre_strip" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

# Feed points from the routed top
.PHONY: feed-points
feed-points: build/top/final.def build/top/final.lefs
	mkdir -p $(FEED)
	env FEED_DEF=build/top/final.def FEED_LEFS="$$(cat build/top/final.lefs)" FEED_PITCH=$(FEED_PITCH) \
	  FEED_MACRO_MW="sre_strip $(FEED_STRIP_MW)" \
	  FEED_PINS=signoff/sre_top_feed_pins.toml FEED_RING=signoff/sre_top_feed_ring.toml \
	  FEED_BUMPS=signoff/sre_top_feed_bumps.toml \
	  openroad -exit -no_splash -no_init scripts/feed_points.tcl > $(FEED)/feed_points.log 2>&1 \
	  || { tail -20 $(FEED)/feed_points.log; exit 1; }
	grep ' points$$' $(FEED)/feed_points.log
	for config in $(FEED_CONFIGS); do signoff validate $$config; done

# Power and static IR drop with each feed
.PHONY: feed-ir $(addprefix feed-ir-,$(FEED_NAMES))
feed-ir: $(addprefix feed-ir-,$(FEED_NAMES))

$(addprefix feed-ir-,$(FEED_NAMES)): feed-ir-%:
	signoff run signoff/sre_top_feed_$*.toml --only power,ir --out build/signoff/feed_$* -j 4
