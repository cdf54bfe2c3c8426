# Equivalence of a level's netlists with its RTL

LEVEL ?= lpm_slice
EQ_THREADS ?= 3
EQ_BUDGET_S ?= 3600
EQCHECK ?= $(shell command -v eqcheck)
EQ_TOOLS := tools/eqcheck

# Compare the slices at their pins in the top. The RTL's clock gates are kit
# cells, which the reference reads from their library.
GATE_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
ifeq ($(LEVEL),lpm_top)
MACRO_LIBS ?= build/lpm_slice/views/lpm_slice_slow.lib
EQ_CLOCKS ?= clk pclk
REF_BOXES = --lib $(GATE_LIB) --blackbox lpm_slice
EQ_LIBS = $(SLOW_CELL_LIBS)
else
EQ_CLOCKS ?= clk
REF_BOXES = --lib $(GATE_LIB) $(addprefix --lib ,$(MACRO_LIBS))
EQ_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
endif

# Take libraries, file list and constraints from the flow
include tools/flow.mk

EQ_DIR := build/checks/$(LEVEL)
NETLIST ?= build/$(LEVEL)/synth/$(LEVEL).v
ODB ?= build/$(LEVEL)/orfs/results/asap7/$(LEVEL)/base/3_6_place_repair_timing.odb
PLACED_NETLIST := $(EQ_DIR)/placed/$(LEVEL).v
RTL_FILES = $(shell grep -Ev '^[[:space:]]*(//|\#|$$)' $(LEVEL_FILES))

.PHONY: eqcheck eqcheck-placed eqcheck-mutant placed-netlist eqcheck-inputs
.DEFAULT_GOAL := eqcheck

# Synthesize with stages
# The flow's own script runs with a stage folder added, so the netlist is the
# flow's, byte for byte, and the stages guide the proof.
STAGE_NETLIST := $(EQ_DIR)/synth/$(LEVEL).v

$(STAGE_NETLIST): $(LEVEL_FILES) $(RTL_FILES) $(LEVEL_SDC) tools/synth.tcl $(EQ_TOOLS)/synth_stages.tcl $(MACRO_LIBS)
	@echo "eqcheck: synthesis of $(LEVEL) with stages in $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	LEVEL=$(LEVEL) FILE_LIST=$(LEVEL_FILES) SDC_FILE=$(LEVEL_SDC) OUT_DIR=$(@D) STAGES_DIR=$(@D)/stages \
	NUM_CORES=$(EQ_THREADS) PARAMS="$(SYNTH_PARAMS)" DONT_USE_CELLS="$(DONT_USE)" \
	LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	$(GATESYN) $(EQ_TOOLS)/synth_stages.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@test -f $(@D)/stages/ladder.txt || { echo "eqcheck: synthesis wrote no stages"; exit 1; }

# Write the reference, whole and without the scan outputs
REF := $(EQ_DIR)/ref/$(LEVEL)_ref.v
REF_NOSCAN := $(EQ_DIR)/ref/$(LEVEL)_ref_noscan.v

$(REF): $(LEVEL_FILES) $(RTL_FILES) $(MACRO_LIBS)
	@echo "eqcheck: reference of $(LEVEL)"
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(LEVEL) $(REF_BOXES) --threads $(EQ_THREADS) -o $@ --findings $(@D)/findings.txt \
	  $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@if grep -E -v '^(wire|module|file|box) ' $(@D)/findings.txt; then \
	  echo "eqcheck: the reference has findings beyond names (above), which need dont_care"; rm -f $@; exit 1; fi

$(REF_NOSCAN): $(LEVEL_FILES) $(RTL_FILES) $(MACRO_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(LEVEL) $(REF_BOXES) --threads $(EQ_THREADS) --remove-port scan_out -o $@ \
	  $(RTL_FILES) > $(@D)/ref_noscan.log 2>&1 || { tail -20 $(@D)/ref_noscan.log; exit 1; }

eqcheck-inputs: $(STAGE_NETLIST) $(REF) $(REF_NOSCAN)

# Prove one netlist
PROVE = LEVEL=$(LEVEL) NETLIST=$(1) RUN_DIR=$(EQ_DIR)/$(2) REF=$(REF) REF_NOSCAN=$(REF_NOSCAN) \
  STAGES=$(EQ_DIR)/synth/stages LIBS="$(EQ_LIBS)" CLOCKS="$(EQ_CLOCKS)" THREADS=$(EQ_THREADS) \
  BUDGET_S=$(EQ_BUDGET_S) EQCHECK=$(EQCHECK) TOOLS_DIR=$(abspath $(EQ_TOOLS)) bash $(EQ_TOOLS)/prove.sh

eqcheck: eqcheck-inputs
	@test -s $(NETLIST) || { echo "eqcheck: missing netlist $(NETLIST)"; exit 1; }
	@if cmp -s $(NETLIST) $(STAGE_NETLIST); then echo "eqcheck: $(NETLIST) is the netlist of the stage run"; \
	  else echo "eqcheck: $(NETLIST) differs from the stage run, whose stages are only a guide"; fi
	@$(call PROVE,$(NETLIST),eq_$(notdir $(patsubst %/,%,$(dir $(NETLIST)))))

# Write the placed netlist, with its scan chains, from the database
$(PLACED_NETLIST): $(if $(wildcard $(ODB)),$(ODB),missing-odb) $(EQ_TOOLS)/write_netlist.tcl
	@mkdir -p $(@D)
	cp $(ODB) $(@D)/placed.odb
	ODB=$(@D)/placed.odb NETLIST=$@ $(LAYPNR) -exit -no_init -threads $(EQ_THREADS) $(EQ_TOOLS)/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eqcheck: laypnr wrote no netlist"; exit 1; }

placed-netlist: $(PLACED_NETLIST)

.PHONY: missing-odb
missing-odb:
	@echo "eqcheck: missing placed database $(ODB)"
	@exit 1

eqcheck-placed: eqcheck-inputs $(PLACED_NETLIST)
	@$(call PROVE,$(PLACED_NETLIST),eq_placed)

# Turn one AND gate into an OR, which must fail the proof
MUTANT := $(EQ_DIR)/mutant/$(LEVEL).v

eqcheck-mutant: eqcheck-inputs
	@test -s $(NETLIST) || { echo "eqcheck: missing netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(dir $(MUTANT))
	sed -E '0,/^(\s*)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(NETLIST) > $(MUTANT)
	@! cmp -s $(NETLIST) $(MUTANT) || { echo "eqcheck: no AND2x2_ASAP7_75t_R to change in $(NETLIST)"; exit 1; }
	@$(call PROVE,$(MUTANT),eq_mutant) && { echo "eqcheck: the mutant passed"; exit 1; } || true
	@grep -q 'NOT EQUIVALENT' $(EQ_DIR)/eq_mutant/summary.txt \
	  || { echo "eqcheck: the mutant was not shown different"; exit 1; }
	@echo "eqcheck: the mutant fails as it must"
