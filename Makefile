FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

BUILD := $(CURDIR)/build/kv_slice
STAMPS := $(BUILD)/stamps
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
REPORTS := $(BUILD)/reports/asap7/kv_slice/base

# CONTENT HASHES
# A stage is redone when the hash of its files, its sections of flow/config.mk and the
# previous stage's hash changes. File dates play no part.
section = awk '/^\# [A-Z]+$$/ { on = index(" $(1) ", " " $$2 " ") > 0 } on' flow/config.mk
hash = $(firstword $(shell { cat $(sort $(wildcard $(1))) /dev/null; $(call section,$(2)); echo $(3); } | sha256sum))

SYNTH_HASH := $(call hash,rtl/*.sv constraints/kv_slice.flow.sdc,DESIGN SYNTHESIS)
FLOORPLAN_HASH := $(call hash,flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl \
  flow/macros.tcl flow/pdn.tcl flow/post_pdn.tcl,FLOORPLAN,$(SYNTH_HASH))
PLACE_HASH := $(call hash,flow/place.tcl flow/scan_stitch.tcl,PLACEMENT,$(FLOORPLAN_HASH))
GRT_HASH := $(call hash,flow/route.tcl flow/global_route.tcl scripts/congestion.* \
  scripts/layout_image.tcl scripts/shrink_png.py,ROUTE,$(PLACE_HASH))

# STAGES
.PHONY: synth floorplan place grt
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
grt: $(STAMPS)/grt.$(GRT_HASH)

$(STAMPS)/synth.$(SYNTH_HASH):
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth.* && touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	$(ORFS) do-floorplan
	rm -f $(STAMPS)/floorplan.* && touch $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(ORFS) do-place
	rm -f $(STAMPS)/place.* && touch $@

# Global route of the placed database for the congestion check, and the pictures.
# The session runs with -gui because only then does the router fill the heat maps.
$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/place.$(PLACE_HASH)
	$(ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl \
	  RUN_LOG_NAME_STEM=3_7_global_route
	python3 -B scripts/congestion.py $(REPORTS)/congestion $(REPORTS)/3_congestion.rpt \
	  doc/figures/kv_slice_congestion.png > $(REPORTS)/3_congestion_regions.txt
	cat $(REPORTS)/3_congestion_regions.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_8_layout_image \
	  FIGURE=$(REPORTS)/3_placed.png
	python3 -B scripts/shrink_png.py $(REPORTS)/3_placed.png doc/figures/kv_slice_placed.png
	rm -f $(STAMPS)/grt.* && touch $@

include flow/backend_stages.mk
# release 1.0 base and the 1.1 patch
include eco/patch.mk
include eco/release_1_2.mk
include flow/handoff.mk
include eco/checks_1_2.mk

# OWN CHECKS
# What signoff does not measure: the 8-bank build, the four-state reset, scan shift through every chain, and
# the floorplan and scan targets. Each has a self-test that feeds it a bad input and expects it to fail.
RESULTS := $(BUILD)/results/asap7/kv_slice/base
SIM := $(CURDIR)/build/sim
RTL_FILES := rtl/kv_pkg.sv $(filter-out rtl/kv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CELL_MODELS := $(SIM)/asap7_cells.v
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)
FIXED_OUTLINE := CHECK_DIE_AREA="$$(sed -n 's/^export DIE_AREA = //p' flow/config.mk)" \
  CHECK_CORE_AREA="$$(sed -n 's/^export CORE_AREA = //p' flow/config.mk)"

.PHONY: bench bench-8 synth-8 reset-x reset-x-selftest scan-shift scan-shift-selftest scan-shift-final check-floorplan \
  check-floorplan-selftest check-floorplan-final clock-check clock-check-selftest drop-estimate early ci signoff

$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

bench:
	signoff run signoff/kv_slice.toml --only lock,design,bench --out build/signoff-bench

# The sign-off bench runs the 16-bank design; the 8-bank build runs the same bench here.
bench-8:
	rm -rf $(SIM)/bench8 && mkdir -p $(SIM)/bench8
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style +define+KV_NUM_BANKS=8 \
	  --top-module kv_slice_tb -Mdir $(SIM)/bench8/obj -o bench $(RTL_FILES) model/fakeregfile_128x64.sv \
	  tb/cells/ICGx1_ASAP7_75t_L.v model/kv_slice_model.sv tb/kv_slice_tb.sv > $(SIM)/bench8/build.log
	for run in $(BENCH_RUNS); do \
	  $(SIM)/bench8/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=0.941 > $(SIM)/bench8/$$run.log 2>&1; \
	  grep -qx "BENCH PASS" $(SIM)/bench8/$$run.log || { echo "bench-8 $$run: failed"; exit 1; }; \
	  echo "bench-8 $$run: BENCH PASS"; \
	done

# The 8-bank build synthesized with the same script, for its mapped cell count.
synth-8:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/build/kv_slice8 NUM_CORES=$(NUM_CORES) NUM_BANKS=8 clean_synth synth
	grep -E "Chip area for module|cells$$" $(CURDIR)/build/kv_slice8/reports/asap7/kv_slice/base/synth_stat.txt | head -3

# Four-state reset: on the RTL, then on the synthesized netlist with the kit's cell models.
reset-x: $(CELL_MODELS)
	mkdir -p $(SIM)/resetx
	scripts/reset_x.sh $(SIM)/resetx/rtl $(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_L.v
	scripts/reset_x.sh $(SIM)/resetx/synth $(CELL_MODELS) $(RESULTS)/1_2_yosys.v

reset-x-selftest:
	rm -rf $(SIM)/resetx-bad && mkdir -p $(SIM)/resetx-bad && cp -r rtl $(SIM)/resetx-bad/
	cd $(SIM)/resetx-bad && patch -s -p1 < $(CURDIR)/tests/cases/reset_x_lost_tag_reset.patch
	! scripts/reset_x.sh $(SIM)/resetx-bad/run $(SIM)/resetx-bad/rtl/kv_pkg.sv \
	  $$(ls $(SIM)/resetx-bad/rtl/*.sv | grep -v kv_pkg) tb/cells/ICGx1_ASAP7_75t_L.v
	@echo "reset-x-selftest: the four-state check fails on a lost tag reset, as it must"

# Scan shift through every chain of the placed database; the self-test drops one flip-flop from a chain's length.
scan-shift: $(CELL_MODELS)
	scripts/scan_shift.sh $(SIM)/scan/placed $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt $(CELL_MODELS)

scan-shift-selftest: $(CELL_MODELS)
	mkdir -p $(SIM)/scan-bad
	awk '!($$1 == 3 && $$2 == 0)' $(RESULTS)/scan_chains.txt > $(SIM)/scan-bad/chains.txt
	! scripts/scan_shift.sh $(SIM)/scan-bad/placed $(RESULTS)/3_place.odb $(SIM)/scan-bad/chains.txt $(CELL_MODELS)
	! SCAN_EXTRA_ARGS=+scan_en_lead=2 scripts/scan_shift.sh $(SIM)/scan-bad/early_enable $(RESULTS)/3_place.odb \
	  $(RESULTS)/scan_chains.txt $(CELL_MODELS)
	grep -q "SCAN FAIL scan_en changed 2 cycles before a shift edge" $(SIM)/scan-bad/early_enable.log
	@echo "scan-shift-selftest: a chain one flip-flop short, and scan_en raised 2 cycles before the first shift, fail the shift check, as they must"

# Floorplan and scan targets on the placed database and the flow's settings.
check-floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb $(FIXED_OUTLINE) \
	  CHECK_MAX_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-selftest:
	mkdir -p $(SIM)/floorplan-bad
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_BAD_ODB=$(SIM)/floorplan-bad/bad.odb \
	  $(OPENROAD) tests/cases/floorplan_macro_in_keepout.tcl > $(SIM)/floorplan-bad/make_bad.log
	! CHECK_ODB=$(SIM)/floorplan-bad/bad.odb CHECK_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb $(FIXED_OUTLINE) CHECK_MAX_LAYER=M7 \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SIM)/floorplan-bad/check.log
	grep -q "FAIL  no cell in the keep-out" $(SIM)/floorplan-bad/check.log
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_BAD_ODB=$(SIM)/floorplan-bad/grown.odb \
	  $(OPENROAD) tests/cases/floorplan_die_grown.tcl > $(SIM)/floorplan-bad/make_grown.log
	! CHECK_ODB=$(SIM)/floorplan-bad/grown.odb CHECK_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb $(FIXED_OUTLINE) \
	  CHECK_MAX_LAYER=M7 $(OPENROAD) scripts/check_floorplan.tcl > $(SIM)/floorplan-bad/grown.log
	grep -q "FAIL  die 0.000 0.000 277.020 92.610 um" $(SIM)/floorplan-bad/grown.log
	@echo "check-floorplan-selftest: a macro in the keep-out, and a die one row taller, fail the floorplan check, as they must"

# The same two checks on the final database, with its own chains and release 1.0's floorplan.

scan-shift-final: $(CELL_MODELS)
	scripts/scan_shift.sh $(SIM)/scan/final $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/scan_chains.txt $(CELL_MODELS)

check-floorplan-final:
	CHECK_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_FLOORPLAN_ODB=$(BASE_1_0_BASE)/2_1_floorplan.odb $(FIXED_OUTLINE) \
	  CHECK_MAX_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Skew and insertion delay of the ECO's final tree at each corner, from the clock reports that
# the ECO stage writes. The self-test tightens the skew limit to 1 ps.
clock-check:
	for corner in slow typical fast; do \
	  grep -qx "clock_report $$corner: PASS" $(FINAL_REPORTS)/clock_$$corner.rpt \
	    || { echo "clock-check: $$corner failed or missing"; status=1; }; \
	done; exit $${status:-0}

clock-check-selftest:
	mkdir -p $(SIM)/clock-bad
	! $(FINAL) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_CORNER=slow \
	  CLOCK_DB=6_final.odb CLOCK_SKEW_LIMIT=1 REPORTS_DIR=$(SIM)/clock-bad RUN_LOG_NAME_STEM=clock_selftest
	grep -q "clock_report slow: FAIL, skew" $(SIM)/clock-bad/clock_slow.rpt
	@echo "clock-check-selftest: a 1 ps skew limit fails the clock report, as it must"

# Static drop estimate of the placed database: 2.5 mW a macro and the cells' power on the
# workload, from the last whole sign-off run, spread by cell area. PDNSim cannot solve the
# floorplan's database, whose cells are not placed, so the first estimate is made here.
DROP_CELL_MW ?= 149
drop-estimate:
	rm -rf $(SIM)/drop && mkdir -p $(SIM)/drop
	DROP_ODB=$(RESULTS)/3_place.odb DROP_CELL_MW=$(DROP_CELL_MW) DROP_OUT=$(SIM)/drop FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) scripts/drop_estimate.tcl > $(SIM)/drop/estimate.log
	grep -E "fed at|Worstcase IR drop|Percentage drop" $(SIM)/drop/estimate.log

# Constraints and taps of the placed database in every mode and corner.
early:
	signoff run signoff/kv_slice.toml --early $(RESULTS)/3_place.odb

# LANDING CHECKS
# The bench with mutants and coverage, the flow through placement, the early sign-off run, the drop estimate
# and the own checks.
ci:
	signoff run signoff/kv_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place
	$(MAKE) early drop-estimate
	$(MAKE) check-floorplan check-floorplan-selftest
	$(MAKE) check-floorplan-keepout-selftest KEEPOUT_SELFTEST_ODB=$(RESULTS)/3_place.odb \
	  KEEPOUT_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb
	$(MAKE) spare-reach-selftest-placed held-nets-selftest wire-boxes-selftest
	$(MAKE) reset-x reset-x-selftest
	$(MAKE) scan-shift scan-shift-selftest

# SIGN-OFF
# Release 1.2 from a clean checkout: release 1.0 rebuilt from its own commit and compared, the
# spares, the patch and its rounds, the views, then the sign-off command on the release 1.2
# configuration beside the own checks. Each runs even when another fails, and the target
# fails if any did.
# SIGNOFF_ARGS passes options to the sign-off command, such as --record.
SIGNOFF_CONFIG := signoff/kv_slice_1_2.toml
SIGNOFF_ARGS ?=
signoff: views image
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & pid=$$!; \
	for check in bench-8 reset-x scan-shift-final check-floorplan-final clock-check check-abstract \
	  check-abstract-1.0 model-compare spare-reach held-nets layout-xor; do \
	  $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	wait $$pid || { echo "make signoff: the sign-off run failed"; status=1; }; \
	cat $(BUILD)/signoff.log; exit $$status
