# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(SPU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup only at this stage. The register tree still arrives 250 to 650 ps after the
# slices' clock pins, so hold at the input ports cannot be met by buffering alone.
repair_timing -setup -setup_margin 0 -repair_tns 20
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min
report_worst_slack -max
