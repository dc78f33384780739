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
RTL_top140id := $(patsubst %,$(ID_SRC)/%,$(RTL_top))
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
ID_STAGE_SCRIPTS := eco/id_edit.tcl eco/procs.tcl eco/splice_routes.py eco/id_load.tcl $(ECO_HOOKS)

$(ID_TOP)/eco.sum: build/top140/final.def build/strip140/final.def $(STRIP140_VIEWS) FORCE
	$(call content_sum,build/top140/final.def build/strip140/final.def $(STRIP140_VIEWS) $(ID_START_SUMS) \
	  $(COMMON_TCL) $(FLOW)/top/settings.tcl $(FLOW)/top/grade_140.tcl $(ID_STAGE_SCRIPTS))

$(ID_TOP)/eco.def: $(ID_TOP)/eco.sum
	cd $(CURDIR) && $(ID_ENV) $(PNR) eco/id_edit.tcl > $(ID_TOP)/edit.log 2>&1 || { tail -20 $(ID_TOP)/edit.log; exit 1; }
	python3 eco/splice_routes.py $(ID_TOP)/edit.def $(ID_TOP)/route.def $(ID_TOP)/id_touched.txt \
	  $(ID_TOP)/id_nets.csv $(ID_TOP)/spliced.def > $(ID_TOP)/id_routes.csv
	cd $(CURDIR) && $(ID_ENV) $(PNR) eco/id_load.tcl > $(ID_TOP)/load.log 2>&1 || { tail -20 $(ID_TOP)/load.log; exit 1; }
	cp build/top140/scan_chains.csv $(ID_TOP)/scan_chains.csv

$(ID_TOP)/final.sum: $(ID_TOP)/eco.def FORCE
	$(call content_sum,$(ID_TOP)/eco.def constraints/sre_top.sdc $(COMMON_TCL) $(FLOW)/top/settings.tcl \
	  $(FLOW)/top/grade_140.tcl $(FLOW)/top/final.tcl $(LAYOUT_HOOKS))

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
