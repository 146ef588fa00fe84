# Cell list, synthesis, netlist checks and equivalence

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SYNTH_THREADS ?= 8

# A stamp holds the checksums of its inputs and settings and is rewritten only when they change,
# so that make's date comparisons downstream follow content, not file times.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: content-check
content-check:

.PRECIOUS: build/synth/%/inputs.sha256 build/equiv/%/inputs.sha256

# Cell list
KIT_DIR := build/kit
KIT_THRESHOLDS := LVT RVT SLVT
KIT_CORNERS := SS TT FF
KIT_LIB_GROUPS := AO INVBUF OA SEQ SIMPLE

# One file a group; where the kit links an old name to a new file, the file counts
kit_sources = $(sort $(shell find $(ASAP7_DIR)/lib/NLDM -maxdepth 1 -type f \
  \( $(foreach group,$(KIT_LIB_GROUPS),-name 'asap7sc7p5t_$(group)_$(1)_$(2)_nldm_*' -o) -false \)))

$(foreach corner,$(KIT_CORNERS),$(foreach vt,$(KIT_THRESHOLDS),\
  $(eval KIT_LIB_$(corner)_$(vt) := $(addprefix $(KIT_DIR)/lib/,$(notdir $(call kit_sources,$(vt),$(corner)))))))
KIT_LIB_SS := $(foreach vt,$(KIT_THRESHOLDS),$(KIT_LIB_SS_$(vt)))
KIT_LIB_TT := $(foreach vt,$(KIT_THRESHOLDS),$(KIT_LIB_TT_$(vt)))
KIT_LIB_FF := $(foreach vt,$(KIT_THRESHOLDS),$(KIT_LIB_FF_$(vt)))

KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LEF := $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_MACRO_LEF := $(KIT_DIR)/macros/fakeregfile_128x64.lef $(KIT_DIR)/macros/fakeregfile_64x64.lef
KIT_MACRO_LIB := $(KIT_DIR)/macros/fakeregfile_128x64.lib $(KIT_DIR)/macros/fakeregfile_64x64.lib
KIT_RC_TCL := $(ASAP7_DIR)/setRC.tcl
KIT_GDS := $(foreach tag,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_APPROVED := $(KIT_DIR)/approved.txt
KIT_DONT_USE_FILE := $(KIT_DIR)/dont_use.txt
KIT_BARRED_FILE := $(KIT_DIR)/barred_sequential.tsv
KIT_DONE := $(KIT_DIR)/kit.done

# Cells that stay in the copies but never serve: falling-edge flops, flops without a scan twin, latches
KIT_DONT_USE_CELLS = $(shell tail -n +2 $(KIT_BARRED_FILE) | cut -f1)

KIT_SOURCES := $(foreach corner,$(KIT_CORNERS),$(foreach vt,$(KIT_THRESHOLDS),$(call kit_sources,$(vt),$(corner)))) \
  $(foreach tag,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef $(ASAP7_DIR)/lib/NLDM/$(macro).lib)

$(KIT_DIR)/inputs.sha256: content-check
	$(call write_stamp,scripts/kit/strip_kit.py $(KIT_SOURCES),$(ASAP7_DIR))

$(KIT_DONE): $(KIT_DIR)/inputs.sha256
	$(PYTHON) scripts/kit/strip_kit.py --platform $(ASAP7_DIR) --out $(KIT_DIR) --jobs $(SYNTH_THREADS)
	@ls $(KIT_LIB_SS) $(KIT_LIB_TT) $(KIT_LIB_FF) $(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF) $(KIT_MACRO_LIB) > /dev/null
	@test $(words $(KIT_LIB_SS) $(KIT_LIB_TT) $(KIT_LIB_FF)) -eq 45
	@touch $@

.PHONY: kit
kit: $(KIT_DONE)

# Netlist checks
LEVEL ?= lze_slice
LEVELS := lze_slice lze_top
CHECK_NETLIST ?= build/synth/$(LEVEL)/$(LEVEL).v
CHECK_REPORTS := build/synth/$(LEVEL)/checks

.PHONY: check-cells check-slvt check-tools-selftest
check-cells: $(KIT_DONE)
	$(PYTHON) scripts/check_cells.py $(CHECK_NETLIST) --top $(LEVEL) --report $(CHECK_REPORTS)/$(notdir $(CHECK_NETLIST)).cells

check-slvt: $(KIT_DONE)
	$(PYTHON) scripts/check_slvt.py $(CHECK_NETLIST) --top $(LEVEL) --report $(CHECK_REPORTS)/$(notdir $(CHECK_NETLIST)).slvt

# Each check passes a clean case, and must fail the bad one with exit 1 and name the fault
expect_failure = out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
  if [ $$status -eq 1 ] && echo "$$out" | grep -q -- '$(2)'; then echo "selftest: failed as it must"; \
  else echo "selftest: expected exit 1 naming $(2), got $$status"; exit 1; fi

check-tools-selftest: $(KIT_DONE) check-equivalence-selftest
	$(PYTHON) scripts/check_cells.py tests/cases/cells_clean.v
	$(PYTHON) scripts/check_slvt.py tests/cases/cells_clean.v
	@$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/cells_offlist.v,OFF-LIST)
	@$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/cells_offlist.v,FALLING-EDGE FLOP)
	@$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/cells_offlist.def,HB1xp67_ASAP7_75t_L)
	@$(call expect_failure,$(PYTHON) scripts/check_slvt.py tests/cases/cells_slvt_heavy.v,SLVT share 75.00%)
	@out=$$($(PYTHON) scripts/check_cells.py tests/cases/cells_unreadable.v 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -eq 2 ]; then echo "selftest: refused to judge, as it must"; else echo "selftest: expected exit 2, got $$status"; exit 1; fi

# Synthesis at SS, LVT first, RVT and SLVT allowed
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_INCLUDES ?= $(sort $(wildcard rtl/*.vh rtl/*.svh))
SYNTH_DIR := build/synth
SYNTH_LIBS := $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_SLVT)
BLACKBOXES_lze_slice :=
BLACKBOXES_lze_top := lze_slice

# The top reads the slice's timing view once the slice's layout has written one; until then it is a black box
SLICE_TIMING_LIB ?=
MACRO_LIBS_lze_slice := $(KIT_MACRO_LIB)
MACRO_LIBS_lze_top := $(KIT_MACRO_LIB) $(SLICE_TIMING_LIB)

# Scan flops come from the scan step and clock gates only from the RTL's own instances
SYNTH_DONT_USE = SDFH* ICG* $(KIT_DONT_USE_CELLS)

# Synthesis reads a copy of the RTL taken as it starts, and the equivalence check proves the netlist against the
# same copy, so that edits made meanwhile in the checkout can't slip between the two.
snapshot = $(SYNTH_DIR)/$(1)/rtl
snapshot_sources = $(addprefix $(call snapshot,$(1))/,$(notdir $(RTL_SOURCES)))

synth_settings = SYNTH_TOP='$(1)' SYNTH_OUT='$(SYNTH_DIR)/$(1)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS_$(1))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_SOURCES='$(call snapshot_sources,$(1))' SYNTH_INCLUDE='$(call snapshot,$(1))' \
  SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' SYNTH_SDC='constraints/$(1)_func.sdc' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)'

# A level's stamp holds the RTL files of its design only (designs/LEVEL.json), so that a change to
# the top's own units leaves the slice's netlist, and with it the slice's layout, as they are
LEVEL_RTL_lze_slice := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lze_slice.json"))["files"]))')
LEVEL_RTL_lze_top := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lze_top.json"))["files"]))')

$(SYNTH_DIR)/%/inputs.sha256: content-check $(KIT_DONE)
	$(if $(strip $(LEVEL_RTL_$*)),,$(error no RTL files for $* in designs/$*.json))
	$(call write_stamp,$(LEVEL_RTL_$*) $(RTL_INCLUDES) constraints/$*_func.sdc tools/synth.tcl $(KIT_DIR)/inputs.sha256 \
	  $(MACRO_LIBS_$*),\
	  top=$* blackboxes=$(BLACKBOXES_$*) $(TOOL_VERSIONS))

$(SYNTH_DIR)/%/synth.done: $(SYNTH_DIR)/%/inputs.sha256
	rm -rf $(SYNTH_DIR)/$*/stages $(SYNTH_DIR)/$*/$*.v $(call snapshot,$*)
	mkdir -p $(call snapshot,$*)
	cp $(RTL_SOURCES) $(RTL_INCLUDES) $(call snapshot,$*)/
	cd $(call snapshot,$*) && sha256sum * > ../rtl.sha256
	$(call synthesize,$(SYNTH_DIR)/$*,$(call synth_settings,$*))
	$(PYTHON) scripts/check_cells.py $(SYNTH_DIR)/$*/$*.v --top $* --report $(SYNTH_DIR)/$*/cell_list.rpt
	$(PYTHON) scripts/check_slvt.py $(SYNTH_DIR)/$*/$*.v --top $* --report $(SYNTH_DIR)/$*/slvt.rpt
	@touch $@

.PHONY: synth-lze_slice synth-lze_top
# Each netlist is written by its level's synthesis run
$(SYNTH_DIR)/lze_slice/lze_slice.v: $(SYNTH_DIR)/lze_slice/synth.done ;
$(SYNTH_DIR)/lze_top/lze_top.v: $(SYNTH_DIR)/lze_top/synth.done ;

synth-lze_slice: $(SYNTH_DIR)/lze_slice/synth.done
synth-lze_top: $(SYNTH_DIR)/lze_top/synth.done

# Equivalence of a level's netlist to its RTL. The checker refuses paths through symbolic links, and build/
# is one, so its folders and inputs are named by their resolved paths.
BUILD_REAL := $(shell readlink -f build)
EQUIV_DIR := $(BUILD_REAL)/equiv
EQUIV_LIBS := $(patsubst build/%,$(BUILD_REAL)/%,$(SYNTH_LIBS) $(KIT_MACRO_LIB))
EQUIV_CLOCKS_lze_slice := eng_clk
EQUIV_CLOCKS_lze_top := eng_clk reg_clk

# The flow's last layout of each level, with its scan chains stitched
FLOW_DEF_lze_slice ?= build/flow/lze_slice/3_place.def
FLOW_DEF_lze_top ?= build/flow/lze_top/3_place.def

# $(call equivalence_rules,LEVEL,TAG,INPUT): a proof in $(EQUIV_DIR)/LEVEL/TAG of the synthesized netlist, or
# with TAG flow of the netlist of the layout INPUT. There scan_en is held at 0 and the scan outputs leave both
# designs, since the RTL ties them low.
define equivalence_rules
$(EQUIV_DIR)/$(1)/$(2)/inputs.sha256: content-check $(SYNTH_DIR)/$(1)/synth.done
	$$(call write_stamp,$(3) $(SYNTH_DIR)/$(1)/rtl.sha256 tools/equiv/$(1).yaml.in $$(KIT_DIR)/inputs.sha256 \
	  $(SYNTH_DIR)/$(1)/stages/ladder.txt,$$(TOOL_VERSIONS))

$(EQUIV_DIR)/$(1)/$(2)/equivalent.done: $(EQUIV_DIR)/$(1)/$(2)/inputs.sha256
	rm -rf $(EQUIV_DIR)/$(1)/$(2)/in $$@
	mkdir -p $(EQUIV_DIR)/$(1)/$(2)/in
	$$(call equiv_reference,$(1),$(EQUIV_DIR)/$(1)/$(2)/in/ref.v,$$(EQUIV_LIBS),$$(BLACKBOXES_$(1)),$(if $(filter flow,$(2)),scan_out),$$(call snapshot_sources,$(1)),$$(call snapshot,$(1)))
	$(if $(filter flow,$(2)),$$(call equiv_layout_netlist,$(3),$(EQUIV_DIR)/$(1)/$(2)/in/net.v,$(1),scan_out),cp $(3) $(EQUIV_DIR)/$(1)/$(2)/in/net.v)
	cp -r $(SYNTH_DIR)/$(1)/stages $(EQUIV_DIR)/$(1)/$(2)/in/stages
	$$(call equiv_job,tools/equiv/$(1).yaml.in,$(EQUIV_DIR)/$(1)/$(2)/job.yaml,$(1),$$(EQUIV_LIBS),$$(EQUIV_CLOCKS_$(1)),$(if $(filter flow,$(2)),{scan_en: 0},{}),$(EQUIV_DIR)/$(1)/$(2)/in/ref.v.findings)
	@$$(call equiv_run,$(EQUIV_DIR)/$(1)/$(2),job.yaml)
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level),synth,$(SYNTH_DIR)/$(level)/$(level).v)))
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level),flow,$(FLOW_DEF_$(level)))))

.PHONY: equiv-lze_slice equiv-lze_top equiv-lze_slice-flow equiv-lze_top-flow
equiv-lze_slice: $(EQUIV_DIR)/lze_slice/synth/equivalent.done
equiv-lze_top: $(EQUIV_DIR)/lze_top/synth/equivalent.done
equiv-lze_slice-flow: $(EQUIV_DIR)/lze_slice/flow/equivalent.done
equiv-lze_top-flow: $(EQUIV_DIR)/lze_top/flow/equivalent.done

# The equivalence check proves a synthesized case and must find one swapped gate in a copy of it (exit 1)
SELFTEST_DIR := $(EQUIV_DIR)/selftest
SELFTEST_SYNTH := $(SYNTH_DIR)/selftest

.PHONY: check-equivalence-selftest
check-equivalence-selftest: $(KIT_DONE)
	rm -rf $(SELFTEST_SYNTH) $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_SYNTH) $(SELFTEST_DIR)/good/in $(SELFTEST_DIR)/bad/in
	$(call synthesize,$(SELFTEST_SYNTH),SYNTH_TOP=equiv_counter SYNTH_OUT=$(SELFTEST_SYNTH) SYNTH_THREADS=4 \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS= SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_SOURCES=tests/cases/equiv_counter.v SYNTH_INCLUDE= SYNTH_BLACKBOXES= SYNTH_SDC= SYNTH_SDC_DIR=)
	$(PYTHON) scripts/kit/mutate_netlist.py $(SELFTEST_SYNTH)/equiv_counter.v $(SELFTEST_DIR)/bad/in/net.v
	cp $(SELFTEST_SYNTH)/equiv_counter.v $(SELFTEST_DIR)/good/in/net.v
	for case in good bad; do \
	  cp -r $(SELFTEST_SYNTH)/stages $(SELFTEST_DIR)/$$case/in/stages; \
	done
	$(call equiv_reference,equiv_counter,$(SELFTEST_DIR)/good/in/ref.v,$(EQUIV_LIBS),,,tests/cases/equiv_counter.v,tests/cases)
	cp $(SELFTEST_DIR)/good/in/ref.v* $(SELFTEST_DIR)/bad/in/
	$(call equiv_job,tools/equiv/lze_slice.yaml.in,$(SELFTEST_DIR)/good/job.yaml,equiv_counter,$(EQUIV_LIBS),eng_clk,{},$(SELFTEST_DIR)/good/in/ref.v.findings)
	cp $(SELFTEST_DIR)/good/job.yaml $(SELFTEST_DIR)/bad/job.yaml
	@$(call equiv_run,$(SELFTEST_DIR)/good,job.yaml)
	@if ( $(call equiv_run,$(SELFTEST_DIR)/bad,job.yaml) ); then echo "selftest: the swapped gate passed"; exit 1; \
	  else status=$$?; if [ $$status -eq 1 ]; then echo "selftest: failed as it must"; \
	  else echo "selftest: expected exit 1, got $$status"; exit 1; fi; fi
