# ECO 1 of the four-lane top (output limit): a copy of the derivative's tree with the patches of eco/eco1 applied
# after those of eco/lanes4, built in a build folder of its own. Its layout is a stage on the released top's final
# database, so releases 1.0 and 1.1 keep their bytes.

ECO1_DIR := build/eco1
ECO1_STAGE := $(ECO1_DIR)/stage
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_MAKE = $(MAKE) --no-print-directory -C $(ECO1_TREE)

# Synchronized by content, like the derivative's tree, so that make in the copy sees only real changes
.PHONY: eco1-tree
eco1-tree: lanes4-tree
	@rm -rf $(ECO1_STAGE)
	@mkdir -p $(ECO1_STAGE) $(ECO1_TREE)
	@rsync -r --exclude /build $(LANES4_TREE)/ $(ECO1_STAGE)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_STAGE) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude /build $(ECO1_STAGE)/ $(ECO1_TREE)/
	@echo "eco1: tree with $(words $(ECO1_PATCHES)) patches in $(ECO1_TREE)"

# Any target of the released build on the ECO's sources: make eco1-bench-lze_top, eco1-synth-lze_top, ...
eco1-%: eco1-tree
	@$(ECO1_MAKE) $*

# The ECO's layout: the netlist change from the old and new synthesis, then one stage on the released top's final
# database and the final files. Only the top changes; the slices are the derivative's.
ECO1_FLOW := build/eco1/flow/lze_top
ECO1_START := $(LANES4_TREE)/build/flow/lze_top
ECO1_SLICE := $(LANES4_TREE)/build/flow/lze_slice
ECO1_OLD_NETLIST := $(LANES4_TREE)/build/synth/lze_top/lze_top.v
ECO1_NETLIST := $(ECO1_TREE)/build/synth/lze_top/lze_top.v
ECO1_SDC := $(ECO1_TREE)/constraints/lze_top_func.sdc
ECO1_PATCH := $(ECO1_FLOW)/eco_patch.tcl
ECO1_SCRIPTS := $(wildcard flow/eco1/*.tcl) $(FLOW_LIBRARY) flow/lze_top/setup.tcl $(PNR_SETTINGS) $(ECO_REPAIR_SETTINGS)
ECO1_VIEWS := $(ECO1_SLICE)/views/lze_slice.lef $(foreach corner,$(FLOW_CORNERS),$(ECO1_SLICE)/views/lze_slice_$(corner).lib)

eco1_environment = DESIGN=lze_top BUILD_DIR=$(abspath $(ECO1_FLOW)) THREADS=$(FLOW_THREADS) \
  SDC="$(abspath $(ECO1_SDC))" START_DB="$(abspath $(ECO1_START)/6_final.odb)" \
  START_SPEF="$(abspath $(ECO1_START)/6_final.spef)" ECO_PATCH="$(abspath $(ECO1_PATCH))" \
  KIT_TECH_LEF="$(abspath $(KIT_TECH_LEF))" KIT_LEFS="$(abspath $(KIT_LEF))" \
  KIT_LIBS_SS="$(abspath $(KIT_LIB_SS))" KIT_LIBS_FF="$(abspath $(KIT_LIB_FF))" KIT_LIBS_TT="$(abspath $(KIT_LIB_TT))" \
  MACRO_LEFS="$(abspath $(KIT_MACRO_LEF) $(ECO1_SLICE)/views/lze_slice.lef)" \
  $(foreach corner,$(FLOW_CORNERS),MACRO_LIBS_$(corner)="$(abspath $(KIT_MACRO_LIB) $(ECO1_SLICE)/views/lze_slice_$(corner).lib)") \
  BLOCK_VIEWS="$(abspath $(ECO1_SLICE)/views)" \
  KIT_RC_TCL="$(KIT_RC_TCL)" KIT_TRACKS_TCL="$(KIT_TRACKS_TCL)" KIT_RCX_RULES="$(KIT_RCX_RULES)" \
  FLOW_DONT_USE="$(KIT_DONT_USE_CELLS)" PNR_SETTINGS="$(if $(PNR_SETTINGS),$(abspath $(PNR_SETTINGS)))" \
  ECO_REPAIR_SETTINGS="$(if $(ECO_REPAIR_SETTINGS),$(abspath $(ECO_REPAIR_SETTINGS)))"

.PHONY: eco1-netlist eco1-patch eco1-layout eco1-final eco1-gds
eco1-netlist: eco1-tree
	@$(ECO1_MAKE) synth-lze_top

$(ECO1_FLOW)/patch.inputs: flow-content eco1-netlist
	$(call flow_stamp,scripts/eco/cone_patch.py $(ECO1_OLD_NETLIST) $(ECO1_NETLIST) $(ECO1_START)/6_final.v \
	  $(ECO1_SLICE)/views/lze_slice.lef $(KIT_LIB_SS),patch)

$(ECO1_PATCH): $(ECO1_FLOW)/patch.inputs $(ECO_VENV)/.installed
	$(ECO_PYTHON) scripts/eco/cone_patch.py --old $(ECO1_OLD_NETLIST) --new $(ECO1_NETLIST) \
	  --layout $(ECO1_START)/6_final.v --block-lef $(ECO1_SLICE)/views/lze_slice.lef \
	  $(addprefix --liberty ,$(KIT_LIB_SS)) --out $@ --report $(ECO1_FLOW)/eco_patch.rpt
eco1-patch: $(ECO1_PATCH)

# $(1) stage, $(2) script, $(3) further inputs
define eco1_stage
$(ECO1_FLOW)/$(1).inputs: flow-content $(KIT_DONE) $(3)
	$$(call flow_stamp,$(2) $(ECO1_SCRIPTS) $(ECO1_SDC) $(ECO1_VIEWS) $(3),$$(PNR) $(FLOW_THREADS))

$(ECO1_FLOW)/$(1).odb: $(ECO1_FLOW)/$(1).inputs
	@mkdir -p $(ECO1_FLOW)/logs
	@echo "flow: ECO 1 $(1)"
	@start=$$$$(date +%s); \
	if $$(eco1_environment) $$(PNR) -exit -no_init -threads $(FLOW_THREADS) $(2) > $(ECO1_FLOW)/logs/$(1).log 2>&1; then \
	  echo "flow: ECO 1 $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO1_FLOW)/logs/$(1).log; echo "flow: ECO 1 $(1) failed"; exit 1; \
	fi
endef
$(eval $(call eco1_stage,eco1,flow/eco1/eco.tcl,$(ECO1_PATCH) $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.spef))
$(eval $(call eco1_stage,eco1_final,flow/eco1/final.tcl,$(ECO1_FLOW)/eco1.odb))
eco1-layout: $(ECO1_FLOW)/eco1.odb
eco1-final: $(ECO1_FLOW)/eco1_final.odb

$(ECO1_FLOW)/eco1_final.gds: $(ECO1_FLOW)/eco1_final.odb flow/scripts/gds.py $(ECO1_SLICE)/6_final.gds
	@echo "flow: ECO 1 GDS"
	@$(call flow_gds_command,$(ECO1_FLOW)/eco1_final.def,lze_top,$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF) \
	  $(ECO1_SLICE)/views/lze_slice.lef,$(KIT_GDS) $(ECO1_SLICE)/6_final.gds,$@,$(ECO1_FLOW)/logs/gds.log)
eco1-gds: $(ECO1_FLOW)/eco1_final.gds

# The [frozen] table of the ECO's sign-off configuration names the cells that the stage removed. The configuration
# reads a committed copy, which must equal what the stage gives.
ECO1_FROZEN := signoff/lze_top_lanes4_eco1.frozen.toml
.PHONY: eco1-frozen check-eco1-frozen
eco1-frozen: $(ECO1_FLOW)/eco1.odb
	$(PYTHON) scripts/eco/frozen_table.py --start $(ECO1_START)/6_final.def --removed $(ECO1_FLOW)/reports/eco1.removed \
	  --out $(ECO1_FROZEN)

check-eco1-frozen: $(ECO1_FLOW)/eco1.odb
	@$(PYTHON) scripts/eco/frozen_table.py --start $(ECO1_START)/6_final.def --removed $(ECO1_FLOW)/reports/eco1.removed \
	  --out $(ECO1_FLOW)/frozen.toml > /dev/null
	@cmp -s $(ECO1_FLOW)/frozen.toml $(ECO1_FROZEN) || { \
	  echo "eco1: $(ECO1_FROZEN) differs from the stage's removed cells; run make eco1-frozen"; exit 1; }
	@echo "eco1: $(ECO1_FROZEN) matches the stage's removed cells"

# The ECO's final layout stands in the ECO tree's build/flow as the final layout of its top, beside the derivative's
# slice, so that the own checks, the hand-off views and the cell report run there as on any build. make takes the
# linked layouts as up to date (-o), so it never lays them out again in that tree.
ECO1_VIEW := $(ECO1_TREE)/build/flow
ECO1_HELD := -o build/flow/lze_top/6_final.odb -o build/flow/lze_top/6_final.gds -o build/flow/lze_slice/6_final.odb \
  -o build/flow/lze_slice/6_final.gds -o build/flow/lze_slice/views/lze_slice.lef
ECO1_VIEW_MAKE = $(ECO1_MAKE) $(ECO1_HELD)
ECO1_BUILT := ECO 1 of the four-lane top, its sources patched by eco/lanes4 and eco/eco1 in build/eco1/tree and its layout made by make eco1-final

.PHONY: eco1-view eco1-check-floorplan eco1-check-floorplan-selftest eco1-own-checks eco1-handoff eco1-handoff-check eco1-handoff-compare eco1-cell-report eco1-picture
eco1-view: $(ECO1_FLOW)/eco1_final.gds
	@mkdir -p $(ECO1_VIEW)/lze_top/logs $(ECO1_VIEW)/lze_top/reports $(ECO1_TREE)/build/handoff
	@ln -sfn $(abspath $(ECO1_SLICE)) $(ECO1_VIEW)/lze_slice
	@for ext in odb def v spef gds; do ln -sf $(abspath $(ECO1_FLOW))/eco1_final.$$ext $(ECO1_VIEW)/lze_top/6_final.$$ext; done
	@ln -sf $(abspath $(ECO1_FLOW))/eco1.def $(ECO1_VIEW)/lze_top/5_3_eco.def
	@ln -sfn $(abspath $(LANES4_TREE))/build/handoff/lze_slice $(ECO1_TREE)/build/handoff/lze_slice
	@echo "eco1: the ECO's final top and the derivative's slice stand in $(ECO1_VIEW)"

# The floorplan check of the ECO's final top: outline, notch, channels, pins, taps and layers
eco1-check-floorplan: eco1-view
	@$(ECO1_VIEW_MAKE) -o build/flow/lze_top/3_place.odb check-floorplan LEVEL=lze_top CHECK_FLOORPLAN_STAGES=6_final:floorplan

# The same check with settings that the routed top must miss (channels of at most 11.9 um, no signal above M6)
ECO1_FLOORPLAN_LOG := $(ECO1_VIEW)/lze_top/logs/check_selftest.log
eco1-check-floorplan-selftest: eco1-view
	@if $(ECO1_MAKE) --no-print-directory -s floorplan-check-run LEVEL=lze_top \
	    CHECK_RUN_SETTINGS=$(abspath tests/cases/floorplan_wrong_settings_top.tcl) CHECK_RUN_STAGE=6_final:floorplan \
	    > $(ECO1_FLOORPLAN_LOG) 2>&1; then \
	  grep -E "^(PASS|FAIL)" $(ECO1_FLOORPLAN_LOG); echo "selftest: the wrong settings passed"; exit 1; fi
	@grep -E "^FAIL (channel_width|layers)" $(ECO1_FLOORPLAN_LOG)
	@test $$(grep -cE "^FAIL (channel_width|layers)" $(ECO1_FLOORPLAN_LOG)) -eq 2 || { \
	  echo "selftest: expected channel_width and layers to fail"; tail -n 5 $(ECO1_FLOORPLAN_LOG); exit 1; }
	@echo "selftest: failed as it must"

# The own checks of the ECO's top with the released slices: flat timing in both modes, the clock report, the
# shift simulation through all 36 chains, the reset check on the ECO's RTL, the cell list and the SLVT share
eco1-own-checks: eco1-view
	@$(ECO1_VIEW_MAKE) own-checks

# The ECO's hand-off: its top's views with their manifest (the slice's are the derivative's), their check in a plain
# timer, and its abstract against the derivative's
eco1-handoff: eco1-view
	@$(ECO1_VIEW_MAKE) handoff HANDOFF_LEVELS=lze_top MANIFEST_ARGS="--repo $(CURDIR) --build '$(ECO1_BUILT) (make eco1-handoff)'"

eco1-handoff-check: eco1-handoff
	@$(ECO1_VIEW_MAKE) handoff-check HANDOFF_LEVELS=lze_top

eco1-handoff-compare: eco1-handoff
	$(PYTHON) scripts/handoff/compare_lef.py $(ECO1_TREE)/build/handoff/lze_top/lze_top.lef \
	  $(LANES4_TREE)/build/handoff/lze_top/lze_top.lef

eco1-cell-report: eco1-view
	@$(ECO1_VIEW_MAKE) cell-report CELL_REPORT=$(abspath runs/cell_report_eco1.rst) \
	  CELL_REPORT_ARGS="--repo $(CURDIR) --build '$(ECO1_BUILT) (make eco1-cell-report)'"

eco1-picture: eco1-view
	@$(ECO1_VIEW_MAKE) build/flow/lze_top/lze_top_routed.png
	convert $(ECO1_VIEW)/lze_top/lze_top_routed.png -resize 1000x -colors 256 runs/lze_top_lanes4_eco1_routed.png
