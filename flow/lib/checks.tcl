proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# Macros are placed and fixed, inside the core, on the manufacturing grid,
# clear of each other and of placement blockages.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[boxes_overlap $box $other_box]} {
                lappend faults "$name overlaps $other"
            }
        }
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [boxes_overlap $box [$blockage getBBox]]} {
                lappend faults "$name lies in a placement blockage"
            }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} {
        lappend faults "the design holds no macro"
    }
    if {[llength $faults]} {
        flow_fail "illegal macro placement:\n[join $faults \n]"
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on a supply net of its kind, and each
# supply net is one connected grid.
proc check_supply_pins {args} {
    set block [ord::get_db_block]
    set faults {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
            }
        }
    }
    if {[llength $faults]} {
        flow_fail "[llength $faults] unconnected supply pins:\n[join [lrange $faults 0 49] \n]"
    }
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            flow_fail "supply net $net is not one grid: $message"
        }
    }
    puts "check_supply_pins: $pins supply pins connected"
}

# Every endpoint is timed, every input has a delay, every register has a
# clock, and nothing loops.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [string trim [utl::teeStringEnd]]
    if {$text ne ""} {
        flow_fail "check_setup is not clean:\n$text"
    }
    puts "check_constrained: clean"
}
