# Ties that drive one load each are merged with their neighbours: a group
# takes the tie of its first load and every other load within
# max_distance_um of that load, up to max_loads pins. Ties on ports and ties
# that already drive several loads stay as they are, and ties that drive
# nothing are removed. Spare cells keep their own ties.
proc share_ties {master_name pin_name max_loads max_distance_um} {
    set block [ord::get_db_block]
    set limit [expr {round($max_distance_um * [$block getDbUnitsPerMicron])}]
    set entries {}
    set unused 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr unused
            continue
        }
        if {[$net getBTermCount] > 0 || [$net getITermCount] != 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                set load $iterm
            }
        }
        lassign [$load getAvgXY] found x y
        if {!$found} {
            lassign [[$load getInst] getLocation] x y
        }
        lappend entries [list $x $y $inst $net $load]
    }
    set entries [lsort -integer -index 0 $entries]

    set count [llength $entries]
    set taken [lrepeat $count 0]
    set removed 0
    set farthest 0
    for {set seed 0} {$seed < $count} {incr seed} {
        if {[lindex $taken $seed]} {
            continue
        }
        lassign [lindex $entries $seed] seed_x seed_y seed_inst seed_net
        set near {}
        for {set other [expr {$seed + 1}]} {$other < $count} {incr other} {
            lassign [lindex $entries $other] x y
            if {$x - $seed_x > $limit} {
                break
            }
            set distance [expr {$x - $seed_x + abs($y - $seed_y)}]
            if {![lindex $taken $other] && $distance <= $limit} {
                lappend near [list $distance $other]
            }
        }
        foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$max_loads - 2}]] {
            lassign $pair distance other
            lset taken $other 1
            lassign [lindex $entries $other] x y inst net load
            $load disconnect
            $load connect $seed_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    set microns [expr {double($farthest) / [$block getDbUnitsPerMicron]}]
    puts [format "share_ties: %s %d without load removed, %d single-load ties, %d merged, farthest load %.1f um" \
        $master_name $unused $count $removed $microns]
}
