# STAGES AFTER PLACEMENT
# Each stage is stamped like the earlier ones, and a section of flow/backend.mk counts
# as a section of flow/config.mk does. Reports and logs of the ECO and the views are
# in the eco variant.
# Detailed routes run alone, on 12 threads and about 30 GB; every other stage runs on NUM_CORES.
ROUTE_CORES ?= 12
REPORT_CORNERS := slow typical fast
ECO1 := $(ORFS) FLOW_VARIANT=eco1
ECO := $(ORFS) FLOW_VARIANT=eco
backend_section = $(firstword $(shell $(subst flow/config.mk,flow/backend.mk,$(call section,$(1))) | sha256sum))

CTS_HASH := $(call hash,flow/pre_cts.tcl flow/cts.tcl flow/clock_groups.tcl,,$(PLACE_HASH) $(call backend_section,CTS))
GLOBALROUTE_HASH := $(call hash,flow/route.tcl,ROUTE,$(CTS_HASH) $(call backend_section,ROUTING))
ROUTE_HASH := $(call hash,flow/detail_route.tcl,,$(GLOBALROUTE_HASH))
FINAL_HASH := $(call hash,flow/final.tcl flow/final_timing.tcl scripts/clock_report.tcl \
  scripts/bus_report.tcl constraints/kv_slice.func.sdc,,$(ROUTE_HASH) $(call backend_section,FINAL REPORTS))
ECO1_HASH := $(call hash,flow/eco.tcl flow/clock_groups.tcl,,$(FINAL_HASH) $(call backend_section,ECO))
ECO_HASH := $(call hash,scripts/routed_image.tcl,,$(ECO1_HASH))
VIEWS_HASH := $(call hash,flow/views.tcl,,$(ECO_HASH))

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

.PHONY: cts globalroute route final eco1 eco views
cts: $(STAMPS)/cts.$(CTS_HASH)
globalroute: $(STAMPS)/globalroute.$(GLOBALROUTE_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
eco1: $(STAMPS)/eco1.$(ECO1_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
views: $(STAMPS)/views.$(VIEWS_HASH)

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

# The ECO in two rounds, each a session with one detailed route: round 1 in the variant
# eco1 from the base database, round 2 in the variant eco from round 1's final
# database and extraction.
$(STAMPS)/eco1.$(ECO1_HASH): $(STAMPS)/final.$(FINAL_HASH)
	$(ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_FROM=base ECO_ROUND=1 RUN_LOG_NAME_STEM=7_eco \
	  NUM_CORES=$(ROUTE_CORES)
	$(ECO1) do-6_report SKIP_REPORT_METRICS=1
	rm -f $(STAMPS)/eco1.* && touch $@

$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/eco1.$(ECO1_HASH)
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_FROM=eco1 ECO_ROUND=2 RUN_LOG_NAME_STEM=7_eco \
	  NUM_CORES=$(ROUTE_CORES)
	$(ECO) do-6_report do-gds SKIP_REPORT_METRICS=1
	$(call layout_reports,eco)
	$(ECO) run RUN_SCRIPT=$(CURDIR)/scripts/routed_image.tcl RUN_LOG_NAME_STEM=7_routed_image \
	  FIGURE=$(BUILD)/reports/asap7/kv_slice/eco/7_routed.png
	python3 -B scripts/shrink_png.py $(BUILD)/reports/asap7/kv_slice/eco/7_routed.png doc/figures/kv_slice_routed.png
	rm -f $(STAMPS)/eco.* && touch $@

$(STAMPS)/views.$(VIEWS_HASH): $(STAMPS)/eco.$(ECO_HASH)
	for corner in $(REPORT_CORNERS); do \
	  $(ECO) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=8_views_$$corner \
	    || exit 1; \
	done
	rm -f $(STAMPS)/views.* && touch $@
