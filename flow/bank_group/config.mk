# Bank group partition

ifndef PROJECT_ROOT
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# design
export PLATFORM = asap7
export DESIGN_NAME = bank_group
export DESIGN_NICKNAME = bank_group
include $(PROJECT_ROOT)/flow/bank_group/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, $(bank_group_sources))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bank_group_func.sdc
export PROJECT_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 146.232 97.47
# End the rows and the M5 straps four rows short of the north edge, to leave the pins there a clear band. With
# straps up to the edge, 29 pins shorted to them and the router could not move the pins. Start the rows one row
# above the south edge, where the banks stand, because a rail on the die edge loses its vias and floats.
export CORE_AREA = 0 0.27 146.232 96.39
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/bank_group_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/bank_group_pins.tcl
# Keep the partition's signal pins on M5 alone. A mirrored copy can put M5 or M3 on the top's tracks, never both.
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/bank_group_pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
# Spread the channels' logic to 45%. At 60% the cells packed into the top of each channel and the first
# detailed-route pass left 8,966 markers, mostly end-of-line keep-outs on M2.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk:4

# clock tree and repair
# Repair hold to 25 ps in the partition. Sign-off read 6 ps at a margin of 10, and flat
# timing at the top reads a block's hold a few ps worse again, so 10 ps must be left at sign-off.
export HOLD_SLACK_MARGIN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export MEMORY_CLOCK_TCL = $(PROJECT_ROOT)/flow/scripts/bank_group_clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl

