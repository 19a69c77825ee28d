# EDIT LIST
# Every net whose pins an edit changes is listed, and the stage routes those
# nets again and no others.
set eco_nets {}

proc eco_touch {net} {
    lappend ::eco_nets [$net getName]
}

# Spares and their tie nets are dont_touch, which the database enforces on
# every connection. The flag is lifted for one edit and set again after it.
proc with_touch_lifted {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    set status [catch {uplevel 1 $script} message]
    foreach object $held {
        $object setDoNotTouch 1
    }
    if {$status} {
        flow_fail $message
    }
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc is_tie_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    return [expr {$master eq [lindex $::tie_low 0] || $master eq [lindex $::tie_high 0]}]
}

# SPARES
# A spare is claimed once, and only while its outputs are open or on nets of
# its own group (a spare clock gate drives its register).
proc claim_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        flow_fail "no spare cell $name"
    }
    if {[info exists ::claimed_spares($name)]} {
        flow_fail "spare $name is claimed twice"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && ![string match spare_* [$net getName]]} {
            flow_fail "spare $name already drives [$net getName]"
        }
    }
    set ::claimed_spares($name) 1
    return $inst
}

# CONNECTIONS
# A tied input leaves its tie net, which keeps its other loads.
proc cut_tie {inst pin} {
    set iterm [find_pin $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_tie_net $net]} {
        flow_fail "[$inst getName]/$pin is not on a tie net"
    }
    with_touch_lifted [list $inst $net] {
        $iterm disconnect
    }
    eco_touch $net
    return $net
}

# A pin that is on a net leaves it first. Tied pins are cut explicitly, so
# that a tie is never taken away by mistake.
proc connect_pin {inst pin net} {
    set iterm [find_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[is_tie_net $old]} {
            flow_fail "[$inst getName]/$pin is still tied to [$old getName]"
        }
        with_touch_lifted [list $inst $old] {
            $iterm disconnect
        }
        eco_touch $old
    }
    with_touch_lifted [list $inst $net] {
        $iterm connect $net
    }
    eco_touch $net
}

proc create_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        flow_fail "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# The driver stays on the net and every load moves to the other net.
proc move_loads {from to} {
    set loads {}
    foreach iterm [$from getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $to
    }
    return [llength $loads]
}

# TIMING
# Worst slack of the paths through a pin at one corner, or "" for none.
proc through_slack {pin delay corner} {
    set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# BASE LAYERS
# Master, place, orientation and status of every instance, fill included.
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc check_places {before} {
    set after [instance_places]
    set changes {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend changes "$name was $place, is [dict get $after $name]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend changes "$name added ($place)"
        }
    }
    if {[llength $changes]} {
        flow_fail "[llength $changes] instances differ from the source database:\n[join [lrange $changes 0 49] \n]"
    }
    puts "check_places: [dict size $after] instances as in the source database"
}
