# Gossamer top level

ifndef PROJECT_ROOT
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# design
export PLATFORM = asap7
export DESIGN_NAME = gossamer
export DESIGN_NICKNAME = gossamer
include $(PROJECT_ROOT)/flow/gossamer/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, $(gossamer_sources))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gossamer_func.sdc
export PROJECT_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# memories and partition
PARTITION = $(PROJECT_ROOT)/build/flow/bank_group/results/asap7/bank_group/base
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PARTITION)/bank_group.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PARTITION)/bank_group_slow.lib
export ADDITIONAL_GDS = $(PARTITION)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION)/bank_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION)/bank_group_fast.lib
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# Skip the setup repair at the floorplan and only strip the synthesis buffers. The loop RTL misses by over 400 ps
# before any wire, and that repair made no headway in 30 minutes.
export REMOVE_ABC_BUFFERS = 1
# Give the north band 75 um. With 55 um the placer inflated the band's cells by 36% for routability and
# overflowed 4.5% of the tiles, and on the restructured loop it inflated them by 76% and diverged (GPL-0305).
export DIE_AREA = 0 0 314.496 287.28
# End the rows and the M5 straps four rows short of the north and south edges, as in the partition, to leave the
# signal pins there a clear band and to keep the bottom row's rail off the die edge. With rows and straps to the
# edges, nine edge pins shorted to the M5 strap ends in detailed routing, and the bottom row's VSS rail on the
# die edge had no via to the grid (PSM-0069, 329 cells on a floating rail).
export CORE_AREA = 0 1.08 314.496 286.2
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/gossamer_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_pdn.tcl
# Keep the supply pins on M9 alone: the rails and M8 pairs that reach the die's west and east edges get no pins.
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/supply_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Place for timing alone. The routability loop inflated the band's cells by 69% and diverged (GPL-0305) while the
# placer counted under 1% of tiles overflowed, so congestion is judged at global route instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_scan.tcl
# Move the request copies beside the pick outputs that load them, after global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/request_copies.tcl
export SCAN_CHAIN_CLOCKS = clk:15 ring_clk:1
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/spare_cells.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl

# clock tree and repair
export HOLD_SLACK_MARGIN = 10
# Build the tree of BUFx12f with a BUFx16f root. On a trial tree of the placed top the registers' arrivals at the
# slow corner spread 27 ps from the 10th to the 90th percentile, against 34 ps with the stock buffer choice.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Skip the flow's metric reports, which took several minutes a stage at the top and judge nothing.
export SKIP_REPORT_METRICS = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_pre_cts.tcl
export MEMORY_CLOCK_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl

# routing
# The global-route adjustment is 0.18 on every layer (flow/scripts/gossamer_grt.tcl), not the platform's 0.25.
# Adjustments of 0.5 on M2 and 0.35 on M3, meant to keep the long nets off M2 (a 4-pin request net to the south partitions ran 198 um of its 801 um there
# in the first top route, at 46 ohm/um against 12 on M6 and M7), left 1,301 overflowed tiles after five
# congestion iterations and 376 after fifteen, against 562 and 85 with 0.25; that run was stopped.
# Let global routing end with the overflow left after its 30 congestion iterations. The second top route had 8
# overflowed units left (3 at most in one tile, horizontal, at the crossing of the channels) and the flow stopped
# on GRT-0116. The flow's later steps still stop on a congested route (EST-0005), so this only keeps the step
# from failing before them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_grt.tcl
# Repair slew and capacitance on the global routes, which see the detours that congestion forces on the long nets
# to the south partitions, as the first half of the flow's own repair after global routing does.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_repair.tcl
# End detailed routing after 20 iterations. The first top route spent its last 50 of 64 iterations at 16 to 11
# markers that were floorplan faults, about two minutes each; what is left after 20 stands in the router's report.
export DETAILED_ROUTE_END_ITERATION = 20
# Skip the flow's setup repair after global routing. Its parasitics read the first top 131 to 143 ps short on 1,708
# endpoints, on routes that 24 congestion iterations had detoured, where the clock tree stage had met setup, and
# the repair worked through them at about 4 s an iteration. The routed database is repaired instead, as its own
# stage on the extracted wires (flow/scripts/route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# repair on the routed wires
# Repair and time the routed top at the typical corner as well, which sign-off also judges (hold missed by 47.6 ps
# there on the ring's scan path).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION)/bank_group_typical.lib
export REPAIR_CORNERS = slow typical fast
# The repairs run in this order; a shorter list on make's command line (hold alone) makes a smaller trial change.
export ROUTE_REPAIR_STEPS = slew setup hold
# Bound the setup repair. On the first routed top 120 iterations took 8 minutes and left the worst slack where the
# wires' own resistance set it. The iteration bound alone did not hold on the third pass, whose repair went on past
# 600 iterations (one violating endpoint each, about 8 s each, 1,891 endpoints), so the share of the violating
# endpoints that it works on is bounded too. At 180 iterations that run had taken SS setup from -297.8 to -102.3 ps.
export ROUTE_REPAIR_SETUP_ITERATIONS = 100
export ROUTE_REPAIR_SETUP_ENDPOINTS = 10
# Route the whole top again from its global routes after the repair. With only the changed nets routed among the
# kept wires, the third pass stopped at 10,549 markers, and the fifth pass's router stopped twice on a scan pin
# without an access point (DRT-1231) and started again each time with more markers (53,590, 62,956, 72,203).
# Routed again in full, the partition's trial of 5,803 changed nets ended clean in 9 passes with the same slack.
export ROUTE_REPAIR_SCOPE = all

# repair on the rerouted wires
# The repair stage's full route replaces the wires that it sized for: on the sixth pass it estimated -70.6 ps at SS
# and the rerouted result read -199.2 ps. This second repair keeps those wires. Swapping every logic cell on the
# five worst paths to each missing endpoint to SLVT, eight rounds, took the sixth pass's sign-off database from
# -199.2 to -57.7 ps at SS (TNS 131.3 to 1.1 ns) in three minutes, with no cell moved and 9,900 SLVT cells; the
# resizer's own Vt moves gained 67 ps in 50 iterations of 15 s each. The stage can also buffer for slew and hold
# and route those nets among the kept wires, but on the sixth pass that route did not converge (1,322 buffers,
# 32,605 to 17,726 markers in four passes, runs/gossamer-tune-1.rst), so it swaps Vt alone. A cell with a pin that
# keeps less than 15 ps of hold at any corner keeps its Vt.
export ROUTE_TUNE_STEPS = setup
export ROUTE_TUNE_SLVT_HOLD_ROOM = 15
export ROUTE_TUNE_SLVT_ROUNDS = 12
export ROUTE_TUNE_SLVT_PATHS = 10
export ROUTE_TUNE_HOLD_MARGIN = 20

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/gossamer_final.tcl
