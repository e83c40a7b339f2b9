# Simulator command of the register activity run in flow/power/gating_monitor.mk

GATING_SEED ?= 1

# $(call gating_simulator_run,FILE LIST,TOPS,PLUSARGS): the bench in poppy, one thread, with
# the monitor as a second top when TOPS names it
gating_simulator_run = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --timescale 1ns/1ps \
	--seed $(GATING_SEED) --threads 1 $(3)
