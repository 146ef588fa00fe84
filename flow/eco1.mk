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
