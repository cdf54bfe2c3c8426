# ECO revision of the top: synthesis, layout and checks

# The routed base and the slice come from ECO_BASE, the project's own build
# unless it is pointed at another one
ECO_BASE ?= build
ECO_THREADS ?= 4
ECO_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
ECO_LAYPNR ?= $(shell command -v laypnr)
ECO_PLATFORM := $(ECO_FLOW_HOME)/platforms/asap7
ECO_LIB_DIR := $(ECO_PLATFORM)/lib/NLDM

ECO_BASE_ODB := $(ECO_BASE)/lpm_top/lpm_top_final.odb
ECO_BASE_NETLIST := $(ECO_BASE)/lpm_top/6_final.v
ECO_SLICE_VIEWS := $(ECO_BASE)/lpm_slice/views
ECO_SLICE_LIB := $(ECO_SLICE_VIEWS)/lpm_slice_slow.lib
ECO_SLICE_GDS := $(ECO_BASE)/lpm_slice/lpm_slice.gds
ECO_SLICE_ODB := $(ECO_BASE)/lpm_slice/lpm_slice_final.odb

ECO_SYNTH := build/eco/synth
ECO_FILES := $(ECO_SYNTH)/files.f
ECO_LAYOUT := build/eco/layout
ECO_FINAL := $(ECO_LAYOUT)/lpm_top_eco_final
ECO_GDS := $(ECO_LAYOUT)/lpm_top_eco.gds
ECO_CHECKS := build/eco/checks

# Slow-corner libraries as the top's flow reads them
ECO_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ECO_LIBS := $(ECO_CELL_LIBS) $(ECO_SLICE_LIB) $(ECO_LIB_DIR)/fakeram_256x128.lib

.PHONY: eco-files eco-synth eco-layout eco-gds eco-equivalence eco-scan-flush eco-signoff \
  eco-points-fault eco-equivalence-fault eco-checks

# File list of the patched RTL, with paths into the tree
eco-files: eco-tree
	mkdir -p $(ECO_SYNTH)
	sed 's|^rtl/|$(ECO_TREE)/rtl/|' $(ECO_TREE)/rtl/lpm_top.f > $(ECO_FILES)

# Synthesis of the patched RTL through the top's own flow target, for the
# sign-off's comparison with the ECO netlist
eco-synth: eco-files
	@test -f $(ECO_SLICE_LIB) || { echo "eco-synth: no slice views in $(ECO_SLICE_VIEWS)"; exit 1; }
	$(MAKE) --no-print-directory -f tools/flow.mk lpm_top-synth LEVEL=lpm_top RTL_COMMIT= \
	  LEVEL_FILES=$(ECO_FILES) LEVEL_BUILD=build/eco STAMPS=$(ECO_SYNTH)/stamps \
	  THREADS=$(ECO_THREADS) MACRO_LIBS=$(ECO_SLICE_LIB)
	@test -s $(ECO_SYNTH)/lpm_top.v && echo "eco-synth: wrote $(ECO_SYNTH)/lpm_top.v"

# The ECO script on the routed base, then the GDS
eco-layout:
	@test -f $(ECO_BASE_ODB) || { echo "eco-layout: no routed base $(ECO_BASE_ODB)"; exit 1; }
	@test -f $(ECO_BASE_NETLIST) || { echo "eco-layout: no base netlist $(ECO_BASE_NETLIST)"; exit 1; }
	@test -f $(ECO_SLICE_LIB) || { echo "eco-layout: no slice views in $(ECO_SLICE_VIEWS)"; exit 1; }
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	python3 eco/eco_points.py --netlist $(ECO_BASE_NETLIST) $(addprefix --lib ,$(ECO_LIBS)) \
	  --out $(ECO_LAYOUT)/points.tcl > $(ECO_LAYOUT)/points.log 2>&1 || { cat $(ECO_LAYOUT)/points.log; exit 1; }
	grep -E 'compared|line grant' $(ECO_LAYOUT)/points.log
	BASE_ODB=$(ECO_BASE_ODB) POINTS=$(ECO_LAYOUT)/points.tcl SDC=constraints/lpm_top_func.sdc \
	  LIBS="$(ECO_LIBS)" PLATFORM_DIR=$(ECO_PLATFORM) OUT_PREFIX=$(ECO_FINAL) \
	  $(ECO_LAYPNR) -exit -no_init -threads $(ECO_THREADS) eco/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep -E '^eco.tcl: ([0-9]|slack)|^worst slack|^tns' $(ECO_LAYOUT)/eco.log
	grep 'Number of violations' $(ECO_LAYOUT)/eco.log | tail -1
	$(MAKE) --no-print-directory eco-gds

# GDS with the slices merged in, by the flow's own merge step as for the base
ECO_GDS_WORK := $(abspath $(ECO_LAYOUT)/orfs)
ECO_GDS_RESULTS := $(ECO_GDS_WORK)/results/asap7/lpm_top/base
ECO_GDS_LOGS := $(ECO_GDS_WORK)/logs/asap7/lpm_top/base

eco-gds:
	@test -f $(ECO_FINAL).def || { echo "eco-gds: run eco-layout first"; exit 1; }
	@test -f $(ECO_SLICE_GDS) || { echo "eco-gds: no slice layout $(ECO_SLICE_GDS)"; exit 1; }
	rm -rf $(ECO_GDS_WORK) && mkdir -p $(ECO_GDS_RESULTS) $(ECO_GDS_LOGS)
	cp $(ECO_FINAL).def $(ECO_GDS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(ECO_FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/lpm_top/config.mk) \
	  WORK_HOME=$(ECO_GDS_WORK) FLOW_HOME=$(ECO_FLOW_HOME) OPENROAD_EXE=$(ECO_LAYPNR) NUM_CORES=$(ECO_THREADS) \
	  SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) TOP_BUILD_DIR=$(abspath $(ECO_LAYOUT)) \
	  ADDITIONAL_GDS=$(abspath $(ECO_SLICE_GDS)) do-gds > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/gds.log; exit 1; }
	cp $(ECO_GDS_RESULTS)/6_final.gds $(ECO_GDS)
	@echo "eco-gds: wrote $(ECO_GDS)"

# The check of the mask points must fail with one grant left unmasked
eco-points-fault:
	@test -f $(ECO_LAYOUT)/points.tcl || { echo "eco-points-fault: run eco-layout first"; exit 1; }
	point=$$(awk '/eco_grant_roots/ { getline; gsub(/[{}]/, ""); print $$2; exit }' $(ECO_LAYOUT)/points.tcl); \
	if python3 eco/eco_points.py --netlist $(ECO_BASE_NETLIST) $(addprefix --lib ,$(ECO_LIBS)) \
	  --out $(ECO_LAYOUT)/points_fault.tcl --leave-out $$point > $(ECO_LAYOUT)/points_fault.log 2>&1; then \
	  echo "eco-points-fault: the check passed with $$point unmasked"; exit 1; fi
	grep -E 'leaving|differ' $(ECO_LAYOUT)/points_fault.log | head -4
	@echo "eco-points-fault: the check fails with a grant unmasked, as it must"

# ECO netlist against the patched RTL, scan taken out as for the base
eco-equivalence: eco-files
	@test -f $(ECO_FINAL).odb || { echo "eco-equivalence: run eco-layout first"; exit 1; }
	$(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck-placed LEVEL=lpm_top RTL_COMMIT= \
	  LEVEL_FILES=$(ECO_FILES) EQ_DIR=$(ECO_CHECKS) EQ_THREADS=$(ECO_THREADS) \
	  ODB=$(ECO_FINAL).odb MACRO_LIBS=$(ECO_SLICE_LIB)

# The ECO netlist against the base RTL must fail
eco-equivalence-fault:
	@test -f $(ECO_FINAL).odb || { echo "eco-equivalence-fault: run eco-layout first"; exit 1; }
	@if $(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck-placed LEVEL=lpm_top RTL_COMMIT= \
	  LEVEL_FILES=rtl/lpm_top.f EQ_DIR=$(ECO_CHECKS)/base_rtl EQ_THREADS=$(ECO_THREADS) \
	  ODB=$(ECO_FINAL).odb MACRO_LIBS=$(ECO_SLICE_LIB); then \
	  echo "eco-equivalence-fault: the ECO netlist passed against the base RTL"; exit 1; fi
	@grep -q 'NOT EQUIVALENT' $(ECO_CHECKS)/base_rtl/eq_placed/summary.txt \
	  || { echo "eco-equivalence-fault: the proof did not end in a difference"; exit 1; }
	@echo "eco-equivalence-fault: the ECO netlist differs from the base RTL, as it must"

# Shift through every chain of the ECO layout, the five new flops included
eco-scan-flush:
	@test -f $(ECO_FINAL).odb || { echo "eco-scan-flush: run eco-layout first"; exit 1; }
	$(MAKE) --no-print-directory -f tools/scan_flush.mk scan-flush LEVEL=lpm_top \
	  EQ_DIR=$(ECO_CHECKS) FLUSH_THREADS=$(ECO_THREADS) ODB=$(ECO_FINAL).odb \
	  SLICE_ODB=$(ECO_SLICE_ODB) MACRO_LIBS=$(ECO_SLICE_LIB)

# Whole sign-off run of the ECO layout
eco-signoff: eco-design eco-synth
	@test -f $(ECO_GDS) || { echo "eco-signoff: run eco-layout first"; exit 1; }
	signoff run signoff/lpm_top_eco.toml -D base=$(ECO_BASE) -j $(ECO_THREADS)

# The project's own checks of the ECO layout, as on the base: scan flush,
# clock report and flat timing across both levels on sign-off's parasitics,
# the four-state reset check of the patched RTL and its netlist, the SLVT
# share, and the count of cells that the script added and moved. Every check
# runs even after another has failed.
ECO_RC := build/signoff/lpm_top_eco-rc
ECO_TIMING := $(ECO_CHECKS)/timing
ECO_CHANGE_LIMIT := 300
ECO_OWN_CHECKS := eco-check-count eco-scan-flush eco-check-timing eco-check-reset eco-check-slvt

.PHONY: $(ECO_OWN_CHECKS)
eco-checks:
	@test -f $(ECO_FINAL).odb || { echo "eco-checks: run eco-layout first"; exit 1; }
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS)
	@echo "eco-checks: PASS"

eco-check-count:
	@line=$$(grep -E '^eco.tcl: [0-9]+ cells added, [0-9]+ base cells moved' $(ECO_LAYOUT)/eco.log) \
	  || { echo "eco-checks: no count of added and moved cells in $(ECO_LAYOUT)/eco.log"; exit 1; }; \
	added=$$(echo "$$line" | awk '{ print $$2 }'); moved=$$(echo "$$line" | awk '{ print $$5 }'); \
	echo "eco-checks: $$added cells added and $$moved base cells moved, at most $(ECO_CHANGE_LIMIT) allowed"; \
	test $$((added + moved)) -le $(ECO_CHANGE_LIMIT)

eco-check-timing:
	@mkdir -p $(ECO_CHECKS)
	signoff run signoff/lpm_top_eco.toml -D base=$(ECO_BASE) --only parasitics -j $(ECO_THREADS) \
	  --out $(ECO_RC) > $(ECO_CHECKS)/parasitics.log 2>&1 || { tail -20 $(ECO_CHECKS)/parasitics.log; exit 1; }
	@test -s $(ECO_RC)/parasitics/SS.spef || { echo "eco-checks: no parasitics in $(ECO_RC)"; exit 1; }
	mkdir -p $(ECO_TIMING)
	$(MAKE) --no-print-directory -k -f tools/top_backend.mk top-clock-report-flat top-flat-timing \
	  THREADS=$(ECO_THREADS) TOP_BUILD=$(ECO_TIMING) SLICE_BUILD=$(ECO_BASE)/lpm_slice SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
	  FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF=$(ECO_RC)/parasitics/SS.spef

eco-check-reset: eco-files
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-x RESET_DIR=$(ECO_CHECKS)/reset \
	  RESET_RTL="$$(grep -Ev '^[[:space:]]*(//|#|$$)' $(ECO_FILES) | tr '\n' ' ')" \
	  NETLIST=$(ECO_SYNTH)/lpm_top.v SLICE_NETLIST=$(ECO_BASE)/lpm_slice/synth/lpm_slice.v

eco-check-slvt:
	python3 scripts/slvt_share.py $(ECO_FINAL).v --limit 32
