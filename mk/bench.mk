# ============================================================================
# bench.mk: Verilator build and runs of the top-level testbench
# ============================================================================

BENCH_DIR      := build/bench
BENCH_RUNS     := workload workload_small unaligned offset2 short ignore_xoff ring_wrap \
                  threshold_max reset_core reset_ilkn reset_apb mixed
BENCH_PERIOD   := 1
BENCH_KIT_SEQ  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_ICG      := $(BENCH_DIR)/icg_model.v
BENCH_RTL      ?= $(wildcard macros/*.sv) $(wildcard rtl/*.sv)
BENCH_SOURCES  := model/idb_ref_model.sv tb/mainsheet_idb_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)
BENCH_BINARY   := $(BENCH_DIR)/obj/Vmainsheet_idb_tb
BENCH_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique -Itb --top-module mainsheet_idb_tb -j 8

.PHONY: bench bench-one rate rate-deep

# Kit clock gate: the RVT model renamed to the LVT cell that the RTL uses
$(BENCH_ICG): $(BENCH_KIT_SEQ)
	mkdir -p $(BENCH_DIR)
	awk '/^primitive altos_latch \(/ { if (!seen) keep = 1 } \
	     keep { print } \
	     /^endprimitive/ { if (keep) seen = 1; keep = 0 } \
	     /^module ICGx1_ASAP7_75t_R / { cell = 1 } \
	     cell { print } \
	     /^endmodule/ { cell = 0 }' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@

$(BENCH_BINARY): $(BENCH_ICG) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o Vmainsheet_idb_tb \
	  $(BENCH_ICG) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# Runs listed in tb/pending may fail without failing the target. Lines
# starting with a dash are the simulator's own report after the verdict.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    printf "%-16s PASS  %6.2f s\n" $$run $$seconds; \
	  elif grep -q "^mainsheet_idb:bench:test=$$run " tb/pending 2>/dev/null; then \
	    printf "%-16s OPEN  %6.2f s  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)"; \
	  else \
	    printf "%-16s FAIL  %6.2f s  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +verilator+seed+1 +test=$(RUN) +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(BENCH_DIR)/$(RUN).log
	@grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -n 1 | grep -qx "BENCH PASS"

# Rate cases (+test=rate), at the default TRACKER_DEPTH and at 48 from copies
# of the top and the bench with their defaults raised
RATE_CASE    ?= small
RATE_ARGS    ?=
DEEP_DIR     := build/bench_deep
DEEP_BINARY  := $(DEEP_DIR)/obj/Vmainsheet_idb_tb
DEEP_RTL     := $(filter-out rtl/mainsheet_idb.sv,$(BENCH_RTL)) $(DEEP_DIR)/mainsheet_idb.sv
DEEP_SOURCES := model/idb_ref_model.sv $(DEEP_DIR)/mainsheet_idb_tb.sv

$(DEEP_DIR)/mainsheet_idb.sv: rtl/mainsheet_idb.sv
	mkdir -p $(DEEP_DIR)
	sed 's/parameter int TRACKER_DEPTH = 16/parameter int TRACKER_DEPTH = 48/' $< > $@
	grep -q 'parameter int TRACKER_DEPTH = 48' $@ || { rm -f $@; exit 1; }

$(DEEP_DIR)/mainsheet_idb_tb.sv: tb/mainsheet_idb_tb.sv
	mkdir -p $(DEEP_DIR)
	sed 's/localparam int TRACKER_DEPTH = 16;/localparam int TRACKER_DEPTH = 48;/' $< > $@
	grep -q 'localparam int TRACKER_DEPTH = 48;' $@ || { rm -f $@; exit 1; }

$(DEEP_BINARY): $(BENCH_ICG) $(DEEP_RTL) $(DEEP_SOURCES) $(BENCH_INCLUDES)
	verilator $(BENCH_FLAGS) --Mdir $(DEEP_DIR)/obj -o Vmainsheet_idb_tb \
	  $(BENCH_ICG) $(DEEP_RTL) $(DEEP_SOURCES) > $(DEEP_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(DEEP_DIR)/build.log; exit 1; }

rate: $(BENCH_BINARY)
	$(BENCH_BINARY) +verilator+seed+1 +test=rate +case=$(RATE_CASE) $(RATE_ARGS) +period_ns=$(BENCH_PERIOD) \
	  2>&1 | tee $(BENCH_DIR)/rate_$(RATE_CASE).log | grep -E '^(FIGURE rate_gbps|rate:|BENCH)'

rate-deep: $(DEEP_BINARY)
	$(DEEP_BINARY) +verilator+seed+1 +test=rate +case=$(RATE_CASE) $(RATE_ARGS) +period_ns=$(BENCH_PERIOD) \
	  2>&1 | tee $(DEEP_DIR)/rate_$(RATE_CASE).log | grep -E '^(FIGURE rate_gbps|rate:|BENCH)'
