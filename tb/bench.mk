# Testbenches of both levels: build with Verilator and run every run

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_SEED ?= 1
BENCH_ARGS ?=
VERILATOR ?= verilator

# RTL is found by module name, one module per file. Kit cells that the RTL instantiates
# (the clock gate) take their models from the kit's Verilog.
BENCH_RTL_DIRS ?= rtl macros
BENCH_RTL_FILES ?= $(wildcard rtl/*_pkg.sv)
BENCH_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_COMMON := tb/lze_bench_pkg.sv
BENCH_CASES := tests/cases/bytes.hex tests/cases/index.hex

# Runs, one plusargs entry each
SLICE_RUNS := test=basic test=lengths test=offsets test=errors test=stalls test=drawn test=backpressure \
              test=resets test=mixed,seed=2 test=mixed,seed=3 test=workload
TOP_RUNS := test=basic test=lengths test=errors test=stalls test=registers test=resets \
            test=csr_resets test=fair test=mixed,seed=2 test=workload

# Random start state in every run, as the gate-level runs of sign-off do. Verilator also looks for
# modules in the -I folders, in the order given, so the RTL folders come first and a copy of the RTL
# named in BENCH_RTL_DIRS is not shadowed by rtl/.
BENCH_VFLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                --x-assign unique --x-initial unique $(addprefix -y ,$(BENCH_RTL_DIRS)) -Irtl -Itb \
                +libext+.v+.sv $(addprefix -v ,$(BENCH_KIT_MODELS))

.PHONY: bench-lze_slice bench-lze_top bench

bench: bench-lze_slice bench-lze_top

BENCH_DEPS := $(BENCH_COMMON) $(wildcard $(foreach dir,rtl $(BENCH_RTL_DIRS),$(dir)/*.v $(dir)/*.sv $(dir)/*.vh))

define bench_build
	@mkdir -p $(BENCH_DIR)/$(1)
	$(VERILATOR) $(BENCH_VFLAGS) --top-module $(1)_tb --Mdir $(BENCH_DIR)/$(1)/obj \
	  -o ../V$(1)_tb $(BENCH_RTL_FILES) $(BENCH_COMMON) tb/$(1)_tb.sv > $(BENCH_DIR)/$(1)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/$(1)/build.log; exit 1; }
endef

$(BENCH_DIR)/lze_slice/Vlze_slice_tb: tb/lze_slice_tb.sv $(BENCH_DEPS)
	$(call bench_build,lze_slice)

$(BENCH_DIR)/lze_top/Vlze_top_tb: tb/lze_top_tb.sv $(BENCH_DEPS)
	$(call bench_build,lze_top)

# $(call bench_runs,LEVEL,RUNS,COMMAND,LOG PREFIX)
# A run passes when its last line, past the simulator's own closing lines, is BENCH PASS
define bench_runs
	@failed=0; \
	for run in $(2); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(BENCH_DIR)/$(1)/$(4)$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(3) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-28s pass  %6.2f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-28s FAIL  %6.2f s  %s\n' "$$run" $$seconds $$log; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed
endef

bench_binary = $(BENCH_DIR)/$(1)/V$(1)_tb +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

bench-lze_slice: $(BENCH_DIR)/lze_slice/Vlze_slice_tb $(BENCH_CASES)
	$(call bench_runs,lze_slice,$(SLICE_RUNS),$(call bench_binary,lze_slice))

bench-lze_top: $(BENCH_DIR)/lze_top/Vlze_top_tb $(BENCH_CASES)
	$(call bench_runs,lze_top,$(TOP_RUNS),$(call bench_binary,lze_top))

# The same benches in the project's simulator
-include tools/bench_sim.mk
