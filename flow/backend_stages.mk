# STAGES AFTER PLACEMENT
# Each stage is stamped like the earlier ones, and a section of flow/backend.mk counts
# as a section of flow/config.mk does. Reports and logs of the ECO and the views are
# in the eco variant.
# Detailed routes run alone, on 12 threads and about 30 GB; every other stage runs on NUM_CORES.
ROUTE_CORES ?= 12
REPORT_CORNERS := slow typical fast
ECO_MODES := func shift
backend_section = $(firstword $(shell $(subst flow/config.mk,flow/backend.mk,$(call section,$(1))) | sha256sum))

CTS_HASH := $(call hash,flow/pre_cts.tcl flow/cts.tcl flow/clock_groups.tcl,,$(PLACE_HASH) $(call backend_section,CTS))
GLOBALROUTE_HASH := $(call hash,flow/route.tcl,ROUTE,$(CTS_HASH) $(call backend_section,ROUTING))
ROUTE_HASH := $(call hash,flow/detail_route.tcl,,$(GLOBALROUTE_HASH))
FINAL_HASH := $(call hash,flow/final.tcl flow/final_timing.tcl scripts/clock_report.tcl \
  scripts/bus_report.tcl constraints/kv_slice.func.sdc,,$(ROUTE_HASH) $(call backend_section,FINAL REPORTS))
ECO_HASH := $(call hash,flow/eco.tcl flow/eco_check.tcl eco/wire_copy.tcl eco/fill_keep.tcl \
  flow/clock_groups.tcl constraints/kv_slice.shift.sdc,,\
  $(FINAL_HASH) $(call backend_section,ECO))
ECO_MAX_ROUNDS := $(shell sed -n 's/^export ECO_MAX_ROUNDS = //p' flow/backend.mk)

# Clock report at each corner and bus report of a variant's final database, side by side,
# each a session of its own. A clock report that fails does not stop the stage: make
# clock-check judges the reports. The bus report must finish.
define layout_reports
	for corner in $(REPORT_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_CORNER=$$corner \
	    CLOCK_DB=6_final.odb RUN_LOG_NAME_STEM=6_clock_$$corner > /dev/null || true & \
	done; \
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/bus_report.tcl BUS_DB=6_final.odb \
	  RUN_LOG_NAME_STEM=6_bus; status=$$?; wait; exit $$status
endef

.PHONY: cts globalroute route final eco
cts: $(STAMPS)/cts.$(CTS_HASH)
globalroute: $(STAMPS)/globalroute.$(GLOBALROUTE_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)

# The placement-level congestion check stands as grt where the Makefile has one, and
# routing waits for it.
ifndef GRT_HASH
.PHONY: grt
grt: globalroute
endif

# Report metrics are left out: report_checks from scan_en, which gates the clock ahead of
# the reference register, need not end.
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	$(ORFS) do-cts SKIP_REPORT_METRICS=1
	rm -f $(STAMPS)/cts.* && touch $@

$(STAMPS)/globalroute.$(GLOBALROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH) $(if $(GRT_HASH),$(STAMPS)/grt.$(GRT_HASH))
	rm -f $(REPORTS)/congestion.rpt
	$(ORFS) do-5_1_grt SKIP_REPORT_METRICS=1
	rm -f $(STAMPS)/globalroute.* && touch $@

# Detailed routing runs alone, on ROUTE_CORES threads.
$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/globalroute.$(GLOBALROUTE_HASH)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES) \
	  SKIP_REPORT_METRICS=1
	rm -f $(STAMPS)/route.* && touch $@

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	$(ORFS) do-final do-gds SKIP_REPORT_METRICS=1
	$(call layout_reports,base)
	rm -f $(STAMPS)/final.* && touch $@

# ECO ROUNDS
# Round N runs in the variant ecoN from the final database and extraction of round N-1
# (round 1 from the base), then the final report extracts it and flow/eco_check.tcl
# reads that extraction in each mode at each corner, one session each, side by side.
# A round that leaves no setup, hold, slew, capacitance or fanout miss ends the loop,
# and the variant eco becomes a link to it; no clean round within ECO_MAX_ROUNDS fails
# the stage, and so does a check that does not run. A round that has run, with its
# checks, is stamped and not run again.
# Rounds of a variant family: $(1) is its name (ecoN variants, linked as $(1) once clean),
# $(2) the stamp hash, $(3) the settings of round 1 and $(4) those of every round.
define eco_rounds
	@[ -n "$(ECO_MAX_ROUNDS)" ] || { echo "$(1): no ECO_MAX_ROUNDS in flow/backend.mk"; exit 1; }
	[ -e $(STAMPS)/$(1)1.$(2) ] || rm -f $(STAMPS)/$(1)[0-9]*.*
	from=; clean=0; \
	for round in $$(seq 1 $(ECO_MAX_ROUNDS)); do \
	  variant=$(1)$$round; checks=$(BUILD)/reports/asap7/kv_slice/$$variant; \
	  if [ $$round = 1 ]; then settings="$(3)"; else settings="ECO_FROM_DIR=$(BUILD)/results/asap7/kv_slice/$$from"; fi; \
	  if [ ! -e $(STAMPS)/$$variant.$(2) ]; then \
	    $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl $$settings $(4) ECO_ROUND=$$round \
	      RUN_LOG_NAME_STEM=7_eco NUM_CORES=$(ROUTE_CORES) || exit 1; \
	    $(ORFS) FLOW_VARIANT=$$variant do-6_report SKIP_REPORT_METRICS=1 || exit 1; \
	    pids=; \
	    for mode in $(ECO_MODES); do for corner in $(REPORT_CORNERS); do \
	      rm -f $$checks/7_check_$${mode}_$$corner.rpt; \
	      $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl NUM_CORES=1 \
	        ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner \
	        ECO_CHECK_REPORT=$$checks/7_check_$${mode}_$$corner.rpt \
	        RUN_LOG_NAME_STEM=7_check_$${mode}_$$corner > /dev/null & pids="$$pids $$!"; \
	    done; done; \
	    for pid in $$pids; do wait $$pid || { echo "$(1): a check of $$variant did not run"; exit 1; }; done; \
	    touch $(STAMPS)/$$variant.$(2); \
	  fi; \
	  misses=0; \
	  for mode in $(ECO_MODES); do for corner in $(REPORT_CORNERS); do \
	    report=$$checks/7_check_$${mode}_$$corner.rpt; \
	    [ -f $$report ] || { echo "$(1): no check report $$report"; exit 1; }; \
	    cat $$report; grep -qx "eco check $$mode $$corner: clean" $$report || misses=1; \
	  done; done; \
	  if [ $$misses = 0 ]; then clean=$$round; break; fi; \
	  from=$$variant; \
	done; \
	if [ $$clean = 0 ]; then echo "$(1): no clean round in $(ECO_MAX_ROUNDS)"; exit 1; fi; \
	echo "$(1): round $$clean is clean"; \
	for folder in results reports logs objects; do \
	  rm -rf $(BUILD)/$$folder/asap7/kv_slice/$(1); ln -s $(1)$$clean $(BUILD)/$$folder/asap7/kv_slice/$(1); \
	done
	$(ORFS) FLOW_VARIANT=$(1) do-gds
	$(call layout_reports,$(1))
endef

$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/final.$(FINAL_HASH)
	$(call eco_rounds,eco,$(ECO_HASH),ECO_FROM_DIR=$(BUILD)/results/asap7/kv_slice/base)
	rm -f $(STAMPS)/eco.* && touch $@

