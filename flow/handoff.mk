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

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Netlists of both levels, and the top's abstract before its outline is cut
$(HANDOFF)/cpr_partition/cpr_partition.v $(HANDOFF)/cpr_partition/cpr_partition.lvs.v &: \
        flow/handoff/layout_views.tcl $(call layout_def,cpr_partition)
	@mkdir -p $(@D)
	$(call handoff_session,layout_cpr_partition,$<,LEVEL=cpr_partition LAYOUT_DEF=$(call layout_def,cpr_partition) \
	    BLOCK_LEFS= NETLIST_SIMULATION=$(@D)/cpr_partition.v NETLIST_LVS=$(@D)/cpr_partition.lvs.v)

$(HANDOFF)/cpr_top/cpr_top.v $(HANDOFF)/cpr_top/cpr_top.lvs.v $(HANDOFF_WORK)/cpr_top_box.lef &: \
        flow/handoff/layout_views.tcl $(call layout_def,cpr_top) $(PARTITION_VIEW_LEF)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,layout_cpr_top,$<,LEVEL=cpr_top LAYOUT_DEF=$(call layout_def,cpr_top) \
	    BLOCK_LEFS=$(PARTITION_VIEW_LEF) NETLIST_SIMULATION=$(@D)/cpr_top.v NETLIST_LVS=$(@D)/cpr_top.lvs.v \
	    ABSTRACT_LEF=$(HANDOFF_WORK)/cpr_top_box.lef)

# The top's abstract on its L outline
$(HANDOFF)/cpr_top/cpr_top.lef: flow/handoff/outline_lef.py $(HANDOFF_WORK)/cpr_top_box.lef $(call layout_def,cpr_top)
	$(PYTHON) $< --lef $(HANDOFF_WORK)/cpr_top_box.lef --def $(call layout_def,cpr_top) \
	    --layers $(HANDOFF_LAYERS) --out $@

# Constraints, one file for each mode
$(HANDOFF)/cpr_partition/cpr_partition.%.sdc: flow/handoff/mode_sdc.py $(PARTITION_SDC_func) $(PARTITION_SDC_shift)
	@mkdir -p $(@D)
	$(PYTHON) $< $(PARTITION_SDC_$*) --mode $* --grade $(GRADE) --out $@

$(HANDOFF)/cpr_top/cpr_top.%.sdc: flow/handoff/mode_sdc.py $(HANDOFF_TOP_SDC)
	@mkdir -p $(@D)
	$(PYTHON) $< $(HANDOFF_TOP_SDC) --mode $* --grade $(GRADE) --out $@

# Each mode's file must read as the committed constraints do with the mode named.
sdc_written = $(call handoff_session,sdc_$(1)_$(2)_$(3),flow/handoff/sdc_written.tcl,LEVEL=$(1) \
	LIBERTY="$(if $(filter cpr_top,$(1)),$(PARTITION_VIEW_SS))" NETLIST=$(HANDOFF)/$(1)/$(1).v \
	MODE=$(4) SDC=$(5) WRITTEN=$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc)

$(HANDOFF_WORK)/sdc/%.same: flow/handoff/sdc_written.tcl $(HANDOFF)/cpr_partition/cpr_partition.v \
        $(HANDOFF)/cpr_top/cpr_top.v $(HANDOFF)/cpr_partition/cpr_partition.func.sdc \
        $(HANDOFF)/cpr_partition/cpr_partition.shift.sdc $(HANDOFF)/cpr_top/cpr_top.func.sdc \
        $(HANDOFF)/cpr_top/cpr_top.shift.sdc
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

$(HANDOFF_WORK)/cpr_top_views.sdc: flow/handoff/views_sdc.py $(HANDOFF)/cpr_top/cpr_top.func.sdc
	@mkdir -p $(@D)
	$(PYTHON) $< $(HANDOFF)/cpr_top/cpr_top.func.sdc --resets $(RESET_PORTS) --out $@

$(HANDOFF)/cpr_top/cpr_top_%.lib: flow/handoff/top_views.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_%.spef $(HANDOFF_WORK)/cpr_top_views.sdc $(PARTITION_VIEW_SS) \
        $(PARTITION_VIEW_TT) $(PARTITION_VIEW_FF)
	$(call handoff_session,views_$*,$<,CORNER=$* PARTITION_LIB=$(PARTITION_VIEW_$(call upper,$*)) \
	    NETLIST=$(HANDOFF)/cpr_top/cpr_top.v SPEF=$(HANDOFF)/cpr_top/cpr_top_$*.spef \
	    SDC=$(HANDOFF_WORK)/cpr_top_views.sdc LIBERTY=$@)

# Each model against the layout: worst slack of each port group, the model in a wrapper with
# the same port budgets
$(HANDOFF_WORK)/cpr_top_wrapper.v: flow/handoff/wrapper.py $(HANDOFF)/cpr_top/cpr_top.v
	$(PYTHON) $< $(HANDOFF)/cpr_top/cpr_top.v --module cpr_top --out $@

$(HANDOFF_WORK)/cpr_top_boundary.sdc: flow/handoff/boundary_sdc.py $(HANDOFF)/cpr_top/cpr_top.func.sdc
	$(PYTHON) $< $(HANDOFF)/cpr_top/cpr_top.func.sdc --out $@

$(HANDOFF_WORK)/compare/layout_%.tsv: flow/handoff/port_timing.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_%.spef $(HANDOFF)/cpr_top/cpr_top.func.sdc
	@mkdir -p $(@D)
	$(call handoff_session,layout_timing_$*,$<,CORNER=$* DESIGN=cpr_top LIBERTY=$(PARTITION_VIEW_$(call upper,$*)) \
	    NETLIST=$(HANDOFF)/cpr_top/cpr_top.v SPEF=$(HANDOFF)/cpr_top/cpr_top_$*.spef \
	    SDC=$(HANDOFF)/cpr_top/cpr_top.func.sdc TABLE=$@)

$(HANDOFF_WORK)/compare/model_%.tsv: flow/handoff/port_timing.tcl $(HANDOFF)/cpr_top/cpr_top_%.lib \
        $(HANDOFF_WORK)/cpr_top_wrapper.v $(HANDOFF_WORK)/cpr_top_boundary.sdc
	@mkdir -p $(@D)
	$(call handoff_session,model_timing_$*,$<,CORNER=$* DESIGN=cpr_top_wrapper \
	    LIBERTY="$(PARTITION_VIEW_$(call upper,$*)) $(HANDOFF)/cpr_top/cpr_top_$*.lib" \
	    NETLIST=$(HANDOFF_WORK)/cpr_top_wrapper.v SPEF= SDC=$(HANDOFF_WORK)/cpr_top_boundary.sdc TABLE=$@)

# Each reset port's delay to its synchronizer's first stage on the layout, against its bound
$(HANDOFF_WORK)/reset/reset_bounds_%.tsv: flow/handoff/reset_paths.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_%.spef $(HANDOFF)/cpr_top/cpr_top.func.sdc
	@mkdir -p $(@D)
	$(call handoff_session,reset_paths_$*,$<,CORNER=$* LIBERTY=$(PARTITION_VIEW_$(call upper,$*)) \
	    NETLIST=$(HANDOFF)/cpr_top/cpr_top.v SPEF=$(HANDOFF)/cpr_top/cpr_top_$*.spef \
	    SDC=$(HANDOFF)/cpr_top/cpr_top.func.sdc TABLE=$@)

compare_models = $(PYTHON) flow/handoff/compare_models.py $(foreach corner,$(1),--corner $(call upper,$(corner)) \
	$(HANDOFF_WORK)/compare/layout_$(corner).tsv $(HANDOFF_WORK)/compare/model_$(corner).tsv \
	--liberty $(call upper,$(corner)) $(2)/cpr_top_$(corner).lib) \
	--asynchronous resets $(HANDOFF_WORK)/reset/reset_bounds_CORNER.tsv --out $(3)

$(HANDOFF)/reports/model_against_layout.txt: flow/handoff/compare_models.py \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare/layout_$(corner).tsv $(HANDOFF_WORK)/compare/model_$(corner).tsv \
            $(HANDOFF_WORK)/reset/reset_bounds_$(corner).tsv $(HANDOFF)/cpr_top/cpr_top_$(corner).lib)
	@mkdir -p $(@D)
	$(call run_check,model_against_layout,$(call compare_models,$(HANDOFF_CORNERS),$(HANDOFF)/cpr_top,$@.partial),$(HANDOFF_WORK)/logs/model_against_layout.log)
	@mv $@.partial $@

# A model written as release 1.0 wrote it, with an arc for each reset, must be rejected
$(HANDOFF_WORK)/negative/cpr_top_views.sdc: $(HANDOFF)/cpr_top/cpr_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell\|^set_load' $< > $@

$(HANDOFF_WORK)/negative/cpr_top_ss.lib: flow/handoff/top_views.tcl $(HANDOFF)/cpr_top/cpr_top.v \
        $(HANDOFF)/cpr_top/cpr_top_ss.spef $(HANDOFF_WORK)/negative/cpr_top_views.sdc $(PARTITION_VIEW_SS)
	$(call handoff_session,views_negative_ss,$<,CORNER=ss PARTITION_LIB=$(PARTITION_VIEW_SS) \
	    NETLIST=$(HANDOFF)/cpr_top/cpr_top.v SPEF=$(HANDOFF)/cpr_top/cpr_top_ss.spef \
	    SDC=$(HANDOFF_WORK)/negative/cpr_top_views.sdc LIBERTY=$@)

.PHONY: check-model-negative
check-model-negative: flow/handoff/compare_models.py $(HANDOFF_WORK)/negative/cpr_top_ss.lib \
        $(HANDOFF_WORK)/compare/layout_ss.tsv $(HANDOFF_WORK)/compare/model_ss.tsv $(HANDOFF_WORK)/reset/reset_bounds_ss.tsv
	$(call expect_failure,model_against_layout,$(call compare_models,ss,$(HANDOFF_WORK)/negative,$(HANDOFF_WORK)/negative/compare.txt),$(HANDOFF_WORK)/logs/model_negative.log)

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

$(HANDOFF_WORK)/power/%.rpt: flow/handoff/power.tcl $(HANDOFF)/cpr_partition/cpr_partition.v $(HANDOFF)/cpr_top/cpr_top.v \
        $(foreach level,cpr_partition cpr_top,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
        $(SIGNOFF_FULL)/$(call signoff_run,$(level))/activity/activity.tcl) $(PARTITION_VIEW_SS) $(PARTITION_VIEW_TT) $(PARTITION_VIEW_FF)
	@mkdir -p $(@D)
	$(call handoff_session,power_$*,$<,LEVEL=$(call power_part,$*,1) CORNER=$(call power_part,$*,3) \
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

$(HANDOFF)/reports/power.txt $(NOTES_TABLES)/power.rst &: flow/handoff/power_table.py \
        $(foreach run,$(POWER_RUNS),$(HANDOFF_WORK)/power/$(run).rpt)
	@mkdir -p $(@D) $(NOTES_TABLES)
	$(PYTHON) $< $(foreach run,$(POWER_RUNS),--report $(call power_part,$(run),1) $(call power_part,$(run),2) \
	    $(call upper,$(call power_part,$(run),3)) $(HANDOFF_WORK)/power/$(run).rpt) \
	    --voltage SS 0.63 --voltage TT 0.70 --voltage FF 0.77 --copies 4 --memory-loads $(MEMORY_LOADS_MW) \
	    --out $(HANDOFF)/reports/power.txt --rst $(NOTES_TABLES)/power.rst

# Technology set-up: the scripts and the cell lists they derived from the kit
HANDOFF_TECH_FILES := $(wildcard flow/tech/*.py) $(TECH)/tech.tcl $(TECH)/tech.mk $(TECH)/cells.tsv $(wildcard $(TECH)/*.txt)

$(HANDOFF)/tech/tech.tcl: $(HANDOFF_TECH_FILES)
	@mkdir -p $(@D)
	cp $(HANDOFF_TECH_FILES) $(@D)/

# Pins of the top by edge and layer, for the integration notes
$(HANDOFF)/reports/cpr_top_pins.rst: flow/handoff/pin_table.py $(HANDOFF)/cpr_top/cpr_top.lef
	@mkdir -p $(@D)
	$(PYTHON) $< $(HANDOFF)/cpr_top/cpr_top.lef --out $@

# Scan chains of the block from each level's scan shift check (make checks), for the
# integration notes
$(HANDOFF)/reports/scan_chains.rst: flow/handoff/scan_table.py $(HANDOFF_CHECKS)/cpr_top/scan_shift.txt \
        $(HANDOFF_CHECKS)/cpr_partition/scan_shift.txt $(HANDOFF)/cpr_top/cpr_top.v
	@mkdir -p $(@D)
	$(PYTHON) $< --top-check $(HANDOFF_CHECKS)/cpr_top/scan_shift.txt --partition-check $(HANDOFF_CHECKS)/cpr_partition/scan_shift.txt \
	    --top-settings $(T_SETTINGS) --partition-settings $(P_SETTINGS) --top-netlist $(HANDOFF)/cpr_top/cpr_top.v --out $@

# Spare cells of both levels' sign-off layouts for a metal-only change: the list, and its summary
# for the integration notes
$(HANDOFF)/reports/spare_cells.tsv $(NOTES_TABLES)/spare_cells.rst &: flow/handoff/spare_list.py flow/checks/spare_cells.py \
        flow/lefdef.py $(call layout_def,cpr_partition) $(call layout_def,cpr_top)
	$(call run_check,spare_list,$(PYTHON) $< --tech $(TECH)/tech.tcl --level cpr_partition $(call layout_def,cpr_partition) \
	    --level cpr_top $(call layout_def,cpr_top) --list $(HANDOFF)/reports/spare_cells.tsv \
	    --rst $(NOTES_TABLES)/spare_cells.rst --list-name reports/spare_cells.tsv,$(HANDOFF_WORK)/logs/spare_list.log)

# The abstract in a chip with cells legalized in the notch, and the abstract that obstructs its
# whole box, which the check must reject
notch_check = NOTCH_BLOCK=cpr_top NOTCH_LEF=$(1) NOTCH_DEF=$(call layout_def,cpr_top) NOTCH_REPORT=$(2) \
	$(NOTCH_PLACER) flow/handoff/check_notch.tcl

$(HANDOFF)/reports/notch_placement.txt: flow/handoff/check_notch.tcl $(HANDOFF)/cpr_top/cpr_top.lef
	$(call run_check,notch_placement,$(call notch_check,$(HANDOFF)/cpr_top/cpr_top.lef,$@.partial),$(HANDOFF_WORK)/logs/notch_placement.log)
	@mv $@.partial $@

.PHONY: check-notch-negative
check-notch-negative: flow/handoff/check_notch.tcl $(HANDOFF_WORK)/cpr_top_box.lef
	$(call expect_failure,notch_placement,$(call notch_check,$(HANDOFF_WORK)/cpr_top_box.lef,$(HANDOFF_WORK)/notch_box.txt),$(HANDOFF_WORK)/logs/notch_box.log)

# Tables of the integration notes. The notes hold them between markers, and the hand-off fails
# when they differ from the build's. 'make integration-notes' writes them in.
NOTES_FIGURES := block_figures insertion_delays port_arrivals reset_bounds model_against_layout notch

$(addprefix $(NOTES_TABLES)/,$(addsuffix .rst,$(NOTES_FIGURES))) &: flow/handoff/notes_tables.py \
        $(SIGNOFF_FULL)/$(HANDOFF_TOP_RUN)/report.json $(SIGNOFF_FULL)/cpr_partition/report.json \
        $(foreach corner,SS TT FF,$(HANDOFF_CHECKS)/clock_tree/cpr_top-$(corner).rpt) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reset/reset_bounds_$(corner).tsv) \
        $(HANDOFF)/cpr_top/cpr_top.func.sdc $(HANDOFF)/reports/model_against_layout.txt $(T)/floorplan/size.json \
        $(HANDOFF_CHECKS)/cpr_top/channels.txt $(HANDOFF)/reports/notch_placement.txt
	$(PYTHON) $< --top-report $(SIGNOFF_FULL)/$(HANDOFF_TOP_RUN)/report.json --partition-report $(SIGNOFF_FULL)/cpr_partition/report.json \
	    $(foreach corner,SS TT FF,--clock-tree $(corner) $(HANDOFF_CHECKS)/clock_tree/cpr_top-$(corner).rpt) \
	    $(foreach corner,$(HANDOFF_CORNERS),--reset-bounds $(call upper,$(corner)) $(HANDOFF_WORK)/reset/reset_bounds_$(corner).tsv) \
	    --sdc $(HANDOFF)/cpr_top/cpr_top.func.sdc --model-compare $(HANDOFF)/reports/model_against_layout.txt \
	    --floorplan $(T)/floorplan/size.json --channels $(HANDOFF_CHECKS)/cpr_top/channels.txt \
	    --notch $(HANDOFF)/reports/notch_placement.txt --out $(NOTES_TABLES)

$(NOTES_TABLES)/pins.rst: $(HANDOFF)/reports/cpr_top_pins.rst
	@mkdir -p $(@D)
	cp $< $@

$(NOTES_TABLES)/scan_chains.rst: $(HANDOFF)/reports/scan_chains.rst
	@mkdir -p $(@D)
	cp $< $@

# The 900 MHz grade's pins against the 800 MHz grade's hand-off abstract, which make handoff writes
# first: each pin on its edge and layer, in order, and how far it moved
REFERENCE_TOP_LEF := build/handoff/cpr_top/cpr_top.lef

$(NOTES_TABLES)/pin_moves.rst: flow/handoff/pin_moves.py $(HANDOFF)/cpr_top/cpr_top.lef $(REFERENCE_TOP_LEF)
	@mkdir -p $(@D)
	$(call run_check,pin_moves,$(PYTHON) $< $(REFERENCE_TOP_LEF) $(HANDOFF)/cpr_top/cpr_top.lef --out $@.partial,$(HANDOFF_WORK)/logs/pin_moves.log)
	@mv $@.partial $@

# The comparison must reject an abstract whose first west pin was moved past the others
.PHONY: check-pin-moves-negative
check-pin-moves-negative: flow/handoff/pin_moves.py $(REFERENCE_TOP_LEF)
	@mkdir -p $(HANDOFF_WORK)/negative
	awk '/^ *PIN eq_sc0_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = 1; $$5 = 1.024; pin = 0 } { print }' \
	    $(REFERENCE_TOP_LEF) > $(HANDOFF_WORK)/negative/cpr_top_moved.lef
	$(call expect_failure,pin_moves,$(PYTHON) $< $(REFERENCE_TOP_LEF) $(HANDOFF_WORK)/negative/cpr_top_moved.lef --out $(HANDOFF_WORK)/negative/pin_moves.rst,$(HANDOFF_WORK)/negative/pin_moves.log)

NOTES_TABLE_FILES := $(addprefix $(NOTES_TABLES)/,$(addsuffix .rst,$(NOTES_FIGURES) power pins scan_chains spare_cells \
	$(if $(GRADE_SUFFIX),pin_moves)))
# The 900 MHz grade has a section of its own in the notes, with the tables that differ by grade
NOTES_GRADE_900 := --prefix grade_900_ --names block_figures insertion_delays port_arrivals reset_bounds power pins pin_moves spare_cells
NOTES_FIRST_TABLE := $(if $(GRADE_SUFFIX),grade$(GRADE_SUFFIX)_)block_figures
integration_tables = $(PYTHON) flow/handoff/notes_sync.py $(1) --tables $(NOTES_TABLES) $(NOTES_GRADE_$(GRADE)) --out $(2)

$(HANDOFF)/reports/integration_tables.txt: flow/handoff/notes_sync.py doc/integration.rst $(NOTES_TABLE_FILES)
	$(call run_check,integration_tables,$(call integration_tables,doc/integration.rst,$@.partial),$(HANDOFF_WORK)/logs/integration_tables.log)
	@mv $@.partial $@

# The notes with one figure of a table changed must be rejected
.PHONY: check-integration-tables-negative integration-notes
check-integration-tables-negative: flow/handoff/notes_sync.py doc/integration.rst $(NOTES_TABLE_FILES)
	@mkdir -p $(HANDOFF_WORK)/negative
	sed '/^\.\. generated table: $(NOTES_FIRST_TABLE)$$/,/^\.\. end of generated table$$/s/ um²/ um2/' doc/integration.rst \
	    > $(HANDOFF_WORK)/negative/integration.rst
	$(call expect_failure,integration_tables,$(call integration_tables,$(HANDOFF_WORK)/negative/integration.rst,$(HANDOFF_WORK)/negative/integration_tables.txt),$(HANDOFF_WORK)/logs/integration_tables_negative.log)

integration-notes: flow/handoff/notes_sync.py $(NOTES_TABLE_FILES)
	$(PYTHON) $< doc/integration.rst --tables $(NOTES_TABLES) $(NOTES_GRADE_$(GRADE)) --update

HANDOFF_VIEWS := \
	$(foreach level,cpr_partition cpr_top,$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).lvs.v \
	    $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).gds \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
	    $(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc)) \
	$(HANDOFF)/tech/tech.tcl $(HANDOFF)/reports/cpr_top_pins.rst $(HANDOFF)/reports/scan_chains.rst $(HANDOFF)/reports/model_against_layout.txt \
	$(HANDOFF)/reports/notch_placement.txt $(HANDOFF)/reports/power.txt $(HANDOFF)/reports/integration_tables.txt \
	$(HANDOFF)/reports/spare_cells.tsv \
	$(foreach level,cpr_partition cpr_top,$(foreach mode,func shift,$(HANDOFF_WORK)/sdc/$(level).$(mode).same))

$(HANDOFF)/MANIFEST.tsv: flow/handoff/manifest.py $(HANDOFF_VIEWS) check-notch-negative check-model-negative \
        check-integration-tables-negative $(if $(GRADE_SUFFIX),check-pin-moves-negative)
	$(PYTHON) $< $(HANDOFF) --out $@

# Each grade's views in its own folder: build/handoff, and build/grade_900/handoff
.PHONY: handoff handoff-grade
handoff-grade: $(HANDOFF)/MANIFEST.tsv

handoff:
	@failed=0; for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade handoff-grade || failed=1; \
	done; exit $$failed
