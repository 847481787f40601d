# Hand-off constraints on the block's timing model

foreach name {HANDOFF_VIEWS HANDOFF_CORNER HANDOFF_MODE HANDOFF_SDC HANDOFF_WORK FLOW_PLATFORM FLOW_HOME} {
    if {![info exists ::env($name)]} { puts "handoff_model: FAIL $name is not set"; exit 1 }
}
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
set model $views/dba_top_$corner.lib
foreach file [list $model $views/dba_top.lef $sdc $::env(FLOW_PLATFORM)/asap7_tech_m7.lef] {
    if {![file exists $file]} { puts "handoff_model: FAIL $file is missing"; exit 1 }
}
source checks/port_groups.tcl
puts "handoff_model: mode $mode, corner $corner, model $model, constraints $sdc"

# Read the abstract and the model, and the cells that the constraints name as drivers
read_lef $::env(FLOW_PLATFORM)/asap7_tech_m7.lef
read_lef $views/dba_top.lef
read_liberty $model
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz

# Write a top with the block as its only instance, port for port
set master [[ord::get_db] findMaster dba_top]
if {$master eq "NULL"} { puts "handoff_model: FAIL the abstract has no dba_top"; exit 1 }
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict lappend buses $name $bit
    dict set directions $name [string tolower [$mterm getIoType]]
}
file mkdir $work
set wrapper [open $work/dba_top_context.v w]
puts $wrapper "module dba_top_context ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[lindex $bits 0] < 0 ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  dba_top u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/dba_top_context.v
link_design dba_top_context

# Read the constraints, whose warnings the log check counts between these two lines
puts "handoff_model: reading $sdc"
read_sdc $sdc
puts "handoff_model: read $sdc"

# Time the model once, apart from the reading, so that warnings of the timing update show on their own
puts "handoff_model: timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff_model: timed"

# Look for ports and endpoints left without constraints
puts "handoff_model: checking the constraints"
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops
puts "handoff_model: checked the constraints"

# Report the worst slack of each port group
report_port_groups handoff_slack $mode
puts "handoff_model: done"
