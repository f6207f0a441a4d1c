SORT_BUILD := build/sort
SORT_JOBS ?= 4
SORT_SEEDS ?= 1 2 3
SORT_WRAPPER ?= rtl/sram_256x48.sv
SORT_MACRO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SORT_CELL_MODELS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

SORT_SOURCES := tests/sort/can_sort_tb.sv \
                rtl/can_sort.sv \
                rtl/cell_clock_gate.sv \
                $(SORT_CELL_MODELS) \
                $(SORT_WRAPPER) \
                $(SORT_MACRO_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SORT_MACRO_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sort-latency sort-latency-sim

# each seed runs every test; the latency figure comes from the first
sort-latency: $(SORT_BUILD)/obj/can_sort_tb
	@for seed in $(SORT_SEEDS); do \
	  timeout 120 $(SORT_BUILD)/obj/can_sort_tb +seed=$$seed $(SORT_ARGS) > $(SORT_BUILD)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FIGURE|BENCH)" $(SORT_BUILD)/seed$$seed.log | sed "s/^/seed $$seed: /"; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(SORT_BUILD)/seed$$seed.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "sort-latency failed at seed $$seed, see $(SORT_BUILD)/seed$$seed.log"; \
	    exit 1; \
	  fi; \
	done

$(SORT_BUILD)/obj/can_sort_tb: $(SORT_SOURCES)
	mkdir -p $(SORT_BUILD)
	verilator --binary --timing -j $(SORT_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module can_sort_tb -Mdir $(SORT_BUILD)/obj -o can_sort_tb $(SORT_SOURCES) \
	  > $(SORT_BUILD)/build.log 2>&1 || (tail -n 30 $(SORT_BUILD)/build.log; exit 1)

# the same runs in the four-state simulator
sort-latency-sim: $(SORT_SOURCES)
	mkdir -p $(SORT_BUILD)
	@for seed in $(SORT_SEEDS); do \
	  timeout 300 $(SIMULATE) can_sort_tb $(SORT_SOURCES) +seed=$$seed $(SORT_ARGS) > $(SORT_BUILD)/sim$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FIGURE|BENCH)" $(SORT_BUILD)/sim$$seed.log | sed "s/^/seed $$seed: /"; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(SORT_BUILD)/sim$$seed.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "sort-latency-sim failed at seed $$seed, see $(SORT_BUILD)/sim$$seed.log"; \
	    exit 1; \
	  fi; \
	done
