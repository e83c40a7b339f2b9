# Back-end flow of the partition and the top

include tools/backend_tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
PYTHON ?= python3
PICTURE_TOOL ?= openroad -no_init -no_splash -exit
TECH_SETUP ?= build/tech/tech.tcl

PARTITION_NETLIST ?= $(BUILD)/cpr_partition/synth/cpr_partition.v
PARTITION_CONSTRAINTS ?= constraints/cpr_partition.sdc
TOP_NETLIST ?= $(BUILD)/cpr_top/synth/cpr_top.v
TOP_CONSTRAINTS ?= constraints/cpr_top.sdc

FLOW_COMMON = flow/setup.tcl $(TECH_SETUP) $(PNR_REPAIR_SETTINGS)
FLOW_ENV = FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func

# Each stage reruns when the content of what it reads changes (its scripts, the settings, the
# constraints, the database before it) or the settings below, through a stamp as in synthesis.
# The thread counts are among the settings, because the placer, the tree builder and the router
# give the same database again only at the same count.
FLOW_SETTINGS = $(FLOW_ENV) $(PNR)

# One flow session in the functional mode, unless the environment names another:
# $(call flow_session,level,stage,script,design,sdc,more environment)
define flow_session
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(FLOW_ENV) LEVEL=$(1) STAGE=$(2) STAGE_DIR=$(BUILD)/$(1)/$(2) DESIGN_IN=$(4) SDC=$(5) $(6) \
	    $(PNR) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, log in $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/runtime.txt
endef

# Partition
P = $(BUILD)/cpr_partition
P_SETTINGS = flow/cpr_partition_settings.tcl
# Read by every session of the level
P_INPUTS = $(FLOW_COMMON) $(P_SETTINGS) $(PARTITION_CONSTRAINTS)

$(P)/floorplan/size.inputs.sha1: FORCE flow/partition_floorplan.py flow/lefdef.py $(P_SETTINGS) $(PARTITION_NETLIST) \
        $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),)

$(P)/floorplan/size.tcl $(P)/floorplan/macros.tcl $(P)/floorplan/size.json &: $(P)/floorplan/size.inputs.sha1
	@mkdir -p $(P)/floorplan $(P)/reports
	$(PYTHON) flow/partition_floorplan.py --netlist $(PARTITION_NETLIST) --tech $(TECH_SETUP) \
	    --settings $(P_SETTINGS) --out $(P)/floorplan --report $(P)/reports/floorplan.txt

$(P)/floorplan/pins.inputs.sha1: FORCE flow/partition_pins.py flow/lefdef.py $(P_SETTINGS) $(PARTITION_NETLIST) \
        $(P)/floorplan/size.tcl
	$(call content_stamp,$@,$(stamp_inputs),)

$(P)/floorplan/pins.tcl: $(P)/floorplan/pins.inputs.sha1
	$(PYTHON) flow/partition_pins.py --netlist $(PARTITION_NETLIST) --settings $(P_SETTINGS) \
	    --size $(P)/floorplan/size.tcl --out $@

$(P)/floorplan/inputs.sha1: FORCE flow/cpr_partition_floorplan.tcl $(P)/floorplan/size.tcl $(P)/floorplan/macros.tcl \
        $(P)/floorplan/pins.tcl $(PARTITION_NETLIST) $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/floorplan/cpr_partition.odb: $(P)/floorplan/inputs.sha1
	@rm -f $(P)/logs/runtime.txt
	$(call flow_session,cpr_partition,floorplan,flow/cpr_partition_floorplan.tcl,$(PARTITION_NETLIST),$(PARTITION_CONSTRAINTS),FLOORPLAN_DIR=$(P)/floorplan)

$(P)/power/inputs.sha1: FORCE flow/power.tcl flow/cpr_partition_grid.tcl $(P)/floorplan/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/power/cpr_partition.odb: $(P)/power/inputs.sha1
	$(call flow_session,cpr_partition,power,flow/power.tcl,$(P)/floorplan/cpr_partition.odb,$(PARTITION_CONSTRAINTS))

$(P)/scan/inputs.sha1: FORCE flow/scan_swap.tcl flow/spare_cells.tcl $(P)/power/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/scan/cpr_partition.odb: $(P)/scan/inputs.sha1
	$(call flow_session,cpr_partition,scan,flow/scan_swap.tcl,$(P)/power/cpr_partition.odb,$(PARTITION_CONSTRAINTS))

$(P)/place_global/inputs.sha1: FORCE flow/place_global.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
        $(P)/scan/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/place_global/cpr_partition.odb: $(P)/place_global/inputs.sha1
	$(call flow_session,cpr_partition,place_global,flow/place_global.tcl,$(P)/scan/cpr_partition.odb,$(PARTITION_CONSTRAINTS))

$(P)/place_detail/inputs.sha1: FORCE flow/place_detail.tcl $(P)/place_global/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/place_detail/cpr_partition.odb: $(P)/place_detail/inputs.sha1
	$(call flow_session,cpr_partition,place_detail,flow/place_detail.tcl,$(P)/place_global/cpr_partition.odb,$(PARTITION_CONSTRAINTS))

$(P)/reports/place_%_ss.inputs.sha1: FORCE flow/timing.tcl $(P)/place_detail/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) SIGNOFF_MODE=$*)

$(P)/reports/place_%_ss.rpt: $(P)/reports/place_%_ss.inputs.sha1
	$(call flow_session,cpr_partition,timing_$*,flow/timing.tcl,$(P)/place_detail/cpr_partition.odb,$(PARTITION_CONSTRAINTS),SIGNOFF_MODE=$* REPORT=$@)

$(P)/reports/ci_checks.inputs.sha1: FORCE flow/ci_checks.tcl $(P)/place_global/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/reports/ci_checks.txt: $(P)/reports/ci_checks.inputs.sha1
	$(call flow_session,cpr_partition,ci_checks,flow/ci_checks.tcl,$(P)/place_global/cpr_partition.odb,$(PARTITION_CONSTRAINTS),REPORT=$@)

# Placed abstract, one corner a session. The views are written without the ports' driving
# cell, which the timing model would otherwise count into every arc of the block. They let the
# top start before the partition is routed; the routed views below go to the top by default.
$(P)/abstract_placed/cpr_partition_%.inputs.sha1: FORCE flow/abstract.tcl $(P)/place_detail/cpr_partition.odb \
        $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) CORNER=$*)

$(P)/abstract_placed/cpr_partition_%.lib: $(P)/abstract_placed/cpr_partition_%.inputs.sha1
	$(call flow_session,cpr_partition,abstract_$*,flow/abstract.tcl,$(P)/place_detail/cpr_partition.odb,$(PARTITION_CONSTRAINTS),CORNER=$* ABSTRACT_DIR=$(P)/abstract_placed)

$(P)/abstract_placed/cpr_partition.lef: $(P)/abstract_placed/cpr_partition_SS.lib

# Checks and picture
$(P)/reports/utilization.inputs.sha1: FORCE flow/utilization.py flow/lefdef.py $(P)/place_detail/cpr_partition.odb \
        $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),)

$(P)/reports/utilization.txt: $(P)/reports/utilization.inputs.sha1
	$(PYTHON) flow/utilization.py --tech $(TECH_SETUP) --def $(P)/place_detail/cpr_partition.def > $@
	@cat $@

$(P)/reports/check_floorplan_%.inputs.sha1: FORCE flow/check_floorplan.py flow/lefdef.py flow/utilization.py \
        $(P)/%/cpr_partition.odb $(P_SETTINGS) $(P)/floorplan/size.json $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),)

$(P)/reports/check_floorplan_%.txt: $(P)/reports/check_floorplan_%.inputs.sha1
	$(PYTHON) flow/check_floorplan.py --level cpr_partition --tech $(TECH_SETUP) --settings $(P_SETTINGS) \
	    --floorplan $(P)/floorplan --def $(P)/$*/cpr_partition.def > $@.partial || { cat $@.partial; exit 1; }
	@mv $@.partial $@
	@cat $@

$(P)/picture.inputs.sha1: FORCE flow/picture.tcl $(P)/place_detail/cpr_partition.odb $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(PICTURE_TOOL))

$(P)/picture.png: $(P)/picture.inputs.sha1
	DEF_IN=$(P)/place_detail/cpr_partition.def PICTURE=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) flow/picture.tcl > $(P)/logs/picture.log 2>&1 || { tail -n 20 $(P)/logs/picture.log; exit 1; }

.PRECIOUS: $(P)/reports/place_%_ss.inputs.sha1 $(P)/abstract_placed/cpr_partition_%.inputs.sha1 \
        $(P)/reports/check_floorplan_%.inputs.sha1

.PHONY: partition-floorplan partition-power partition-scan partition-place-global partition-place \
        partition-timing partition-abstract-placed partition-check partition-picture partition \
        ci-partition-gpl check-floorplan-negative
partition-floorplan: $(P)/floorplan/cpr_partition.odb
partition-power: $(P)/power/cpr_partition.odb
partition-scan: $(P)/scan/cpr_partition.odb
partition-place-global: $(P)/place_global/cpr_partition.odb
partition-place: $(P)/place_detail/cpr_partition.odb
partition-timing: $(P)/reports/place_func_ss.rpt $(P)/reports/place_shift_ss.rpt
partition-abstract-placed: $(P)/abstract_placed/cpr_partition_SS.lib $(P)/abstract_placed/cpr_partition_TT.lib \
        $(P)/abstract_placed/cpr_partition_FF.lib
partition-check: $(P)/reports/check_floorplan_place_detail.txt $(P)/reports/utilization.txt
partition-picture: $(P)/picture.png
partition: partition-timing partition-abstract-placed partition-check partition-picture

# Continuous integration: the partition from synthesis through global placement, its checks,
# and the floorplan check seen to reject a spoiled layout
BACKEND_CI_TARGETS += ci-partition-gpl

ci-partition-gpl: $(P)/reports/ci_checks.txt $(P)/reports/check_floorplan_place_global.txt $(P)/reports/spare_cells_place_global.txt \
        check-floorplan-negative
	@cat $(P)/logs/runtime.txt

$(P)/reports/spare_cells_place_global.txt: flow/checks/spare_cells.py flow/lefdef.py $(P)/place_global/cpr_partition.odb $(P_SETTINGS)
	$(PYTHON) flow/checks/spare_cells.py --tech $(TECH_SETUP) --settings $(P_SETTINGS) \
	    --def $(P)/place_global/cpr_partition.def > $@.partial || { cat $@.partial; exit 1; }
	@mv $@.partial $@
	@tail -n 1 $@

check-floorplan-negative: $(P)/place_global/cpr_partition.odb $(P)/floorplan/size.json
	@mkdir -p $(P)/negative
	$(PYTHON) flow/spoil_def.py $(P)/place_global/cpr_partition.def $(P)/negative/cpr_partition.def
	@if $(PYTHON) flow/check_floorplan.py --level cpr_partition --tech $(TECH_SETUP) --settings $(P_SETTINGS) \
	    --floorplan $(P)/floorplan --def $(P)/negative/cpr_partition.def > $(P)/negative/check.txt 2>&1; then \
	    cat $(P)/negative/check.txt; echo "check_floorplan passed a spoiled layout"; exit 1; \
	else \
	    grep FAIL $(P)/negative/check.txt; echo "check_floorplan rejected the spoiled layout, as it must"; \
	fi

# Top
T = $(BUILD)/cpr_top
T_SETTINGS = flow/cpr_top_settings.tcl
# The partition's routed views; PARTITION_VIEW_LEF and PARTITION_VIEW_SS, _TT and _FF may name
# the placed ones in $(P)/abstract_placed for an early start.
PARTITION_VIEW_LEF ?= $(P)/abstract/cpr_partition.lef
PARTITION_VIEW_SS ?= $(P)/abstract/cpr_partition_ss.lib
PARTITION_VIEW_TT ?= $(P)/abstract/cpr_partition_tt.lib
PARTITION_VIEW_FF ?= $(P)/abstract/cpr_partition_ff.lib
T_BLOCKS = BLOCK_LEFS=$(PARTITION_VIEW_LEF) BLOCK_LIBS=$(PARTITION_VIEW_SS) BLOCK_LIBS_SS=$(PARTITION_VIEW_SS) \
    BLOCK_LIBS_TT=$(PARTITION_VIEW_TT) BLOCK_LIBS_FF=$(PARTITION_VIEW_FF)
# Read by every session of the top, the partition's views included
T_INPUTS = $(FLOW_COMMON) $(T_SETTINGS) $(TOP_CONSTRAINTS) $(PARTITION_VIEW_LEF) $(PARTITION_VIEW_SS) $(PARTITION_VIEW_TT) \
    $(PARTITION_VIEW_FF)

$(T)/floorplan/size.inputs.sha1: FORCE flow/top_floorplan.py flow/lefdef.py $(T_SETTINGS) $(TOP_NETLIST) $(TECH_SETUP) \
        $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),)

$(T)/floorplan/size.tcl $(T)/floorplan/macros.tcl $(T)/floorplan/size.json &: $(T)/floorplan/size.inputs.sha1
	@mkdir -p $(T)/floorplan $(T)/reports
	$(PYTHON) flow/top_floorplan.py --netlist $(TOP_NETLIST) --tech $(TECH_SETUP) --settings $(T_SETTINGS) \
	    --block-lef $(PARTITION_VIEW_LEF) --out $(T)/floorplan --report $(T)/reports/floorplan.txt

$(T)/floorplan/pins.inputs.sha1: FORCE flow/top_pins.py flow/partition_pins.py flow/lefdef.py $(T_SETTINGS) \
        $(TOP_NETLIST) $(T)/floorplan/size.json
	$(call content_stamp,$@,$(stamp_inputs),)

$(T)/floorplan/pins.tcl: $(T)/floorplan/pins.inputs.sha1
	$(PYTHON) flow/top_pins.py --netlist $(TOP_NETLIST) --settings $(T_SETTINGS) \
	    --floorplan $(T)/floorplan/size.json --out $@

$(T)/floorplan/inputs.sha1: FORCE flow/cpr_top_floorplan.tcl $(T)/floorplan/size.tcl $(T)/floorplan/macros.tcl \
        $(T)/floorplan/pins.tcl $(TOP_NETLIST) $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(T)/floorplan/cpr_top.odb: $(T)/floorplan/inputs.sha1
	@rm -f $(T)/logs/runtime.txt
	$(call flow_session,cpr_top,floorplan,flow/cpr_top_floorplan.tcl,$(TOP_NETLIST),$(TOP_CONSTRAINTS),$(T_BLOCKS) FLOORPLAN_DIR=$(T)/floorplan)

$(T)/power/inputs.sha1: FORCE flow/power.tcl flow/cpr_top_grid.tcl $(T)/floorplan/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(T)/power/cpr_top.odb: $(T)/power/inputs.sha1
	$(call flow_session,cpr_top,power,flow/power.tcl,$(T)/floorplan/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS))

$(T)/scan/inputs.sha1: FORCE flow/scan_swap.tcl flow/spare_cells.tcl $(T)/power/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(T)/scan/cpr_top.odb: $(T)/scan/inputs.sha1
	$(call flow_session,cpr_top,scan,flow/scan_swap.tcl,$(T)/power/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS))

# The top's placer seed. Seed 1 is the placer's own default, and other seeds show how the
# layout depends on the draw.
TOP_PLACE_SEED ?= 1
T_PLACE_ENV = PLACE_SEED=$(TOP_PLACE_SEED) PNR_PLACEMENT_SETTINGS=$(PNR_PLACEMENT_SETTINGS)

$(T)/place_global/inputs.sha1: FORCE flow/place_global.tcl flow/units.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
        $(PNR_PLACEMENT_SETTINGS) $(T)/scan/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(T_PLACE_ENV))

$(T)/place_global/cpr_top.odb: $(T)/place_global/inputs.sha1
	$(call flow_session,cpr_top,place_global,flow/place_global.tcl,$(T)/scan/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS) $(T_PLACE_ENV))

$(T)/place_detail/inputs.sha1: FORCE flow/place_detail.tcl $(T)/place_global/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(T)/place_detail/cpr_top.odb: $(T)/place_detail/inputs.sha1
	$(call flow_session,cpr_top,place_detail,flow/place_detail.tcl,$(T)/place_global/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS))

$(T)/reports/place_%_ss.inputs.sha1: FORCE flow/timing.tcl $(T)/place_detail/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) SIGNOFF_MODE=$*)

$(T)/reports/place_%_ss.rpt: $(T)/reports/place_%_ss.inputs.sha1
	$(call flow_session,cpr_top,timing_$*,flow/timing.tcl,$(T)/place_detail/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS) SIGNOFF_MODE=$* REPORT=$@)

$(T)/reports/check_floorplan.inputs.sha1: FORCE flow/check_floorplan.py flow/lefdef.py $(T)/place_detail/cpr_top.odb \
        $(T_SETTINGS) $(T)/floorplan/size.json $(TECH_SETUP) $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),)

$(T)/reports/check_floorplan.txt: $(T)/reports/check_floorplan.inputs.sha1
	$(PYTHON) flow/check_floorplan.py --level cpr_top --tech $(TECH_SETUP) --settings $(T_SETTINGS) \
	    --floorplan $(T)/floorplan --def $(T)/place_detail/cpr_top.def \
	    --block-lef $(PARTITION_VIEW_LEF) > $@.partial || { cat $@.partial; exit 1; }
	@mv $@.partial $@
	@cat $@

$(T)/picture.inputs.sha1: FORCE flow/picture.tcl $(T)/place_detail/cpr_top.odb $(TECH_SETUP) $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),$(PICTURE_TOOL))

$(T)/picture.png: $(T)/picture.inputs.sha1
	DEF_IN=$(T)/place_detail/cpr_top.def PICTURE=$@ PICTURE_WIDTH=2000 BLOCK_LEFS=$(PARTITION_VIEW_LEF) \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(T)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(T)/logs/picture.log; exit 1; }

.PRECIOUS: $(T)/reports/place_%_ss.inputs.sha1

# Wire length by net group and a map of the units, of one placed stage of the top
$(T)/reports/net_groups_%.txt $(T)/reports/cells_%.txt: flow/net_groups.tcl flow/units.tcl $(T)/%/cpr_top.odb
	DEF_IN=$(T)/$*/cpr_top.def BLOCK_LEFS=$(PARTITION_VIEW_LEF) REPORT=$(T)/reports/net_groups_$*.txt \
	    CELLS_OUT=$(T)/reports/cells_$*.txt $(PICTURE_TOOL) flow/net_groups.tcl > $(T)/logs/net_groups_$*.log 2>&1 \
	    || { tail -n 20 $(T)/logs/net_groups_$*.log; exit 1; }
	@cat $(T)/reports/net_groups_$*.txt

.PRECIOUS: $(T)/reports/net_groups_%.txt $(T)/reports/cells_%.txt

$(T)/reports/placement_%.png: flow/placement_map.py flow/congestion_map.py $(T)/reports/cells_%.txt
	$(PYTHON) flow/placement_map.py --cells $(T)/reports/cells_$*.txt --highlight rebuffer --out $@

# Scan shift power of the top after the tree, an estimate on placement wires at TT with every
# net toggling at the shift rate
$(T)/reports/shift_power_cts.txt: flow/stage_power.tcl $(T)/cts/cpr_top.odb $(FLOW_COMMON) $(TOP_CONSTRAINTS) \
        $(PARTITION_VIEW_TT)
	$(call flow_session,cpr_top,shift_power_cts,$<,$(T)/cts/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS) SIGNOFF_MODE=shift CORNER=TT ACTIVITY_RATE=$(SHIFT_ACTIVITY) REPORT=$@)
	@cat $@

# The top's clock trees after the tree stage at SS: buffers, levels and arrivals by group of sinks
$(T)/reports/clock_tree_cts.txt: flow/clock_tree_report.tcl $(T)/cts/cpr_top.odb $(FLOW_COMMON) $(TOP_CONSTRAINTS) \
        $(PARTITION_VIEW_SS)
	$(call flow_session,cpr_top,clock_tree_cts,$<,$(T)/cts/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS) REPORT=$@)

.PHONY: top-floorplan top-power top-scan top-place-global top-place top-timing top-check top-picture top \
        top-placement-report
top-floorplan: $(T)/floorplan/cpr_top.odb
top-power: $(T)/power/cpr_top.odb
top-scan: $(T)/scan/cpr_top.odb
top-place-global: $(T)/place_global/cpr_top.odb
top-place: $(T)/place_detail/cpr_top.odb
top-timing: $(T)/reports/place_func_ss.rpt $(T)/reports/place_shift_ss.rpt
top-check: $(T)/reports/check_floorplan.txt
top-picture: $(T)/picture.png
top: top-timing top-check top-picture
top-placement-report: $(T)/reports/net_groups_place_global.txt $(T)/reports/placement_cts.png \
        $(T)/reports/shift_power_cts.txt $(T)/reports/clock_tree_cts.txt

# Clock tree, routing and GDS
# These stages repair at the slow and the fast corner in one session, at a fixed thread count so
# that a run repeats exactly.
REPAIR_CORNERS ?= ss ff
ROUTE_THREADS ?= 8
ROUTE_ENV = FLOW_THREADS=$(ROUTE_THREADS) CORNERS="$(REPAIR_CORNERS)"

$(P)/cts/inputs.sha1: FORCE flow/cts.tcl flow/repair.tcl $(P)/place_detail/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(P)/cts/cpr_partition.odb: $(P)/cts/inputs.sha1
	$(call flow_session,cpr_partition,cts,flow/cts.tcl,$(P)/place_detail/cpr_partition.odb,$(PARTITION_CONSTRAINTS),$(ROUTE_ENV))

$(P)/route_global/inputs.sha1: FORCE flow/route_global.tcl flow/repair.tcl $(P)/cts/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(P)/route_global/cpr_partition.odb: $(P)/route_global/inputs.sha1
	$(call flow_session,cpr_partition,route_global,flow/route_global.tcl,$(P)/cts/cpr_partition.odb,$(PARTITION_CONSTRAINTS),$(ROUTE_ENV))

$(P)/route_detail/inputs.sha1: FORCE flow/route_detail.tcl $(P)/route_global/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(P)/route_detail/cpr_partition.odb: $(P)/route_detail/inputs.sha1
	$(call flow_session,cpr_partition,route_detail,flow/route_detail.tcl,$(P)/route_global/cpr_partition.odb,$(PARTITION_CONSTRAINTS),$(ROUTE_ENV))

# Hold repair on the detailed routes. The repair after global routing times estimated wires, and
# the port budgets take their reference register when the constraints are read, before any
# parasitics. This stage times sign-off's extraction of the routed layout at every corner, with
# each corner's constraints taken on it in a session of that corner alone, as sign-off takes them.
# It repairs hold, routes the changed nets again and extracts once more. The corner sessions run
# in sign-off's timer, whose clock arrivals pick the reference register.
ROUTE_REPAIR_CORNERS ?= ss tt ff
SIGNOFF_TIMER ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ROUTE_REPAIR_ENV = FLOW_THREADS=$(ROUTE_THREADS) CORNERS="$(ROUTE_REPAIR_CORNERS)" PARASITICS_EXTRACTOR="$(VIEW_EXTRACTOR)" \
    CORNER_SESSION="$(SIGNOFF_TIMER)"

$(P)/route_detail/cpr_partition.inputs.sha1: FORCE flow/view_parasitics.tcl $(P)/route_detail/cpr_partition.odb \
        $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(PLATFORM_DIR) $(VIEW_EXTRACTOR))

$(P)/route_detail/cpr_partition.spef: $(P)/route_detail/cpr_partition.inputs.sha1
	@mkdir -p $(P)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(P)/route_detail/cpr_partition.def SPEF_OUT=$@ \
	    $(VIEW_EXTRACTOR) flow/view_parasitics.tcl > $(P)/logs/route_detail_parasitics.log 2>&1 \
	    || { tail -n 20 $(P)/logs/route_detail_parasitics.log; rm -f $@; exit 1; }

$(P)/route_repair/inputs.sha1: FORCE flow/route_repair.tcl flow/repair.tcl flow/view_parasitics.tcl \
        flow/corner_constraints.tcl $(P)/route_detail/cpr_partition.odb $(P)/route_detail/cpr_partition.spef \
        $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_REPAIR_ENV))

$(P)/route_repair/cpr_partition.odb: $(P)/route_repair/inputs.sha1
	$(call flow_session,cpr_partition,route_repair,flow/route_repair.tcl,$(P)/route_detail/cpr_partition.odb,$(PARTITION_CONSTRAINTS),$(ROUTE_REPAIR_ENV) REPAIR_PARASITICS=$(P)/route_detail/cpr_partition.spef)
	@grep '^route_repair:' $(P)/logs/route_repair.log

$(P)/final/inputs.sha1: FORCE flow/finish.tcl $(P)/route_repair/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(P)/final/cpr_partition.odb $(P)/final/cpr_partition.def $(P)/final/cpr_partition.v &: $(P)/final/inputs.sha1
	$(call flow_session,cpr_partition,final,flow/finish.tcl,$(P)/route_repair/cpr_partition.odb,$(PARTITION_CONSTRAINTS),$(ROUTE_ENV))

$(P)/reports/routed_%.inputs.sha1: FORCE flow/routed_timing.tcl flow/repair.tcl $(P)/final/cpr_partition.odb \
        $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV) SIGNOFF_MODE=$*)

$(P)/reports/routed_%.rpt: $(P)/reports/routed_%.inputs.sha1
	$(call flow_session,cpr_partition,routed_$*,flow/routed_timing.tcl,$(P)/final/cpr_partition.odb,$(PARTITION_CONSTRAINTS),$(ROUTE_ENV) SIGNOFF_MODE=$* REPORT=$@)

# GDS: the routed DEF with the kit's cell layouts. The register files ship no layout and stay
# empty, as black boxes.
PYTHON_EXE ?= python3
GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY ?= fake.*
stream_gds = $(PYTHON_EXE) flow/gds.py --def $(1) --top $(2) --tech $(GDS_TECH) \
    $(foreach lef,$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(4),--lef $(lef)) \
    $(foreach gds,$(TECH_CELL_GDS) $(5),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(3)

$(P)/final/cpr_partition.gds.inputs.sha1: FORCE flow/gds.py $(P)/final/cpr_partition.def
	$(call content_stamp,$@,$(stamp_inputs),$(call stream_gds,,cpr_partition,))

$(P)/final/cpr_partition.gds: $(P)/final/cpr_partition.gds.inputs.sha1
	$(call stream_gds,$(P)/final/cpr_partition.def,cpr_partition,$@) > $(P)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(P)/logs/gds.log; exit 1; }
	@cat $(P)/logs/gds.log

# Routed abstract for the top, one corner a session, from a copy of the constraints without the
# ports' driving cell
VIEWS_SDC_DROPPED := -e '^set_driving_cell' -e 'set_case_analysis 0 \[get_ports scan_en\]'

$(P)/abstract/views.sdc.inputs.sha1: FORCE $(PARTITION_CONSTRAINTS)
	$(call content_stamp,$@,$(stamp_inputs),$(VIEWS_SDC_DROPPED))

# The views also leave scan_en free, so that they carry its checks to the scan flops and clock
# gates. Written with scan_en held at 0 they had none, and the top's shift timing then missed
# scan_en into the partitions (218 ps optimistic at SS against flat timing). The top's func mode
# holds scan_en at 0 at its port, which turns those checks off again there.
$(P)/abstract/views.sdc: $(P)/abstract/views.sdc.inputs.sha1
	@mkdir -p $(@D)
	grep -v $(VIEWS_SDC_DROPPED) $(PARTITION_CONSTRAINTS) > $@
	@! grep -q 'set_case_analysis.*scan_en' $@

# The models are timed on parasitics from sign-off's extractor, because the router's own
# extraction reads about 14% more wire capacitance and made clock-to-output arcs up to 6 ps slow
# against flat timing. The kit has one set of extraction rules, so the corners share the file.
VIEW_EXTRACTOR ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

$(P)/abstract/cpr_partition.spef.inputs.sha1: FORCE flow/view_parasitics.tcl $(P)/final/cpr_partition.def $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(PLATFORM_DIR) $(VIEW_EXTRACTOR))

$(P)/abstract/cpr_partition.spef: $(P)/abstract/cpr_partition.spef.inputs.sha1
	@mkdir -p $(@D) $(P)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(P)/final/cpr_partition.def SPEF_OUT=$@ \
	    $(VIEW_EXTRACTOR) flow/view_parasitics.tcl > $(P)/logs/view_parasitics.log 2>&1 \
	    || { tail -n 20 $(P)/logs/view_parasitics.log; rm -f $@; exit 1; }

$(P)/abstract/cpr_partition_%.inputs.sha1: FORCE flow/abstract_routed.tcl flow/view_pin_loads.py $(P)/final/cpr_partition.odb \
        $(FLOW_COMMON) $(P_SETTINGS) $(P)/abstract/views.sdc $(P)/abstract/cpr_partition.spef
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) FLOW_THREADS=$(ROUTE_THREADS) CORNER=$*)

# A model lumps each input pin's net at the pin, so a driver of scan_en, whose net runs across
# the partition behind 1.3 kohm, read about 9 ps late against flat timing and its hold 7 to 9 ps
# optimistic. Such a pin keeps its whole load for late delays, and for early ones gets the part
# of it that no driver can avoid, the near capacitance of the net's pi model.
$(P)/abstract/cpr_partition_%.lib: $(P)/abstract/cpr_partition_%.inputs.sha1
	$(call flow_session,cpr_partition,view_$*,flow/abstract_routed.tcl,$(P)/final/cpr_partition.odb,$(P)/abstract/views.sdc,FLOW_THREADS=$(ROUTE_THREADS) CORNER=$* ABSTRACT_DIR=$(P)/abstract VIEW_PARASITICS=$(P)/abstract/cpr_partition.spef)
	$(PYTHON) flow/view_pin_loads.py --lib $@ --spef $(P)/abstract/cpr_partition.spef --out $@.partial \
	    --report $(P)/reports/view_pin_loads_$*.txt > $(P)/logs/view_pin_loads_$*.log 2>&1 \
	    || { cat $(P)/logs/view_pin_loads_$*.log; rm -f $@ $@.partial; exit 1; }
	@mv $@.partial $@

$(P)/abstract/cpr_partition.lef: $(P)/abstract/cpr_partition_ss.lib

.PRECIOUS: $(P)/reports/routed_%.inputs.sha1 $(P)/abstract/cpr_partition_%.inputs.sha1

# Partition stages from the tree on
.PHONY: partition-cts partition-route-global partition-route partition-final partition-routed-timing \
        partition-gds partition-views partition-routed
partition-cts: $(P)/cts/cpr_partition.odb
partition-route-global: $(P)/route_global/cpr_partition.odb
partition-route: $(P)/route_detail/cpr_partition.odb
partition-final: $(P)/final/cpr_partition.odb
partition-routed-timing: $(P)/reports/routed_func.rpt $(P)/reports/routed_shift.rpt
partition-gds: $(P)/final/cpr_partition.gds
partition-views: $(P)/abstract/cpr_partition.lef $(P)/abstract/cpr_partition_ss.lib \
        $(P)/abstract/cpr_partition_tt.lib $(P)/abstract/cpr_partition_ff.lib
partition-routed: partition-routed-timing partition-gds partition-views

# Top stages from the tree on, with the partitions' routed views at each corner
TOP_ROUTE_ENV = $(ROUTE_ENV) $(T_BLOCKS)

$(T)/cts/inputs.sha1: FORCE flow/cts.tcl flow/repair.tcl $(PNR_CLOCK_TREE_SETTINGS) $(T)/place_detail/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV) PNR_CLOCK_TREE_SETTINGS=$(PNR_CLOCK_TREE_SETTINGS))

$(T)/cts/cpr_top.odb: $(T)/cts/inputs.sha1
	$(call flow_session,cpr_top,cts,flow/cts.tcl,$(T)/place_detail/cpr_top.odb,$(TOP_CONSTRAINTS),$(TOP_ROUTE_ENV) PNR_CLOCK_TREE_SETTINGS=$(PNR_CLOCK_TREE_SETTINGS))

$(T)/route_global/inputs.sha1: FORCE flow/route_global.tcl flow/repair.tcl $(T)/cts/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(T)/route_global/cpr_top.odb: $(T)/route_global/inputs.sha1
	$(call flow_session,cpr_top,route_global,flow/route_global.tcl,$(T)/cts/cpr_top.odb,$(TOP_CONSTRAINTS),$(TOP_ROUTE_ENV))

$(T)/route_detail/inputs.sha1: FORCE flow/route_detail.tcl $(T)/route_global/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(T)/route_detail/cpr_top.odb: $(T)/route_detail/inputs.sha1
	$(call flow_session,cpr_top,route_detail,flow/route_detail.tcl,$(T)/route_global/cpr_top.odb,$(TOP_CONSTRAINTS),$(TOP_ROUTE_ENV))

$(T)/route_detail/cpr_top.inputs.sha1: FORCE flow/view_parasitics.tcl $(T)/route_detail/cpr_top.odb $(TECH_SETUP) \
        $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),$(PLATFORM_DIR) $(VIEW_EXTRACTOR))

$(T)/route_detail/cpr_top.spef: $(T)/route_detail/cpr_top.inputs.sha1
	@mkdir -p $(T)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(T)/route_detail/cpr_top.def BLOCK_LEFS=$(PARTITION_VIEW_LEF) SPEF_OUT=$@ \
	    $(VIEW_EXTRACTOR) flow/view_parasitics.tcl > $(T)/logs/route_detail_parasitics.log 2>&1 \
	    || { tail -n 20 $(T)/logs/route_detail_parasitics.log; rm -f $@; exit 1; }

$(T)/route_repair/inputs.sha1: FORCE flow/route_repair.tcl flow/repair.tcl flow/view_parasitics.tcl \
        flow/corner_constraints.tcl $(T)/route_detail/cpr_top.odb $(T)/route_detail/cpr_top.spef $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_REPAIR_ENV))

$(T)/route_repair/cpr_top.odb: $(T)/route_repair/inputs.sha1
	$(call flow_session,cpr_top,route_repair,flow/route_repair.tcl,$(T)/route_detail/cpr_top.odb,$(TOP_CONSTRAINTS),$(ROUTE_REPAIR_ENV) $(T_BLOCKS) REPAIR_PARASITICS=$(T)/route_detail/cpr_top.spef)
	@grep '^route_repair:' $(T)/logs/route_repair.log

$(T)/final/inputs.sha1: FORCE flow/finish.tcl $(T)/route_repair/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV))

$(T)/final/cpr_top.odb $(T)/final/cpr_top.def $(T)/final/cpr_top.v &: $(T)/final/inputs.sha1
	$(call flow_session,cpr_top,final,flow/finish.tcl,$(T)/route_repair/cpr_top.odb,$(TOP_CONSTRAINTS),$(TOP_ROUTE_ENV))

$(T)/reports/routed_%.inputs.sha1: FORCE flow/routed_timing.tcl flow/repair.tcl $(T)/final/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ROUTE_ENV) SIGNOFF_MODE=$*)

$(T)/reports/routed_%.rpt: $(T)/reports/routed_%.inputs.sha1
	$(call flow_session,cpr_top,routed_$*,flow/routed_timing.tcl,$(T)/final/cpr_top.odb,$(TOP_CONSTRAINTS),$(TOP_ROUTE_ENV) SIGNOFF_MODE=$* REPORT=$@)

# The top's GDS takes the partition's layout whole, in place of its abstract.
$(T)/final/cpr_top.gds.inputs.sha1: FORCE flow/gds.py $(T)/final/cpr_top.def $(P)/final/cpr_partition.gds $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),$(call stream_gds,,cpr_top,))

$(T)/final/cpr_top.gds: $(T)/final/cpr_top.gds.inputs.sha1
	$(call stream_gds,$(T)/final/cpr_top.def,cpr_top,$@,$(PARTITION_VIEW_LEF),$(P)/final/cpr_partition.gds) \
	    > $(T)/logs/gds.log 2>&1 || { tail -n 20 $(T)/logs/gds.log; exit 1; }
	@cat $(T)/logs/gds.log

.PRECIOUS: $(T)/reports/routed_%.inputs.sha1

.PHONY: top-cts top-route-global top-route top-final top-routed-timing top-gds top-routed
top-cts: $(T)/cts/cpr_top.odb
top-route-global: $(T)/route_global/cpr_top.odb
top-route: $(T)/route_detail/cpr_top.odb
top-final: $(T)/final/cpr_top.odb
top-routed-timing: $(T)/reports/routed_func.rpt $(T)/reports/routed_shift.rpt
top-gds: $(T)/final/cpr_top.gds
top-routed: top-routed-timing top-gds

# Pictures of the routed levels for the documents, one pair a grade (committed, made by make pictures)
$(P)/final/picture.inputs.sha1: FORCE flow/picture.tcl $(P)/final/cpr_partition.def $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(PICTURE_TOOL))

doc/images/cpr_partition$(GRADE_SUFFIX).png: $(P)/final/picture.inputs.sha1
	@mkdir -p doc/images
	DEF_IN=$(P)/final/cpr_partition.def PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) flow/picture.tcl > $(P)/logs/final_picture.log 2>&1 \
	    || { tail -n 20 $(P)/logs/final_picture.log; exit 1; }

$(T)/final/picture.inputs.sha1: FORCE flow/picture.tcl $(T)/final/cpr_top.def $(TECH_SETUP) $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),$(PICTURE_TOOL))

doc/images/cpr_top$(GRADE_SUFFIX).png: $(T)/final/picture.inputs.sha1
	@mkdir -p doc/images
	DEF_IN=$(T)/final/cpr_top.def PICTURE=$@ PICTURE_WIDTH=1200 BLOCK_LEFS=$(PARTITION_VIEW_LEF) \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(T)/logs/final_picture.log 2>&1 \
	    || { tail -n 20 $(T)/logs/final_picture.log; exit 1; }

.PHONY: pictures
pictures: doc/images/cpr_partition$(GRADE_SUFFIX).png doc/images/cpr_top$(GRADE_SUFFIX).png

# Routing demand maps from the global routes, read before detailed routing
$(P)/reports/congestion.inputs.sha1: FORCE flow/congestion_map.py $(P)/route_global/cpr_partition.odb $(P_SETTINGS)
	$(call content_stamp,$@,$(stamp_inputs),)

$(P)/reports/congestion.png: $(P)/reports/congestion.inputs.sha1
	$(PYTHON) flow/congestion_map.py --guide $(P)/route_global/cpr_partition.guide --def $(P)/route_global/cpr_partition.def \
	    --adjustment $(shell sed -n 's/^set route_layer_adjustment //p' $(P_SETTINGS)) --tile 2.5 --scale 8 --out $@ \
	    > $(P)/reports/congestion.txt
	@cat $(P)/reports/congestion.txt

$(T)/reports/congestion.inputs.sha1: FORCE flow/congestion_map.py $(T)/route_global/cpr_top.odb $(T_SETTINGS)
	$(call content_stamp,$@,$(stamp_inputs),)

$(T)/reports/congestion.png: $(T)/reports/congestion.inputs.sha1
	$(PYTHON) flow/congestion_map.py --guide $(T)/route_global/cpr_top.guide --def $(T)/route_global/cpr_top.def \
	    --adjustment $(shell sed -n 's/^set route_layer_adjustment //p' $(T_SETTINGS)) --tile 5 --out $@ \
	    > $(T)/reports/congestion.txt
	@cat $(T)/reports/congestion.txt

.PHONY: congestion-maps
congestion-maps: $(P)/reports/congestion.png $(T)/reports/congestion.png

# Supply feed points of the top for sign-off's static drop: a bump every 50 um on each rail,
# VDD from (25, 25) and VSS from (50, 50), rewritten into the sign-off configuration from the
# final layout's M9 straps
.PHONY: power-sources
power-sources: flow/bump_points.py $(T)/final/cpr_top.def
	$(PYTHON) flow/bump_points.py --def $(T)/final/cpr_top.def --net VDD:25:25 --net VSS:50:50 \
	    --toml $(TOP_CONFIG)
