# RELEASE 1.2 CHECKS
SPARE_REACH_UM := $(shell sed -n "s/^export SPARE_REACH_UM = //p" flow/backend.mk)
export SPARE_KINDS := $(shell sed -n "s/^export SPARE_KINDS = //p" flow/backend.mk)
SPARE_REACH_ODB ?= $(BUILD)/results/asap7/kv_slice/spares/6_final.odb
SPARE_REACH_REPORT ?= $(BUILD)/reports/asap7/kv_slice/spares/8_spare_reach.rpt

.PHONY: spare-reach spare-reach-selftest spare-reach-selftest-placed held-nets-selftest check-floorplan-keepout-selftest

spare-reach:
	mkdir -p $(dir $(SPARE_REACH_REPORT))
	SPARE_ODB=$(SPARE_REACH_ODB) SPARE_REPORT=$(SPARE_REACH_REPORT) SPARE_REACH_UM=$(SPARE_REACH_UM) \
	  $(OPENROAD) scripts/spare_reach.tcl

# The cluster whose loss leaves a register or gate farthest from a spare is removed; SPARE_CLUSTER names another.
spare-reach-selftest:
	rm -rf $(SIM)/spare-bad && mkdir -p $(SIM)/spare-bad
	SPARE_ODB=$(SPARE_REACH_ODB) SPARE_BAD_ODB=$(SIM)/spare-bad/cluster_removed.odb SPARE_REACH_UM=$(SPARE_REACH_UM) \
	  $(OPENROAD) tests/cases/spare_reach_cluster_removed.tcl > $(SIM)/spare-bad/make_bad.log
	! SPARE_ODB=$(SIM)/spare-bad/cluster_removed.odb SPARE_REPORT=$(SIM)/spare-bad/cluster_removed.rpt \
	  SPARE_REACH_UM=$(SPARE_REACH_UM) $(OPENROAD) scripts/spare_reach.tcl > $(SIM)/spare-bad/cluster_removed.log
	grep -q "spare_reach: FAIL, registers or gates beyond .* um of a spare" $(SIM)/spare-bad/cluster_removed.rpt
	! SPARE_ODB=$(RESULTS)/3_place.odb SPARE_REPORT=$(SIM)/spare-bad/none.rpt \
	  $(OPENROAD) scripts/spare_reach.tcl > $(SIM)/spare-bad/none.log
	grep -q "spare_reach: FAIL, no placed spare cell" $(SIM)/spare-bad/none.rpt
	@echo "spare-reach-selftest: a spare cluster removed, and a database without spares, fail the spare reach check, as they must"

# Before the spare stage has run, as in CI, the self-test runs on test clusters added to the placed database.
spare-reach-selftest-placed:
	rm -rf $(SIM)/spare-placed && mkdir -p $(SIM)/spare-placed
	SPARE_FROM_ODB=$(RESULTS)/3_place.odb SPARE_ODB=$(SIM)/spare-placed/spares.odb \
	  $(OPENROAD) tests/cases/spare_cells_added.tcl > $(SIM)/spare-placed/make.log
	$(MAKE) spare-reach-selftest SPARE_REACH_ODB=$(SIM)/spare-placed/spares.odb

held-nets-selftest:
	rm -rf $(SIM)/held-bad && mkdir -p $(SIM)/held-bad
	! python3 -B eco/held_nets.py --start tests/cases/held_nets_start.def --final tests/cases/held_nets_final.def \
	  --routed tests/cases/held_nets_routed.txt --report $(SIM)/held-bad/held_nets.rpt > $(SIM)/held-bad/check.log
	grep -qx "held_nets: FAIL held nets with other wiring: 1 (held_b)" $(SIM)/held-bad/held_nets.rpt
	head -n -3 tests/cases/held_nets_final.def > $(SIM)/held-bad/cut.def
	! python3 -B eco/held_nets.py --start tests/cases/held_nets_start.def --final $(SIM)/held-bad/cut.def \
	  --routed tests/cases/held_nets_routed.txt --report $(SIM)/held-bad/cut.rpt > $(SIM)/held-bad/cut.log
	grep -q "held_nets: FAIL, cannot parse .*cut.def: net patch_net_1 has no ';'" $(SIM)/held-bad/cut.rpt
	@echo "held-nets-selftest: a held net with one wire moved, and a DEF cut short inside a net, fail the held-net comparison, as they must"

# The database passes the floorplan check, so the wire must be the one failure. CI gives the placed
# database and its own floorplan.
KEEPOUT_SELFTEST_ODB ?= $(FINAL_RESULTS)/6_final.odb
KEEPOUT_FLOORPLAN_ODB ?= $(BASE_1_0_BASE)/2_1_floorplan.odb
check-floorplan-keepout-selftest:
	mkdir -p $(SIM)/floorplan-bad
	CHECK_ODB=$(KEEPOUT_SELFTEST_ODB) CHECK_BAD_ODB=$(SIM)/floorplan-bad/wire.odb \
	  $(OPENROAD) tests/cases/floorplan_wire_in_keepout.tcl > $(SIM)/floorplan-bad/make_wire.log
	! CHECK_ODB=$(SIM)/floorplan-bad/wire.odb CHECK_FLOORPLAN_ODB=$(KEEPOUT_FLOORPLAN_ODB) $(FIXED_OUTLINE) \
	  CHECK_MAX_LAYER=M7 $(OPENROAD) scripts/check_floorplan.tcl > $(SIM)/floorplan-bad/wire.log
	grep -q "FAIL  no signal wire or via on M1 to M5 in the keep-out (1 found, .* M2)" $(SIM)/floorplan-bad/wire.log
	grep -qx "CHECK-FLOORPLAN FAIL 1" $(SIM)/floorplan-bad/wire.log
	@echo "check-floorplan-keepout-selftest: one M2 signal wire in the keep-out fails the floorplan check, as it must"

# Leakage of the spare cells at TT, from the database with spares.
.PHONY: spare-leakage
spare-leakage:
	SPARE_ODB=$(SPARE_REACH_ODB) SPARE_REPORT=$(BUILD)/reports/asap7/kv_slice/spares/8_spare_leakage.rpt \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/spare_leakage.tcl

# The spare inventory of the integration notes, from the spare stage's cell report.
.PHONY: spare-inventory
spare-inventory:
	python3 -B scripts/spare_inventory.py $(BUILD)/reports/asap7/kv_slice/spares/7_spare_cells.rpt \
	  --out doc/spare_inventory.rst

# The wiring boxes of the layout XOR's windows: two nets of a small DEF, one with a patch, give
# their boxes; a listed net found in no DEF, and a point that cannot be read, stop the script.
.PHONY: wire-boxes-selftest
wire-boxes-selftest:
	rm -rf $(SIM)/wire-boxes && mkdir -p $(SIM)/wire-boxes
	python3 -B eco/wire_boxes.py --def tests/cases/held_nets_start.def --nets tests/cases/wire_boxes_nets.txt \
	  --out $(SIM)/wire-boxes/boxes.rpt
	cmp tests/cases/wire_boxes_expected.rpt $(SIM)/wire-boxes/boxes.rpt
	{ cat tests/cases/wire_boxes_nets.txt; echo absent; } > $(SIM)/wire-boxes/absent.txt
	! python3 -B eco/wire_boxes.py --def tests/cases/held_nets_start.def --nets $(SIM)/wire-boxes/absent.txt \
	  --out $(SIM)/wire-boxes/absent.rpt 2> $(SIM)/wire-boxes/absent.log
	grep -q "1 listed nets are in none of the DEF files: absent" $(SIM)/wire-boxes/absent.log
	sed 's/( 9000 3159 ) ( \* 6399 )/( 9000 ) ( * 6399 )/' tests/cases/held_nets_start.def > $(SIM)/wire-boxes/bad.def
	! python3 -B eco/wire_boxes.py --def $(SIM)/wire-boxes/bad.def --nets tests/cases/wire_boxes_nets.txt \
	  --out $(SIM)/wire-boxes/bad.rpt 2> $(SIM)/wire-boxes/bad.log
	grep -q "unread point in held_b" $(SIM)/wire-boxes/bad.log
	@echo "wire-boxes-selftest: the boxes of a small DEF are as expected, and a missing net and an unread point stop the script, as they must"
