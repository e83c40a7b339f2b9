# Place-and-route tool for the flow stages in flow/
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit
