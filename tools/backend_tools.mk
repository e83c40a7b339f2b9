# Place-and-route tool for the flow stages in flow/
PNR_TOOL ?= laypnr
# Settings of the tool's own that flow/repair.tcl reads before any repair
PNR_REPAIR_SETTINGS ?= tools/repair_settings.tcl
PNR = PNR_REPAIR_SETTINGS=$(PNR_REPAIR_SETTINGS) $(PNR_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit
