# Hold buffers on the worst setup paths of the sign-off's timing of release 2.2

foreach name {SIGNOFF_OUT CHECK_COUNT} {
    if {![info exists ::env($name)]} { puts "setup_hold_buffers: FAIL, $name is not set"; exit 1 }
}
set out $::env(SIGNOFF_OUT)
set count $::env(CHECK_COUNT)
set facts $out/timing/func/SS/sta.tsv
foreach file [list $out/layout/final.def $out/parasitics/SS.spef $out/timing/func/SS/effective.sdc $facts] {
    if {![file exists $file]} { puts "setup_hold_buffers: FAIL, $file is missing"; exit 1 }
}

# Read the sign-off's layout, slow parasitics and constraints as its timing read them
set corners {slow SS}
source flow/v22/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(FLOW_PLATFORM)/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $out/layout/final.def
source flow/v22/corners.tcl
# The timer reads hierarchy with a slash, so a parasitics file with another divider would be misread
set stream [open $out/parasitics/SS.spef]
set divider ""
while {[gets $stream line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
if {$divider ne "/"} { puts "setup_hold_buffers: FAIL, the parasitics divide names with '$divider'"; exit 1 }
read_spef $out/parasitics/SS.spef
# The sign-off writes its constraints in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $out/timing/func/SS/effective.sdc
set_cmd_units -time ps

# Read the sign-off's setup slack of every end point
set listed [dict create]
set stream [open $facts]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max" && [lindex $fields 2] eq "setup"} {
        dict set listed [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
    }
}
close $stream
if {![dict size $listed]} { puts "setup_hold_buffers: FAIL, $facts lists no setup slack"; exit 1 }

# Plant a fault for the check's own test: a buffer named as a hold buffer in front of the worst end point
if {[info exists ::env(CHECK_PLANT)]} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group core_clk] 0]
    set end [$path pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $end] -buffer_name hold_planted -net_name hold_planted
    puts "setup_hold_buffers: planted a buffer named hold_planted in front of [get_full_name $end]"
}

# Report the worst path to each of the worst end points of core_clk
sta::redirect_string_begin
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -path_group core_clk -format full -digits 2
set text [sta::redirect_string_end]

# Count the hold buffers on each path, and hold its slack to the sign-off's
set paths 0
set carrying 0
set buffers 0
set most 0.0
set differ 0
set failed 0
foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    set arrival [lindex [split [string map [list "data arrival time" \x01] $block] \x01] 0]
    set found 0
    set delay 0.0
    set end ""
    foreach line [split $arrival \n] {
        if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(\S+\)} $line -> step pin]} continue
        set end $pin
        if {[string match hold* [lindex [split $pin /] 0]]} {
            incr found
            set delay [expr {$delay + $step}]
        }
    }
    if {![regexp {(-?[\d.]+)\s+slack} $block -> slack] || $end eq ""} {
        puts "setup_hold_buffers: FAIL, unread path [incr paths]"
        set failed 1
        continue
    }
    incr paths
    if {![dict exists $listed $end] || abs([dict get $listed $end] - $slack) > 1.0} {
        incr differ
        if {$differ <= 3} {
            puts [format "setup_hold_buffers: %s at %.2f ps here, %s in the sign-off" $end $slack \
                [expr {[dict exists $listed $end] ? [format "%.2f ps" [dict get $listed $end]] : "not listed"}]]
        }
    }
    if {$paths == 1} {
        set worst [list $end $slack $found $delay]
    }
    if {$found} {
        incr carrying
        incr buffers $found
        set most [expr {max($most, $delay)}]
        puts [format "setup_hold_buffers: path %d to %s, slack %.1f ps, %d hold buffers, %.1f ps" $paths $end $slack $found $delay]
    }
}
if {!$paths} { puts "setup_hold_buffers: FAIL, no setup path of core_clk"; exit 1 }
if {$differ} {
    puts "setup_hold_buffers: FAIL, $differ of $paths end points differ from the sign-off's slack by more than 1 ps"
    set failed 1
}

# Refuse a hold buffer on the worst path
lassign $worst end slack found delay
puts [format "setup_hold_buffers: %d worst core_clk setup paths at SS, %d carry hold buffers, %d in all, at most %.1f ps on one" \
    $paths $carrying $buffers $most]
if {$found} {
    puts [format "setup_hold_buffers: worst path to %s, slack %.1f ps, carries %d hold buffers (%.1f ps): FAIL" $end $slack $found $delay]
    set failed 1
} else {
    puts [format "setup_hold_buffers: worst path to %s, slack %.1f ps, carries no hold buffer: PASS" $end $slack]
}
exit $failed
