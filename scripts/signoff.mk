# Sign-off of every level, and the project's own checks beside the sign-off command

include tools/sim.mk

OWN_DIR := build/own
OWN_THREADS ?= 4
OWN_STA ?= $(PNR)
OWN_TIMEOUT ?= 1800
OWN_FLAT_CORNERS := SS FF
OWN_FLAT_MODES := func shift
OWN_MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
OWN_ICG_MODEL := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Final layouts; the top's netlist instantiates the slice, whose own netlist follows it
OWN_FINAL = build/flow/$(1)/6_final
OWN_NETLISTS_lze_slice := $(call OWN_FINAL,lze_slice).v
OWN_NETLISTS_lze_top := $(call OWN_FINAL,lze_top).v $(call OWN_FINAL,lze_slice).v

# $(call own_require,FILES,CHECK): a check fails plainly when an input is missing
own_require = for file in $(1); do \
  if [ ! -f $$file ]; then echo "FAIL $(2): $$file is missing"; exit 1; fi; done

# Runs COMMAND, which must fail with a line matching PATTERN
# $(call own_expect_failure,NAME,COMMAND,PATTERN)
own_expect_failure = out=$$($(2) 2>&1); status=$$?; echo "$$out" | grep -E '$(3)' | head -n 5; \
  if [ $$status -ne 0 ] && echo "$$out" | grep -qE '$(3)'; then echo "selftest $(1): failed as it must"; \
  else echo "selftest $(1): expected a failure matching '$(3)', got exit $$status"; echo "$$out" | tail -n 10; exit 1; fi

.PHONY: signoff own-checks own-selftest own-cells own-slvt own-shift-sim own-reset-x own-flat-timing own-clock-report

OWN_CHECKS := own-flat-timing own-clock-report own-shift-sim own-reset-x own-cells own-slvt

# Every level from RTL to GDS, the sign-off command on each level that was built, one run at a time because
# each takes most of the memory, then the own checks of each build. A step runs even when one before it failed, and the
# summary lists them all. make -n would run this recipe, since it calls make, so a dry run only names the steps.
OWN_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
# Each whole run writes its figures to runs/signoff.csv; a release adds --release (make signoff SIGNOFF_ARGS='--record
# --release'), under which an open item fails
SIGNOFF_ARGS ?= --record

# Builds to sign off: the released levels, the four-lane derivative from its patched copy, and ECO 1 of the
# four-lane top (make signoff SIGNOFF_BUILDS=lanes4 for the derivative alone). Each build's make is called in its own
# tree. ECO 1 has only its top, a stage on the derivative's final top, so it comes after the derivative.
SIGNOFF_BUILDS ?= released lanes4 eco1
signoff_make_released = $(MAKE) --no-print-directory
signoff_make_lanes4 = $(MAKE) --no-print-directory lanes4-tree > /dev/null && $(LANES4_MAKE)
signoff_suffix_released :=
signoff_suffix_lanes4 := _lanes4

signoff:
	@if [ -n "$(OWN_DRY_RUN)" ]; then echo "signoff: for $(SIGNOFF_BUILDS), layouts of every level, their sign-off runs, $(OWN_CHECKS)"; exit 0; fi; \
	mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/signoff.summary; failed=0; \
	step() { name=$$1; shift; start=$$(date +%s); \
	  if "$$@"; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-32s %s  %5d s\n' "$$name" $$verdict $$(( $$(date +%s) - start )) >> $(OWN_DIR)/signoff.summary; \
	  [ $$verdict = pass ]; }; \
	signoff_level() { mkdir -p build/signoff; \
	  signoff run signoff/$$1.toml $(SIGNOFF_ARGS) --out build/signoff/$$1 > build/signoff/$$1.log 2>&1; \
	  result=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' build/signoff/$$1.log | tail -n 1); \
	  echo "$$1: $${result:-no verdict, log in build/signoff/$$1.log}"; case "$$result" in "SIGNOFF PASS $$1:"*) ;; *) false ;; esac; }; \
	$(foreach build,$(filter-out eco1,$(SIGNOFF_BUILDS)),\
	build_make() { $(signoff_make_$(build)) "$$@"; }; \
	step "layout lze_slice$(signoff_suffix_$(build))" build_make route-lze_slice gds-lze_slice views-lze_slice \
	  && slice_built=1 || slice_built=0; \
	step "layout lze_top$(signoff_suffix_$(build))" build_make route-lze_top gds-lze_top views-lze_top check-bumps-lze_top \
	  check-floorplan-lze_top \
	  && top_built=1 || top_built=0; \
	if [ $$slice_built = 1 ]; then step "signoff lze_slice$(signoff_suffix_$(build))" signoff_level lze_slice$(signoff_suffix_$(build)); fi; \
	if [ $$top_built = 1 ]; then step "signoff lze_top$(signoff_suffix_$(build))" signoff_level lze_top$(signoff_suffix_$(build)); fi; \
	for check in $(OWN_CHECKS); do step $${check}$(signoff_suffix_$(build)) build_make $$check; done; ) \
	$(if $(filter eco1,$(SIGNOFF_BUILDS)),\
	step "layout lze_top_lanes4_eco1" $(MAKE) --no-print-directory eco1-view check-eco1-frozen eco1-check-floorplan \
	  && step "signoff lze_top_lanes4_eco1" signoff_level lze_top_lanes4_eco1; \
	step "own checks lze_top_lanes4_eco1" $(MAKE) --no-print-directory eco1-own-checks;) \
	echo; cat $(OWN_DIR)/signoff.summary; \
	if [ $$failed -eq 0 ]; then echo "signoff: every level and check passed"; else echo "signoff: FAILED"; fi; \
	exit $$failed

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

# Cell list and SLVT share of each level's final and ECO netlists, clock and hold buffers included
OWN_CELL_INPUTS := $(foreach level,$(FLOW_LEVELS),build/flow/$(level)/6_final.v build/flow/$(level)/5_3_eco.def)

own-cells own-slvt: $(KIT_DONE)
	@mkdir -p $(OWN_DIR)/cells; failed=0; \
	for input in $(OWN_CELL_INPUTS); do \
	  level=$$(basename $$(dirname $$input)); \
	  if [ ! -f $$input ]; then echo "FAIL $@: $$input is missing"; failed=1; continue; fi; \
	  report=$(OWN_DIR)/cells/$$level.$$(basename $$input).$(@:own-%=%); \
	  $(PYTHON) scripts/$(if $(filter own-cells,$@),check_cells,check_slvt).py $$input --top $$level \
	    --report $$report > $$report.log 2>&1 || failed=1; \
	  grep -E '^(Cells of|Thresholds of|off-list|falling-edge|cell list|SLVT share|FAIL|OFF)' $$report.log \
	    || tail -n 5 $$report.log; \
	done; exit $$failed

# Kit cell models for every threshold flavour. Each flop output gets 20 ps, so that a netlist with its clock
# tree shifts without races between the tree's zero-delay buffers and the flops they clock.
OWN_MODELS := $(OWN_DIR)/models/cells.v
$(OWN_MODELS): $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(@D)
	@for flavour in R L SL; do \
	  for model in $^; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #0.02 (\2, int_fwire_I\2);/' $$model; \
	  done; \
	done > $@.new
	@test $$(grep -c 'buf #0.02' $@.new) -gt 0 || { echo "FAIL models: no flop output found in the kit's models"; exit 1; }
	@mv $@.new $@

# Scan shift through every chain of a level's final netlist
define own_shift
.PHONY: own-shift-sim-$(1)
own-shift-sim-$(1): $(OWN_MODELS)
	@$$(call own_require,$(OWN_NETLISTS_$(1)),shift $(1))
	@mkdir -p $(OWN_DIR)/shift/$(1)
	@for netlist in $(OWN_NETLISTS_$(1)); do \
	  grep -vE '^\s*\S+\s+\S+\s*\(\);\s*$$$$' $$$$netlist > $(OWN_DIR)/shift/$(1)/$$$$(basename $$$$(dirname $$$$netlist)).v; \
	done
	@$(PYTHON) scripts/signoff/scan_chains.py $(addprefix $(OWN_DIR)/shift/$(1)/,$(foreach netlist,$(OWN_NETLISTS_$(1)),$(notdir $(patsubst %/,%,$(dir $(netlist)))).v)) \
	  --top $(1) --models $(OWN_MODELS) $(OWN_MACRO_MODELS) \
	  --lengths $(OWN_DIR)/shift/$(1)/lengths.hex --report $(OWN_DIR)/shift/$(1)/chains.rpt | tail -n 1
	@timeout $(OWN_TIMEOUT) $$(call own_gate_sim,shift_tb,scripts/signoff/shift_tb.sv $(if $(filter lze_top,$(1)),+define+SHIFT_TOP) \
	  $(addprefix $(OWN_DIR)/shift/$(1)/,$(foreach netlist,$(OWN_NETLISTS_$(1)),$(notdir $(patsubst %/,%,$(dir $(netlist)))).v)) \
	  $(OWN_MODELS) $(OWN_MACRO_MODELS) +lengths=$(OWN_DIR)/shift/$(1)/lengths.hex) \
	  > $(OWN_DIR)/shift/$(1)/shift.log 2>&1; status=$$$$?; \
	grep -E '^(shift:|FAIL|SHIFT)' $(OWN_DIR)/shift/$(1)/shift.log | sed 's/^/$(1): /'; \
	if [ $$$$status -ne 0 ] || ! grep -q '^SHIFT PASS' $(OWN_DIR)/shift/$(1)/shift.log; then \
	  tail -n 5 $(OWN_DIR)/shift/$(1)/shift.log; echo "FAIL shift $(1): exit $$$$status, log in $(OWN_DIR)/shift/$(1)/shift.log"; exit 1; fi
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call own_shift,$(level))))

own-shift-sim:
	@failed=0; for level in $(FLOW_LEVELS); do $(MAKE) --no-print-directory own-shift-sim-$$level || failed=1; done; exit $$failed

# No control output unknown after reset, in each level's RTL from an unknown start
# $(call own_reset_run,LEVEL,FILES,LOG)
own_reset_run = timeout $(OWN_TIMEOUT) $(call own_rtl_sim,reset_x_tb,scripts/signoff/reset_x_tb.sv $(2) -v $(OWN_ICG_MODEL)) \
  > $(3) 2>&1; status=$$?; grep -E '^(FAIL|RESET)' $(3) | sed "s/^/$(1): /"; \
  if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' $(3); then echo "FAIL reset $(1): exit $$status, log in $(3)"; exit 1; fi

own-reset-x:
	@mkdir -p $(OWN_DIR)/reset; failed=0; \
	for level in $(FLOW_LEVELS); do \
	  defines=; if [ $$level = lze_top ]; then defines=+define+RESET_TOP; fi; \
	  ( $(call own_reset_run,$$level,$$defines,$(OWN_DIR)/reset/$$level.log) ) || failed=1; \
	done; exit $$failed

# Flat timing of the top with the eight slices, one session a mode and corner, each reading its inputs afresh
OWN_FLAT_INPUTS := $(OWN_NETLISTS_lze_top) $(call OWN_FINAL,lze_top).spef $(call OWN_FINAL,lze_slice).spef \
  $(foreach corner,$(OWN_FLAT_CORNERS),build/flow/lze_slice/views/lze_slice_$(corner)_eng_clk.latency)
OWN_FLAT_DIR := $(OWN_DIR)/flat

# $(call own_flat_session,TOP,BLOCK,MODE,CORNER,SDC,NETLISTS,TOP SPEF,REPORT)
own_flat_session = FLAT_TOP=$(1) FLAT_BLOCK=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_SDC=$(5) FLAT_NETLISTS="$(6)" \
  FLAT_TOP_SPEF=$(7) FLAT_BLOCK_SPEF=$(call OWN_FINAL,lze_slice).spef FLAT_REPORT=$(8) FLAT_CLOCK=eng_clk \
  FLAT_BLOCK_LATENCY=build/flow/lze_slice/views/lze_slice_$(4)_eng_clk.latency FLAT_THREADS=$(OWN_THREADS) \
  FLAT_LIBS="$(KIT_LIB_$(4)) $(KIT_MACRO_LIB)" \
  timeout $(OWN_TIMEOUT) $(OWN_STA) -exit -no_init -threads $(OWN_THREADS) scripts/signoff/flat_timing.tcl > $(8).log 2>&1 \
  || { rm -f $(8); grep -E '^Error|ERROR' $(8).log | tail -n 3; echo "FAIL flat session $(3) $(4), log in $(8).log"; }

define own_flat_rule
$(OWN_FLAT_DIR)/$(1)_$(2).rpt: $(OWN_FLAT_INPUTS) constraints/lze_top_$(1).sdc scripts/signoff/flat_timing.tcl $(KIT_DONE)
	@mkdir -p $(OWN_FLAT_DIR)
	@echo "flat: lze_top $(1) $(2)"
	@$$(call own_flat_session,lze_top,lze_slice,$(1),$(2),constraints/lze_top_$(1).sdc,$(OWN_NETLISTS_lze_top),$(call OWN_FINAL,lze_top).spef,$$@)
endef
$(foreach mode,$(OWN_FLAT_MODES),$(foreach corner,$(OWN_FLAT_CORNERS),$(eval $(call own_flat_rule,$(mode),$(corner)))))

OWN_FLAT_REPORTS := $(foreach mode,$(OWN_FLAT_MODES),$(foreach corner,$(OWN_FLAT_CORNERS),$(OWN_FLAT_DIR)/$(mode)_$(corner).rpt))
OWN_CLOCK_REPORTS := $(foreach corner,$(OWN_FLAT_CORNERS),$(OWN_FLAT_DIR)/func_$(corner).rpt)

# Sessions run one after another; one that fails leaves no report, which the judge counts as a failure
own-flat-timing:
	@$(call own_require,$(OWN_FLAT_INPUTS),flat timing)
	@$(MAKE) --no-print-directory -j1 -k $(OWN_FLAT_REPORTS) || true
	@$(PYTHON) scripts/signoff/flat_judge.py timing $(OWN_FLAT_REPORTS)

own-clock-report:
	@$(call own_require,$(OWN_FLAT_INPUTS),clock report)
	@$(MAKE) --no-print-directory -j1 -k $(OWN_CLOCK_REPORTS) || true
	@$(PYTHON) scripts/signoff/flat_judge.py clock $(OWN_CLOCK_REPORTS)

# Each own check fails on a bad input of its own
OWN_SELFTEST := $(OWN_DIR)/selftest

own-selftest: $(KIT_DONE) $(OWN_MODELS)
	@mkdir -p $(OWN_SELFTEST); failed=0; \
	( $(call own_expect_failure,cells,$(PYTHON) scripts/check_cells.py tests/cases/cells_offlist.v,OFF-LIST) ) || failed=1; \
	( $(call own_expect_failure,slvt,$(PYTHON) scripts/check_slvt.py tests/cases/cells_slvt_heavy.v,SLVT share) ) || failed=1; \
	( $(call own_expect_failure,reset,$(MAKE) --no-print-directory own-reset-selftest-run,done_idle is unknown) ) || failed=1; \
	( $(call own_expect_failure,shift,$(MAKE) --no-print-directory own-shift-selftest-run,FAIL shift: chain) ) || failed=1; \
	( $(call own_expect_failure,flat timing,$(MAKE) --no-print-directory own-flat-selftest-run,FAIL flat timing: [0-9]+ misses) ) \
	  || failed=1; \
	( $(call own_expect_failure,clock report,$(MAKE) --no-print-directory own-clock-selftest-run,g_slice\[0\]\.u_slice .* MISS) ) \
	  || failed=1; \
	exit $$failed

.PHONY: own-reset-selftest-run own-shift-selftest-run own-flat-selftest-run own-clock-selftest-run

# A stand-in slice whose done_idle flop has no reset
own-reset-selftest-run:
	@$(call own_reset_run,stand-in lze_slice,tests/cases/reset_x_slice_unreset.v,$(OWN_SELFTEST)/reset.log)

# The slice's final netlist with the scan enable of its first scan flop tied low, which the chain trace can't see
own-shift-selftest-run: own-shift-sim-lze_slice
	@sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(OWN_DIR)/shift/lze_slice/lze_slice.v > $(OWN_SELFTEST)/lze_slice_broken.v
	@cmp -s $(OWN_DIR)/shift/lze_slice/lze_slice.v $(OWN_SELFTEST)/lze_slice_broken.v \
	  && { echo "selftest: no scan enable was changed"; exit 2; } || true
	@timeout $(OWN_TIMEOUT) $(call own_gate_sim,shift_tb,scripts/signoff/shift_tb.sv $(OWN_SELFTEST)/lze_slice_broken.v \
	  $(OWN_MODELS) $(OWN_MACRO_MODELS) +lengths=$(OWN_DIR)/shift/lze_slice/lengths.hex) > $(OWN_SELFTEST)/shift.log 2>&1; \
	status=$$?; grep -E '^(shift:|FAIL|SHIFT)' $(OWN_SELFTEST)/shift.log | grep -v passes; exit $$status

# The slice alone at a period that no path meets
own-flat-selftest-run: $(call OWN_FINAL,lze_slice).v $(call OWN_FINAL,lze_slice).spef
	@$(call own_flat_session,lze_slice,,func,SS,tests/cases/flat_tight_slice.sdc,$(call OWN_FINAL,lze_slice).v,$(call OWN_FINAL,lze_slice).spef,$(OWN_SELFTEST)/flat_tight.rpt)
	@$(PYTHON) scripts/signoff/flat_judge.py timing $(OWN_SELFTEST)/flat_tight.rpt

# The top with the clock tree of slice 0 slowed by half
own-clock-selftest-run:
	@$(call own_require,$(OWN_FLAT_INPUTS),clock report)
	@$(call own_flat_session,lze_top,lze_slice,func,FF,tests/cases/flat_slow_slice_tree.sdc,$(OWN_NETLISTS_lze_top),$(call OWN_FINAL,lze_top).spef,$(OWN_SELFTEST)/flat_slow_tree.rpt)
	@$(PYTHON) scripts/signoff/flat_judge.py clock $(OWN_SELFTEST)/flat_slow_tree.rpt
