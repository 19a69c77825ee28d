proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        flow_fail "no library cell $name"
    }
    return $master
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# FLOP SWAP
# Each plain flop is replaced by its scan twin under the same name, with the
# scan enable wired and the scan input left for stitching.
proc swap_scan_flops {pairs enable} {
    set block [ord::get_db_block]
    foreach {plain scan} $pairs {
        set twin($plain) [find_master $scan]
    }
    set enable_net [port_net $enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![info exists twin($master)]} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin($master) $name]
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# STITCHING
proc scan_flop_masters {pairs} {
    set names {}
    foreach {plain scan} $pairs {
        lappend names $scan
    }
    return $names
}

# The clock port behind a clock pin, through gates, buffers and inverters.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# A synchronizer's first stage takes its data from another domain's flop or
# from a tie cell.
proc is_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {[string match *tie* [[$source getMaster] getName]]} {
        return 1
    }
    set name [$source getName]
    return [expr {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
}

proc port_x {bterm} {
    return [[[lindex [$bterm getBPins] 0] getBBox] xMin]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one domain are cut into vertical stripes of equal count. A chain
# runs up the west half of its stripe and back down the east half, so that
# both of its ends are near the south edge where the scan ports are.
proc order_chains {insts count} {
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[center $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $placed $first $last]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        set order {}
        foreach entry [concat $up $down] {
            lappend order [lindex $entry 0]
        }
        lappend chains $order
    }
    return $chains
}

proc stitch_scan_chains {pairs chain_counts enable report} {
    set block [ord::get_db_block]
    set masters [scan_flop_masters $pairs]
    set domain_of {}
    foreach inst [$block getInsts] {
        # Spare registers join a chain only when a change uses them.
        if {[[$inst getMaster] getName] ni $masters || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {![dict exists $chain_counts $clock]} {
            flow_fail "scan flop [$inst getName] is clocked from '$clock', which has no chains"
        }
        dict set domain_of [$inst getName] $clock
        dict lappend members $clock $inst
    }

    # Scan ports are taken in the order of the domains, and within a domain
    # by their place along the south edge, so that stripe and ports match.
    set index 0
    set handle [open $report w]
    dict for {clock count} $chain_counts {
        set ports {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set in [$block findBTerm "scan_in\[$index\]"]
            set out [$block findBTerm "scan_out\[$index\]"]
            lappend ports [list $index [port_x $in] [port_x $out]]
            incr index
        }
        set ins [lsort -integer -index 1 $ports]
        set outs [lsort -integer -index 2 $ports]
        set chain 0
        foreach order [order_chains [dict get $members $clock] $count] {
            set in_index [lindex $ins $chain 0]
            set out_index [lindex $outs $chain 0]

            # The chain must not end on a synchronizer's first stage, so the
            # nearest other flop takes the last place.
            set last [expr {[llength $order] - 1}]
            set position $last
            while {$position >= 0 && [is_first_stage [lindex $order $position] $domain_of]} {
                incr position -1
            }
            if {$position < 0} {
                flow_fail "chain $in_index holds only synchronizer first stages"
            }
            set end_flop [lindex $order $position]
            set order [lreplace $order $position $position [lindex $order $last]]
            set order [lreplace $order $last $last $end_flop]

            set net [port_net "scan_in\[$in_index\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set q [$inst findITerm Q]
                set net [$q getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $q connect $net
                }
            }
            set out [$block findBTerm "scan_out\[$out_index\]"]
            set old [$out getNet]
            $out disconnect
            if {$old ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
                set tie [[$old get1stITerm] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
            $out connect $net
            puts $handle "chain $in_index $out_index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
            incr chain
        }
    }
    close $handle
    return [dict size $domain_of]
}
