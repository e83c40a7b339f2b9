# Commands of synthesis (gatesyn), equivalence (eqcheck) and simulation (poppy)

SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
EQUIVALENCE_BUDGET_S ?= 1800
EQUIVALENCE_THREADS ?= 4

SYNTH_LIBERTY = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS)
liberty_flags = $(foreach lib,$(1),--lib $(lib))

# $(call synthesize,TOP,FOLDER,SOURCES,SDC,SETTINGS)
# SETTINGS are more NAME=value words for tools/synth.tcl (SYNTH_BLACKBOXES, SYNTH_PARAMETERS,
# SYNTH_KEEP, SYNTH_RESETS, SYNTH_MACRO_LIBS).
define synthesize
@mkdir -p $(2)
env SIGNOFF_MODE=func TECH_DIR=$(TECH) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_MACRO_LIBS="$(TECH_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS)" \
	SYNTH_MACRO_LEFS="$(TECH_MACRO_LEFS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(5) \
	gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }
@grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log || true
endef

# $(call equivalence,TOP,FOLDER,SOURCES,NETLIST,STAGES,REMOVED OUTPUTS)
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with every input one level down.
define equivalence
@rm -rf $(2) && mkdir -p $(2)/in
gatesyn ref --top $(1) $(call liberty_flags,$(SYNTH_LIBERTY)) $(foreach port,$(6),--remove-port $(port)) \
	--findings $(2)/in/reference.findings -o $(2)/in/reference.v $(3) > $(2)/reference.log 2>&1 \
	|| { tail -n 20 $(2)/reference.log; exit 1; }
$(PYTHON) tools/eqcheck/drop_ports.py $(4) $(2)/in/netlist.v --top $(1) $(foreach port,$(6),--port $(port))
cp -r $(5) $(2)/in/stages
libs=$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s|@LIBERTY@|$${libs%, }|; s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|; s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	tools/eqcheck/$(1).yaml > $(2)/job.yaml
cd "$$(realpath $(2))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log; exit $$status
endef

# Simulator for the four-state and scan shift runs
SIMULATOR ?= poppy sim

PNR_TOOL ?= laypnr
PNR ?= $(PNR_TOOL) -no_init -no_splash -exit

# $(call database_netlist,DATABASE,NETLIST): a placed .odb or .def written out as Verilog
database_netlist = DESIGN_IN=$(1) NETLIST_OUT=$(2) $(PNR) tools/db_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
