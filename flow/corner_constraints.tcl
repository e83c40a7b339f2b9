# Constraints of one corner on a routed layout and its extraction, written out for the
# post-route repair, which times each corner in a mode of its own. It runs in sign-off's timer,
# so that the port budgets take the reference register that sign-off takes.

set ::clock_tree_built 1
source flow/setup.tcl

# The port budgets take their reference register when the constraints are read, so they are read
# again once the extraction is loaded.
read_spef $::env(CORNER_PARASITICS)
read_constraints $::env(SDC)
write_sdc -digits 6 $::env(CONSTRAINTS_OUT)
