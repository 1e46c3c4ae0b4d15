# RELEASE 1.0 BASE
# Release 1.1 patches release 1.0's routed database. When build/release-1.0 holds no final
# database, the release commit's own tree is exported there and its flow runs through the ECO
# stage, on the thread counts it pins. Either way the final DEF and netlist must equal the
# delivered ones, by the SHA-256 sums in eco/release-1.0.sha256, before the patch may start.
RELEASE_1_0 := 28bff7b4afc2ddaf9fea92c2e0032d3b2118f891
BASE_1_0 := $(CURDIR)/build/release-1.0
BASE_1_0_RESULTS := $(BASE_1_0)/build/kv_slice/results/asap7/kv_slice/eco
BASE_1_0_HASH := $(call hash,eco/release-1.0.sha256,,$(RELEASE_1_0))

.PHONY: base-1.0
base-1.0: $(STAMPS)/base-1.0.$(BASE_1_0_HASH)

$(STAMPS)/base-1.0.$(BASE_1_0_HASH):
	if [ ! -f $(BASE_1_0_RESULTS)/6_final.def ]; then \
	  echo "base-1.0: rebuilding release 1.0 from $(RELEASE_1_0)"; \
	  rm -rf $(BASE_1_0) && mkdir -p $(BASE_1_0) && \
	  git archive $(RELEASE_1_0) | tar -x -C $(BASE_1_0) && \
	  $(MAKE) -C $(BASE_1_0) eco FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 || exit 1; \
	fi
	cd $(BASE_1_0_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release-1.0.sha256 \
	  || { echo "base-1.0: the base differs from release 1.0; the patch does not start"; exit 1; }
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/base-1.0.* && touch $@
BASE_1_0_BASE := $(BASE_1_0)/build/kv_slice/results/asap7/kv_slice/base

# RELEASE 1.1 PATCH
# The new RTL is synthesized by the flow's own script, eco/cone_patch.py compares it with
# release 1.0's synthesized netlist and lists the cones of the registers whose next state
# changed, and the ECO rounds run in the patch mode from release 1.0's final database.
PATCH_LIBERTY := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))
PATCH_MAX_REGISTERS := $(shell sed -n 's/^export ECO_PATCH_MAX_REGISTERS = //p' flow/backend.mk)
PATCH_HASH := $(call hash,eco/cone_patch.py eco/patch.tcl flow/eco.tcl flow/eco_check.tcl eco/wire_copy.tcl eco/fill_keep.tcl \
  constraints/kv_slice.shift.sdc,,$(SYNTH_HASH) $(BASE_1_0_HASH) $(call backend_section,ECO PATCH))
PATCH_SETTINGS := ECO_PATCH=1 ECO_PATCH_SCRIPT=$(CURDIR)/eco/patch.tcl ECO_PATCH_EDITS=$(BUILD)/patch/edits.tcl \
  ECO_PATCH_CHAINS=$(BASE_1_0_BASE)/scan_chains.txt
PATCH_STAMP := $(STAMPS)/patch.$(PATCH_HASH)

.PHONY: patch
patch: $(PATCH_STAMP)

$(PATCH_STAMP): $(STAMPS)/synth.$(SYNTH_HASH) $(STAMPS)/base-1.0.$(BASE_1_0_HASH)
	@[ -n "$(PATCH_MAX_REGISTERS)" ] || { echo "patch: no ECO_PATCH_MAX_REGISTERS in flow/backend.mk"; exit 1; }
	mkdir -p $(BUILD)/patch
	python3 -B eco/cone_patch.py --old $(BASE_1_0_BASE)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v \
	  --liberty $(PATCH_LIBERTY) --out $(BUILD)/patch/edits.tcl --report $(BUILD)/patch/cones.rpt \
	  --max-registers $(PATCH_MAX_REGISTERS)
	$(call eco_rounds,patch,$(PATCH_HASH),ECO_FROM_DIR=$(BASE_1_0_RESULTS),$(PATCH_SETTINGS))
	rm -f $(STAMPS)/patch.* && touch $@

# RELEASE 1.1 CHECKS
# The abstract must equal release 1.0's, by the SHA-256 sum of run 11's. The layout may differ
# from release 1.0's only within PATCH_XOR_MARGIN um of the patch's cells, or within 5 um of
# the pins of a net that an ECO round routed again.
PATCH_XOR_MARGIN := 20
PATCH_REPORT := $(BUILD)/reports/asap7/kv_slice/patch1/7_patch.rpt
PATCH_RESULTS := $(BUILD)/results/asap7/kv_slice/patch
# $(1) margin, $(2) report, $(3) the patch's report with its region, $(4) the new GDS,
# $(5) the reports of routed nets and any further options
layout_xor = region=$$(sed -n 's/^region \(.*\) um$$/\1/p' $(3)); \
  [ -n "$$region" ] || { echo "layout-xor: no region in $(3)"; exit 1; }; \
  window=$$(echo $$region | awk -v margin=$(1) '{ print $$1 - margin, $$2 - margin, $$3 + margin, $$4 + margin }'); \
  $${PYTHON_EXE:-python3} -B eco/layout_xor.py $(BASE_1_0_RESULTS)/6_final.gds $(4) \
    --window $$window --report $(2) --nets $(5)

.PHONY: check-abstract-1.0 check-abstract-1.0-selftest layout-xor-1.1 layout-xor-selftest

check-abstract-1.0:
	cd $(VIEWS) && sha256sum --check --strict $(CURDIR)/eco/release-1.0-abstract.sha256

check-abstract-1.0-selftest:
	rm -rf $(SIM)/abstract-1.0-bad && mkdir -p $(SIM)/abstract-1.0-bad
	sed 's/SIZE 277.02 BY 92.34/SIZE 277.02 BY 92.61/' $(VIEWS)/kv_slice.lef > $(SIM)/abstract-1.0-bad/kv_slice.lef
	! (cd $(SIM)/abstract-1.0-bad && sha256sum --check --strict $(CURDIR)/eco/release-1.0-abstract.sha256)
	@echo "check-abstract-1.0-selftest: an abstract one row taller differs from release 1.0's, as it must"

layout-xor-1.1:
	$(call layout_xor,$(PATCH_XOR_MARGIN),$(BUILD)/reports/asap7/kv_slice/patch/8_layout_xor.rpt,$(PATCH_REPORT),\
	  $(PATCH_RESULTS)/6_final.gds,$$(ls $(BUILD)/reports/asap7/kv_slice/patch[0-9]*/7_eco_nets.rpt))

layout-xor-selftest:
	mkdir -p $(SIM)/xor-bad
	! $${PYTHON_EXE:-python3} -B eco/layout_xor.py $(BASE_1_0_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.gds \
	  --window 0 0 1 1 --report $(SIM)/xor-bad/layout_xor.rpt
	grep -q "layout_xor: window .*: FAIL" $(SIM)/xor-bad/layout_xor.rpt
	@echo "layout-xor-selftest: a window of 1 um at the die's corner fails the XOR, as it must"

# The patch fails when more registers change than its bound allows.
.PHONY: patch-selftest
patch-selftest:
	mkdir -p $(SIM)/patch-bad
	! python3 -B eco/cone_patch.py --old $(BASE_1_0_BASE)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v \
	  --liberty $(PATCH_LIBERTY) --out $(SIM)/patch-bad/edits.tcl --report $(SIM)/patch-bad/cones.rpt \
	  --max-registers 5 2> $(SIM)/patch-bad/error.txt
	grep -q "10 registers change, more than the bound of 5" $(SIM)/patch-bad/error.txt
	@echo "patch-selftest: a bound of 5 changed registers stops the patch, as it must"
