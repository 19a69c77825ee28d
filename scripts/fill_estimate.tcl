source flow/demod/setup.tcl
source flow/lib/stage.tcl

# One step of the fill estimate per session, on copies in FILL_DIR. The
# final stage's database and parasitics are read and never written.
set step [flow_env FILL_STEP ""]
set dir [flow_env FILL_DIR ""]
if {$dir eq ""} {
    flow_fail "FILL_DIR names no folder for the estimate"
}
file mkdir $dir

proc write_lines {file lines} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
}

proc um {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# BOX LISTS
# One box a line in um, as the fill script writes them. A line that is no
# box of one of the given layers stops the step.
proc read_boxes {file layers} {
    if {![file exists $file]} {
        flow_fail "no fill list $file"
    }
    set handle [open $file]
    set boxes {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string index $line 0] eq "#"} {
            continue
        }
        set value {([0-9]+\.[0-9]{3})}
        if {![regexp "^(\\S+)\\s+$value\\s+$value\\s+$value\\s+$value\\s*\$" $line -> layer x0 y0 x1 y1]
            || $layer ni $layers || $x0 >= $x1 || $y0 >= $y1} {
            close $handle
            flow_fail "$file:$number: cannot read fill line '$line'"
        }
        lappend boxes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
    }
    close $handle
    return $boxes
}

proc same_file {first second} {
    set texts {}
    foreach file [list $first $second] {
        set handle [open $file]
        lappend texts [read $handle]
        close $handle
    }
    return [string equal {*}$texts]
}

# TOPMETAL1 SHAPES
# Stripes, the vias that reach them, pins and anything placed on TopMetal1,
# with the blockages that keep fill out, for the estimate's TopMetal1 fill.
if {$step eq "shapes"} {
    load_stage final 0
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set lines [list "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer eq $supply_pin_layer} {
                    lappend lines "metal [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                    lappend lines "metal [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
                }
            }
        }
    }
    # A cell with TopMetal1 of its own keeps fill off its whole outline.
    set covered {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set shapes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend shapes {*}[$mpin getGeometry]
                }
            }
            foreach shape $shapes {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $supply_pin_layer} {
                    lappend covered [$master getName]
                    break
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $covered} {
            set box [$inst getBBox]
            lappend lines "metal [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
            lappend lines "blocked [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    }
    write_lines $dir/topmetal1.shapes $lines
    puts "fill_estimate: [expr {[llength $lines] - 1}] $supply_pin_layer shapes and blockages"
    exit 0
}

# EXTRACTION
# The unfilled copy first, which must give the final stage's parasitics
# exactly, then the same copy with the fill on one grounded special net.
if {$step eq "extract"} {
    load_stage final 0
    set fill_boxes [read_boxes [flow_env FILL_LIST ""] {Metal1 Metal2 Metal3 Metal4 Metal5}]
    set topmetal1_boxes [read_boxes [flow_env FILL_TOPMETAL1 ""] $supply_pin_layer]
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    file mkdir $dir/unfilled $dir/filled
    extract_corners $dir/unfilled
    set lines {}
    foreach corner $corners {
        set final [stage_dir final]/$design_top.$corner.spef
        if {![file exists $final]} {
            flow_fail "no parasitics $final of the final stage"
        }
        lappend lines "unfilled_equals_final $corner [same_file $dir/unfilled/$design_top.$corner.spef $final]"
    }

    # Fill is floating metal. Tying it to ground gives the most capacitance
    # it can add to a net, which is the safe side for delay and switching power.
    set net_name metal_fill
    if {[$block findNet $net_name] ne "NULL"} {
        flow_fail "the design already has a net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set counts {}
    foreach box [concat $fill_boxes $topmetal1_boxes] {
        lassign $box layer x0 y0 x1 y1
        odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 FILLWIRE
        dict incr counts $layer
    }
    dict for {layer count} $counts {
        lappend lines "boxes $layer $count"
    }
    extract_corners $dir/filled

    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets [$net getName]
        }
    }
    write_lines $dir/clock_nets.txt $clock_nets
    lappend lines "clock_nets [llength $clock_nets]"
    write_lines $dir/extract.txt $lines
    puts "fill_estimate: extracted without and with [llength [concat $fill_boxes $topmetal1_boxes]] fill boxes"
    exit 0
}

# TIMING OF ONE GRADE
# The functional mode at the grade's period, as sign-off times it, on the
# parasitics without fill, with fill, and sign-off's own for its tracker
# loop figure.
proc worst_ends {count args} {
    set ranked {}
    foreach end [find_timing_paths {*}$args -group_path_count $count] {
        lappend ranked [list [get_property $end slack] $end]
    }
    return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}]
}

proc end_pins {end} {
    lmap point [get_property $end points] {get_property $point pin}
}

# The same pins timed again, on whichever parasitics are read now.
proc slack_through {pins args} {
    set options [list -from [lindex $pins 0] -to [lindex $pins end]]
    foreach pin [lrange $pins 1 end-1] {
        lappend options -through $pin
    }
    set ends [find_timing_paths {*}$args {*}$options]
    if {![llength $ends]} {
        return none
    }
    get_property [lindex $ends 0] slack
}

proc read_parasitics {folder} {
    foreach corner $::corners {
        read_spef -corner $corner $folder/$::design_top.$corner.spef
    }
}

proc tracker_slack {} {
    set ends [find_timing_paths -path_delay max -scenes slow -path_group tracker_loop]
    if {![llength $ends]} {
        flow_fail "no tracker_loop path at the slow corner"
    }
    get_property [lindex $ends 0] slack
}

if {$step eq "timing"} {
    set grade [flow_env FILL_GRADE ""]
    set ::CORE_PERIOD_NS [flow_env FILL_PERIOD ""]
    set ::SIGNOFF_MODE func
    set signoff_spef [flow_env FILL_SIGNOFF_SPEF ""]
    if {$grade eq "" || $::CORE_PERIOD_NS eq ""} {
        flow_fail "FILL_GRADE and FILL_PERIOD name no grade"
    }
    if {![file exists $signoff_spef]} {
        flow_fail "no slow-corner parasitics of sign-off $signoff_spef"
    }
    set ::clock_tree_built 1
    load_stage final
    set_propagated_clock [all_clocks]
    if {![sta::is_path_group_name tracker_loop]} {
        flow_fail "the constraints define no path group tracker_loop"
    }

    read_parasitics $dir/unfilled
    set kinds {
        setup        {-path_delay max -scenes slow}
        tracker_loop {-path_delay max -scenes slow -path_group tracker_loop}
        hold         {-path_delay min -scenes fast}
        hold_slow    {-path_delay min -scenes slow}
    }
    set lines {}
    set paths {}
    dict for {kind options} $kinds {
        set rank 0
        foreach end [worst_ends 10 {*}$options] {
            incr rank
            set pins [end_pins $end]
            dict set paths $kind $rank [list $pins [get_property $end slack]]
            set nets {}
            foreach pin $pins {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    lappend nets [get_full_name $net]
                }
            }
            foreach net [lsort -unique $nets] {
                lappend lines "net $kind $rank $net"
            }
        }
    }
    foreach state {unfilled filled} {
        if {$state eq "filled"} {
            read_parasitics $dir/filled
        }
        lappend lines "figure setup $state [worst_slack -max -corner slow]"
        lappend lines "figure tracker_loop $state [tracker_slack]"
        lappend lines "figure hold $state [worst_slack -min -corner fast]"
        lappend lines "figure hold_slow $state [worst_slack -min -corner slow]"
        foreach corner $corners {
            report_clock_latency -corner $corner -digits 4 > $dir/$grade.latency.$corner.$state.txt
        }
        dict for {kind ranks} $paths {
            dict for {rank path} $ranks {
                lassign $path pins slack
                if {$state eq "unfilled"} {
                    lappend lines "path $kind $rank start [get_full_name [lindex $pins 0]]"
                    lappend lines "path $kind $rank end [get_full_name [lindex $pins end]]"
                    lappend lines "path $kind $rank unfilled $slack"
                } else {
                    lappend lines "path $kind $rank filled [slack_through $pins {*}[dict get $kinds $kind]]"
                }
            }
        }
    }

    read_spef -corner slow $signoff_spef
    lappend lines "figure tracker_loop signoff [tracker_slack]"
    lappend lines "figure setup signoff [worst_slack -max -corner slow]"
    write_lines $dir/$grade.timing.txt $lines
    puts "fill_estimate: timed $grade at $::CORE_PERIOD_NS ns"
    exit 0
}

# POWER AT THE WORKLOAD
# The typical corner on the nominal extraction, which is what the slow and
# fast corners scale, with the activity that sign-off recorded of its
# workload run, keyed by pin name with dots for slashes.
if {$step eq "power"} {
    set activity_file [flow_env FILL_ACTIVITY ""]
    if {![file exists $activity_file]} {
        flow_fail "no activity file $activity_file"
    }
    set ::CORE_PERIOD_NS [flow_env FILL_PERIOD ""]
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
    set_cmd_units -time ns

    # The file ends with the commands that apply the values in sign-off's own
    # timer, which the router lacks, so only the entries are read.
    set handle [open $activity_file]
    set number 0
    set applying 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
            if {$applying || ![string is double -strict $density] || ![string is double -strict $duty]} {
                close $handle
                flow_fail "$activity_file:$number: cannot read activity line '$line'"
            }
            set activity([subst -nocommands -novariables $key]) [list $density $duty]
        } elseif {[string match "foreach *" $line] || $applying} {
            set applying 1
        } elseif {[string trim $line] ne ""} {
            close $handle
            flow_fail "$activity_file:$number: cannot read activity line '$line'"
        }
    }
    close $handle
    if {![array size activity]} {
        flow_fail "no activity in $activity_file"
    }

    # Keys are the timer's full names without escapes, with dots for slashes
    set pins {}
    set ports {}
    set unannotated {}
    foreach pin [get_pins -hierarchical *] {
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($key)]} {
            dict lappend pins $activity($key) $pin
        } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
            lappend unannotated $key
        }
    }
    foreach port [get_ports *] {
        set key [string map {\\ {} / .} [get_full_name $port]]
        if {![info exists activity($key)]} {
            lappend unannotated $key
        } elseif {[get_property $port direction] eq "input"} {
            dict lappend ports $activity($key) $port
        }
    }
    set annotated 0
    dict for {value objects} $pins {
        lassign $value density duty
        incr annotated [llength $objects]
        set_power_activity -pins $objects -density [expr {$density * 1e-9}] -duty $duty
    }
    dict for {value objects} $ports {
        lassign $value density duty
        incr annotated [llength $objects]
        set_power_activity -input_ports $objects -density [expr {$density * 1e-9}] -duty $duty
    }
    write_lines $dir/unannotated.txt $unannotated

    set lines [list "entries [array size activity]" "annotated $annotated" "unannotated [llength $unannotated]" \
        "supply_volts $supply_volts"]
    foreach state {unfilled filled} {
        read_spef $dir/$state/$design_top.spef
        utl::teeStringBegin
        report_power -corner typ -digits 6
        set text [utl::teeStringEnd]
        if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
            flow_fail "no total in the power report"
        }
        lappend lines "power $state $internal $switching $leakage $total"
    }

    # Toggle rate of each net's driver, for the cross-check of the change
    set block [ord::get_db_block]
    set toggles {}
    set untoggled 0
    foreach net [$block getNets] {
        set key ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set key [string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set key [string map {\\ {}} [$bterm getName]]
            }
        }
        if {$key ne "" && [info exists activity($key)]} {
            lappend toggles "[$net getName]\t[lindex $activity($key) 0]"
        } elseif {$key ne ""} {
            incr untoggled
        }
    }
    lappend lines "untoggled $untoggled"
    write_lines $dir/toggles.txt $toggles
    write_lines $dir/power.txt $lines
    puts "fill_estimate: power at the workload, $annotated pins and ports annotated, [llength $unannotated] not"
    exit 0
}

flow_fail "FILL_STEP names no step of the estimate: '$step'"
