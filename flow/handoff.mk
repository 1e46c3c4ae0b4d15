# HAND-OFF VIEWS
# The picture, the views and their checks come from the final variant: release 1.2, the
# spares and the drop patch on release 1.0.
FINAL_VARIANT := v12patch
FINAL := $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT)
FINAL_RESULTS := $(BUILD)/results/asap7/kv_slice/$(FINAL_VARIANT)
FINAL_REPORTS := $(BUILD)/reports/asap7/kv_slice/$(FINAL_VARIANT)
IMAGE_HASH := $(call hash,scripts/routed_image.tcl scripts/unit_map.py scripts/congestion.py,,$(FINAL_STAMP))
VIEWS_HASH := $(call hash,flow/views.tcl,,$(FINAL_STAMP))
VIEWS = $(FINAL_RESULTS)/views

.PHONY: image views
image: $(STAMPS)/image.$(IMAGE_HASH)
views: $(STAMPS)/views.$(VIEWS_HASH)

# Picture of the routed layout for the README, with the cells coloured by unit.
$(STAMPS)/image.$(IMAGE_HASH): $(FINAL_STAMP)
	$(FINAL) run RUN_SCRIPT=$(CURDIR)/scripts/routed_image.tcl RUN_LOG_NAME_STEM=7_routed_image \
	  FIGURE=$(BUILD)/reports/asap7/kv_slice/$(FINAL_VARIANT)/7_units.png
	cp $(BUILD)/reports/asap7/kv_slice/$(FINAL_VARIANT)/7_units.png doc/figures/kv_slice_units.png
	rm -f $(STAMPS)/image.* && touch $@

# One session for each corner and mode, side by side.
$(STAMPS)/views.$(VIEWS_HASH): $(FINAL_STAMP)
	status=0; pids=; \
	for mode in $(ECO_MODES); do for corner in $(REPORT_CORNERS); do \
	  $(FINAL) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    RUN_LOG_NAME_STEM=8_views_$${mode}_$$corner > /dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^views " $(BUILD)/logs/asap7/kv_slice/$(FINAL_VARIANT)/8_views_*.log; exit $$status
	rm -f $(STAMPS)/views.* && touch $@


.PHONY: check-abstract check-abstract-selftest model-compare

# Keep-out open on M1 to M5, the rest of the block obstructed, supply pins on M8 and M9.
check-abstract:
	python3 -B scripts/check_abstract.py $(VIEWS)/kv_slice.lef

check-abstract-selftest:
	rm -rf $(SIM)/abstract-bad && mkdir -p $(SIM)/abstract-bad
	sed -f tests/cases/abstract_obs_in_keepout.sed $(VIEWS)/kv_slice.lef > $(SIM)/abstract-bad/kv_slice.lef
	! cmp -s $(VIEWS)/kv_slice.lef $(SIM)/abstract-bad/kv_slice.lef
	! python3 -B scripts/check_abstract.py $(SIM)/abstract-bad/kv_slice.lef > $(SIM)/abstract-bad/check.log
	grep -q "FAIL  no obstruction on M1 to M5 in the keep-out \['M3 95.000 30.000 125.000 60.000'\]" \
	  $(SIM)/abstract-bad/check.log
	head -n -2 $(VIEWS)/kv_slice.lef > $(SIM)/abstract-bad/cut.lef
	! python3 -B scripts/check_abstract.py $(SIM)/abstract-bad/cut.lef > $(SIM)/abstract-bad/cut.log
	grep -q "CHECK-ABSTRACT ERROR unparsed .*no END LIBRARY" $(SIM)/abstract-bad/cut.log
	! python3 -B scripts/check_abstract.py $(SIM)/abstract-bad/missing.lef > $(SIM)/abstract-bad/missing.log
	grep -q "CHECK-ABSTRACT ERROR cannot read" $(SIM)/abstract-bad/missing.log
	@echo "check-abstract-selftest: an M3 obstruction across the keep-out, a cut-short file and a missing file fail the abstract check, as they must"

# Func timing models against the block's own timing, one session a corner. The corner
# reports are joined under the header of the first.
model-compare:
	for corner in $(REPORT_CORNERS); do \
	  rm -f $(FINAL_REPORTS)/8_model_compare_$$corner.rpt; \
	  $(FINAL) run RUN_SCRIPT=$(CURDIR)/scripts/model_compare.tcl MODEL_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=8_model_compare_$$corner > /dev/null || { echo "model-compare: $$corner failed"; exit 1; }; \
	done
	{ head -n 4 $(FINAL_REPORTS)/8_model_compare_$(firstword $(REPORT_CORNERS)).rpt; \
	  for corner in $(REPORT_CORNERS); do tail -n +5 $(FINAL_REPORTS)/8_model_compare_$$corner.rpt; done; \
	} > $(FINAL_REPORTS)/8_model_compare.rpt
	cat $(FINAL_REPORTS)/8_model_compare.rpt
