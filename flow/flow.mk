# Layout flow: floorplan, scan, placement for each level

PNR ?= openroad
FLOW_THREADS ?= 8
FLOW_BUILD := build/flow
FLOW_LEVELS := lze_slice lze_top
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_TRACKS_TCL ?= $(ASAP7_DIR)/openRoad/make_tracks.tcl
KIT_RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
KIT_LAYER_MAP ?= $(ASAP7_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

NETLIST_lze_slice ?= build/synth/lze_slice/lze_slice.v
NETLIST_lze_top ?= build/synth/lze_top/lze_top.v
NETLIST_RULE_lze_slice ?= build/synth/lze_slice/synth.done
NETLIST_RULE_lze_top ?= build/synth/lze_top/synth.done
SDC_lze_slice ?= constraints/lze_slice_func.sdc
SDC_lze_top ?= constraints/lze_top_func.sdc

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)

# The top places the slice by its abstract and times it by its views
SLICE_VIEWS := build/flow/lze_slice/views
FLOW_MACRO_LEFS_lze_top := $(SLICE_VIEWS)/lze_slice.lef
FLOW_CORNERS := SS TT FF
$(foreach corner,$(FLOW_CORNERS),$(eval FLOW_MACRO_LIBS_lze_top_$(corner) := $(SLICE_VIEWS)/lze_slice_$(corner).lib))
FLOW_BLOCK_VIEWS_lze_top := $(SLICE_VIEWS)
FLOW_BLOCK_LATENCIES_lze_top := $(foreach corner,$(FLOW_CORNERS),$(SLICE_VIEWS)/lze_slice_$(corner)_eng_clk.latency)

# A stage's stamp holds the checksums of its inputs and settings, and is
# rewritten only when they change, so a stage reruns on content alone
.PHONY: flow-content
flow-content:

define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Environment of a stage: $(1) level
flow_environment = DESIGN=$(1) BUILD_DIR=$(abspath $(FLOW_BUILD)/$(1)) THREADS=$(FLOW_THREADS) \
  NETLIST="$(abspath $(NETLIST_$(1)))" SDC="$(abspath $(SDC_$(1)))" \
  KIT_TECH_LEF="$(abspath $(KIT_TECH_LEF))" KIT_LEFS="$(abspath $(KIT_LEF))" \
  KIT_LIBS_SS="$(abspath $(KIT_LIB_SS))" KIT_LIBS_FF="$(abspath $(KIT_LIB_FF))" KIT_LIBS_TT="$(abspath $(KIT_LIB_TT))" \
  MACRO_LEFS="$(abspath $(KIT_MACRO_LEF) $(FLOW_MACRO_LEFS_$(1)))" \
  $(foreach corner,$(FLOW_CORNERS),MACRO_LIBS_$(corner)="$(abspath $(KIT_MACRO_LIB) $(FLOW_MACRO_LIBS_$(1)_$(corner)))") \
  BLOCK_VIEWS="$(abspath $(FLOW_BLOCK_VIEWS_$(1)))" \
  KIT_RC_TCL="$(KIT_RC_TCL)" KIT_TRACKS_TCL="$(KIT_TRACKS_TCL)" KIT_RCX_RULES="$(KIT_RCX_RULES)" \
  FLOW_DONT_USE="$(KIT_DONT_USE_CELLS)" PNR_SETTINGS="$(if $(PNR_SETTINGS),$(abspath $(PNR_SETTINGS)))" \
  ECO_INPUT=$(call flow_eco_input,$(1))

# $(1) level, $(2) stage, $(3) script, $(4) further inputs
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).inputs: flow-content $(KIT_DONE) $(4)
	$$(call flow_stamp,$(3) $(FLOW_LIBRARY) $$(filter-out flow/$(1)/eco.tcl,$$(wildcard flow/$(1)/*.tcl)) $(4),$$(PNR) $(FLOW_THREADS))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).inputs
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@start=$$$$(date +%s); \
	if $$(call flow_environment,$(1)) $$(PNR) -exit -no_init -threads $(FLOW_THREADS) $(3) \
	    > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  echo "flow: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed"; exit 1; \
	fi
endef

# Every stage of a level reads its constraints and the views of its blocks
flow_level_inputs = $(SDC_$(1)) $(FLOW_MACRO_LEFS_$(1)) $(foreach corner,$(FLOW_CORNERS),$(FLOW_MACRO_LIBS_$(1)_$(corner))) \
  $(FLOW_BLOCK_LATENCIES_$(1)) $(FLOW_SETTINGS_$(1))

# The layout tool's own settings, for the levels whose scripts source them
FLOW_SETTINGS_lze_top := $(PNR_SETTINGS)

$(foreach level,$(FLOW_LEVELS),$(eval $(FLOW_BUILD)/$(level)/2_floorplan.inputs: $(NETLIST_RULE_$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),2_floorplan,flow/scripts/floorplan.tcl,$(NETLIST_$(level)) $(call flow_level_inputs,$(level)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),3_1_scan,flow/scripts/scan.tcl,$(FLOW_BUILD)/$(level)/2_floorplan.odb $(call flow_level_inputs,$(level)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),3_place,flow/scripts/place.tcl,$(FLOW_BUILD)/$(level)/3_1_scan.odb $(call flow_level_inputs,$(level)))))

# The clock tree stage, for each level that has its clock script
FLOW_CTS_LEVELS := $(patsubst flow/%/clock.tcl,%,$(wildcard $(foreach level,$(FLOW_LEVELS),flow/$(level)/clock.tcl)))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_stage,$(level),4_cts,flow/scripts/cts.tcl,$(FLOW_BUILD)/$(level)/3_place.odb $(call flow_level_inputs,$(level)))))

# Routing, the ECO round on the routed database and the final database, for
# each level that has its clock tree. A level whose blocks hang on a trunk
# of taps has the trunk set again on the routed wires before its ECO round.
FLOW_TRUNK_LEVELS := lze_top
flow_eco_input = $(if $(filter $(1),$(FLOW_TRUNK_LEVELS)),5_2_trunk,5_2_route)
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_stage,$(level),5_1_grt,flow/scripts/global_route.tcl,$(FLOW_BUILD)/$(level)/4_cts.odb $(call flow_level_inputs,$(level)))))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_stage,$(level),5_2_route,flow/scripts/route.tcl,$(FLOW_BUILD)/$(level)/5_1_grt.odb $(call flow_level_inputs,$(level)))))
$(foreach level,$(FLOW_TRUNK_LEVELS),$(eval $(call flow_stage,$(level),5_2_trunk,flow/scripts/trunk.tcl,$(FLOW_BUILD)/$(level)/5_2_route.odb $(call flow_level_inputs,$(level)))))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_stage,$(level),5_3_eco,flow/scripts/eco.tcl,flow/$(level)/eco.tcl $(FLOW_BUILD)/$(level)/$(call flow_eco_input,$(level)).odb $(call flow_level_inputs,$(level)))))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_stage,$(level),6_final,flow/scripts/final.tcl,$(FLOW_BUILD)/$(level)/5_3_eco.odb $(call flow_level_inputs,$(level)))))

.PHONY: $(foreach level,$(FLOW_LEVELS),floorplan-$(level) place-$(level) cts-$(level) route-$(level) eco-$(level) \
  final-$(level) report-$(level) gds-$(level) views-$(level)) $(foreach level,$(FLOW_TRUNK_LEVELS),trunk-$(level))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval cts-$(level): $(FLOW_BUILD)/$(level)/4_cts.odb))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval route-$(level): $(FLOW_BUILD)/$(level)/5_2_route.odb))
$(foreach level,$(FLOW_TRUNK_LEVELS),$(eval trunk-$(level): $(FLOW_BUILD)/$(level)/5_2_trunk.odb))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval eco-$(level): $(FLOW_BUILD)/$(level)/5_3_eco.odb))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval final-$(level): $(FLOW_BUILD)/$(level)/6_final.odb))
$(foreach level,$(FLOW_LEVELS),$(eval floorplan-$(level): $(FLOW_BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(FLOW_LEVELS),$(eval place-$(level): $(FLOW_BUILD)/$(level)/3_place.odb))

# Floorplan and scan check of a placed level, and its own failing case:
# $(1) level, $(2) settings, $(3) stage file, $(4) floorplan or placed
floorplan_check = $(call flow_environment,$(1)) CHECK_SETTINGS="$(abspath $(2))" \
  CHECK_DEF="$(abspath $(FLOW_BUILD)/$(1)/$(3).def)" CHECK_STAGE=$(4) \
  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# A layout stage in place of the floorplan and placement, such as an ECO's final top, is checked as a floorplan
CHECK_FLOORPLAN_STAGES ?= 2_floorplan:floorplan 3_place:placed

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(FLOW_BUILD)/$(LEVEL)/3_place.odb
	@status=0; \
	for stage in $(CHECK_FLOORPLAN_STAGES); do \
	  log=$(FLOW_BUILD)/$(LEVEL)/logs/check_$${stage%%:*}.log; \
	  $(call floorplan_check,$(LEVEL),flow/$(LEVEL)/setup.tcl,$${stage%%:*},$${stage##*:}) > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|check:)" $$log || { tail -n 20 $$log; status=1; }; \
	done; \
	exit $$status

# One run of the check on a stage of a level with the given settings, for self-tests
.PHONY: floorplan-check-run
floorplan-check-run:
	@stage=$(CHECK_RUN_STAGE); $(call floorplan_check,$(LEVEL),$(CHECK_RUN_SETTINGS),$${stage%%:*},$${stage##*:})

check-floorplan-selftest: $(FLOW_BUILD)/lze_slice/3_place.odb
	@if $(call floorplan_check,lze_slice,tests/cases/floorplan_wrong_settings.tcl,3_place,placed) \
	    > $(FLOW_BUILD)/lze_slice/logs/check_selftest.log 2>&1; then \
	  grep -E "^(PASS|FAIL)" $(FLOW_BUILD)/lze_slice/logs/check_selftest.log; echo "selftest: the wrong settings passed"; exit 1; \
	else \
	  grep "^FAIL" $(FLOW_BUILD)/lze_slice/logs/check_selftest.log; echo "selftest: failed as it must"; \
	fi

# Pictures of each placed level, wide enough to show the top's cells
PICTURE_WIDTH_lze_slice := 1200
PICTURE_WIDTH_lze_top := 3000
define flow_picture
$(FLOW_BUILD)/$(1)/$(1)_placed.png: $(FLOW_BUILD)/$(1)/3_place.odb flow/scripts/picture.tcl
	@$$(call flow_environment,$(1)) PICTURE_DEF=$(abspath $(FLOW_BUILD)/$(1)/3_place.def) PICTURE_PNG=$$(abspath $$@) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/scripts/picture.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1 || (tail -n 20 $(FLOW_BUILD)/$(1)/logs/picture.log; exit 1)
	@echo "flow: $$@"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/$(level)_placed.png)


# Timing of each final level at each corner, one session a corner
define flow_corner_reports
$(FLOW_BUILD)/$(1)/reports/6_final.corners: $(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/corner_report.tcl
	@for corner in $(FLOW_CORNERS); do \
	  $$(call flow_environment,$(1)) REPORT_CORNER=$$$$corner \
	    $$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/corner_report.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/report_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/report_$$$$corner.log; exit 1; }; \
	  grep '^flow:' $(FLOW_BUILD)/$(1)/logs/report_$$$$corner.log; \
	done > $$@.new && mv $$@.new $$@ && cat $$@
report-$(1): $(FLOW_BUILD)/$(1)/reports/6_final.corners
endef
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_corner_reports,$(level))))

# GDS of a final database: the cells' layouts and the blocks' own GDS merged
# under the DEF. The register files have no layout and stay empty cells. The
# DEF reader only warns where it cannot resolve a via or a cell of the LEF, so
# its log is read and such a GDS is refused.
FLOW_GDS_lze_slice := $(KIT_GDS)
FLOW_GDS_lze_top := $(KIT_GDS) $(FLOW_BUILD)/lze_slice/6_final.gds
FLOW_GDS_LOST := Invalid via name|Macro not found|Cannot determine routing layers

# $(1) DEF, $(2) top cell, $(3) LEF files, $(4) GDS files, $(5) output, $(6) log
define flow_gds_command
$(PYTHON_EXE) flow/scripts/gds.py --def $(1) --top $(2) --layer-map $(KIT_LAYER_MAP) --lef $(3) --gds $(4) \
  --empty 'fakeregfile_*' --out $(5) > $(6) 2>&1 || { tail -n 20 $(6); exit 1; }; \
if grep -qE '$(FLOW_GDS_LOST)' $(6); then \
  grep -m 3 -E '$(FLOW_GDS_LOST)' $(6); rm -f $(5); echo "flow: $(2) GDS lost vias or cells of the LEF"; exit 1; \
fi; \
tail -n 3 $(6)
endef

define flow_gds
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/gds.py $(filter $(FLOW_BUILD)/%,$(FLOW_GDS_$(1)))
	@echo "flow: $(1) GDS"
	@$$(call flow_gds_command,$(FLOW_BUILD)/$(1)/6_final.def,$(1),$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF) \
	  $(FLOW_MACRO_LEFS_$(1)),$(FLOW_GDS_$(1)),$$@,$(FLOW_BUILD)/$(1)/logs/gds.log)
endef
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_gds,$(level))))
$(foreach level,$(FLOW_CTS_LEVELS),$(eval gds-$(level): $(FLOW_BUILD)/$(level)/6_final.gds))

# Hand-off views of a final level: abstract, netlist, parasitics, the
# constraints they were timed with, and a timing model a corner, each
# corner in a session of its own
define flow_views
$(FLOW_BUILD)/$(1)/views/views.inputs: flow-content $(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/views.tcl $(SDC_$(1))
	$$(call flow_stamp,$(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/views.tcl $(FLOW_LIBRARY) $(SDC_$(1)),$$(PNR))

$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/views/views.inputs
	@for corner in $(FLOW_CORNERS); do \
	  echo "flow: $(1) views at $$$$corner"; \
	  $$(call flow_environment,$(1)) VIEW_CORNER=$$$$corner VIEW_STAGE=6_final \
	    $$(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/views.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	  grep '^views:' $(FLOW_BUILD)/$(1)/logs/views_$$$$corner.log; \
	done

$(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib $(FLOW_BUILD)/$(1)/views/$(1)_$(corner)_eng_clk.latency): \
  $(FLOW_BUILD)/$(1)/views/$(1).lef
views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_views,$(level))))

# Pictures of each routed level
define flow_routed_picture
$(FLOW_BUILD)/$(1)/$(1)_routed.png: $(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/picture.tcl
	@$$(call flow_environment,$(1)) PICTURE_DEF=$(abspath $(FLOW_BUILD)/$(1)/6_final.def) PICTURE_PNG=$$(abspath $$@) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/scripts/picture.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/picture_routed.log 2>&1 || (tail -n 20 $(FLOW_BUILD)/$(1)/logs/picture_routed.log; exit 1)
	@echo "flow: $$@"
endef
$(foreach level,$(FLOW_CTS_LEVELS),$(eval $(call flow_routed_picture,$(level))))

.PHONY: routed-pictures
routed-pictures: $(foreach level,$(FLOW_CTS_LEVELS),$(FLOW_BUILD)/$(level)/$(level)_routed.png)

# The routed pictures for runs/, cut to the width of the committed ones
.PHONY: pictures-runs
pictures-runs: routed-pictures
	convert $(FLOW_BUILD)/lze_top/lze_top_routed.png -resize 1000x -colors 256 runs/lze_top_routed.png
	convert $(FLOW_BUILD)/lze_slice/lze_slice_routed.png -resize 600x -colors 256 runs/lze_slice_routed.png

# Feed points of the top's supply for the IR-drop analysis
$(FLOW_BUILD)/lze_top/power_sources.toml: $(FLOW_BUILD)/lze_top/6_final.odb flow/scripts/bump_sources.tcl flow/lze_top/setup.tcl
	@$(call flow_environment,lze_top) $(PNR) -exit -no_init -threads 4 flow/scripts/bump_sources.tcl \
	  > $(FLOW_BUILD)/lze_top/logs/bumps.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/lze_top/logs/bumps.log; exit 1; }
	@grep '^bumps:' $(FLOW_BUILD)/lze_top/logs/bumps.log

.PHONY: bumps-lze_top check-bumps-lze_top
bumps-lze_top: $(FLOW_BUILD)/lze_top/power_sources.toml

# The sign-off configuration reads a committed copy, so that it can be read
# before any layout exists; it must equal what the final layout gives
check-bumps-lze_top: $(FLOW_BUILD)/lze_top/power_sources.toml
	@cmp -s $< signoff/lze_top.power.toml || { \
	  echo "flow: signoff/lze_top.power.toml differs from the final layout's bumps; copy $< there"; exit 1; }
	@echo "flow: signoff/lze_top.power.toml matches the final layout's bumps"

# The GDS step must fail when the DEF's vias cannot be resolved: the slice's
# final DEF streamed without the technology LEF
.PHONY: check-gds-selftest
check-gds-selftest: | $(FLOW_BUILD)/lze_slice/6_final.def
	@mkdir -p $(FLOW_BUILD)/selftest
	@if ( $(call flow_gds_command,$(FLOW_BUILD)/lze_slice/6_final.def,lze_slice,$(KIT_LEF) $(KIT_MACRO_LEF),$(KIT_GDS),$(FLOW_BUILD)/selftest/6_final.gds,$(FLOW_BUILD)/selftest/gds.log) ); then \
	  echo "selftest: the GDS without the technology LEF passed"; exit 1; \
	else \
	  echo "selftest: failed as it must"; \
	fi
