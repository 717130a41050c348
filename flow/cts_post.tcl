# After the tree: scan enable buffered, then repair against budgets that count from the built tree

# Scan enable is a constant in the functional constraints, so placement left its thousands of loads on
# the port. It is buffered here, with placement parasitics, because repair at global route would
# reroute every new branch and took many minutes.
set_wire_rc -clock -layer M5
set ::env(ZLS_SDC_FILE) $::env(ZLS_REPAIR_SDC_FILE)
read_sdc $::env(ZLS_SDC_FILE)
estimate_parasitics -placement
repair_design_helper

# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(ZLS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# insertion delay and skew of the built tree
report_clock_latency -include_internal_latency
report_clock_skew
