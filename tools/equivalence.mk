# Equivalence of each level's last netlist with its RTL

EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 300
EQCHECK_DIR := $(BUILD)/eqcheck

# A level's last netlist is the routed one, else the placed one, else the
# synthesized one. A layout netlist older than the synthesized one came from
# an earlier synthesis and is passed over.
eqcheck_netlist = $(or $(EQCHECK_NETLIST_$(1)),$$(for file in final.v place.v synth/$(DESIGN_$(1)).v; do \
  test -f $(BUILD)/$(1)/$$file && ! test $(BUILD)/$(1)/synth/$(DESIGN_$(1)).v -nt $(BUILD)/$(1)/$$file && { echo $(BUILD)/$(1)/$$file; break; }; \
  done))

# Inner stages of the synthesis behind the netlist, which guide the search
eqcheck_stages = $(or $(EQCHECK_STAGES_$(1)),$(BUILD)/$(1)/synth/stages)

# Several clocks need the control rule off.
EQCHECK_NOTE_top := crossings between clk and ring_clk, and pulses on clocks and clears, are not checked

# $(call equivalence,LEVEL,NETLIST,FOLDER)
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one below.
define equivalence
@for file in $(call eqcheck_stages,$(1))/ladder.txt $(SYNTH_LIBS_$(1)); do \
  test -f $$file || { echo "FAIL equivalence $(DESIGN_$(1)): $$file is missing"; exit 1; }; \
done
rm -rf $(3)
mkdir -p $(3)/inputs

@netlist=$(2); \
  test -f "$$netlist" || { echo "FAIL equivalence $(DESIGN_$(1)): no netlist"; exit 1; }; \
  echo "netlist $$netlist of $$(date -r $$netlist '+%F %T')"; \
  tclsh tools/eqcheck/remove_ports.tcl $$netlist $(3)/inputs/netlist.v $(DESIGN_$(1)) scan_out
cp -r $(call eqcheck_stages,$(1)) $(3)/inputs/stages

$(GATESYN) ref --top $(DESIGN_$(1)) $(addprefix --lib ,$(SYNTH_LIBS_$(1))) $(addprefix --blackbox ,$(BLOCKS_$(1))) \
	--remove-port scan_out --ignore-assertions --threads $(EQCHECK_THREADS) \
	-o $(3)/inputs/reference.v --findings $(3)/inputs/reference.findings \
	$(RTL_$(1)) > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }

@{ cat tools/eqcheck/$(DESIGN_$(1)).yaml; \
   printf "liberty_files: [%s]\n" "$$(for lib in $(SYNTH_LIBS_$(1)); do printf "'%s'\n" "$$(readlink -f $$lib)"; done | paste -sd, | sed 's/,/, /g')"; \
   printf 'threads: %s\nbudget_wall_s: %s\n' $(EQCHECK_THREADS) $(EQCHECK_WALL_S); } > $(3)/job.yaml

cd "$$(readlink -f $(3))" && { timeout -k 30 $$(( $(EQCHECK_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 && echo 0 || echo $$?; } > eqcheck.status
@grep -E 'diagnosis|Verdict' $(3)/eqcheck.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' || tail -20 $(3)/eqcheck.out
$(if $(EQCHECK_NOTE_$(1)),@echo "NOTE equivalence $(DESIGN_$(1)): $(EQCHECK_NOTE_$(1))")
@status=$$(cat $(3)/eqcheck.status); \
  if [ "$$status" = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(3)/eqcheck.out; then \
    echo "PASS equivalence $(DESIGN_$(1))"; \
  else \
    echo "FAIL equivalence $(DESIGN_$(1)): exit $$status, see $(3)/eqcheck.out"; exit 1; \
  fi
endef

.PHONY: equivalence equivalence-bad $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

$(addprefix equivalence-,$(LEVELS)): equivalence-%:
	$(call equivalence,$*,$(call eqcheck_netlist,$*),$(EQCHECK_DIR)/$*)

# One NAND2 of the partition turned into a NOR2: must fail
equivalence-bad:
	mkdir -p $(EQCHECK_DIR)/cases
	tclsh tests/cases/flip_gate.tcl $(call eqcheck_netlist,strip) $(EQCHECK_DIR)/cases/flip_gate.v
	$(call equivalence,strip,$(EQCHECK_DIR)/cases/flip_gate.v,$(EQCHECK_DIR)/strip_bad)

# The routed netlist of the release 1.1 ECO (eco/eco.mk) against the patched RTL
.PHONY: equivalence-bgr
equivalence-bgr:
	$(call equivalence,bgr,$(BUILD)/bgr/final.v,$(EQCHECK_DIR)/bgr)

# The routed netlists of the 140 MHz grade (grade/grade.mk) against the
# grade's RTL
.PHONY: equivalence-strip140 equivalence-top140
equivalence-strip140 equivalence-top140: equivalence-%:
	$(call equivalence,$*,$(BUILD)/$*/final.v,$(EQCHECK_DIR)/$*)

# The routed netlist of the release 1.3 ECO (eco/id.mk) against the patched RTL
.PHONY: equivalence-top140id
equivalence-top140id:
	$(call equivalence,top140id,$(BUILD)/top140id/final.v,$(EQCHECK_DIR)/top140id)

# The routed netlist of release 1.3.1 (repair/repair.mk) against its RTL
.PHONY: equivalence-top140repair
equivalence-top140repair:
	$(call equivalence,top140repair,$(BUILD)/top140repair/final.v,$(EQCHECK_DIR)/top140repair)

# Release 1.2's routed netlist against the 1.3 RTL: must fail on the ID
.PHONY: equivalence-top140id-bad
equivalence-top140id-bad:
	! $(MAKE) --no-print-directory -s equivalence-top140id-run EQCHECK_BAD_NETLIST=$(BUILD)/top140/final.v
.PHONY: equivalence-top140id-run
equivalence-top140id-run:
	$(call equivalence,top140id,$(EQCHECK_BAD_NETLIST),$(EQCHECK_DIR)/top140id_bad)

# The routed netlists of release 1.4 (lp/lp.mk) against the 1.4 RTL
.PHONY: equivalence-strip140lp equivalence-top140lp
equivalence-strip140lp equivalence-top140lp: equivalence-%:
	$(call equivalence,$*,$(BUILD)/$*/final.v,$(EQCHECK_DIR)/$*)

# Release 1.4 against release 1.3's RTL
# Each level's synthesized netlist of release 1.4 is checked against the 1.3
# RTL of that level, with the clock gates read as enables. Every point that
# the checker reports unproved or different has to be on the level's list in
# eqcheck/, with the count that the list gives, or the run fails.
LP_1V3_DIR = $(EQCHECK_DIR)/lp_1v3
LP_1V3_NETLIST_strip = $(BUILD)/strip140lp/synth/$(DESIGN_strip140lp).v
LP_1V3_NETLIST_top = $(BUILD)/top140lp/synth/$(DESIGN_top140lp).v

# $(call equivalence_1v3,REFERENCE,LEVEL,NETLIST,FOLDER,JOB)
# The reference is the RTL of level REFERENCE. The libraries and synthesis
# stages are those of LEVEL, whose netlist is checked. JOB names the job
# settings and the list of expected points in eqcheck/. The result is left
# in FOLDER/points.txt and FOLDER/points.status.
define equivalence_1v3
@for file in $(call eqcheck_stages,$(2))/ladder.txt $(SYNTH_LIBS_$(2)) $(RTL_$(1)) tools/eqcheck/$(5).tsv; do \
  test -f $$file || { echo "FAIL equivalence $(DESIGN_$(2)) with 1.3: $$file is missing"; exit 1; }; \
done
rm -rf $(4)
mkdir -p $(4)/inputs

@netlist=$(3); \
  test -f "$$netlist" || { echo "FAIL equivalence $(DESIGN_$(2)) with 1.3: no netlist $$netlist"; exit 1; }; \
  echo "netlist $$netlist of $$(date -r $$netlist '+%F %T')"; \
  tclsh tools/eqcheck/remove_ports.tcl $$netlist $(4)/inputs/netlist.v $(DESIGN_$(2)) scan_out
cp -r $(call eqcheck_stages,$(2)) $(4)/inputs/stages

$(GATESYN) ref --top $(DESIGN_$(1)) $(addprefix --lib ,$(SYNTH_LIBS_$(2))) $(addprefix --blackbox ,$(BLOCKS_$(1))) \
	--remove-port scan_out --ignore-assertions --threads $(EQCHECK_THREADS) \
	-o $(4)/inputs/reference.v --findings $(4)/inputs/reference.findings \
	$(RTL_$(1)) > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }

@{ cat tools/eqcheck/$(5).yaml; \
   printf "liberty_files: [%s]\n" "$$(for lib in $(SYNTH_LIBS_$(2)); do printf "'%s'\n" "$$(readlink -f $$lib)"; done | paste -sd, | sed 's/,/, /g')"; \
   printf 'threads: %s\nbudget_wall_s: %s\n' $(EQCHECK_THREADS) $(EQCHECK_WALL_S); } > $(4)/job.yaml

cd "$$(readlink -f $(4))" && start=$$SECONDS && \
  { timeout -k 30 $$(( $(EQCHECK_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 && echo 0 || echo $$?; } > eqcheck.status; \
  echo "checker ran $$(( SECONDS - start )) s"
@grep -E 'Verdict' $(4)/eqcheck.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //' || tail -20 $(4)/eqcheck.out
@{ tclsh tools/eqcheck/expected_points.tcl $(4)/eqcheck.status $(4)/report.json tools/eqcheck/$(5).tsv \
     "equivalence $(DESIGN_$(2)) with 1.3" > $(4)/points.txt 2>&1 && echo 0 || echo $$?; } > $(4)/points.status
@cat $(4)/points.txt
endef

.PHONY: equivalence-lp-1v3-strip equivalence-lp-1v3-top equivalence-lp-1v3-bad
equivalence-lp-1v3-strip:
	$(call equivalence_1v3,strip140,strip140lp,$(LP_1V3_NETLIST_strip),$(LP_1V3_DIR)/strip,lp_1v3_strip)
	@exit $$(cat $(LP_1V3_DIR)/strip/points.status)

equivalence-lp-1v3-top:
	$(call equivalence_1v3,top140id,top140lp,$(LP_1V3_NETLIST_top),$(LP_1V3_DIR)/top,lp_1v3_top)
	@echo "NOTE equivalence sre_top with 1.3: $(EQCHECK_NOTE_top)"
	@exit $$(cat $(LP_1V3_DIR)/top/points.status)

# The partition's netlist with the enable of lane 0's capture gate moved from
# read_pending to the read enable must fail. The capture register then loads
# in the cycle of the read, a cycle early. The checker names none of the
# capture registers, so the fault is seen as read_pending left unread.
LP_1V3_BAD_GATE := g_lane[0].u_lane.g_buffer.u_buffer.u_capture_gate.u_cell
LP_1V3_BAD_SOURCE := g_lane[0].u_lane.g_buffer.u_buffer.u_macro/A_MEN
LP_1V3_BAD_POINT := dead candidate g_lane[0].u_lane.g_buffer.u_buffer.read_pending
equivalence-lp-1v3-bad:
	mkdir -p $(LP_1V3_DIR)/cases
	tclsh tools/eqcheck/move_gate_enable.tcl $(LP_1V3_NETLIST_strip) $(LP_1V3_DIR)/cases/moved_gate.v '$(LP_1V3_BAD_GATE)' '$(LP_1V3_BAD_SOURCE)'
	$(call equivalence_1v3,strip140,strip140lp,$(LP_1V3_DIR)/cases/moved_gate.v,$(LP_1V3_DIR)/strip_bad,lp_1v3_strip)
	@test "$$(cat $(LP_1V3_DIR)/strip_bad/points.status)" != 0 || { echo "FAIL $@: the check passed with the enable of $(LP_1V3_BAD_GATE) moved"; exit 1; }
	@grep -qF 'not on the list: $(LP_1V3_BAD_POINT)' $(LP_1V3_DIR)/strip_bad/points.txt \
	  || { echo "FAIL $@: the checker does not report $(LP_1V3_BAD_POINT) off the list"; exit 1; }
	@echo "PASS $@: with the enable of $(LP_1V3_BAD_GATE) moved, the check reports $(LP_1V3_BAD_POINT) off the list"
