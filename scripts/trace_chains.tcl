source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set db_file [flow_env CHAINS_DB ""]
set def_file [flow_env CHAINS_DEF ""]
set report [flow_env CHAINS_REPORT ""]
if {$report eq "" || ($db_file eq "") == ($def_file eq "")} {
    flow_fail "CHAINS_REPORT names the chain report, and CHAINS_DB or CHAINS_DEF the layout"
}
file delete $report
if {$db_file ne ""} {
    if {![file exists $db_file]} {
        flow_fail "no database $db_file"
    }
    read_db $db_file
} else {
    if {![file exists $def_file]} {
        flow_fail "no DEF $def_file"
    }
    load_lefs
    read_def $def_file
}
set block [ord::get_db_block]
set masters [scan_flop_masters $scan_flops]

# SCAN LOADS
# Scan inputs and scan outputs behind a net, through the buffers, delay
# cells and inverters that repair puts into a chain, each with the number
# of inverters on its way. Nets with more than one driver are noted.
set shorted {}
proc scan_loads {net depth inverters} {
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {$drivers > 1} {
        dict set ::shorted [$net getName] 1
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [[$inst getMaster] getName] in $::masters} {
            lappend loads [list flop [$inst getName] $inverters]
        } elseif {[$iterm isInputSignal] && [regexp {_(buf|dlygate4sd[0-9]|inv)_} [[$inst getMaster] getName] -> kind]} {
            set output [$inst getFirstOutput]
            if {$depth == 0 || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend loads {*}[scan_loads [$output getNet] [expr {$depth - 1}] [expr {$inverters + ($kind eq "inv")}]]
        }
    }
    return $loads
}

# CHAINS
# Each chain is followed from its scan input, one flop at a time, until a
# flop drives a scan output and no other scan input.
set faults {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend inputs [list $index $bterm]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        dict set outputs $index 0
    }
}
if {![llength $inputs]} {
    flow_fail "no scan_in ports"
}

set chained {}
set lines {}
foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry index bterm
    set name [$bterm getName]
    set loads [expr {[$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet] 16 0]}]
    set chain {}
    set inverted 0
    set end ""
    while {1} {
        if {[llength $loads] != 1} {
            set from [expr {[llength $chain] ? [lindex $chain end] : $name}]
            if {![llength $loads]} {
                lappend faults "$name: $from reaches no scan flop and no scan output"
            } else {
                set names [lmap load [lrange $loads 0 3] {lindex $load 1}]
                lappend faults "$name: $from reaches [llength $loads] scan loads, [join $names {, }]"
            }
            break
        }
        lassign [lindex $loads 0] kind load inverters
        set inverted [expr {$inverted + $inverters}]
        if {$kind eq "port"} {
            set end $load
            break
        }
        if {[dict exists $chained $load]} {
            lappend faults "$name: $load is reached a second time, first from [dict get $chained $load]"
            break
        }
        dict set chained $load $name
        lappend chain $load
        set q [[$block findInst $load] findITerm Q]
        set loads [expr {[$q getNet] eq "NULL" ? {} : [scan_loads [$q getNet] 16 0]}]
    }
    if {$end eq ""} {
        continue
    }
    if {![llength $chain]} {
        lappend faults "$name: reaches $end through no scan flop"
        continue
    }
    regexp {\[([0-9]+)\]} $end -> out_index
    if {[dict get $outputs $out_index]} {
        lappend faults "$name: ends at $end, which another chain ends at"
    }
    dict set outputs $out_index 1
    if {$inverted % 2} {
        lappend faults "$name: inverts its data, with an odd number of inverters ($inverted)"
    }
    set clocks [lsort -unique [lmap flop $chain {clock_source [[[$block findInst $flop] findITerm CLK] getNet]}]]
    if {[llength $clocks] != 1} {
        lappend faults "$name: crosses the clocks $clocks"
    }
    lappend lines "chain $index $out_index [lindex $clocks 0] [llength $chain] [lindex $chain 0] [lindex $chain end]"
}
dict for {index used} $outputs {
    if {!$used} {
        lappend faults "scan_out\[$index\] ends no chain"
    }
}
foreach net [lsort [dict keys $shorted]] {
    lappend faults "net $net on a chain has more than one driver"
}

# FLOPS ON NO CHAIN
# Spare registers stay out of the chains until a change uses them, and are
# passed while their scan input is tied low.
set unchained {}
set unused 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni $masters || [dict exists $chained $name]} {
        continue
    }
    if {[string match spare_* $name]} {
        set net [[$inst findITerm SCD] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $tie_low 0]} {
            incr unused
            continue
        }
    }
    lappend unchained $name
}
if {[llength $unchained]} {
    lappend faults "[llength $unchained] scan flops on no chain, [join [lrange $unchained 0 4] {, }]"
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "trace_chains: FAIL $fault"
    }
    exit 1
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "trace_chains: [llength $lines] chains of [dict size $chained] flops, $unused spare registers on none,\
    written to $report"
