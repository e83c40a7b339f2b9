# Register activity by group over the workload's steady window, and the gating table.
# make -f flow/power/gating_monitor.mk GATING_OUT=DIR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/gating_tools.mk

PYTHON ?= python3
GATING_OUT ?= build/power/gating
GATING_DESIGN := designs/cpr_top.json
GATING_TEST := +test=workload

gating_json = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
GATING_RTL := $(call gating_json,$(GATING_DESIGN),["files"])
GATING_BENCH := $(call gating_json,$(GATING_DESIGN),["bench"]["files"])
GATING_MODELS := rtl/models/ICGx1_ASAP7_75t_R.v $(wildcard rtl/models/fake*.v)
GATING_SOURCES := $(GATING_RTL) $(GATING_MODELS) $(GATING_BENCH)

.PHONY: gating
gating: $(GATING_OUT)/gating_table.txt

# Groups and monitor
$(GATING_OUT)/groups.json: $(GATING_DESIGN) $(GATING_RTL) $(GATING_MODELS) flow/power/gating_monitor.py
	$(PYTHON) flow/power/gating_monitor.py --design $(GATING_DESIGN) --out $(@D)

$(GATING_OUT)/gating_monitor.sv: $(GATING_OUT)/groups.json

# Bench alone, for its steady window
$(GATING_OUT)/bench.f: $(GATING_DESIGN) flow/power/gating_monitor.mk
	@mkdir -p $(@D)
	printf '%s\n' $(GATING_SOURCES) > $@

$(GATING_OUT)/bench.log: $(GATING_OUT)/bench.f $(GATING_SOURCES)
	$(call gating_simulator_run,$<,cpr_top_tb,$(GATING_TEST)) > $@ 2>&1 || { tail -n 20 $@; exit 1; }

# Bench with the monitor in that window
$(GATING_OUT)/monitor.f: $(GATING_OUT)/bench.f $(GATING_OUT)/gating_monitor.sv
	cat $< > $@
	echo $(GATING_OUT)/gating_monitor.sv >> $@

$(GATING_OUT)/monitor.log: $(GATING_OUT)/monitor.f $(GATING_OUT)/bench.log
	start=$$(sed -n 's/^FIGURE steady_start_ns //p' $(GATING_OUT)/bench.log); \
	end=$$(sed -n 's/^FIGURE steady_end_ns //p' $(GATING_OUT)/bench.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "gating: no steady window in the bench log"; exit 1; fi; \
	$(call gating_simulator_run,$<,cpr_top_tb gating_monitor,$(GATING_TEST) +gating_start_ns=$$start +gating_end_ns=$$end) \
		> $@ 2>&1 || { tail -n 20 $@; exit 1; }

# Table
$(GATING_OUT)/gating_table.txt: $(GATING_OUT)/monitor.log $(GATING_OUT)/groups.json flow/power/gating_table.py
	$(PYTHON) flow/power/gating_table.py --groups $(GATING_OUT)/groups.json --bench-log $(GATING_OUT)/bench.log \
		--monitor-log $(GATING_OUT)/monitor.log --json $(GATING_OUT)/gating_table.json > $@
	tail -n 1 $@
