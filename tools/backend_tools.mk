# Place-and-route tool for the flow stages in flow/
PNR_TOOL ?= laypnr
# Settings of the tool's own that flow/repair.tcl reads before any repair
PNR_REPAIR_SETTINGS ?= tools/repair_settings.tcl
# Settings of the tool's own for global placement, read where a session names a placer seed
PNR_PLACEMENT_SETTINGS ?= tools/placement_settings.tcl
# Settings of the tool's own for a tree whose level sets its leaves
PNR_CLOCK_TREE_SETTINGS ?= tools/clock_tree_settings.tcl
PNR = PNR_REPAIR_SETTINGS=$(PNR_REPAIR_SETTINGS) $(PNR_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit
