# Top clock tree, routing, GDS and timing across the levels

# Settings as in the level flow, whose placed top this file starts from
THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* ASYNC* DHL* DLL*
PLACED_RESULTS := $(abspath build/lpm_top/orfs/results/asap7/lpm_top/base)
.DEFAULT_GOAL := top-final

# The later stages run in a work folder of their own, seeded from the placed
# top, so that a new placement run does not remove them
TOP_BUILD := build/lpm_top
BACKEND_WORK := $(abspath $(TOP_BUILD)/backend)
BACKEND_RESULTS := $(BACKEND_WORK)/results/asap7/lpm_top/base
BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/lpm_top/config.mk) \
  WORK_HOME=$(BACKEND_WORK) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(THREADS) $(BACKEND_ARGS)
BACKEND_ARGS ?=

SLICE_BUILD := build/lpm_slice
SLICE_VIEWS ?= $(SLICE_BUILD)/views
SLICE_GDS ?= $(SLICE_BUILD)/lpm_slice.gds
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Save one stage's database and DEF under the top's build folder
SAVE_STAGE = cp $(BACKEND_RESULTS)/$(1).odb $(TOP_BUILD)/lpm_top_$(2).odb && \
  ODB=$(BACKEND_RESULTS)/$(1).odb DEF=$(TOP_BUILD)/lpm_top_$(2).def \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(TOP_BUILD)/$(2)_def.log 2>&1 \
  || (tail -20 $(TOP_BUILD)/$(2)_def.log; exit 1)

.PHONY: top-cts top-grt top-route top-final top-hold-eco top-sta top-gds top-clock-report top-clock-report-flat top-flat-timing \
  top-clock-report-fault top-flat-timing-fault

# Clock tree, with the port budgets read again behind it
top-cts:
	@test -f $(PLACED_RESULTS)/3_6_place_repair_timing.odb || { echo "top-cts: no repaired placement in $(PLACED_RESULTS)"; exit 1; }
	rm -rf $(BACKEND_WORK) && mkdir -p $(BACKEND_RESULTS)
	cp -p $(addprefix $(PLACED_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc \
	  3_place.sdc) $(BACKEND_RESULTS)/
	cp -p $(PLACED_RESULTS)/3_6_place_repair_timing.odb $(BACKEND_RESULTS)/3_place.odb
	$(BACKEND) do-cts > $(TOP_BUILD)/cts.log 2>&1 || (tail -40 $(TOP_BUILD)/cts.log; exit 1)
	$(call SAVE_STAGE,4_cts,cts)

# Global route alone, with its repairs, for a change judged before detailed routing
top-grt:
	@test -f $(BACKEND_RESULTS)/4_cts.odb || { echo "top-grt: run top-cts first"; exit 1; }
	$(BACKEND) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 || (tail -40 $(TOP_BUILD)/grt.log; exit 1)
	cp $(BACKEND_RESULTS)/5_1_grt.odb $(TOP_BUILD)/lpm_top_grt.odb
	grep -h 'GRT-9010\|GRT-9011' $(BACKEND_WORK)/logs/asap7/lpm_top/base/5_1_grt.log | tail -3
	python3 tools/stage_report.py --logs $(BACKEND_WORK)/logs/asap7/lpm_top/base --stage grt

# Global and detailed routing with filler cells
top-route:
	@test -f $(BACKEND_RESULTS)/4_cts.odb || { echo "top-route: run top-cts first"; exit 1; }
	$(BACKEND) do-route > $(TOP_BUILD)/route.log 2>&1 || (tail -40 $(TOP_BUILD)/route.log; exit 1)
	$(call SAVE_STAGE,5_route,routed)
	grep -h 'GRT-0096\|overflow\|DRT-0199\|Number of violations' $(BACKEND_WORK)/logs/asap7/lpm_top/base/5_*.log | tail -8

# Final database, netlist and parasitics
top-final:
	@test -f $(BACKEND_RESULTS)/5_route.odb || { echo "top-final: run top-route first"; exit 1; }
	$(BACKEND) do-finish > $(TOP_BUILD)/final.log 2>&1 || (tail -40 $(TOP_BUILD)/final.log; exit 1)
	$(call SAVE_STAGE,6_final,final)
	cp $(BACKEND_RESULTS)/6_final.v $(BACKEND_RESULTS)/6_final.spef $(TOP_BUILD)/

# Lookup port hold ECO on the final database, timed with sign-off's own
# parasitics of the final layout, since the flow's extraction read these
# ports about 11 ps more optimistic (run T10). The slow corner's session
# records setup by flavor, the fast corner's swaps and saves.
HOLD_ECO_RC := build/signoff/lpm_top-eco-rc
HOLD_ECO = CORNER_NAME=$(1) ODB=$(BACKEND_RESULTS)/6_final.odb SPEF=$(HOLD_ECO_RC)/parasitics/$(3).spef \
  SDC=constraints/lpm_top_func.sdc TABLE=$(TOP_BUILD)/hold_eco_setup.tsv \
  LIBS="$(2) $(SRAM_LIB) $(SLICE_VIEWS)/lpm_slice_$(1).lib" \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/lpm_top/hold_eco.tcl > $(TOP_BUILD)/hold_eco_$(1).log 2>&1 \
  || (tail -20 $(TOP_BUILD)/hold_eco_$(1).log; exit 1)

top-hold-eco:
	@test -f $(BACKEND_RESULTS)/6_final.odb || { echo "top-hold-eco: run top-final first"; exit 1; }
	signoff run signoff/lpm_top.toml --only parasitics -j $(THREADS) --out $(HOLD_ECO_RC) > $(TOP_BUILD)/hold_eco_rc.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/hold_eco_rc.log; exit 1)
	$(call HOLD_ECO,slow,$(SLOW_CELL_LIBS),SS)
	$(call HOLD_ECO,fast,$(FAST_CELL_LIBS),FF)
	grep -h '^hold_eco:' $(TOP_BUILD)/hold_eco_slow.log $(TOP_BUILD)/hold_eco_fast.log
	ODB=$(BACKEND_RESULTS)/6_final.odb SPEF=$(HOLD_ECO_RC)/parasitics/FF.spef SDC=constraints/lpm_top_func.sdc \
	  LIBS="$(FAST_CELL_LIBS) $(SRAM_LIB) $(SLICE_VIEWS)/lpm_slice_fast.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB) $(SLICE_VIEWS)/lpm_slice_slow.lib" SLOW_SPEF=$(HOLD_ECO_RC)/parasitics/SS.spef \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/lpm_top/hop_eco.tcl > $(TOP_BUILD)/hop_eco.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/hop_eco.log; exit 1)
	grep -h '^hop_eco:' $(TOP_BUILD)/hop_eco.log
	$(call SAVE_STAGE,6_final,final)
	cp $(BACKEND_RESULTS)/6_final.v $(TOP_BUILD)/
	@# Extract again where the hold buffers changed wires, for the final timing
	if grep -q '^hop_eco: [1-9][0-9]* buffers added' $(TOP_BUILD)/hop_eco.log; then \
	  signoff run signoff/lpm_top.toml --only parasitics -j $(THREADS) --out $(HOLD_ECO_RC) > $(TOP_BUILD)/hold_eco_rc.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/hold_eco_rc.log; exit 1); fi

# Time the top after the ECOs, on sign-off's extraction of the final DEF:
# the one that the flavor ECO read, since flavors share one footprint, or a
# new one where hold buffers went in.
include tools/final_timing.mk
top-sta:
	@test -f $(TOP_BUILD)/lpm_top_final.odb || { echo "top-sta: run top-final first"; exit 1; }
	@test -f $(HOLD_ECO_RC)/parasitics/SS.spef || { echo "top-sta: run top-hold-eco first"; exit 1; }
	$(call FINAL_TIMING,lpm_top,$(TOP_BUILD)/lpm_top_final.odb,$(HOLD_ECO_RC),$(TOP_BUILD)/sta,$(SRAM_LIB) $(SLICE_VIEWS)/lpm_slice_%.lib)
	python3 tools/stage_report.py --stage sta --reports $(TOP_BUILD)/sta --database $(TOP_BUILD)/lpm_top_final.odb

# GDS with the slices' layout merged in
top-gds:
	@test -f $(BACKEND_RESULTS)/6_final.def || { echo "top-gds: run top-final first"; exit 1; }
	@test -f $(SLICE_GDS) || { echo "top-gds: no slice layout $(SLICE_GDS) yet"; exit 1; }
	$(BACKEND) ADDITIONAL_GDS=$(abspath $(SLICE_GDS)) do-gds > $(TOP_BUILD)/gds.log 2>&1 \
	  || (tail -40 $(TOP_BUILD)/gds.log; exit 1)
	cp $(BACKEND_RESULTS)/6_final.gds $(TOP_BUILD)/lpm_top.gds

# Clock insertion and skew over both levels, one corner a session. With a
# slice netlist and SPEF the slices are read flat, else by their views.
CLOCK_STAGE ?= cts
SLICE_NETLIST ?=
SLICE_SPEF ?=
TOP_SPEF ?=
CLOCK_REPORT = \
  TOP_DB=$(1) CORNER_NAME=$(2) TOP_SDC=constraints/lpm_top_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SLICE_LEF=$(SLICE_VIEWS)/lpm_slice.lef \
  LIBS="$$(if [ $(2) = slow ]; then echo $(SLOW_CELL_LIBS); else echo $(FAST_CELL_LIBS); fi) $(SRAM_LIB)" \
  SLICE_LIB=$(SLICE_VIEWS)/lpm_slice_$(2).lib SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
  TOP_SPEF=$(TOP_SPEF) \
  $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl

top-clock-report:
	@status=0; for corner in slow fast; do \
	  $(call CLOCK_REPORT,$(TOP_BUILD)/lpm_top_$(CLOCK_STAGE).def,$$corner) \
	    > $(TOP_BUILD)/clock_$(CLOCK_STAGE)_$$corner.rpt 2>&1 || status=1; \
	  grep -A40 '^=== summary' $(TOP_BUILD)/clock_$(CLOCK_STAGE)_$$corner.rpt || tail -5 $(TOP_BUILD)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done; exit $$status

# The same on the flat clock network: both levels' final netlists and SPEF
top-clock-report-flat:
	@status=0; for corner in slow fast; do \
	  CORNER_NAME=$$corner TOP_SDC=constraints/lpm_top_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_CELL_LIBS); else echo $(FAST_CELL_LIBS); fi) $(SRAM_LIB)" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  SLICE_SPEF=$(subst %,$$corner,$(FLAT_SLICE_SPEF)) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl \
	    > $(TOP_BUILD)/clock_flat_$$corner.rpt 2>&1 || status=1; \
	  grep -A40 '^=== summary' $(TOP_BUILD)/clock_flat_$$corner.rpt || tail -5 $(TOP_BUILD)/clock_flat_$$corner.rpt; \
	done; exit $$status

# A DEF with one register cut from its clock must fail the clock report, and
# so must a missing DEF and a DEF with a second buffer level below a gate
top-clock-report-fault:
	ODB=$(TOP_BUILD)/lpm_top_$(CLOCK_STAGE).odb DEF=$(TOP_BUILD)/clock_fault.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) tests/cases/clock_pin_cut.tcl > $(TOP_BUILD)/clock_fault_def.log 2>&1 \
	  || (tail -5 $(TOP_BUILD)/clock_fault_def.log; exit 1)
	@if $(call CLOCK_REPORT,$(TOP_BUILD)/clock_fault.def,slow) > $(TOP_BUILD)/clock_fault.rpt 2>&1; then \
	  echo "clock report passed a cut clock pin"; exit 1; fi
	@grep 'have no arrival' $(TOP_BUILD)/clock_fault.rpt || { echo "clock report missed the cut clock pin"; exit 1; }
	@if $(call CLOCK_REPORT,$(TOP_BUILD)/no_such.def,slow) > $(TOP_BUILD)/clock_missing.rpt 2>&1; then \
	  echo "clock report passed a missing DEF"; exit 1; fi
	@grep 'missing input' $(TOP_BUILD)/clock_missing.rpt
	ODB=$(TOP_BUILD)/lpm_top_$(CLOCK_STAGE).odb DEF=$(TOP_BUILD)/gate_level_fault.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) tests/cases/gate_level_add.tcl > $(TOP_BUILD)/gate_level_fault_def.log 2>&1 \
	  || (tail -5 $(TOP_BUILD)/gate_level_fault_def.log; exit 1)
	@if $(call CLOCK_REPORT,$(TOP_BUILD)/gate_level_fault.def,slow) > $(TOP_BUILD)/gate_level_fault.rpt 2>&1; then \
	  echo "clock report passed a second buffer level below a gate"; exit 1; fi
	@grep 'levels of clock buffers below it' $(TOP_BUILD)/gate_level_fault.rpt \
	  || { echo "clock report missed the second buffer level"; exit 1; }
	@echo "clock report failed the cut clock pin, the missing DEF and the added buffer level, as it must"

# Flat setup and hold in each mode at the slow and fast corners, a session each
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_BUILD)/lpm_slice_final.v
# The slice's routed views come with one SPEF a corner; % stands for the corner
FLAT_SLICE_SPEF ?= $(SLICE_VIEWS)/lpm_slice_%.spef
FLAT_TIMING = \
  MODE=$(1) CORNER_NAME=$(2) SDC=constraints/lpm_top_$(1).sdc \
  LIBS="$$(if [ $(2) = slow ]; then echo $(SLOW_CELL_LIBS); else echo $(FAST_CELL_LIBS); fi) $(SRAM_LIB)" \
  TOP_NETLIST=$(3) TOP_SPEF=$(4) SLICE_NETLIST=$(5) SLICE_SPEF=$(6) \
  $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/flat_timing.tcl

top-flat-timing:
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $(call FLAT_TIMING,$$mode,$$corner,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_NETLIST),$(subst %,$$corner,$(FLAT_SLICE_SPEF))) \
	    > $(TOP_BUILD)/flat_$${mode}_$$corner.rpt 2>&1 || status=1; \
	  grep -A12 '^=== summary' $(TOP_BUILD)/flat_$${mode}_$$corner.rpt || tail -5 $(TOP_BUILD)/flat_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# A slice SPEF without one of its nets must stop the flat timing
top-flat-timing-fault:
	awk '/^\*D_NET/ { count++ } count == 5 { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; count++ }' \
	  $(subst %,slow,$(FLAT_SLICE_SPEF)) > $(TOP_BUILD)/slice_net_dropped.spef
	@if $(call FLAT_TIMING,func,slow,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_NETLIST),$(TOP_BUILD)/slice_net_dropped.spef) \
	  > $(TOP_BUILD)/flat_fault.rpt 2>&1; then echo "flat timing passed a slice SPEF without a net"; exit 1; fi
	@grep 'have no parasitics' $(TOP_BUILD)/flat_fault.rpt || { echo "flat timing missed the dropped net"; exit 1; }
	@echo "flat timing stopped on the slice SPEF without a net, as it must"

# Supply bumps for the static drop, from the final DEF's M9 straps
POWER_SOURCES := signoff/lpm_top_power.toml
.PHONY: top-power-sources
top-power-sources:
	@test -f $(TOP_BUILD)/lpm_top_final.def || { echo "top-power-sources: run top-final first"; exit 1; }
	python3 scripts/bumps.py --def $(TOP_BUILD)/lpm_top_final.def --out $(POWER_SOURCES)
