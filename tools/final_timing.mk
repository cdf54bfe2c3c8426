# Final timing of a level in laypnr

# Name each corner by its role in the flow and by sign-off's name for its
# parasitics, and time every mode of the committed constraints
STA_CORNERS ?= slow:SS typical:TT fast:FF
STA_MODES ?= func shift
STA_SETUP := tools/final_timing_setup.tcl

# Run one session a mode and corner on the final database. Arguments: the
# level, its database, the sign-off folder that holds parasitics/<corner>.spef,
# the report folder, and the macro views, where % stands for the corner.
FINAL_TIMING = @mkdir -p $(4) && rm -f $(4)/*.rpt && sha=$$(sha256sum $(2) | cut -c1-64) && status=0 && \
  for pair in $(STA_CORNERS); do corner=$${pair%%:*}; rc=$${pair\#\#*:}; \
    for mode in $(STA_MODES); do \
      echo "$(1) sta: $$mode mode, $$corner corner"; \
      DESIGN=$(1) MODE=$$mode CORNER_NAME=$$corner ODB=$(2) DATABASE_SHA256=$$sha \
      SPEF=$(3)/parasitics/$$rc.spef SDC=constraints/$(1)_$$mode.sdc TIMER_SETUP=$(STA_SETUP) \
      LIBS="$(subst _SS_,_$${rc}_,$(SLOW_CELL_LIBS)) $(subst %,$$corner,$(5))" \
      $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/final_timing.tcl > $(4)/$${mode}_$$corner.rpt 2>&1 || status=1; \
      grep -A2 '^=== summary' $(4)/$${mode}_$$corner.rpt || tail -5 $(4)/$${mode}_$$corner.rpt; \
    done; \
  done; exit $$status
