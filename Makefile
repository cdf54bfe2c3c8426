# Bundoran-LPM

SLICE_THREADS ?= 4
TOP_THREADS ?= 4
SIGNOFF_THREADS ?= 4
LEVEL ?= lpm_slice

# Each level runs at its own fixed thread count, so that its results repeat
LEVEL_THREADS = $(if $(filter lpm_top,$(LEVEL)),$(TOP_THREADS),$(SLICE_THREADS))

SLICE_VIEWS := build/lpm_slice/views
SLICE_LIB := $(SLICE_VIEWS)/lpm_slice_slow.lib

.PHONY: test cases cases-check function coverage synth place layout views slice top early \
  check-floorplan check-floorplan-fault check-flow equivalence picture checks handoff \
  signoff-level signoff clean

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
include eco/eco.mk
include tools/eco_layout.mk

# Sign-off function checks of one level
function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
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
	$(BACKEND) top-cts top-route top-final top-hold-eco top-gds
else
# The slice's global route leaves a few tracks of overflow, listed in
# signoff/pending, which detailed routing clears.
layout: place
	$(FLOW) ROUTE_MAX_OVERFLOW=5 $(LEVEL)-final $(LEVEL)-views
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
equivalence: equivalence-final

# Layout picture of the final top for the README
picture:
	PLATFORM_DIR=$${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 BLOCK_LEFS=$(SLICE_VIEWS)/lpm_slice.lef \
	  DEF=build/lpm_top/lpm_top_final.def RESOLUTION=1.5 PNG=$(CURDIR)/runs/img/lpm_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# The project's own checks on the final layouts of both levels: scan flush,
# clock insertion and skew across both levels, flat timing, the four-state
# reset simulation, the SLVT share and the core utilization
KIT_LEF = $${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
CELL_LEFS = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef
SLICE_FINAL := build/lpm_slice/lpm_slice_final
TOP_FINAL := build/lpm_top/lpm_top_final
checks:
	$(MAKE) --no-print-directory -f tools/scan_flush.mk scan-flush LEVEL=lpm_slice ODB=$(SLICE_FINAL).odb
	$(MAKE) --no-print-directory -f tools/scan_flush.mk scan-flush LEVEL=lpm_top ODB=$(TOP_FINAL).odb \
	  SLICE_ODB=$(SLICE_FINAL).odb
	$(BACKEND) top-clock-report-flat top-flat-timing
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-x NETLIST=build/lpm_top/synth/lpm_top.v
	python3 scripts/slvt_share.py $(SLICE_FINAL).v --limit 32
	python3 scripts/slvt_share.py build/lpm_top/6_final.v --limit 32
	python3 scripts/utilization.py build/lpm_slice/lpm_slice_floorplan.def --target 62 --tolerance 2 \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef))

# Hand-off views of both levels
HANDOFF := build/handoff
handoff:
	mkdir -p $(HANDOFF)/lpm_slice $(HANDOFF)/lpm_top
	cp build/lpm_slice/lpm_slice.gds $(SLICE_VIEWS)/lpm_slice.lef $(SLICE_VIEWS)/lpm_slice_*.lib \
	  $(SLICE_VIEWS)/lpm_slice.v $(SLICE_VIEWS)/lpm_slice_*.spef $(SLICE_VIEWS)/lpm_slice.sdc $(HANDOFF)/lpm_slice/
	cp build/lpm_top/lpm_top.gds build/lpm_top/6_final.v build/lpm_top/6_final.spef \
	  constraints/lpm_top_func.sdc constraints/lpm_top_shift.sdc $(HANDOFF)/lpm_top/
	ls -l $(HANDOFF)/*

# Whole sign-off run of one level, then of both with the project's own checks
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS)

signoff: top
	$(MAKE) signoff-level LEVEL=lpm_slice
	$(MAKE) signoff-level LEVEL=lpm_top
	$(MAKE) checks
	$(MAKE) handoff
	$(MAKE) eco-layout
	$(MAKE) eco-signoff

clean:
	rm -rf build/*
