# RELEASE 1.2 SPARES
# Spare clusters go onto release 1.0's routed database, tied low and routed with every
# other net held, and each held net is compared with release 1.0's DEF. The database with
# spares is kept for the metal-only trial.
SPARES_RESULTS := $(BUILD)/results/asap7/kv_slice/spares
SPARES_REPORTS := $(BUILD)/reports/asap7/kv_slice/spares
CONFINED_FILES := eco/wire_copy.tcl eco/confined_route.tcl eco/held_nets.py
SPARES_HASH := $(call hash,eco/spares.tcl $(CONFINED_FILES),,$(BASE_1_0_HASH) \
  $(call backend_section,SPARES CONFINED))

.PHONY: spares v12patch
spares: $(STAMPS)/spares.$(SPARES_HASH)

$(STAMPS)/spares.$(SPARES_HASH): $(STAMPS)/base-1.0.$(BASE_1_0_HASH)
	$(ORFS) FLOW_VARIANT=spares run RUN_SCRIPT=$(CURDIR)/eco/spares.tcl ECO_FROM_DIR=$(BASE_1_0_RESULTS) \
	  RUN_LOG_NAME_STEM=7_spares
	$(ORFS) FLOW_VARIANT=spares do-6_report SKIP_REPORT_METRICS=1
	python3 -B eco/held_nets.py --start $(BASE_1_0_RESULTS)/6_final.def --final $(SPARES_RESULTS)/6_final.def \
	  --routed $(SPARES_REPORTS)/7_eco_routed.txt --report $(SPARES_REPORTS)/7_held_nets.rpt
	rm -f $(STAMPS)/spares.* && touch $@

# RELEASE 1.2 PATCH
# Release 1.1's drop patch, by the same cone copy, on the database with spares. Every
# round routes only the nets that it changes, and the held nets of the result are
# compared with release 1.0's DEF by name.
V12_RESULTS := $(BUILD)/results/asap7/kv_slice/v12patch
V12_REPORTS := $(BUILD)/reports/asap7/kv_slice/v12patch
V12_HASH := $(call hash,eco/cone_patch.py eco/patch.tcl flow/eco.tcl flow/eco_check.tcl eco/fill_keep.tcl \
  constraints/kv_slice.shift.sdc,,$(SYNTH_HASH) $(SPARES_HASH) $(call backend_section,ECO PATCH CONFINED))
V12_SETTINGS := ECO_PATCH=1 ECO_CONFINED=1 ECO_PATCH_SCRIPT=$(CURDIR)/eco/patch.tcl \
  ECO_PATCH_EDITS=$(BUILD)/v12patch/edits.tcl ECO_PATCH_CHAINS=$(BASE_1_0_BASE)/scan_chains.txt
FINAL_STAMP := $(STAMPS)/v12patch.$(V12_HASH)
ROUTED_NETS := $(V12_REPORTS)/8_routed_nets.txt

v12patch: $(FINAL_STAMP)

$(FINAL_STAMP): $(STAMPS)/synth.$(SYNTH_HASH) $(STAMPS)/spares.$(SPARES_HASH)
	@[ -n "$(PATCH_MAX_REGISTERS)" ] || { echo "v12patch: no ECO_PATCH_MAX_REGISTERS in flow/backend.mk"; exit 1; }
	mkdir -p $(BUILD)/v12patch
	python3 -B eco/cone_patch.py --old $(BASE_1_0_BASE)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v \
	  --liberty $(PATCH_LIBERTY) --out $(BUILD)/v12patch/edits.tcl --report $(BUILD)/v12patch/cones.rpt \
	  --max-registers $(PATCH_MAX_REGISTERS)
	$(call eco_rounds,v12patch,$(V12_HASH),ECO_FROM_DIR=$(SPARES_RESULTS),$(V12_SETTINGS))
	cat $(SPARES_REPORTS)/7_eco_routed.txt $(BUILD)/reports/asap7/kv_slice/v12patch[0-9]*/7_eco_routed.txt \
	  | sort -u > $(ROUTED_NETS)
	echo "$$(wc -l < $(ROUTED_NETS)) nets routed or removed since release 1.0" | tee $(V12_REPORTS)/8_routed_count.txt
	python3 -B eco/held_nets.py --start $(BASE_1_0_RESULTS)/6_final.def --final $(V12_RESULTS)/6_final.def \
	  --routed $(ROUTED_NETS) --report $(V12_REPORTS)/8_held_nets.rpt
	rm -f $(STAMPS)/v12patch.* && touch $@

# RELEASE 1.2 CHECKS
# The layout may differ from release 1.0's only around the patch's cells, the spare cells,
# and the pins of the nets that the spare stage and the rounds routed.
V12_PATCH_REPORT := $(BUILD)/reports/asap7/kv_slice/v12patch1/7_patch.rpt

.PHONY: layout-xor held-nets
# A rerouted net's window also takes the box of its wiring in release 1.0 and in release 1.2,
# since the old wiring that the route removed can lie beyond the net's pin box (run 16's XOR
# on M2 to M6 outside the windows lay entirely within these boxes).
layout-xor:
	python3 -B eco/wire_boxes.py --def $(BASE_1_0_RESULTS)/6_final.def $(V12_RESULTS)/6_final.def \
	  --nets $(ROUTED_NETS) --out $(V12_REPORTS)/8_wire_boxes.rpt
	$(call layout_xor,$(PATCH_XOR_MARGIN),$(V12_REPORTS)/8_layout_xor.rpt,$(V12_PATCH_REPORT),$(V12_RESULTS)/6_final.gds,\
	  $(SPARES_REPORTS)/7_eco_nets.rpt $$(ls $(BUILD)/reports/asap7/kv_slice/v12patch[0-9]*/7_eco_nets.rpt) \
	  $(V12_REPORTS)/8_wire_boxes.rpt --cells $(SPARES_REPORTS)/7_spare_cells.rpt)

held-nets:
	python3 -B eco/held_nets.py --start $(BASE_1_0_RESULTS)/6_final.def --final $(V12_RESULTS)/6_final.def \
	  --routed $(ROUTED_NETS) --report $(V12_REPORTS)/8_held_nets.rpt

# METAL-ONLY TRIAL
# Release 1.1's change made from spares alone on the database with spares: no new cell, no
# resize and no refill, every route confined. The stage records its timing in both modes at
# the slow and fast corners, met or not, and compares the held nets with the start's DEF.
TRIAL_RESULTS := $(BUILD)/results/asap7/kv_slice/trial
TRIAL_REPORTS := $(BUILD)/reports/asap7/kv_slice/trial
TRIAL_HASH := $(call hash,eco/trial.tcl flow/eco_check.tcl $(CONFINED_FILES),,$(SPARES_HASH))

.PHONY: trial trial-signoff
trial: $(STAMPS)/trial.$(TRIAL_HASH)

$(STAMPS)/trial.$(TRIAL_HASH): $(STAMPS)/spares.$(SPARES_HASH)
	$(ORFS) FLOW_VARIANT=trial run RUN_SCRIPT=$(CURDIR)/eco/trial.tcl ECO_FROM_DIR=$(SPARES_RESULTS) \
	  RUN_LOG_NAME_STEM=7_trial
	$(ORFS) FLOW_VARIANT=trial do-6_report SKIP_REPORT_METRICS=1
	pids=; \
	for mode in $(ECO_MODES); do for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=trial run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl NUM_CORES=1 \
	    ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner ECO_CHECK_REPORT=$(TRIAL_REPORTS)/7_check_$${mode}_$$corner.rpt \
	    RUN_LOG_NAME_STEM=7_check_$${mode}_$$corner > /dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || { echo "trial: a timing check did not run"; exit 1; }; done
	cat $(TRIAL_REPORTS)/7_check_*.rpt
	$(ORFS) FLOW_VARIANT=trial do-gds
	python3 -B eco/held_nets.py --start $(SPARES_RESULTS)/6_final.def --final $(TRIAL_RESULTS)/6_final.def \
	  --routed $(TRIAL_REPORTS)/7_eco_routed.txt --report $(TRIAL_REPORTS)/7_held_nets.rpt
	rm -f $(STAMPS)/trial.* && touch $@

trial-signoff: $(STAMPS)/trial.$(TRIAL_HASH)
	signoff run signoff/kv_slice_trial.toml --only frozen,timing --out build/signoff-trial
