# Release 1.3: the 140 MHz grade reads its own engine ID, made as a
# metal-only change of release 1.2's routed top. The grade's sources and
# layouts keep 1.2's content. The change's sources are a copy under
# build/g140id/src with the grade's patches and eco/id_*.patch applied, and
# its layout is build/top140id.

ID_SRC := $(BUILD)/g140id/src
ID_PATCHES := $(G140_PATCHES) $(wildcard eco/id_rtl.patch) eco/id_bench.patch
ID_TOP := build/top140id

$(ID_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(BGR_BASE) $(ID_PATCHES),)

$(ID_SRC)/patched: $(ID_SRC)/inputs.sha256
	rm -rf $(ID_SRC)/rtl $(ID_SRC)/model $(ID_SRC)/tb
	tar cf - $(BGR_BASE) | tar xf - -C $(ID_SRC)
	for patch in $(ID_PATCHES); do \
	  patch -d $(ID_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: id-src
id-src: $(ID_SRC)/patched

# Synthesis of the patched top at the grade's period, the netlist that the
# change is proved against
DESIGN_top140id := $(DESIGN_top)
SDC_top140id := $(SDC_top)
MACROS_top140id := $(MACROS_top)
RESETS_top140id := $(RESETS_top)
BLOCKS_top140id := $(BLOCKS_top)
BLOCK_LIBS_top140id := $(BLOCK_LIBS_top140)
RTL_top140id := $(patsubst %,$(ID_SRC)/%,$(RTL_FILES_top))
SYNTH_LIBS_top140id = $(SYNTH_LIBS_top140)
SYNTH_LEFS_top140id = $(SYNTH_LEFS_top)
SYNTH_INPUTS_top140id := $(G140)/settings.sha256
$(RTL_top140id): $(ID_SRC)/patched
$(BUILD)/top140id/synth/inputs.sha256: $(ID_SRC)/patched $(G140)/settings.sha256
$(BUILD)/top140id/synth/sre_top.v: export SRE_PERIOD := 7.14
$(eval $(call synthesis_rules,top140id))

# Checksums of the start databases
# Written once from the final DEFs of release 1.2's release run; the stage
# stops unless its start databases still have them.
ID_START_SUMS := eco/id_start.sha256
ID_START_BUILD ?= build
ID_START_RUN ?= the release run of release 1.2 (fba1284)

.PHONY: id-start-sums
id-start-sums:
	{ echo "# sha256 of release 1.2's final DEFs from $(ID_START_RUN), written by make id-start-sums"; \
	  echo "$$(sha256sum < $(ID_START_BUILD)/top140/final.def | cut -d' ' -f1)  top"; \
	  echo "$$(sha256sum < $(ID_START_BUILD)/strip140/final.def | cut -d' ' -f1)  partition"; } > $(ID_START_SUMS)

# The ECO stage
# One session edits and routes, a script carries the changed nets' wiring
# into the edited layout, and a second session writes the ECO's database.
# The top's own final stage then writes its database, netlist, parasitics
# and reports.
ID_ENV = env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/$(ID_TOP) LEVEL=top ECO_DIR=$(CURDIR)/eco \
  ECO_HOOKS=$(CURDIR)/$(ECO_HOOKS) LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) \
  START_TOP=$(CURDIR)/build/top140/final.def START_PARTITION=$(CURDIR)/build/strip140/final.def \
  START_SUMS=$(CURDIR)/$(ID_START_SUMS) SDC_FILE=$(CURDIR)/constraints/sre_top.sdc SRE_MODE=func \
  $(STAGE_ENV_top140)
ID_STAGE_SCRIPTS := eco/id_edit.tcl eco/spare_query.tcl eco/procs.tcl eco/splice_routes.py eco/id_load.tcl $(ECO_HOOKS)

$(ID_TOP)/eco.sum: build/top140/final.def build/strip140/final.def $(STRIP140_VIEWS) FORCE
	$(call content_sum,build/top140/final.def build/strip140/final.def $(STRIP140_VIEWS) $(ID_START_SUMS) \
	  $(COMMON_TCL) $(FLOW)/top/settings.tcl $(FLOW)/common/trees.tcl $(FLOW)/top/grade_140.tcl $(ID_STAGE_SCRIPTS))

$(ID_TOP)/eco.def: $(ID_TOP)/eco.sum
	cd $(CURDIR) && $(ID_ENV) $(PNR) eco/id_edit.tcl > $(ID_TOP)/edit.log 2>&1 || { tail -20 $(ID_TOP)/edit.log; exit 1; }
	python3 eco/splice_routes.py $(ID_TOP)/edit.def $(ID_TOP)/route.def $(ID_TOP)/id_touched.txt \
	  $(ID_TOP)/id_nets.csv $(ID_TOP)/spliced.def > $(ID_TOP)/id_routes.csv
	cd $(CURDIR) && $(ID_ENV) $(PNR) eco/id_load.tcl > $(ID_TOP)/load.log 2>&1 || { tail -20 $(ID_TOP)/load.log; exit 1; }
	cp build/top140/scan_chains.csv $(ID_TOP)/scan_chains.csv

$(ID_TOP)/final.sum: $(ID_TOP)/eco.def FORCE
	$(call content_sum,$(ID_TOP)/eco.def constraints/sre_top.sdc $(COMMON_TCL) $(FLOW)/top/settings.tcl \
	  $(FLOW)/common/trees.tcl $(FLOW)/top/grade_140.tcl $(FLOW)/top/final.tcl $(LAYOUT_HOOKS))

$(ID_TOP)/final.def: $(ID_TOP)/final.sum
	cd $(CURDIR) && $(ID_ENV) $(PNR) $(FLOW)/top/final.tcl > $(ID_TOP)/final.log 2>&1 || { tail -20 $(ID_TOP)/final.log; exit 1; }

$(ID_TOP)/final.gds: $(ID_TOP)/final.def $(FLOW)/common/gds.py build/strip140/final.gds
	$(GDS_MERGE) $(FLOW)/common/gds.py -rd def=$(ID_TOP)/final.def \
	  -rd lefs="$$(cat $(ID_TOP)/final.lefs)" -rd gds="$$(cat $(ID_TOP)/final.cells)" \
	  -rd layer_map=$$(cat $(ID_TOP)/final.map) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(ID_TOP)/final.gds > $(ID_TOP)/gds.log 2>&1 || { tail -20 $(ID_TOP)/gds.log; exit 1; }

$(ID_TOP)/final.png: $(ID_TOP)/final.def $(FLOW)/common/picture.tcl
	env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/$(ID_TOP) LEVEL=top STAGE=final $(STAGE_ENV_top140) \
	  $(PICTURE) $(FLOW)/common/picture.tcl > $(ID_TOP)/picture_final.log 2>&1

# The start must be release 1.2's: a start DEF with one changed byte stops
# the stage before it reads anything
.PHONY: id-start-bad
id-start-bad:
	$(call require,build/top140/final.def build/strip140/final.def,start checksum)
	mkdir -p $(CHECKS)/id_start_bad
	sed '0,/^DESIGN /s/^DESIGN .*/& /' build/top140/final.def > $(CHECKS)/id_start_bad/final.def
	! cmp -s build/top140/final.def $(CHECKS)/id_start_bad/final.def
	cd $(CURDIR) && ! $(ID_ENV) RESULTS=$(CURDIR)/$(CHECKS)/id_start_bad START_TOP=$(CURDIR)/$(CHECKS)/id_start_bad/final.def \
	  $(PNR) eco/id_edit.tcl > $(CHECKS)/id_start_bad/edit.log 2>&1
	grep 'is not release 1.2' $(CHECKS)/id_start_bad/edit.log
	@echo "PASS id-start-bad: the stage stops on a start that is not release 1.2's"

.PHONY: id id-eco id-final id-gds id-pictures
id-eco: $(ID_TOP)/eco.def
id-final: $(ID_TOP)/final.def
id-gds: $(ID_TOP)/final.gds
id-pictures: $(ID_TOP)/final.png
id: top140id-synth id-final id-gds id-pictures

# Own checks of the ECO's top, as for the grade
ID_CHECKS := $(CHECKS)/id
.PHONY: id-checks id-check-scan id-check-xcheck id-check-flat-timing id-check-floorplan id-paths
id-checks: id-check-scan id-check-xcheck id-check-flat-timing id-check-floorplan id-paths

id-check-scan:
	$(call scan_shift,$(ID_CHECKS)/scan_top,build/strip140/final.v $(ID_TOP)/final.v,$(MODELS_top),$(SCAN_RECORDS_top140))

id-check-xcheck: $(ID_SRC)/patched
	$(call xcheck,$(ID_CHECKS)/xcheck_top,$(RTL_top140id),$(MODELS_top),tests/xcheck/xcheck_top_tb.sv)

id-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing SRE_PERIOD=7.14 CHECKS=$(ID_CHECKS) \
	  FLAT_TOP_NETLIST=$(ID_TOP)/final.v FLAT_TOP_SPEF=$(ID_TOP)/final.spef \
	  FLAT_STRIP_NETLIST=build/strip140/final.v FLAT_STRIP_SPEF=build/strip140/final.spef

id-check-floorplan:
	env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/$(ID_TOP) LEVEL=top STAGE=final $(STAGE_ENV_top140) \
	  $(CHECK) scripts/check_floorplan.tcl > $(ID_TOP)/check_final.log 2>&1 || { cat $(ID_TOP)/check_final.log; exit 1; }
	grep '^check_floorplan' $(ID_TOP)/check_final.log

# Slack of the paths into access_rdata[0] and [1] at each corner, from the
# top's scaled parasitics and the partition's view of that corner
id-paths:
	$(call require,$(ID_TOP)/final.odb $(ID_TOP)/final.spef,ECO paths)
	mkdir -p $(ID_CHECKS)
	for corner in slow fast; do \
	  scale=$$(case $$corner in slow) echo $(SPEF_SCALE_slow);; fast) echo $(SPEF_SCALE_fast);; esac); \
	  sed "1,/^\*D_NET/ s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(ID_TOP)/final.spef > $(ID_CHECKS)/top_$$corner.spef; \
	  grep -q -m1 -x "\*C_UNIT $$scale PF" $(ID_CHECKS)/top_$$corner.spef || { echo "FAIL id paths: no unit to scale"; exit 1; }; \
	  env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/$(ID_TOP) LEVEL=top CORNER=$$corner $(STAGE_ENV_top140) \
	    SDC_FILE=$(CURDIR)/constraints/sre_top.sdc SRE_MODE=func SPEF=$(CURDIR)/$(ID_CHECKS)/top_$$corner.spef \
	    OUT=$(CURDIR)/$(ID_CHECKS)/paths_$$corner.csv REPORT=$(CURDIR)/$(ID_CHECKS)/paths_$$corner.rpt \
	    $(CHECK_TIMING) eco/id_paths.tcl > $(ID_CHECKS)/paths_$$corner.log 2>&1 || { tail -20 $(ID_CHECKS)/paths_$$corner.log; exit 1; }; \
	done
	cat $(ID_CHECKS)/paths_slow.csv; tail -n +2 $(ID_CHECKS)/paths_fast.csv

# Hand-off package of release 1.3, built and checked by the hand-off rules
# from the ECO's layout. The partition and the floorplan are the grade's.
ID_HANDOFF := build/handoff140id
ID_HANDOFF_VARIABLES := HANDOFF=$(ID_HANDOFF) HANDOFF_CHECK=build/handoff140id_check HANDOFF_PROBE_NET_strip=clknet_0_clk \
  HANDOFF_SOURCE_strip=build/strip140 HANDOFF_TOP=$(ID_TOP) HANDOFF_FLOORPLAN_top=build/top140 \
  $(STAGE_ENV_top140)

.PHONY: id-handoff id-handoff-check id-abstract-same id-scan-same
id-handoff:
	$(MAKE) --no-print-directory handoff $(ID_HANDOFF_VARIABLES)

id-handoff-check: | id-handoff
	$(MAKE) --no-print-directory handoff-checks $(ID_HANDOFF_VARIABLES)

# The drop-in: outline, pins, pin order and supply shapes of the 1.3 top's
# abstract against release 1.2's, and so against release 1.1's
id-abstract-same: | g140-handoff id-handoff
	$(call require,build/handoff140/sre_top.lef $(ID_HANDOFF)/sre_top.lef,abstract comparison)
	python3 scripts/compare_abstracts.py build/handoff140/sre_top.lef $(ID_HANDOFF)/sre_top.lef

# The scan description of 1.3 is 1.2's, file for file
id-scan-same: | g140-handoff id-handoff
	$(call require,build/handoff140/sre_top_scan_order.csv $(ID_HANDOFF)/sre_top_scan_order.csv,scan description)
	@for file in $$(cd build/handoff140 && ls *scan*); do \
	  cmp build/handoff140/$$file $(ID_HANDOFF)/$$file || { echo "FAIL id-scan-same: $$file differs from 1.2's"; exit 1; }; \
	  echo "same as 1.2: $$file"; \
	done
	@echo "PASS id-scan-same"

# The change's size and what it keeps, as CI judges them. The locked
# goals of the grade need the placement's areas and the bench's
# throughput, so those two checks run too.
.PHONY: id-frozen
id-frozen: $(ID_TOP)/final.def top140id-synth id-src
	signoff run signoff/sre_top_140_id.toml --only frozen,goals,placement,bench --out build/signoff/id_frozen -j 4

# Sign-off of release 1.3: the sign-off command on the ECO's top, whose
# levels check reads the grade partition's verdict, the own checks, the
# equivalence proof and its bad case, the bench runs, the start checksum's
# stop, the mask comparison with its bad cases, and the hand-off package
# with its checks, its abstract and its scan description against 1.2's
.PHONY: signoff-1.3 signoff-top140id
signoff-1.3: signoff-top140id id-checks equivalence-top140id equivalence-top140id-bad id-benches id-start-bad \
	id-masks masks-bad id-handoff-check id-abstract-same id-scan-same edge-drc-top140id
signoff-top140id: id top140id-synth | signoff-strip140
	signoff run signoff/sre_top_140_id.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

# Masks of release 1.3 against release 1.2's: only Metal1 to Metal5 and
# their vias may change, and nothing in the partition or any other cell
.PHONY: id-masks
id-masks:
	$(call compare_masks,build/top140/final.gds,$(ID_TOP)/final.gds,$(CHECKS)/masks_1v3)

# Close-ups of the spares that the change uses, highlighted over the drawn
# layers, and the pictures kept in the repository
$(ID_TOP)/used_spares.txt: $(ID_TOP)/eco.def
	tail -n +2 $(ID_TOP)/id_spares.csv | cut -d, -f3 > $@

$(ID_TOP)/eco_cells_1.png: $(ID_TOP)/final.gds $(ID_TOP)/used_spares.txt eco/picture.py
	$(GDS_MERGE) eco/picture.py -rd gds=$(ID_TOP)/final.gds -rd def=$(ID_TOP)/final.def \
	  -rd cells=$(ID_TOP)/used_spares.txt -rd lyp=$(KIT_DIR)/sg13g2.lyp -rd out=$(ID_TOP)/eco_cells \
	  > $(ID_TOP)/picture_cells.log 2>&1 || { tail -20 $(ID_TOP)/picture_cells.log; exit 1; }

id-pictures: $(ID_TOP)/eco_cells_1.png
figures: doc/figures/sre_top140id.png doc/figures/sre_top140id_small.png doc/figures/sre_top140id_cells.png
doc/figures/sre_top140id.png: $(ID_TOP)/final.png
	mkdir -p doc/figures
	cp $< $@
doc/figures/sre_top140id_small.png: $(ID_TOP)/final.png
	cp $(ID_TOP)/final_small.png $@
doc/figures/sre_top140id_cells.png: $(ID_TOP)/eco_cells_1.png
	cp $< $@
