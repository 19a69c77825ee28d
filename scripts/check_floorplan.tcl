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

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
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
set planned [expr {($cell_area_um2 + $macro_area) / $core_utilization}]
set aspect [expr {$width / $height}]
result outline [expr {abs($aspect - $core_aspect) < 0.01 * $core_aspect && abs($width * $height - $planned) < 0.01 * $planned}] \
    [format "core %.2f x %.2f um, aspect %.3f, area %.0f um2 against %.0f planned" $width $height $aspect [expr {$width * $height}] $planned]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {[flow_env CHECK_STAGE placed] eq "final"} {
    set utilization_limit $final_utilization_limit
} else {
    set utilization_limit [expr {$core_utilization + 0.02}]
}
result utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of the core in cells and macros, at most %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]

# KEEP-OUT
set keepout_x0 [expr {[$core xMax] - [ord::microns_to_dbu [expr {$width * $keepout_width_share}]]}]
set keepout_y0 [expr {[$core yMax] - [ord::microns_to_dbu [expr {$height * $keepout_height_share}]]}]
set keepout [list $keepout_x0 $keepout_y0 [$die xMax] [$die yMax]]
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
set unchained [expr {[dict size $domain_of] - [dict size $chained]}]
if {$unchained} {
    lappend faults "$unchained scan flops in no chain"
}
foreach {clock count} $scan_chains {
    if {![dict exists $per_domain $clock] || [dict get $per_domain $clock] != $count} {
        lappend faults "$clock has [expr {[dict exists $per_domain $clock] ? [dict get $per_domain $clock] : 0}] chains, not $count"
    }
}
result scan_chains [expr {![llength $faults]}] "chains by domain: $per_domain, [dict size $chained] flops; [join $faults {; }]"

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
