# Simulator (poppy) and power session (laypnr) commands of the window power in flow/power.mk

POWER_SEED ?= 1
POWER_BUILD_THREADS ?= 2
POWER_SESSION_THREADS ?= 2

# $(call power_rtl_run,FILE LIST,TOP,TIMESCALE,PLUSARGS): the bench on the RTL in poppy, one thread
power_rtl_run = poppy sim -f $(1) --top $(2) --timescale $(3) --seed $(POWER_SEED) --threads 1 $(4)

# $(call power_netlist_build,FILE LIST,HARNESS,TOP,TIMESCALE,FOLDER): the bench on the routed
# netlists as a Verilator-style model with the C++ harness, which writes SAIF. Its simulation runs
# on one thread, because more threads did not shorten the traced run. SAIF needs the nets whose
# names begin with an underscore, which the router's netlists are full of.
power_netlist_build = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore \
	-j $(POWER_BUILD_THREADS) --threads 1 --prefix Vbench --top-module $(3) --timescale $(4) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	-CFLAGS -O1 --Mdir $(5) -f $(1) $(2)

# $(call power_netlist_run,FOLDER,PLUSARGS): the model built above, from a random start state
power_netlist_run = $(1)/Vbench +verilator+seed+$(POWER_SEED) +verilator+rand+reset+2 $(2)

# One power session of the place-and-route tool
POWER_SESSION = $(PNR_TOOL) -no_init -no_splash -threads $(POWER_SESSION_THREADS) -exit
