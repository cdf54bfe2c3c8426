# Tools that the checks need

REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck signoff verilator yosys openroad

.PHONY: tools-check

tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	  path=$$(command -v $$tool) || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	  echo "tools-check: $$tool at $$path"; \
	done

# Last netlist of a level's flow against its RTL
.PHONY: equivalence-final

equivalence-final:
	$(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck-placed LEVEL=$(LEVEL) \
	  ODB=build/$(LEVEL)/$(LEVEL)_final.odb
