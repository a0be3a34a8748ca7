# Soapberry-TC flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = soapberry_tc
export DESIGN_NICKNAME = soapberry_tc
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets its own list after this file is read, so it is
# overridden here. Scan flip-flops and clock gates stay free for sizing and
# the HB delay cells for hold repair; DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
    N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQx4*

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/soapberry_tc.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Outline
# The core is a square of side DIE_SIDE without its northeast quarter, and
# the die its bounding square. The side must be a multiple of 0.54 um, so
# that the notch falls on a row boundary with the core margin of 1.08 um.
export DIE_SIDE ?= 229.5
export CORE_MARGIN = 1.08
export DIE_AREA = $(shell awk 'BEGIN { s = $(DIE_SIDE); h = s / 2; \
    printf "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f", s, s, h, h, h, h, s, s }')
export CORE_AREA = $(shell awk 'BEGIN { s = $(DIE_SIDE); h = s / 2; m = $(CORE_MARGIN); \
    printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f", \
    m, m, s - m, m, s - m, h - m, h - m, h - m, h - m, s - m, m, s - m }')

# Floorplan
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pins.tcl

# Placement
# The corner must stay at 55% or less of its free area before repair.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Clock tree
# Clock nets above the leaves route on M6 and M7, the trunk with its own rule.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M6

# Timing repair
# Hold is repaired at both corners with some margin, which the HB delay
# cells supply cheaply.
export HOLD_SLACK_MARGIN = 10

# Hold is repaired once more on the routed and extracted design. The repair
# before routing reads estimated clock wires, and on the worst scan links
# these put the launch earlier against the gated capture branch once routed.
# The extra 2 ps cover the sign-off extraction, which read up to 1.4 ps less
# hold than the flow's own on those ends.
export ROUTED_HOLD_MARGIN = 12

# Routing
# Signals may use M1 to M7, but the router is kept off M1, which holds the
# cell pins. With M1 open it took ten times as long and left six violations
# at the accumulator banks' pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Fill
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill_setup.tcl

# Reports and finish
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
