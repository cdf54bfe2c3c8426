# Four-state reset check of the top

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
RESET_THREADS ?= 3
RESET_DIR ?= build/verif/reset
RESET_BENCH := tb/reset_x_tb.sv
RESET_RTL = $(shell grep -Ev '^[[:space:]]*(//|#|$$)' rtl/lpm_top.f)
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
CELL_DIR := $(RESET_DIR)/cells

# Netlists, run only when NETLIST names the top's
NETLIST ?=
SLICE_NETLIST ?= build/lpm_slice/synth/lpm_slice.v

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-fault
.DEFAULT_GOAL := reset-x

reset-x: reset-x-rtl $(if $(NETLIST),reset-x-netlist)

# Simulate from X, pass on the bench's verdict and the simulator's exit
RESET_SIM = $(POPPY) sim --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --timescale 1ns/1ps \
  --top reset_x_tb

define reset_run
@mkdir -p $(dir $(1))
@start=$$(date +%s%N); \
$(RESET_SIM) $(3) > $(1) 2>&1; code=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep -E '^(reset:|ERROR)' $(1) | head -n 16; \
printf 'reset check %s: simulator exit %d in %d.%d s\n' $(2) $$code $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)); \
if [ $$code -eq 0 ] && grep -q '^RESET X CHECK PASS' $(1) && ! grep -q -e '^RESET X CHECK FAIL' -e '^ERROR' $(1); then \
  echo "reset check $(2): PASS"; else echo "reset check $(2): FAIL, log in $(1)"; false; fi
endef

reset-x-rtl:
	@test -s $(KIT_RAM) || { echo "reset check: missing $(KIT_RAM)"; exit 1; }
	$(call reset_run,$(RESET_DIR)/rtl.log,rtl,$(KIT_RAM) $(RESET_RTL) $(RESET_BENCH))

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
	  $(RESET_BENCH))

# Drop the reset of the request ready register in a copy of the RTL, which must fail
FAULT_DIR := $(RESET_DIR)/fault

reset-x-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/rtl
	cp $(RESET_RTL) $(FAULT_DIR)/rtl/
	sed -i "s/lookup_req_ready <= 1'b0;/lookup_req_ready <= lookup_req_ready;/" $(FAULT_DIR)/rtl/lpm_ingress.sv
	@! cmp -s rtl/lpm_ingress.sv $(FAULT_DIR)/rtl/lpm_ingress.sv || { echo "reset check: no reset to remove"; exit 1; }
	@if $(MAKE) --no-print-directory -f tools/reset_check.mk reset-x-rtl RESET_DIR=$(FAULT_DIR) \
	  RESET_RTL="$(addprefix $(FAULT_DIR)/,$(RESET_RTL))"; then \
	  echo "reset check: the copy without the ready reset passed"; exit 1; fi
	@grep -q '^ERROR.*lookup0_req_ready is x' $(FAULT_DIR)/rtl.log || { echo "reset check: the copy failed for another reason"; exit 1; }
	@echo "reset check: the copy without the ready reset fails as it must"
