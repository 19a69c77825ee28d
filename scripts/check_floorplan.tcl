source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set misses 0
proc result {name ok text} {
    if {$ok} {
        puts "check_floorplan: $name: pass: $text"
    } else {
        puts "FAIL: $name: $text"
        incr ::misses
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# OUTLINE
# The floorplan takes the die from the area goal at the fixed aspect, so the
# aspect is held on the die. The core's is printed beside it.
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
result outline [expr {$die_area <= $die_area_goal && abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
    [format "die %.2f x %.2f um, %.0f um2 against a goal of %.0f um2, aspect %.4f against %.2f within 1%%; core %.2f x %.2f um, aspect %.4f" \
        $die_width $die_height $die_area $die_area_goal $aspect $core_aspect $width $height [expr {$width / $height}]]

# UTILIZATION
# The area for cells is the core less the macros and the monitor's keep-out
# at its size in um. Fill cells take no part.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$width * $height - $macro_area - $keepout_width * $keepout_height}]
set planned [expr {$cell_area_um2 / $free_area}]
set utilization [expr {$cell_area / $free_area}]
if {[flow_env CHECK_STAGE placed] eq "final"} {
    set utilization_limit $final_utilization_limit
    set bar "the final limit"
} else {
    set utilization_limit [expr {$planned + 0.02}]
    set bar "the plan of [format %.1f%% [expr {100 * $planned}]] plus 2 points"
}
result utilization [expr {$free_area > 0 && $utilization <= $utilization_limit}] \
    [format "%.0f um2 of cells in %.0f um2 for cells (core %.0f, macros %.0f, keep-out %.0f um2), %.1f%%, at most %.1f%%, %s" \
        $cell_area $free_area [expr {$width * $height}] $macro_area [expr {$keepout_width * $keepout_height}] \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}] $bar]

# KEEP-OUT
# The monitor's corner at its size in um, from the core's north-east corner
# out to the die's.
set keepout_x0 [expr {[$core xMax] - [ord::microns_to_dbu $keepout_width]}]
set keepout_y0 [expr {[$core yMax] - [ord::microns_to_dbu $keepout_height]}]
set keepout [list $keepout_x0 $keepout_y0 [$die xMax] [$die yMax]]
puts [format "check_floorplan: keep-out (%.2f, %.2f) to (%.2f, %.2f) um, %.2f x %.2f um inside the core" \
    [um $keepout_x0] [um $keepout_y0] [um [$die xMax]] [um [$die yMax]] $keepout_width $keepout_height]
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend inside [$inst getName]
    }
}
result keepout_instances [expr {![llength $inside]}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"

# Signal wires are read from the DEF itself, as points per layer.
set segments {}
set text [read [set handle [open $::env(CHECK_DEF)]]][close $handle]
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start >= 0} {
    foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW) (\S+)((?: \( [-0-9*]+ [-0-9*]+(?: [-0-9]+)? \))+)} [string range $text $nets_start $nets_end]] {
        set x ""
        set y ""
        foreach {point px py} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)} $points] {
            lassign [list [expr {$px eq "*" ? $x : $px}] [expr {$py eq "*" ? $y : $py}]] nx ny
            if {$x ne ""} {
                lappend segments [list $layer [expr {min($x, $nx)}] [expr {min($y, $ny)}] [expr {max($x, $nx)}] [expr {max($y, $ny)}]]
            } else {
                lappend segments [list $layer $nx $ny $nx $ny]
            }
            set x $nx
            set y $ny
        }
    }
}
set shapes 0
foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 2] && $x1 >= [lindex $keepout 0] && $y0 <= [lindex $keepout 3] && $y1 >= [lindex $keepout 1]} {
        incr shapes
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout]} {
                incr shapes
            }
        }
    }
}
result keepout_wires [expr {$shapes == 0}] "$shapes grid or signal shapes in the keep-out"

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set open {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        lappend open [$layer getName]
    }
}
result keepout_blockages [expr {![llength $open]}] "routing layers without a blockage over the keep-out: [join $open { }]"

# Metal fill
# With CHECK_FILL=FILE, every box of the fill list ("LAYER x0 y0 x1 y1" in
# um) must stay out of the area that the floorplan blocks, which is the
# monitor's size and the clearance rounded out to whole sites and rows, up
# to the die's corner.
set fill_file [flow_env CHECK_FILL ""]
if {$fill_file ne ""} {
    set row_site [[lindex [$block getRows] 0] getSite]
    set site_width [um [$row_site getWidth]]
    set row_height [um [$row_site getHeight]]
    set blocked_x0 [expr {[$core xMax] - [ord::microns_to_dbu [expr {ceil(($keepout_width + $keepout_clearance) / $site_width) * $site_width}]]}]
    set blocked_y0 [expr {[$core yMax] - [ord::microns_to_dbu [expr {ceil(($keepout_height + $keepout_clearance) / $row_height) * $row_height}]]}]
    set blocked [list $blocked_x0 $blocked_y0 [$die xMax] [$die yMax]]

    set fill_faults {}
    set fill_boxes {}
    set inside 0
    set coordinate {-?[0-9]+\.[0-9]{3}}
    if {![file isfile $fill_file] || [catch {open $fill_file} handle]} {
        lappend fill_faults "no fill list $fill_file"
    } else {
        set number 0
        foreach line [split [read -nonewline $handle] \n] {
            incr number
            if {[string index $line 0] eq "#"} {
                continue
            }
            if {![regexp "^(\\S+) ($coordinate) ($coordinate) ($coordinate) ($coordinate)\$" $line -> layer x0 y0 x1 y1]
                    || $x0 >= $x1 || $y0 >= $y1} {
                lappend fill_faults "line $number unparsed ($line)"
                continue
            }
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend fill_faults "line $number is on $layer"
                continue
            }
            dict incr fill_boxes $layer
            lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
            if {$x0 < [lindex $blocked 2] && $x1 > [lindex $blocked 0] && $y0 < [lindex $blocked 3] && $y1 > [lindex $blocked 1]} {
                incr inside
                lappend fill_faults "line $number in the keep-out ($line)"
            }
        }
        close $handle
        if {![dict size $fill_boxes] && ![llength $fill_faults]} {
            lappend fill_faults "the list holds no box"
        }
    }
    set by_layer [join [lmap {layer count} [lsort -stride 2 $fill_boxes] {format "%s %d" $layer $count}] {, }]
    result keepout_fill [expr {![llength $fill_faults]}] \
        [format "%d fill boxes (%s) in %s, %d in the blocked keep-out (%.2f, %.2f) to (%.2f, %.2f) um; %s" \
            [tcl::mathop::+ 0 {*}[dict values $fill_boxes]] $by_layer $fill_file $inside \
            [um $blocked_x0] [um $blocked_y0] [um [$die xMax]] [um [$die yMax]] [join [lrange $fill_faults 0 4] {; }]]
}

# PIN SIDES
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set at [dict create \
        west [expr {[$box xMin] <= [$die xMin]}] \
        east [expr {[$box xMax] >= [$die xMax] && [$box yMax] <= $keepout_y0}] \
        south [expr {[$box yMin] <= [$die yMin]}] \
        north [expr {[$box yMax] >= [$die yMax]}]]
    if {$side eq "" || ![dict get $at $side]} {
        lappend wrong "$name ($side)"
    }
}
result pin_sides [expr {![llength $wrong]}] "[llength $wrong] signal pins off their side [lrange $wrong 0 4]"

# PIN ORDER
# Each edge's pins, sorted along it, must stand in release 3.1's order, which
# the pin order file holds with the edge and order of every port.
set order_faults {}
set reference {}
if {[catch {open $pin_order_file} handle]} {
    lappend order_faults "no pin order file $pin_order_file"
} else {
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0 0] ne "edge" || [lrange [lindex $lines 0] 1 2] ne {order port}} {
        lappend order_faults "$pin_order_file has no header 'edge order port ...'"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        lassign $line edge order port
        if {[llength $line] != 6 || $edge ni {west east south north} || ![string is digit -strict $order]} {
            lappend order_faults "$pin_order_file:$number unparsed ($line)"
        } elseif {[dict exists $reference $port]} {
            lappend order_faults "$pin_order_file:$number lists $port twice"
        } else {
            dict set reference $port [list $edge $order]
        }
    }
    if {![dict size $reference]} {
        lappend order_faults "$pin_order_file lists no port"
    }
}

set along {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        lappend order_faults "[$bterm getName] is on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
        continue
    }
    set edge [lindex $edges 0]
    set position [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    dict lappend along $edge [list $position [$bterm getName]]
}
set layout_order {}
set counts {}
dict for {edge pins} $along {
    set rank 0
    foreach pin [lsort -integer -index 0 $pins] {
        dict set layout_order [lindex $pin 1] [list $edge [incr rank]]
    }
    lappend counts "$edge $rank"
}
if {[dict size $reference]} {
    dict for {port place} $reference {
        if {![dict exists $layout_order $port]} {
            if {[$block findBTerm $port] eq "NULL"} {
                lappend order_faults "$port of the pin order file is not in the layout"
            }
        } elseif {[dict get $layout_order $port] ne $place} {
            lappend order_faults "$port is [join [dict get $layout_order $port] { }] in the layout, [join $place { }] in release 3.1"
        }
    }
    dict for {port place} $layout_order {
        if {![dict exists $reference $port]} {
            lappend order_faults "$port is not in the pin order file"
        }
    }
}
result pin_order [expr {![llength $order_faults]}] \
    "pins by edge [join $counts {, }] against [dict size $reference] in $pin_order_file; [llength $order_faults] faults [join [lrange $order_faults 0 4] {; }]"

# MACROS
set wrong {}
foreach {name slot orient} $macro_slots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $orient} {
        lappend wrong "$name [$inst getOrient], not $orient"
    }
}
result macro_orientation [expr {![llength $wrong]}] "[expr {[llength $macro_slots] / 3}] macros, [join $wrong {, }]"

# SCAN CHAINS
set masters [scan_flop_masters $scan_flops]
set domain_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
        dict set domain_of [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
    }
}
# The next scan flop or scan port behind a net, through the buffers, delay
# cells and inverter pairs that repair puts into a chain.
proc chain_load {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    if {$depth == 0} {
        return {none NULL}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            set found [chain_load [[$inst getFirstOutput] getNet] [expr {$depth - 1}]]
            if {[lindex $found 0] ne "none"} {
                return $found
            }
        }
    }
    return {none NULL}
}

set chained {}
set faults {}
set per_domain {}
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
        continue
    }
    set chain {}
    lassign [chain_load [$bterm getNet] 8] kind load
    while {$kind eq "flop" && ![dict exists $chained [$load getName]]} {
        lappend chain $load
        dict set chained [$load getName] 1
        lassign [chain_load [[$load findITerm Q] getNet] 8] kind load
    }
    if {![llength $chain]} {
        lappend faults "[$bterm getName] reaches no scan flop"
        continue
    }
    set domains [lsort -unique [lmap inst $chain {dict get $domain_of [$inst getName]}]]
    if {[llength $domains] != 1} {
        lappend faults "[$bterm getName] crosses domains $domains"
    }
    if {$kind ne "port"} {
        lappend faults "[$bterm getName] does not end at a scan output"
    }
    if {[is_first_stage [lindex $chain end] $domain_of]} {
        lappend faults "[$bterm getName] ends on a synchronizer's first stage"
    }
    dict incr per_domain [lindex $domains 0]
}
# Spare registers stay out of the chains and are checked with the spares.
set unchained 0
foreach name [dict keys $domain_of] {
    if {![dict exists $chained $name] && ![string match spare_* $name]} {
        incr unchained
    }
}
if {$unchained} {
    lappend faults "$unchained scan flops in no chain"
}
foreach {clock count} $scan_chains {
    if {![dict exists $per_domain $clock] || [dict get $per_domain $clock] != $count} {
        lappend faults "$clock has [expr {[dict exists $per_domain $clock] ? [dict get $per_domain $clock] : 0}] chains, not $count"
    }
}
result scan_chains [expr {![llength $faults]}] "chains by domain: $per_domain, [dict size $chained] flops; [join $faults {; }]"

# SPARE CELLS
# Spares are known by name alone, spare_REGION_GROUP_ROLE, as the DEF holds
# no record of the groups that the spares stage built.
set regions [dict keys $spare_regions]
set region_of_prefix {}
foreach {region prefixes} $spare_regions {
    foreach prefix $prefixes {
        dict set region_of_prefix $prefix $region
    }
}
set groups {}
set counts {}
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z]+)_(0|[1-9][0-9]*)_(.+)$} $name -> region group role] || $region ni $regions} {
        lappend misnamed $name
        continue
    }
    dict set groups $region $group $role $inst
    dict incr counts [list [[$inst getMaster] getName] $region]
}

# Table by cell and region
set cells [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
puts [format "spares: %-18s%s%8s" cell [join [lmap region $regions {format %11s $region}] ""] total]
set column_totals {}
foreach cell $cells {
    set row_total 0
    set row {}
    foreach region $regions {
        set count [expr {[dict exists $counts [list $cell $region]] ? [dict get $counts [list $cell $region]] : 0}]
        append row [format %11d $count]
        incr row_total $count
        dict incr column_totals $region $count
    }
    puts [format "spares: %-18s%s%8d" $cell $row $row_total]
}
set row {}
set all 0
foreach region $regions {
    set count [expr {[dict exists $column_totals $region] ? [dict get $column_totals $region] : 0}]
    append row [format %11d $count]
    incr all $count
}
puts [format "spares: %-18s%s%8d" all $row $all]

# Claims
# A metal-only change lists every signal pin of each spare that it uses,
# with the net that the pin is on after the change. A claimed spare is
# held to its list instead of the tie and scan rules.
set claims_file [flow_env CHECK_SPARE_CLAIMS ""]
set claims {}
set claim_faults {}
if {$claims_file ne ""} {
    if {![file isfile $claims_file] || [catch {open $claims_file} handle]} {
        lappend claim_faults "no claims list $claims_file"
    } else {
        set number 0
        foreach line [split [read -nonewline $handle] \n] {
            incr number
            if {($number == 1 && [string index $line 0] eq "#") || ($number == 2 && $line eq "spare\tpin\tnet")} {
                continue
            }
            set fields [split $line \t]
            if {$number <= 2 || [llength $fields] != 3 || [llength [lsearch -all -regexp $fields {^\S+$}]] != 3} {
                lappend claim_faults "line $number unparsed ($line)"
                continue
            }
            lassign $fields spare pin net
            if {[dict exists $claims $spare $pin]} {
                lappend claim_faults "$spare $pin listed twice"
            }
            dict set claims $spare $pin $net
        }
        close $handle
        if {![dict size $claims] && ![llength $claim_faults]} {
            lappend claim_faults "the list claims no spare"
        }
    }
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $iterm
        }
    }
    return $pins
}

set claimed {}
dict for {spare listed} $claims {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        lappend claim_faults "$spare missing"
        continue
    }
    if {![regexp {^spare_([a-z]+)_(0|[1-9][0-9]*)_(.+)$} $spare -> region] || $region ni $regions} {
        lappend claim_faults "$spare is not a spare"
        continue
    }
    dict set claimed $spare 1
    set pins [signal_pins $inst]
    dict for {pin iterm} $pins {
        set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        if {![dict exists $listed $pin]} {
            lappend claim_faults "$spare $pin on $net is not listed"
        } elseif {[dict get $listed $pin] ne $net} {
            lappend claim_faults "$spare $pin is on $net, listed on [dict get $listed $pin]"
        }
    }
    foreach pin [dict keys $listed] {
        if {![dict exists $pins $pin]} {
            lappend claim_faults "$spare has no pin $pin"
        }
    }
}

# With a list given, the nets of a spare that it does not claim reach only
# the spare's own group and claimed spares. The clock, reset and scan
# enable pins, which every group has on the block's own nets, are left out.
if {$claims_file ne ""} {
    dict for {region by_group} $groups {
        dict for {group roles} $by_group {
            dict for {role inst} $roles {
                if {[dict exists $claimed [$inst getName]]} {
                    continue
                }
                dict for {pin iterm} [signal_pins $inst] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || $pin in {CLK RESET_B SCE}} {
                        continue
                    }
                    set outside [$net getBTermCount]
                    foreach other [$net getITerms] {
                        set name [[$other getInst] getName]
                        if {![string match spare_${region}_${group}_* $name] && ![dict exists $claimed $name]} {
                            incr outside
                        }
                    }
                    if {$outside} {
                        lappend claim_faults "[$inst getName] $pin is not claimed and its net [$net getName] has $outside pins outside its group"
                    }
                }
            }
        }
    }
}

# Kits
proc signal_inputs {master_name} {
    set count 0
    foreach mterm [[find_master $master_name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

set faults [lmap name [lrange $misnamed 0 4] {format "%s is not a spare name" $name}]
if {[llength $misnamed] > 5} {
    lappend faults "[expr {[llength $misnamed] - 5}] more misnamed"
}
set group_counts {}
set kit_size {}
foreach region $regions {
    set clocks clk
    set kit $spare_kit
    if {$region eq "control"} {
        lappend clocks pclk
        set kit $spare_control_kit
    }
    set expected {}
    set tied 0
    foreach clock $clocks {
        dict set expected ${clock}_gate $spare_clock_gate
        dict set expected ${clock}_reg $spare_register
        incr tied 3 ;# GATE, D and SCD
    }
    foreach {role master count} $kit {
        for {set i 0} {$i < $count} {incr i} {
            dict set expected ${role}_$i $master
        }
        incr tied [expr {$count * [signal_inputs $master]}]
    }
    for {set i 0} {$i < $spare_diodes} {incr i} {
        dict set expected diode_$i $spare_diode
    }
    dict set expected tiehi [lindex $tie_high 0]
    for {set i 0} {$i < ($tied + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr i} {
        dict set expected tielo_$i [lindex $tie_low 0]
    }
    dict set kit_size $region [dict size $expected]

    if {![dict exists $groups $region]} {
        lappend faults "$region has no spare group"
        continue
    }
    set numbers [lsort -integer [dict keys [dict get $groups $region]]]
    dict set group_counts $region [llength $numbers]
    if {[lindex $numbers end] != [llength $numbers] - 1} {
        lappend faults "$region groups are numbered $numbers"
    }
    foreach group $numbers {
        set roles [dict get $groups $region $group]
        dict for {role master} $expected {
            if {![dict exists $roles $role]} {
                lappend faults "spare_${region}_${group}_$role missing"
            } elseif {[set found [[[dict get $roles $role] getMaster] getName]] ne $master} {
                lappend faults "spare_${region}_${group}_$role is $found, not $master"
            }
        }
        foreach role [dict keys $roles] {
            if {![dict exists $expected $role]} {
                lappend faults "spare_${region}_${group}_$role is not in the kit"
            }
        }
    }
}
result spare_kits [expr {![llength $faults]}] \
    "groups by region: $group_counts, kits of [join [lmap region $regions {dict get $kit_size $region}] /] cells; [join [lrange $faults 0 9] {; }]"

# Ties
# Every tied input must hang on a low tie of its own group, and no spare
# tie may drive more than spare_tie_fanout pins.
set faults {}
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set tie_nets 0
set most_loads 0
dict for {region by_group} $groups {
    dict for {group roles} $by_group {
        set prefix spare_${region}_$group
        dict for {role inst} $roles {
            set master [$inst getMaster]
            # A claimed tie keeps the fanout limit.
            if {[$master getName] ni $tie_masters && [dict exists $claimed [$inst getName]]} {
                continue
            }
            if {[$master getName] in $tie_masters} {
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set net [$output getNet]
                set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
                incr tie_nets
                set most_loads [expr {max($most_loads, $loads)}]
                if {$loads > $spare_tie_fanout} {
                    lappend faults "[$net getName] drives $loads pins"
                }
                continue
            }
            if {[string match *_reg $role]} {
                set pins {D SCD}
            } elseif {[string match *_gate $role]} {
                set pins GATE
            } elseif {[string match diode_* $role]} {
                set pins {}
            } else {
                set pins {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                        lappend pins [$mterm getName]
                    }
                }
            }
            foreach pin $pins {
                set iterm [$inst findITerm $pin]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match ${prefix}_tielo_* [[$driver getInst] getName]]} {
                    lappend faults "[$inst getName] $pin is not on a low tie of its group"
                }
            }
        }
    }
}
set exempt [expr {$claims_file eq "" ? "" : ", inputs of [dict size $claimed] claimed spares exempt"}]
result spare_ties [expr {$tie_nets && ![llength $faults]}] \
    "$tie_nets spare tie nets, at most $most_loads pins each, $spare_tie_fanout allowed$exempt; [join [lrange $faults 0 4] {; }]"

# Reach
# A group stands at the mean of its cells' centers. Every register of a
# region needs a group of that region within spare_reach, along x and y.
set sites {}
dict for {region by_group} $groups {
    dict for {group roles} $by_group {
        set sum_x 0
        set sum_y 0
        dict for {role inst} $roles {
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict lappend sites $region [list [expr {$sum_x / [dict size $roles]}] [expr {$sum_y / [dict size $roles]}]]
    }
}
set reach [ord::microns_to_dbu $spare_reach]
set faults {}
set registers {}
set unreached {}
set farthest {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni $masters || [string match spare_* $name]} {
        continue
    }
    set prefix [lindex [split $name .] 0]
    if {![dict exists $region_of_prefix $prefix]} {
        continue
    }
    set region [dict get $region_of_prefix $prefix]
    dict incr registers $region
    lassign [center $inst] x y
    set nearest ""
    if {[dict exists $sites $region]} {
        foreach site [dict get $sites $region] {
            lassign $site sx sy
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        dict incr unreached $region
        lappend faults "$name [expr {$nearest eq "" ? "has no group" : [format "%.1f um from its nearest group" [um $nearest]]}]"
    }
    if {$nearest ne "" && (![dict exists $farthest $region] || $nearest > [dict get $farthest $region])} {
        dict set farthest $region $nearest
    }
}
set summary {}
foreach region $regions {
    set count [expr {[dict exists $registers $region] ? [dict get $registers $region] : 0}]
    set out [expr {[dict exists $unreached $region] ? [dict get $unreached $region] : 0}]
    set distance [expr {[dict exists $farthest $region] ? [format %.1f [um [dict get $farthest $region]]] : "-"}]
    lappend summary "$region $count ($out out, farthest $distance um)"
}
if {![dict size $registers]} {
    lappend faults "no register of any region"
}
result spare_reach [expr {![llength $faults]}] \
    "registers by region within $spare_reach um of a group: [join $summary {, }]; [join [lrange $faults 0 4] {; }]"

# Buses that a change must reach from one group, as ECO 1 did the INIT
# registers: every bit within spare_reach of the same group.
set faults {}
set summary {}
foreach {region buses} $spare_buses {
    foreach bus $buses {
        set bits {}
        foreach inst [$block getInsts] {
            if {[string first "$bus\[" [string map {\\ {}} [$inst getName]]] == 0} {
                lappend bits [center $inst]
            }
        }
        if {![llength $bits]} {
            lappend faults "no register of the bus $bus"
            continue
        }
        set best ""
        if {[dict exists $sites $region]} {
            foreach site [dict get $sites $region] {
                lassign $site sx sy
                set worst 0
                foreach bit $bits {
                    lassign $bit x y
                    set worst [expr {max($worst, abs($x - $sx) + abs($y - $sy))}]
                }
                if {$best eq "" || $worst < $best} {
                    set best $worst
                }
            }
        }
        if {$best eq "" || $best > $reach} {
            lappend faults "$bus has no $region group within reach of all [llength $bits] bits"
        }
        lappend summary [format "%s %d bits, farthest %.1f um from one group" $bus [llength $bits] [expr {$best eq "" ? -1 : [um $best]}]]
    }
}
result spare_buses [expr {![llength $faults]}] "[join $summary {, }]; [join $faults {; }]"

# Registers out of the chains
set faults {}
set spare_registers 0
set claimed_registers 0
dict for {region by_group} $groups {
    dict for {group roles} $by_group {
        dict for {role inst} $roles {
            if {![string match *_reg $role]} {
                continue
            }
            incr spare_registers
            set name [$inst getName]
            if {[dict exists $claimed $name]} {
                incr claimed_registers
                continue
            }
            set net [[$inst findITerm SCD] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_low 0]} {
                lappend faults "$name SCD is not tied low"
            }
            set net [[$inst findITerm Q] getNet]
            if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                lappend faults "$name Q drives [$net getName]"
            }
        }
    }
}
if {$claims_file eq ""} {
    set scan_text "$spare_registers spare registers, each with SCD tied low and Q open"
} else {
    set scan_text "$spare_registers spare registers, $claimed_registers of them claimed, the others each with SCD tied low and Q open"
}
result spare_scan [expr {$spare_registers && ![llength $faults]}] "$scan_text; [join [lrange $faults 0 4] {; }]"

if {$claims_file ne ""} {
    set pins 0
    dict for {spare listed} $claims {
        incr pins [dict size $listed]
    }
    result spare_claims [expr {![llength $claim_faults]}] \
        "[dict size $claims] spares and $pins pins claimed in $claims_file; [join [lrange $claim_faults 0 4] {; }]"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high {}
foreach segment $segments {
    set layer [$tech findLayer [lindex $segment 0]]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "wire on [lindex $segment 0]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_level} {
                lappend high [$bterm getName]
            }
            if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "TopMetal1"} {
                lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result routing_layers [expr {$max_signal_layer eq "Metal5" && ![llength $high] && $top_metal2 == 0}] \
    "signals up to $max_signal_layer, supply pins on TopMetal1, $top_metal2 TopMetal2 shapes; [lrange $high 0 4]"

if {$misses} {
    puts "FAIL: $misses checks missed"
    exit 1
}
puts "check_floorplan: all checks pass"
