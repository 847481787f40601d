# Clock arrival at the port registers of release 2.2

source flow/v22/settings.tcl
foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER} {
    if {![info exists ::env($name)]} { puts "port_clock: FAIL, $name is not set"; exit 1 }
}
set corner_name $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {[lsearch {SS TT FF} $corner_name] < 0} { puts "port_clock: FAIL, unknown corner $corner_name"; exit 1 }
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) [dict get {func sdc/dba_func.sdc shift sdc/dba_shift.sdc} $mode]] {
    if {![file exists $file]} { puts "port_clock: FAIL, $file is missing"; exit 1 }
}

# Read the layout
set tech $::env(FLOW_PLATFORM)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $tech/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# Time one corner a session, as the sign-off timing does
set corners [list [string tolower $corner_name] $corner_name]
source flow/v22/corners.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [dict get {func sdc/dba_func.sdc shift sdc/dba_shift.sdc} $mode]

# Plant a fault for the check's own test: CHECK_PLANT_DELAYS delay cells in front of one port
# register's clock pin
if {[info exists ::env(CHECK_PLANT_DELAYS)]} {
    set victim [lindex [get_pins -of_objects [get_cells -of_objects [get_fanout -flat -endpoints_only \
        -from [get_ports req0_valid]]] -filter "is_register_clock"] 0]
    for {set index 0} {$index < $::env(CHECK_PLANT_DELAYS)} {incr index} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $victim] -buffer_name planted_delay -net_name planted_clock
    }
    puts "port_clock: planted $::env(CHECK_PLANT_DELAYS) delay cells in front of [get_full_name $victim]"
}

# Find the registers that a port reaches or is reached from
proc port_register_clocks {ports direction} {
    set clock_pins {}
    foreach port $ports {
        if {$direction eq "in"} {
            set ends [get_fanout -flat -endpoints_only -from $port]
        } else {
            set ends [get_fanin -flat -startpoints_only -to $port]
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
                dict set clock_pins [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $clock_pins]
}

proc arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $value]} {
        puts "port_clock: FAIL, no clock arrival at $pin_name"
        exit 1
    }
    return $value
}

proc summary {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# Group the port registers by interface
foreach name {request_inputs request_outputs map_inputs map_outputs bus_inputs bus_outputs} {
    if {![info exists $name]} { puts "port_clock: FAIL, the constraints define no $name"; exit 1 }
}
set groups [list \
    core_clk request in $request_inputs \
    core_clk request out $request_outputs \
    core_clk map in $map_inputs \
    core_clk map out $map_outputs \
    fabric_clk bus in $bus_inputs \
    fabric_clk bus out $bus_outputs]

set failed 0
puts "port_clock: mode $mode, corner $corner_name, arrivals in ps (rise, late)"
puts [format "port_clock: %-10s %-8s %-4s %6s %8s %8s %8s %7s" clock group dir regs least mean largest spread]
set port_pins {}
foreach {clock group direction ports} $groups {
    set pins [port_register_clocks $ports $direction]
    if {![llength $pins]} {
        puts "port_clock: FAIL, no port register found for $group $direction"
        set failed 1
        continue
    }
    set values [lmap pin $pins { arrival $pin }]
    lassign [summary $values] count low mean high spread
    puts [format "port_clock: %-10s %-8s %-4s %6d %8.1f %8.1f %8.1f %7.1f" $clock $group $direction $count $low $mean $high $spread]
    foreach pin $pins value $values { dict set port_pins $clock $pin $value }
}

# Hold each port register to a band around its clock's mean port-register arrival
# The band is the specification's for port budgets, 5% of the period or 30 ps, whichever is larger.
foreach clock [dict keys $port_pins] {
    set period [get_property [get_clocks $clock] period]
    set band [expr {max(0.05 * $period, 30.0)}]
    set values [dict values [dict get $port_pins $clock]]
    lassign [summary $values] count low mean high spread
    set outside 0
    dict for {pin value} [dict get $port_pins $clock] {
        if {abs($value - $mean) > $band} {
            incr outside
            if {$outside <= 5} { puts [format "port_clock: %s at %.1f ps, %.1f ps from the mean" $pin $value [expr {$value - $mean}]] }
        }
    }
    set verdict [expr {$outside ? "FAIL" : "PASS"}]
    if {$outside} { set failed 1 }
    puts [format "port_clock: %-10s %d port registers, mean %.1f ps, spread %.1f ps, band +-%.1f ps, %d outside: %s" \
        $clock $count $mean $spread $band $outside $verdict]
}

# Report insertion and skew over every register, with the SRAM clock pins apart
foreach clock {core_clk fabric_clk} {
    set registers {}
    set macros {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne $clock} continue
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend macros $value
        } else {
            lappend registers $value
        }
    }
    if {![llength $registers]} { puts "port_clock: FAIL, no register on $clock"; set failed 1; continue }
    lassign [summary $registers] count low mean high spread
    puts [format "port_clock: %-10s registers %6d insertion %.1f ps, least %.1f, largest %.1f, skew %.1f ps" \
        $clock $count $mean $low $high $spread]
    if {[llength $macros]} {
        lassign [summary $macros] count low mean high spread
        puts [format "port_clock: %-10s SRAM clock pins %d, least %.1f, mean %.1f, largest %.1f ps" $clock $count $low $mean $high]
    }
}

puts "port_clock: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
