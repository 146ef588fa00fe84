# Hand-off views of both levels for chip integration, their check in a plain timer, and the cell report

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := $(FLOW_CTS_LEVELS)
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_STA ?= sta

# Blocks merged into a level's GDS, with their count, and layers blocked over its die or left to the parent
HANDOFF_GDS_BLOCKS_lze_top := --block lze_slice=8
HANDOFF_LEF_LAYERS_lze_slice := --layers M1 M2 M3 M4 M5 --free M6 M7
HANDOFF_LEF_LAYERS_lze_top := --layers M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_LEF_NOTE_lze_slice := blockage over the die on M1 to M5, with M6 and M7 free for the wires of the top
HANDOFF_LEF_NOTE_lze_top := the L: blockage over the die on every layer, the northeast notch free

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef $(foreach corner,$(FLOW_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Files of one level, copied from the flow once checked
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/6_final.gds scripts/handoff/check_gds.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@$(PYTHON_EXE) scripts/handoff/check_gds.py $$< --top $(1) --empty 'fakeregfile_*' $(HANDOFF_GDS_BLOCKS_$(1)) \
	  --summary $(HANDOFF_WORK)/$(1)_gds.json > $(HANDOFF_WORK)/$(1)_gds.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/$(1)_gds.log; exit 1; }
	@grep '^gds:' $(HANDOFF_WORK)/$(1)_gds.log
	@cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/6_final.odb scripts/handoff/check_lef.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@$(PYTHON) scripts/handoff/check_lef.py $$< --def $(FLOW_BUILD)/$(1)/6_final.def --macro $(1) $(HANDOFF_LEF_LAYERS_$(1)) \
	  > $(HANDOFF_WORK)/$(1)_lef.log 2>&1 || { cat $(HANDOFF_WORK)/$(1)_lef.log; exit 1; }
	@cat $(HANDOFF_WORK)/$(1)_lef.log
	@cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(FLOW_BUILD)/$(1)/6_final.odb scripts/handoff/logic_netlist.py $(KIT_DONE)
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/handoff/logic_netlist.py $(FLOW_BUILD)/$(1)/6_final.v --kit $(KIT_DIR) --out $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(FLOW_BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/6_final.spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Constraints of one level, mode and corner. A session on the final database under the project's constraints
# gives the clock arrivals that their port delays count from, which the numbers step writes in; a second
# session under those numbers gives each output's common clock path credit, which the credits step adds.
# $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) output, $(6) further settings
handoff_session = $(call flow_environment,$(1)) THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$(abspath $(4)) HANDOFF_OUT=$(abspath $(5)) $(6) \
  $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff/port_timing.tcl > $(5).log 2>&1 \
  || { tail -n 30 $(5).log; exit 1; }

define handoff_constraints
$(HANDOFF_WORK)/$(1)_$(2)_$(3).timing: $(FLOW_BUILD)/$(1)/6_final.odb constraints/$(1)_$(2).sdc scripts/handoff/port_timing.tcl \
  $(call flow_level_inputs,$(1))
	@mkdir -p $(HANDOFF_WORK)
	@$$(call handoff_session,$(1),$(2),$(3),constraints/$(1)_$(2).sdc,$$@,HANDOFF_HELD_SDC=$(abspath $(HANDOFF_WORK)/$(1)_$(2)_$(3).held.sdc))
	@grep '^handoff:' $$@.log

$(HANDOFF_WORK)/$(1)_$(2)_$(3).base.sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3).timing $(HANDOFF_DIR)/$(1)/$(1).v \
  scripts/handoff/write_sdc.py $(KIT_DONE)
	@$(PYTHON) scripts/handoff/write_sdc.py numbers constraints/$(1)_$(2).sdc --timing $$< --out $$@ \
	  --netlist $(HANDOFF_DIR)/$(1)/$(1).v --kit $(KIT_DIR) \
	  --title "Hand-off constraints of $(1) at $(3), written by scripts/handoff/write_sdc.py from constraints/$(1)_$(2).sdc"

$(HANDOFF_WORK)/$(1)_$(2)_$(3).base.timing: $(HANDOFF_WORK)/$(1)_$(2)_$(3).base.sdc scripts/handoff/port_timing.tcl
	@$$(call handoff_session,$(1),$(2),$(3),$$<,$$@)

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3).base.timing scripts/handoff/write_sdc.py
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/handoff/write_sdc.py credits $(HANDOFF_WORK)/$(1)_$(2)_$(3).base.sdc \
	  --timing $(HANDOFF_WORK)/$(1)_$(2)_$(3).timing --base-timing $$< \
	  --held-sdc $(HANDOFF_WORK)/$(1)_$(2)_$(3).held.sdc --out $$@

# The hand-off constraints, timed as the project's were, must give every port the same slack
$(HANDOFF_WORK)/$(1)_$(2)_$(3).final.timing: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc scripts/handoff/port_timing.tcl
	@$$(call handoff_session,$(1),$(2),$(3),$$<,$$@)

$(HANDOFF_WORK)/$(1)_$(2)_$(3).verified: $(HANDOFF_WORK)/$(1)_$(2)_$(3).final.timing scripts/handoff/write_sdc.py
	@$(PYTHON) scripts/handoff/write_sdc.py verify --timing $(HANDOFF_WORK)/$(1)_$(2)_$(3).timing --final-timing $$< --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

HANDOFF_VERIFIED := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_CORNERS),\
  $(HANDOFF_WORK)/$(level)_$(mode)_$(corner).verified)))

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) $(HANDOFF_VERIFIED) scripts/handoff/manifest.py
	@$(PYTHON) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) --flow $(FLOW_BUILD) \
	  --levels $(HANDOFF_LEVELS) $(foreach level,$(HANDOFF_LEVELS),--lef-note '$(level)=$(HANDOFF_LEF_NOTE_$(level))') --out $@ \
	  $(MANIFEST_ARGS)

.PHONY: handoff handoff-check handoff-selftest cell-report cell-report-selftest
handoff: $(HANDOFF_DIR)/manifest.tsv

# Each level's hand-off files in a plain timer, one session a mode and corner: the kit's own Liberty, the
# register files' and the blocks' hand-off models, the netlist, the SPEF and the constraints
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_BLOCKS_lze_top := lze_slice
HANDOFF_KIT_LIBS = $(foreach vt,$(KIT_THRESHOLDS),$(call kit_sources,$(vt),$(1))) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
# The kit's Liberty puts timing groups on some output pins, which the timer reads with warning 1212
HANDOFF_KIT_WARNINGS := 1212

# $(1) level, $(2) corner, $(3) constraints, $(4) log
handoff_check_session = HANDOFF_LIBS="$(call HANDOFF_KIT_LIBS,$(2)) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
  HANDOFF_SDC=$(3) HANDOFF_PORTS=$(basename $(4)).ports \
  timeout $(HANDOFF_TIMEOUT) $(HANDOFF_STA) -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff/check_timing.tcl > $(4) 2>&1

handoff_judge = $(PYTHON) scripts/handoff/judge_timing.py $(1) --timing-dir $(HANDOFF_WORK) \
  $(foreach level,$(HANDOFF_LEVELS),--flow-report $(level)=$(FLOW_BUILD)/$(level)/reports/6_final.corners) \
  --tolerance $(HANDOFF_TOLERANCE_PS) --kit $(ASAP7_DIR) $(addprefix --allow-warning ,$(HANDOFF_KIT_WARNINGS))

HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_CORNERS),\
  $(level)_$(mode)_$(corner))))

# Sessions run one after another; one that fails leaves its log, which the judge counts as a failure
# $(1) level, $(2) mode, $(3) corner
handoff_check_run = echo "handoff-check: $(1) $(2) $(3)"; \
  $(call handoff_check_session,$(1),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_CHECK)/$(1)_$(2)_$(3).log) || true;

handoff-check: handoff $(foreach level,$(HANDOFF_LEVELS),$(FLOW_BUILD)/$(level)/reports/6_final.corners)
	@mkdir -p $(HANDOFF_CHECK)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(call handoff_check_run,$(level),$(mode),$(corner))))) true
	@$(call handoff_judge,$(addprefix $(HANDOFF_CHECK)/,$(addsuffix .log,$(HANDOFF_SESSIONS)))) --summary $(HANDOFF_CHECK)/summary.txt

# The check must refuse constraints with a misspelt port, shift constraints that hold scan_en at 1 on the
# port, which leaves the registers behind the clock gates untimed, and a hold slack below 0. The abstract check must refuse a top
# blocked over its notch.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

# $(1) mode, $(2) constraints appended to the top's at SS, $(3) pattern that the failure must show
handoff_selftest_timing = cat $(HANDOFF_DIR)/lze_top/lze_top_$(1)_SS.sdc $(2) > $(HANDOFF_SELFTEST)/lze_top_$(1)_SS.sdc; \
  cp $(HANDOFF_WORK)/lze_top_$(1)_SS.timing $(HANDOFF_SELFTEST)/; \
  $(call handoff_check_session,lze_top,SS,$(HANDOFF_SELFTEST)/lze_top_$(1)_SS.sdc,$(HANDOFF_SELFTEST)/lze_top_$(1)_SS.log) || true; \
  out=$$($(PYTHON) scripts/handoff/judge_timing.py $(HANDOFF_SELFTEST)/lze_top_$(1)_SS.log --timing-dir $(HANDOFF_SELFTEST) \
    --tolerance $(HANDOFF_TOLERANCE_PS) --kit $(ASAP7_DIR) $(addprefix --allow-warning ,$(HANDOFF_KIT_WARNINGS)) 2>&1); \
  status=$$?; echo "$$out"; \
  if [ $$status -eq 1 ] && echo "$$out" | grep -qE '$(3)'; then echo "selftest: failed as it must"; \
  else echo "selftest: expected the timer check to fail on $(2), got exit $$status"; exit 1; fi

# The cause, in one clock gate and two flops at SS: scan_en at 1 on the port leaves the flop behind the gate
# without a rising clock edge, and at 1 on the flops' SE pins only it does not
HANDOFF_GATE_LIBS = $(filter $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_% $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_%,\
  $(call HANDOFF_KIT_LIBS,SS))

.PHONY: handoff-gate-case
handoff-gate-case:
	@mkdir -p $(HANDOFF_SELFTEST)
	@for form in port pins; do \
	  HANDOFF_LIBS="$(HANDOFF_GATE_LIBS)" HANDOFF_GATE_FORM=$$form $(HANDOFF_STA) -no_init -exit tests/cases/handoff_gate.tcl \
	    > $(HANDOFF_SELFTEST)/gate_$$form.log 2>&1; \
	  grep -E '^gate-case|Disabled|Condition|->|unconstrained' $(HANDOFF_SELFTEST)/gate_$$form.log; \
	done
	@if grep -q '^gate-case: port rise -INF' $(HANDOFF_SELFTEST)/gate_port.log \
	    && grep -qE '^gate-case: pins rise [0-9.]+ fall [0-9.]+$$' $(HANDOFF_SELFTEST)/gate_pins.log \
	    && ! grep -q 'unconstrained' $(HANDOFF_SELFTEST)/gate_pins.log; then \
	  echo "gate-case: the gated flop has no rising clock edge with scan_en's case on the port, and has one with it on the flops"; \
	else echo "gate-case: the timer no longer behaves as the hand-off's shift constraints assume"; exit 1; fi

handoff-selftest: handoff handoff-gate-case
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(call handoff_selftest_timing,func,tests/cases/handoff_misspelt_port.sdc,dout_tvaild)
	@$(call handoff_selftest_timing,shift,tests/cases/handoff_scan_en_port.sdc,registers untimed .*such as [^ ]+)
	@$(call handoff_selftest_timing,func,tests/cases/handoff_hold_uncertainty.sdc,hold slack -[0-9.]+ ps is below 0)
	@out=$$($(PYTHON) scripts/handoff/check_lef.py tests/cases/handoff_box_abstract.lef --def $(FLOW_BUILD)/lze_top/6_final.def \
	    --macro lze_top $(HANDOFF_LEF_LAYERS_lze_top) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 1 ] && echo "$$out" | grep -q 'notch'; then echo "selftest: failed as it must"; \
	  else echo "selftest: expected the abstract check to fail on the notch, got exit $$status"; exit 1; fi

# The four-lane derivative must take the released block's place, so its abstracts must match the released
# ones in outline, pins and blockage. Its hand-off is written in its own copy of the repository.
HANDOFF_LANES4 := build/lanes4/tree/$(HANDOFF_DIR)

.PHONY: handoff-compare-lanes4 handoff-compare-selftest
handoff-compare-lanes4: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef)
	@failed=0; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff/compare_lef.py $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_LANES4)/$$level/$$level.lef \
	    || failed=1; \
	done; exit $$failed

# The released top against itself, against a copy with din_tdata[0] one M4 track (0.048 um) further north,
# and against a file that does not exist
HANDOFF_MOVED_PIN := din_tdata[0]
HANDOFF_MOVED_LEF := $(HANDOFF_SELFTEST)/lze_top_moved_pin.lef

handoff-compare-selftest: $(HANDOFF_DIR)/lze_top/lze_top.lef
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(PYTHON) scripts/handoff/compare_lef.py $< $<
	@awk -v pin='$(HANDOFF_MOVED_PIN)' -v step=0.048 '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + step); $$5 = sprintf("%.3f", $$5 + step); moved++ } \
	  { print } END { if (moved != 1) exit 1 }' $< > $(HANDOFF_MOVED_LEF)
	@out=$$($(PYTHON) scripts/handoff/compare_lef.py $< $(HANDOFF_MOVED_LEF) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 1 ] && echo "$$out" | grep -qF 'pin $(HANDOFF_MOVED_PIN):'; then echo "selftest: failed as it must"; \
	  else echo "selftest: expected the comparison to fail on $(HANDOFF_MOVED_PIN), got exit $$status"; exit 1; fi
	@out=$$($(PYTHON) scripts/handoff/compare_lef.py $< $(HANDOFF_SELFTEST)/missing.lef 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 2 ]; then echo "selftest: failed as it must"; \
	  else echo "selftest: expected the comparison to fail on the missing file with exit 2, got exit $$status"; exit 1; fi

# Cells of each level's synthesized, ECO and final netlists; the report is committed
CELL_REPORT := runs/cell_report.rst

cell-report: $(KIT_DONE)
	@$(PYTHON) scripts/handoff/cell_report.py $(foreach level,$(FLOW_LEVELS),--level $(level) \
	  $(SYNTH_DIR)/$(level)/$(level).v $(FLOW_BUILD)/$(level)/5_3_eco.def $(FLOW_BUILD)/$(level)/6_final.v) \
	  --kit $(KIT_DIR) --out $(CELL_REPORT) $(CELL_REPORT_ARGS)

cell-report-selftest: $(KIT_DONE)
	@mkdir -p $(HANDOFF_SELFTEST)
	@out=$$($(PYTHON) scripts/handoff/cell_report.py --level cells_offlist tests/cases/cells_offlist.v --kit $(KIT_DIR) \
	    --out $(HANDOFF_SELFTEST)/cell_report.rst 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 1 ] && echo "$$out" | grep -q 'INVxp33_ASAP7_75t_L'; then echo "selftest: failed as it must"; \
	  else echo "selftest: expected the cell report to fail on INVxp33_ASAP7_75t_L, got exit $$status"; exit 1; fi
