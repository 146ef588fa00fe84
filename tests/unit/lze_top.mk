# Unit bench of the top level around the behavioural slice stand-in

LZE_TOP_UNIT_DIR ?= build/unit/lze_top
LZE_TOP_UNIT_SEEDS ?= 1 2 3
LZE_TOP_SOURCES := rtl/lze_top.v rtl/lze_top_pipe.v rtl/lze_top_channel.v rtl/lze_top_assembler.v \
  rtl/lze_desc_dispatch.v rtl/lze_data_dist.v rtl/lze_data_collect.v rtl/lze_cmpl_queue.v \
  rtl/lze_csr.v rtl/lze_csr_cdc.v rtl/lze_sync.v rtl/lze_reset_sync.v rtl/lze_clock_gate.v \
  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: unit-lze_top

# Every seed must print the PASS line; the stand-in replaces rtl/lze_slice.v here
unit-lze_top:
	@mkdir -p $(LZE_TOP_UNIT_DIR)
	verilator --binary --timing -Wno-fatal -j 4 -Irtl --top-module lze_top_tb --Mdir $(LZE_TOP_UNIT_DIR) -o sim \
	  tests/unit/lze_top_tb.sv tests/unit/lze_top_slice_model.sv $(LZE_TOP_SOURCES) \
	  > $(LZE_TOP_UNIT_DIR)/build.log 2>&1 || (tail -20 $(LZE_TOP_UNIT_DIR)/build.log; exit 1)
	@for seed in $(LZE_TOP_UNIT_SEEDS); do \
	  $(LZE_TOP_UNIT_DIR)/sim +verilator+seed+$$seed > $(LZE_TOP_UNIT_DIR)/seed$$seed.log 2>&1 \
	    || { tail -20 $(LZE_TOP_UNIT_DIR)/seed$$seed.log; exit 1; }; \
	  grep -E "^random jobs|^long output|^merge rate|^input pace|^engine reset|^PASS|^FAIL" $(LZE_TOP_UNIT_DIR)/seed$$seed.log; \
	  grep -q "^PASS lze_top:" $(LZE_TOP_UNIT_DIR)/seed$$seed.log || { grep ERROR $(LZE_TOP_UNIT_DIR)/seed$$seed.log | head; exit 1; }; \
	done
