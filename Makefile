# Baikonur-CPR build from a clean checkout: technology set-up, synthesis, equivalence and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# Speed grade, by dsp_clk in MHz. Each grade builds in a folder of its own from the same sources,
# with its own design description and sign-off configuration. The constraints and the flow's
# settings read the grade from CPR_GRADE.
GRADE ?= 800
GRADES := 800 900
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,_$(GRADE))
export CPR_GRADE := $(GRADE)

BUILD := build$(if $(GRADE_SUFFIX),/grade$(GRADE_SUFFIX))
TECH := build/tech
PARTITION_CONFIG := signoff/cpr_partition$(GRADE_SUFFIX).toml
TOP_CONFIG := signoff/cpr_top$(GRADE_SUFFIX).toml
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_RUNS := $(BUILD)/signoff_runs

# A stage reruns when the content of its inputs changes, not their dates: its stamp file is
# rewritten only when the hash of the inputs and settings differs from the last run.
# The line is marked '+' so that make -n and make -q compare the hashes too. A dry run keeps the
# stamp that it replaces, and a later run whose hash is that of the kept stamp puts it back with
# its date, so a dry run with other settings causes no rerun. A missing input (under make -n, one
# not built yet) hashes as its error message, so the stage shows as to be made.
# $(call content_stamp,STAMP,FILES,SETTINGS)
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
define content_stamp
+@mkdir -p $(dir $(1)) && { printf '%s\n' '$(strip $(3))'; sha1sum $(2) 2>&1 < /dev/null; } | sha1sum > $(1).new; \
	if cmp -s $(1).new $(1).kept; then mv $(1).kept $(1); rm $(1).new; \
	elif cmp -s $(1).new $(1); then rm $(1).new; \
	else $(if $(dry_run),[ -e $(1).kept ] || cp -p $(1) $(1).kept 2> /dev/null;) mv $(1).new $(1); fi; \
	$(if $(dry_run),,rm -f $(1).kept)
endef

# The files a stamp hashes are its own prerequisites.
stamp_inputs = $(filter-out FORCE,$^)

json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)

include tools/tools.mk

.PHONY: all tech check-tech synth synth-partition synth-top synth-lanes3 check-synth \
	equivalence-partition bench bench-copy bench-partition bench-top early-partition early-top ci clean FORCE

all: synth

# Technology set-up
TECH_STAMP := $(TECH)/inputs.sha1

$(TECH_STAMP): FORCE
	$(call content_stamp,$@,flow/tech/derive_cells.py,$(FLOW_HOME))

$(TECH)/tech.mk: $(TECH_STAMP)
	$(PYTHON) flow/tech/derive_cells.py --out $(TECH)

include $(TECH)/tech.mk

tech: $(TECH)/tech.mk check-tech

# The checker must reject an SLVT master and an unlisted one, and pass a clean netlist.
check-tech: $(TECH)/tech.mk
	@mkdir -p $(TECH)/selftest
	@printf '%s\n' 'module bad (input a, output y, output z);' \
		'  INVx1_ASAP7_75t_SL u_slvt (.A(a), .Y(y));' \
		'  INVx1_ASAP7_75t_R u_rvt (.A(a), .Y(z));' \
		'endmodule' > $(TECH)/selftest/bad_slvt.v
	@printf '%s\n' 'module bad (input a, output y);' \
		'  DFFHQx4_ASAP7_75t_R u_flop (.CLK(a), .D(a), .Q(y));' \
		'endmodule' > $(TECH)/selftest/bad_master.v
	@printf '%s\n' 'module good (input a, output y, output z);' \
		'  INVx1_ASAP7_75t_L u_lvt (.A(a), .Y(y));' \
		'  BUFx2_ASAP7_75t_R u_rvt (.A(a), .Y(z));' \
		'endmodule' > $(TECH)/selftest/good.v
	@for bad in bad_slvt bad_master; do \
		if $(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_cells.txt $(TECH)/selftest/$$bad.v; \
		then echo "check-tech: $$bad.v was not rejected"; exit 1; fi; done
	$(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_cells.txt $(TECH)/selftest/good.v

# Synthesis of the partition
PARTITION_DESIGN := designs/cpr_partition$(GRADE_SUFFIX).json
PARTITION_FILES := $(call json_list,$(PARTITION_DESIGN),["files"])
PARTITION_SDC := constraints/cpr_partition.sdc
PARTITION_UNITS := cpr_framer cpr_pilot_wait cpr_coarse_derotator cpr_fine_tracker cpr_final_corrector
PARTITION_SYNTH := $(BUILD)/cpr_partition/synth
PARTITION_NETLIST := $(PARTITION_SYNTH)/cpr_partition.v
PARTITION_SETTINGS := SYNTH_KEEP="$(PARTITION_UNITS)" SYNTH_RESETS=dsp_rst_n
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk $(TECH)/tech.mk $(TECH)/synth_dont_use.txt flow/tech/vt_mix.py

$(PARTITION_SYNTH)/inputs.sha1: FORCE
	$(call content_stamp,$@,$(PARTITION_FILES) $(PARTITION_SDC) $(SYNTH_INPUTS),$(PARTITION_SETTINGS) GRADE=$(GRADE) $(SYNTH_THREADS) $(SYNTH_EFFORT))

$(PARTITION_NETLIST): $(PARTITION_SYNTH)/inputs.sha1
	$(call synthesize,cpr_partition,$(@D),$(PARTITION_FILES),$(PARTITION_SDC),$(PARTITION_SETTINGS))
	cp $(PARTITION_SDC) $(@D)/cpr_partition.sdc
	$(PYTHON) flow/tech/vt_mix.py --by-unit --json $(@D)/vt_mix.json $@ | tee $(@D)/vt_mix.txt

synth-partition: $(PARTITION_NETLIST)

# Trial at three lanes, for the cell count alone
LANES3_SYNTH := $(BUILD)/cpr_partition/synth_lanes3

$(LANES3_SYNTH)/inputs.sha1: FORCE
	$(call content_stamp,$@,$(PARTITION_FILES) $(PARTITION_SDC) $(SYNTH_INPUTS),LANES=3 $(PARTITION_SETTINGS))

$(LANES3_SYNTH)/cpr_partition.v: $(LANES3_SYNTH)/inputs.sha1
	$(call synthesize,cpr_partition,$(@D),$(PARTITION_FILES),$(PARTITION_SDC),$(PARTITION_SETTINGS) SYNTH_PARAMETERS=LANES=3)

# Synthesis of the top, with the partition as a hardened block
TOP_DESIGN := designs/cpr_top$(GRADE_SUFFIX).json
TOP_FILES := $(call json_list,$(TOP_DESIGN),["files"])
TOP_SDC := constraints/cpr_top.sdc
TOP_SYNTH := $(BUILD)/cpr_top/synth
TOP_NETLIST := $(TOP_SYNTH)/cpr_top.v
PARTITION_LIB_SS ?= $(BUILD)/cpr_partition/abstract/cpr_partition_ss.lib
# The top is synthesized against the routed partition's timing view, which is built first, so
# that a clean build and a later make see the same inputs.
PARTITION_LIB_USED := $(PARTITION_LIB_SS)
TOP_SETTINGS := SYNTH_BLACKBOXES=cpr_partition SYNTH_MACRO_LIBS="$(TECH_MACRO_LIBS) $(PARTITION_LIB_USED)"

# Back-end stages, which read one constraint file per level and name the mode in SIGNOFF_MODE
PARTITION_SDC_func := $(PARTITION_SDC)
PARTITION_SDC_shift := $(PARTITION_SDC)
TOP_SDC_func := $(TOP_SDC)
TOP_SDC_shift := $(TOP_SDC)

# The top-level testbench as the designs' bench runs it. The testbench is locked as it was before
# STATUS bit 10, so its copy in the build takes the patch that reads bit 10, and the reference
# model writes the cases beside it. Both grades share the copy.
BENCH_COPY := build/bench
BENCH_COPY_READY := $(BENCH_COPY)/ready
# What the bench steps wait for. CI makes the copy once and clears this, so that its steps, which
# run side by side, never write the copy at once.
BENCH_COPY_NEED ?= $(BENCH_COPY_READY)
BENCH_PATCH := tb/cpr_top_tb_status.patch
MODEL_FILES := $(sort $(wildcard model/*.py))

$(BENCH_COPY)/inputs.sha1: FORCE
	$(call content_stamp,$@,tb/cpr_top_tb.sv $(BENCH_PATCH) $(MODEL_FILES),)

$(BENCH_COPY_READY): $(BENCH_COPY)/inputs.sha1
	@rm -rf $(BENCH_COPY)/tb $(BENCH_COPY)/cases && mkdir -p $(BENCH_COPY)/tb
	cp tb/cpr_top_tb.sv $(BENCH_COPY)/tb/
	patch -s -p1 -d $(BENCH_COPY) < $(BENCH_PATCH)
	$(PYTHON) model/gen_cases.py --out $(BENCH_COPY)/cases > $(BENCH_COPY)/gen_cases.log 2>&1 \
	    || { tail -n 20 $(BENCH_COPY)/gen_cases.log; exit 1; }
	@touch $@

bench-copy: $(BENCH_COPY_READY)

-include flow/backend.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/grade.mk

$(TOP_SYNTH)/inputs.sha1: FORCE $(PARTITION_LIB_USED)
	$(call content_stamp,$@,$(TOP_FILES) $(TOP_SDC) $(SYNTH_INPUTS) $(PARTITION_LIB_USED),$(TOP_SETTINGS) GRADE=$(GRADE) $(SYNTH_THREADS) $(SYNTH_EFFORT))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha1
	$(call synthesize,cpr_top,$(@D),$(TOP_FILES),$(TOP_SDC),$(TOP_SETTINGS))
	cp $(TOP_SDC) $(@D)/cpr_top.sdc
	$(PYTHON) flow/tech/vt_mix.py --json $(@D)/vt_mix.json $@ | tee $(@D)/vt_mix.txt

synth-top: $(TOP_NETLIST)

# The top at three lanes has no partition timing views, since their pins are wider.
TOP_LANES3_SYNTH := $(BUILD)/cpr_top/synth_lanes3
TOP_LANES3_SETTINGS := SYNTH_BLACKBOXES=cpr_partition SYNTH_PARAMETERS=LANES=3

$(TOP_LANES3_SYNTH)/inputs.sha1: FORCE
	$(call content_stamp,$@,$(TOP_FILES) $(TOP_SDC) $(SYNTH_INPUTS),$(TOP_LANES3_SETTINGS))

$(TOP_LANES3_SYNTH)/cpr_top.v: $(TOP_LANES3_SYNTH)/inputs.sha1
	$(call synthesize,cpr_top,$(@D),$(TOP_FILES),$(TOP_SDC),$(TOP_LANES3_SETTINGS))

synth-lanes3: $(LANES3_SYNTH)/cpr_partition.v $(TOP_LANES3_SYNTH)/cpr_top.v

synth: synth-partition synth-top check-synth

check-synth: $(PARTITION_NETLIST) $(TOP_NETLIST) check-tech
	$(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_cpr_partition.txt $(PARTITION_NETLIST)
	$(PYTHON) flow/tech/check_no_slvt.py --allowed $(TECH)/allowed_cpr_top.txt $(TOP_NETLIST)

# Equivalence of the partition's netlist after global placement, or the synthesized one where
# the back-end stages are absent
PARTITION_PLACED_DB ?= $(if $(wildcard flow/backend.mk),$(BUILD)/cpr_partition/place_global/cpr_partition.odb)
EQUIVALENCE_NETLIST := $(if $(PARTITION_PLACED_DB),$(PARTITION_PLACED_DB:.odb=.v),$(PARTITION_NETLIST))
EQUIVALENCE_DIR := $(BUILD)/cpr_partition/equivalence

ifneq ($(PARTITION_PLACED_DB),)
$(PARTITION_PLACED_DB:.odb=.inputs.sha1): FORCE $(PARTITION_PLACED_DB) tools/db_netlist.tcl
	$(call content_stamp,$@,$(stamp_inputs),$(PNR))

$(PARTITION_PLACED_DB:.odb=.v): $(PARTITION_PLACED_DB:.odb=.inputs.sha1)
	$(call database_netlist,$(PARTITION_PLACED_DB),$@)
endif

equivalence-partition: $(EQUIVALENCE_NETLIST) $(PARTITION_NETLIST)
	$(call equivalence,cpr_partition,$(EQUIVALENCE_DIR),$(PARTITION_FILES),$(EQUIVALENCE_NETLIST),$(PARTITION_SYNTH)/stages,scan_out)

# Function sign-off of both levels, from the sources alone: lock, design, bench, coverage
# and mutants
bench: bench-partition bench-top

bench-partition: $(BENCH_COPY_NEED)
	$(SIGNOFF) run $(PARTITION_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/cpr_partition_bench

bench-top: $(BENCH_COPY_NEED)
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/cpr_top_bench

# Early sign-off: the partition on its placed DEF, or on the synthesized netlist where the
# back-end stages are absent; the top on its synthesized netlist.
PARTITION_EARLY_INPUT := $(if $(PARTITION_PLACED_DB),$(PARTITION_PLACED_DB:.odb=.def),$(PARTITION_NETLIST))

ifneq ($(PARTITION_PLACED_DB),)
$(PARTITION_PLACED_DB:.odb=.def): $(PARTITION_PLACED_DB) ;
endif

early-partition: $(PARTITION_EARLY_INPUT) $(BENCH_COPY_NEED)
	$(SIGNOFF) run $(PARTITION_CONFIG) --early $< --out $(SIGNOFF_RUNS)/cpr_partition_early

early-top: $(TOP_NETLIST) partition-views $(BENCH_COPY_NEED)
	$(SIGNOFF) run $(TOP_CONFIG) --early $< --out $(SIGNOFF_RUNS)/cpr_top_early

# Continuous integration
BACKEND_CI_TARGETS ?= $(if $(wildcard flow/backend.mk),ci-partition-gpl check-floorplan-negative)

CI_STEPS = bench-top check-synth $(BACKEND_CI_TARGETS) equivalence-partition \
	early-partition early-top $(if $(wildcard flow/grade.mk),ci-grade)

# The partition's function sign-off runs beside the other steps, which leave most cores idle, to
# keep CI within 20 minutes; its log follows theirs.
CI_SIDE_STEP = bench-partition
CI_SIDE_LOG = $(SIGNOFF_RUNS)/ci_$(CI_SIDE_STEP).log

# Each step runs even when an earlier one failed, and the last line counts them. The bench copy
# is made first, and the steps run without the rule that writes it.
ci: $(BENCH_COPY_READY)
	@mkdir -p $(SIGNOFF_RUNS); passed=0; failed=0; \
	$(MAKE) --no-print-directory BENCH_COPY_NEED= $(CI_SIDE_STEP) > $(CI_SIDE_LOG) 2>&1 & side=$$!; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory BENCH_COPY_NEED= $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	if wait $$side; then status=passed; passed=$$((passed + 1)); else status=FAILED; failed=$$((failed + 1)); fi; \
	cat $(CI_SIDE_LOG); echo "ci: $(CI_SIDE_STEP) $$status"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/tech $(BUILD)/cpr_partition/synth $(BUILD)/cpr_partition/synth_lanes3 \
		$(BUILD)/cpr_partition/equivalence $(BUILD)/cpr_top/synth $(BUILD)/cpr_top/synth_lanes3 $(SIGNOFF_RUNS)

FORCE:
