# Layout stages of both levels, included by the top-level Makefile

# The place-and-route command comes from the tool settings; the open tool
# serves when they are not included. Pictures always come from the open tool.
LAYOUT_THREADS ?= 8
PNR ?= openroad -exit -no_splash -threads $(LAYOUT_THREADS)
PICTURE ?= env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
CHECK ?= openroad -exit -no_splash

FLOW := flow
netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/sre_$(1).v)
COMMON_TCL := $(FLOW)/common/kit.tcl $(FLOW)/common/procs.tcl $(FLOW)/common/scan.tcl

# A stage reruns when the content of its inputs or the command changes, not
# their dates. Each stage keeps a checksum of its inputs, rewritten only when
# it differs.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage of one level: $(1) level, $(2) stage, $(3) log
define run_stage
	cd $(CURDIR) && env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(1) \
	  NETLIST=$(CURDIR)/$(call netlist,$(1)) SDC_FILE=$(CURDIR)/constraints/sre_$(1).sdc SRE_MODE=func \
	  $(PNR) $(FLOW)/$(1)/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }
endef

define level_stages
build/$(1)/floorplan.sum: FORCE $(2)
	$$(call content_sum,$(call netlist,$(1)) constraints/sre_$(1).sdc $(COMMON_TCL) $(FLOW)/$(1)/settings.tcl $(FLOW)/$(1)/floorplan.tcl $(2))

build/$(1)/floorplan.def: build/$(1)/floorplan.sum
	rm -f build/$(1)/figures.csv
	$$(call run_stage,$(1),floorplan)

build/$(1)/pdn.sum: build/$(1)/floorplan.def FORCE
	$$(call content_sum,build/$(1)/floorplan.def $(COMMON_TCL) $(FLOW)/$(1)/settings.tcl $(FLOW)/$(1)/pdn.tcl)

build/$(1)/pdn.def: build/$(1)/pdn.sum
	$$(call run_stage,$(1),pdn)

build/$(1)/place.sum: build/$(1)/pdn.def FORCE
	$$(call content_sum,build/$(1)/pdn.def constraints/sre_$(1).sdc $(COMMON_TCL) $(FLOW)/$(1)/settings.tcl $(FLOW)/$(1)/place.tcl)

build/$(1)/place.def: build/$(1)/place.sum
	$$(call run_stage,$(1),place)

build/$(1)/place.png: build/$(1)/place.def $(FLOW)/common/picture.tcl
	env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(1) STAGE=place \
	  $$(PICTURE) $(FLOW)/common/picture.tcl > build/$(1)/picture.log 2>&1

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-pictures $(1)-check-floorplan
$(1)-floorplan: build/$(1)/floorplan.def
$(1)-pdn: build/$(1)/pdn.def
$(1)-place: build/$(1)/place.def
$(1)-pictures: build/$(1)/place.png

$(1)-check-floorplan: build/$(1)/place.def
	for stage in floorplan place; do \
	  env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/$(1) LEVEL=$(1) STAGE=$$$$stage \
	    $$(CHECK) scripts/check_floorplan.tcl > build/$(1)/check_$$$$stage.log 2>&1 || { cat build/$(1)/check_$$$$stage.log; exit 1; }; \
	done
endef

# The top reads the partition as a hardened block from its placed views.
STRIP_VIEWS := build/strip/views/sre_strip.lef build/strip/views/sre_strip_slow.lib build/strip/views/sre_strip_fast.lib

$(eval $(call level_stages,strip,))
$(eval $(call level_stages,top,$(STRIP_VIEWS)))

build/strip/views.sum: build/strip/place.def FORCE
	$(call content_sum,build/strip/place.def constraints/sre_strip.sdc $(COMMON_TCL) $(FLOW)/strip/settings.tcl $(FLOW)/strip/views.tcl)

$(STRIP_VIEWS) &: build/strip/views.sum
	mkdir -p build/strip/views
	for corner in slow fast; do \
	  env FLOW_DIR=$(CURDIR)/$(FLOW) RESULTS=$(CURDIR)/build/strip LEVEL=strip SDC_FILE=$(CURDIR)/constraints/sre_strip.sdc \
	    SRE_MODE=func SRE_VIEWS=1 CORNER=$$corner \
	    $(PNR) $(FLOW)/strip/views.tcl > build/strip/views_$$corner.log 2>&1 || { tail -20 build/strip/views_$$corner.log; exit 1; }; \
	done

.PHONY: strip-views FORCE
strip-views: $(STRIP_VIEWS)
FORCE:
