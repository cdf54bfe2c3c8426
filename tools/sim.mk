# Testbench runs on the RTL

FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
POPPY ?= poppy
SIM_THREADS ?= 2
SIM_BUILD ?= build/tb/sim
SIM_FILES ?= rtl/lpm_top.f
SIM_BENCH ?= tb/lpm_top_tb.sv
SIM_RUNS ?= workload latency depths hot_bank drain apb_reset core_reset table_reset apb_errors mixed gated_reset dense_keys
RUN ?= workload
PERIOD_NS ?= 0.952
SIM_RTL = $(shell grep -Ev '^[[:space:]]*(//|#|$$)' $(SIM_FILES))

# Two-state model of the clock gate cell, which the kit models in RVT only
SIM_CELLS ?= tb/models/clock_gate_cell.sv

# Kit RAM model with plain writes
# The shipped model ORs each write into the old word, which breaks every line rewrite.
KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
SIM_RAM := $(SIM_BUILD)/fakeram_256x128.v

$(SIM_RAM): $(KIT_RAM)
	@mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@
	@if grep -q 'mem\[addr_in\]) *;' $@; then echo "$@: write still ORs the old word"; rm -f $@; exit 1; fi

# Two-state build
SIM_PROGRAM := $(SIM_BUILD)/verilator/bench

$(SIM_PROGRAM): $(SIM_FILES) $(SIM_RTL) $(SIM_BENCH) $(SIM_RAM) $(SIM_CELLS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module lpm_top_tb --Mdir $(@D) -o bench \
	  $(SIM_RAM) $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/verilator.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_BUILD)/verilator.log; exit 1; }

.PHONY: bench bench-all bench-four-state

# Run a command into a log and pass only when its last line is BENCH PASS
define sim_run
start=$$(date +%s%N); \
$(3) > $(1) 2>&1; code=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^ *$$' $(1) | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1); then \
  verdict=PASS; else verdict=FAIL; fi; \
grep '^FIGURE ' $(1); \
printf '%-12s %3d.%01d s  %s  %s\n' $(2) $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)) $$verdict $(1); \
[ $$verdict = PASS ] || { grep -m 3 -e "^ERROR" -e "%Error" $(1); false; }
endef

# One run, as the sign-off command starts it
bench: $(SIM_PROGRAM)
	@$(call sim_run,$(SIM_BUILD)/$(RUN).log,$(RUN),$(SIM_PROGRAM) +verilator+seed+1 +verilator+error+limit+2 \
	  +test=$(RUN) +period_ns=$(PERIOD_NS))

# Every run, with its time
bench-all: $(SIM_PROGRAM)
	@for run in $(SIM_RUNS); do \
	  ( $(call sim_run,$(SIM_BUILD)/$$run.log,$$run,$(SIM_PROGRAM) +verilator+seed+1 +verilator+error+limit+2 \
	    +test=$$run +period_ns=$(PERIOD_NS)) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# One run in four states
bench-four-state: $(SIM_RAM)
	@mkdir -p $(SIM_BUILD)/poppy
	@$(call sim_run,$(SIM_BUILD)/poppy/$(RUN).log,$(RUN),$(POPPY) sim --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top lpm_top_tb $(SIM_RAM) $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) \
	  +test=$(RUN) +period_ns=$(PERIOD_NS))

# Enable duty of every clock gate group in one run
DUTY_BENCH := tb/gate_duty_tb.sv
DUTY_PROGRAM := $(SIM_BUILD)/duty/bench

$(DUTY_PROGRAM): $(SIM_FILES) $(SIM_RTL) $(SIM_BENCH) $(DUTY_BENCH) $(SIM_RAM) $(SIM_CELLS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module gate_duty_tb --Mdir $(@D) -o bench \
	  $(SIM_RAM) $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) $(DUTY_BENCH) > $(SIM_BUILD)/duty.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_BUILD)/duty.log; exit 1; }

.PHONY: gate-duty
gate-duty: $(DUTY_PROGRAM)
	$(DUTY_PROGRAM) +verilator+seed+1 +test=$(RUN) +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/duty/$(RUN).log 2>&1
	@grep -q '^BENCH PASS' $(SIM_BUILD)/duty/$(RUN).log && ! grep -q -e 'BENCH FAIL' -e '%Error' $(SIM_BUILD)/duty/$(RUN).log \
	  || { echo "gate duty: the $(RUN) run failed, log in $(SIM_BUILD)/duty/$(RUN).log"; exit 1; }
	@grep '^duty' $(SIM_BUILD)/duty/$(RUN).log | grep -q 'APB staging' \
	  || { echo "gate duty: no duty table in $(SIM_BUILD)/duty/$(RUN).log"; exit 1; }
	@grep '^duty' $(SIM_BUILD)/duty/$(RUN).log
