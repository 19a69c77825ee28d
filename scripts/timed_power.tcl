source flow/demod/setup.tcl
source flow/lib/stage.tcl

# POWER OF ONE RUN'S ACTIVITY
# The same engine, corner, database and parasitics for the timed and the
# zero-delay run: only the dump differs. The step writes its own account of
# the pins it annotated, the power of each instance and the totals.
set activity_file [flow_env TIMED_ACTIVITY ""]
set out [flow_env TIMED_OUT ""]
set spef [flow_env TIMED_SPEF ""]
set ::CORE_PERIOD_NS [flow_env TIMED_PERIOD ""]
if {$activity_file eq "" || $out eq "" || $::CORE_PERIOD_NS eq ""} {
    flow_fail "TIMED_ACTIVITY, TIMED_OUT and TIMED_PERIOD must be set"
}
foreach file [list $activity_file $spef] {
    if {![file exists $file]} {
        flow_fail "no file $file"
    }
}

set ::SIGNOFF_MODE func
set ::corners typ
set ::clock_tree_built 1
load_libraries
set db [stage_dir final]/$design_top.odb
if {![file exists $db]} {
    flow_fail "no database of stage final ($db)"
}
read_db $db
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner typ $spef
set_cmd_units -time ns

# ACTIVITY
# Every pin takes its own activity from the dump of every pin; a pin left
# at a default would hide its glitches, so the step counts them. The engine
# gives the pins of a free-running clock net the clock's own activity,
# which is what the dump shows there, and counts them apart.
# A window, where given, is in the dump's time steps (ps), begin and end
# apart by a comma.
set window [flow_env TIMED_WINDOW_PS ""]
if {$window ne ""} {
    if {![regexp {^(\d+),(\d+)$} $window -> begin end] || $begin >= $end} {
        flow_fail "cannot read the window '$window'"
    }
    read_vcd -scope [flow_env TIMED_VCD_SCOPE ""] -begin_time $begin -end_time $end $activity_file
} else {
    read_vcd -scope [flow_env TIMED_VCD_SCOPE ""] $activity_file
}
set pins 0
set pins_annotated 0
set pins_clock 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [get_full_name $net] in {VDD VSS}} {
        continue
    }
    incr pins
    set source [lindex [get_property $pin activity] 2]
    if {$source eq "vcd"} {
        incr pins_annotated
    } elseif {$source eq "clock"} {
        incr pins_annotated
        incr pins_clock
    } else {
        lappend unannotated "[get_full_name $pin] $source"
    }
}

# POWER
report_power -corner typ -instances [get_cells *] -digits 6 > $out.instances.txt
report_power -corner typ -format json -digits 6 > $out.json
set handle [open $out.json]
set json [read $handle]
close $handle
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $json -> total]} {
    flow_fail "no total in the power report $out.json"
}
set handle [open $out.unannotated.txt w]
puts $handle [join $unannotated \n]
close $handle
set handle [open $out.activity.txt w]
puts $handle "pins $pins"
puts $handle "pins_annotated $pins_annotated"
puts $handle "pins_clock $pins_clock"
puts $handle "total_mw [format %.6f [expr {$total * 1e3}]]"
close $handle
report_power -corner typ -digits 4
puts "timed_power: [file tail $activity_file]: $pins_annotated of $pins pins given activity ($pins_clock by the clock), [format %.3f [expr {$total * 1e3}]] mW"
