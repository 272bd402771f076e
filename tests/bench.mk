# Verilator runs of the top-level testbench, with the project's own kit-cell models
# Usage: make -f tests/bench.mk [bench | run-NAME | clean-bench]

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4

# Version 2 runs the same rules on its patched copy (SOURCE_DIR, with its own design file).
SOURCE_DIR ?= .
DESIGN_JSON ?= design.json
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
MODEL_FILES := $(wildcard $(SOURCE_DIR)/tb/models/*.sv)
BENCH_FILES := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_BINARY := $(BENCH_DIR)/obj/Vlalibela_cce_tb

BENCH_RUNS := workload laws timers_spread timers_lane wrap tick_zero commit stalls registers races reset_core reset_port

# A random start state for the reset run
RUN_ARGS_reset_core := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: bench bench-build clean-bench $(addprefix run-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(SOURCE_DIR)/tests/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lalibela_cce_tb -I$(SOURCE_DIR)/rtl \
	  --Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(addprefix run-,$(BENCH_RUNS)): run-%: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=$* $(RUN_ARGS_$*) +period_ns=1.25 > $(BENCH_DIR)/$*.log 2>&1; \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	  echo "$* : $$result"; \
	  test "$$result" = "BENCH PASS"

bench: $(BENCH_BINARY)
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run $(foreach r,$(BENCH_RUNS),$(if $(RUN_ARGS_$(r)),$$( [ $$run = $(r) ] && echo "$(RUN_ARGS_$(r))" ))) \
	    +period_ns=1.25 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-14s %-11s %6.2f s\n' $$run "$$result" $$(echo "$$end - $$start" | bc); \
	  grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$run.log && [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

clean-bench:
	rm -rf $(BENCH_DIR)

# Port-level faults that the bench must catch: fault, then the run that should fail
FAULT_CASES := RATE:laws LOST_UPDATE:workload LOST_TIMER:timers_spread READ:registers READY:registers \
  REPEAT:stalls VALID_EARLY:reset_port READY_EARLY:reset_port TICK_ZERO:tick_zero

.PHONY: bench-faults
bench-faults:
	@status=0; for case in $(FAULT_CASES); do \
	  fault=$${case%%:*}; run=$${case##*:}; dir=$(BENCH_DIR)/fault_$$fault; \
	  mkdir -p $$dir; \
	  sed 's/^module lalibela_cce\b/module lalibela_cce_core/' $(SOURCE_DIR)/rtl/lalibela_cce.sv > $$dir/lalibela_cce_core.sv; \
	  verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -DFAULT_$$fault \
	    --timescale 1ns/1ps --top-module lalibela_cce_tb -I$(SOURCE_DIR)/rtl --Mdir $$dir/obj \
	    $(filter-out %rtl/lalibela_cce.sv,$(RTL_FILES)) $$dir/lalibela_cce_core.sv $(SOURCE_DIR)/tests/cases/bench_faults.sv \
	    $(MODEL_FILES) $(BENCH_FILES) > $$dir/build.log 2>&1 || { echo "$$fault: build failed"; status=1; continue; }; \
	  $$dir/obj/Vlalibela_cce_tb +test=$$run +period_ns=1.25 > $$dir/$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $$dir/$$run.log | tail -1); \
	  first=$$(grep -m1 '^ERROR' $$dir/$$run.log); \
	  echo "$$fault on $$run: $$result | $$first"; \
	  [ "$$result" = "BENCH FAIL" ] || status=1; \
	done; exit $$status

# Four-state run with Icarus: no control output unknown after reset, from an all-X start
XCHECK_DIR := $(BENCH_DIR)/xcheck
XCHECK_FLAGS := -g2012 -gsupported-assertions -DFOUR_STATE -I$(SOURCE_DIR)/rtl

.PHONY: xcheck xcheck-fault
xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog $(XCHECK_FLAGS) -s xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp $(RTL_FILES) $(MODEL_FILES) $(SOURCE_DIR)/tests/xcheck_tb.sv \
	  > $(XCHECK_DIR)/build.log 2>&1 || (cat $(XCHECK_DIR)/build.log; exit 1)
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; tail -3 $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/xcheck.log

# The same run with reset flip-flops whose asynchronous pins do nothing must fail
xcheck-fault:
	mkdir -p $(XCHECK_DIR)/fault
	sed -e 's/always @(posedge CLK or negedge RESETN or negedge SETN)/always @(posedge CLK)/' \
	  -e 's/if (!SETN)/if (1'"'"'b0)/' -e 's/else if (!RESETN)/else if (1'"'"'b0)/' \
	  $(SOURCE_DIR)/tb/models/DFFASRHQNx1_ASAP7_75t_L.sv > $(XCHECK_DIR)/fault/DFFASRHQNx1_ASAP7_75t_L.sv
	iverilog $(XCHECK_FLAGS) -s xcheck_tb -o $(XCHECK_DIR)/fault/xcheck.vvp $(RTL_FILES) \
	  $(filter-out $(SOURCE_DIR)/tb/models/DFFASRHQNx1_ASAP7_75t_L.sv,$(MODEL_FILES)) $(XCHECK_DIR)/fault/DFFASRHQNx1_ASAP7_75t_L.sv \
	  $(SOURCE_DIR)/tests/xcheck_tb.sv > $(XCHECK_DIR)/fault/build.log 2>&1 || (cat $(XCHECK_DIR)/fault/build.log; exit 1)
	vvp -n $(XCHECK_DIR)/fault/xcheck.vvp > $(XCHECK_DIR)/fault/xcheck.log 2>&1; tail -3 $(XCHECK_DIR)/fault/xcheck.log
	grep -q '^XCHECK FAIL$$' $(XCHECK_DIR)/fault/xcheck.log
