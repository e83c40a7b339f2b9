# Release 1.1: STATUS write-one-to-clear, as an ECO on the routed top of the release build.
# The released sources, scripts and databases stay as they are; the patches in eco/ apply to a
# copy, and the layout stage edits a copy of the routed top.

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs
ECO_SDC := constraints/eco/cpr_top_eco.sdc
ECO_TOP_SDC := $(ECO)/cpr_top_eco.sdc

# The copy with the patches applied
$(ECO)/sources.sha1: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

$(ECO_TREE)/applied: $(ECO)/sources.sha1
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	@touch $@

# The testbench cases of the patched model, which the patched bench reads by plusarg
ECO_CASES := $(ECO_TREE)/tests/cases

$(ECO_TREE)/cases.done: $(ECO_TREE)/applied
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py > gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@touch $@

$(ECO)/cpr_top_eco.json: flow/eco/design_copy.py $(TOP_DESIGN) $(ECO_TREE)/applied $(ECO_TREE)/cases.done
	$(PYTHON) $< $(TOP_DESIGN) --root $(ECO_TREE) --name cpr_top_eco --cases $(ECO_CASES) --out $@

# The top's constraints with the ECO's own, as one file for the sessions that read one
$(ECO_TOP_SDC): $(TOP_SDC) $(ECO_SDC)
	@mkdir -p $(@D)
	cat $(TOP_SDC) $(ECO_SDC) > $@

# The patched RTL, synthesized by the released script with the released settings
ECO_SYNTH := $(ECO)/synth

$(ECO_SYNTH)/cpr_top.v: $(ECO_TREE)/applied $(SYNTH_INPUTS) $(PARTITION_LIB_USED) $(TOP_SDC)
	$(call synthesize,cpr_top,$(@D),$(addprefix $(ECO_TREE)/,$(TOP_FILES)),$(TOP_SDC),$(TOP_SETTINGS))
	$(PYTHON) flow/tech/vt_mix.py --json $(@D)/vt_mix.json $@ > $(@D)/vt_mix.txt

# Registers whose next state the patch changes, from a comparison of both syntheses
$(ECO)/difference/report.json: flow/eco/cut_registers.py $(TOP_NETLIST) $(ECO_SYNTH)/cpr_top.v
	$(call register_comparison,$(ECO)/difference,$(TOP_NETLIST),$(ECO_SYNTH)/cpr_top.v)

# The edits: cells removed and added, and how they join the routed netlist
ECO_LIBERTY := $(TECH_LIBS_SS) $(TECH_MACRO_LIBS) $(PARTITION_VIEW_SS)

$(ECO)/plan/edits.tcl $(ECO)/plan/summary.json &: flow/eco/eco_plan.py $(T)/final/cpr_top.v $(TOP_NETLIST) \
        $(ECO_SYNTH)/cpr_top.v $(ECO)/difference/report.json
	@mkdir -p $(@D)
	$(PYTHON) $< --routed $(T)/final/cpr_top.v --released $(TOP_NETLIST) --patched $(ECO_SYNTH)/cpr_top.v \
	    --difference $(ECO)/difference/report.json --liberty $(ECO_LIBERTY) \
	    --tcl $(ECO)/plan/edits.tcl --summary $(ECO)/plan/summary.json

# The layout stage on a copy of the routed top, which it never writes over: the edit, sign-off's
# extraction of it, and the repair of the ECO's own nets on that extraction
ECO_LAYOUT := $(T)/eco
ECO_EDIT := $(ECO)/edit

# $(call eco_session,STAGE,SCRIPT,DESIGN,FOLDER,MORE ENVIRONMENT)
define eco_session
@mkdir -p $(4)
@echo "cpr_top: eco $(1)"
@$(FLOW_ENV) $(TOP_ROUTE_ENV) LEVEL=cpr_top STAGE=eco_$(1) STAGE_DIR=$(4) DESIGN_IN=$(3) SDC=$(TOP_CONSTRAINTS) \
    ECO_SDC=$(ECO_SDC) ECO_EDITS=$(ECO)/plan/edits.tcl $(5) $(PNR) $(2) > $(4)/eco_$(1).log 2>&1 \
    || { tail -n 40 $(4)/eco_$(1).log; echo "cpr_top: eco $(1) failed, log in $(4)/eco_$(1).log"; exit 1; }
@grep "^ECO:" $(4)/eco_$(1).log
endef

$(ECO_EDIT)/cpr_top.odb $(ECO_EDIT)/cpr_top.def $(ECO_EDIT)/edit.tcl &: flow/eco/eco_edit.tcl $(ECO)/plan/edits.tcl \
        $(T)/final/cpr_top.odb $(FLOW_COMMON) $(T_SETTINGS) $(TOP_CONSTRAINTS) $(ECO_SDC)
	$(call eco_session,edit,$<,$(T)/final/cpr_top.odb,$(ECO_EDIT))

$(ECO_EDIT)/cpr_top.spef: flow/view_parasitics.tcl $(ECO_EDIT)/cpr_top.def $(TECH_SETUP) $(PARTITION_VIEW_LEF)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(ECO_EDIT)/cpr_top.def BLOCK_LEFS=$(PARTITION_VIEW_LEF) SPEF_OUT=$@ \
	    $(VIEW_EXTRACTOR) flow/view_parasitics.tcl > $(ECO_EDIT)/parasitics.log 2>&1 \
	    || { tail -n 20 $(ECO_EDIT)/parasitics.log; rm -f $@; exit 1; }

$(ECO_LAYOUT)/cpr_top.odb $(ECO_LAYOUT)/cpr_top.def $(ECO_LAYOUT)/cpr_top.v &: flow/eco/eco_repair.tcl flow/repair.tcl \
        $(ECO_EDIT)/cpr_top.odb $(ECO_EDIT)/edit.tcl $(ECO_EDIT)/cpr_top.spef $(FLOW_COMMON) $(T_SETTINGS) \
        $(TOP_CONSTRAINTS) $(ECO_SDC)
	$(call eco_session,repair,$<,$(ECO_EDIT)/cpr_top.odb,$(ECO_LAYOUT),ECO_EDIT_LIST=$(ECO_EDIT)/edit.tcl ECO_PARASITICS=$(ECO_EDIT)/cpr_top.spef)

$(ECO_LAYOUT)/cpr_top.gds: flow/gds.py $(ECO_LAYOUT)/cpr_top.def $(P)/final/cpr_partition.gds $(PARTITION_VIEW_LEF)
	$(call stream_gds,$(ECO_LAYOUT)/cpr_top.def,cpr_top,$@,$(PARTITION_VIEW_LEF),$(P)/final/cpr_partition.gds) \
	    > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/gds.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/cpr_top.gds $(ECO)/cpr_top_eco.json

# The ECO's configuration takes the plan's except list and goals before the layout run
.PHONY: eco-frozen
ECO_MARGIN ?= 0.5
ECO_REPAIR_BUFFERS ?= 40

eco-frozen: flow/eco/frozen_except.py $(ECO)/plan/summary.json
	$(PYTHON) $< --summary $(ECO)/plan/summary.json --toml signoff/cpr_top_eco.toml --margin $(ECO_MARGIN) \
	    --hold-buffers $(ECO_REPAIR_BUFFERS)

# Own checks on the ECO's layout, with the patched sources and the ECO's constraints
ECO_CHECKS := $(BUILD)/checks_eco

.PHONY: checks-eco
checks-eco: $(ECO_TOP_SDC)
	$(MAKE) --no-print-directory -k checks CHECKS=$(ECO_CHECKS) CHECK_STAGE_cpr_top=eco CHECK_TOP_SDC=$(ECO_TOP_SDC) \
	    CHECK_TOP_NETLIST=$(ECO_SYNTH)/cpr_top.v CHECK_TOP_FILES="$(addprefix $(ECO_TREE)/,$(TOP_FILES))" \
	    FLAT_TOP_NETLIST=$(SIGNOFF_FULL)/cpr_top_eco/layout/final.v \
	    FLAT_TOP_PARASITICS=$(SIGNOFF_FULL)/cpr_top_eco/parasitics \
	    LATENCY_LOGS="$(wildcard $(SIGNOFF_FULL)/cpr_top_eco/bench/run.*.log)"

# Feed points of the ECO's layout, whose mesh is the release's, in its sign-off configuration
.PHONY: eco-power-sources
eco-power-sources: flow/bump_points.py $(ECO_LAYOUT)/cpr_top.def
	$(PYTHON) flow/bump_points.py --def $(ECO_LAYOUT)/cpr_top.def --net VDD:25:25 --net VSS:50:50 \
	    --toml signoff/cpr_top_eco.toml

# Release 1.1 hands off the top from the ECO's sign-off run, constraints and checks
HANDOFF_TOP_RUN := cpr_top_eco
HANDOFF_TOP_SDC := $(ECO_TOP_SDC)
HANDOFF_TOP_GDS := $(ECO_LAYOUT)/cpr_top.gds
HANDOFF_CHECKS := $(ECO_CHECKS)
