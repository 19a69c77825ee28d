# Spare cells for metal-only changes. A group holds one register of each
# clock it serves, with its own clock gate, and a set of gates, all with
# their inputs tied and their outputs open. Names carry the region and the
# group: spare_REGION_GROUP_ROLE.

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_region_of {name} {
    set prefix [lindex [split $name .] 0]
    foreach {region prefixes} $::spare_regions {
        if {$prefix in $prefixes} {
            return $region
        }
    }
    return ""
}

# REGISTERS BY REGION
proc region_registers {masters} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters || [string match spare_* [$inst getName]]} {
            continue
        }
        set region [spare_region_of [$inst getName]]
        if {$region ne ""} {
            dict lappend registers $region $inst
        }
    }
    return $registers
}

# GROUP SITES
# A bus whose bits a change must reach from one group gets a site of its
# own, at the point nearest to its farthest bit.
proc bus_site {name} {
    set us {}
    set vs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\[" [string map {\\ {}} [$inst getName]]] == 0} {
            lassign [inst_center $inst] x y
            lappend us [expr {$x + $y}]
            lappend vs [expr {$x - $y}]
        }
    }
    if {![llength $us]} {
        flow_fail "no register of the bus $name"
    }
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
    return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

# A greedy cover after the given sites: each new site is the register that
# brings the most uncovered registers of the region within reach.
proc cover_sites {insts reach {sites {}}} {
    set points {}
    foreach inst $insts {
        lappend points [inst_center $inst]
    }
    set uncovered {}
    set index 0
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach site $sites {
            lassign $site sx sy
            if {abs($x - $sx) + abs($y - $sy) <= $reach} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend uncovered $index
        }
        incr index
    }
    while {[llength $uncovered]} {
        set best -1
        set best_count 0
        foreach candidate $uncovered {
            lassign [lindex $points $candidate] cx cy
            set count 0
            foreach index $uncovered {
                lassign [lindex $points $index] x y
                if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lassign [lindex $points $best] cx cy
        lappend sites [list $cx $cy]
        set rest {}
        foreach index $uncovered {
            lassign [lindex $points $index] x y
            if {abs($x - $cx) + abs($y - $cy) > $reach} {
                lappend rest $index
            }
        }
        set uncovered $rest
    }
    return $sites
}

# The cell that a reset net comes from, behind the buffers and inverters
# that synthesis and repair put on it.
proc reset_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A group's register takes the reset net of the nearest register of its
# clock domain that is reset from the domain's main reset, so that the
# reset tree gains one local load.
proc group_reset_net {insts clock site} {
    set candidates {}
    set counts {}
    foreach inst $insts {
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock} {
            continue
        }
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set root [reset_root $net]
        if {[string match *tie* $root]} {
            continue
        }
        dict incr counts $root
        lappend candidates [list $inst $net $root]
    }
    if {![dict size $counts]} {
        flow_fail "no reset net of $clock registers in this region"
    }
    set main [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    lassign $site sx sy
    set best ""
    foreach candidate $candidates {
        lassign $candidate inst net root
        if {$root ne $main} {
            continue
        }
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# CELLS
proc place_spare {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [find_master $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tied inputs share a tie cell of the group, at most tie_fanout pins each.
proc tie_pins {prefix pins x y} {
    set block [ord::get_db_block]
    lassign $::tie_low master output
    set ties 0
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set tie [place_spare ${prefix}_tielo_$ties $master $x $y]
        set net [odb::dbNet_create $block ${prefix}_low_$ties]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr ties
    }
    return $ties
}

# Cells start in rows of eight centred on the site, the rows alternating
# above and below it, and the legalizer takes them to free places nearby.
proc slot_place {site index} {
    set row_site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    lassign $site x y
    set column [expr {$index % 8}]
    set row [expr {$index / 8}]
    set offset [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
    return [list [expr {round($x + ($column - 3.5) * 6 * [$row_site getWidth])}] [expr {$y + $offset * [$row_site getHeight]}]]
}

proc build_spare_group {region group site insts clocks kit} {
    set block [ord::get_db_block]
    set prefix spare_${region}_$group
    set tied {}
    set index -1
    set cells 0
    # A register per clock, behind its own gate and reset with the region.
    # It joins no scan chain until a change uses it.
    foreach clock $clocks {
        set reset_net [group_reset_net $insts $clock $site]
        set gate [place_spare ${prefix}_${clock}_gate $::spare_clock_gate {*}[slot_place $site [incr index]]]
        set register [place_spare ${prefix}_${clock}_reg $::spare_register {*}[slot_place $site [incr index]]]
        set gated [odb::dbNet_create $block ${prefix}_${clock}_gclk]
        [$gate findITerm CLK] connect [port_net $clock]
        [$gate findITerm SCE] connect [port_net $::scan_enable]
        [$gate findITerm GCLK] connect $gated
        lappend tied [$gate findITerm GATE]
        [$register findITerm CLK] connect $gated
        [$register findITerm RESET_B] connect $reset_net
        [$register findITerm SCE] connect [port_net $::scan_enable]
        lappend tied [$register findITerm D] [$register findITerm SCD]
        incr cells 2
    }

    # Gates, each input on a tie and the output open.
    foreach {role master count} $kit {
        for {set i 0} {$i < $count} {incr i} {
            set inst [place_spare ${prefix}_${role}_$i $master {*}[slot_place $site [incr index]]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    lappend tied $iterm
                }
            }
            incr cells
        }
    }

    # Diodes for a new route's antenna ratio, and a high tie for a gate
    # enable or a constant.
    for {set i 0} {$i < $::spare_diodes} {incr i} {
        place_spare ${prefix}_diode_$i $::spare_diode {*}[slot_place $site [incr index]]
        incr cells
    }
    lassign $::tie_high master output
    place_spare ${prefix}_tiehi $master {*}[slot_place $site [incr index]]
    incr cells

    incr cells [tie_pins $prefix $tied {*}[slot_place $site [incr index]]]

    # Repair must leave every spare but the registers and their gates as
    # placed. The tree builder stops on a register that it may not touch.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${prefix}_* $name] && ![string match *_gate $name] && ![string match *_reg $name]} {
            $inst setDoNotTouch 1
        }
    }
    return $cells
}

# SPARE CLOCKS
# A spare clock gate drives its own register alone, so that a metal-only
# change finds every net of an unused spare inside its group. The tree
# builder buffers a gated clock whose register the legalizer put far from
# its gate. Such cells are taken out, their loads go back onto the gate's
# net, and the nets are then fixed against repair.
proc spare_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_gclk [$net getName]]} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        flow_fail "spare clocks: no gated clock net of a spare"
    }
    return $nets
}

# The cells on a net that are neither the group's gate nor its register.
proc spare_clock_strays {net} {
    set group [string range [$net getName] 0 end-[string length _gclk]]
    set strays {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ni [list ${group}_gate ${group}_reg]} {
            lappend strays $inst
        }
    }
    return $strays
}

proc keep_spare_clocks_free {} {
    set block [ord::get_db_block]
    set removed 0
    foreach net [spare_clock_nets] {
        set strays [spare_clock_strays $net]
        while {[llength $strays]} {
            set inst [lindex $strays 0]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master]} {
                flow_fail "spare clocks: [$inst getName] ($master) on [$net getName] is not a tree buffer"
            }
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output ne "NULL" && $output ne ""} {
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && $output ne ""} {
                odb::dbNet_destroy $output
            }
            incr removed
            set strays [spare_clock_strays $net]
        }
        $net setDoNotTouch 1
    }
    puts "spare clocks: $removed tree cells taken out of [llength [spare_clock_nets]] gated clocks of spares"
}

# Stops the flow where a spare's gated clock reaches a cell outside its gate
# and register.
proc check_spare_clocks {} {
    set faults {}
    set nets [spare_clock_nets]
    foreach net $nets {
        foreach inst [spare_clock_strays $net] {
            lappend faults "[$net getName] reaches [$inst getName]"
        }
    }
    if {[llength $faults]} {
        flow_fail "spare clocks: [llength $faults] cells outside their group: [lrange $faults 0 9]"
    }
    puts "spare clocks: [llength $nets] gated clocks of spares reach their gate and register alone"
}
