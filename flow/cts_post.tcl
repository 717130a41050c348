# After the tree: port budgets count from the built tree, so the constraints are read again before repair

set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
