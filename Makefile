# Bundoran-LPM

THREADS ?= 6
SIGNOFF_THREADS ?= 4
LEVEL ?= lpm_slice
LEVELS := lpm_slice lpm_top

export THREADS

SLICE_VIEWS := build/lpm_slice/views
SLICE_LIB := $(SLICE_VIEWS)/lpm_slice_slow.lib

.PHONY: test cases cases-check function coverage synth place views slice top early \
  check-floorplan check-floorplan-fault check-flow equivalence signoff-level signoff clean

# Continuous-integration suite
test:
	python3 scripts/ci.py

# Testbench cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Tool commands: testbench, equivalence, scan flush and reset check
include tools/ci.mk
include tools/sim.mk

# Sign-off function checks of one level
function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) \
	  --out build/signoff/$(LEVEL)-function

coverage:
	signoff run signoff/$(LEVEL).toml --only coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/$(LEVEL)-coverage

# Implementation of one level; the top reads the slice's views
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(LEVEL) THREADS=$(THREADS) \
  $(if $(filter lpm_top,$(LEVEL)),MACRO_LIBS=$(SLICE_LIB))

synth:
	$(FLOW) $(LEVEL)-synth

place: synth
	$(FLOW) $(LEVEL)-place
	$(FLOW) $(LEVEL)-timing

views:
	$(FLOW) $(LEVEL)-views

# Both levels placed, the slice first
slice:
	$(MAKE) place views LEVEL=lpm_slice

top: slice
	$(MAKE) place LEVEL=lpm_top

# Constraints and taps of the placed level
early:
	signoff run signoff/$(LEVEL).toml --early build/$(LEVEL)/$(LEVEL)_placed.def \
	  -j $(SIGNOFF_THREADS) --out build/signoff/$(LEVEL)-early

# Floorplan and scan targets of the placed level
check-floorplan:
	python3 scripts/check_floorplan.py --level $(LEVEL)

check-floorplan-fault:
	python3 scripts/check_floorplan.py --level lpm_slice --self-test

# Placed slack against the open items
check-flow:
	python3 scripts/check_flow.py --level $(LEVEL)

# Last netlist of the level's flow against its RTL
equivalence:
	$(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck-placed LEVEL=$(LEVEL)

# Whole sign-off run of one level, then of both
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS)

signoff:
	$(MAKE) signoff-level LEVEL=lpm_slice
	$(MAKE) signoff-level LEVEL=lpm_top

clean:
	rm -rf build/*
