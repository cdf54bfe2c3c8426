# Implementation flow of one level

# The level comes from the goal (lpm_top-place) unless LEVEL is given
FLOW_STEPS := synth floorplan place check timing views views-placed views-routed cts grt route final \
  sta clock-report stages clean
LEVEL ?= $(or $(firstword $(foreach goal,$(MAKECMDGOALS),$(if $(filter $(addprefix %-,$(FLOW_STEPS)),$(goal)),$(firstword $(subst -, ,$(goal)))))),lpm_slice)
THREADS ?= 4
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
CORNER_LIBS = $(if $(filter slow,$(1)),$(SLOW_CELL_LIBS),$(subst _SS_,$(if $(filter fast,$(1)),_FF_,_TT_),$(SLOW_CELL_LIBS)))

# Flops map to DFFHQNx*, which have scan twins; scan cells and clock gates come later
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* ASYNC* DHL* DLL*

ORFS_WORK := $(abspath $(LEVEL_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG)) \
  WORK_HOME=$(ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(THREADS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: $(addprefix $(LEVEL)-,$(FLOW_STEPS)) FORCE
FORCE:

# Stage keys
# A stage runs again when the hash of its inputs' content and settings differs
# from the one in its stamp, or when its result is missing; file dates count
# for nothing. Each key takes in the key of the stage before it, so a change
# reaches every later stage, and the tools run at a fixed thread count, so one
# key gives one result.
STAMPS := $(LEVEL_BUILD)/stamps
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)
content_key = $(firstword $(shell { sha256sum $(sort $(1)) && printf '%s\n' '$(strip $(2))'; } | sha256sum))
stale = $(if $(and $(wildcard $(3)),$(filter $(2),$(shell cat $(STAMPS)/$(1).key 2>/dev/null))),,FORCE)
STAMP = @mkdir -p $(STAMPS) && echo $(2) > $(STAMPS)/$(1).key && echo "$(LEVEL) $(1): done, key $(2)"

# Synthesis reads the RTL as committed at RTL_COMMIT, so that work in progress
# in the checkout stays out of the results; an empty RTL_COMMIT reads the
# working files
RTL_COMMIT ?= HEAD
ifneq ($(RTL_COMMIT),)
RTL_FILES := $(shell git show $(RTL_COMMIT):$(LEVEL_FILES) 2>/dev/null | grep -Ev '^[[:space:]]*(//|\#|$$)')
RTL_IDS := $(shell git rev-parse $(addprefix $(RTL_COMMIT):,$(LEVEL_FILES) $(RTL_FILES)) 2>&1)
RTL_HASHED :=
SYNTH_LIST := $(SYNTH_DIR)/rtl/files.f
else
RTL_FILES := $(shell grep -Ev '^[[:space:]]*(//|\#|$$)' $(LEVEL_FILES) 2>/dev/null)
RTL_IDS :=
RTL_HASHED := $(LEVEL_FILES) $(RTL_FILES)
SYNTH_LIST := $(LEVEL_FILES)
endif
LEVEL_SDCS := $(wildcard constraints/$(LEVEL)_*.sdc)
BLOCK_VIEWS_lpm_top := $(wildcard build/lpm_slice/views/lpm_slice.lef build/lpm_slice/views/lpm_slice_*.lib)

# Level scripts by the stage that reads them; the rest belong to the floorplan and placement
CTS_SCRIPTS := $(wildcard flow/$(LEVEL)/*cts*.tcl flow/$(LEVEL)/clock*.tcl) flow/common/gate_levels.tcl flow/common/view_latency.tcl
ROUTE_SCRIPTS := $(wildcard flow/$(LEVEL)/*route*.tcl)
FINAL_SCRIPTS := $(wildcard flow/$(LEVEL)/final*.tcl flow/$(LEVEL)/layer_rc.tcl)
VIEW_SCRIPTS := flow/common/write_views.tcl
REPORT_SCRIPTS := flow/common/clock_report.tcl flow/common/report_timing.tcl flow/$(LEVEL)/paths.tcl
PLACE_SCRIPTS := $(filter-out $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS) $(VIEW_SCRIPTS) \
  $(REPORT_SCRIPTS),$(wildcard flow/$(LEVEL)/*.tcl flow/$(LEVEL)/*.py flow/common/*.tcl))

SYNTH_KEY := $(call content_key,$(RTL_HASHED) $(LEVEL_SDC) $(MACRO_LIBS) tools/synth.tcl flow/common/cell_share.py,\
  $(RTL_IDS) $(SYNTH_PARAMS) $(DONT_USE) $(SLOW_CELL_LIBS) $(THREADS) $(TOOL_VERSIONS))
FLOORPLAN_KEY := $(call content_key,$(LEVEL_CONFIG) $(LEVEL_SDCS) $(PLACE_SCRIPTS) $(wildcard flow/$(LEVEL)/*.csv) $(BLOCK_VIEWS_$(LEVEL)),\
  $(SYNTH_KEY) $(DONT_USE) $(THREADS) $(FLOW_HOME))
PLACE_KEY := $(call content_key,$(LEVEL_CONFIG),$(FLOORPLAN_KEY) place)
CTS_KEY := $(call content_key,$(CTS_SCRIPTS),$(PLACE_KEY) cts)
GRT_KEY := $(call content_key,$(ROUTE_SCRIPTS),$(CTS_KEY) grt)
ROUTE_KEY := $(call content_key,$(ROUTE_SCRIPTS),$(GRT_KEY) route)
FINAL_KEY := $(call content_key,$(FINAL_SCRIPTS),$(ROUTE_KEY) final)

# Save one stage's database and DEF in the level's build folder
SAVE_STAGE = cp $(ORFS_RESULTS)/$(1).odb $(LEVEL_BUILD)/$(LEVEL)_$(2).odb && \
  ODB=$(ORFS_RESULTS)/$(1).odb DEF=$(LEVEL_BUILD)/$(LEVEL)_$(2).def \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl > $(LEVEL_BUILD)/$(2)_def.log 2>&1 \
  || (tail -20 $(LEVEL_BUILD)/$(2)_def.log; exit 1)

# Figures of a stage from the flow's logs and metrics
STAGE_REPORT = python3 tools/stage_report.py --logs $(ORFS_LOGS)

# Synthesis
$(LEVEL)-synth: $(STAMPS)/synth.key

$(STAMPS)/synth.key: $(call stale,synth,$(SYNTH_KEY),$(SYNTH_DIR)/$(LEVEL).v)
	@mkdir -p $(SYNTH_DIR)
ifneq ($(RTL_COMMIT),)
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	git archive $(RTL_COMMIT) $(RTL_FILES) | tar -x -C $(SYNTH_DIR)/rtl
	printf '$(SYNTH_DIR)/rtl/%s\n' $(RTL_FILES) > $(SYNTH_LIST)
	@echo "$(LEVEL) synth: RTL as committed at $$(git rev-parse --short $(RTL_COMMIT))"
endif
	LEVEL=$(LEVEL) FILE_LIST=$(SYNTH_LIST) SDC_FILE=$(LEVEL_SDC) OUT_DIR=$(SYNTH_DIR) \
	NUM_CORES=$(THREADS) PARAMS="$(SYNTH_PARAMS)" DONT_USE_CELLS="$(DONT_USE)" \
	LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/common/cell_share.py $(SYNTH_DIR)/$(LEVEL).v > $(SYNTH_DIR)/cell_share.txt
	cat $(SYNTH_DIR)/cell_share.txt
	$(call STAMP,synth,$(SYNTH_KEY))

# Floorplan, from the synthesized netlist in a fresh work folder
$(LEVEL)-floorplan: $(STAMPS)/floorplan.key

$(STAMPS)/floorplan.key: $(call stale,floorplan,$(FLOORPLAN_KEY),$(ORFS_RESULTS)/2_floorplan.odb) | $(STAMPS)/synth.key
	rm -rf $(ORFS_WORK) && mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v && cp $(LEVEL_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan > $(LEVEL_BUILD)/floorplan.log 2>&1 || (tail -40 $(LEVEL_BUILD)/floorplan.log; exit 1)
	$(call SAVE_STAGE,2_floorplan,floorplan)
	$(call STAMP,floorplan,$(FLOORPLAN_KEY))

# Placement with setup repair
$(LEVEL)-place: $(STAMPS)/place.key

$(STAMPS)/place.key: $(call stale,place,$(PLACE_KEY),$(ORFS_RESULTS)/3_6_place_repair_timing.odb) | $(STAMPS)/floorplan.key
	$(ORFS) do-place do-3_6_place_repair_timing > $(LEVEL_BUILD)/place.log 2>&1 || (tail -40 $(LEVEL_BUILD)/place.log; exit 1)
	$(call SAVE_STAGE,3_6_place_repair_timing,placed)
	$(STAGE_REPORT) --stage place
	$(call STAMP,place,$(PLACE_KEY))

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

# Abstract for the level above: LEF and one timing view per corner, each in a
# session of its own. VIEW_ODB names the database; STAGE_NAME says which.
WRITE_VIEWS = @mkdir -p $(LEVEL_BUILD)/views && for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(call CORNER_LIBS,slow)" ;; \
	    typical) libs="$(call CORNER_LIBS,typical)" ;; \
	    fast) libs="$(call CORNER_LIBS,fast)" ;; \
	  esac; \
	  LPM_VIEWS=1 LEVEL=$(LEVEL) CORNER_NAME=$$corner ODB=$(1) STAGE_NAME=$(2) \
	  SDC=$(LEVEL_SDC) OUT_DIR=$(LEVEL_BUILD)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS="$$libs $(MACRO_LIBS)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_views.tcl > $(LEVEL_BUILD)/views/$$corner.log 2>&1 \
	  || { tail -20 $(LEVEL_BUILD)/views/$$corner.log; exit 1; }; \
	  grep '^write_views' $(LEVEL_BUILD)/views/$$corner.log; \
	done

$(LEVEL)-views-placed: $(STAMPS)/place.key
	rm -f $(STAMPS)/views.key
	$(call WRITE_VIEWS,$(ORFS_RESULTS)/3_6_place_repair_timing.odb,placed)

$(LEVEL)-clean:
	rm -rf $(ORFS_WORK) $(STAMPS) $(LEVEL_BUILD)/*.def $(LEVEL_BUILD)/*.odb

# Clock tree, routing, final database and GDS of a hardened block. The top
# has stages of its own in top_backend.mk.
ifneq ($(LEVEL),lpm_top)

# Views from the routed database
$(LEVEL)-views: $(LEVEL)-views-routed

# Clock tree, then timing repair against the port budgets read again behind it
$(LEVEL)-cts: $(STAMPS)/cts.key

$(STAMPS)/cts.key: $(call stale,cts,$(CTS_KEY),$(ORFS_RESULTS)/4_cts.odb) | $(STAMPS)/place.key
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	$(ORFS) do-cts > $(LEVEL_BUILD)/cts.log 2>&1 || (tail -40 $(LEVEL_BUILD)/cts.log; exit 1)
	$(call SAVE_STAGE,4_cts,cts)
	$(STAGE_REPORT) --stage cts
	$(call STAMP,cts,$(CTS_KEY))

# Global route, judged before the detailed router starts
ROUTE_MIN_WNS ?= -20
ROUTE_MAX_OVERFLOW ?= 0
$(LEVEL)-grt: $(STAMPS)/grt.key

$(STAMPS)/grt.key: $(call stale,grt,$(GRT_KEY),$(ORFS_RESULTS)/5_1_grt.odb) | $(STAMPS)/cts.key
	$(ORFS) do-5_1_grt > $(LEVEL_BUILD)/grt.log 2>&1 || (tail -40 $(LEVEL_BUILD)/grt.log; exit 1)
	cp $(ORFS_RESULTS)/5_1_grt.odb $(LEVEL_BUILD)/$(LEVEL)_grt.odb
	$(STAGE_REPORT) --stage grt
	$(call STAMP,grt,$(GRT_KEY))

# Detailed route and filler cells, only from a global route with at most
# ROUTE_MAX_OVERFLOW tracks of overflow and within ROUTE_MIN_WNS ps of the clock
$(LEVEL)-route: $(STAMPS)/route.key

$(STAMPS)/route.key: $(call stale,route,$(ROUTE_KEY),$(ORFS_RESULTS)/5_route.odb) | $(STAMPS)/grt.key
	$(STAGE_REPORT) --stage grt --max-overflow $(ROUTE_MAX_OVERFLOW) --min-wns $(ROUTE_MIN_WNS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LEVEL_BUILD)/route.log 2>&1 \
	  || (tail -40 $(LEVEL_BUILD)/route.log; exit 1)
	$(call SAVE_STAGE,5_route,routed)
	$(STAGE_REPORT) --stage route
	$(call STAMP,route,$(ROUTE_KEY))

# Final database, netlist and parasitics, then the GDS
$(LEVEL)-final: $(STAMPS)/final.key

$(STAMPS)/final.key: $(call stale,final,$(FINAL_KEY),$(ORFS_RESULTS)/6_final.gds) | $(STAMPS)/route.key
	$(ORFS) do-finish > $(LEVEL_BUILD)/final.log 2>&1 || (tail -40 $(LEVEL_BUILD)/final.log; exit 1)
	$(ORFS) do-gds > $(LEVEL_BUILD)/gds.log 2>&1 || (tail -40 $(LEVEL_BUILD)/gds.log; exit 1)
	$(call SAVE_STAGE,6_final,final)
	cp $(ORFS_RESULTS)/6_final.v $(LEVEL_BUILD)/$(LEVEL)_final.v
	cp $(ORFS_RESULTS)/6_final.spef $(LEVEL_BUILD)/$(LEVEL)_final.spef
	cp $(ORFS_RESULTS)/6_final.gds $(LEVEL_BUILD)/$(LEVEL).gds
	$(STAGE_REPORT) --stage final
	$(call STAMP,final,$(FINAL_KEY))

# Views, netlist, parasitics and constraints from the final database
VIEW_KEY := $(call content_key,$(VIEW_SCRIPTS) $(LEVEL_SDC),$(FINAL_KEY) views)
$(LEVEL)-views-routed: $(STAMPS)/views.key

$(STAMPS)/views.key: $(call stale,views,$(VIEW_KEY),$(LEVEL_BUILD)/views/$(LEVEL)_fast.lib) | $(STAMPS)/final.key
	$(call WRITE_VIEWS,$(ORFS_RESULTS)/6_final.odb,routed)
	cp $(ORFS_RESULTS)/6_final.v $(LEVEL_BUILD)/views/$(LEVEL).v
	$(call STAMP,views,$(VIEW_KEY))

# Time the final database on sign-off's parasitics of the final DEF
include tools/final_timing.mk
STA_RC := build/signoff/$(LEVEL)-rc
STA_DIR := $(LEVEL_BUILD)/sta
$(LEVEL)-sta:
	@test -f $(LEVEL_BUILD)/$(LEVEL)_final.def || { echo "$(LEVEL)-sta: run $(LEVEL)-final first"; exit 1; }
	signoff run signoff/$(LEVEL).toml --only parasitics -j $(THREADS) --out $(STA_RC) > $(LEVEL_BUILD)/sta_rc.log 2>&1 \
	  || (tail -20 $(LEVEL_BUILD)/sta_rc.log; exit 1)
	$(call FINAL_TIMING,$(LEVEL),$(LEVEL_BUILD)/$(LEVEL)_final.odb,$(STA_RC),$(STA_DIR),$(MACRO_LIBS))
	$(STAGE_REPORT) --stage sta --reports $(STA_DIR) --database $(LEVEL_BUILD)/$(LEVEL)_final.odb

# Insertion and skew at the slow and fast corners, a session each; CLOCK_STAGE picks the database
CLOCK_STAGE ?= final
$(LEVEL)-clock-report:
	@status=0; for corner in slow fast; do \
	  ODB=$(LEVEL_BUILD)/$(LEVEL)_$(CLOCK_STAGE).odb SDC=$(LEVEL_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=$$corner \
	  LIBS="$$(if [ $$corner = slow ]; then echo $(call CORNER_LIBS,slow); else echo $(call CORNER_LIBS,fast); fi) $(MACRO_LIBS)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/clock_report.tcl \
	    > $(LEVEL_BUILD)/clock_$(CLOCK_STAGE)_$$corner.rpt 2>&1 || status=1; \
	  grep -A12 '^=== summary' $(LEVEL_BUILD)/clock_$(CLOCK_STAGE)_$$corner.rpt || tail -5 $(LEVEL_BUILD)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done; exit $$status

# Figures of every stage that has run
$(LEVEL)-stages:
	@for stage in place cts grt route final; do $(STAGE_REPORT) --stage $$stage --quiet-missing || exit 1; done
	@$(STAGE_REPORT) --stage sta --reports $(STA_DIR) --database $(LEVEL_BUILD)/$(LEVEL)_final.odb --quiet-missing

else

$(LEVEL)-views: $(LEVEL)-views-placed

endif
