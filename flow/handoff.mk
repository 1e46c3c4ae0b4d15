# HAND-OFF VIEWS
# Checks of the views that the views stage writes into the eco variant.
VIEWS = $(ECO_RESULTS)/views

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
	  rm -f $(ECO_REPORTS)/8_model_compare_$$corner.rpt; \
	  $(ECO) run RUN_SCRIPT=$(CURDIR)/scripts/model_compare.tcl MODEL_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=8_model_compare_$$corner > /dev/null || { echo "model-compare: $$corner failed"; exit 1; }; \
	done
	{ head -n 4 $(ECO_REPORTS)/8_model_compare_$(firstword $(REPORT_CORNERS)).rpt; \
	  for corner in $(REPORT_CORNERS); do tail -n +5 $(ECO_REPORTS)/8_model_compare_$$corner.rpt; done; \
	} > $(ECO_REPORTS)/8_model_compare.rpt
	cat $(ECO_REPORTS)/8_model_compare.rpt
