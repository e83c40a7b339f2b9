# Hand-off views of both levels, from the sign-off run's routed layouts and parasitics

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
SIGNOFF_FULL ?= $(BUILD)/signoff_full
HANDOFF_CORNERS := ss tt ff
HANDOFF_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

# The placer of the place-and-route tool takes a block's whole box as occupied and ignores its
# OVERLAP outline, so the notch check places in OpenROAD.
NOTCH_PLACER ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

upper = $(shell echo $(1) | tr a-z A-Z)
# The top's sign-off run, constraints, GDS and own checks, which a release after an ECO names
HANDOFF_TOP_RUN ?= cpr_top
HANDOFF_TOP_SDC ?= $(TOP_SDC)
HANDOFF_TOP_GDS ?= $(T)/final/cpr_top.gds
HANDOFF_CHECKS ?= $(CHECKS)
signoff_run = $(if $(filter cpr_top,$(1)),$(HANDOFF_TOP_RUN),$(1))

layout_def = $(SIGNOFF_FULL)/$(call signoff_run,$(1))/layout/final.def
signoff_spef = $(SIGNOFF_FULL)/$(call signoff_run,$(1))/parasitics/$(call upper,$(2)).spef

# $(call handoff_session,NAME,SCRIPT,ENVIRONMENT): one session of the place-and-route tool
define handoff_session
@mkdir -p $(HANDOFF_WORK)/logs
@echo "handoff: $(1)"
@$(3) $(PNR) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
    || { tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }
endef

# Each step reruns when the content of its inputs changes, through a stamp as in the flow. The
# stamps stand in the work folder, because the manifest takes every file of the views' folder.
STAMPS := $(HANDOFF_WORK)/inputs
HANDOFF_SETTINGS = $(PNR)

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(STAMPS)/$(notdir $(1)).sha1: FORCE $(2)
	$$(call content_stamp,$$@,$$(stamp_inputs),)

$(1): $(STAMPS)/$(notdir $(1)).sha1
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# Netlists of both levels, and the top's abstract before its outline is cut
$(STAMPS)/layout_cpr_partition.sha1: FORCE flow/handoff/layout_views.tcl $(call layout_def,cpr_partition) $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_SETTINGS))

$(HANDOFF)/cpr_partition/cpr_partition.v $(HANDOFF)/cpr_partition/cpr_partition.lvs.v &: $(STAMPS)/layout_cpr_partition.sha1
	@mkdir -p $(@D)
	$(call handoff_session,layout_cpr_partition,flow/handoff/layout_views.tcl,LEVEL=cpr_partition LAYOUT_DEF=$(call layout_def,cpr_partition) \
	    BLOCK_LEFS= NETLIST_SIMULATION=$(@D)/cpr_partition.v NETLIST_LVS=$(@D)/cpr_partition.lvs.v)

$(STAMPS)/layout_cpr_top.sha1: FORCE flow/handoff/layout_views.tcl $(call layout_def,cpr_top) $(PARTITION_VIEW_LEF) \
        $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_SETTINGS))

$(HANDOFF)/cpr_top/cpr_top.v $(HANDOFF)/cpr_top/cpr_top.lvs.v $(HANDOFF_WORK)/cpr_top_box.lef &: $(STAMPS)/layout_cpr_top.sha1
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,layout_cpr_top,flow/handoff/layout_views.tcl,LEVEL=cpr_top LAYOUT_DEF=$(call layout_def,cpr_top) \
	    BLOCK_LEFS=$(PARTITION_VIEW_LEF) NETLIST_SIMULATION=$(@D)/cpr_top.v NETLIST_LVS=$(@D)/cpr_top.lvs.v \
	    ABSTRACT_LEF=$(HANDOFF_WORK)/cpr_top_box.lef)

# The top's abstract on its L outline
$(STAMPS)/cpr_top.lef.sha1: FORCE flow/handoff/outline_lef.py $(HANDOFF_WORK)/cpr_top_box.lef $(call layout_def,cpr_top)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_LAYERS))

$(HANDOFF)/cpr_top/cpr_top.lef: $(STAMPS)/cpr_top.lef.sha1
	$(PYTHON) flow/handoff/outline_lef.py --lef $(HANDOFF_WORK)/cpr_top_box.lef --def $(call layout_def,cpr_top) \
	    --layers $(HANDOFF_LAYERS) --out $@

# Constraints, one file for each mode
$(STAMPS)/cpr_partition.%.sdc.sha1: FORCE flow/handoff/mode_sdc.py $(PARTITION_SDC_func) $(PARTITION_SDC_shift)
	$(call content_stamp,$@,$(stamp_inputs),$* $(GRADE))

$(HANDOFF)/cpr_partition/cpr_partition.%.sdc: $(STAMPS)/cpr_partition.%.sdc.sha1
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/mode_sdc.py $(PARTITION_SDC_$*) --mode $* --grade $(GRADE) --out $@

$(STAMPS)/cpr_top.%.sdc.sha1: FORCE flow/handoff/mode_sdc.py $(HANDOFF_TOP_SDC)
	$(call content_stamp,$@,$(stamp_inputs),$* $(GRADE))

$(HANDOFF)/cpr_top/cpr_top.%.sdc: $(STAMPS)/cpr_top.%.sdc.sha1
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/mode_sdc.py $(HANDOFF_TOP_SDC) --mode $* --grade $(GRADE) --out $@

# Each mode's file must read as the committed constraints do with the mode named.
sdc_written = $(call handoff_session,sdc_$(1)_$(2)_$(3),flow/handoff/sdc_written.tcl,LEVEL=$(1) \
	LIBERTY="$(if $(filter cpr_top,$(1)),$(PARTITION_VIEW_SS))" NETLIST=$(HANDOFF)/$(1)/$(1).v \
	MODE=$(4) SDC=$(5) WRITTEN=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc)

$(STAMPS)/%.same.sha1: FORCE flow/handoff/sdc_written.tcl $(HANDOFF)/cpr_partition/cpr_partition.v \
        $(HANDOFF)/cpr_top/cpr_top.v $(HANDOFF)/cpr_partition/cpr_partition.func.sdc \
        $(HANDOFF)/cpr_partition/cpr_partition.shift.sdc $(HANDOFF)/cpr_top/cpr_top.func.sdc \
        $(HANDOFF)/cpr_top/cpr_top.shift.sdc $(PARTITION_SDC) $(HANDOFF_TOP_SDC) $(PARTITION_VIEW_SS) $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_SETTINGS))

$(HANDOFF_WORK)/sdc/%.same: $(STAMPS)/%.same.sha1
	@mkdir -p $(@D)
	$(call sdc_written,$(basename $*),$(subst .,,$(suffix $*)),committed,$(subst .,,$(suffix $*)),$(if $(filter cpr_top,$(basename $*)),$(HANDOFF_TOP_SDC),$(PARTITION_SDC)))
	$(call sdc_written,$(basename $*),$(subst .,,$(suffix $*)),generated,,$(HANDOFF)/$(basename $*)/$*.sdc)
	diff $(HANDOFF_WORK)/sdc/$*.committed.sdc $(HANDOFF_WORK)/sdc/$*.generated.sdc > $@

# Parasitics of each corner as sign-off extracted them. The kit's extraction rules hold one
# corner, so the three files of a level are the same extraction under the sign-off names.
$(foreach level,cpr_partition cpr_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval \
    $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(call signoff_spef,$(level),$(corner))))))

# Timing models of the top in the functional mode, one corner a session, from the constraints
# without the ports' driving cell and loads, which the model would otherwise fold into its arcs.
# The resets get no arc: their bound ignores clock latency, which an arc from the clock pin
# cannot express, so the reset bounds table states it instead.
RESET_PORTS := dsp_rst_n fabric_rst_n

# scan_en is left free, as in the partition's views, so that the model carries its checks to the
# scan flops and clock gates of both clocks. Func mode holds it at 0, and a model written so has
# no arc on it. With scan_en free the timer also adds delay for inputs that switch together on
# some func-mode paths, and dsp_clk's minimum period at SS read 1264.7 ps against 1244.3 ps in
# the 800 MHz grade. Each clock's minimum period is therefore taken from a second model written
# with scan_en at 0, and every other arc of the two models must agree.
MODEL_FREE_PORTS := scan_en
MODEL_CLOCKS := dsp_clk fabric_clk
views_sdc_options_free := --free $(MODEL_FREE_PORTS)

$(STAMPS)/cpr_top_views_%.sdc.sha1: FORCE flow/handoff/views_sdc.py $(HANDOFF)/cpr_top/cpr_top.func.sdc
	$(call content_stamp,$@,$(stamp_inputs),$(RESET_PORTS) $(views_sdc_options_$*))

$(HANDOFF_WORK)/cpr_top_views_%.sdc: $(STAMPS)/cpr_top_views_%.sdc.sha1
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/views_sdc.py $(HANDOFF)/cpr_top/cpr_top.func.sdc --resets $(RESET_PORTS) \
	    $(views_sdc_options_$*) --out $@

# $(call top_model_rules,KIND): the model of each corner from the constraints of that kind
define top_model_rules
$(STAMPS)/cpr_top_%.$(1).lib.sha1: FORCE flow/handoff/top_views.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_%.spef $(HANDOFF_WORK)/cpr_top_views_$(1).sdc $(PARTITION_VIEW_SS) \
        $(PARTITION_VIEW_TT) $(PARTITION_VIEW_FF) $(TECH_SETUP)
	$$(call content_stamp,$$@,$$(stamp_inputs),$$(HANDOFF_SETTINGS) $$*)

$(HANDOFF_WORK)/models/cpr_top_%.$(1).lib: $(STAMPS)/cpr_top_%.$(1).lib.sha1
	@mkdir -p $$(@D)
	$$(call handoff_session,views_$$*_$(1),flow/handoff/top_views.tcl,CORNER=$$* \
	    PARTITION_LIB=$$(PARTITION_VIEW_$$(call upper,$$*)) NETLIST=$(HANDOFF)/cpr_top/cpr_top.v \
	    SPEF=$(HANDOFF)/cpr_top/cpr_top_$$*.spef SDC=$(HANDOFF_WORK)/cpr_top_views_$(1).sdc LIBERTY=$$@)

.PRECIOUS: $(STAMPS)/cpr_top_%.$(1).lib.sha1 $(HANDOFF_WORK)/models/cpr_top_%.$(1).lib
endef
$(foreach kind,free held,$(eval $(call top_model_rules,$(kind))))

# The top's scan_en port feeds the top of its tree across the die, and the model lumps that net
# at the port, which read the 900 MHz model's scan_en hold 4 to 5 ps better than the layout. The
# model's ports get the lower load bound of the partition's views (flow/view_pin_loads.py).
$(STAMPS)/cpr_top_%.lib.sha1: FORCE flow/handoff/model_periods.py flow/view_pin_loads.py \
        $(HANDOFF_WORK)/models/cpr_top_%.free.lib $(HANDOFF_WORK)/models/cpr_top_%.held.lib $(HANDOFF)/cpr_top/cpr_top_%.spef
	$(call content_stamp,$@,$(stamp_inputs),$(MODEL_FREE_PORTS) $(MODEL_CLOCKS))

$(HANDOFF)/cpr_top/cpr_top_%.lib: $(STAMPS)/cpr_top_%.lib.sha1
	@mkdir -p $(@D)
	$(call run_check,model_periods,$(PYTHON) flow/handoff/model_periods.py --free $(HANDOFF_WORK)/models/cpr_top_$*.free.lib \
	    --held $(HANDOFF_WORK)/models/cpr_top_$*.held.lib --pin $(MODEL_FREE_PORTS) --clocks $(MODEL_CLOCKS) \
	    --out $@.periods,$(HANDOFF_WORK)/logs/model_periods_$*.log)
	$(PYTHON) flow/view_pin_loads.py --lib $@.periods --spef $(HANDOFF)/cpr_top/cpr_top_$*.spef --out $@.partial \
	    --report $(HANDOFF_WORK)/logs/model_pin_loads_$*.txt > $(HANDOFF_WORK)/logs/model_pin_loads_$*.log 2>&1 \
	    || { cat $(HANDOFF_WORK)/logs/model_pin_loads_$*.log; rm -f $@.periods $@.partial; exit 1; }
	@rm -f $@.periods
	@mv $@.partial $@

# Each model against the layout: worst slack of each port group, the model in a wrapper with
# the same port budgets, in func mode and in shift. Shift times scan_en, which func mode holds.
HANDOFF_MODES := func shift
COMPARE_GROUPS_func := eq_ dm_ ahb_ scan_ resets
COMPARE_GROUPS_shift := scan_ scan_en

$(STAMPS)/cpr_top_wrapper.v.sha1: FORCE flow/handoff/wrapper.py $(HANDOFF)/cpr_top/cpr_top.v
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF_WORK)/cpr_top_wrapper.v: $(STAMPS)/cpr_top_wrapper.v.sha1
	$(PYTHON) flow/handoff/wrapper.py $(HANDOFF)/cpr_top/cpr_top.v --module cpr_top --out $@

$(STAMPS)/cpr_top_boundary.%.sdc.sha1: FORCE flow/handoff/boundary_sdc.py $(HANDOFF)/cpr_top/cpr_top.%.sdc
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF_WORK)/cpr_top_boundary.%.sdc: $(STAMPS)/cpr_top_boundary.%.sdc.sha1
	$(PYTHON) flow/handoff/boundary_sdc.py $(HANDOFF)/cpr_top/cpr_top.$*.sdc --out $@

# $(call port_timing_rules,MODE): the layout's and the model's table of the mode, one corner a session
define port_timing_rules
$(STAMPS)/layout_$(1)_%.tsv.sha1: FORCE flow/handoff/port_timing.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_%.spef $(HANDOFF)/cpr_top/cpr_top.$(1).sdc $(PARTITION_VIEW_SS) $(PARTITION_VIEW_TT) \
        $(PARTITION_VIEW_FF) $(TECH_SETUP)
	$$(call content_stamp,$$@,$$(stamp_inputs),$$(HANDOFF_SETTINGS) $$* $(COMPARE_GROUPS_$(1)))

$(HANDOFF_WORK)/compare/layout_$(1)_%.tsv: $(STAMPS)/layout_$(1)_%.tsv.sha1
	@mkdir -p $$(@D)
	$$(call handoff_session,layout_timing_$(1)_$$*,flow/handoff/port_timing.tcl,CORNER=$$* DESIGN=cpr_top \
	    LIBERTY=$$(PARTITION_VIEW_$$(call upper,$$*)) NETLIST=$(HANDOFF)/cpr_top/cpr_top.v \
	    SPEF=$(HANDOFF)/cpr_top/cpr_top_$$*.spef SDC=$(HANDOFF)/cpr_top/cpr_top.$(1).sdc \
	    PORT_GROUPS="$(COMPARE_GROUPS_$(1))" TABLE=$$@)

$(STAMPS)/model_$(1)_%.tsv.sha1: FORCE flow/handoff/port_timing.tcl $(HANDOFF)/cpr_top/cpr_top_%.lib \
        $(HANDOFF_WORK)/cpr_top_wrapper.v $(HANDOFF_WORK)/cpr_top_boundary.$(1).sdc $(PARTITION_VIEW_SS) \
        $(PARTITION_VIEW_TT) $(PARTITION_VIEW_FF) $(TECH_SETUP)
	$$(call content_stamp,$$@,$$(stamp_inputs),$$(HANDOFF_SETTINGS) $$* $(COMPARE_GROUPS_$(1)))

$(HANDOFF_WORK)/compare/model_$(1)_%.tsv: $(STAMPS)/model_$(1)_%.tsv.sha1
	@mkdir -p $$(@D)
	$$(call handoff_session,model_timing_$(1)_$$*,flow/handoff/port_timing.tcl,CORNER=$$* DESIGN=cpr_top_wrapper \
	    LIBERTY="$$(PARTITION_VIEW_$$(call upper,$$*)) $(HANDOFF)/cpr_top/cpr_top_$$*.lib" \
	    NETLIST=$(HANDOFF_WORK)/cpr_top_wrapper.v SPEF= SDC=$(HANDOFF_WORK)/cpr_top_boundary.$(1).sdc \
	    PORT_GROUPS="$(COMPARE_GROUPS_$(1))" TABLE=$$@)

.PRECIOUS: $(STAMPS)/layout_$(1)_%.tsv.sha1 $(STAMPS)/model_$(1)_%.tsv.sha1
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call port_timing_rules,$(mode))))

# Each reset port's delay to its synchronizer's first stage on the layout, against its bound
$(STAMPS)/reset_bounds_%.tsv.sha1: FORCE flow/handoff/reset_paths.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_%.spef $(HANDOFF)/cpr_top/cpr_top.func.sdc $(PARTITION_VIEW_SS) $(PARTITION_VIEW_TT) \
        $(PARTITION_VIEW_FF) $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_SETTINGS) $*)

$(HANDOFF_WORK)/reset/reset_bounds_%.tsv: $(STAMPS)/reset_bounds_%.tsv.sha1
	@mkdir -p $(@D)
	$(call handoff_session,reset_paths_$*,flow/handoff/reset_paths.tcl,CORNER=$* LIBERTY=$(PARTITION_VIEW_$(call upper,$*)) \
	    NETLIST=$(HANDOFF)/cpr_top/cpr_top.v SPEF=$(HANDOFF)/cpr_top/cpr_top_$*.spef \
	    SDC=$(HANDOFF)/cpr_top/cpr_top.func.sdc TABLE=$@)

# The model may read at most MODEL_BOUND_PS better than the layout, as the partition's views
# against flat timing. Both levels' models must check scan_en at every corner, the partition's
# against dsp_clk and the top's against both clocks.
MODEL_BOUND_PS ?= 3
SCAN_ENABLE_CLOCKS_cpr_partition := dsp_clk
SCAN_ENABLE_CLOCKS_cpr_top := dsp_clk,fabric_clk
model_tables = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(1),$(HANDOFF_WORK)/compare/layout_$(mode)_$(corner).tsv \
	$(HANDOFF_WORK)/compare/model_$(mode)_$(corner).tsv))

# $(call compare_models,CORNERS,FOLDER OF THE TOP'S MODELS,REPORT)
compare_models = $(PYTHON) flow/handoff/compare_models.py \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(1),--timing $(mode) $(call upper,$(corner)) \
	    $(HANDOFF_WORK)/compare/layout_$(mode)_$(corner).tsv $(HANDOFF_WORK)/compare/model_$(mode)_$(corner).tsv)) \
	$(foreach corner,$(1),--liberty $(call upper,$(corner)) $(2)/cpr_top_$(corner).lib \
	    --scan-enable cpr_partition $(call upper,$(corner)) $(HANDOFF)/cpr_partition/cpr_partition_$(corner).lib \
	    $(SCAN_ENABLE_CLOCKS_cpr_partition) \
	    --scan-enable cpr_top $(call upper,$(corner)) $(2)/cpr_top_$(corner).lib $(SCAN_ENABLE_CLOCKS_cpr_top)) \
	--asynchronous resets $(HANDOFF_WORK)/reset/reset_bounds_CORNER.tsv --timed scan_en --bound $(MODEL_BOUND_PS) --out $(3)

$(STAMPS)/model_against_layout.txt.sha1: FORCE flow/handoff/compare_models.py $(call model_tables,$(HANDOFF_CORNERS)) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reset/reset_bounds_$(corner).tsv \
            $(HANDOFF)/cpr_top/cpr_top_$(corner).lib $(HANDOFF)/cpr_partition/cpr_partition_$(corner).lib)
	$(call content_stamp,$@,$(stamp_inputs),$(SCAN_ENABLE_CLOCKS_cpr_partition) $(SCAN_ENABLE_CLOCKS_cpr_top) $(MODEL_BOUND_PS))

$(HANDOFF)/reports/model_against_layout.txt: $(STAMPS)/model_against_layout.txt.sha1
	@mkdir -p $(@D)
	$(call run_check,model_against_layout,$(call compare_models,$(HANDOFF_CORNERS),$(HANDOFF)/cpr_top,$@.partial),$(HANDOFF_WORK)/logs/model_against_layout.log)
	@mv $@.partial $@

# Models that the comparison must reject: one written with an arc for each reset, as release 1.0
# wrote them, and the model written with scan_en held at 0, as release 1.4 wrote it
NEGATIVE_MODELS := resets scan_en

$(STAMPS)/negative_resets.sdc.sha1: FORCE $(HANDOFF)/cpr_top/cpr_top.func.sdc
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF_WORK)/negative/resets.sdc: $(STAMPS)/negative_resets.sdc.sha1
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' -e '^set_case_analysis 0 \[get_ports scan_en\]' \
	    $(HANDOFF)/cpr_top/cpr_top.func.sdc > $@

$(STAMPS)/negative_resets/cpr_top_ss.lib.sha1: FORCE flow/handoff/top_views.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_ss.spef $(HANDOFF_WORK)/negative/resets.sdc $(PARTITION_VIEW_SS) $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_SETTINGS))

$(HANDOFF_WORK)/negative/resets/cpr_top_ss.lib: $(STAMPS)/negative_resets/cpr_top_ss.lib.sha1
	@mkdir -p $(@D)
	$(call handoff_session,views_negative_resets_ss,flow/handoff/top_views.tcl,CORNER=ss PARTITION_LIB=$(PARTITION_VIEW_SS) \
	    NETLIST=$(HANDOFF)/cpr_top/cpr_top.v SPEF=$(HANDOFF)/cpr_top/cpr_top_ss.spef \
	    SDC=$(HANDOFF_WORK)/negative/resets.sdc LIBERTY=$@)

$(STAMPS)/negative_scan_en/cpr_top_ss.lib.sha1: FORCE $(HANDOFF_WORK)/models/cpr_top_ss.held.lib
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF_WORK)/negative/scan_en/cpr_top_ss.lib: $(STAMPS)/negative_scan_en/cpr_top_ss.lib.sha1
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/models/cpr_top_ss.held.lib $@

# A check on a bad input reruns, like any step, when the content of its inputs changes. Its
# file holds the log of the run that was rejected.
$(STAMPS)/model_rejected_%.sha1: FORCE flow/handoff/compare_models.py $(HANDOFF_WORK)/negative/%/cpr_top_ss.lib \
        $(call model_tables,ss) $(HANDOFF_WORK)/reset/reset_bounds_ss.tsv $(HANDOFF)/cpr_partition/cpr_partition_ss.lib
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF_WORK)/negative/model_rejected_%.log: $(STAMPS)/model_rejected_%.sha1
	$(call expect_failure,model_against_layout,$(call compare_models,ss,$(HANDOFF_WORK)/negative/$*,$(HANDOFF_WORK)/negative/$*/compare.txt),$(HANDOFF_WORK)/logs/model_negative_$*.log)
	@cp $(HANDOFF_WORK)/logs/model_negative_$*.log $@

.PHONY: check-model-negative
check-model-negative: $(foreach fault,$(NEGATIVE_MODELS),$(HANDOFF_WORK)/negative/model_rejected_$(fault).log)

# The partition's own views and both levels' layouts, as sign-off read them
$(eval $(call handoff_copy,$(HANDOFF)/cpr_partition/cpr_partition.lef,$(PARTITION_VIEW_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/cpr_partition/cpr_partition_$(corner).lib,$(PARTITION_VIEW_$(call upper,$(corner))))))
$(eval $(call handoff_copy,$(HANDOFF)/cpr_partition/cpr_partition.gds,$(P)/final/cpr_partition.gds))
$(eval $(call handoff_copy,$(HANDOFF)/cpr_top/cpr_top.gds,$(HANDOFF_TOP_GDS)))

# Power of each level per mode and corner. The functional mode takes the switching activity of
# the sign-off run's workload, and scan shift has every signal toggling in half the cycles, as
# random patterns do. The memories have a typical view only, so their share is an estimate.
SHIFT_ACTIVITY ?= 0.5
POWER_RUNS := $(foreach level,cpr_partition cpr_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))
power_part = $(word $(2),$(subst -, ,$(1)))

$(STAMPS)/power_%.rpt.sha1: FORCE flow/handoff/power.tcl $(HANDOFF)/cpr_partition/cpr_partition.v $(HANDOFF)/cpr_top/cpr_top.v \
        $(foreach level,cpr_partition cpr_top,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
        $(SIGNOFF_FULL)/$(call signoff_run,$(level))/activity/activity.tcl) $(PARTITION_VIEW_SS) $(PARTITION_VIEW_TT) $(PARTITION_VIEW_FF) \
        $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(HANDOFF_SETTINGS) $* $(SHIFT_ACTIVITY))

$(HANDOFF_WORK)/power/%.rpt: $(STAMPS)/power_%.rpt.sha1
	@mkdir -p $(@D)
	$(call handoff_session,power_$*,flow/handoff/power.tcl,LEVEL=$(call power_part,$*,1) CORNER=$(call power_part,$*,3) \
	    LIBERTY="$(if $(filter cpr_top,$(call power_part,$*,1)),$(PARTITION_VIEW_$(call upper,$(call power_part,$*,3))))" \
	    NETLIST=$(HANDOFF)/$(call power_part,$*,1)/$(call power_part,$*,1).v \
	    SPEF=$(HANDOFF)/$(call power_part,$*,1)/$(call power_part,$*,1)_$(call power_part,$*,3).spef \
	    SDC=$(HANDOFF)/$(call power_part,$*,1)/$(call power_part,$*,1).$(call power_part,$*,2).sdc \
	    ACTIVITY=$(if $(filter func,$(call power_part,$*,2)),$(SIGNOFF_FULL)/$(call signoff_run,$(call power_part,$*,1))/activity/activity.tcl) \
	    ACTIVITY_RATE=$(SHIFT_ACTIVITY) REPORT=$@)

# The sign-off figures add the requirements' memory loads for IR (1.2 mW for each 64x64, 0.8 mW
# for the 32x46 and 1.0 mW for the 256x32) to what the memories' Liberty gives: 3.4 mW at the
# top and 3.2 mW in each partition.
MEMORY_LOADS_MW := 16.2

NOTES_TABLES := $(HANDOFF)/reports/notes

$(STAMPS)/power.txt.sha1: FORCE flow/handoff/power_table.py $(foreach run,$(POWER_RUNS),$(HANDOFF_WORK)/power/$(run).rpt)
	$(call content_stamp,$@,$(stamp_inputs),$(MEMORY_LOADS_MW))

$(HANDOFF)/reports/power.txt $(NOTES_TABLES)/power.rst &: $(STAMPS)/power.txt.sha1
	@mkdir -p $(@D) $(NOTES_TABLES)
	$(PYTHON) flow/handoff/power_table.py $(foreach run,$(POWER_RUNS),--report $(call power_part,$(run),1) $(call power_part,$(run),2) \
	    $(call upper,$(call power_part,$(run),3)) $(HANDOFF_WORK)/power/$(run).rpt) \
	    --voltage SS 0.63 --voltage TT 0.70 --voltage FF 0.77 --copies 4 --memory-loads $(MEMORY_LOADS_MW) \
	    --out $(HANDOFF)/reports/power.txt --rst $(NOTES_TABLES)/power.rst

# Technology set-up: the scripts and the cell lists they derived from the kit
HANDOFF_TECH_FILES := $(wildcard flow/tech/*.py) $(TECH)/tech.tcl $(TECH)/tech.mk $(TECH)/cells.tsv $(wildcard $(TECH)/*.txt)

$(STAMPS)/tech.sha1: FORCE $(HANDOFF_TECH_FILES)
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF)/tech/tech.tcl: $(STAMPS)/tech.sha1
	@mkdir -p $(@D)
	cp $(HANDOFF_TECH_FILES) $(@D)/

# Pins of the top by edge and layer, for the integration notes
$(STAMPS)/cpr_top_pins.rst.sha1: FORCE flow/handoff/pin_table.py $(HANDOFF)/cpr_top/cpr_top.lef
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF)/reports/cpr_top_pins.rst: $(STAMPS)/cpr_top_pins.rst.sha1
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/pin_table.py $(HANDOFF)/cpr_top/cpr_top.lef --out $@

# Scan chains of the block from each level's scan shift check (make checks), for the
# integration notes. SCAN_EARLIER gives the chains as release 1.5 handed them off, a length for
# each row of the table in its order with i where the chain inverts, and the table names every
# chain that differs from them.
SCAN_EARLIER := 1.5 644 644 644 644 643i 187i $(foreach copy,0 1 2 3 partition,732 732 732 731i)

$(STAMPS)/scan_table.sha1: FORCE flow/handoff/scan_table.py $(HANDOFF_CHECKS)/cpr_top/scan_shift.txt \
        $(HANDOFF_CHECKS)/cpr_partition/scan_shift.txt $(HANDOFF)/cpr_top/cpr_top.v $(T_SETTINGS) $(P_SETTINGS)
	$(call content_stamp,$@,$(stamp_inputs),$(SCAN_EARLIER))

$(HANDOFF)/reports/scan_chains.rst: $(STAMPS)/scan_table.sha1
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/scan_table.py --top-check $(HANDOFF_CHECKS)/cpr_top/scan_shift.txt --partition-check $(HANDOFF_CHECKS)/cpr_partition/scan_shift.txt \
	    --top-settings $(T_SETTINGS) --partition-settings $(P_SETTINGS) --top-netlist $(HANDOFF)/cpr_top/cpr_top.v \
	    --earlier $(SCAN_EARLIER) --out $@

# Spare cells of both levels' sign-off layouts for a metal-only change: the list, and its summary
# for the integration notes. After an ECO the top's spares in use must be exactly those of its map
# (HANDOFF_SPARE_MAP); a new layout has none in use.
HANDOFF_SPARE_MAP ?=

$(STAMPS)/spare_cells.sha1: FORCE flow/handoff/spare_list.py flow/checks/spare_cells.py flow/lefdef.py \
        flow/cpr_partition_settings.tcl flow/cpr_top_settings.tcl $(call layout_def,cpr_partition) \
        $(call layout_def,cpr_top) $(TECH)/tech.tcl $(HANDOFF_SPARE_MAP)
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF)/reports/spare_cells.tsv $(NOTES_TABLES)/spare_cells.rst &: $(STAMPS)/spare_cells.sha1
	@mkdir -p $(HANDOFF)/reports $(NOTES_TABLES)
	$(call run_check,spare_list,$(PYTHON) flow/handoff/spare_list.py --tech $(TECH)/tech.tcl --level cpr_partition $(call layout_def,cpr_partition) \
	    --level cpr_top $(call layout_def,cpr_top) $(if $(HANDOFF_SPARE_MAP),--map cpr_top $(HANDOFF_SPARE_MAP)) \
	    --list $(HANDOFF)/reports/spare_cells.tsv --rst $(NOTES_TABLES)/spare_cells.rst --list-name reports/spare_cells.tsv,$(HANDOFF_WORK)/logs/spare_list.log)

# Both levels' abstracts against the checksums of the release 1.5 hand-off. The layouts are new,
# but the outline, pins and obstructions must stay as the chip placed them
# (runs/release_1_5_layouts.sha256).
RELEASE_LAYOUTS := runs/release_1_5_layouts.sha256
release_layouts = $(PYTHON) flow/checks/release_layouts.py --list $(1) --grade $(GRADE) $(BUILD) $(2)

$(STAMPS)/abstracts_release.sha1: FORCE flow/checks/release_layouts.py $(RELEASE_LAYOUTS) \
        $(HANDOFF)/cpr_partition/cpr_partition.lef $(HANDOFF)/cpr_top/cpr_top.lef
	$(call content_stamp,$@,$(stamp_inputs),$(GRADE))

$(HANDOFF)/reports/abstracts_release.txt: $(STAMPS)/abstracts_release.sha1
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call run_check,release_layouts,$(call release_layouts,$(RELEASE_LAYOUTS),--set abstracts),$(HANDOFF_WORK)/logs/abstracts_release.log)
	@cp $(HANDOFF_WORK)/logs/abstracts_release.log $@

# The same list with the grade's first checksum spoiled, which the check must reject
$(HANDOFF_WORK)/negative/abstracts_rejected.log: $(STAMPS)/abstracts_release.sha1
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	awk '!done && $$1 == "$(GRADE)" && $$3 ~ /^handoff\// { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2); done = 1 } { print }' \
	    $(RELEASE_LAYOUTS) > $(@D)/release_layouts.sha256
	$(call expect_failure,release_layouts,$(call release_layouts,$(@D)/release_layouts.sha256,--set abstracts),$(HANDOFF_WORK)/logs/abstracts_rejected.log)
	@cp $(HANDOFF_WORK)/logs/abstracts_rejected.log $@

# The abstract in a chip with cells legalized in the notch, and the abstract that obstructs its
# whole box, which the check must reject
notch_check = NOTCH_BLOCK=cpr_top NOTCH_LEF=$(1) NOTCH_DEF=$(call layout_def,cpr_top) NOTCH_REPORT=$(2) \
	$(NOTCH_PLACER) flow/handoff/check_notch.tcl

$(STAMPS)/notch_placement.txt.sha1: FORCE flow/handoff/check_notch.tcl $(HANDOFF)/cpr_top/cpr_top.lef \
        $(call layout_def,cpr_top) $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(NOTCH_PLACER))

$(HANDOFF)/reports/notch_placement.txt: $(STAMPS)/notch_placement.txt.sha1
	$(call run_check,notch_placement,$(call notch_check,$(HANDOFF)/cpr_top/cpr_top.lef,$@.partial),$(HANDOFF_WORK)/logs/notch_placement.log)
	@mv $@.partial $@

$(STAMPS)/notch_rejected.sha1: FORCE flow/handoff/check_notch.tcl $(HANDOFF_WORK)/cpr_top_box.lef $(call layout_def,cpr_top) \
        $(TECH_SETUP)
	$(call content_stamp,$@,$(stamp_inputs),$(NOTCH_PLACER))

$(HANDOFF_WORK)/negative/notch_rejected.log: $(STAMPS)/notch_rejected.sha1
	@mkdir -p $(@D)
	$(call expect_failure,notch_placement,$(call notch_check,$(HANDOFF_WORK)/cpr_top_box.lef,$(HANDOFF_WORK)/notch_box.txt),$(HANDOFF_WORK)/logs/notch_box.log)
	@cp $(HANDOFF_WORK)/logs/notch_box.log $@

.PHONY: check-notch-negative
check-notch-negative: $(HANDOFF_WORK)/negative/notch_rejected.log

# Tables of the integration notes. The notes hold them between markers, and the hand-off fails
# when they differ from the build's. 'make integration-notes' writes them in.
NOTES_FIGURES := block_figures insertion_delays port_arrivals reset_bounds model_against_layout notch

$(STAMPS)/notes_tables.sha1: FORCE flow/handoff/notes_tables.py \
        $(SIGNOFF_FULL)/$(HANDOFF_TOP_RUN)/report.json $(SIGNOFF_FULL)/cpr_partition/report.json \
        $(foreach corner,SS TT FF,$(HANDOFF_CHECKS)/clock_tree/cpr_top-$(corner).rpt) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reset/reset_bounds_$(corner).tsv) \
        $(HANDOFF)/cpr_top/cpr_top.func.sdc $(HANDOFF)/reports/model_against_layout.txt $(T)/floorplan/size.json \
        $(HANDOFF_CHECKS)/cpr_top/channels.txt $(HANDOFF)/reports/notch_placement.txt
	$(call content_stamp,$@,$(stamp_inputs),)

$(addprefix $(NOTES_TABLES)/,$(addsuffix .rst,$(NOTES_FIGURES))) &: $(STAMPS)/notes_tables.sha1
	$(PYTHON) flow/handoff/notes_tables.py --top-report $(SIGNOFF_FULL)/$(HANDOFF_TOP_RUN)/report.json --partition-report $(SIGNOFF_FULL)/cpr_partition/report.json \
	    $(foreach corner,SS TT FF,--clock-tree $(corner) $(HANDOFF_CHECKS)/clock_tree/cpr_top-$(corner).rpt) \
	    $(foreach corner,$(HANDOFF_CORNERS),--reset-bounds $(call upper,$(corner)) $(HANDOFF_WORK)/reset/reset_bounds_$(corner).tsv) \
	    --sdc $(HANDOFF)/cpr_top/cpr_top.func.sdc --model-compare $(HANDOFF)/reports/model_against_layout.txt \
	    --floorplan $(T)/floorplan/size.json --channels $(HANDOFF_CHECKS)/cpr_top/channels.txt \
	    --notch $(HANDOFF)/reports/notch_placement.txt --out $(NOTES_TABLES)

$(eval $(call handoff_copy,$(NOTES_TABLES)/pins.rst,$(HANDOFF)/reports/cpr_top_pins.rst))
$(eval $(call handoff_copy,$(NOTES_TABLES)/scan_chains.rst,$(HANDOFF)/reports/scan_chains.rst))

# The 900 MHz grade's pins against the 800 MHz grade's hand-off abstract, which make handoff writes
# first: each pin on its edge and layer, in order, and how far it moved
REFERENCE_TOP_LEF := build/handoff/cpr_top/cpr_top.lef

$(STAMPS)/pin_moves.rst.sha1: FORCE flow/handoff/pin_moves.py $(HANDOFF)/cpr_top/cpr_top.lef $(REFERENCE_TOP_LEF)
	$(call content_stamp,$@,$(stamp_inputs),)

$(NOTES_TABLES)/pin_moves.rst: $(STAMPS)/pin_moves.rst.sha1
	@mkdir -p $(@D)
	$(call run_check,pin_moves,$(PYTHON) flow/handoff/pin_moves.py $(REFERENCE_TOP_LEF) $(HANDOFF)/cpr_top/cpr_top.lef --out $@.partial,$(HANDOFF_WORK)/logs/pin_moves.log)
	@mv $@.partial $@

# The comparison must reject an abstract whose first west pin was moved past the others
$(STAMPS)/pin_moves_rejected.sha1: FORCE flow/handoff/pin_moves.py $(REFERENCE_TOP_LEF)
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF_WORK)/negative/pin_moves_rejected.log: $(STAMPS)/pin_moves_rejected.sha1
	@mkdir -p $(HANDOFF_WORK)/negative
	awk '/^ *PIN eq_sc0_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = 1; $$5 = 1.024; pin = 0 } { print }' \
	    $(REFERENCE_TOP_LEF) > $(HANDOFF_WORK)/negative/cpr_top_moved.lef
	$(call expect_failure,pin_moves,$(PYTHON) flow/handoff/pin_moves.py $(REFERENCE_TOP_LEF) $(HANDOFF_WORK)/negative/cpr_top_moved.lef --out $(HANDOFF_WORK)/negative/pin_moves.rst,$(HANDOFF_WORK)/negative/pin_moves.log)
	@cp $(HANDOFF_WORK)/negative/pin_moves.log $@

.PHONY: check-pin-moves-negative
check-pin-moves-negative: $(HANDOFF_WORK)/negative/pin_moves_rejected.log

NOTES_TABLE_FILES := $(addprefix $(NOTES_TABLES)/,$(addsuffix .rst,$(NOTES_FIGURES) power pins scan_chains spare_cells \
	$(if $(GRADE_SUFFIX),pin_moves)))
# The 900 MHz grade has a section of its own in the notes, with the tables that differ by grade
NOTES_GRADE_900 := --prefix grade_900_ --names block_figures insertion_delays port_arrivals reset_bounds power pins pin_moves spare_cells
NOTES_FIRST_TABLE := $(if $(GRADE_SUFFIX),grade$(GRADE_SUFFIX)_)block_figures
integration_tables = $(PYTHON) flow/handoff/notes_sync.py $(1) --tables $(NOTES_TABLES) $(NOTES_GRADE_$(GRADE)) --out $(2)

$(STAMPS)/integration_tables.sha1: FORCE flow/handoff/notes_sync.py doc/integration.rst $(NOTES_TABLE_FILES)
	$(call content_stamp,$@,$(stamp_inputs),$(NOTES_GRADE_$(GRADE)))

$(HANDOFF)/reports/integration_tables.txt: $(STAMPS)/integration_tables.sha1
	$(call run_check,integration_tables,$(call integration_tables,doc/integration.rst,$@.partial),$(HANDOFF_WORK)/logs/integration_tables.log)
	@mv $@.partial $@

# The notes with one figure of a table changed must be rejected
$(STAMPS)/integration_tables_rejected.sha1: FORCE flow/handoff/notes_sync.py doc/integration.rst $(NOTES_TABLE_FILES)
	$(call content_stamp,$@,$(stamp_inputs),$(NOTES_GRADE_$(GRADE)) $(NOTES_FIRST_TABLE))

$(HANDOFF_WORK)/negative/integration_tables_rejected.log: $(STAMPS)/integration_tables_rejected.sha1
	@mkdir -p $(HANDOFF_WORK)/negative
	sed '/^\.\. generated table: $(NOTES_FIRST_TABLE)$$/,/^\.\. end of generated table$$/s/ um²/ um2/' doc/integration.rst \
	    > $(HANDOFF_WORK)/negative/integration.rst
	$(call expect_failure,integration_tables,$(call integration_tables,$(HANDOFF_WORK)/negative/integration.rst,$(HANDOFF_WORK)/negative/integration_tables.txt),$(HANDOFF_WORK)/logs/integration_tables_negative.log)
	@cp $(HANDOFF_WORK)/logs/integration_tables_negative.log $@

.PHONY: check-integration-tables-negative integration-notes
check-integration-tables-negative: $(HANDOFF_WORK)/negative/integration_tables_rejected.log

integration-notes: flow/handoff/notes_sync.py $(NOTES_TABLE_FILES)
	$(PYTHON) $< doc/integration.rst --tables $(NOTES_TABLES) $(NOTES_GRADE_$(GRADE)) --update

HANDOFF_VIEWS := \
	$(foreach level,cpr_partition cpr_top,$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).lvs.v \
	    $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).gds \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
	    $(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc)) \
	$(HANDOFF)/tech/tech.tcl $(HANDOFF)/reports/cpr_top_pins.rst $(HANDOFF)/reports/scan_chains.rst $(HANDOFF)/reports/model_against_layout.txt \
	$(HANDOFF)/reports/notch_placement.txt $(HANDOFF)/reports/power.txt $(HANDOFF)/reports/integration_tables.txt \
	$(HANDOFF)/reports/spare_cells.tsv $(HANDOFF)/reports/abstracts_release.txt \
	$(foreach level,cpr_partition cpr_top,$(foreach mode,func shift,$(HANDOFF_WORK)/sdc/$(level).$(mode).same))

HANDOFF_REJECTED := $(addprefix $(HANDOFF_WORK)/negative/,notch_rejected.log \
	$(foreach fault,$(NEGATIVE_MODELS),model_rejected_$(fault).log) \
	integration_tables_rejected.log abstracts_rejected.log $(if $(GRADE_SUFFIX),pin_moves_rejected.log))

$(STAMPS)/MANIFEST.sha1: FORCE flow/handoff/manifest.py $(HANDOFF_VIEWS) $(HANDOFF_REJECTED)
	$(call content_stamp,$@,$(stamp_inputs),)

$(HANDOFF)/MANIFEST.tsv: $(STAMPS)/MANIFEST.sha1
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF) --out $@

.PRECIOUS: $(STAMPS)/cpr_partition.%.sdc.sha1 $(STAMPS)/cpr_top.%.sdc.sha1 $(STAMPS)/%.same.sha1 $(STAMPS)/cpr_top_%.lib.sha1 \
	$(STAMPS)/reset_bounds_%.tsv.sha1 $(STAMPS)/power_%.rpt.sha1 \
	$(STAMPS)/cpr_top_boundary.%.sdc.sha1 $(STAMPS)/cpr_top_views_%.sdc.sha1 $(STAMPS)/model_rejected_%.sha1

# Each grade's views in its own folder: build/handoff, and build/grade_900/handoff
.PHONY: handoff handoff-grade
handoff-grade: $(HANDOFF)/MANIFEST.tsv

handoff:
	@failed=0; for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade handoff-grade || failed=1; \
	done; exit $$failed
