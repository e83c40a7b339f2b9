# Release 1.5.1: STATUS bit 10 (phase lost) as a metal-only change on the routed release 1.5 top.
# The release's sources, scripts and databases stay as they are. The patches in eco/ apply to a
# copy, and the layout stages rewire spare cells in a copy of the routed top of each grade.

include tools/eco_tools.mk

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs tests
ECO_DESIGN := $(ECO)/cpr_top_eco.json
ECO_TOP_SDC := $(ECO)/cpr_top_eco.sdc
# The committed copy of the grade's ECO constraints, which the sign-off modes and the design
# description name, so that the ECO's function sign-off needs no layout (make eco-config)
ECO_COMMITTED_SDC := constraints/eco/cpr_top$(GRADE_SUFFIX)_eco.sdc
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/cpr_top.v
ECO_MAP := $(ECO)/map
ECO_EDIT := $(T)/eco_edit
ECO_LAYOUT := $(T)/eco
ECO_TOP_FILES = $(addprefix $(ECO_TREE)/,$(TOP_FILES))
# Thread count of the layout sessions, so that both grades can run side by side
ECO_THREADS ?= 4

# The copy with every patch applied, and the patched model's cases
$(ECO)/src.inputs.sha1: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),$(ECO_COPIED))

$(ECO_TREE)/applied: $(ECO)/src.inputs.sha1
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py > gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	@touch $@

$(ECO)/design.inputs.sha1: FORCE flow/eco/design_copy.py $(TOP_DESIGN) $(ECO_TREE)/applied
	$(call content_stamp,$@,$(stamp_inputs),$(ECO_COMMITTED_SDC))

$(ECO_DESIGN): $(ECO)/design.inputs.sha1
	$(PYTHON) flow/eco/design_copy.py $(TOP_DESIGN) --root $(ECO_TREE) --cases $(ECO_TREE)/tests/cases \
	    --sdc $(ECO_COMMITTED_SDC) --out $@

# The patched RTL, synthesized by the release's script and settings
$(ECO_SYNTH)/inputs.sha1: FORCE $(ECO_TREE)/applied $(PARTITION_LIB_USED)
	$(call content_stamp,$@,$(ECO_TOP_FILES) $(TOP_SDC) $(SYNTH_INPUTS) $(PARTITION_LIB_USED),$(TOP_SETTINGS) GRADE=$(GRADE) $(SYNTH_THREADS) $(SYNTH_EFFORT))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/inputs.sha1
	$(call synthesize,cpr_top,$(@D),$(ECO_TOP_FILES),$(TOP_SDC),$(TOP_SETTINGS))
	$(PYTHON) flow/tech/vt_mix.py --json $(@D)/vt_mix.json $@ > $(@D)/vt_mix.txt

# The map: spares, nets and the proof of the new next states, the edits and the constraints
ECO_MAP_LEFS = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(PARTITION_VIEW_LEF)

$(ECO_MAP)/inputs.sha1: FORCE flow/eco/eco_map.py flow/lefdef.py $(T)/final/cpr_top.v $(T)/final/cpr_top.def \
        $(TOP_SDC) $(TECH_SETUP) $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs) $(TECH_LIBS_SS),)

$(ECO_MAP)/edits.tcl $(ECO_MAP)/map.json $(ECO_TOP_SDC) &: $(ECO_MAP)/inputs.sha1
	@mkdir -p $(ECO_MAP)
	$(PYTHON) flow/eco/eco_map.py --netlist $(T)/final/cpr_top.v --def $(T)/final/cpr_top.def \
	    $(foreach lef,$(ECO_MAP_LEFS),--lef $(lef)) $(foreach lib,$(TECH_LIBS_SS),--liberty $(lib)) \
	    --release-sdc $(TOP_SDC) --edits $(ECO_MAP)/edits.tcl --map $(ECO_MAP)/map.json --sdc $(ECO_TOP_SDC) \
	    > $(ECO_MAP)/map.log 2>&1 || { cat $(ECO_MAP)/map.log; exit 1; }
	@cat $(ECO_MAP)/map.log

# Layout sessions on the grade's routed top, with the routing stages' corners and the change's
# constraints
ECO_ENV = $(TOP_ROUTE_ENV) FLOW_THREADS=$(ECO_THREADS)

# $(call eco_session,STAGE,SCRIPT,DESIGN,MORE ENVIRONMENT)
define eco_session
$(call flow_session,cpr_top,$(1),$(2),$(3),$(ECO_TOP_SDC),$(ECO_ENV) $(4))
@grep "^ECO: [0-9]" $(T)/logs/$(1).log
endef

$(ECO_EDIT)/inputs.sha1: FORCE flow/eco/eco_edit.tcl $(ECO_MAP)/edits.tcl $(T)/final/cpr_top.odb $(ECO_TOP_SDC) $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ECO_ENV))

$(ECO_EDIT)/cpr_top.odb $(ECO_EDIT)/cpr_top.def $(ECO_EDIT)/cpr_top.v $(ECO_EDIT)/touched.tcl &: $(ECO_EDIT)/inputs.sha1
	$(call eco_session,eco_edit,flow/eco/eco_edit.tcl,$(T)/final/cpr_top.odb,ECO_EDITS=$(ECO_MAP)/edits.tcl)

# Equivalence of the edited netlist with the patched RTL, before any routing
ECO_EQUIVALENCE := $(ECO)/equivalence

$(ECO_EQUIVALENCE)/inputs.sha1: FORCE $(ECO_EDIT)/cpr_top.v $(ECO_SYNTH_NETLIST) tools/eco_tools.mk tools/eqcheck/cpr_top.yaml \
        tools/eqcheck/drop_ports.py
	$(call content_stamp,$@,$(stamp_inputs) $(ECO_TOP_FILES),$(EQUIVALENCE_BUDGET_S) $(EQUIVALENCE_THREADS))

$(ECO_EQUIVALENCE)/proved: $(ECO_EQUIVALENCE)/inputs.sha1
	$(call top_equivalence,$(@D)/run,$(ECO_TOP_FILES),$(ECO_EDIT)/cpr_top.v,$(ECO_SYNTH)/stages,scan_out,cpr_partition)
	@touch $@

# The same check on a copy of the edited netlist whose gate before return_data[10] reads the
# status load on both inputs of its first pair, so that every status read returns bit 10 set. It
# must be shown to differ. With the phase-lost gate's late_theta_valid input moved onto its other
# input, the checker gave no answer (exit 2): that stops the proof as well, but shows no difference.
ECO_NEGATIVE := $(ECO)/equivalence_negative

$(ECO_NEGATIVE)/cpr_top.v: flow/eco/spoil_netlist.py $(ECO_EDIT)/cpr_top.v $(ECO_MAP)/map.json
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/spoil_netlist.py $(ECO_EDIT)/cpr_top.v $@ --map $(ECO_MAP)/map.json --function return_10_next --pin A2 --onto A1

.PHONY: eco-equivalence-negative
eco-equivalence-negative: $(ECO_NEGATIVE)/cpr_top.v $(ECO_SYNTH_NETLIST)
	$(call top_equivalence_differs,$(ECO_NEGATIVE)/run,$(ECO_TOP_FILES),$<,$(ECO_SYNTH)/stages,scan_out,cpr_partition)

# Routing of the touched nets and the flow's end steps
$(ECO_LAYOUT)/inputs.sha1: FORCE flow/eco/eco_route.tcl $(ECO_EDIT)/cpr_top.odb $(ECO_EDIT)/touched.tcl $(ECO_TOP_SDC) \
        $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS) $(ECO_ENV))

$(ECO_LAYOUT)/cpr_top.odb $(ECO_LAYOUT)/cpr_top.def $(ECO_LAYOUT)/cpr_top.v &: $(ECO_LAYOUT)/inputs.sha1
	$(call eco_session,eco,flow/eco/eco_route.tcl,$(ECO_EDIT)/cpr_top.odb,ECO_TOUCHED=$(ECO_EDIT)/touched.tcl)

$(ECO_LAYOUT)/cpr_top.gds.inputs.sha1: FORCE flow/gds.py $(ECO_LAYOUT)/cpr_top.def $(P)/final/cpr_partition.gds $(PARTITION_VIEW_LEF)
	$(call content_stamp,$@,$(stamp_inputs),$(call stream_gds,,cpr_top,))

$(ECO_LAYOUT)/cpr_top.gds: $(ECO_LAYOUT)/cpr_top.gds.inputs.sha1
	$(call stream_gds,$(ECO_LAYOUT)/cpr_top.def,cpr_top,$@,$(PARTITION_VIEW_LEF),$(P)/final/cpr_partition.gds) \
	    > $(T)/logs/eco_gds.log 2>&1 || { tail -n 20 $(T)/logs/eco_gds.log; exit 1; }
	@cat $(T)/logs/eco_gds.log

# Wires that the change moved, against the release's layout
$(ECO_LAYOUT)/wire_changes.txt: flow/eco/wire_changes.py $(T)/final/cpr_top.def $(ECO_LAYOUT)/cpr_top.def
	$(PYTHON) flow/eco/wire_changes.py $(T)/final/cpr_top.def $(ECO_LAYOUT)/cpr_top.def > $@
	@tail -n 1 $@

.PHONY: eco-map eco-edit eco-equivalence eco-route eco-layout
eco-map: $(ECO_MAP)/edits.tcl
eco-edit: $(ECO_EDIT)/cpr_top.odb
eco-equivalence: $(ECO_EQUIVALENCE)/proved
eco-route: $(ECO_LAYOUT)/cpr_top.odb
eco-layout: $(ECO_LAYOUT)/cpr_top.gds $(ECO_LAYOUT)/wire_changes.txt $(ECO_EQUIVALENCE)/proved $(ECO_DESIGN) \
        $(ECO_SYNTH_NETLIST)

# Slack before and after the change at the ends that it reaches, on sign-off's extraction of
# both layouts, in each mode at the slow and fast corners
ECO_TIMING := $(ECO)/timing
ECO_TIMING_RUNS := $(foreach layout,release eco,$(foreach mode,func shift,$(foreach corner,ss ff,$(layout)_$(mode)_$(corner))))
eco_timing_layout = $(if $(filter release,$(1)),$(T)/final/cpr_top.def,$(ECO_LAYOUT)/cpr_top.def)
eco_timing_sdc = $(if $(filter release,$(1)),$(TOP_SDC),$(ECO_TOP_SDC))

$(ECO_TIMING)/release.spef: $(T)/final/cpr_top.def
$(ECO_TIMING)/eco.spef: $(ECO_LAYOUT)/cpr_top.def
$(ECO_TIMING)/release.spef $(ECO_TIMING)/eco.spef: flow/view_parasitics.tcl $(TECH_SETUP) $(PARTITION_VIEW_LEF)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(filter %.def,$^) BLOCK_LEFS=$(PARTITION_VIEW_LEF) SPEF_OUT=$@ \
	    $(VIEW_EXTRACTOR) flow/view_parasitics.tcl > $(@:.spef=_parasitics.log) 2>&1 \
	    || { tail -n 20 $(@:.spef=_parasitics.log); rm -f $@; exit 1; }

# $(call eco_timing_rule,LAYOUT,MODE,CORNER)
define eco_timing_rule
$(ECO_TIMING)/$(1)_$(2)_$(3).tsv: flow/eco/eco_timing.tcl $(ECO_MAP)/map.json $(T_INPUTS) $(ECO_TOP_SDC) $(ECO_TIMING)/$(1).spef
	FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(T_BLOCKS) LEVEL=cpr_top DESIGN_IN=$(call eco_timing_layout,$(1)) \
	    SDC=$(call eco_timing_sdc,$(1)) SIGNOFF_MODE=$(2) CORNER=$(3) PARASITICS=$(ECO_TIMING)/$(1).spef \
	    ECO_MAP=$(ECO_MAP)/map.json REPORT=$$@ $(SIGNOFF_TIMER) flow/eco/eco_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	    || { tail -n 20 $$(@:.tsv=.log); rm -f $$@; exit 1; }
endef
$(foreach layout,release eco,$(foreach mode,func shift,$(foreach corner,ss ff,\
    $(eval $(call eco_timing_rule,$(layout),$(mode),$(corner))))))

$(ECO_TIMING)/slack.txt: flow/eco/slack_table.py $(addprefix $(ECO_TIMING)/,$(addsuffix .tsv,$(ECO_TIMING_RUNS)))
	$(PYTHON) flow/eco/slack_table.py --folder $(ECO_TIMING) > $@
	@grep "^worst" $@

.PHONY: eco-timing
eco-timing: $(ECO_TIMING)/slack.txt
