# Gossamer place and route stages

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Keep SLVT out of synthesis, so that only repair places it where a path needs it.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
FLOW_SCRIPTS = flow/scripts

# ORFS for one level, from the project's root, in the base variant unless a third argument names another
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/$(1)/config.mk FLOW_VARIANT=$(if $(3),$(3),base) WORK_HOME=build/flow/$(1) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(if $(2),$(2),$(FLOW_DONT_USE))'
stage = flow/stage.sh

# stage inputs, with each stage's own paragraphs of the level's settings
empty :=
space := $(empty) $(empty)
settings = $(foreach heading,$(subst ;, ,$(subst $(space),+,$(2))),'flow/$(1)/config.mk@$(subst +, ,$(heading))')
include flow/bank_group/sources.mk
bank_group_synth_inputs = $(addprefix rtl/, $(bank_group_sources)) flow/bank_group/sources.mk constraints/bank_group_func.sdc \
  $(call settings,bank_group,design;banks;corners;synthesis)
bank_group_floorplan_inputs = $(call settings,bank_group,floorplan) $(FLOW_SCRIPTS)/bank_group_macros.tcl $(FLOW_SCRIPTS)/bank_group_pins.tcl \
  $(FLOW_SCRIPTS)/bank_group_pdn.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
bank_group_place_inputs = $(call settings,bank_group,placement) $(FLOW_SCRIPTS)/scan_stitch.tcl
bank_group_cts_inputs = $(call settings,bank_group,clock tree and repair) $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/bank_group_clock.tcl $(FLOW_SCRIPTS)/post_cts.tcl
bank_group_abstract_inputs = $(FLOW_SCRIPTS)/write_abstract.tcl constraints/bank_group_func.sdc

include flow/gossamer/sources.mk
gossamer_synth_inputs = $(addprefix rtl/, $(gossamer_sources)) flow/gossamer/sources.mk constraints/gossamer_func.sdc \
  $(call settings,gossamer,design;memories and partition;corners;synthesis) \
  build/flow/bank_group/keys/abstract.key
gossamer_floorplan_inputs = $(call settings,gossamer,floorplan) $(FLOW_SCRIPTS)/gossamer_macros.tcl $(FLOW_SCRIPTS)/gossamer_pins.tcl \
  $(FLOW_SCRIPTS)/gossamer_pdn.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/supply_pins.tcl
gossamer_place_inputs = $(call settings,gossamer,placement) $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/gossamer_scan.tcl $(FLOW_SCRIPTS)/spare_cells.tcl $(FLOW_SCRIPTS)/place_repair.tcl \
  $(FLOW_SCRIPTS)/request_copies.tcl
gossamer_cts_inputs = $(call settings,gossamer,clock tree and repair) $(FLOW_SCRIPTS)/gossamer_pre_cts.tcl $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/gossamer_clock.tcl \
  $(FLOW_SCRIPTS)/clock_leaf_buffers.tcl $(FLOW_SCRIPTS)/post_cts.tcl

.PHONY: bank_group-synth bank_group-floorplan bank_group-place bank_group-cts bank_group-route bank_group-final gossamer-repair gossamer-tune gossamer-finish \
  bank_group-abstract gossamer-synth gossamer-floorplan gossamer-place gossamer-cts gossamer-route gossamer-final \
  gossamer-eco

# bank group partition
bank_group-synth:
	$(stage) bank_group synth - $(bank_group_synth_inputs) -- \
	  $(call orfs,bank_group,$(FLOW_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth

bank_group-floorplan: bank_group-synth
	$(stage) bank_group floorplan synth $(bank_group_floorplan_inputs) -- $(call orfs,bank_group) do-floorplan

bank_group-place: bank_group-floorplan
	$(stage) bank_group place floorplan $(bank_group_place_inputs) -- $(call orfs,bank_group) do-place

bank_group-cts: bank_group-place
	$(stage) bank_group cts place $(bank_group_cts_inputs) -- $(call orfs,bank_group) do-cts

bank_group-route: bank_group-cts
	$(stage) bank_group route cts -- $(call orfs,bank_group) do-route

bank_group-final: bank_group-route
	$(stage) bank_group final route -- $(call orfs,bank_group) do-finish do-gds

# Write the abstract, one corner a session, so that each view keeps its own clock-to-output.
bank_group-abstract: bank_group-final
	$(stage) bank_group abstract final $(bank_group_abstract_inputs) -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk bank_group-views

.PHONY: bank_group-views
bank_group-views:
	$(call orfs,bank_group) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow ABSTRACT_CORNER=slow
	$(call orfs,bank_group) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typical ABSTRACT_CORNER=typical
	$(call orfs,bank_group) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast ABSTRACT_CORNER=fast

# top level
gossamer-synth: bank_group-abstract
	$(stage) gossamer synth - $(gossamer_synth_inputs) -- \
	  $(call orfs,gossamer,$(FLOW_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth

gossamer-floorplan: gossamer-synth
	$(stage) gossamer floorplan synth $(gossamer_floorplan_inputs) -- $(call orfs,gossamer) do-floorplan

gossamer-place: gossamer-floorplan
	$(stage) gossamer place floorplan $(gossamer_place_inputs) -- $(call orfs,gossamer) do-place

gossamer-cts: gossamer-place
	$(stage) gossamer cts place $(gossamer_cts_inputs) -- $(call orfs,gossamer) do-cts

gossamer-route: gossamer-cts
	$(stage) gossamer route cts $(call settings,gossamer,routing) $(FLOW_SCRIPTS)/gossamer_grt.tcl \
	  $(FLOW_SCRIPTS)/grt_repair.tcl -- \
	  $(call orfs,gossamer) do-route

# Repair the routed top's timing, slew and capacitance on its extracted wires, and route only the nets that the
# repair changed (5_4_repair.odb)
gossamer-repair: gossamer-route
	$(stage) gossamer repair route $(call settings,gossamer,repair on the routed wires) $(FLOW_SCRIPTS)/route_repair.tcl \
	  $(FLOW_SCRIPTS)/route_repair_common.tcl $(FLOW_SCRIPTS)/route_changed.tcl $(FLOW_SCRIPTS)/gossamer_grt.tcl -- \
	  $(call orfs,gossamer) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair

# Repair the result again on its own extracted wires, and route only the nets that this changes (5_5_tune.odb)
gossamer-tune: gossamer-repair
	$(stage) gossamer tune repair $(call settings,gossamer,repair on the rerouted wires) $(FLOW_SCRIPTS)/route_tune.tcl \
	  $(FLOW_SCRIPTS)/route_pins.tcl $(FLOW_SCRIPTS)/route_repair_common.tcl $(FLOW_SCRIPTS)/route_changed.tcl \
	  $(FLOW_SCRIPTS)/route_marked.tcl $(FLOW_SCRIPTS)/gossamer_grt.tcl -- \
	  $(call orfs,gossamer) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_tune.tcl RUN_LOG_NAME_STEM=5_5_tune

# Finish the repaired top into the database that the final report reads (6_1_fill.odb; the platform has no
# density fill): the grid stacks' M6 pads are trimmed there.
gossamer-finish: gossamer-tune
	$(stage) gossamer finish tune $(FLOW_SCRIPTS)/route_finish.tcl $(FLOW_SCRIPTS)/pdn_via_trim.tcl -- \
	  $(call orfs,gossamer) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_finish.tcl RUN_LOG_NAME_STEM=5_5_finish

gossamer-final: gossamer-finish
	$(stage) gossamer final finish $(call settings,gossamer,final) $(FLOW_SCRIPTS)/gossamer_final.tcl -- \
	  $(call orfs,gossamer) do-6_final.sdc do-6_report do-gds

# ECO revision of the top: the late change as a script on the routed base database, into the variant eco. Every
# signal net is routed again in detail, each unchanged one on the base's own global route, and the clock nets keep
# their wires. A session that the detailed router stops on pins
# without access point saves their nets, and the next session routes them with the changed nets from the start. The
# ECO sources in build/eco go through the base synthesis in the variant eco-synth, for the equivalence check.
gossamer_eco_inputs = eco/late_change.patch scripts/eco_copy.sh $(FLOW_SCRIPTS)/eco_late_change.tcl \
  $(FLOW_SCRIPTS)/eco_late_change_edit.tcl $(FLOW_SCRIPTS)/route_changed.tcl $(FLOW_SCRIPTS)/route_marked.tcl \
  $(FLOW_SCRIPTS)/route_reguide.tcl

gossamer-eco: gossamer-final eco-rtl
	$(stage) gossamer eco final $(gossamer_eco_inputs) -- $(MAKE) --no-print-directory -f flow/flow.mk gossamer-eco-steps

.PHONY: gossamer-eco-steps
gossamer-eco-steps:
	$(call orfs,gossamer,$(FLOW_SYNTH_DONT_USE),eco-synth) VERILOG_FILES='$(abspath $(addprefix build/eco/rtl/,$(gossamer_sources)))' \
	  do-yosys-canonicalize do-yosys
	@blocked=$(abspath build/flow/gossamer/eco_route_blocked.txt); rm -f $$blocked; \
	for attempt in 1 2 3 4; do \
	  echo "gossamer-eco: session $$attempt of the late change"; \
	  if ROUTE_BLOCKED_FILE=$$blocked $(call orfs,gossamer,,eco) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_late_change.tcl \
	      RUN_LOG_NAME_STEM=6_eco_$$attempt; then exit 0; fi; \
	  saved=$$(cat $$blocked 2>/dev/null | wc -l); \
	  if [ "$$saved" = "$${last:-0}" ]; then echo "gossamer-eco: failed without a new stop on pin access"; exit 1; fi; \
	  last=$$saved; \
	done; \
	echo "gossamer-eco: still stopping on pins without access point after 4 sessions"; exit 1
	$(call orfs,gossamer,,eco) do-6_report do-gds

# Try the late change on the top's clock-tree database (base/4_cts.odb), outside the chain: the edit's cells added
# and moved, the flag's clock leaf and chain, then the write-pick slack before and after on placement parasitics,
# one corner a session. The sessions after the edit can run in parallel (make -j4).
ECO_TRIAL_VARIANT ?= eco-trial
eco_trial = $(call orfs,gossamer,,$(ECO_TRIAL_VARIANT)) CORNERS=$(2) ECO_TRIAL_STEP=$(1) \
  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_trial_cts.tcl RUN_LOG_NAME_STEM=eco_trial_$(1)_$(2)
eco_trial_steps = before-slow before-fast after-slow after-fast

.PHONY: gossamer-eco-trial gossamer-eco-trial-edit $(addprefix gossamer-eco-trial-,$(eco_trial_steps))
gossamer-eco-trial: $(addprefix gossamer-eco-trial-,$(eco_trial_steps))

gossamer-eco-trial-edit:
	$(call eco_trial,edit,slow)

$(addprefix gossamer-eco-trial-,$(eco_trial_steps)): gossamer-eco-trial-%: gossamer-eco-trial-edit
	$(call eco_trial,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# The hold clear's nets and the worst path through each of its gates on the trial's edited database, slow corner
.PHONY: gossamer-eco-trial-clear
gossamer-eco-trial-clear:
	$(call orfs,gossamer,,$(ECO_TRIAL_VARIANT)) CORNERS=slow run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_trial_clear.tcl \
	  RUN_LOG_NAME_STEM=eco_trial_clear_slow

# Late change trial on the routed ECO database, outside the chain: route ECO_NET_NAMES again in detail on guides
# taken from the base's route (flow/scripts/eco_net_guides.py writes them), every other wire kept, into the variant
# eco-net (flow/scripts/eco_net_guides.tcl). Sign-off's timing checks read it with -D results=...
ECO_NET_NAMES ?= net13724
eco_net_results = build/flow/gossamer/results/asap7/gossamer/eco-net
.PHONY: gossamer-eco-net-trial
gossamer-eco-net-trial:
	mkdir -p $(eco_net_results)
	openroad -python -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/eco_net_guides.py $(call level_results,gossamer)/6_final.odb \
	  build/flow/gossamer/results/asap7/gossamer/eco/6_final.odb $(eco_net_results)/guides.txt $(ECO_NET_NAMES)
	ECO_NET_GUIDES=$(abspath $(eco_net_results)/guides.txt) $(call orfs,gossamer,,eco-net) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_net_guides.tcl RUN_LOG_NAME_STEM=eco_net_guides

# floorplan and scan check of each level, on its floorplan and placed databases
level_results = build/flow/$(1)/results/asap7/$(1)/base
check_floorplan = LEVEL=$(1) FLOOR_DB=$(call level_results,$(1))/2_floorplan.odb \
  PLACED_DB=$(call level_results,$(1))/$(2).odb FLOW_CONFIG=flow/$(1)/config.mk \
  openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: bank_group-check gossamer-check bank_group-image gossamer-image
bank_group-check: bank_group-place
	$(call check_floorplan,bank_group,3_place)

gossamer-check: gossamer-place
	$(call check_floorplan,gossamer,3_place)

# Draw a level's latest database as a small picture, IMAGE_STAGE=3_place by default
IMAGE_STAGE ?= 3_place
layout_image = echo "read_db $(call level_results,$(1))/$(IMAGE_STAGE).odb; source $(FLOW_SCRIPTS)/layout_boxes.tcl" \
  > build/flow/$(1)/boxes.tcl && LAYOUT_BOXES=build/flow/$(1)/boxes.txt openroad -no_splash -exit build/flow/$(1)/boxes.tcl && \
  klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py -rd boxes=build/flow/$(1)/boxes.txt \
  -rd image=build/flow/$(1)/$(IMAGE_STAGE).png -rd width=600

bank_group-image:
	$(call layout_image,bank_group)

gossamer-image:
	$(call layout_image,gossamer)

# Read-only probe of named paths and clock arrivals on a stage database of the top (flow/scripts/path_probe.tcl,
# whose head names its settings), logged as probe_PROBE_NAME
.PHONY: gossamer-probe
PROBE_NAME ?= probe
gossamer-probe:
	$(call orfs,gossamer) run RUN_SCRIPT=$(FLOW_SCRIPTS)/path_probe.tcl RUN_LOG_NAME_STEM=probe_$(PROBE_NAME)

# Count the final database's missing setup paths at SS by startpoint (on a local clock buffer, on the tree, or a
# port) and by endpoint group (flow/scripts/startpoint_probe.tcl, read-only), logged as probe_startpoints
.PHONY: gossamer-startpoints
gossamer-startpoints:
	$(call orfs,gossamer) run RUN_SCRIPT=$(FLOW_SCRIPTS)/startpoint_probe.tcl RUN_LOG_NAME_STEM=probe_startpoints

# Clock arrivals of the clk registers at SS by how they are clocked (flow/scripts/arrival_probe.tcl, read-only), on
# ARRIVAL_DB of the variant ARRIVAL_VARIANT with ARRIVAL_PARASITICS (grt or placement), logged as arrival_probe
ARRIVAL_VARIANT ?= base
ARRIVAL_DB ?= 5_1_grt
ARRIVAL_PARASITICS ?= grt
.PHONY: gossamer-arrivals
gossamer-arrivals:
	$(call orfs,gossamer,,$(ARRIVAL_VARIANT)) CORNERS=slow PROBE_DB=$(ARRIVAL_DB).odb PROBE_SDC=$(ARRIVAL_DB).sdc \
	  PROBE_PARASITICS=$(ARRIVAL_PARASITICS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/arrival_probe.tcl RUN_LOG_NAME_STEM=arrival_probe

# Globally route the chain's clock-tree database (base/4_cts.odb) outside the chain, into the variant clock-control,
# with the flow's repair after global routing and a report of the clock-pin slew and the two paths that sign-off
# names (flow/scripts/clock_trial_grt.tcl), to judge a clock tree before detailed routing. Run gossamer-clock-trial-1
# compared the tree with and without clock_leaf_buffers.tcl this way (commit 1c89f83).
clock_trial_grt = $(call orfs,gossamer,,$(1)) POST_GLOBAL_ROUTE_TCL=$(abspath $(FLOW_SCRIPTS)/clock_trial_grt.tcl) do-5_1_grt
clock_trial_seed = rm -rf build/flow/gossamer/results/asap7/gossamer/$(1) build/flow/gossamer/objects/asap7/gossamer/$(1) && \
  mkdir -p build/flow/gossamer/results/asap7/gossamer/$(1) && \
  cp $(call level_results,gossamer)/$(2).odb $(call level_results,gossamer)/$(2).sdc build/flow/gossamer/results/asap7/gossamer/$(1)/ && \
  cp -r build/flow/gossamer/objects/asap7/gossamer/base build/flow/gossamer/objects/asap7/gossamer/$(1)
.PHONY: gossamer-clock-control
gossamer-clock-control:
	$(call clock_trial_seed,clock-control,4_cts)
	$(call clock_trial_grt,clock-control)

# Finish the route stage's database (base/5_route.odb) outside the chain, in the variant unrepaired, for a sign-off
# trial of the routed top before its repair stage: signoff run signoff/gossamer.toml -D results=<that variant>.
.PHONY: gossamer-route-trial
gossamer-route-trial:
	$(call clock_trial_seed,unrepaired,5_route)
	cd build/flow/gossamer/results/asap7/gossamer/unrepaired && cp 5_route.odb 5_5_tune.odb && cp 5_route.sdc 5_5_tune.sdc
	cd $(call level_results,gossamer) && cp 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc clock_period.txt mem.json \
	  $(abspath build/flow/gossamer/results/asap7/gossamer/unrepaired)/
	$(call orfs,gossamer,,unrepaired) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_finish.tcl RUN_LOG_NAME_STEM=5_5_finish
	$(call orfs,gossamer,,unrepaired) do-6_final.sdc do-6_report do-gds
