# Python of the ECO netlist change, with the SAT solver that proves its cones, and the change's own tests

ECO_DIR := build/eco
ECO_VENV := $(ECO_DIR)/venv
ECO_PYTHON := $(ECO_VENV)/bin/python
ECO_SAT_PACKAGE := python-sat==1.9.dev27

# Made once; remove build/eco/venv to make it again
$(ECO_VENV)/.installed:
	@rm -rf $(ECO_VENV)
	python3 -m venv $(ECO_VENV)
	$(ECO_VENV)/bin/pip install --quiet --disable-pip-version-check $(ECO_SAT_PACKAGE)
	$(ECO_PYTHON) -c 'from pysat.solvers import Solver; Solver(name="cadical153").delete()'
	@touch $@

.PHONY: eco-venv check-cone-patch check-cone-patch-selftest
eco-venv: $(ECO_VENV)/.installed

# The cases are small netlists in tests/cases/cone_patch, run on the kit's SS libraries as the ECO's own run is
ECO_CASES := tests/cases/cone_patch
ECO_CASE_OUT := $(ECO_DIR)/cases
ECO_LIBERTY ?= $(KIT_LIB_SS)

# $(call eco_case,CASE,RUN,FURTHER OPTIONS): cone_patch on the three netlists of CASE, its Tcl data and report
# in build/eco/cases/RUN.tcl and RUN.rpt
eco_case = rm -f $(ECO_CASE_OUT)/$(2).tcl $(ECO_CASE_OUT)/$(2).rpt; \
  $(ECO_PYTHON) scripts/eco/cone_patch.py --old $(ECO_CASES)/$(1)_old.v --new $(ECO_CASES)/$(1)_new.v \
  --layout $(ECO_CASES)/$(1)_layout.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
  --out $(ECO_CASE_OUT)/$(2).tcl --report $(ECO_CASE_OUT)/$(2).rpt $(3)

# $(call eco_expect,CHECK,RUN,LINES): every one of the quoted LINES stands whole in the run's report
eco_expect = for line in $(3); do \
  grep -qxF "$$line" $(ECO_CASE_OUT)/$(2).rpt || { echo "FAIL $(1): no line '$$line' in $(ECO_CASE_OUT)/$(2).rpt"; exit 1; }; \
  done

eco_require_liberty = if [ -z "$(strip $(ECO_LIBERTY))" ]; then echo "FAIL $(1): no Liberty files (KIT_LIB_SS)"; exit 1; fi; \
  for file in $(ECO_LIBERTY); do if [ ! -f $$file ]; then echo "FAIL $(1): $$file is missing"; exit 1; fi; done

# A good change: r_keep/D is mapped anew but proved the same, r_sum/D changes and reuses the layout's n_mix, the
# new register r_new is added, and the layout's scan_out stays
check-cone-patch: $(ECO_VENV)/.installed $(KIT_DONE)
	@$(call eco_require_liberty,check-cone-patch)
	@mkdir -p $(ECO_CASE_OUT)
	@$(call eco_case,good,good) || { echo "FAIL check-cone-patch: cone_patch failed on the good case"; exit 1; }
	@$(call eco_expect,check-cone-patch,good,'endpoints changed 3' 'changed r_sum/D' 'changed r_new/D' \
	  'value-equal endpoints proved 15' 'reused n_mix for m_mix' 'scan outputs left to the layout 1' \
	  'final proofs passed 2' 'final proofs failed 0')
	@test -s $(ECO_CASE_OUT)/good.tcl || { echo "FAIL check-cone-patch: no Tcl data"; exit 1; }
	@echo "check-cone-patch: pass"

# Values alone are fooled by the trap case: the new r_trap/D and m_wide differ from the layout's cones only where 24
# registers take one value each, which no pattern gives. r_trap/D must be changed and the layout's n_wide refused
# for m_wide. The good case then runs on budgets too small for its one real proof: at 1 conflict r_keep/D is
# undecided and so changed, and at 3 its final proof is undecided and no Tcl data may be written. The budgets suit
# the solver of the pinned package.
check-cone-patch-selftest: $(ECO_VENV)/.installed $(KIT_DONE)
	@$(call eco_require_liberty,check-cone-patch-selftest)
	@mkdir -p $(ECO_CASE_OUT)
	@$(call eco_case,trap,trap) || { echo "FAIL check-cone-patch-selftest: cone_patch failed on the trap case"; exit 1; }
	@$(call eco_expect,check-cone-patch-selftest,trap,'changed r_trap/D' 'value-equal but refuted r_trap/D' \
	  'refused (refuted) n_wide for m_wide' 'reused n_wide for m_cd' 'value-equal endpoints refuted 1' \
	  'final proofs failed 0')
	@if grep -qx 'reused n_wide for m_wide' $(ECO_CASE_OUT)/trap.rpt; then \
	  echo "FAIL check-cone-patch-selftest: the trapped net n_wide was reused"; exit 1; fi
	@$(call eco_case,good,good_budget1,--conflict-budget 1) || { \
	  echo "FAIL check-cone-patch-selftest: cone_patch failed on the good case at a budget of 1"; exit 1; }
	@$(call eco_expect,check-cone-patch-selftest,good_budget1,'value-equal but undecided r_keep/D' \
	  'changed r_keep/D' 'refused (undecided) n_keep for m_keep' 'final proofs failed 0')
	@if $(call eco_case,good,good_budget3,--conflict-budget 3) > $(ECO_CASE_OUT)/good_budget3.log 2>&1; then \
	  echo "FAIL check-cone-patch-selftest: an undecided final proof passed"; exit 1; fi
	@grep -q 'not proved equal to the new netlist.*r_keep/D (undecided)' $(ECO_CASE_OUT)/good_budget3.log || { \
	  echo "FAIL check-cone-patch-selftest: no failure naming r_keep/D"; cat $(ECO_CASE_OUT)/good_budget3.log; exit 1; }
	@$(call eco_expect,check-cone-patch-selftest,good_budget3,'final proof undecided r_keep/D')
	@if [ -e $(ECO_CASE_OUT)/good_budget3.tcl ]; then \
	  echo "FAIL check-cone-patch-selftest: Tcl data was written after a failed proof"; exit 1; fi
	@echo "check-cone-patch-selftest: pass"
