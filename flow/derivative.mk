# Four-lane derivative: a copy of the released sources with the patches of eco/lanes4 applied, built by the
# same rules in a build folder of its own, so that the released levels keep their bytes

LANES4_DIR := build/lanes4
LANES4_STAGE := $(LANES4_DIR)/stage
LANES4_TREE := $(LANES4_DIR)/tree
LANES4_PATCHES := $(sort $(wildcard eco/lanes4/*.patch))
LANES4_SOURCES := Makefile rtl macros flow constraints scripts tools model tb tests designs signoff
LANES4_MAKE = $(MAKE) --no-print-directory -C $(LANES4_TREE)

# The copy is made afresh in a stage folder and then synchronized by content, so that files the patches
# leave alone keep their dates in the derivative's tree and its make sees only real changes
.PHONY: lanes4-tree
lanes4-tree:
	@rm -rf $(LANES4_STAGE)
	@mkdir -p $(LANES4_STAGE) $(LANES4_TREE)
	@cp -r $(LANES4_SOURCES) $(LANES4_STAGE)/
	@for patch in $(LANES4_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(LANES4_STAGE) < $$patch || { echo "lanes4: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude /build $(LANES4_STAGE)/ $(LANES4_TREE)/
	@echo "lanes4: tree with $(words $(LANES4_PATCHES)) patches in $(LANES4_TREE)"

# Any target of the released build, on the derivative: make lanes4-synth-lze_slice, lanes4-route-lze_top, ...
lanes4-%: lanes4-tree
	@$(LANES4_MAKE) $*

# Case vectors at four lanes, from the same generator as the released set
.PHONY: cases-lanes4
cases-lanes4:
	$(MODEL_PYTHON) model/gen_cases.py --lanes 4 --out tests/cases/lanes4

# The released levels must keep their bytes while the derivative is built beside them
RELEASE_1_0_SHA256 := runs/release_1.0.sha256

.PHONY: check-release-1.0 check-release-1.0-selftest
check-release-1.0:
	@grep -v '^#' $(RELEASE_1_0_SHA256) | sha256sum --check --strict
	@echo "release 1.0: $$(grep -vc '^#' $(RELEASE_1_0_SHA256)) files equal to the released bytes"

# The same list with the derivative's slice in place of the released one must fail
check-release-1.0-selftest:
	@mkdir -p $(LANES4_DIR)
	@grep -v '^#' $(RELEASE_1_0_SHA256) | sed 's# build/flow/lze_slice/# $(LANES4_TREE)/build/flow/lze_slice/#' \
	  > $(LANES4_DIR)/release_selftest.sha256
	@if sha256sum --check --strict --quiet $(LANES4_DIR)/release_selftest.sha256; then \
	  echo "selftest: the derivative's slice passed as released"; exit 1; \
	else echo "selftest: failed as it must"; fi

# The derivative's release 1.1 bytes, for the jobs after it that must keep it buildable
RELEASE_1_1_SHA256 := runs/release_1.1.sha256

.PHONY: check-release-1.1 check-release-1.1-selftest
check-release-1.1:
	@grep -v '^#' $(RELEASE_1_1_SHA256) | sha256sum --check --strict
	@echo "release 1.1: $$(grep -vc '^#' $(RELEASE_1_1_SHA256)) files equal to the released bytes"

# The same list with the released slice in place of the derivative's must fail
check-release-1.1-selftest:
	@mkdir -p $(LANES4_DIR)
	@grep -v '^#' $(RELEASE_1_1_SHA256) | sed 's# $(LANES4_TREE)/build/flow/lze_slice/# build/flow/lze_slice/#' \
	  > $(LANES4_DIR)/release_1.1_selftest.sha256
	@if sha256sum --check --strict --quiet $(LANES4_DIR)/release_1.1_selftest.sha256; then \
	  echo "selftest: the released slice passed as the derivative's"; exit 1; \
	else echo "selftest: failed as it must"; fi

# Hand-off views of the derivative, with their own manifest in its tree's build/handoff, and the cell report of
# its netlists beside the released one
.PHONY: handoff-lanes4 handoff-check-lanes4 cell-report-lanes4
LANES4_BUILT := the four-lane derivative, its sources patched by eco/lanes4 in build/lanes4/tree

handoff-lanes4: lanes4-tree
	@$(LANES4_MAKE) handoff MANIFEST_ARGS="--repo $(CURDIR) --build '$(LANES4_BUILT) (make handoff-lanes4)'"

handoff-check-lanes4: lanes4-tree
	@$(LANES4_MAKE) handoff-check

cell-report-lanes4: lanes4-tree
	@$(LANES4_MAKE) cell-report CELL_REPORT=$(abspath runs/cell_report_lanes4.rst) \
	  CELL_REPORT_ARGS="--repo $(CURDIR) --build '$(LANES4_BUILT) (make cell-report-lanes4)'"

# The derivative's routed pictures for runs/, cut to the width of the released ones
.PHONY: pictures-lanes4
pictures-lanes4: lanes4-tree
	@$(LANES4_MAKE) routed-pictures
	convert $(LANES4_TREE)/build/flow/lze_top/lze_top_routed.png -resize 1000x -colors 256 runs/lze_top_lanes4_routed.png
	convert $(LANES4_TREE)/build/flow/lze_slice/lze_slice_routed.png -resize 600x -colors 256 runs/lze_slice_lanes4_routed.png
