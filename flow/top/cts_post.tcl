# Port budgets against the built tree, then timing repair
# The SDC counts the port delays from the mean clock arrival, which exists
# only now, so it is read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
