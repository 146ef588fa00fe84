# Unit test of the compression engine against the reference model, at four and at three hash lanes

LZE_COMPRESS_UNIT_DIR ?= build/unit/lze_compress
LZE_COMPRESS_RTL := rtl/lze_compress.v rtl/lze_hash_search.v rtl/lze_match_select.v rtl/lze_match_extend.v \
  rtl/lze_token_pack.v
LZE_COMPRESS_MEMORIES := rtl/lze_ram_128x64.v rtl/lze_ram_64x64.v macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
LZE_COMPRESS_SOURCES := $(LZE_COMPRESS_RTL) $(LZE_COMPRESS_MEMORIES)

# Seed of the bench's random loader and output gaps (LZE_COMPRESS_SEED=N); empty keeps the simulator's default
LZE_COMPRESS_SEED ?=
LZE_COMPRESS_SEED_ARG := $(if $(LZE_COMPRESS_SEED),+verilator+seed+$(LZE_COMPRESS_SEED))

.PHONY: unit-lze_compress unit-lze_compress-3 unit-lze_compress-4 unit-lze_compress-vectors unit-lze_compress-netlist \
  unit-lze_compress-shared-bank unit-lze_compress-shared-bank-long

unit-lze_compress: unit-lze_compress-4 unit-lze_compress-3 unit-lze_compress-vectors unit-lze_compress-netlist \
  unit-lze_compress-shared-bank unit-lze_compress-shared-bank-long

# The bench passes only when it prints its PASS line and exits cleanly
unit-lze_compress-3 unit-lze_compress-4: unit-lze_compress-%:
	@mkdir -p $(LZE_COMPRESS_UNIT_DIR)/lanes$*
	python3 tests/unit/lze_compress_cases.py --lanes $* --out $(LZE_COMPRESS_UNIT_DIR)/lanes$*/cases
	verilator --binary --timing -Wno-fatal -j 4 -Irtl --top-module lze_compress_tb -GHASH_LANES=$* \
	  --Mdir $(LZE_COMPRESS_UNIT_DIR)/lanes$* -o sim tests/unit/lze_compress_tb.sv $(LZE_COMPRESS_SOURCES) \
	  > $(LZE_COMPRESS_UNIT_DIR)/lanes$*/build.log 2>&1 || (tail -20 $(LZE_COMPRESS_UNIT_DIR)/lanes$*/build.log; exit 1)
	$(LZE_COMPRESS_UNIT_DIR)/lanes$*/sim +cases=$(LZE_COMPRESS_UNIT_DIR)/lanes$*/cases $(LZE_COMPRESS_SEED_ARG) \
	  > $(LZE_COMPRESS_UNIT_DIR)/lanes$*/sim.log 2>&1 || (tail -20 $(LZE_COMPRESS_UNIT_DIR)/lanes$*/sim.log; exit 1)
	@grep -E "^FIGURE|^PASS lze_compress:" $(LZE_COMPRESS_UNIT_DIR)/lanes$*/sim.log

# The good compression pages of the case vectors, their back-to-back group last, at four lanes
unit-lze_compress-vectors: unit-lze_compress-4
	python3 tests/unit/lze_compress_cases.py --lanes 4 --vectors tests/cases --out $(LZE_COMPRESS_UNIT_DIR)/lanes4/vectors
	$(LZE_COMPRESS_UNIT_DIR)/lanes4/sim +cases=$(LZE_COMPRESS_UNIT_DIR)/lanes4/vectors $(LZE_COMPRESS_SEED_ARG) \
	  > $(LZE_COMPRESS_UNIT_DIR)/lanes4/vectors.log 2>&1 || (tail -20 $(LZE_COMPRESS_UNIT_DIR)/lanes4/vectors.log; exit 1)
	@grep -E "^FIGURE|^PASS lze_compress:" $(LZE_COMPRESS_UNIT_DIR)/lanes4/vectors.log

# Back-to-back matches from sources that share banks with them, timed at four lanes: 11 and 12 bytes, and 15 to
# 18 bytes, which stop the parse. Where the RTL is built for four lanes (rtl/lze_params.vh), both steps fail below
# the slice's floor of 3.8 bytes a cycle. Elsewhere they print the rate and fail only on wrong bytes.
# LZE_COMPRESS_SHARED_LENGTHS=20,24,20,24 times other lengths in the first step.
LZE_COMPRESS_SHARED_LENGTHS ?= 11,12,11,12
lze_compress_lengths_shared-bank = $(LZE_COMPRESS_SHARED_LENGTHS)
lze_compress_lengths_shared-bank-long = 15,16,17,18
LZE_COMPRESS_BUILT_LANES := $(shell sed -n 's/^`define LZE_HASH_LANES *\([0-9]*\).*/\1/p' rtl/lze_params.vh)
LZE_COMPRESS_SHARED_FLOOR := $(if $(filter 4,$(LZE_COMPRESS_BUILT_LANES)),+min_rate=3.8)

unit-lze_compress-shared-bank unit-lze_compress-shared-bank-long: unit-lze_compress-%: unit-lze_compress-4
	python3 tests/unit/lze_compress_cases.py --lanes 4 --shared-bank --lengths $(lze_compress_lengths_$*) \
	  --out $(LZE_COMPRESS_UNIT_DIR)/lanes4/$(subst -,_,$*)
	$(LZE_COMPRESS_UNIT_DIR)/lanes4/sim +cases=$(LZE_COMPRESS_UNIT_DIR)/lanes4/$(subst -,_,$*) $(LZE_COMPRESS_SEED_ARG) \
	  $(LZE_COMPRESS_SHARED_FLOOR) > $(LZE_COMPRESS_UNIT_DIR)/lanes4/$(subst -,_,$*).log 2>&1 \
	  || (tail -20 $(LZE_COMPRESS_UNIT_DIR)/lanes4/$(subst -,_,$*).log; exit 1)
	@grep -E "^FIGURE|^PASS lze_compress:" $(LZE_COMPRESS_UNIT_DIR)/lanes4/$(subst -,_,$*).log

# The engine as Yosys reads and flattens it, in place of the RTL, at four lanes. A construct that Yosys and
# Verilator take differently shows here as wrong pages. The netlist gets back the lane parameter the bench sets.
unit-lze_compress-netlist:
	@mkdir -p $(LZE_COMPRESS_UNIT_DIR)/netlist
	python3 tests/unit/lze_compress_cases.py --lanes 4 --out $(LZE_COMPRESS_UNIT_DIR)/netlist/cases
	yosys -q -l $(LZE_COMPRESS_UNIT_DIR)/netlist/yosys.log -p "read_slang -Irtl -G HASH_LANES=4 --top lze_compress $(LZE_COMPRESS_RTL); \
	  proc; flatten; bwmuxmap; write_verilog -noattr $(LZE_COMPRESS_UNIT_DIR)/netlist/lze_compress.v"
	sed -i 's/^module lze_compress(/module lze_compress #(parameter HASH_LANES = 4) (/' \
	  $(LZE_COMPRESS_UNIT_DIR)/netlist/lze_compress.v
	verilator --binary --timing -Wno-fatal -j 4 --top-module lze_compress_tb -GHASH_LANES=4 \
	  --Mdir $(LZE_COMPRESS_UNIT_DIR)/netlist -o sim tests/unit/lze_compress_tb.sv \
	  $(LZE_COMPRESS_UNIT_DIR)/netlist/lze_compress.v $(LZE_COMPRESS_MEMORIES) \
	  > $(LZE_COMPRESS_UNIT_DIR)/netlist/build.log 2>&1 || (tail -20 $(LZE_COMPRESS_UNIT_DIR)/netlist/build.log; exit 1)
	$(LZE_COMPRESS_UNIT_DIR)/netlist/sim +cases=$(LZE_COMPRESS_UNIT_DIR)/netlist/cases $(LZE_COMPRESS_SEED_ARG) \
	  > $(LZE_COMPRESS_UNIT_DIR)/netlist/sim.log 2>&1 || (tail -20 $(LZE_COMPRESS_UNIT_DIR)/netlist/sim.log; exit 1)
	@grep -E "^FIGURE|^PASS lze_compress:" $(LZE_COMPRESS_UNIT_DIR)/netlist/sim.log
