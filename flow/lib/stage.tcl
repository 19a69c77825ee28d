proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_build [flow_env FLOW_BUILD_DIR build/$design_top]
set flow_sdc [flow_env FLOW_SDC constraints/$design_top.sdc]
set_thread_count [flow_env FLOW_THREADS 8]

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc stage_dir {stage} {
    return $::flow_build/$stage
}

# LIBRARIES AND DATABASES
proc load_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

proc load_stage {stage {constraints 1}} {
    set db [stage_dir $stage]/$::design_top.odb
    if {![file exists $db]} {
        flow_fail "no database of stage $stage ($db)"
    }
    load_libraries
    read_db $db
    if {$constraints} {
        read_constraints
    }
    apply_layout_settings
}

# Names in the constraints that match nothing are warned of by the timer and
# would silently drop a constraint, so they stop the stage. The make include
# gives the pattern of those warnings.
proc read_constraints {} {
    set pattern [flow_env FLOW_UNMATCHED ""]
    if {$pattern eq ""} {
        flow_fail "FLOW_UNMATCHED gives no pattern for unmatched names"
    }
    set ::layout_constraints 1
    utl::teeStringBegin
    read_sdc $::flow_sdc
    set text [utl::teeStringEnd]
    set unmatched {}
    foreach line [split $text \n] {
        if {[regexp $pattern $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched]} {
        flow_fail "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

proc apply_layout_settings {} {
    source $::rc_script
    set_dont_use $::dont_use_cells
    unset_dont_use $::hold_cells
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The SRAM inputs want 0.85 to 1.03 ns of hold at the slow corner, and the
# tree moves their clocks against the flops', so their hold checks get a
# margin of their own. This stays in the layout session and is no part of
# the constraints.
proc add_macro_hold_margin {} {
    set pins [get_pins -of_objects [get_cells $::macro_instances] -filter "direction == input && is_clock"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::macro_hold_margin}] $pins
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    file mkdir $dir
    write_db $dir/$::design_top.odb
    write_def $dir/$::design_top.def
}

# REPORTS
proc report_stage {stage {timing 1}} {
    set dir [stage_dir $stage]
    file mkdir $dir
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } else {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set lines [list "stage $stage" "cells $cells"]
    lappend lines [format "cell_area_um2 %.0f" $area]
    lappend lines [format "macro_area_um2 %.0f" $macro_area]
    lappend lines [format "core_area_um2 %.0f" $core_area]
    lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
    if {$timing} {
        lappend lines [format "setup_slack_slow_ns %.3f" [worst_slack -max -corner slow]]
        lappend lines [format "setup_tns_slow_ns %.3f" [total_negative_slack -max -corner slow]]
        lappend lines [format "hold_slack_slow_ns %.3f" [worst_slack -min -corner slow]]
        lappend lines [format "hold_slack_fast_ns %.3f" [worst_slack -min -corner fast]]
        lappend lines [format "hold_tns_fast_ns %.3f" [total_negative_slack -min -corner fast]]
    }
    set summary [open $dir/summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}

proc report_timing_summary {prefix} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "setup_slack_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
        lappend lines [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
        lappend lines [format "hold_slack_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
        lappend lines [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
    }
    set handle [open $prefix.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts "[file tail $prefix]: [join $lines {, }]"
}

# EXTRACTION
# The kit's rules are nominal. The slow corner takes their capacitance 12%
# high and the fast corner 12% low, the spread of the kit's other rule sets.
proc extract_corners {dir} {
    extract_parasitics -ext_model_file $::rcx_rules
    set nominal $dir/$::design_top.spef
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    foreach corner $::corners {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $::corner_capacitance($corner) PF"] $text]
        if {$scaled eq $text} {
            flow_fail "no capacitance unit in $nominal"
        }
        set file $dir/$::design_top.$corner.spef
        set handle [open $file w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $file
    }
}

proc count_markers {file} {
    if {![file exists $file]} {
        flow_fail "no violation report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# POWER OF THE WORKLOAD
# Where the router can price the power of a test, its hook in tools/ has the
# steps of this session do so by the ports' dump of the workload (Makefile,
# Workload of the ports), glitches included. Without a hook the steps go by
# the timer's own estimate.
proc price_workload_power {} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        uplevel #0 [list source $::env(FLOW_HOOKS)]
    }
    if {![llength [info procs ::hook_workload_power]]} {
        return
    }
    set vcd [flow_env FLOW_WORKLOAD_VCD ""]
    set scope [flow_env FLOW_WORKLOAD_SCOPE ""]
    if {$vcd eq "" || ![file exists $vcd] || $scope eq ""} {
        flow_fail "no dump of the workload's ports (FLOW_WORKLOAD_VCD '$vcd', FLOW_WORKLOAD_SCOPE '$scope')"
    }
    ::hook_workload_power $vcd $scope
}

