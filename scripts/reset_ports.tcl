source flow/demod/setup.tcl
source flow/lib/stage.tcl

# Recovery and removal of each reset pin in one mode, on the final layout's
# parasitics, for the integration notes. The Liberty views carry recovery
# arcs on the reset pins and no removal arcs.
set mode [flow_env FLOW_MODE capture]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner [stage_dir final]/$design_top.$corner.spef
}

set reset_pins [all_registers -async_pins]
foreach port {rst_n presetn} {
    foreach corner $corners {
        set line [format "reset_ports: %-7s %-7s %-4s" $mode $port $corner]
        foreach {check delay} {recovery max removal min} {
            set paths [find_timing_paths -from [get_ports $port] -to $reset_pins -path_delay $delay -corner $corner]
            if {![llength $paths]} {
                append line [format "  %s untimed" $check]
                continue
            }
            set path [lindex $paths 0]
            set endpoint [get_full_name [get_property $path endpoint]]
            append line [format "  %s %+.3f ns at %s" $check [get_property $path slack] $endpoint]
        }
        puts $line
    }
}
