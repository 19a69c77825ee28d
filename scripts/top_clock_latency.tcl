# The block's clock insertion as its timing model gives it: the first entry
# of the clock pin's min or max clock tree path table, for a sharp clock
# edge. The top's clocks reach the block's pins with under 0.02 ns of slew,
# where the tables rise by under 0.01 ns.
proc model_clock_latency {cell pin kind} {
    set library {}
    foreach candidate [get_libs *] {
        if {[llength [get_lib_cells -quiet [get_name $candidate]/$cell]]} {
            lappend library $candidate
        }
    }
    if {[llength $library] != 1} {
        error "model_clock_latency: [llength $library] libraries hold $cell"
    }
    set file [get_property $library filename]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "model_clock_latency: no pin $pin in $file"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.eE+-]+)}]
    if {![regexp $pattern $body -> value]} {
        error "model_clock_latency: no ${kind}_clock_tree_path on $pin in $file"
    }
    return $value
}
