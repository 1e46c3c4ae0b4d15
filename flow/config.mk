# DESIGN
export DESIGN_NAME = kv_slice
export DESIGN_NICKNAME = kv_slice
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_FLOW_DIR = $(PROJECT_DIR)/flow

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/kv_pkg.sv \
                       $(filter-out %/kv_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/kv_slice.flow.sdc
export NUM_BANKS = 16
export VERILOG_DEFINES = -D KV_NUM_BANKS=$(NUM_BANKS)

# register file macro
# It has a typical view only, which serves both corners (the SDC derates it).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the whole list is
# forced here. DFFHQx4 has no scan twin, and without it flops map to DFFHQN.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# Without the adder map, ABC maps the few counters and the hop decrement for delay. With it,
# extract_fa turned the packet's hop decrement into a half-adder ripple and the zero test
# took its last borrow, which made the port paths into the head registers the slowest.
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline and the pins are a contract with the chip, which abuts 256 slices, so the die
# and the core are constants fixed at RTL freeze (Specification of the KV-cache ring slice,
# Floorplan): 11,355.6 um2 synthesized, macros included, at 46% is a core of 24,686 um2; a
# die of 3H by H with the core 1.08 um inside every edge gives H = 92.15 um, rounded up to
# 342 rows of 0.27 um. The floorplan check fails on any other die.
export DIE_AREA = 0 0 277.020 92.340
export CORE_AREA = 1.080 1.080 275.940 91.260
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW_DIR)/pins.tcl

# macros and halos
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/post_pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# A lower density spreads the bank logic into the macro rows, where it needs M4 beside
# the macros and M6 over them: at 0.45 the router left 498 overflows after three rounds
# against 141 at 0.60, and placed slack fell from 54 to 3 ps.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/place.tcl
# Repair works on estimated wires, which run 4's extracted layout beat by up to 20%
# (263 pins over the 320 ps slew limit at the slow corner), so it repairs with that margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/route.tcl

# BACKEND
include $(PROJECT_FLOW_DIR)/backend.mk
