# ECO revision of the top

ECO := build/eco
ECO_TREE := $(ECO)/tree
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := eco/rtl.patch eco/model.patch

# Name each step's stamp after the contents of everything that the steps read,
# so that a repeated call finds its stamps and does nothing
eco_hash = $(shell find $(1) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-16)
ECO_HASH := $(call eco_hash,rtl model tb design.json designs/lpm_slice.json $(ECO_PATCHES) eco/eco_design.py \
  eco/eco.mk tools/sim.mk)
ECO_TREE_STAMP := $(ECO_STAMPS)/tree-$(ECO_HASH)
ECO_CASES_STAMP := $(ECO_STAMPS)/cases-$(ECO_HASH)
ECO_BENCH_STAMP := $(ECO_STAMPS)/bench-$(ECO_HASH)
ECO_DESIGN_STAMP := $(ECO_STAMPS)/design-$(ECO_HASH)
ECO_CROSS_STAMP := $(ECO_STAMPS)/cross-$(ECO_HASH)
ECO_CROSS := $(ECO)/cross

.PHONY: eco-tree eco-cases eco-bench eco-design eco-cross eco-diff

eco-tree: $(ECO_TREE_STAMP)
eco-cases: $(ECO_CASES_STAMP)
eco-bench: $(ECO_BENCH_STAMP)
eco-design: $(ECO_DESIGN_STAMP)
eco-cross: $(ECO_CROSS_STAMP)

# Copy the frozen sources and apply the ECO's patches, exactly and forward only
$(ECO_TREE_STAMP):
	rm -rf $(ECO_TREE) $(ECO_STAMPS)
	mkdir -p $(ECO_TREE) $(ECO_STAMPS)
	cp -r rtl model tb design.json $(ECO_TREE)/
	rm -rf $(ECO_TREE)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -p1 -N -F 0 -s --no-backup-if-mismatch -r - -d $(ECO_TREE) < $$patch \
	    || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Generate the ECO revision's cases, then check that a second generation equals them
$(ECO_CASES_STAMP): $(ECO_TREE_STAMP)
	rm -rf $(ECO_TREE)/tests/cases
	mkdir -p $(ECO_TREE)/tests/cases
	cd $(ECO_TREE) && python3 model/gen_cases.py
	cd $(ECO_TREE) && python3 model/gen_cases.py --check
	touch $@

# Run every testbench run on the patched RTL from the tree, where the testbench
# finds the ECO revision's cases
$(ECO_BENCH_STAMP): $(ECO_CASES_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_TREE) -f $(CURDIR)/tools/sim.mk bench-all SIM_BUILD=$(CURDIR)/$(ECO)/sim
	touch $@

# Design descriptions of both levels with the tree's files and cases
$(ECO_DESIGN_STAMP): $(ECO_CASES_STAMP)
	python3 eco/eco_design.py --tree $(ECO_TREE) design.json $(ECO_TREE)/design.json
	python3 eco/eco_design.py --tree $(ECO_TREE) designs/lpm_slice.json $(ECO_TREE)/designs/lpm_slice.json
	touch $@

# Run each revision's cases on the other revision's RTL, which must fail
# hot_bank, whose writes wait on a hammered bank. The base revision's cases
# come from the patched generator with the withhold turned off.
ECO_CROSS_RUN = $(MAKE) --no-print-directory -C $(ECO_CROSS)/$(1) -f $(CURDIR)/tools/sim.mk bench-all \
  SIM_BUILD=$(CURDIR)/$(ECO_CROSS)/$(1)-sim > $(ECO_CROSS)/$(1).log 2>&1; \
  grep -E '^[a-z_]+ +[0-9.]+ s  (PASS|FAIL)' $(ECO_CROSS)/$(1).log | sed 's/^/$(1): /'; \
  grep -q '^failed:.* hot_bank' $(ECO_CROSS)/$(1).log \
  || { echo "eco-cross: $(2) pass hot_bank, so the runs do not see the ECO"; exit 1; }

$(ECO_CROSS_STAMP): $(ECO_CASES_STAMP)
	rm -rf $(ECO_CROSS)
	mkdir -p $(ECO_CROSS)/patched/tests $(ECO_CROSS)/base/tests
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_CROSS)/patched/
	cd $(ECO_TREE) && python3 model/gen_cases.py --base-revision --out $(CURDIR)/$(ECO_CROSS)/patched/tests/cases
	cp -r rtl tb $(ECO_CROSS)/base/
	cp -r $(ECO_TREE)/tests/cases $(ECO_CROSS)/base/tests/
	@$(call ECO_CROSS_RUN,patched,the base revision's cases on the patched RTL)
	@$(call ECO_CROSS_RUN,base,the ECO revision's cases on the base RTL)
	touch $@

# Write the patches again from a tree whose sources were edited
ECO_DIFF = cd $(ECO) && { echo "$(2), written by make eco-diff from $(ECO_TREE) and applied by make eco-tree"; \
  for folder in $(1); do diff -ruN -x __pycache__ base/$$folder tree/$$folder; test $$? -le 1 || exit 1; done; } \
  > diff.out && sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' diff.out > $(CURDIR)/$(3)

eco-diff:
	@test -d $(ECO_TREE) || { echo "eco-diff: no $(ECO_TREE) to compare"; exit 1; }
	rm -rf $(ECO)/base
	mkdir -p $(ECO)/base
	cp -r rtl model tb $(ECO)/base/
	$(call ECO_DIFF,rtl,ECO revision of the RTL,eco/rtl.patch)
	$(call ECO_DIFF,model tb,ECO revision of the model and the testbench,eco/model.patch)
	@grep -c '^@@' eco/rtl.patch eco/model.patch | sed 's/^/eco-diff: hunks in /'
