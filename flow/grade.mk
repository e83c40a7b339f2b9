# Speed grades: design descriptions of the faster grade, and setup slack by path group

GRADE_DESIGNS := designs/cpr_partition_900.json designs/cpr_top_900.json

# The 900 MHz descriptions follow the 800 MHz ones but for the clocks (committed, made here)
.PHONY: grade-designs check-grade-designs path-groups
grade-designs:
	$(PYTHON) flow/grade/grade_design.py designs/cpr_partition.json --grade 900 --out designs/cpr_partition_900.json
	$(PYTHON) flow/grade/grade_design.py designs/cpr_top.json --grade 900 --out designs/cpr_top_900.json

check-grade-designs:
	$(PYTHON) flow/grade/grade_design.py designs/cpr_partition.json --grade 900 --check designs/cpr_partition_900.json
	$(PYTHON) flow/grade/grade_design.py designs/cpr_top.json --grade 900 --check designs/cpr_top_900.json
	@mkdir -p $(BUILD)/negative
	@sed 's/"period_ns": 1.111/"period_ns": 1.25/' designs/cpr_top_900.json > $(BUILD)/negative/cpr_top_900.json
	@if $(PYTHON) flow/grade/grade_design.py designs/cpr_top.json --grade 900 --check $(BUILD)/negative/cpr_top_900.json; then \
	    echo "grade_design passed a description with the wrong period"; exit 1; \
	else echo "grade_design rejected a description with the wrong period, as it must"; fi

# Setup slack at the slow corner by path group, with the 20 worst endpoints, after a stage
# (PATH_GROUP_STAGE, the tree by default)
PATH_GROUP_STAGE ?= cts

$(P)/reports/path_groups_$(PATH_GROUP_STAGE).inputs.sha1: FORCE flow/grade/path_groups.tcl \
        $(P)/$(PATH_GROUP_STAGE)/cpr_partition.odb $(P_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(P)/reports/path_groups_$(PATH_GROUP_STAGE).txt: $(P)/reports/path_groups_$(PATH_GROUP_STAGE).inputs.sha1
	$(call flow_session,cpr_partition,path_groups_$(PATH_GROUP_STAGE),flow/grade/path_groups.tcl,$(P)/$(PATH_GROUP_STAGE)/cpr_partition.odb,$(PARTITION_CONSTRAINTS),STAGE_NAME=$(PATH_GROUP_STAGE) REPORT=$@)
	@cat $@

$(T)/reports/path_groups_$(PATH_GROUP_STAGE).inputs.sha1: FORCE flow/grade/path_groups.tcl \
        $(T)/$(PATH_GROUP_STAGE)/cpr_top.odb $(T_INPUTS)
	$(call content_stamp,$@,$(stamp_inputs),$(FLOW_SETTINGS))

$(T)/reports/path_groups_$(PATH_GROUP_STAGE).txt: $(T)/reports/path_groups_$(PATH_GROUP_STAGE).inputs.sha1
	$(call flow_session,cpr_top,path_groups_$(PATH_GROUP_STAGE),flow/grade/path_groups.tcl,$(T)/$(PATH_GROUP_STAGE)/cpr_top.odb,$(TOP_CONSTRAINTS),$(T_BLOCKS) STAGE_NAME=$(PATH_GROUP_STAGE) REPORT=$@)
	@cat $@

path-groups: $(P)/reports/path_groups_$(PATH_GROUP_STAGE).txt $(T)/reports/path_groups_$(PATH_GROUP_STAGE).txt

# Continuous integration of the 900 MHz grade: its descriptions, the bench of both levels at its
# period, and the partition through global placement with its constraints
.PHONY: ci-grade bench-grade
ci-grade: check-grade-designs
	$(MAKE) --no-print-directory GRADE=900 bench-grade ci-partition-gpl

bench-grade: $(BENCH_COPY_NEED)
	$(SIGNOFF) run $(PARTITION_CONFIG) --only lock,design,bench --out $(SIGNOFF_RUNS)/cpr_partition_bench
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench --out $(SIGNOFF_RUNS)/cpr_top_bench

# Threshold voltage shares after the same stage
$(P)/reports/vt_$(PATH_GROUP_STAGE).inputs.sha1: FORCE flow/tech/vt_mix.py tools/db_netlist.tcl \
        $(P)/$(PATH_GROUP_STAGE)/cpr_partition.odb
	$(call content_stamp,$@,$(stamp_inputs),$(PNR))

$(P)/reports/vt_$(PATH_GROUP_STAGE).txt: $(P)/reports/vt_$(PATH_GROUP_STAGE).inputs.sha1
	$(call database_netlist,$(P)/$(PATH_GROUP_STAGE)/cpr_partition.odb,$(P)/reports/$(PATH_GROUP_STAGE).v)
	$(PYTHON) flow/tech/vt_mix.py --by-unit $(P)/reports/$(PATH_GROUP_STAGE).v > $@ || { cat $@; exit 1; }
	@cat $@

$(T)/reports/vt_$(PATH_GROUP_STAGE).inputs.sha1: FORCE flow/tech/vt_mix.py tools/db_netlist.tcl \
        $(T)/$(PATH_GROUP_STAGE)/cpr_top.odb
	$(call content_stamp,$@,$(stamp_inputs),$(PNR))

$(T)/reports/vt_$(PATH_GROUP_STAGE).txt: $(T)/reports/vt_$(PATH_GROUP_STAGE).inputs.sha1
	$(call database_netlist,$(T)/$(PATH_GROUP_STAGE)/cpr_top.odb,$(T)/reports/$(PATH_GROUP_STAGE).v)
	$(PYTHON) flow/tech/vt_mix.py $(T)/reports/$(PATH_GROUP_STAGE).v > $@ || { cat $@; exit 1; }
	@cat $@

path-groups: $(P)/reports/vt_$(PATH_GROUP_STAGE).txt $(T)/reports/vt_$(PATH_GROUP_STAGE).txt
