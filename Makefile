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
  check-floorplan check-floorplan-fault check-floorplan-fault-top check-flow check-flow-fault equivalence picture cells checks handoff \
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
	$(BACKEND) top-cts top-route top-final top-hold-eco top-gds top-sta
else
# The slice's global route leaves a few tracks of overflow, listed in
# signoff/pending, which detailed routing clears.
layout: place
	$(FLOW) ROUTE_MAX_OVERFLOW=5 $(LEVEL)-final $(LEVEL)-views $(LEVEL)-sta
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

# The top's channels between slices, against a slice moved 0.1 um east
check-floorplan-fault-top:
	python3 scripts/check_floorplan.py --level lpm_top --self-test --faults macro-gap

# Pin table of the top, which flow/lpm_top/pins.tcl places and the hand-off
# read-back compares: every signal pin where release 1.0's abstract put it
# (layout T13 at commit f54d3bb). It is made once, from that abstract, and
# committed; it is not made again from a later layout.
.PHONY: pin-table
pin-table:
	@test -s "$(PIN_ABSTRACT)" || { echo "pin-table: give 1.0's abstract, make pin-table PIN_ABSTRACT=.../lpm_top.lef"; exit 1; }
	@echo "pin-table: made once from release 1.0's abstract (layout T13 at commit f54d3bb): $(PIN_ABSTRACT)"
	python3 scripts/pin_table.py $(PIN_ABSTRACT) --out flow/lpm_top/pin_table.csv

# Routed results against the open items, the final timing's included
check-flow:
	python3 scripts/check_flow.py --level $(LEVEL) --stage final

check-flow-fault:
	python3 scripts/check_flow.py --level $(LEVEL) --self-test

# Last netlist of the level's flow against its RTL
equivalence: equivalence-final

# Layout pictures of the final top and slice for the README, and the placed
# cells of each level by kind
PICTURE_ENV = PLATFORM_DIR=$${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 WIDTH=1200 QT_QPA_PLATFORM=offscreen
picture:
	$(PICTURE_ENV) BLOCK_LEFS=$(SLICE_VIEWS)/lpm_slice.lef DEF=build/lpm_top/lpm_top_final.def \
	  TRUNK_NETS='clk clk_trunk_* clk_htree_* clk_tap_*_out' TITLE='lpm_top, run $(PICTURE_RUN)' \
	  PNG=$(CURDIR)/runs/img/lpm_top.png openroad -gui -no_init -threads 2 -exit scripts/layout_picture.tcl
	$(PICTURE_ENV) DEF=build/lpm_slice/lpm_slice_final.def TITLE='lpm_slice, run $(PICTURE_SLICE_RUN)' \
	  PNG=$(CURDIR)/runs/img/lpm_slice.png openroad -gui -no_init -threads 2 -exit scripts/layout_picture.tcl
PICTURE_RUN ?= T27
PICTURE_SLICE_RUN ?= S10

cells:
	python3 scripts/cell_breakdown.py --out runs/cells.rst --faults build/pictures/cells

# The project's own checks on the final layouts of both levels: scan flush,
# clock insertion and skew across both levels, flat timing, the four-state
# reset simulation, the SLVT share and the core utilization. Every check runs
# even after another has failed, and checks fails if any did.
KIT_LEF = $${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
CELL_LEFS = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef
SLICE_FINAL := build/lpm_slice/lpm_slice_final
TOP_FINAL := build/lpm_top/lpm_top_final
OWN_CHECKS := check-scan-slice check-scan-top check-clock-flat check-flat-timing check-reset \
  check-slvt check-utilization

# The top's flat clock and timing reports read sign-off's own extraction of
# the final top, which the lookup-port ECO made, since the flow's extraction
# reads the top's clock about 70 ps faster (runs/flat_timing.rst)
TOP_RC_SPEF := build/signoff/lpm_top-eco-rc/parasitics/SS.spef

.PHONY: $(OWN_CHECKS)
checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

check-scan-slice:
	$(MAKE) --no-print-directory -f tools/scan_flush.mk scan-flush LEVEL=lpm_slice ODB=$(SLICE_FINAL).odb

check-scan-top:
	$(MAKE) --no-print-directory -f tools/scan_flush.mk scan-flush LEVEL=lpm_top ODB=$(TOP_FINAL).odb \
	  SLICE_ODB=$(SLICE_FINAL).odb

check-clock-flat:
	$(BACKEND) top-clock-report-flat FLAT_TOP_SPEF=$(TOP_RC_SPEF)

check-flat-timing:
	$(BACKEND) top-flat-timing FLAT_TOP_SPEF=$(TOP_RC_SPEF)

check-reset:
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-x reset-gate-extra-fault NETLIST=build/lpm_top/synth/lpm_top.v

check-slvt:
	python3 scripts/slvt_share.py $(SLICE_FINAL).v --limit 32
	python3 scripts/slvt_share.py build/lpm_top/6_final.v --limit 32

check-utilization:
	python3 scripts/utilization.py build/lpm_slice/lpm_slice_floorplan.def --target 62 --tolerance 2 \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef))

# Hand-off sets of the slice and both revisions of the top
include tools/handoff.mk

# Whole sign-off run of one level
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS)

# Both revisions from the sources, with independent parts side by side: the
# slice's sign-off beside the top's and the ECO's layout, then the top's
# sign-off beside the project's own checks of both revisions, then the ECO's
# sign-off, which runs even where an own check failed; the verdicts at the
# end fail on a failed own check as on a failed sign-off. The two top
# sign-offs run one after the other, since together they outgrew the
# machine's 47 GB. The thread counts add up to 15 cores.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_RECORD ?= --record
SLICE_SIGNOFF_THREADS ?= 8
TOP_SIGNOFF_THREADS ?= 11
ECO_SIGNOFF_THREADS ?= 15
SIGNOFF_LEVELS := lpm_slice lpm_top lpm_top_eco

signoff:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory -j2 signoff-run-lpm_slice layout-top-eco
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory -k -j2 signoff-run-lpm_top checks-both; echo $$? > $(SIGNOFF_LOGS)/own-checks.status
	$(MAKE) --no-print-directory signoff-run-lpm_top_eco
	$(MAKE) --no-print-directory signoff-verdicts

.PHONY: layout-top-eco checks-both signoff-verdicts $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

layout-top-eco:
	$(MAKE) --no-print-directory layout LEVEL=lpm_top
	$(MAKE) --no-print-directory eco-design eco-synth eco-layout

checks-both:
	@$(MAKE) --no-print-directory checks; base=$$?; $(MAKE) --no-print-directory eco-checks; eco=$$?; \
	  echo "own checks: base revision exit $$base, ECO revision exit $$eco"; test $$base -eq 0 -a $$eco -eq 0

# Each run's log keeps its verdict, which signoff-verdicts reads back
SIGNOFF_CONFIG_lpm_slice := signoff/lpm_slice.toml -j $(SLICE_SIGNOFF_THREADS)
SIGNOFF_CONFIG_lpm_top := signoff/lpm_top.toml -j $(TOP_SIGNOFF_THREADS)
SIGNOFF_CONFIG_lpm_top_eco := signoff/lpm_top_eco.toml -D base=$(ECO_BASE) -j $(ECO_SIGNOFF_THREADS)

$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $* started at $$(date -u +%H:%M:%S)"
	@signoff run $(SIGNOFF_CONFIG_$*) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	  echo "signoff: $* ended at $$(date -u +%H:%M:%S) with exit $$status"; tail -n 1 $(SIGNOFF_LOGS)/$*.log

# Another draw of the DRC windows on a final top, each with its own folder
DRC_SEED ?= 2
DRC_THREADS ?= 7
DRC_CONFIG_lpm_top := signoff/lpm_top.toml
DRC_CONFIG_lpm_top_eco := signoff/lpm_top_eco.toml -D base=$(ECO_BASE)

drc-draw-lpm_top drc-draw-lpm_top_eco: drc-draw-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "drc draw: $* with seed $(DRC_SEED) started at $$(date -u +%H:%M:%S)"
	@signoff run $(DRC_CONFIG_$*) --only drc --seed $(DRC_SEED) -j $(DRC_THREADS) \
	  --out build/signoff/$*-drc-seed$(DRC_SEED) > $(SIGNOFF_LOGS)/$*-drc-seed$(DRC_SEED).log 2>&1; status=$$?; \
	  echo "drc draw: $* ended at $$(date -u +%H:%M:%S) with exit $$status"; \
	  tail -n 3 $(SIGNOFF_LOGS)/$*-drc-seed$(DRC_SEED).log; exit $$status

signoff-verdicts:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log 2>/dev/null); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  echo "$$verdict" | grep -q "^SIGNOFF PASS $$level:" || status=1; \
	done; \
	checks=$$(cat $(SIGNOFF_LOGS)/own-checks.status 2>/dev/null); \
	echo "own checks of both revisions: exit $${checks:-unknown}"; \
	test "$$checks" = 0 || status=1; exit $$status

clean:
	rm -rf build/*
