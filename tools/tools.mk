# Tool commands for synthesis and equivalence; flow/synth.mk calls these by name

SYNTH_TOOL ?= gatesyn
# Placement, clock tree and routing; the layout scripts keep to OpenROAD's commands
PNR ?= laypnr
# Settings of that tool which OpenROAD's commands do not reach, sourced by the layout scripts of the levels that
# ask for them (empty: none)
PNR_SETTINGS ?= tools/pnr_settings.tcl
# Options of that tool's repair for the stage of a functional ECO (empty: OpenROAD's repair as it is)
ECO_REPAIR_SETTINGS ?= tools/eco_repair.tcl
EQUIV_TOOL ?= eqcheck
SIGNOFF_SDC_DIR ?= /opt/signoff
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1) $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)

# $(call synthesize,OUT,SETTINGS): SETTINGS are SYNTH_* assignments for tools/synth.tcl; the log stays in OUT
define synthesize
	@echo "synthesis: $(SYNTH_TOOL) tools/synth.tcl, log in $(1)/synth.log"
	@$(2) $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log || true
endef

# $(call equiv_reference,TOP,OUT FILE,LIBS,BLACKBOXES,REMOVED PORTS,SOURCES,INCLUDE FOLDER): the RTL as one flat
# module of word cells
define equiv_reference
	@echo "equivalence: reference of $(1) in $(2)"
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach module,$(4),--blackbox $(module)) \
	  $(foreach port,$(5),--remove-port $(port)) -I $(7) --findings $(2).findings -o $(2) $(6) > $(2).log 2>&1 \
	  || { tail -n 40 $(2).log; exit 1; }
endef

# $(call equiv_layout_netlist,DEF,NETLIST,TOP,PORTS): the netlist of a layout stage, without physical cells
# and without the named outputs
define equiv_layout_netlist
	@echo "equivalence: netlist of $(1)"
	@STAGE_DEF=$(1) STAGE_NETLIST=$(2).full KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_LEF='$(KIT_LEF)' KIT_MACRO_LEF='$(KIT_MACRO_LEF)' \
	  openroad -exit -no_init -no_splash tools/equiv/netlist_from_def.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
	@$(PYTHON) tools/equiv/drop_ports.py $(2).full $(2) --top $(3) $(foreach port,$(4),--port $(port))
endef

# $(call equiv_job,TEMPLATE,JOB,TOP,LIBS,CLOCKS,CONSTANTS,FINDINGS): fills a job template of tools/equiv. Where
# the reference's findings name an x (a read past the end of an array, say), the RTL leaves that value open, so
# golden_x becomes dont_care and the netlist may take any value there; otherwise it stays free.
tools_comma := ,
tools_space := $(subst x,,x x)
yaml_list = [$(subst $(tools_space),$(tools_comma)$(tools_space),$(foreach item,$(1),'$(item)'))]
define equiv_job
	@golden_x=free; if grep -q '^x ' $(7); then golden_x=dont_care; fi; \
	  echo "equivalence: golden_x $$golden_x"; \
	  sed -e "s|@TOP@|$(3)|g" -e "s|@LIBS@|$(call yaml_list,$(4))|" -e "s|@CLOCKS@|$(call yaml_list,$(5))|" \
	  -e "s|@CONSTANTS@|$(6)|" -e "s|@GOLDEN_X@|$$golden_x|" $(1) > $(2)
endef

# $(call equiv_run,FOLDER,JOB): one shell line. The checker refuses symbolic links in paths, so it runs in the
# resolved folder. Only exit 0 is a proof; 1 is a difference, 2 no answer, 3 and up a refused input.
equiv_run = echo "equivalence: $(EQUIV_TOOL) --config $(2) in $(1)"; cd $(1) && $(EQUIV_TOOL) --config $(2) > run.log 2>&1; \
  status=$$?; tail -n 20 $(1)/run.log; echo "equivalence: exit $$status"; exit $$status
