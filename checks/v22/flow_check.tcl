# Flow checks of the placed release 2.2 design

source flow/v22/settings.tcl
set database $::env(CHECK_DATABASE)
set failures {}
read_db $database
source flow/v22/libraries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "flow_check: $database"

proc fail {text} {
    global failures
    lappend failures $text
    puts "flow_check: FAIL $text"
}

# Read the mode's constraints, refusing any name that matches nothing
set mode $::env(CHECK_MODE)
set sdc [dict get {func sdc/dba_func.sdc shift sdc/dba_shift.sdc grid {}} $mode]
if {$mode ne "grid"} {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} { fail "$mode: the constraints stop with: $message" }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $text]
    if {$unmatched} { fail "$mode: $unmatched names in the constraints match nothing" }
    puts "flow_check: $mode constraints read, $unmatched unmatched names"

    # Find endpoints, clock pins and loops that nothing constrains
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    if {[string trim $text] ne ""} {
        puts [string range $text 0 4000]
        fail "$mode: check_setup finds [llength [split [string trim $text] \n]] lines of gaps"
    }
    puts "flow_check: $mode checked for unconstrained endpoints"
}

# Check each macro's place: inside the core, on the row grid, apart from the others
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "macro $name is off the site and row grid"
    }
    set symmetry [[$inst getMaster] getSymmetryR90]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && !$symmetry} { fail "macro $name is turned, which its LEF does not allow" }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] - $halo < [$b xMax] && [$b xMin] < [$a xMax] + $halo
            && [$a yMin] - $halo < [$b yMax] && [$b yMin] < [$a yMax] + $halo} {
            fail "macros [$first getName] and [$second getName] overlap within the halo"
        }
    }
}
puts "flow_check: [llength $macros] macros checked"

# Check that every supply pin is on its net and the grid reaches it
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} { puts "flow_check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$unconnected} { fail "$unconnected supply pins are not on a supply net" }
puts "flow_check: supply pins checked"

# Trace the grid to every placed supply pin, on a database whose cells are in rows
if {$mode eq "grid"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { fail "the grid of $net does not reach every pin: $message" }
    }
    puts "flow_check: grid traced"
}

if {[llength $failures]} {
    puts "flow_check: [llength $failures] failures in $mode"
    exit 1
}
puts "flow_check: PASS $mode"
