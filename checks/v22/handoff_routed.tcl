# Port group slack of the routed release 2.2 block under its own constraints

foreach name {HANDOFF_VIEWS HANDOFF_CORNER HANDOFF_MODE FLOW_FINAL} {
    if {![info exists ::env($name)]} { puts "handoff_routed: FAIL $name is not set"; exit 1 }
}
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
foreach file [list $::env(FLOW_FINAL).odb $views/dba_top.spef [dict get {func sdc/dba_func.sdc shift sdc/dba_shift.sdc} $mode]] {
    if {![file exists $file]} { puts "handoff_routed: FAIL $file is missing"; exit 1 }
}
source flow/v22/settings.tcl
source checks/port_groups.tcl
puts "handoff_routed: mode $mode, corner $corner, layout $::env(FLOW_FINAL).odb"
read_db $::env(FLOW_FINAL).odb

# Time one corner a session, on the extracted wires, as the sign-off timing does
# The parasitics come before the constraints, so that the reference registers are chosen on the
# extracted tree, and again after them, because a load set later is timed wrongly until then.
set corners [list [string tolower $corner] $corner]
source flow/v22/corners.tcl
set ::clock_tree_built 1
read_spef $views/dba_top.spef
read_sdc [dict get {func sdc/dba_func.sdc shift sdc/dba_shift.sdc} $mode]
read_spef $views/dba_top.spef

# Report the worst slack of each port group
report_port_groups handoff_slack $mode
puts "handoff_routed: done"
