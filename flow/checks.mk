# Own checks of what the sign-off command does not measure, and the full sign-off run

include tools/checks_tools.mk

FLOW_HOME ?= /opt/orfs/flow
CHECKS := $(BUILD)/checks
NEGATIVE := $(CHECKS)/negative
SIGNOFF_FULL := $(BUILD)/signoff_full
SIGNOFF_CORES ?= 4

# Layouts under check: each level's final folder, or another stage's folder by name, such as
# CHECK_STAGE_cpr_top=place_detail. A stage that writes no netlist gets one from its database.
CHECK_STAGE_cpr_partition ?= final
CHECK_STAGE_cpr_top ?= final
check_file = $(BUILD)/$(1)/$(CHECK_STAGE_$(1))/$(1).$(2)
NETLIST_STAGES := final

# Constraints, sources and synthesized netlist of the top under check; a variant names its own
CHECK_TOP_SDC ?= $(TOP_SDC)
CHECK_TOP_FILES ?= $(TOP_FILES)
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
check_netlist = $(if $(filter $(NETLIST_STAGES),$(CHECK_STAGE_$(1))),$(call check_file,$(1),v),$(CHECKS)/$(1)/$(CHECK_STAGE_$(1)).v)
write_check_netlist = $(if $(filter $(NETLIST_STAGES),$(CHECK_STAGE_$(1))),,@mkdir -p $(CHECKS)/$(1) && $(call database_netlist,$(call check_file,$(1),odb),$(call check_netlist,$(1))))

# $(call run_check,NAME,COMMAND,LOG): passes only on exit 0 with a PASS line from the check
define run_check
@mkdir -p $(dir $(3))
@$(2) > $(3) 2>&1; status=$$?; \
summary=$$(grep -E '(^|[: ])$(1)[ :]' $(3) | tail -n 1); \
echo "$${summary:-$(1): FAIL: no result, log in $(3)}"; \
[ $$status -eq 0 ] && echo "$$summary" | grep -q ': PASS'
endef

# $(call expect_failure,NAME,COMMAND,LOG): the check must run and give FAIL on a bad input
define expect_failure
@$(2) > $(3) 2>&1; status=$$?; \
summary=$$(grep -E '(^|[: ])$(1)[ :]' $(3) | tail -n 1); \
if [ $$status -eq 0 ] || ! echo "$$summary" | grep -q ': FAIL'; then \
	echo "$(1) did not reject the bad input: exit $$status, log in $(3)"; exit 1; fi; \
echo "rejected as it must: $$summary"
endef

.PHONY: signoff signoff-grade signoff-layouts checks checks-negative check-flat-timing check-scan-shift check-scan-capture \
	check-scan-capture-negative check-four-state check-vt \
	check-utilization check-channels check-instance-count check-output-latency check-clock-tree check-spare-cells \
	check-view-timing check-settling check-settling-negative bench-simulator

# The 800 MHz grade is held to the power targets of release 1.2; the 900 MHz grade has none, and
# its window table is only reported.
GRADE_POWER_CHECK_800 := power-targets
GRADE_POWER_CHECK_900 := power-window

checks: check-flat-timing check-scan-shift check-scan-capture check-four-state check-vt check-utilization check-channels \
	check-instance-count check-output-latency check-clock-tree check-view-timing check-settling check-spare-cells \
	$(GRADE_POWER_CHECK_$(GRADE))

# Full sign-off: both levels to GDS, then per grade the command on the partition and then the
# top, and the own checks on the layouts. Every part runs even when one before it fails, and its
# exit status is kept beside the runs. A recursive make stands on a line of its own, because
# make -n runs such a line.
SIGNOFF_LAYOUT_TARGETS ?= partition-gds partition-views top-gds power-sources
grade_build = build$(if $(filter 800,$(1)),,/grade_$(1))

# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=

SIGNOFF_PARTS := layouts cpr_partition cpr_top checks

signoff-grade:
	$(MAKE) --no-print-directory signoff-layouts-$(GRADE)
	$(MAKE) --no-print-directory signoff-parts

signoff-parts: $(BENCH_COPY_NEED)
	@mkdir -p $(SIGNOFF_FULL)
	$(SIGNOFF) run $(PARTITION_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL)/cpr_partition; \
	    echo $$? > $(SIGNOFF_FULL)/cpr_partition.status
	$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL)/cpr_top; \
	    echo $$? > $(SIGNOFF_FULL)/cpr_top.status
	$(MAKE) --no-print-directory -k checks; echo $$? > $(SIGNOFF_FULL)/checks.status
	@grep -H . $(foreach part,$(SIGNOFF_PARTS),$(SIGNOFF_FULL)/$(part).status)
	@! grep -qv '^0$$' $(foreach part,$(SIGNOFF_PARTS),$(SIGNOFF_FULL)/$(part).status)

# Both grades: their layouts side by side, then the parts of each grade in turn, one run of the
# command at a time. Each grade's exit status is kept beside its runs.
SIGNOFF_STATUS := $(foreach grade,$(GRADES),$(call grade_build,$(grade))/signoff_full/grade.status)

signoff: tech
	$(MAKE) --no-print-directory -j $(words $(GRADES)) $(addprefix signoff-layouts-,$(GRADES))
	@for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade signoff-parts; status=$$?; \
	    folder=build$$([ $$grade = 800 ] || echo /grade_$$grade)/signoff_full; \
	    mkdir -p $$folder && echo $$status > $$folder/grade.status; \
	done
	@grep -H . $(SIGNOFF_STATUS)
	@! grep -qv '^0$$' $(SIGNOFF_STATUS)

signoff-layouts-%:
	@mkdir -p $(call grade_build,$*)/signoff_full
	$(MAKE) --no-print-directory GRADE=$* $(SIGNOFF_LAYOUT_TARGETS); echo $$? > $(call grade_build,$*)/signoff_full/layouts.status

.PHONY: signoff-parts

# Flat timing of the top with the partition copies inside, from the sign-off runs' netlists and
# parasitics. FLAT_PARASITICS=none times netlists from before routing with ideal clocks.
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
FLAT_PARASITICS ?= spef
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_FULL)/cpr_partition/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_FULL)/cpr_top/layout/final.v
FLAT_PARTITION_PARASITICS ?= $(SIGNOFF_FULL)/cpr_partition/parasitics
FLAT_TOP_PARASITICS ?= $(SIGNOFF_FULL)/cpr_top/parasitics
flat_timing = FLAT_MODE=$(firstword $(subst -, ,$(1))) FLAT_CORNER=$(lastword $(subst -, ,$(1))) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_SDC=$(CHECK_TOP_SDC) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(lastword $(subst -, ,$(1))).spef \
	FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(lastword $(subst -, ,$(1))).spef $(2) \
	$(FLAT_TIMER) flow/checks/flat_timing.tcl

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

check-flat-timing-%:
	$(call run_check,flat_timing,$(call flat_timing,$*,FLAT_REPORT=$(CHECKS)/flat_timing/$*.rpt),$(CHECKS)/flat_timing/$*.log)

# The partition's timing views against flat timing: the worst setup and hold slack through each
# group of partition pins, in the top timed with the views and in the flat hierarchy, on the
# sign-off runs' netlists and parasitics, at each corner and in both modes. The views fail where
# they read better than flat timing by more than VIEW_BOUND_PS.
VIEW_TIMING_RUNS := $(foreach kind,views flat,$(foreach mode,func shift,$(addprefix $(kind)-$(mode)-,SS TT FF)))
VIEW_BOUND_PS ?= 3
VIEW_LIBS ?= $(BUILD)/cpr_partition/abstract
VIEW_LEF ?= $(VIEW_LIBS)/cpr_partition.lef
lower_corner = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))
view_paths = VIEW_KIND=$(word 1,$(1)) SIGNOFF_MODE=$(word 2,$(1)) VIEW_CORNER=$(word 3,$(1)) VIEW_SDC=$(CHECK_TOP_SDC) \
	VIEW_PARTITION_LIB=$(VIEW_LIBS)/cpr_partition_$(call lower_corner,$(word 3,$(1))).lib VIEW_PARTITION_LEF=$(VIEW_LEF) \
	VIEW_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) VIEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	VIEW_PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(word 3,$(1)).spef \
	VIEW_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(word 3,$(1)).spef VIEW_RESULT=$(2).tsv VIEW_REPORT=$(2).rpt $(3) \
	$(VIEW_TIMER) flow/checks/view_timing.tcl

# $(call view_session,RUN,FOLDER,MORE ENVIRONMENT): one timing session of kind-mode-corner, which
# leaves its results in FOLDER/RUN.tsv only when it ends with its done line
define view_session
@mkdir -p $(2) && rm -f $(2)/$(1).tsv
@$(call view_paths,$(subst -, ,$(1)),$(2)/$(1),$(3)) > $(2)/$(1).log 2>&1 \
	&& grep -q '^view_paths .*: done' $(2)/$(1).log \
	|| { tail -n 5 $(2)/$(1).log; echo "view_paths $(1): FAIL: log in $(2)/$(1).log"; exit 1; }
endef

view_compare = $(PYTHON) flow/checks/view_timing.py --bound $(VIEW_BOUND_PS) $(1)

check-view-timing: $(addprefix check-view-paths-,$(VIEW_TIMING_RUNS))
	$(call run_check,view_timing,$(call view_compare,--table $(CHECKS)/view_timing/table.txt \
	    $(foreach run,$(VIEW_TIMING_RUNS),$(CHECKS)/view_timing/$(run).tsv)),$(CHECKS)/view_timing/summary.log)

check-view-paths-%:
	$(call view_session,$*,$(CHECKS)/view_timing)

# Clock insertion delay and skew of each level at every corner, from the same netlists and
# parasitics as the flat timing. The top's run holds the four partition copies. TT is not a
# sign-off corner, but the integration notes give its insertion delay.
CLOCK_TREE_RUNS := $(foreach level,cpr_partition cpr_top,$(foreach corner,SS TT FF,$(level)-$(corner)))
clock_tree = CLOCK_TREE_LEVEL=$(1) CLOCK_TREE_CORNER=$(2) \
	CLOCK_TREE_SDC=$(if $(filter cpr_top,$(1)),$(CHECK_TOP_SDC),$(PARTITION_SDC)) \
	CLOCK_TREE_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) CLOCK_TREE_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	CLOCK_TREE_PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(2).spef \
	CLOCK_TREE_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef $(3) \
	$(CLOCK_TREE_TIMER) flow/checks/clock_tree.tcl

check-clock-tree: $(addprefix check-clock-tree-,$(CLOCK_TREE_RUNS))

check-clock-tree-%:
	$(call run_check,clock_tree,$(call clock_tree,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),CLOCK_TREE_REPORT=$(CHECKS)/clock_tree/$*.rpt),$(CHECKS)/clock_tree/$*.log)

# Cell models. The window power's netlist model takes plain scan flops and clock gates in place of
# the kit's sequential cells (SHIFT_CELLS); the scan and four-state checks take the kit's own.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
KIT_SEQUENTIAL := $(filter %SEQ_RVT_TT_220101.v,$(KIT_CELLS))
SHIFT_CELLS := rtl/models/ICGx1_ASAP7_75t_R.v $(CHECKS)/models/clock_gates.v $(CHECKS)/models/scan_flops.v \
	$(filter-out $(KIT_SEQUENTIAL),$(KIT_CELLS)) $(CHECKS)/models/shift_lvt.v
MEMORY_MODELS := $(wildcard rtl/models/fake*.v)

$(CHECKS)/models/shift_lvt.inputs.sha1: FORCE flow/checks/cell_models.py rtl/models/ICGx1_ASAP7_75t_R.v $(KIT_CELLS)
	$(call content_stamp,$@,$(stamp_inputs),)

$(CHECKS)/models/shift_lvt.v $(CHECKS)/models/scan_flops.v $(CHECKS)/models/clock_gates.v &: $(CHECKS)/models/shift_lvt.inputs.sha1
	$(PYTHON) flow/checks/cell_models.py rtl/models/ICGx1_ASAP7_75t_R.v $(filter-out $(KIT_SEQUENTIAL),$(KIT_CELLS)) \
	    --scan-flops $(CHECKS)/models/scan_flops.v --clock-gates $(CHECKS)/models/clock_gates.v \
	    --kit-sequential $(KIT_SEQUENTIAL) --out $(CHECKS)/models/shift_lvt.v

$(CHECKS)/models/kit_lvt.inputs.sha1: FORCE flow/checks/cell_models.py $(KIT_CELLS)
	$(call content_stamp,$@,$(stamp_inputs),)

$(CHECKS)/models/kit_lvt.v: $(CHECKS)/models/kit_lvt.inputs.sha1
	$(PYTHON) flow/checks/cell_models.py $(KIT_CELLS) --out $@

# The memories are on no chain, and on a tester they hold some definite value. The scan benches
# take them with two-state storage, which starts at 0 and stores an unknown write as 0, while the
# netlist around them runs in four states from X.
MEMORY_TWO_STATE := sed -E 's/\breg\b/bit/g'

$(CHECKS)/models/memories_two_state.inputs.sha1: FORCE $(MEMORY_MODELS)
	$(call content_stamp,$@,$(stamp_inputs),$(MEMORY_TWO_STATE))

$(CHECKS)/models/memories_two_state.v: $(CHECKS)/models/memories_two_state.inputs.sha1
	$(MEMORY_TWO_STATE) $(MEMORY_MODELS) > $@

SCAN_CELLS := $(KIT_CELLS) $(CHECKS)/models/kit_lvt.v
SCAN_MEMORY_MODELS := $(CHECKS)/models/memories_two_state.v
SCAN_MODEL_FILES := $(CHECKS)/models/kit_lvt.v $(SCAN_MEMORY_MODELS)

# The chains expected are those of the level's flow settings. In the top's run the partitions
# stand as stubs, since their chains are shifted at their own level, and their stitched netlist
# gives the length and inversion of each partition chain at the top's pins. Every chain is shifted
# twice, with the level's resets held released and then asserted.
SCAN_RESETS_cpr_partition := dsp_rst_n
SCAN_RESETS_cpr_top := dsp_rst_n fabric_rst_n

# After a metal-only change every own chain must hold the flops of the reference layout's chain,
# in its order (SCAN_REFERENCE_LEVEL, a netlist of that level). A new layout has none.
SCAN_REFERENCE_cpr_partition ?=
SCAN_REFERENCE_cpr_top ?=

# $(call scan_shift,NETLIST,LEVEL,WORK,SETTINGS,MORE OPTIONS)
scan_shift = $(PYTHON) flow/checks/scan_shift.py $(1) --top $(2) --settings $(4) --resets $(SCAN_RESETS_$(2)) \
	$(if $(SCAN_REFERENCE_$(2)),--reference $(SCAN_REFERENCE_$(2))) $(5) \
	--cells $(SCAN_CELLS) --models $(SCAN_MEMORY_MODELS) --simulator '$(SCAN_SIMULATOR)' --work $(3)

check-scan-shift: check-scan-shift-cpr_partition check-scan-shift-cpr_top

check-scan-shift-cpr_partition: $(SCAN_MODEL_FILES)
	$(call write_check_netlist,cpr_partition)
	$(call run_check,scan_shift,$(call scan_shift,$(call check_netlist,cpr_partition),cpr_partition,$(CHECKS)/cpr_partition/scan_shift,flow/cpr_partition_settings.tcl),$(CHECKS)/cpr_partition/scan_shift.txt)

check-scan-shift-cpr_top: $(SCAN_MODEL_FILES)
	$(call write_check_netlist,cpr_partition)
	$(call write_check_netlist,cpr_top)
	$(call run_check,scan_shift,$(call scan_shift,$(call check_netlist,cpr_top),cpr_top,$(CHECKS)/cpr_top/scan_shift,flow/cpr_top_settings.tcl,--block $(call check_netlist,cpr_partition)),$(CHECKS)/cpr_top/scan_shift.txt)

# One capture cycle between a load and an unload of the level's own chains, with scan_en low.
# Every clock gate must be seen deciding what its flops capture, once open and once shut.

# $(call scan_capture,NETLIST,LEVEL,WORK,SETTINGS,MORE OPTIONS)
scan_capture = $(PYTHON) flow/checks/scan_capture.py $(1) --top $(2) --settings $(4) --resets $(SCAN_RESETS_$(2)) $(5) \
	--cells $(SCAN_CELLS) --models $(SCAN_MEMORY_MODELS) --simulator '$(SCAN_SIMULATOR)' --work $(3)

check-scan-capture: check-scan-capture-cpr_partition check-scan-capture-cpr_top

check-scan-capture-cpr_partition: $(SCAN_MODEL_FILES)
	$(call write_check_netlist,cpr_partition)
	$(call run_check,scan_capture,$(call scan_capture,$(call check_netlist,cpr_partition),cpr_partition,$(CHECKS)/cpr_partition/scan_capture,flow/cpr_partition_settings.tcl),$(CHECKS)/cpr_partition/scan_capture.txt)

check-scan-capture-cpr_top: $(SCAN_MODEL_FILES)
	$(call write_check_netlist,cpr_partition)
	$(call write_check_netlist,cpr_top)
	$(call run_check,scan_capture,$(call scan_capture,$(call check_netlist,cpr_top),cpr_top,$(CHECKS)/cpr_top/scan_capture,flow/cpr_top_settings.tcl,--block $(call check_netlist,cpr_partition)),$(CHECKS)/cpr_top/scan_capture.txt)

# A gate whose test enable is stuck at 1 stays open in capture, so its flops take D where the
# enable is 0. A gate whose enable is tied low never opens in capture.
check-scan-capture-negative: $(SCAN_MODEL_FILES)
	$(call write_check_netlist,cpr_partition)
	@mkdir -p $(NEGATIVE)
	$(PYTHON) flow/checks/spoil.py clock-gate-pin $(call check_netlist,cpr_partition) $(NEGATIVE)/gate_open_partition.v --pin SE --value 1
	$(call expect_failure,scan_capture,$(call scan_capture,$(NEGATIVE)/gate_open_partition.v,cpr_partition,$(NEGATIVE)/gate_open_partition,flow/cpr_partition_settings.tcl),$(NEGATIVE)/gate_open_partition.txt)
	$(PYTHON) flow/checks/spoil.py clock-gate-pin $(call check_netlist,cpr_partition) $(NEGATIVE)/gate_shut_partition.v --pin ENA --value 0
	$(call expect_failure,scan_capture,$(call scan_capture,$(NEGATIVE)/gate_shut_partition.v,cpr_partition,$(NEGATIVE)/gate_shut_partition,flow/cpr_partition_settings.tcl),$(NEGATIVE)/gate_shut_partition.txt)

# Four-state run of the top from an unknown start, on the RTL and on the synthesized netlists
check-four-state: check-four-state-rtl check-four-state-netlist

$(CHECKS)/four_state/rtl.inputs.sha1: FORCE
	$(call content_stamp,$@,$(CHECK_TOP_FILES) rtl/models/ICGx1_ASAP7_75t_R.v $(MEMORY_MODELS) flow/checks/four_state_tb.sv,)

$(CHECKS)/four_state/rtl.f: $(CHECKS)/four_state/rtl.inputs.sha1
	@mkdir -p $(@D)
	printf '%s\n' $(CHECK_TOP_FILES) rtl/models/ICGx1_ASAP7_75t_R.v $(MEMORY_MODELS) flow/checks/four_state_tb.sv > $@

$(CHECKS)/four_state/netlist.inputs.sha1: FORCE $(CHECKS)/models/kit_lvt.v
	$(call content_stamp,$@,$(CHECK_TOP_NETLIST) $(PARTITION_NETLIST) $(KIT_CELLS) $(CHECKS)/models/kit_lvt.v $(MEMORY_MODELS) \
	    flow/checks/four_state_tb.sv,)

$(CHECKS)/four_state/netlist.f: $(CHECKS)/four_state/netlist.inputs.sha1
	@mkdir -p $(@D)
	printf '%s\n' $(CHECK_TOP_NETLIST) $(PARTITION_NETLIST) $(KIT_CELLS) $(CHECKS)/models/kit_lvt.v $(MEMORY_MODELS) \
	    flow/checks/four_state_tb.sv > $@

check-four-state-rtl: $(CHECKS)/four_state/rtl.f
	$(call run_check,four_state,$(call four_state_run,$<),$(CHECKS)/four_state/rtl.log)

check-four-state-netlist: $(CHECKS)/four_state/netlist.f
	$(call run_check,four_state,$(call four_state_run,$<,$(FOUR_STATE_NETLIST_OPTIONS)),$(CHECKS)/four_state/netlist.log)

# Top-level testbench in the simulator, every run of the design's list. A run passes only when
# its last line is BENCH PASS.
BENCH_TOP := $(call json_list,$(TOP_DESIGN),["bench"]["top"].split())
BENCH_FILES := $(call json_list,$(TOP_DESIGN),["bench"]["files"])
# A run's plusargs are joined by commas here, so that each run is one word of the list
BENCH_PLUSARGS := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(TOP_DESIGN))
BENCH_TIMESCALE := $(call json_list,$(TOP_DESIGN),["bench"]["timescale"].split())
# The bench runs at the grade's dsp_clk period, as sign-off runs it
BENCH_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(TOP_DESIGN))
BENCH_SIMULATOR := $(CHECKS)/bench_simulator

$(BENCH_SIMULATOR)/files.inputs.sha1: FORCE
	$(call content_stamp,$@,$(CHECK_TOP_FILES) rtl/models/ICGx1_ASAP7_75t_R.v $(MEMORY_MODELS) $(BENCH_FILES),)

$(BENCH_SIMULATOR)/files.f: $(BENCH_SIMULATOR)/files.inputs.sha1
	@mkdir -p $(@D)
	printf '%s\n' $(CHECK_TOP_FILES) rtl/models/ICGx1_ASAP7_75t_R.v $(MEMORY_MODELS) $(BENCH_FILES) > $@

bench-simulator: $(BENCH_SIMULATOR)/files.f
	@failed=0; for plusarg in $(BENCH_PLUSARGS); do \
		log=$(BENCH_SIMULATOR)/$${plusarg#+test=}.log; start=$$(date +%s.%N); \
		$(call bench_simulator_run,$<,$(BENCH_TOP),$(BENCH_TIMESCALE),$$(echo $$plusarg | tr , ' ') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
		status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); last=$$(tail -n 1 $$log); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
		printf '%-22s %s  %6.1f s  exit %d  %s\n' "$$plusarg" $$result $$seconds $$status "$$last"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench_simulator: PASS: $(words $(BENCH_PLUSARGS)) runs"; \
	else echo "bench_simulator: FAIL: logs in $(BENCH_SIMULATOR)"; exit 1; fi

# The repair and COMMIT benches in the simulator at the grade's period. They are extra benches of
# the tops, which sign-off's bench check does not run, so the tops' faults that undo the three
# repairs run these targets. A run passes only when its last line is BENCH PASS.
# $(call extra_bench_run,NAME,TOP,FILES,PLUSARGS,LINES TO SHOW)
define extra_bench_run
@mkdir -p $(CHECKS)/bench_$(1)
@printf '%s\n' $(CHECK_TOP_FILES) rtl/models/ICGx1_ASAP7_75t_R.v $(MEMORY_MODELS) $(3) > $(CHECKS)/bench_$(1)/files.f
@failed=0; run=0; for plusarg in $(4); do \
	run=$$((run + 1)); log=$(CHECKS)/bench_$(1)/run$$run.log; \
	$(call bench_simulator_run,$(CHECKS)/bench_$(1)/files.f,$(2),1ns/1ps,$$(echo $$plusarg | tr , ' ') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	status=$$?; last=$$(tail -n 1 $$log); grep -h -m 3 -E '$(5)' $$log; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	printf '%-44s %s  exit %d  %s\n' "$$plusarg" $$result $$status "$$last"; \
done; \
if [ $$failed -eq 0 ]; then echo "bench_$(1): PASS: $(words $(4)) runs"; \
else echo "bench_$(1): FAIL: logs in $(CHECKS)/bench_$(1)"; exit 1; fi
endef

REPAIR_BENCH_FILES := tb/cpr_ahb_monitor.sv $(BENCH_COPY)/tb/cpr_top_tb.sv tb/repair/cpr_repair_tb.sv
REPAIR_BENCH_PLUSARGS := $(foreach case,disabled_resume late_commit sc3_off,+test=$(case),+cases=tb/repair/cases)
COMMIT_BENCH_FILES := tb/cpr_ahb_monitor.sv tb/commit/cpr_commit_tb.sv
COMMIT_BENCH_PLUSARGS := +test=commit_sweep +test=commit_sweep,+fabric_period_ns=2.513

.PHONY: bench-repair bench-commit
bench-repair: $(BENCH_COPY_NEED)
	$(call extra_bench_run,repair,cpr_repair_tb,$(REPAIR_BENCH_FILES),$(REPAIR_BENCH_PLUSARGS),^MISMATCH)

bench-commit:
	$(call extra_bench_run,commit,cpr_commit_tb,$(COMMIT_BENCH_FILES),$(COMMIT_BENCH_PLUSARGS),: MISS$$)

# Vt mix on each level's DEF, and no SLVT master in its DEF or GDS
check-vt: $(foreach level,cpr_partition cpr_top,check-vt-mix-$(level) check-slvt-def-$(level) check-slvt-gds-$(level))

check-vt-mix-%:
	$(call run_check,vt_mix,$(PYTHON) flow/tech/vt_mix.py $(call check_file,$*,def),$(CHECKS)/$*/vt_mix.txt)

check-slvt-def-%:
	$(call run_check,check_no_slvt,$(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_$*.txt $(call check_file,$*,def),$(CHECKS)/$*/slvt_def.txt)

check-slvt-gds-%:
	$(call run_check,check_no_slvt,$(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_$*.txt $(call check_file,$*,gds),$(CHECKS)/$*/slvt_gds.txt)

# Floorplan figures of the routed layouts
PARTITION_LEF ?= $(BUILD)/cpr_partition/abstract/cpr_partition.lef

check-utilization:
	$(call run_check,partition_utilization,$(PYTHON) flow/checks/partition_utilization.py --tech $(TECH)/tech.tcl \
	    --settings flow/cpr_partition_settings.tcl --def $(call check_file,cpr_partition,def),$(CHECKS)/cpr_partition/utilization.txt)

check-channels:
	$(call run_check,channels,$(PYTHON) flow/checks/channels.py --def $(call check_file,cpr_top,def) \
	    --block-lef $(PARTITION_LEF),$(CHECKS)/cpr_top/channels.txt)

# Spare cells of each layout: their ties, open outputs, clocks and reach to the registers. A spare
# may be in use only where a metal-only change's map names it (SPARE_MAP_LEVEL); a new layout has
# every spare free.
SPARE_MAP_cpr_partition ?=
SPARE_MAP_cpr_top ?=

check-spare-cells: check-spare-cells-cpr_partition check-spare-cells-cpr_top

check-spare-cells-%:
	$(call run_check,spare_cells,$(PYTHON) flow/checks/spare_cells.py --tech $(TECH)/tech.tcl --settings flow/$*_settings.tcl \
	    --def $(call check_file,$*,def) $(if $(SPARE_MAP_$*),--map $(SPARE_MAP_$*)),$(CHECKS)/$*/spare_cells.txt)

check-instance-count:
	$(call run_check,instance_count,$(PYTHON) flow/checks/instance_count.py --partition $(call check_file,cpr_partition,def) \
	    --top $(call check_file,cpr_top,def),$(CHECKS)/instance_count.txt)

# Output latency of the four subcarriers, as the testbench printed it in the sign-off run
LATENCY_LOGS ?= $(wildcard $(SIGNOFF_FULL)/cpr_top/bench/run.*.log)

check-output-latency:
	$(call run_check,output_latency,$(PYTHON) flow/checks/output_latency.py $(LATENCY_LOGS),$(CHECKS)/output_latency.txt)

# Settling time of every synchronizer: the setup slack from its first stage to its second stage
# in func mode at SS, as the sign-off run of each level timed it, against a share of the period of
# the receiving clock. The top holds ten synchronizers in its control block (four for the resets,
# two for each of the three handshakes) and the partition none.
SETTLING_SHARE ?= 0.5
SETTLING_TOP ?= $(SIGNOFF_FULL)/cpr_top
SETTLING_PARTITION ?= $(SIGNOFF_FULL)/cpr_partition
SETTLING_COUNT_cpr_top ?= 10
SETTLING_COUNT_cpr_partition ?= 0
settling = $(PYTHON) flow/checks/settling.py --share $(1) --run cpr_top $(2) $(SETTLING_COUNT_cpr_top) \
	--run cpr_partition $(SETTLING_PARTITION) $(SETTLING_COUNT_cpr_partition)

check-settling:
	$(call run_check,settling,$(call settling,$(SETTLING_SHARE),$(SETTLING_TOP)),$(CHECKS)/settling.txt)

# A limit above every slack, and a copy of the top's results without the path of one synchronizer
check-settling-negative:
	@mkdir -p $(NEGATIVE)/settling/timing/func/SS
	$(call expect_failure,settling,$(call settling,0.95,$(SETTLING_TOP)),$(NEGATIVE)/settling_share.txt)
	ln -sfn $(abspath $(SETTLING_TOP))/layout $(NEGATIVE)/settling/layout
	grep -v -P '^slack.*u_config_crossing\.u_request_sync\.second_stage[^/]*/D\t' $(SETTLING_TOP)/timing/func/SS/sta.tsv \
	    > $(NEGATIVE)/settling/timing/func/SS/sta.tsv
	$(call expect_failure,settling,$(call settling,$(SETTLING_SHARE),$(NEGATIVE)/settling),$(NEGATIVE)/settling_path.txt)

# Each check on a bad input, where it must fail. The late clocks of the clock tree check are
# wire delays set on the net, because the timer drops a set_clock_latency on a pin once the clock
# is propagated.
checks-negative: $(SCAN_MODEL_FILES) $(CHECKS)/four_state/rtl.f check-settling-negative check-scan-capture-negative
	@mkdir -p $(NEGATIVE)
	@printf '%s\n' 'set_clock_uncertainty -setup 1250 [get_clocks dsp_clk]' > $(NEGATIVE)/late_clock.sdc
	$(call expect_failure,flat_timing,$(call flat_timing,func-SS,FLAT_EXTRA_SDC=$(NEGATIVE)/late_clock.sdc),$(NEGATIVE)/flat_timing.log)
	$(PYTHON) flow/checks/spoil.py slow-view $(VIEW_LIBS)/cpr_partition_ff.lib $(NEGATIVE)/view_timing/cpr_partition_ff.lib
	$(call view_session,views-func-FF,$(NEGATIVE)/view_timing,VIEW_PARTITION_LIB=$(NEGATIVE)/view_timing/cpr_partition_ff.lib)
	$(call view_session,flat-func-FF,$(NEGATIVE)/view_timing)
	$(call expect_failure,view_timing,$(call view_compare,$(NEGATIVE)/view_timing/views-func-FF.tsv \
	    $(NEGATIVE)/view_timing/flat-func-FF.tsv),$(NEGATIVE)/view_timing.log)
	$(PYTHON) flow/checks/spoil.py unchecked-scan-enable $(VIEW_LIBS)/cpr_partition_ss.lib $(NEGATIVE)/view_timing/cpr_partition_ss.lib
	$(call expect_failure,view_paths,$(call view_paths,views shift SS,$(NEGATIVE)/view_timing/views-shift-SS,\
	    VIEW_PARTITION_LIB=$(NEGATIVE)/view_timing/cpr_partition_ss.lib),$(NEGATIVE)/view_paths_scan_enable.log)
	@printf '%s\n' 'set copy_clock [get_nets u_partition3/dsp_clk]' \
		'set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_partition3/dsp_clk]] -filter "direction == output"]' \
		'set_assigned_delay -net -from $$driver -to [get_pins -of_objects $$copy_clock -filter "direction == input"] 200' \
		> $(NEGATIVE)/late_partition_clock.sdc
	$(call expect_failure,clock_tree,$(call clock_tree,cpr_top,SS,CLOCK_TREE_EXTRA_SDC=$(NEGATIVE)/late_partition_clock.sdc),$(NEGATIVE)/clock_tree_top.log)
	@printf '%s\n' 'set memory_clock [get_pins u_pilot_ram.u_macro/clk]' \
		'set driver [get_pins -of_objects [get_nets -of_objects $$memory_clock] -filter "direction == output"]' \
		'set_assigned_delay -net -from $$driver -to $$memory_clock 100' > $(NEGATIVE)/late_memory_clock.sdc
	$(call expect_failure,clock_tree,$(call clock_tree,cpr_top,SS,CLOCK_TREE_EXTRA_SDC=$(NEGATIVE)/late_memory_clock.sdc),$(NEGATIVE)/clock_tree_memory.log)
	@printf '%s\n' 'set register_clock [lindex [all_registers -clock dsp_clk -clock_pins] 0]' \
		'set driver [get_pins -of_objects [get_nets -of_objects $$register_clock] -filter "direction == output"]' \
		'set_assigned_delay -net -from $$driver -to $$register_clock 100' > $(NEGATIVE)/late_register_clock.sdc
	$(call expect_failure,clock_tree,$(call clock_tree,cpr_partition,SS,CLOCK_TREE_EXTRA_SDC=$(NEGATIVE)/late_register_clock.sdc),$(NEGATIVE)/clock_tree_partition.log)
	$(call write_check_netlist,cpr_partition)
	$(PYTHON) flow/checks/spoil.py scan-enable $(call check_netlist,cpr_partition) $(NEGATIVE)/scan_enable.v
	$(call expect_failure,scan_shift,$(call scan_shift,$(NEGATIVE)/scan_enable.v,cpr_partition,$(NEGATIVE)/scan_shift,flow/cpr_partition_settings.tcl),$(NEGATIVE)/scan_shift.txt)
	sed 's/^set scan_chains {dsp_clk 5 /set scan_chains {dsp_clk 4 /' flow/cpr_top_settings.tcl > $(NEGATIVE)/top_settings.tcl
	$(call write_check_netlist,cpr_top)
	$(call expect_failure,scan_shift,$(call scan_shift,$(call check_netlist,cpr_top),cpr_top,$(NEGATIVE)/scan_plan,$(NEGATIVE)/top_settings.tcl,--block $(call check_netlist,cpr_partition)),$(NEGATIVE)/scan_plan.txt)
	$(PYTHON) flow/checks/spoil.py clock-gate-test-enable $(call check_netlist,cpr_partition) $(NEGATIVE)/gate_test_enable_partition.v
	$(call expect_failure,scan_shift,$(call scan_shift,$(NEGATIVE)/gate_test_enable_partition.v,cpr_partition,$(NEGATIVE)/gate_test_enable_partition,flow/cpr_partition_settings.tcl),$(NEGATIVE)/gate_test_enable_partition.txt)
	$(PYTHON) flow/checks/spoil.py clock-gate-test-enable $(call check_netlist,cpr_top) $(NEGATIVE)/gate_test_enable_top.v
	$(call expect_failure,scan_shift,$(call scan_shift,$(NEGATIVE)/gate_test_enable_top.v,cpr_top,$(NEGATIVE)/gate_test_enable_top,flow/cpr_top_settings.tcl,--block $(call check_netlist,cpr_partition)),$(NEGATIVE)/gate_test_enable_top.txt)
	$(call expect_failure,four_state,$(call four_state_run,$(CHECKS)/four_state/rtl.f,+reset_cycles=0),$(NEGATIVE)/four_state.log)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_L /' $(call check_file,cpr_partition,def) > $(NEGATIVE)/all_lvt.def
	$(call expect_failure,vt_mix,$(PYTHON) flow/tech/vt_mix.py $(NEGATIVE)/all_lvt.def,$(NEGATIVE)/vt_mix.txt)
	$(PYTHON) flow/checks/spoil.py slvt $(call check_file,cpr_partition,def) $(NEGATIVE)/one_slvt.def
	$(call expect_failure,check_no_slvt,$(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_cpr_partition.txt \
	    $(NEGATIVE)/one_slvt.def,$(NEGATIVE)/slvt.txt)
	$(PYTHON) flow/checks/spoil.py thin $(call check_file,cpr_partition,def) $(NEGATIVE)/thin.def
	$(call expect_failure,partition_utilization,$(PYTHON) flow/checks/partition_utilization.py --tech $(TECH)/tech.tcl \
	    --settings flow/cpr_partition_settings.tcl --def $(NEGATIVE)/thin.def,$(NEGATIVE)/utilization.txt)
	$(PYTHON) flow/checks/spoil.py move $(call check_file,cpr_top,def) $(NEGATIVE)/wide_channel.def --instance u_partition3 --dx 10
	$(call expect_failure,channels,$(PYTHON) flow/checks/channels.py --def $(NEGATIVE)/wide_channel.def \
	    --block-lef $(PARTITION_LEF),$(NEGATIVE)/channels.txt)
	$(PYTHON) flow/checks/spoil.py spare-tie $(call check_file,cpr_partition,def) $(NEGATIVE)/spare_tie.def
	$(call expect_failure,spare_cells,$(PYTHON) flow/checks/spare_cells.py --tech $(TECH)/tech.tcl \
	    --settings flow/cpr_partition_settings.tcl --def $(NEGATIVE)/spare_tie.def,$(NEGATIVE)/spare_cells.txt)
	$(PYTHON) flow/checks/spoil.py spare-clock $(call check_file,cpr_top,def) $(NEGATIVE)/spare_clock.def
	$(call expect_failure,spare_cells,$(PYTHON) flow/checks/spare_cells.py --tech $(TECH)/tech.tcl \
	    --settings flow/cpr_top_settings.tcl --def $(NEGATIVE)/spare_clock.def,$(NEGATIVE)/spare_clock.txt)
	sed 's/^set spare_fabric_reach .*/set spare_fabric_reach 10/' flow/cpr_top_settings.tcl > $(NEGATIVE)/spare_reach_settings.tcl
	$(call expect_failure,spare_cells,$(PYTHON) flow/checks/spare_cells.py --tech $(TECH)/tech.tcl \
	    --settings $(NEGATIVE)/spare_reach_settings.tcl --def $(call check_file,cpr_top,def),$(NEGATIVE)/spare_reach.txt)
	$(PYTHON) flow/checks/spoil.py unplace $(call check_file,cpr_top,def) $(NEGATIVE)/unplaced.def
	$(call expect_failure,instance_count,$(PYTHON) flow/checks/instance_count.py --partition $(call check_file,cpr_partition,def) \
	    --top $(NEGATIVE)/unplaced.def,$(NEGATIVE)/instance_count.txt)
	cat $(LATENCY_LOGS) | sed 's/^sc2 first marker latency \([0-9]*\)/sc2 first marker latency 1\1/' > $(NEGATIVE)/latency.log
	$(call expect_failure,output_latency,$(PYTHON) flow/checks/output_latency.py $(NEGATIVE)/latency.log,$(NEGATIVE)/output_latency.txt)
