# Bundoran-LPM

SLICE_THREADS ?= 4
TOP_THREADS ?= 6
SIGNOFF_THREADS ?= 4
LEVEL ?= lpm_slice

# Each level runs at its own fixed thread count, so that its results repeat
LEVEL_THREADS = $(if $(filter lpm_top,$(LEVEL)),$(TOP_THREADS),$(SLICE_THREADS))

SLICE_VIEWS := build/lpm_slice/views
SLICE_LIB := $(SLICE_VIEWS)/lpm_slice_slow.lib

.PHONY: test cases cases-check function coverage synth place layout views slice top early \
  check-floorplan check-floorplan-fault check-flow equivalence picture signoff-level signoff clean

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
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(LEVEL) THREADS=$(LEVEL_THREADS) \
  $(if $(filter lpm_top,$(LEVEL)),MACRO_LIBS=$(SLICE_LIB))
BACKEND = $(MAKE) --no-print-directory -f tools/top_backend.mk THREADS=$(TOP_THREADS)

synth:
	$(FLOW) $(LEVEL)-synth

place: synth
	$(FLOW) $(LEVEL)-place
	$(FLOW) $(LEVEL)-timing

# Clock tree, routing, GDS and, for the slice, its hand-off views
ifeq ($(LEVEL),lpm_top)
layout: place
	$(BACKEND) top-cts top-route top-final top-gds
else
layout: place
	$(FLOW) $(LEVEL)-final $(LEVEL)-views
endif

# Both levels to GDS, the slice first
slice:
	$(MAKE) layout LEVEL=lpm_slice

top: slice
	$(MAKE) layout LEVEL=lpm_top

# Constraints and taps of the placed level
early:
	signoff run signoff/$(LEVEL).toml --early build/$(LEVEL)/$(LEVEL)_placed.def \
	  -j $(SIGNOFF_THREADS) --out build/signoff/$(LEVEL)-early

# Floorplan and scan targets of the placed level
check-floorplan:
	python3 scripts/check_floorplan.py --level $(LEVEL)

check-floorplan-fault:
	python3 scripts/check_floorplan.py --level lpm_slice --self-test

# Routed results against the open items
check-flow:
	python3 scripts/check_flow.py --level $(LEVEL) --stage final

# Last netlist of the level's flow against its RTL
equivalence:
	$(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck-placed LEVEL=$(LEVEL) \
	  ODB=build/$(LEVEL)/$(LEVEL)_final.odb

# Layout picture of the final top for the README
picture:
	PLATFORM_DIR=$${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 BLOCK_LEFS=$(SLICE_VIEWS)/lpm_slice.lef \
	  DEF=build/lpm_top/lpm_top_final.def RESOLUTION=1.5 PNG=$(CURDIR)/runs/img/lpm_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# Whole sign-off run of one level, then of both
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS)

signoff:
	$(MAKE) signoff-level LEVEL=lpm_slice
	$(MAKE) signoff-level LEVEL=lpm_top

clean:
	rm -rf build/*
