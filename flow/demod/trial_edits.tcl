# The stage has loaded the source database with its parasitics.
set dbu [$block getDbUnitsPerMicron]
set scan_masters [scan_flop_masters $scan_flops]
set report [open $dir/edits.txt w]

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc radius {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {round(hypot($ax - $bx, $ay - $by))}]
}

proc note {line} {
    puts "trial: $line"
    puts $::report $line
}

# SPARE REGISTER
# The control groups' registers and the chain links of their clock. A link is
# a scan flop whose SCD is wired straight to the previous flop's Q.
set links {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        continue
    }
    set previous [$driver getInst]
    if {[[$previous getMaster] getName] ni $scan_masters || [string match spare_* [$previous getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq [clock_source [[$previous findITerm CLK] getNet]]} {
        lappend links [list $previous $inst $net $clock]
    }
}

# The register goes where it adds the least wire to a chain of its clock.
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_control_(\d+)_(\w+)_reg$} [$inst getName] -> group clock]} {
        continue
    }
    foreach link $links {
        lassign $link previous next net link_clock
        if {$link_clock ne $clock} {
            continue
        }
        set detour [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
            set best [list $detour $inst $group $clock {*}$link]
        }
    }
}
if {$best eq ""} {
    flow_fail "no scan link of a control group's clock"
}
lassign $best detour register group clock previous next link_net
set prefix spare_control_$group
set register [claim_spare [$register getName]]
set gate [claim_spare ${prefix}_${clock}_gate]
set tiehi [claim_spare ${prefix}_tiehi]

note "register [$register getName] on leaf [[[$gate findITerm CLK] getNet] getName] through [$gate getName]"
note "register reset net [[[$register findITerm RESET_B] getNet] getName] from [reset_root [[$register findITerm RESET_B] getNet]]"
note "register between [$previous getName] and [$next getName], [microns [distance $previous $register]] and [microns [distance $register $next]] um away"

# The gate is held open by the group's high tie, so the register takes every
# clock edge.
set high [create_net ${prefix}_high]
connect_pin $tiehi [lindex $tie_high 1] $high
cut_tie $gate GATE
connect_pin $gate GATE $high
$high setDoNotTouch 1

# The register joins the chain between the two flops, and D stays tied low.
set register_q [create_net [$register getName]_q]
cut_tie $register SCD
connect_pin $register SCD $link_net
connect_pin $register Q $register_q
connect_pin $next SCD $register_q
set used [list [$link_net getName] [$register_q getName]]

# MUX SPLICES
# Nets of u_regs and u_ctrl driven by a register, whose fan-out reaches only
# data pins of registers of the driver's clock. Synchronizer stages, and nets
# that reach an SRAM or a clock, reset, scan-enable or gate-enable pin, are
# left out, and so are nets whose paths have less than the floors of slack on
# the source's parasitics.
set splice_count 32
set mux_reach [expr {round($spare_reach * $dbu)}]
set setup_floor 1.0
set hold_floor 0.2
set cone_limit 400

# Clock of every register that the net reaches, or "" where the net reaches
# a macro, a control pin or more than cone_limit cells.
proc cone_clocks {net} {
    set clocks {}
    set visited {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                return ""
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] ni {D SCD}} {
                    return ""
                }
                dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
                continue
            }
            if {[dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            if {[dict size $visited] > $::cone_limit} {
                return ""
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $clocks]
}

set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || [$net isDoNotTouch]
        || [$net getName] in $used} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set launch [$driver getInst]
    set name [$launch getName]
    if {[lindex [split $name .] 0] ni {u_regs u_ctrl} || [[$launch getMaster] getName] ni $scan_masters
        || [string match *_sync.* $name]} {
        continue
    }
    set loads [expr {[$net getITermCount] - 1}]
    if {$loads < 1 || $loads > $fanout_limit} {
        continue
    }
    set clock [clock_source [[$launch findITerm CLK] getNet]]
    if {[cone_clocks $net] ne [list $clock]} {
        continue
    }
    set pin [driver_pin $net]
    set setup [through_slack $pin max slow]
    set hold [through_slack $pin min fast]
    if {$setup eq "" || $hold eq "" || $setup < $setup_floor || $hold < $hold_floor} {
        continue
    }
    lappend candidates [list $net $setup $hold]
}
note "[llength $candidates] nets of u_regs and u_ctrl qualify for a splice"

# Spare muxes of every control group, each paired with a net whose every pin
# lies within the plan's reach of it, along x and y. Pairs are taken nearest
# first.
set pairs {}
foreach inst [$block getInsts] {
    if {![string match spare_control_*_mux2_* [$inst getName]]} {
        continue
    }
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        set span 0
        foreach iterm [$net getITerms] {
            set span [expr {max($span, [distance $inst [$iterm getInst]])}]
        }
        if {$span <= $mux_reach} {
            lappend pairs [list $span $inst {*}$candidate]
        }
    }
}
set splices {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair span mux net setup hold
    if {[dict exists $splices [$mux getName]] || [$net getName] in $used} {
        continue
    }
    dict set splices [$mux getName] [list $net $span $setup $hold]
    lappend used [$net getName]
    if {[dict size $splices] == $splice_count} {
        break
    }
}
if {[dict size $splices] < $splice_count} {
    flow_fail "only [dict size $splices] nets found for $splice_count splices"
}

# Each mux passes its net on A0, with S and A1 left on their tie.
foreach name [lsort -dictionary [dict keys $splices]] {
    lassign [dict get $splices $name] net span setup hold
    set mux [claim_spare $name]
    set driver [[$net getFirstOutput] getInst]
    set output [create_net ${name}_x]
    set loads [move_loads $net $output]
    cut_tie $mux A0
    connect_pin $mux A0 $net
    connect_pin $mux X $output
    note [format "%-26s %-40s %d loads, span %s um, setup %.3f ns, hold %.3f ns" $name [$driver getName] $loads [microns $span] $setup $hold]
}
close $report
