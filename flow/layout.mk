# Layout stages of both levels, included by the top-level Makefile

# The place-and-route command comes from the tool settings; the open tool
# serves when they are not included. Pictures and the GDS merge always come
# from the open tools.
LAYOUT_THREADS ?= 8
PNR ?= openroad -exit -no_splash -threads $(LAYOUT_THREADS)
PICTURE ?= env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
CHECK ?= openroad -exit -no_splash
GDS_MERGE ?= klayout -zz -r

FLOW := flow
netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/sre_$(1).v)

# A build is a level laid out once: strip and top are releases 1.0 and 1.1,
# and the 140 MHz grade adds its own builds of both levels, with the grade's
# period and settings in STAGE_ENV and STAGE_INPUTS.
level = $(or $(LEVEL_$(1)),$(1))
COMMON_TCL := $(FLOW)/common/kit.tcl $(FLOW)/common/rc.tcl $(FLOW)/common/procs.tcl $(FLOW)/common/scan.tcl $(FLOW)/common/spares.tcl

# Inputs of a stage beyond its script, the level's settings and the stage
# before it
STAGE_INPUTS_strip_place := $(FLOW)/strip/capacity.tcl
STAGE_INPUTS_strip_grt := $(FLOW)/strip/capacity.tcl
# The top's settings plan the reset and scan enable trees at every stage.
STAGE_INPUTS_top := $(FLOW)/common/trees.tcl
STAGE_INPUTS_top_pdn := $(FLOW)/top/supply_pins.tcl
STAGE_INPUTS_top_place := $(FLOW)/top/capacity.tcl $(FLOW)/common/capture.tcl
STAGE_INPUTS_top_cts := $(FLOW)/common/early_clock.tcl
STAGE_INPUTS_top_grt := $(FLOW)/top/capacity.tcl $(FLOW)/top/block_bands.tcl
STAGE_INPUTS_top_eco := $(FLOW)/top/block_bands.tcl

# The SRAM kit's bit-cell placeholders have no layout of their own.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stages that source the layout tool's hooks
HOOKED_STAGES := place cts route final

# A stage reruns when the content of its inputs or the command changes, not
# their dates. Each stage keeps a checksum of its inputs, rewritten only when
# it differs.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage of one build: $(1) build, $(2) stage
define run_stage
	cd $(CURDIR) && env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(call level,$(1)) \
	  LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) NETLIST=$(CURDIR)/$(call netlist,$(1)) SDC_FILE=$(CURDIR)/constraints/sre_$(call level,$(1)).sdc SRE_MODE=func \
	  $(STAGE_ENV_$(1)) $(PNR) $(FLOW)/$(call level,$(1))/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }
endef

# $(1) build, $(2) stage, $(3) the stage before it, or the netlist and
# other inputs of the first stage
define layout_stage
build/$(1)/$(2).sum: $(3) FORCE
	$$(call content_sum,$(3) constraints/sre_$(call level,$(1)).sdc $(COMMON_TCL) $(FLOW)/$(call level,$(1))/settings.tcl \
	  $(FLOW)/$(call level,$(1))/$(2).tcl $(STAGE_INPUTS_$(call level,$(1))_$(2)) $(STAGE_INPUTS_$(1)) \
	  $(if $(filter $(HOOKED_STAGES),$(2)),$(LAYOUT_HOOKS)))

build/$(1)/$(2).def: build/$(1)/$(2).sum
	$(if $(filter floorplan,$(2)),rm -f build/$(1)/figures.csv build/$(1)/timing.csv)
	$$(call run_stage,$(1),$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(2).def
endef

define level_stages
$(eval $(call layout_stage,$(1),floorplan,$(call netlist,$(1)) $(2)))
$(eval $(call layout_stage,$(1),pdn,build/$(1)/floorplan.def))
$(eval $(call layout_stage,$(1),place,build/$(1)/pdn.def))
$(eval $(call layout_stage,$(1),cts,build/$(1)/place.def))
$(eval $(call layout_stage,$(1),grt,build/$(1)/cts.def))
$(eval $(call layout_stage,$(1),route,build/$(1)/grt.def))
$(eval $(call layout_stage,$(1),final,build/$(1)/$(or $(FINAL_AFTER_$(1)),route).def))

# GDS from the routed DEF, with the LEF and GDS files that the last stage
# lists
build/$(1)/final.gds: build/$(1)/final.def $(FLOW)/common/gds.py
	$(GDS_MERGE) $(FLOW)/common/gds.py -rd def=build/$(1)/final.def \
	  -rd lefs="$$$$(cat build/$(1)/final.lefs)" -rd gds="$$$$(cat build/$(1)/final.cells)" \
	  -rd layer_map=$$$$(cat build/$(1)/final.map) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=build/$(1)/final.gds > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }

build/$(1)/%.png: build/$(1)/%.def $(FLOW)/common/picture.tcl
	env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(call level,$(1)) STAGE=$$* \
	  $$(PICTURE) $(FLOW)/common/picture.tcl > build/$(1)/picture_$$*.log 2>&1

.PHONY: $(1)-gds $(1)-pictures $(1)-check-floorplan
$(1)-gds: build/$(1)/final.gds
$(1)-pictures: build/$(1)/place.png build/$(1)/final.png

$(1)-check-floorplan: build/$(1)/place.def
	for stage in floorplan place; do \
	  env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(call level,$(1)) STAGE=$$$$stage $(STAGE_ENV_$(1)) \
	    $$(CHECK) scripts/check_floorplan.tcl > build/$(1)/check_$$$$stage.log 2>&1 || { cat build/$(1)/check_$$$$stage.log; exit 1; }; \
	done
endef

# The top reads the partition as a hardened block from its routed views.
STRIP_VIEWS := build/strip/views/sre_strip.lef build/strip/views/sre_strip_slow.lib \
  build/strip/views/sre_strip_typ.lib build/strip/views/sre_strip_fast.lib

# The top has a routing ECO between detailed routing and the final stage.
FINAL_AFTER_top := eco
$(eval $(call level_stages,strip,))
$(eval $(call level_stages,top,$(STRIP_VIEWS)))
$(eval $(call layout_stage,top,eco,build/top/route.def))
build/top/final.gds: build/strip/final.gds

# Each level's views are written one corner to a session, from the SDC
# without port drivers.
define level_views
build/$(1)/views.sum: build/$(1)/final.def FORCE
	$$(call content_sum,build/$(1)/final.def constraints/sre_$(call level,$(1)).sdc $(COMMON_TCL) $(FLOW)/$(call level,$(1))/settings.tcl $(FLOW)/common/views.tcl $(STAGE_INPUTS_$(1)))

$(2) &: build/$(1)/views.sum
	mkdir -p build/$(1)/views
	for corner in slow typ fast; do \
	  env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(call level,$(1)) SDC_FILE=$(CURDIR)/constraints/sre_$(call level,$(1)).sdc \
	    SRE_MODE=func SRE_VIEWS=1 CORNER=$$$$corner $(STAGE_ENV_$(1)) \
	    $$(PNR) $(FLOW)/common/views.tcl > build/$(1)/views_$$$$corner.log 2>&1 || { tail -20 build/$(1)/views_$$$$corner.log; exit 1; }; \
	done

.PHONY: $(1)-views
$(1)-views: $(2)
endef

TOP_VIEWS := build/top/views/sre_top.lef build/top/views/sre_top_slow.lib \
  build/top/views/sre_top_typ.lib build/top/views/sre_top_fast.lib
$(eval $(call level_views,strip,$(STRIP_VIEWS)))
$(eval $(call level_views,top,$(TOP_VIEWS)))

.PHONY: FORCE
FORCE:
