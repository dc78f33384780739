# Hand-off views for chip integration, and their checks

HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
HANDOFF_LISTING := sre_handoff.sha256
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Release 1.1 hands off the top as its functional ECO left it. With
# HANDOFF_TOP=build/top the rule builds the package of the 1.0 top instead.
HANDOFF_TOP := build/bgr
HANDOFF_SOURCE_strip := build/strip
HANDOFF_SOURCE_top = $(HANDOFF_TOP)
# The layout whose floorplan read the partition's views
HANDOFF_FLOORPLAN_top := build/top

# The hand-off never starts a layout stage. It takes each level's files as
# the last final stage left them, and stops when one is missing or older
# than the database that it belongs to.
HANDOFF_FROM_FINAL := final.odb final.def final.gds final.v final.spef scan_chains.csv

# The scale check reads the wire capacitance of this net in each model
# session's log.
HANDOFF_PROBE_NET_strip := clk
HANDOFF_PROBE_NET_top := clk

# The kit's OpenRCX rules are nominal only, and sign-off times the slow
# corner with their capacitance scaled by 1.12 and the fast one by 0.88. The
# corner files carry that scale in their capacitance unit, and each corner's
# timing model is written from its own file.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

# $(call handoff_session,LEVEL,SCRIPT,LOG,VARIABLES)
define handoff_session
env FLOW_DIR=$(CURDIR)/flow RESULTS=$(abspath $(HANDOFF_SOURCE_$(1))) LEVEL=$(1) $(4) \
  $(CHECK_TIMING) $(2) > $(HANDOFF)/logs/$(3).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(3).log; exit 1; }
endef

# Timing models, one corner a session, from the SDC without port drivers.
# The top's models read the partition's models of the same corner, and its
# slow session also writes the abstract.
handoff_views_strip :=
handoff_views_top = BLOCK_LIBERTY=$(CURDIR)/$(HANDOFF)/sre_strip_$(1).lib \
  $(if $(filter slow,$(1)),LEF=$(CURDIR)/$(HANDOFF)/sre_top.lef)

# $(call views_scale_check,LEVEL,LOG_FOLDER): each model session must have
# read its own corner, so the clock net's wire capacitance in its log is the
# typical one times the corner's scale.
define views_scale_check
@for entry in $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(SPEF_SCALE_$(corner))); do \
  corner=$${entry%:*}; \
  awk -v corner=$$corner -v scale=$${entry#*:} \
    'FNR == 1 { file++ } /Wire capacitance:/ && !(file in wire) { wire[file] = $$3 } \
     END { if (!(1 in wire) || !(2 in wire) || wire[1] <= 0) { print "views: $(1) " corner ": no wire capacitance of clk in the logs"; exit 1 } \
           ratio = wire[2] / wire[1]; printf "views: $(1) %s, clk wire %s pF, %.4f times typical, scale %s\n", corner, wire[2], ratio, scale; \
           exit (ratio < scale * 0.995 || ratio > scale * 1.005) }' \
    $(2)/views_$(1)_typ.log $(2)/views_$(1)_$$corner.log \
    || { echo "handoff: the $(1) $$corner model was not written from the $$corner parasitics"; exit 1; }; \
done
endef

# $(call handoff_level,LEVEL,EXTRA_SCAN_VARIABLES)
define handoff_level
cp $(HANDOFF_SOURCE_$(1))/final.gds $(HANDOFF)/sre_$(1).gds
cp $(HANDOFF_SOURCE_$(1))/final.def $(HANDOFF)/sre_$(1).def
cp $(HANDOFF_SOURCE_$(1))/final.v $(HANDOFF)/sre_$(1).v
$(foreach corner,$(HANDOFF_CORNERS),
sed '1,/^\*D_NET/ s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$(corner)) PF/' $(HANDOFF_SOURCE_$(1))/final.spef > $(HANDOFF)/sre_$(1)_$(corner).spef
grep -q -m1 -x '\*C_UNIT $(SPEF_SCALE_$(corner)) PF' $(HANDOFF)/sre_$(1)_$(corner).spef)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_session,$(1),scripts/handoff_views.tcl,views_$(1)_$(corner),\
  SDC_FILE=$(CURDIR)/constraints/sre_$(1).sdc SRE_MODE=func SRE_VIEWS=1 CORNER=$(corner) \
  SPEF=$(CURDIR)/$(HANDOFF)/sre_$(1)_$(corner).spef PROBE_NET=$(HANDOFF_PROBE_NET_$(1)) \
  LIBERTY=$(CURDIR)/$(HANDOFF)/sre_$(1)_$(corner).lib $(call handoff_views_$(1),$(corner))))
$(call views_scale_check,$(1),$(HANDOFF)/logs)
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_session,$(1),scripts/handoff_sdc.tcl,sdc_$(1)_$(mode),\
  SDC_FILE=$(CURDIR)/constraints/sre_$(1).sdc SRE_MODE=$(mode) OUT=$(CURDIR)/$(HANDOFF)/sre_$(1)_$(mode).sdc))
$(call handoff_session,$(1),flow/common/scan_report.tcl,scan_$(1),\
  RECORD=$(abspath $(HANDOFF_SOURCE_$(1)))/scan_chains.csv OUT_DIR=$(CURDIR)/$(HANDOFF) $(2))
grep '^PASS' $(HANDOFF)/logs/scan_$(1).log
endef

.PHONY: handoff
handoff:
	@for source in $(foreach level,$(LEVELS),$(HANDOFF_SOURCE_$(level))); do \
	  for file in $(HANDOFF_FROM_FINAL); do \
	    test -f $$source/$$file || { echo "handoff: no $$source/$$file, so that layout must be built first"; exit 1; }; \
	  done; \
	  for file in final.v final.spef final.def; do \
	    test ! $$source/$$file -ot $$source/final.odb || { echo "handoff: $$source/$$file is older than final.odb"; exit 1; }; \
	  done; \
	  test ! $$source/final.gds -ot $$source/final.def || { echo "handoff: $$source/final.gds is older than final.def"; exit 1; }; \
	done
	@test ! $(HANDOFF_TOP)/final.gds -ot $(HANDOFF_SOURCE_strip)/final.gds || { echo "handoff: $(HANDOFF_TOP)/final.gds is older than the partition's"; exit 1; }

# The partition's abstract is handed off as the top read it. It is written
# again, with the DEF held as it is, when it no longer matches the final
# DEF, and the top must have been laid out against it as it is now. The
# 1.1 ECO keeps the floorplan of the 1.0 top, so that top's record holds.
	test -f $(HANDOFF_SOURCE_strip)/views.sum && tail -n +2 $(HANDOFF_SOURCE_strip)/views.sum | sha256sum --check --quiet > /dev/null 2>&1 \
	  || $(MAKE) --no-print-directory -o $(HANDOFF_SOURCE_strip)/final.def $(notdir $(HANDOFF_SOURCE_strip))-views
	@grep ' $(HANDOFF_SOURCE_strip)/views/' $(HANDOFF_FLOORPLAN_top)/floorplan.sum | sha256sum --check --quiet \
	  || { echo "handoff: the top was laid out against other views of the partition"; exit 1; }

	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_SOURCE_strip)/views/sre_strip.lef $(HANDOFF)/
	$(call handoff_level,strip)
	$(call handoff_level,top,BLOCK_SCAN="sre_strip $(CURDIR)/$(HANDOFF)/sre_strip_scan_order.csv")

# Listing with the commit, and the files that differ from it
	cd $(HANDOFF) && { \
	  echo "# commit $$(git -C $(CURDIR) rev-parse HEAD)"; \
	  git -C $(CURDIR) status --porcelain | sed 's/^/# differs from the commit: /'; \
	  find . -type f ! -name '$(HANDOFF_LISTING)*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum; \
	} > $(HANDOFF_LISTING).new && mv $(HANDOFF_LISTING).new $(HANDOFF_LISTING)
	@head -1 $(HANDOFF)/$(HANDOFF_LISTING)
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/$(HANDOFF_LISTING)) files in $(HANDOFF)"

# Checks of the views in build/handoff, each with its bad case, which must fail
ARC_MARGIN := 0.10

# $(call handoff_judge,NAME,CHECK) passes only on a clean exit with a PASS line.
define handoff_judge
grep -E '^(PASS|FAIL) ' $(HANDOFF_CHECK)/$(1).log || { tail -20 $(HANDOFF_CHECK)/$(1).log; echo "FAIL $(2): $(1) did not finish"; }; \
test "$$status" = 0 && grep -q '^PASS ' $(HANDOFF_CHECK)/$(1).log
endef

# $(call abstract_check,LEVEL,LEF,NAME)
define abstract_check
status=0; env FLOW_DIR=$(CURDIR)/flow RESULTS=$(abspath $(HANDOFF_SOURCE_$(1))) LEVEL=$(1) LEF=$(2) DEF=$(HANDOFF)/sre_$(1).def \
  REPORT=$(HANDOFF_CHECK)/$(3).rpt $(CHECK_TIMING) scripts/check_lef_def.tcl > $(HANDOFF_CHECK)/$(3).log 2>&1 || status=$$?; \
$(call handoff_judge,$(3),abstract)
endef

# $(call gds_check,GDS,TOP,BLOCKS,NAME)
define gds_check
status=0; $(GDS_MERGE) scripts/check_gds.py -rd gds=$(1) -rd top=$(2) -rd blocks="$(3)" \
  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd report=$(HANDOFF_CHECK)/$(4).rpt > $(HANDOFF_CHECK)/$(4).log 2>&1 || status=$$?; \
$(call handoff_judge,$(4),merged GDS)
endef

# $(call arcs_check,CORNER,STRIP_LIBERTY,NAME): the model session, then the flat one that
# compares. Both read the corner's own parasitics, as its model was written from them.
define arcs_check
rm -rf $(HANDOFF_CHECK)/$(3); mkdir -p $(HANDOFF_CHECK)/$(3); status=0; for view in model flat; do \
  env VIEW=$$view CORNER=$(1) SRE_MODE=func WORK=$(HANDOFF_CHECK)/$(3) SDC_FILE=$(SDC_top) \
    SRAM_MACROS="$(MACROS_top) $(MACROS_strip)" STRIP_LIBERTY=$(2) STRIP_LEF=$(HANDOFF)/sre_strip.lef \
    TOP_NETLIST=$(HANDOFF)/sre_top.v TOP_SPEF=$(HANDOFF)/sre_top_$(1).spef \
    STRIP_NETLIST=$(HANDOFF)/sre_strip.v STRIP_SPEF=$(HANDOFF)/sre_strip_$(1).spef SPEF_SCALE=$(SPEF_SCALE_$(1)) \
    MODEL_SLACKS=$(HANDOFF_CHECK)/$(3)/model.csv REPORT=$(HANDOFF_CHECK)/$(3).rpt ARC_MARGIN=$(ARC_MARGIN) \
    $(CHECK_TIMING) scripts/check_liberty_arcs.tcl > $(HANDOFF_CHECK)/$(3)/$$view.log 2>&1 || { status=$$?; break; }; \
done; \
cat $(HANDOFF_CHECK)/$(3)/*.log > $(HANDOFF_CHECK)/$(3).log; \
$(call handoff_judge,$(3),timing model)
endef

# $(call listing_check,FOLDER,NAME)
define listing_check
status=0; scripts/check_listing.sh $(1) $(HANDOFF_LISTING) $(CURDIR)/$(HANDOFF_CHECK)/$(2).rpt > $(HANDOFF_CHECK)/$(2).log 2>&1 || status=$$?; \
$(call handoff_judge,$(2),listing)
endef

# $(call same_layout,LEVEL,CHECK) fails unless the package holds that level's source layout.
define same_layout
@cmp -s $(HANDOFF)/sre_$(1).def $(HANDOFF_SOURCE_$(1))/final.def \
  || { echo "FAIL $(2): $(HANDOFF)/sre_$(1).def is not $(HANDOFF_SOURCE_$(1))/final.def"; exit 1; }
endef

# $(call sdc_check,LEVEL,MODE,WRITTEN_SDC,NAME): the project's SDC in that mode, then the written one
define sdc_check
mkdir -p $(HANDOFF_CHECK)/sdc; rm -f $(HANDOFF_CHECK)/sdc/$(4)*; status=0; for side in source written; do \
  env FLOW_DIR=$(CURDIR)/flow RESULTS=$(abspath $(HANDOFF_SOURCE_$(1))) LEVEL=$(1) SIDE=$$side MODE=$(2) \
    SOURCE_SDC=$(CURDIR)/constraints/sre_$(1).sdc WRITTEN_SDC=$(CURDIR)/$(3) \
    FIGURES=$(HANDOFF_CHECK)/sdc/$(4).txt REPORT=$(HANDOFF_CHECK)/$(4).rpt \
    $(CHECK_TIMING) scripts/check_sdc.tcl > $(HANDOFF_CHECK)/sdc/$(4)_$$side.log 2>&1 || { status=$$?; break; }; \
done; \
cat $(HANDOFF_CHECK)/sdc/$(4)_*.log > $(HANDOFF_CHECK)/$(4).log; \
$(call handoff_judge,$(4),constraints)
endef

HANDOFF_CHECKS := abstract gds arcs sdc listing
.PHONY: handoff-check handoff-checks $(addprefix handoff-check-,$(HANDOFF_CHECKS)) $(addsuffix -bad,$(addprefix handoff-check-,$(HANDOFF_CHECKS) scan))
# The checks read the package, so under make -j they start once it is
# written. The releases' packages call handoff-checks after their own.
handoff-check: | handoff
	$(MAKE) --no-print-directory handoff-checks
handoff-checks: $(addprefix handoff-check-,$(HANDOFF_CHECKS))

# Outline, pin names, directions, layers and shapes of each LEF against the DEF
handoff-check-abstract:
	$(call require,$(foreach level,$(LEVELS),$(HANDOFF)/sre_$(level).lef $(HANDOFF)/sre_$(level).def),abstract)
	@mkdir -p $(HANDOFF_CHECK)
	@$(call abstract_check,strip,$(HANDOFF)/sre_strip.lef,abstract_strip)
	@$(call abstract_check,top,$(HANDOFF)/sre_top.lef,abstract_top)

# The partition's LEF with its outline widened, span_in_valid turned to an
# output and one shape of stall_in moved: must fail
handoff-check-abstract-bad:
	$(call require,$(HANDOFF)/sre_strip.lef $(HANDOFF)/sre_strip.def,abstract)
	@mkdir -p $(HANDOFF_CHECK)/cases
	awk '/^ *SIZE / && !size { $$2 = $$2 + 0.48; size = 1 } \
	  /PIN span_in_valid$$/ { pin = "direction" } /PIN stall_in$$/ { pin = "shape" } \
	  pin == "direction" && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); pin = "" } \
	  pin == "shape" && /^ *RECT / { $$2 = $$2 + 0.96; $$4 = $$4 + 0.96; pin = "" } { print }' \
	  $(HANDOFF)/sre_strip.lef > $(HANDOFF_CHECK)/cases/sre_strip_bad.lef
	@$(call abstract_check,strip,$(HANDOFF_CHECK)/cases/sre_strip_bad.lef,abstract_bad)

# Partition and SRAM cells of each merged GDS
handoff-check-gds:
	$(call require,$(HANDOFF)/sre_strip.gds $(HANDOFF)/sre_top.gds,merged GDS)
	@mkdir -p $(HANDOFF_CHECK)
	@$(call gds_check,$(HANDOFF)/sre_strip.gds,sre_strip,$(MACROS_strip),gds_strip)
	@$(call gds_check,$(HANDOFF)/sre_top.gds,sre_top,sre_strip $(MACROS_top) $(MACROS_strip),gds_top)

# The partition's GDS with its SRAM cell emptied, as a merge that kept
# references only would leave it: must fail
handoff-check-gds-bad:
	$(call require,$(HANDOFF)/sre_strip.gds,merged GDS)
	@mkdir -p $(HANDOFF_CHECK)/cases
	$(GDS_MERGE) scripts/gds_empty_cell.py -rd gds=$(HANDOFF)/sre_strip.gds -rd cell=$(MACROS_strip) \
	  -rd out=$(HANDOFF_CHECK)/cases/sre_strip_bad.gds > $(HANDOFF_CHECK)/cases/gds_bad.log 2>&1
	@$(call gds_check,$(HANDOFF_CHECK)/cases/sre_strip_bad.gds,sre_strip,$(MACROS_strip),gds_bad)

# The partition's timing model of each corner against flat timing at the top
ARCS_INPUTS := sre_strip.lef sre_strip.v sre_top.v $(foreach corner,$(HANDOFF_CORNERS),sre_strip_$(corner).spef sre_top_$(corner).spef)
handoff-check-arcs:
	$(call require,$(addprefix $(HANDOFF)/,$(ARCS_INPUTS)),timing model)
	@$(call arcs_check,slow,$(HANDOFF)/sre_strip_slow.lib,arcs_slow)
	@$(call arcs_check,typ,$(HANDOFF)/sre_strip_typ.lib,arcs_typ)
	@$(call arcs_check,fast,$(HANDOFF)/sre_strip_fast.lib,arcs_fast)

# The fast model in place of the slow one: must fail
handoff-check-arcs-bad:
	$(call require,$(HANDOFF)/sre_strip_fast.lib $(HANDOFF)/sre_strip_slow.spef $(HANDOFF)/sre_top_slow.spef,timing model)
	@$(call arcs_check,slow,$(HANDOFF)/sre_strip_fast.lib,arcs_bad)

# Each written mode against the project's SDC, on the routed layout. The
# layout must be the one that the package was built from, so a package of
# the 1.0 top is checked with the same HANDOFF_TOP.
handoff-check-sdc:
	$(call require,$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sre_$(level)_$(mode).sdc)),constraints)
	$(call same_layout,strip,constraints)
	$(call same_layout,top,constraints)
	@$(call sdc_check,strip,func,$(HANDOFF)/sre_strip_func.sdc,sdc_strip_func)
	@$(call sdc_check,strip,shift,$(HANDOFF)/sre_strip_shift.sdc,sdc_strip_shift)
	@$(call sdc_check,top,func,$(HANDOFF)/sre_top_func.sdc,sdc_top_func)
	@$(call sdc_check,top,shift,$(HANDOFF)/sre_top_shift.sdc,sdc_top_shift)

# The partition's shift-mode file taken for its functional mode: must fail
handoff-check-sdc-bad:
	$(call require,$(HANDOFF)/sre_strip_shift.sdc,constraints)
	@$(call sdc_check,strip,func,$(HANDOFF)/sre_strip_shift.sdc,sdc_bad)

# Every file of build/handoff in the listing, with its checksum
handoff-check-listing:
	@mkdir -p $(HANDOFF_CHECK)
	@$(call listing_check,$(HANDOFF),listing)

# A copy of build/handoff with a file added and a checksum changed: must fail
handoff-check-listing-bad:
	$(call require,$(HANDOFF)/$(HANDOFF_LISTING),listing)
	rm -rf $(HANDOFF_CHECK)/cases/listing
	mkdir -p $(HANDOFF_CHECK)/cases
	cp -al $(HANDOFF) $(HANDOFF_CHECK)/cases/listing
	rm $(HANDOFF_CHECK)/cases/listing/$(HANDOFF_LISTING)
	sed '/ sre_strip.v$$/ { s/^0/1/; t; s/^./0/; }' $(HANDOFF)/$(HANDOFF_LISTING) > $(HANDOFF_CHECK)/cases/listing/$(HANDOFF_LISTING)
	echo extra > $(HANDOFF_CHECK)/cases/listing/extra.txt
	@$(call listing_check,$(HANDOFF_CHECK)/cases/listing,listing_bad)

# The stitcher's record of the partition with one chain a flop longer: must fail
handoff-check-scan-bad:
	$(call require,build/strip/final.odb build/strip/scan_chains.csv,scan description)
	@mkdir -p $(HANDOFF_CHECK)/cases/scan
	awk -F, -v OFS=, 'NR == 3 { $$4 = $$4 + 1 } { print }' build/strip/scan_chains.csv > $(HANDOFF_CHECK)/cases/scan/scan_chains.csv
	@status=0; env FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/build/strip LEVEL=strip \
	  RECORD=$(CURDIR)/$(HANDOFF_CHECK)/cases/scan/scan_chains.csv OUT_DIR=$(CURDIR)/$(HANDOFF_CHECK)/cases/scan \
	  $(CHECK_TIMING) flow/common/scan_report.tcl > $(HANDOFF_CHECK)/scan_bad.log 2>&1 || status=$$?; \
	grep '^scan: scan_in\[1\]: traced' $(HANDOFF_CHECK)/scan_bad.log; \
	$(call handoff_judge,scan_bad,scan description)
