# Scan flush of a level's placed netlist

LEVEL ?= lpm_slice
POPPY ?= poppy
FLUSH_THREADS ?= 3
EQ_THREADS := $(FLUSH_THREADS)

# Take the placed netlist and its rule from the equivalence include
include tools/eqcheck.mk

FLUSH_DIR := $(EQ_DIR)/flush
CELL_DIR := build/checks/cells
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

# Hold the resets inactive, and run the slices' chains through their own netlists
ifeq ($(LEVEL),lpm_top)
FLUSH_HOLDS ?= rst_n=1 presetn=1
SLICE_ODB ?= build/lpm_slice/orfs/results/asap7/lpm_slice/base/3_6_place_repair_timing.odb
SLICE_NETLIST := build/checks/lpm_slice/placed/lpm_slice.v
FLUSH_NETLISTS = $(PLACED_NETLIST) $(SLICE_NETLIST)

# Pin the slice's check folder, because an EQ_DIR given to this file on the
# command line reaches the sub-make too
.PHONY: $(SLICE_NETLIST)
$(SLICE_NETLIST):
	$(MAKE) --no-print-directory -f tools/eqcheck.mk placed-netlist LEVEL=lpm_slice ODB=$(SLICE_ODB) EQ_THREADS=$(FLUSH_THREADS) \
	  EQ_DIR=build/checks/lpm_slice
else
FLUSH_HOLDS ?= rst_n=1
FLUSH_NETLISTS = $(PLACED_NETLIST)
endif

.PHONY: scan-flush scan-flush-mutant
.DEFAULT_GOAL := scan-flush

# Build the cell models of every threshold flavour
# The kit models only RVT, so the LVT and SLVT cells, taps and fillers are renamed copies. The
# UDPs go into a file of their own, read first, because the simulator needs
# them before the cells that instantiate them.
CELL_MODELS := $(CELL_DIR)/primitives.v $(foreach vt,R L SL,$(CELL_DIR)/cells_$(vt).v) $(CELL_DIR)/physical.v

$(CELL_MODELS): $(wildcard $(KIT_CELLS)/*.v)
	@test -d $(KIT_CELLS) || { echo "scan flush: missing cell models in $(KIT_CELLS)"; exit 1; }
	@mkdir -p $(CELL_DIR)
	cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v | awk '/^primitive/ { split($$2, name, "[ (]"); keep = !(name[1] in seen); seen[name[1]] = 1 } \
	  keep { print } /^endprimitive/ { keep = 0 }' > $(CELL_DIR)/primitives.v
	rm -f $(CELL_DIR)/physical.v
	for vt in R L SL; do \
	  cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(CELL_DIR)/cells_$$vt.v; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELLS)/empty.v >> $(CELL_DIR)/physical.v; \
	done

# Trace the chains and write the testbench's chain list and wrapper
$(FLUSH_DIR)/scan_chains.svh: $(FLUSH_NETLISTS) scripts/scan_flush.py
	python3 scripts/scan_flush.py --top $(LEVEL) $(addprefix --netlist ,$(FLUSH_NETLISTS)) \
	  $(addprefix --hold ,$(FLUSH_HOLDS)) --out $(FLUSH_DIR)

# Shift through every chain
FLUSH_SIM = $(POPPY) sim --threads $(FLUSH_THREADS) --build-threads $(FLUSH_THREADS) --timescale 1ns/1ps -nospecify \
  --top scan_flush_tb -I $(1) $(CELL_MODELS) $(KIT_RAM) $(2) $(1)/scan_flush_dut.sv tb/scan_flush_tb.sv

define flush_run
start=$$(date +%s%N); \
$(call FLUSH_SIM,$(1),$(2)) > $(1)/sim.log 2>&1; code=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep -E '^(shifting|chain|SCAN FLUSH)|[0-9]+ of [0-9]+ cycles' $(1)/sim.log; \
grep -E -m 10 '(error|Error|ERROR)' $(1)/sim.log; \
printf 'scan flush %s: simulator exit %d in %d.%d s\n' $(LEVEL) $$code $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)); \
[ $$code -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(1)/sim.log && ! grep -q -E '^SCAN FLUSH FAIL|%Error|error:' $(1)/sim.log
endef

scan-flush: $(CELL_MODELS) $(FLUSH_DIR)/scan_chains.svh
	@test -s $(KIT_RAM) || { echo "scan flush: missing $(KIT_RAM)"; exit 1; }
	@$(call flush_run,$(FLUSH_DIR),$(FLUSH_NETLISTS)) || { echo "scan flush $(LEVEL): FAIL, log in $(FLUSH_DIR)/sim.log"; exit 1; }
	@echo "scan flush $(LEVEL): PASS"

# Tie scan enable low at one flop, which the netlist trace cannot see and the shift must
MUTANT_DIR := $(EQ_DIR)/flush_mutant

scan-flush-mutant: $(CELL_MODELS) $(FLUSH_DIR)/scan_chains.svh
	@mkdir -p $(MUTANT_DIR)
	cp $(FLUSH_DIR)/scan_chains.svh $(FLUSH_DIR)/scan_flush_dut.sv $(MUTANT_DIR)/
	awk '!done && /^ *SDF/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { done = 1 } { print }' \
	  $(PLACED_NETLIST) > $(MUTANT_DIR)/$(LEVEL).v
	@! cmp -s $(PLACED_NETLIST) $(MUTANT_DIR)/$(LEVEL).v || { echo "scan flush: no scan flop to change"; exit 1; }
	@if $(call flush_run,$(MUTANT_DIR),$(MUTANT_DIR)/$(LEVEL).v $(filter-out $(PLACED_NETLIST),$(FLUSH_NETLISTS))); then \
	  echo "scan flush $(LEVEL): the mutant passed"; exit 1; fi
	@grep -q '^SCAN FLUSH FAIL' $(MUTANT_DIR)/sim.log || { echo "scan flush: the mutant did not fail in the shift"; exit 1; }
	@echo "scan flush $(LEVEL): the mutant fails as it must"
