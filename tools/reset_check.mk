# Four-state reset check of the top

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
RESET_THREADS ?= 3
RESET_DIR ?= build/verif/reset
RESET_BENCH := tb/reset_x_tb.sv
GATE_BENCH := tb/reset_gate_x_tb.sv
RESET_RTL = $(shell grep -Ev '^[[:space:]]*(//|#|$$)' rtl/lpm_top.f)
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
RTL_CELLS := tb/models/clock_gate_cell.sv
CELL_DIR := $(RESET_DIR)/cells

# Netlists, run only when NETLIST names the top's
NETLIST ?=
SLICE_NETLIST ?= build/lpm_slice/synth/lpm_slice.v

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-fault reset-gate-rtl reset-gate-netlist reset-gate-fault \
  reset-gate-extra-fault
.DEFAULT_GOAL := reset-x

reset-x: reset-x-rtl reset-gate-rtl $(if $(NETLIST),reset-x-netlist reset-gate-netlist)

# Simulate from X, pass on the bench's verdict and the simulator's exit
# The arguments are the log, the run's name, the files, the bench and the
# bench's verdict line without PASS or FAIL.
RESET_SIM = $(POPPY) sim --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --timescale 1ns/1ps

define reset_run
@mkdir -p $(dir $(1))
@start=$$(date +%s%N); \
$(RESET_SIM) --top $(4) $(3) > $(1) 2>&1; code=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep -E '^(reset( gate)?:|ERROR)' $(1) | head -n 16; \
printf 'reset check %s: simulator exit %d in %d.%d s\n' "$(2)" $$code $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)); \
if [ $$code -eq 0 ] && grep -q '^$(5) PASS' $(1) && ! grep -q -e '^$(5) FAIL' -e '^ERROR' $(1); then \
  echo "reset check $(2): PASS"; else echo "reset check $(2): FAIL, log in $(1)"; false; fi
endef

reset-x-rtl:
	@test -s $(KIT_RAM) || { echo "reset check: missing $(KIT_RAM)"; exit 1; }
	$(call reset_run,$(RESET_DIR)/rtl.log,rtl,$(KIT_RAM) $(RTL_CELLS) $(RESET_RTL) $(RESET_BENCH),reset_x_tb,RESET X CHECK)

# Check the enable of every clock gate after each reset
# The bench takes the number of gates that the design holds at the top and
# in a slice from the parameters of lpm_pkg, compares it with the gates that
# it finds, and lists the gates whose enable was unknown in
# gate_rtl_unknown.txt (gate_netlist_unknown.txt for the netlists).
reset-gate-rtl:
	@test -s $(KIT_RAM) || { echo "reset check: missing $(KIT_RAM)"; exit 1; }
	$(call reset_run,$(RESET_DIR)/gate_rtl.log,gates rtl,$(KIT_RAM) $(RTL_CELLS) $(RESET_RTL) $(GATE_BENCH) \
	  +unknown_gates=$(RESET_DIR)/gate_rtl_unknown.txt,reset_gate_x_tb,RESET GATE CHECK)

# Cell models of every threshold flavour
# The kit models only RVT cells, so the LVT and SLVT ones are renamed copies. The
# UDPs are kept once, in a file read first.
CELL_MODELS := $(CELL_DIR)/primitives.v $(foreach vt,R L SL,$(CELL_DIR)/cells_$(vt).v)

$(CELL_MODELS): $(wildcard $(KIT_CELLS)/*.v)
	@test -d $(KIT_CELLS) || { echo "reset check: missing cell models in $(KIT_CELLS)"; exit 1; }
	@mkdir -p $(CELL_DIR)
	cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v | awk '/^primitive/ { split($$2, word, "[ (]"); take = !(word[1] in seen); \
	  seen[word[1]] = 1 } take { print } /^endprimitive/ { take = 0 }' > $(CELL_DIR)/primitives.v
	for vt in R L SL; do \
	  cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELLS)/empty.v \
	    | awk '/^primitive/ { udp = 1 } !udp { print } /^endprimitive/ { udp = 0 }' \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(CELL_DIR)/cells_$$vt.v; \
	done

reset-x-netlist: $(CELL_MODELS)
	@for file in $(NETLIST) $(SLICE_NETLIST) $(KIT_RAM); do \
	  test -s $$file || { echo "reset check: missing $$file"; exit 1; }; done
	$(call reset_run,$(RESET_DIR)/netlist.log,netlist,-nospecify $(CELL_MODELS) $(KIT_RAM) $(SLICE_NETLIST) $(NETLIST) \
	  $(RESET_BENCH),reset_x_tb,RESET X CHECK)

# Count the netlists' gates from their text for the bench to compare
# Without NETLIST the top runs as RTL around the slice netlists, and its gates
# are those of the RTL.
GATE_TOP = $(if $(NETLIST),$(filter %/lpm_pkg.sv,$(RESET_RTL)) $(NETLIST),$(filter-out %/lpm_slice.sv,$(RESET_RTL)))
GATE_COUNTS := $(RESET_DIR)/netlist_gates.f

reset-gate-netlist: $(CELL_MODELS)
	@for file in $(NETLIST) $(SLICE_NETLIST) $(KIT_RAM); do \
	  test -s $$file || { echo "reset check: missing $$file"; exit 1; }; done
	@mkdir -p $(RESET_DIR)
	@slice=$$(python3 scripts/clock_gate_count.py --module lpm_slice --list $(RESET_DIR)/slice_gates.txt \
	  $(SLICE_NETLIST)) || exit 1; \
	printf '+netlist_slice_gates=%s\n' $$slice > $(GATE_COUNTS); \
	echo "reset check: $$slice gates in $(SLICE_NETLIST)"
	$(if $(NETLIST),@top=$$(python3 scripts/clock_gate_count.py --module lpm_top --list $(RESET_DIR)/top_gates.txt \
	  $(NETLIST)) || exit 1; \
	printf '+netlist_top_gates=%s\n' $$top >> $(GATE_COUNTS); \
	echo "reset check: $$top gates in $(NETLIST)")
	$(call reset_run,$(RESET_DIR)/gate_netlist.log,gates netlist,-nospecify $(CELL_MODELS) $(KIT_RAM) $(SLICE_NETLIST) \
	  $(GATE_TOP) $(GATE_BENCH) -f $(GATE_COUNTS) +unknown_gates=$(RESET_DIR)/gate_netlist_unknown.txt \
	  ,reset_gate_x_tb,RESET GATE CHECK)

# Drop the reset of the update engine's busy flag in a copy of the RTL, which must fail
# The ready register lost its own reset term at the RTL freeze, so that copy
# no longer changed anything.
FAULT_DIR := $(RESET_DIR)/fault

reset-x-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/rtl
	cp $(RESET_RTL) $(FAULT_DIR)/rtl/
	sed -i "/if (!reset_n) begin/{n;s/^\( *\)busy <= 1'b0;/\1busy <= busy;/}" $(FAULT_DIR)/rtl/lpm_update_core.sv
	@! cmp -s rtl/lpm_update_core.sv $(FAULT_DIR)/rtl/lpm_update_core.sv || { echo "reset check: no reset to remove"; exit 1; }
	@if $(MAKE) --no-print-directory -f tools/reset_check.mk reset-x-rtl RESET_DIR=$(FAULT_DIR) \
	  RESET_RTL="$(addprefix $(FAULT_DIR)/,$(RESET_RTL))"; then \
	  echo "reset check: the copy without the busy reset passed"; exit 1; fi
	@grep -q '^ERROR.*apb_prdata is 0000000X' $(FAULT_DIR)/rtl.log || { echo "reset check: the copy failed for another reason"; exit 1; }
	@echo "reset check: the copy without the busy reset fails as it must"

# Open the update engine's copy gates on the busy flag, and drop that flag's
# reset, in a copy of the RTL, which must fail on those gates alone
# The command fields' gate and the COPY_DATA_CLONES clones of the line data's
# share one enable, so every one of them must report and no other gate. Their
# number is the copy term of the design's count that the bench prints.
GATE_FAULT_DIR := $(RESET_DIR)/gate_fault
GATE_FAULT_FILE := $(GATE_FAULT_DIR)/rtl/lpm_update_core.sv
GATE_FAULT_LOG := $(GATE_FAULT_DIR)/gate_rtl.log
COPY_GATE := reset_gate_x_tb.dut.u_update_core.u_copy_gate.u_gate
COPY_CLONE = reset_gate_x_tb.dut.u_update_core.g_copy[$(1)].u_copy_gate.u_gate

reset-gate-fault:
	@rm -rf $(GATE_FAULT_DIR) && mkdir -p $(GATE_FAULT_DIR)/rtl
	cp $(RESET_RTL) $(GATE_FAULT_DIR)/rtl/
	sed -i -e 's/^\( *assign copy_enable = !reset_n || \)take;/\1busy;/' \
	  -e "/if (!reset_n) begin/{n;s/^\( *\)busy <= 1'b0;/\1busy <= busy;/}" $(GATE_FAULT_FILE)
	@grep -q 'assign copy_enable = !reset_n || busy;' $(GATE_FAULT_FILE) && grep -q 'busy <= busy;' $(GATE_FAULT_FILE) \
	  || { echo "reset check: the copy gates' enable or the busy reset was not found"; exit 1; }
	@if $(MAKE) --no-print-directory -f tools/reset_check.mk reset-gate-rtl RESET_DIR=$(GATE_FAULT_DIR) \
	  RESET_RTL="$(addprefix $(GATE_FAULT_DIR)/,$(RESET_RTL))"; then \
	  echo "reset check: the copy with the busy flag in the copy gates passed"; exit 1; fi
	@if grep -q -e '^ERROR: the gates checked differ' -e '^ERROR: .* gates were sampled in' $(GATE_FAULT_LOG) \
	  || ! test -f $(GATE_FAULT_DIR)/gate_rtl_unknown.txt; then \
	  echo "reset check: the copy failed for another reason"; exit 1; fi
	@copies=$$(sed -n 's/^reset gate: the design holds .*(.* line, \([0-9][0-9]*\) copy, .*/\1/p' $(GATE_FAULT_LOG)); \
	test -n "$$copies" || { echo "reset check: the bench gave no count of copy gates"; exit 1; }; \
	{ echo '$(COPY_GATE)'; clone=0; while [ $$clone -lt $$((copies - 1)) ]; do \
	  echo '$(call COPY_CLONE,'$$clone')'; clone=$$((clone + 1)); done; } | sort > $(GATE_FAULT_DIR)/expected_unknown.txt; \
	sort $(GATE_FAULT_DIR)/gate_rtl_unknown.txt > $(GATE_FAULT_DIR)/found_unknown.txt; \
	if ! diff $(GATE_FAULT_DIR)/expected_unknown.txt $(GATE_FAULT_DIR)/found_unknown.txt > $(GATE_FAULT_DIR)/unknown.diff; then \
	  sed -e 's/^< /reset check: copy gate with a known enable: /' -e 's/^> /reset check: unknown enable, not a copy gate: /' \
	    $(GATE_FAULT_DIR)/unknown.diff | grep '^reset check' | head -n 12; \
	  echo "reset check: the copy did not fail on the $$copies copy gates alone"; exit 1; fi; \
	echo "reset check: the copy with the busy flag in the copy gates fails on all $$copies of them alone, as it must"

# Add one clock gate to a copy of the slice netlist, which must fail on the count
# The extra gate repeats one of the slice's gates with its output open, so it
# is checked like that gate and only the count tells it apart. The check must
# find one gate more than the design holds in each slice and the slice
# netlist's text, and fail on that alone.
EXTRA_FAULT_DIR := $(RESET_DIR)/extra_fault
EXTRA_FAULT_LOG := $(EXTRA_FAULT_DIR)/gate_netlist.log

reset-gate-extra-fault:
	@test -s $(SLICE_NETLIST) || { echo "reset check: missing $(SLICE_NETLIST)"; exit 1; }
	@rm -rf $(EXTRA_FAULT_DIR) && mkdir -p $(EXTRA_FAULT_DIR)
	python3 scripts/clock_gate_count.py --module lpm_slice --add-gate $(EXTRA_FAULT_DIR)/lpm_slice.v $(SLICE_NETLIST) \
	  > /dev/null
	@if $(MAKE) --no-print-directory -f tools/reset_check.mk reset-gate-netlist RESET_DIR=$(EXTRA_FAULT_DIR) \
	  CELL_DIR=$(CELL_DIR) SLICE_NETLIST=$(EXTRA_FAULT_DIR)/lpm_slice.v; then \
	  echo "reset check: the slice netlist with one gate more passed"; exit 1; fi
	@grep -q '^ERROR: the gates checked differ from the gates of the design' $(EXTRA_FAULT_LOG) \
	  || { echo "reset check: the slice netlist with one gate more failed for another reason"; exit 1; }
	@if grep '^ERROR' $(EXTRA_FAULT_LOG) | grep -v -e '^ERROR: the gates checked differ' -e 'faults in the clock gate check'; then \
	  echo "reset check: the slice netlist with one gate more failed for another reason too"; exit 1; fi
	@design=$$(sed -n 's/^reset gate: the design holds .* and \([0-9][0-9]*\) in each slice.*/\1/p' $(EXTRA_FAULT_LOG)); \
	found=$$(sed -n 's/^reset gate: the slice netlist holds \([0-9][0-9]*\)$$/\1/p' $(EXTRA_FAULT_LOG)); \
	slices=$$(sed -n 's/^reset gate: [0-9]* gates checked, [0-9]* at the top and \([0-9 ]*\) in slices.*/\1/p' $(EXTRA_FAULT_LOG)); \
	test -n "$$design" && test -n "$$found" && test -n "$$slices" \
	  || { echo "reset check: the bench gave no counts"; exit 1; }; \
	for count in $$found $$slices; do \
	  test $$count -eq $$((design + 1)) || { echo "reset check: $(SLICE_NETLIST) holds $$((found - 1)) gates and" \
	    "the design $$design in a slice, so the one added is not the only difference"; exit 1; }; done; \
	echo "reset check: the slice netlist with one gate more ($$found, the design $$design) fails on the count, as it must"
