# Hand-off views for chip integration: GDS, LEF, Liberty at three corners,
# netlist, parasitics and constraints of each level
HANDOFF := build/handoff
.PHONY: handoff
handoff: strip top strip-views top-views
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  cp build/$$level/final.gds $(HANDOFF)/sre_$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF)/sre_$$level.v; \
	  cp build/$$level/final.spef $(HANDOFF)/sre_$$level.spef; \
	  cp build/$$level/views/sre_$$level.lef build/$$level/views/sre_$${level}_*.lib $(HANDOFF)/; \
	  cp constraints/sre_$$level.sdc $(HANDOFF)/; \
	done
	ls -l $(HANDOFF)
