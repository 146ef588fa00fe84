# Naxos-LZE build

.DEFAULT_GOAL := help

# Installed kit and flow platform, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/synth.mk
include scripts/eco/eco.mk
include flow/flow.mk
include flow/handoff.mk
include flow/derivative.mk
include flow/eco1.mk
include model/model.mk
include model/eco1.mk
-include tb/bench.mk
-include scripts/signoff.mk
-include $(wildcard tests/unit/*.mk)

.PHONY: help
help:
	@echo "make ci        checks that run on every landing"
	@echo "make signoff   every level from RTL to GDS, then sign-off"
	@echo "make handoff   hand-off views of both levels in build/handoff, with their manifest"
	@echo "make handoff-check   the hand-off files in a plain timer, against the flow's own timing"
	@echo "make cell-report   cells of every netlist of both levels, into runs/cell_report.rst"

# Checks of every landing; each step's log is in build/ci/. The derivative's and ECO 1's steps build in trees of
# their own, so they run beside the released ones, each group in order. Two sign-off runs that start together lost
# their own folders' files, so ECO 1's step follows the derivative's.
CI_STEPS := model-test check-tools-selftest \
            ci-signoff-lze_slice ci-signoff-lze_top \
            place-lze_slice equiv-lze_slice-flow check-floorplan-lze_slice check-floorplan-selftest \
            ci-early-lze_slice ci-early-lze_top check-cone-patch check-cone-patch-selftest \
            unit-lze_compress-3 unit-lze_compress-4
CI_STEPS_LANES4 := ci-signoff-lze_slice_lanes4 ci-signoff-lze_top_lanes4 ci-early-lze_slice_lanes4 ci-early-lze_top_lanes4 \
                   ci-signoff-lze_top_lanes4_eco1

# Coverage joined at the RTL freeze (specification, section RTL freeze)
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff-% ci-early-lze_slice ci-early-lze_top check-floorplan-lze_slice check-floorplan-lze_top
ci:
	@mkdir -p build/ci; rm -f build/ci/*.summary; \
	run_steps() { group=$$1; shift; \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	    printf 'ci: %-28s %s  %4d s\n' $$step $$verdict $$(( $$(date +%s) - start )) >> build/ci/$$group.summary; \
	  done; }; \
	$(MAKE) --no-print-directory eco1-tree > build/ci/eco1-tree.log 2>&1 || echo "ci: the ECO 1 tree was not made"; \
	run_steps released $(CI_STEPS) & run_steps lanes4 $(CI_STEPS_LANES4) & wait; \
	cat build/ci/released.summary build/ci/lanes4.summary; \
	for step in $$(grep -h ' FAIL ' build/ci/*.summary | awk '{print $$2}'); do \
	  echo "--- $$step"; tail -n 25 build/ci/$$step.log; done; \
	passed=$$(cat build/ci/*.summary | grep -c ' pass '); failed=$$(cat build/ci/*.summary | grep -c ' FAIL '); \
	total=$$(echo $(CI_STEPS) $(CI_STEPS_LANES4) | wc -w); \
	if [ $$((passed + failed)) -ne $$total ]; then echo "ci: $$((total - passed - failed)) steps gave no verdict"; failed=$$((failed + total - passed - failed)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci-$*

# The four-lane derivative runs its bench on the released testbench, from its patched copy of the sources
SIGNOFF_CI_CHECKS_LANES4 := lock,design,bench

ci-signoff-%_lanes4: lanes4-tree
	signoff run signoff/$*_lanes4.toml --only $(SIGNOFF_CI_CHECKS_LANES4) --out build/signoff/ci-$*_lanes4

# ECO 1 runs its bench, patched in eco/eco1, on its own copy of the sources. The ci recipe makes that copy before its
# groups start, since making it again would also remake the derivative's copy under the derivative's running steps.
ci-signoff-%_lanes4_eco1:
	@test -f build/eco1/tree/Makefile || { echo "ci: no ECO 1 tree; make eco1-tree first"; exit 1; }
	signoff run signoff/$*_lanes4_eco1.toml --only $(SIGNOFF_CI_CHECKS_LANES4) --out build/signoff/ci-$*_lanes4_eco1

ci-early-%_lanes4: lanes4-tree
	$(LANES4_MAKE) synth-$*
	signoff run signoff/$*_lanes4.toml --early $(LANES4_TREE)/build/synth/$*/$*.v --out build/signoff/ci-early-$*_lanes4

ci-early-lze_slice: place-lze_slice
	signoff run signoff/lze_slice.toml --early build/flow/lze_slice/3_place.def --out build/signoff/ci-early-lze_slice

ci-early-lze_top: synth-lze_top
	signoff run signoff/lze_top.toml --early build/synth/lze_top/lze_top.v --out build/signoff/ci-early-lze_top

check-floorplan-lze_slice check-floorplan-lze_top: check-floorplan-%:
	$(MAKE) --no-print-directory check-floorplan LEVEL=$*
