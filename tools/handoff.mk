# Hand-off sets of the slice and both revisions of the top

HANDOFF_RUN ?= unnamed
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SETS ?= lpm_slice lpm_top lpm_top_eco
HANDOFF_THREADS ?= 2
HANDOFF_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
HANDOFF_LAYPNR ?= $(shell command -v laypnr)
HANDOFF_PLATFORM := $(HANDOFF_FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR := $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_SRAM_LIB := $(HANDOFF_LIB_DIR)/fakeram_256x128.lib
HANDOFF_CORNERS := slow typical fast

# Cell libraries of one corner, named as in the level flow
HANDOFF_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
HANDOFF_CELL_LIBS = $(if $(filter slow,$(1)),$(HANDOFF_SLOW_LIBS),$(subst _SS_,$(if $(filter fast,$(1)),_FF_,_TT_),$(HANDOFF_SLOW_LIBS)))

# Slice views, as the slice's flow wrote them
HANDOFF_SLICE := build/lpm_slice
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/views
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE)/lpm_slice.gds $(addprefix $(HANDOFF_SLICE_VIEWS)/,lpm_slice.lef lpm_slice.v \
  lpm_slice.sdc $(foreach corner,$(HANDOFF_CORNERS),lpm_slice_$(corner).lib lpm_slice_$(corner).spef))

# Routed database, GDS, netlist and sign-off files of each top revision
HANDOFF_ODB_lpm_top := build/lpm_top/lpm_top_final.odb
HANDOFF_GDS_lpm_top := build/lpm_top/lpm_top.gds
HANDOFF_NETLIST_lpm_top := build/lpm_top/6_final.v
HANDOFF_SIGNOFF_lpm_top := signoff/lpm_top.toml signoff/lpm_top.limits.toml signoff/lpm_top_power.toml
HANDOFF_ODB_lpm_top_eco := build/eco/layout/lpm_top_eco_final.odb
HANDOFF_GDS_lpm_top_eco := build/eco/layout/lpm_top_eco.gds
HANDOFF_NETLIST_lpm_top_eco := build/eco/layout/lpm_top_eco_final.v
HANDOFF_SIGNOFF_lpm_top_eco := signoff/lpm_top_eco.toml signoff/lpm_top.limits.toml signoff/lpm_top_power.toml

# Sign-off's parasitics of each revision's final layout: the port ECO's
# extraction of the base, and the ECO checks' extraction of the ECO revision
HANDOFF_RC_lpm_top := build/signoff/lpm_top-eco-rc/parasitics
HANDOFF_RC_lpm_top_eco := build/signoff/lpm_top_eco-rc/parasitics
HANDOFF_RC_CORNER = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# What the read-back expects of each set. Inputs without setup and hold in
# the views: scan_en, held by case analysis in the functional mode. Since
# release 1.1 the slice reads every bit of its 236-bit line_data, so no
# unread input is left.
HANDOFF_CELL_lpm_slice := lpm_slice
HANDOFF_CELL_lpm_top := lpm_top
HANDOFF_CELL_lpm_top_eco := lpm_top
HANDOFF_CLOCKS_lpm_slice := clk
HANDOFF_CLOCKS_lpm_top := clk pclk
HANDOFF_CLOCKS_lpm_top_eco := clk pclk
HANDOFF_UNCHECKED_lpm_slice := scan_en
HANDOFF_UNCHECKED_lpm_top := scan_en apb_penable
HANDOFF_UNCHECKED_lpm_top_eco := scan_en apb_penable
HANDOFF_MODES_lpm_slice := lpm_slice.sdc
HANDOFF_MODES_lpm_top := lpm_top_func.sdc lpm_top_shift.sdc
HANDOFF_MODES_lpm_top_eco := lpm_top_func.sdc lpm_top_shift.sdc
HANDOFF_OBS_lpm_slice := M1 M2 M3 M4 M5 M6
HANDOFF_OBS_lpm_top := M1 M2 M3 M4 M5 M6 M7
HANDOFF_OBS_lpm_top_eco := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_lpm_slice := M1 M2 M6
HANDOFF_SUPPLY_lpm_top := M8 M9
HANDOFF_SUPPLY_lpm_top_eco := M8 M9
# Signal pins of both top revisions stand where release 1.0's abstract put
# them, as the pin table lists; the slice's pins may move
HANDOFF_PIN_TABLE ?= flow/lpm_top/pin_table.csv
HANDOFF_PINS_lpm_slice :=
HANDOFF_PINS_lpm_top := $(HANDOFF_PIN_TABLE)
HANDOFF_PINS_lpm_top_eco := $(HANDOFF_PIN_TABLE)

# Files of a set, by its design name
HANDOFF_FILES = $(2).lef $(2).v $(HANDOFF_MODES_$(1)) MANIFEST \
  $(if $(filter lpm_slice,$(1)),$(2).gds,$(2).odb $(2).gds $(addprefix signoff/,$(notdir $(HANDOFF_SIGNOFF_$(1))))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef)

.PHONY: handoff handoff-lpm_slice handoff-lpm_top handoff-lpm_top_eco handoff-check handoff-check-lpm_slice \
  handoff-check-lpm_top handoff-check-lpm_top_eco handoff-check-fault

handoff: $(addprefix handoff-,$(HANDOFF_SETS))
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SETS))

# MANIFEST of a set: commit, tree state, run and the sources' SHA-256. Each
# word of the list is SOURCE=COPY, with COPY empty for a source not copied.
# The commit is read once, so that every set of one run names the same.
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)
HANDOFF_CHANGED := $(shell git status --porcelain 2>/dev/null | wc -l)
define HANDOFF_MANIFEST
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no git commit to name in the MANIFEST"; exit 1; }
	@{ echo "Hand-off set $(1), written by tools/handoff.mk"; \
	  echo "run: $(HANDOFF_RUN)"; \
	  echo "commit: $(HANDOFF_COMMIT)"; \
	  if [ $(HANDOFF_CHANGED) -eq 0 ]; then echo "tree: clean"; \
	  else echo "tree: dirty, $(HANDOFF_CHANGED) files changed or untracked"; fi; \
	  echo "sources, SHA-256:"; \
	  for pair in $(2); do \
	    source=$${pair%%=*}; copy=$${pair#*=}; \
	    sum=$$(sha256sum < $$source) || { echo "handoff: cannot read $$source" >&2; exit 1; }; \
	    echo "$${sum%% *}  $$source$${copy:+ (copied to $$copy)}"; \
	  done; \
	  echo "The timing views rest on the SRAM's typical-only model, so their figures are estimates."; \
	} > $(HANDOFF_DIR)/$(1)/MANIFEST
	@cat $(HANDOFF_DIR)/$(1)/MANIFEST
endef

# Slice set, copied from its views
handoff-lpm_slice:
	@for path in $(HANDOFF_SLICE_FILES) $(HANDOFF_SLICE)/lpm_slice_final.odb; do \
	  test -s $$path || { echo "handoff: lpm_slice lacks $$path"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)/lpm_slice && mkdir -p $(HANDOFF_DIR)/lpm_slice
	cp $(HANDOFF_SLICE_FILES) $(HANDOFF_DIR)/lpm_slice/
	$(call HANDOFF_MANIFEST,lpm_slice,$(HANDOFF_SLICE)/lpm_slice_final.odb= $(foreach path,$(HANDOFF_SLICE_FILES),$(path)=$(notdir $(path))))

# Top set: a session a corner writes its Liberty and SPEF, the slow one also
# the abstract; then the supply pins, the constraints of each mode and copies
define HANDOFF_TOP
	@test -n "$(HANDOFF_LAYPNR)" || { echo "handoff: laypnr is not installed"; exit 1; }
	@for path in $(HANDOFF_ODB_$(1)) $(HANDOFF_GDS_$(1)) $(HANDOFF_NETLIST_$(1)) $(HANDOFF_SIGNOFF_$(1)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/lpm_slice_$(corner).lib \
	  $(HANDOFF_RC_$(1))/$(call HANDOFF_RC_CORNER,$(corner)).spef); do \
	  test -s $$path || { echo "handoff: $(1) lacks $$path"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/signoff $(HANDOFF_WORK)/$(1)
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(call HANDOFF_CELL_LIBS,slow)"; rc=SS ;; \
	    typical) libs="$(call HANDOFF_CELL_LIBS,typical)"; rc=TT ;; \
	    fast) libs="$(call HANDOFF_CELL_LIBS,fast)"; rc=FF ;; \
	  esac; \
	  start=$$(date +%s); \
	  LPM_VIEWS=1 REVISION=$(1) CORNER_NAME=$$corner ODB=$(HANDOFF_ODB_$(1)) SDC=constraints/lpm_top_func.sdc \
	  SPEF=$(HANDOFF_RC_$(1))/$$rc.spef \
	  LIBS="$$libs $(HANDOFF_SRAM_LIB) $(HANDOFF_SLICE_VIEWS)/lpm_slice_$$corner.lib" \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) OUT_DIR=$(HANDOFF_DIR)/$(1) WORK_DIR=$(HANDOFF_WORK)/$(1) \
	  $(HANDOFF_LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl \
	    > $(HANDOFF_WORK)/$(1)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/views_$$corner.log; exit 1; }; \
	  grep '^handoff_views' $(HANDOFF_WORK)/$(1)/views_$$corner.log; \
	  echo "handoff: $(1) $$corner corner in $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/handoff_lef.py --raw $(HANDOFF_WORK)/$(1)/lpm_top.raw.lef --straps $(HANDOFF_WORK)/$(1)/lpm_top.straps \
	  --out $(HANDOFF_DIR)/$(1)/lpm_top.lef
	@for mode in func shift; do \
	  REVISION=$(1) MODE=$$mode ODB=$(HANDOFF_ODB_$(1)) SDC=constraints/lpm_top_$$mode.sdc \
	  SPEF=$(HANDOFF_DIR)/$(1)/lpm_top_slow.spef OUT=$(HANDOFF_DIR)/$(1)/lpm_top_$$mode.sdc \
	  LIBS="$(call HANDOFF_CELL_LIBS,slow) $(HANDOFF_SRAM_LIB) $(HANDOFF_SLICE_VIEWS)/lpm_slice_slow.lib" \
	  $(HANDOFF_LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/$(1)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$$mode.log; exit 1; }; \
	  grep '^handoff_sdc' $(HANDOFF_WORK)/$(1)/sdc_$$mode.log; \
	done
	cp $(HANDOFF_ODB_$(1)) $(HANDOFF_DIR)/$(1)/lpm_top.odb
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF_DIR)/$(1)/lpm_top.gds
	cp $(HANDOFF_NETLIST_$(1)) $(HANDOFF_DIR)/$(1)/lpm_top.v
	cp $(HANDOFF_SIGNOFF_$(1)) $(HANDOFF_DIR)/$(1)/signoff/
	$(call HANDOFF_MANIFEST,$(1),$(HANDOFF_ODB_$(1))=lpm_top.odb $(HANDOFF_GDS_$(1))=lpm_top.gds \
	  $(HANDOFF_NETLIST_$(1))=lpm_top.v constraints/lpm_top_func.sdc= constraints/lpm_top_shift.sdc= \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/lpm_slice_$(corner).lib= \
	  $(HANDOFF_RC_$(1))/$(call HANDOFF_RC_CORNER,$(corner)).spef=lpm_top_$(corner).spef) \
	  $(foreach path,$(HANDOFF_SIGNOFF_$(1)),$(path)=signoff/$(notdir $(path))))
endef

handoff-lpm_top:
	$(call HANDOFF_TOP,lpm_top)

handoff-lpm_top_eco:
	$(call HANDOFF_TOP,lpm_top_eco)

# Read-back of a set: its files and MANIFEST, the abstract in openroad, then
# in sta the Liberty, netlist and SPEF of each corner and each mode's SDC.
# A session passes only if it ends in a pass and its log holds no warning.
HANDOFF_SESSION = $(2) > $(1) 2>&1; status=$$?; \
  grep -h '^handoff_check\|^FAIL' $(1); \
  if [ $$status -ne 0 ] || ! tail -1 $(1) | grep -q ': passed$$'; then \
    grep -q '^FAIL' $(1) || tail -5 $(1); echo "handoff-check: FAIL in $(1)"; exit 1; fi; \
  if grep '^\[WARNING\|^\[ERROR\|^Warning\|^Error' $(1); then echo "handoff-check: FAIL, warnings in $(1)"; exit 1; fi

define HANDOFF_CHECK
	@echo "handoff-check: $(1) in $(HANDOFF_DIR)/$(1)"
	@mkdir -p $(HANDOFF_WORK)/check
	@for file in $(call HANDOFF_FILES,$(1),$(HANDOFF_CELL_$(1))); do \
	  test -s $(HANDOFF_DIR)/$(1)/$$file || { echo "handoff-check: FAIL, $(1) lacks $$file"; exit 1; }; \
	done; echo "handoff-check: $(1) has all $(words $(call HANDOFF_FILES,$(1),$(HANDOFF_CELL_$(1)))) files"
	@manifest=$(HANDOFF_DIR)/$(1)/MANIFEST; \
	grep -q '^run: .' $$manifest && grep -Eq '^commit: [0-9a-f]{40}$$' $$manifest && grep -Eq '^tree: (clean|dirty)' $$manifest \
	  || { echo "handoff-check: FAIL, $$manifest lacks the run, commit or tree state"; exit 1; }; \
	copies=$$(sed -n 's/^\([0-9a-f]\{64\}\)  .* (copied to \(.*\))$$/\1 \2/p' $$manifest); \
	[ -n "$$copies" ] || { echo "handoff-check: FAIL, $$manifest names no copied source"; exit 1; }; \
	echo "$$copies" | while read sum copy; do \
	  [ "$$(sha256sum < $(HANDOFF_DIR)/$(1)/$$copy | cut -d' ' -f1)" = $$sum ] \
	    || { echo "handoff-check: FAIL, $(1)/$$copy differs from its source in the MANIFEST"; exit 1; }; \
	done && echo "handoff-check: $(1) copies match the MANIFEST's $$(echo "$$copies" | wc -l) source hashes"
	@$(call HANDOFF_SESSION,$(HANDOFF_WORK)/check/$(1)_lef.log,\
	  SET_NAME=$(1) CELL=$(HANDOFF_CELL_$(1)) TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL_$(1)).lef \
	  VIEW_LIB=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL_$(1))_slow.lib OBS_LAYERS="$(HANDOFF_OBS_$(1))" \
	  SUPPLY_LAYERS="$(HANDOFF_SUPPLY_$(1))" PIN_TABLE=$(HANDOFF_PINS_$(1)) openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_check_lef.tcl)
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(call HANDOFF_CELL_LIBS,slow)" ;; \
	    typical) libs="$(call HANDOFF_CELL_LIBS,typical)" ;; \
	    fast) libs="$(call HANDOFF_CELL_LIBS,fast)" ;; \
	  esac; \
	  $(call HANDOFF_SESSION,$(HANDOFF_WORK)/check/$(1)_$$corner.log,\
	    SET_NAME=$(1) STEP=$$corner CELL=$(HANDOFF_CELL_$(1)) \
	    LIBS="$$libs $(HANDOFF_SRAM_LIB) $(if $(filter lpm_slice,$(1)),,$(HANDOFF_SLICE_VIEWS)/lpm_slice_$$corner.lib)" \
	    VIEW_LIB=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL_$(1))_$$corner.lib NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL_$(1)).v \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL_$(1))_$$corner.spef CLOCKS="$(HANDOFF_CLOCKS_$(1))" \
	    UNCHECKED="$(HANDOFF_UNCHECKED_$(1))" sta -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl); \
	done
	@for sdc in $(HANDOFF_MODES_$(1)); do \
	  $(call HANDOFF_SESSION,$(HANDOFF_WORK)/check/$(1)_$${sdc%.sdc}.log,\
	    SET_NAME=$(1) STEP=$$sdc CELL=$(HANDOFF_CELL_$(1)) \
	    LIBS="$(call HANDOFF_CELL_LIBS,typical) $(HANDOFF_SRAM_LIB) $(if $(filter lpm_slice,$(1)),,$(HANDOFF_SLICE_VIEWS)/lpm_slice_typical.lib)" \
	    NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_CELL_$(1)).v SDC=$(HANDOFF_DIR)/$(1)/$$sdc \
	    sta -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl); \
	done
	@echo "handoff-check: $(1) passed"
endef

handoff-check-lpm_slice:
	$(call HANDOFF_CHECK,lpm_slice)

handoff-check-lpm_top:
	$(call HANDOFF_CHECK,lpm_top)

handoff-check-lpm_top_eco:
	$(call HANDOFF_CHECK,lpm_top_eco)

handoff-check: $(addprefix handoff-check-,$(HANDOFF_SETS))
	@echo "handoff-check: $(words $(HANDOFF_SETS)) sets passed"

# Bad copies of the top set, each of which the read-back must fail for its
# own reason. The copies link to the set's files, and each replaces one file.
HANDOFF_FAULT := $(HANDOFF_DIR)/fault
HANDOFF_FAULT_CASES := spef copy lib lef pin missing
HANDOFF_FAULT_EXPECT_spef := loaded nets have no parasitics in lpm_top_slow.spef
HANDOFF_FAULT_EXPECT_copy := lpm_top/lpm_top_slow.spef differs from its source in the MANIFEST
HANDOFF_FAULT_EXPECT_lib := FAIL: read_liberty $(HANDOFF_FAULT)/lib/lpm_top/lpm_top_typical.lib
HANDOFF_FAULT_EXPECT_lef := Liberty only {lookup0_req_valid}
HANDOFF_FAULT_PIN := apb_paddr[0]
HANDOFF_FAULT_EXPECT_pin := FAIL: pin $(HANDOFF_FAULT_PIN) stands at
HANDOFF_FAULT_EXPECT_missing := lpm_top lacks lpm_top.v

# A copy of an abstract with the west pin HANDOFF_FAULT_PIN moved up by one
# M4 track, 0.048 um
define HANDOFF_MOVE_PIN
	awk -v pin='$(HANDOFF_FAULT_PIN)' -v step=0.048 'BEGIN { CONVFMT = "%.4f" } \
	  $$0 == "  PIN " pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$0 = "        RECT  " $$2 " " ($$3 + step) " " $$4 " " ($$5 + step) " ;"; moved++ } \
	  inside && $$0 == "  END " pin { inside = 0 } { print } \
	  END { if (moved != 1) { print "handoff-check-fault: pin " pin " has " moved + 0 " rectangles to move" > "/dev/stderr"; exit 1 } }' \
	  $(1) > $(2)
endef

handoff-check-fault:
	@test -s $(HANDOFF_DIR)/lpm_top/MANIFEST || { echo "handoff-check-fault: run make handoff first"; exit 1; }
	@for case in $(HANDOFF_FAULT_CASES); do \
	  rm -rf $(HANDOFF_FAULT)/$$case && mkdir -p $(HANDOFF_FAULT)/$$case/lpm_top/signoff; \
	  for file in $(call HANDOFF_FILES,lpm_top,lpm_top); do \
	    ln -s $(abspath $(HANDOFF_DIR))/lpm_top/$$file $(HANDOFF_FAULT)/$$case/lpm_top/$$file; \
	  done; \
	done
	@echo "handoff-check-fault: spef, the slow SPEF without its fifth net"
	rm $(HANDOFF_FAULT)/spef/lpm_top/lpm_top_slow.spef
	awk '/^\*D_NET/ { count++ } count == 5 { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; count++ }' \
	  $(HANDOFF_DIR)/lpm_top/lpm_top_slow.spef > $(HANDOFF_FAULT)/spef/lpm_top/lpm_top_slow.spef
	rm $(HANDOFF_FAULT)/spef/lpm_top/MANIFEST
	sum=$$(sha256sum < $(HANDOFF_FAULT)/spef/lpm_top/lpm_top_slow.spef | cut -c1-64); \
	  sed "/(copied to lpm_top_slow.spef)/ s/^[0-9a-f]\{64\}/$$sum/" $(HANDOFF_DIR)/lpm_top/MANIFEST \
	  > $(HANDOFF_FAULT)/spef/lpm_top/MANIFEST
	@echo "handoff-check-fault: copy, the same SPEF under the set's own MANIFEST"
	rm $(HANDOFF_FAULT)/copy/lpm_top/lpm_top_slow.spef
	cp $(HANDOFF_FAULT)/spef/lpm_top/lpm_top_slow.spef $(HANDOFF_FAULT)/copy/lpm_top/lpm_top_slow.spef
	@echo "handoff-check-fault: lib, the typical Liberty cut off halfway"
	rm $(HANDOFF_FAULT)/lib/lpm_top/lpm_top_typical.lib
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/lpm_top/lpm_top_typical.lib) / 2 )) $(HANDOFF_DIR)/lpm_top/lpm_top_typical.lib \
	  > $(HANDOFF_FAULT)/lib/lpm_top/lpm_top_typical.lib
	@echo "handoff-check-fault: lef, the abstract without pin lookup0_req_valid"
	rm $(HANDOFF_FAULT)/lef/lpm_top/lpm_top.lef
	awk '/^  PIN lookup0_req_valid$$/ { skip = 1 } !skip { print } skip && /^  END lookup0_req_valid$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/lpm_top/lpm_top.lef > $(HANDOFF_FAULT)/lef/lpm_top/lpm_top.lef
	@echo "handoff-check-fault: pin, the abstract with pin $(HANDOFF_FAULT_PIN) one track along the west edge"
	rm $(HANDOFF_FAULT)/pin/lpm_top/lpm_top.lef
	$(call HANDOFF_MOVE_PIN,$(HANDOFF_DIR)/lpm_top/lpm_top.lef,$(HANDOFF_FAULT)/pin/lpm_top/lpm_top.lef)
	@echo "handoff-check-fault: missing, the set without its netlist"
	rm $(HANDOFF_FAULT)/missing/lpm_top/lpm_top.v
	@for case in $(HANDOFF_FAULT_CASES); do \
	  case $$case in \
	    spef) expect="$(HANDOFF_FAULT_EXPECT_spef)" ;; \
	    copy) expect="$(HANDOFF_FAULT_EXPECT_copy)" ;; \
	    lib) expect="$(HANDOFF_FAULT_EXPECT_lib)" ;; \
	    lef) expect="$(HANDOFF_FAULT_EXPECT_lef)" ;; \
	    pin) expect="$(HANDOFF_FAULT_EXPECT_pin)" ;; \
	    missing) expect="$(HANDOFF_FAULT_EXPECT_missing)" ;; \
	  esac; \
	  log=$(HANDOFF_FAULT)/$$case.log; \
	  if $(MAKE) --no-print-directory -f tools/handoff.mk handoff-check-lpm_top HANDOFF_DIR=$(HANDOFF_FAULT)/$$case \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) > $$log 2>&1; then \
	    echo "handoff-check-fault: FAIL, the check passed the $$case copy"; exit 1; fi; \
	  grep -F "$$expect" $$log || { tail -5 $$log; echo "handoff-check-fault: FAIL, the $$case copy failed for another reason"; exit 1; }; \
	  echo "handoff-check-fault: the $$case copy failed as it must"; \
	done
