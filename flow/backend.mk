# CTS
# The flow SDC is read again by the post-tree hook, where SDC_FILE is no longer set.
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/cts.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/kv_slice.flow.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# ROUTING
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/detail_route.tcl
# worst slack in ps at which detailed routing may start
export ROUTE_SETUP_FLOOR = -20
export ROUTE_HOLD_FLOOR = -5

# FINAL
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/final_timing.tcl

# ECO
export ECO_HOLD_SLACK_MARGIN = 5
# at most this many rounds, and a slack under this many ps counts as a miss in their checks
export ECO_MAX_ROUNDS = 4
export ECO_CHECK_MARGIN = 1

# REPORTS
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/kv_slice.func.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# PATCH
# bounds on the functional patch of release 1.0: registers whose next state changes, and
# cells that the patch adds and sweeps before any repair
export ECO_PATCH_MAX_REGISTERS = 16
export ECO_PATCH_MAX_ADDED = 60
export ECO_PATCH_MAX_REMOVED = 60

# SPARES
# release 1.2's spare clusters: each kind within the reach of every register and clock
# gate, a cluster on each tile of the pitch that holds registers of the units where control
# changes land, the radius that the cover search uses, which leaves room for a cluster's
# spread inside the reach, the halo that spares keep from macros, and the pin-access
# passes, one candidate site each
export SPARE_KINDS = inv buf nand nor aoi oai ao xor xnor sdfh tielo tiehi
export SPARE_REACH_UM = 20
export SPARE_UNITS = decoder entry exit_station
export SPARE_UNIT_PITCH_UM = 15
export SPARE_COVER_UM = 13
export SPARE_MACRO_HALO_UM = 2
export SPARE_ACCESS_PASSES = 32

# CONFINED
# routes of release 1.2 in scratch sessions: margin of an area around its nets' pins, the
# largest area that one session takes, sessions side by side with their threads, the
# router's iterations in the first attempt and in later ones, and the attempts, each of
# which releases the held nets that a session's new wires short to, and the width of the
# strips in which the spliced wiring is checked again after each attempt
export CONFINED_MARGIN_UM = 5
export CONFINED_AREA_UM2 = 2500
export CONFINED_SESSIONS = 6
export CONFINED_THREADS = 2
export CONFINED_END_ITER = 4
export CONFINED_RETRY_END_ITER = 12
export CONFINED_ATTEMPTS = 4
export CONFINED_CHECK_STRIP_UM = 93
