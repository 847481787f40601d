# Timing model of the routed block at one corner

set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
set view_corner $::env(VIEW_CORNER)
source flow/settings.tcl
read_db $::env(FLOW_FINAL).odb

# Load this corner alone
# With several corners in one session, every model would take the slow corner's clock-to-output.
set corners [list [string tolower $view_corner] $view_corner]
source flow/corners.tcl

# Time the block on its extracted wires, with its port budgets counting from the mean arrival of the tree
# The constraints are a copy without set_driving_cell, whose cell would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc $views/sdc/dba_func.sdc
read_spef $views/dba_top.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name dba_top_$view_corner -cell_name dba_top $views/dba_top_$view_corner.lib
