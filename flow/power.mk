# Standard-cell power of both levels and the block in the workload's steady traffic window

include tools/power_tools.mk

# Build under measure: its routed netlists, the partition's timing views, and the sign-off runs
# whose parasitics the sessions read. A release after an ECO names its top netlist and run.
POWER_BUILD ?= $(BUILD)
POWER_WORK ?= $(POWER_BUILD)/power_window
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff_full
POWER_TOP_RUN ?= $(HANDOFF_TOP_RUN)
POWER_PARTITION_NETLIST ?= $(POWER_BUILD)/cpr_partition/final/cpr_partition.v
POWER_TOP_NETLIST ?= $(POWER_BUILD)/cpr_top/final/cpr_top.v
POWER_PARTITION_VIEWS ?= $(POWER_BUILD)/cpr_partition/abstract
POWER_PARTITION_SDC ?= $(PARTITION_SDC)
POWER_TOP_SDC ?= $(TOP_SDC)
POWER_TECH_TCL ?= $(TECH)/tech.tcl
POWER_SHIFT_ACTIVITY ?= $(if $(SHIFT_ACTIVITY),$(SHIFT_ACTIVITY),0.5)
POWER_COPIES := 4

POWER_LEVELS := cpr_partition cpr_top
POWER_MODES := func shift
POWER_CORNERS := SS TT FF
POWER_SESSIONS := $(foreach level,$(POWER_LEVELS),$(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_CORNERS),$(level)-$(mode)-$(corner)))) \
	$(foreach level,$(POWER_LEVELS),$(level)-whole-TT)
power_word = $(word $(2),$(subst -, ,$(1)))
power_run = $(if $(filter cpr_top,$(1)),$(POWER_TOP_RUN),$(1))
power_netlist = $(if $(filter cpr_top,$(1)),$(POWER_TOP_NETLIST),$(POWER_PARTITION_NETLIST))
power_sdc = $(if $(filter cpr_top,$(1)),$(POWER_TOP_SDC),$(POWER_PARTITION_SDC))
power_block_lib = $(if $(filter cpr_top,$(1)),$(POWER_PARTITION_VIEWS)/cpr_partition_$(call lower_corner,$(2)).lib)
power_spef = $(POWER_SIGNOFF)/$(call power_run,$(1))/parasitics/$(2).spef
power_scope = TOP/$(BENCH_TOP)/dut$(if $(filter cpr_partition,$(1)),/u_partition0)

# The window from the bench on the RTL, which prints its first and last valid output time, with
# the cases that the model writes beside the bench's copy
POWER_TOP_FILES ?= $(TOP_FILES)
POWER_BENCH_FILES ?= $(BENCH_FILES)
POWER_CASES ?= $(BENCH_COPY)/cases
POWER_RTL_FILES := $(POWER_TOP_FILES) rtl/models/ICGx1_ASAP7_75t_R.v $(MEMORY_MODELS) $(POWER_BENCH_FILES)
POWER_PLUSARGS := +test=workload +period_ns=$(BENCH_PERIOD_NS) $(if $(POWER_CASES),+cases=$(POWER_CASES))
POWER_CASE_FILES = $(wildcard $(or $(POWER_CASES),tests/cases)/workload/*)

$(POWER_WORK)/rtl/inputs.sha1: FORCE
	$(call content_stamp,$@,$(POWER_RTL_FILES) $(POWER_CASE_FILES) tools/power_tools.mk,$(POWER_PLUSARGS) $(POWER_SEED))

$(POWER_WORK)/rtl/workload.log: $(POWER_WORK)/rtl/inputs.sha1 $(BENCH_COPY_NEED)
	printf '%s\n' $(POWER_RTL_FILES) > $(@D)/files.f
	$(call power_rtl_run,$(@D)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE),$(POWER_PLUSARGS)) > $@.partial 2>&1 \
	    && grep -qx 'BENCH PASS' $@.partial || { tail -n 20 $@.partial; echo "power-window: the RTL run failed"; exit 1; }
	mv $@.partial $@

$(POWER_WORK)/window.inputs.sha1: FORCE $(POWER_WORK)/rtl/workload.log
	$(call content_stamp,$@,$(stamp_inputs),)

$(POWER_WORK)/window.txt: $(POWER_WORK)/window.inputs.sha1
	@start=$$(sed -n 's/^FIGURE steady_start_ns //p' $(POWER_WORK)/rtl/workload.log); end=$$(sed -n 's/^FIGURE steady_end_ns //p' $(POWER_WORK)/rtl/workload.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power-window: $(POWER_WORK)/rtl/workload.log gives no steady window"; exit 1; fi; \
	echo "$$start $$end" > $@
	@echo "power-window: steady window $$(cat $@) ns"

# The bench on both routed netlists. The harness traces from the window's start to its end, and
# the activity of the window is what the trace gained in between.
POWER_SIMULATION := $(POWER_WORK)/simulation
POWER_NETLIST_FILES = $(POWER_BENCH_FILES) $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(SHIFT_CELLS) $(MEMORY_MODELS)

$(POWER_SIMULATION)/inputs.sha1: FORCE $(POWER_WORK)/window.txt $(CHECKS)/models/shift_lvt.v
	$(call content_stamp,$@,$(POWER_BENCH_FILES) $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(MEMORY_MODELS) \
	    rtl/models/ICGx1_ASAP7_75t_R.v flow/checks/cell_models.py flow/power/window_bench.cpp flow/power/saif_window.py tools/power_tools.mk \
	    $(POWER_CASE_FILES) $(stamp_inputs),$(POWER_PLUSARGS) $(POWER_SEED) $(CELL_MODELS))

$(POWER_SIMULATION)/steady.saif: $(POWER_SIMULATION)/inputs.sha1
	@rm -rf $(@D)/model && mkdir -p $(@D)
	printf '%s\n' $(POWER_NETLIST_FILES) > $(@D)/files.f
	$(call power_netlist_build,$(@D)/files.f,flow/power/window_bench.cpp,$(BENCH_TOP),$(BENCH_TIMESCALE),$(@D)/model) \
	    > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }
	read start end < $(POWER_WORK)/window.txt; \
	$(call power_netlist_run,$(@D)/model,$(POWER_PLUSARGS) +window_start_ns=$$start +window_end_ns=$$end \
	    +window_saif=$(@D)/window.saif +opening_saif=$(@D)/opening.saif) > $(@D)/run.log 2>&1; \
	status=$$?; tail -n 4 $(@D)/run.log; [ $$status -eq 0 ] || { echo "power-window: the netlist run failed"; exit 1; }; \
	$(PYTHON) flow/power/saif_window.py --window $(@D)/window.saif --opening $(@D)/opening.saif \
	    --start-ns $$start --end-ns $$end --log $(@D)/run.log --out $@.partial
	rm -f $(@D)/window.saif $(@D)/opening.saif
	mv $@.partial $@

# One session for each level, mode and corner, and one at TT on sign-off's whole-run activity
power_activity = $(if $(filter func,$(2)),$(POWER_SIMULATION)/steady.saif,$(if $(filter whole,$(2)),$(POWER_SIGNOFF)/$(call power_run,$(1))/activity/activity.tcl))
power_kind = $(if $(filter func,$(1)),saif,$(if $(filter whole,$(1)),signoff,rate))
power_inputs = flow/power/window_power.tcl $(POWER_TECH_TCL) $(call power_netlist,$(1)) $(call power_spef,$(1),$(3)) \
	$(call power_sdc,$(1)) $(call power_block_lib,$(1),$(3)) $(call power_activity,$(1),$(2))

$(POWER_WORK)/sessions/%/inputs.sha1: FORCE
	$(call content_stamp,$@,$(call power_inputs,$(call power_word,$*,1),$(call power_word,$*,2),$(call power_word,$*,3)),$* $(POWER_SHIFT_ACTIVITY))

$(foreach level,$(POWER_LEVELS),$(foreach corner,$(POWER_CORNERS),$(POWER_WORK)/sessions/$(level)-func-$(corner)/inputs.sha1)): \
	$(POWER_SIMULATION)/steady.saif

.PRECIOUS: $(POWER_WORK)/sessions/%/inputs.sha1 $(POWER_WORK)/sessions/%/done

$(POWER_WORK)/sessions/%/done: $(POWER_WORK)/sessions/%/inputs.sha1
	@rm -f $@
	@echo "power-window: session $*"
	@LEVEL=$(call power_word,$*,1) MODE=$(subst whole,func,$(call power_word,$*,2)) CORNER=$(call power_word,$*,3) \
	    POWER_OUT=$(@D) TECH_TCL=$(POWER_TECH_TCL) NETLIST=$(call power_netlist,$(call power_word,$*,1)) \
	    BLOCK_LIBERTY="$(call power_block_lib,$(call power_word,$*,1),$(call power_word,$*,3))" \
	    SPEF=$(call power_spef,$(call power_word,$*,1),$(call power_word,$*,3)) \
	    SDC="$(call power_sdc,$(call power_word,$*,1))" ACTIVITY_KIND=$(call power_kind,$(call power_word,$*,2)) \
	    ACTIVITY=$(call power_activity,$(call power_word,$*,1),$(call power_word,$*,2)) \
	    ACTIVITY_SCOPE=$(call power_scope,$(call power_word,$*,1)) ACTIVITY_RATE=$(POWER_SHIFT_ACTIVITY) \
	    CONNECTIONS=$(if $(filter func-TT,$(call power_word,$*,2)-$(call power_word,$*,3)),$(@D)/connections.tsv) \
	    $(POWER_SESSION) flow/power/window_power.tcl > $(@D)/session.log 2>&1 && [ -f $@ ] \
	    || { tail -n 20 $(@D)/session.log; echo "power-window: session $* failed, log in $(@D)/session.log"; exit 1; }

# Tables by group and unit, with the cross-check against sign-off's figure
power_tables = $(PYTHON) flow/power/power_groups.py \
	$(foreach run,$(filter-out %-whole-TT,$(POWER_SESSIONS)),--run $(subst -, ,$(run)) $(1)/$(run)) \
	$(foreach level,$(POWER_LEVELS),--connections $(level) $(POWER_WORK)/sessions/$(level)-func-TT/connections.tsv \
	    --whole-run $(level) $(POWER_WORK)/sessions/$(level)-whole-TT \
	    --signoff-report $(level) $(POWER_SIGNOFF)/$(call power_run,$(level))/report.json) \
	--copies $(POWER_COPIES) --window $(POWER_WORK)/window.txt --shift-rate $(POWER_SHIFT_ACTIVITY) --out $(2).txt --json $(2).json

# The sessions' done files say little, so the tables hash every result the sessions wrote.
$(POWER_WORK)/power_window.inputs.sha1: FORCE flow/power/power_groups.py $(POWER_WORK)/window.txt \
        $(foreach run,$(POWER_SESSIONS),$(POWER_WORK)/sessions/$(run)/done) \
        $(foreach level,$(POWER_LEVELS),$(POWER_SIGNOFF)/$(call power_run,$(level))/report.json)
	$(call content_stamp,$@,$(stamp_inputs) $(foreach run,$(POWER_SESSIONS),$(wildcard $(addprefix $(POWER_WORK)/sessions/$(run)/,*.rpt *.tsv *.json))),$(POWER_COPIES) $(POWER_SHIFT_ACTIVITY))

$(POWER_WORK)/power_window.txt $(POWER_WORK)/power_window.json &: $(POWER_WORK)/power_window.inputs.sha1
	$(call run_check,power_groups,$(call power_tables,$(POWER_WORK)/sessions,$(POWER_WORK)/power_window.partial),$(POWER_WORK)/power_groups.log)
	@mv $(POWER_WORK)/power_window.partial.json $(POWER_WORK)/power_window.json
	@mv $(POWER_WORK)/power_window.partial.txt $(POWER_WORK)/power_window.txt

# The tables from a partition report whose total was raised by 1% must be rejected
.PHONY: power-window check-power-window-negative
check-power-window-negative: $(foreach run,$(POWER_SESSIONS),$(POWER_WORK)/sessions/$(run)/done)
	@rm -rf $(POWER_WORK)/negative && mkdir -p $(POWER_WORK)/negative
	cp -r $(POWER_WORK)/sessions $(POWER_WORK)/negative/sessions
	awk '$$1 == "Total" && NF >= 5 { $$5 = $$5 * 1.01 } { print }' $(POWER_WORK)/sessions/cpr_partition-func-TT/power.rpt \
	    > $(POWER_WORK)/negative/sessions/cpr_partition-func-TT/power.rpt
	$(call expect_failure,power_groups,$(call power_tables,$(POWER_WORK)/negative/sessions,$(POWER_WORK)/negative/power_window),$(POWER_WORK)/negative/power_groups.log)

power-window: $(POWER_WORK)/power_window.txt check-power-window-negative

# Release 1.2 targets against release 1.1 restated in the window (runs/power/release_1_1_window.json,
# written by make power-window on a build of commit 20b9869; see runs/power_1_2.rst)
POWER_REFERENCE ?= runs/power/release_1_1_window.json
POWER_TARGET_SHARE ?= 0.90

.PHONY: power-targets check-power-targets-negative
power-targets: $(POWER_WORK)/power_window.json check-power-targets-negative
	$(call run_check,power_targets,$(PYTHON) flow/power/power_targets.py --reference $(POWER_REFERENCE) \
	    --measured $< --share $(POWER_TARGET_SHARE) --out $(POWER_WORK)/targets.txt,$(POWER_WORK)/targets.log)

# The targets must reject a build whose block draws as much as release 1.1 in func mode at TT
check-power-targets-negative: $(POWER_REFERENCE)
	@mkdir -p $(POWER_WORK)/negative_targets
	$(call expect_failure,power_targets,$(PYTHON) flow/power/power_targets.py --reference $(POWER_REFERENCE) \
	    --measured $(POWER_REFERENCE) --share $(POWER_TARGET_SHARE),$(POWER_WORK)/negative_targets/targets.log)

# Register groups by gating: the share of window cycles in which each group changes against the
# share in which its clock runs, from the workload on the RTL (flow/power/gating_monitor.mk)
.PHONY: gating-table
gating-table:
	$(MAKE) --no-print-directory -f flow/power/gating_monitor.mk GATING_OUT=$(BUILD)/power/gating

# The integration notes' power table takes its functional-mode reports from the window's
# sessions, so the chip's budget counts the block in service; scan shift keeps the hand-off's
# own sessions at the same toggle rate.
define window_report
$(STAMPS)/window_$(1)-func-$(2).rpt.sha1: FORCE $(POWER_WORK)/sessions/$(1)-func-$(call upper,$(2))/done
	$$(call content_stamp,$$@,$(POWER_WORK)/sessions/$(1)-func-$(call upper,$(2))/power.rpt,)

$(HANDOFF_WORK)/power/$(1)-func-$(2).rpt: $(STAMPS)/window_$(1)-func-$(2).rpt.sha1
	@mkdir -p $$(@D)
	cp $(POWER_WORK)/sessions/$(1)-func-$(call upper,$(2))/power.rpt $$@
endef
$(foreach level,$(POWER_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call window_report,$(level),$(corner)))))
