# Commands of the equivalence checker (eqcheck) for the top's metal-only change

# $(call top_equivalence_job,FOLDER,SOURCES,NETLIST,STAGES,REMOVED OUTPUTS,BLACK BOXES)
# The reference is the RTL with the partitions as boxes. Registers are free in mode replace, so
# the spare flops that hold the new bits are matched to their RTL registers by what they do, not
# by name. The stages of the patched synthesis guide the search even though the checker leaves
# their ladder out (it finds the partition defined nowhere in them): without them the 900 MHz
# proof ended with no answer after 200 s, with them it passed in 13 s. The exit code is left in
# FOLDER/status and the time in FOLDER/seconds.
define top_equivalence_job
@rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top cpr_top $(call liberty_flags,$(SYNTH_LIBERTY)) $(foreach box,$(6),--blackbox $(box)) \
	$(foreach port,$(5),--remove-port $(port)) --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(2) \
	> $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
$(PYTHON) tools/eqcheck/drop_ports.py $(3) $(1)/in/netlist.v --top cpr_top $(foreach port,$(5),--port $(port))
cp -r $(4) $(1)/in/stages
libs=$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s|@LIBERTY@|$${libs%, }|; s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|; s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	tools/eqcheck/cpr_top.yaml > $(1)/job.yaml
cd "$$(realpath $(1))" && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; \
	echo $$(( $$(date +%s) - start )) > seconds; grep -h "Verdict" run.log || true
endef

# Passes on a proof alone (exit 0); a difference, no answer or a fault of the run stops make.
define top_equivalence
$(call top_equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6))
@echo "equivalence: exit $$(cat $(1)/status) after $$(cat $(1)/seconds) s"; exit $$(cat $(1)/status)
endef

# Passes only where the checker shows a difference (exit 1), for a netlist that was spoiled on purpose.
define top_equivalence_differs
$(call top_equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6))
@status=$$(cat $(1)/status); echo "equivalence of a spoiled netlist: exit $$status after $$(cat $(1)/seconds) s"; \
	test "$$status" = 1 || { echo "the checker did not show the spoiled netlist to differ"; exit 1; }
endef
