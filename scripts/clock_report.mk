# Clock report of a routed level: insertion delay, skew and SRAM clock offsets

CLOCK_REPORT := build/clock_report
CLOCK_CORNERS := slow fast

# make clock-report-NAME reports the routed level build/NAME at the slow and
# fast corners, in functional mode. A NAME that starts with strip is taken
# for a partition, any other for a top. Each setting below can be given on
# the command line, such as CLOCK_SDC=constraints/sre_strip_140.sdc for
# clock-report-strip140.
#   CLOCK_DIR           folder of the routed level
#   CLOCK_NETLIST       its final.v, or its final.def
#   CLOCK_SPEF          its extraction, which each corner reads with the
#                       capacitance scaled by SPEF_SCALE_slow or SPEF_SCALE_fast
#   CLOCK_SDC           constraints of the level, read with SRE_MODE=func
#   CLOCK_PERIOD        the functional clock's period, SRE_PERIOD of the SDC
#   CLOCK_DESIGN        top module of the netlist
#   CLOCK_NAME          the clock to report
#   CLOCK_MACROS        SRAM masters, each of which must be placed at least once
#   CLOCK_BLOCK_VIEWS   folder of the partition's LEF and Liberty, for a top
#   CLOCK_LEFS          technology, cell, SRAM and partition LEF
#   CLOCK_LIBS_slow     Liberty of the slow corner
#   CLOCK_LIBS_fast     Liberty of the fast corner
#   CLOCK_TRACE_LEVELS  most cells crossed from an SRAM's pins to its
#                       registers, 0 for no limit
# The report is $(CLOCK_REPORT)/NAME.rpt, with its figures in NAME.csv.
clock-report-%: CLOCK_LEVEL = $*
clock_kind = $(if $(filter strip%,$(CLOCK_LEVEL)),strip,top)
CLOCK_DIR = build/$(CLOCK_LEVEL)
CLOCK_NETLIST = $(CLOCK_DIR)/final.v
CLOCK_SPEF = $(CLOCK_DIR)/final.spef
CLOCK_SDC = $(SDC_$(clock_kind))
CLOCK_DESIGN = $(DESIGN_$(clock_kind))
CLOCK_NAME = clk
CLOCK_MACROS = $(MACROS_$(clock_kind))
CLOCK_BLOCK_VIEWS = $(if $(filter top,$(clock_kind)),build/strip$(clock_grade)/views)
# A level whose name ends in 140 is the 140 MHz grade's: its SDC is read at
# the grade's period, and a top of the grade reads the grade's partition.
clock_grade = $(if $(filter %140,$(CLOCK_LEVEL)),140)
CLOCK_PERIOD = $(if $(clock_grade),7.14,8.0)
CLOCK_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(CLOCK_MACROS),$(call sram_view,$(macro),lef,.lef)) \
	$(addsuffix /sre_strip.lef,$(CLOCK_BLOCK_VIEWS))
CLOCK_LIBS_slow = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(CLOCK_MACROS),$(call sram_view,$(macro),lib,_slow_1p08V_125C.lib)) \
	$(addsuffix /sre_strip_slow.lib,$(CLOCK_BLOCK_VIEWS))
CLOCK_LIBS_fast = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(CLOCK_MACROS),$(call sram_view,$(macro),lib,_fast_1p32V_m55C.lib)) \
	$(addsuffix /sre_strip_fast.lib,$(CLOCK_BLOCK_VIEWS))
# Buffers and hold delay cells count as cells. Twelve reach every register
# behind the line buffer addresses of the partition, where four reach only
# one of the 27 in lane 3.
CLOCK_TRACE_LEVELS = 12

# $(call clock_session,FOLDER,CORNER): one timing session a corner, on a
# scaled copy of the extraction that is removed afterwards
define clock_session
@test -n '$(SPEF_SCALE_$(2))' || { echo "FAIL clock report: no SPEF_SCALE_$(2)"; exit 1; }
sed "1,/^\*D_NET/ s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$(2)) PF/" $(CLOCK_SPEF) > $(1)/$(2).spef
@grep -q -m1 -x '\*C_UNIT $(SPEF_SCALE_$(2)) PF' $(1)/$(2).spef \
  || { echo "FAIL clock report: $(CLOCK_SPEF) has no capacitance unit of 1 PF to scale"; exit 1; }
{ env SRE_PERIOD=$(CLOCK_PERIOD) LEVEL=$(CLOCK_LEVEL) CORNER=$(2) DESIGN=$(CLOCK_DESIGN) CLOCK=$(CLOCK_NAME) NETLIST=$(CLOCK_NETLIST) \
    SPEF=$(1)/$(2).spef SDC_FILE=$(CLOCK_SDC) LEFS="$(CLOCK_LEFS)" LIBS="$(CLOCK_LIBS_$(2))" \
    SRAM_MACROS="$(CLOCK_MACROS)" TRACE_LEVELS=$(CLOCK_TRACE_LEVELS) \
    REPORT=$(1)/$(2).rpt CSV=$(1)/$(2).csv \
    $(CHECK_TIMING) scripts/clock_report.tcl > $(1)/$(2).log 2>&1 && echo 0 || echo $$?; } > $(1)/$(2).status
rm -f $(1)/$(2).spef
endef

# $(call clock_report,FOLDER) runs every corner, then passes only when each
# session exited cleanly with a PASS line.
define clock_report
$(call require,$(CLOCK_NETLIST) $(CLOCK_SPEF) $(CLOCK_SDC) $(CLOCK_LEFS) $(CLOCK_LIBS_slow) $(CLOCK_LIBS_fast),clock report)
rm -rf $(1) $(1).rpt $(1).csv
mkdir -p $(1)
$(foreach corner,$(CLOCK_CORNERS),
$(call clock_session,$(1),$(corner)))
@for corner in $(CLOCK_CORNERS); do \
  if test -f $(1)/$$corner.rpt; then cat $(1)/$$corner.rpt; echo; fi; \
done | tee $(1).rpt
@{ echo level,corner,item,figure,value; for corner in $(CLOCK_CORNERS); do cat $(1)/$$corner.csv 2> /dev/null || true; done; } > $(1).csv
@status=0; for corner in $(CLOCK_CORNERS); do \
  grep -E '^(PASS|FAIL) |^  ' $(1)/$$corner.log || { tail -20 $(1)/$$corner.log; echo "FAIL clock report: $$corner did not finish"; }; \
  test "$$(cat $(1)/$$corner.status)" = 0 && grep -q '^PASS ' $(1)/$$corner.log || status=1; \
done; exit $$status
endef

clock-report-%:
	$(call clock_report,$(CLOCK_REPORT)/$(CLOCK_LEVEL))

# The partition with an SRAM master of the top added to its list: must fail
.PHONY: clock-report-bad
clock-report-bad: CLOCK_LEVEL = strip_bad
clock-report-bad: CLOCK_DIR = build/strip
clock-report-bad: CLOCK_MACROS = $(MACROS_strip) RM_IHPSG13_1P_256x64_c2_bm_bist
clock-report-bad:
	$(call clock_report,$(CLOCK_REPORT)/$(CLOCK_LEVEL))
