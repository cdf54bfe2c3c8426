# Implementation flow of one level

# The level comes from the goal (lpm_top-place) unless LEVEL is given
FLOW_STEPS := synth floorplan place check timing views clean
LEVEL ?= $(or $(firstword $(foreach goal,$(MAKECMDGOALS),$(if $(filter $(addprefix %-,$(FLOW_STEPS)),$(goal)),$(firstword $(subst -, ,$(goal)))))),lpm_slice)
THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

LEVEL_BUILD := build/$(LEVEL)
LEVEL_CONFIG := flow/$(LEVEL)/config.mk
LEVEL_SDC ?= constraints/$(LEVEL)_func.sdc
LEVEL_FILES ?= rtl/$(LEVEL).f
SYNTH_PARAMS ?=
SYNTH_DIR := $(LEVEL_BUILD)/synth$(if $(SYNTH_PARAMS),_$(subst =,,$(subst $() ,_,$(SYNTH_PARAMS))))
SYNTH_NETLIST := $(LEVEL_BUILD)/synth/$(LEVEL).v

# Slow-corner libraries in LVT, RVT and SLVT; macros last, since the first sets the units
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS ?= $(LIB_DIR)/fakeram_256x128.lib

# Flops map to DFFHQNx*, which have scan twins; scan cells and clock gates come later
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* ASYNC* DHL* DLL*

ORFS_WORK := $(abspath $(LEVEL_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG)) \
  WORK_HOME=$(ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(THREADS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: $(LEVEL)-synth $(LEVEL)-floorplan $(LEVEL)-place $(LEVEL)-check $(LEVEL)-timing $(LEVEL)-views $(LEVEL)-clean

# Synthesis
$(LEVEL)-synth: $(SYNTH_DIR)/$(LEVEL).v

$(SYNTH_DIR)/$(LEVEL).v: $(LEVEL_FILES) $(LEVEL_SDC) tools/synth.tcl $(shell cat $(LEVEL_FILES) 2>/dev/null)
	@mkdir -p $(SYNTH_DIR)
	LEVEL=$(LEVEL) FILE_LIST=$(LEVEL_FILES) SDC_FILE=$(LEVEL_SDC) OUT_DIR=$(SYNTH_DIR) \
	NUM_CORES=$(THREADS) PARAMS="$(SYNTH_PARAMS)" DONT_USE_CELLS="$(DONT_USE)" \
	LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/common/cell_share.py $(SYNTH_DIR)/$(LEVEL).v > $(SYNTH_DIR)/cell_share.txt
	cat $(SYNTH_DIR)/cell_share.txt

# Floorplan and placement, with a DEF after each stage
WRITE_DEF = ODB=$(ORFS_RESULTS)/$(1).odb DEF=$(LEVEL_BUILD)/$(LEVEL)_$(2).def \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(LEVEL_BUILD)/$(2)_def.log 2>&1 \
  || (tail -20 $(LEVEL_BUILD)/$(2)_def.log; exit 1)

# Each run starts afresh from the synthesized netlist
ORFS_START = rm -rf $(ORFS_WORK) && mkdir -p $(ORFS_RESULTS) && \
  cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v && cp $(LEVEL_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

$(LEVEL)-floorplan: $(SYNTH_NETLIST)
	$(ORFS_START)
	$(ORFS) floorplan > $(LEVEL_BUILD)/floorplan.log 2>&1 || (tail -40 $(LEVEL_BUILD)/floorplan.log; exit 1)
	$(call WRITE_DEF,2_floorplan,floorplan)

$(LEVEL)-place: $(SYNTH_NETLIST)
	$(ORFS_START)
	$(ORFS) place place_repair_timing > $(LEVEL_BUILD)/place.log 2>&1 || (tail -40 $(LEVEL_BUILD)/place.log; exit 1)
	$(call WRITE_DEF,2_floorplan,floorplan)
	$(call WRITE_DEF,3_6_place_repair_timing,placed)

# Floorplan and scan check of both DEFs; CHECK_LEFS adds the views of blocks
CHECK_LEFS ?=
$(LEVEL)-check:
	python3 scripts/check_floorplan.py --config $(LEVEL_CONFIG) --def $(LEVEL_BUILD)/$(LEVEL)_floorplan.def \
	  --stage floorplan $(addprefix --lef ,$(CHECK_LEFS))
	python3 scripts/check_floorplan.py --config $(LEVEL_CONFIG) --def $(LEVEL_BUILD)/$(LEVEL)_placed.def \
	  --stage placed $(addprefix --lef ,$(CHECK_LEFS))

# Placed paths at the slow corner
$(LEVEL)-timing:
	ODB=$(ORFS_RESULTS)/3_6_place_repair_timing.odb SDC=$(LEVEL_SDC) PATHS=flow/$(LEVEL)/paths.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_timing.tcl > $(LEVEL_BUILD)/timing_slow.rpt 2>&1 \
	|| (tail -20 $(LEVEL_BUILD)/timing_slow.rpt; exit 1)
	grep -A1 '^wns\|^tns\|^worst slack' $(LEVEL_BUILD)/timing_slow.rpt

# Abstract for the level above: LEF and one timing view per corner, each in a session of its own
$(LEVEL)-views:
	@mkdir -p $(LEVEL_BUILD)/views
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_CELL_LIBS)" ;; \
	    typical) libs="$(subst _SS_,_TT_,$(SLOW_CELL_LIBS))" ;; \
	    fast) libs="$(subst _SS_,_FF_,$(SLOW_CELL_LIBS))" ;; \
	  esac; \
	  LPM_VIEWS=1 LEVEL=$(LEVEL) CORNER_NAME=$$corner ODB=$(ORFS_RESULTS)/3_6_place_repair_timing.odb \
	  SDC=$(LEVEL_SDC) OUT_DIR=$(LEVEL_BUILD)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS="$$libs $(MACRO_LIBS)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_views.tcl > $(LEVEL_BUILD)/views/$$corner.log 2>&1 \
	  || { tail -20 $(LEVEL_BUILD)/views/$$corner.log; exit 1; }; \
	done

$(LEVEL)-clean:
	rm -rf $(ORFS_WORK) $(LEVEL_BUILD)/*.def
