# Simulator and timer commands of the own checks in flow/checks.mk

FOUR_STATE_SEED ?= 1
CHECK_TIMER_TOOL ?= laypnr

# $(call four_state_run,FILE LIST,MORE ARGUMENTS): the four-state bench in poppy, which starts
# every register at X and exits 1 on $error
four_state_run = poppy sim -f $(1) --top four_state_tb --seed $(FOUR_STATE_SEED) $(2)

# The kit's cell models carry specify blocks, which the netlist run leaves out.
FOUR_STATE_NETLIST_OPTIONS = -nospecify

# Flat timing, one mode and corner a session, one thread each
FLAT_TIMER = $(CHECK_TIMER_TOOL) -no_init -no_splash -threads 1 -exit

# Clock tree figures, in the same timer
CLOCK_TREE_TIMER = $(FLAT_TIMER)

# Partition views against flat timing, in the same timer
VIEW_TIMER = $(FLAT_TIMER)

# $(call bench_simulator_run,FILE LIST,TOP,TIMESCALE,PLUSARGS): the top-level testbench in poppy,
# one thread, which compiles and runs in one call
BENCH_SEED ?= 1
bench_simulator_run = poppy sim -f $(1) --top $(2) --timescale $(3) --seed $(BENCH_SEED) --threads 1 $(4)

# Scan shift and capture benches in poppy, four states and one thread, on the netlist with the
# kit's cell models and no specify blocks. flow/checks/scan_shift.py and scan_capture.py fill in
# {files} and {top} and add their plusargs. -Werror fails a module declared twice, which poppy
# would otherwise take from the last file with a warning.
SCAN_SEED ?= 1
SCAN_SIMULATOR = poppy sim -f {files} --top {top} --seed $(SCAN_SEED) --threads 1 -nospecify -Werror
