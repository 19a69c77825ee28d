# The stage has loaded release 3.0's final database with its parasitics.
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

proc note {line} {
    puts "eco2: $line"
    puts $::report $line
}

proc ns {slack} {
    if {$slack eq ""} {
        return -
    }
    return [format %+.3f $slack]
}

# TAPPED REGISTERS
# Found by the RTL register names that synthesis keeps, since their output
# nets may carry numbers. The library's scan flop has no set, so a register
# that resets to 1 (a $_DFFE_PP1P_ cell) holds its complement, and Q is then
# the inverted value.
proc register_q {name inverted} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {[string first "${name}\$" $inst_name] == 0 && [$inst findITerm Q] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "register $name matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    if {[string match {*$_DFF*_PP1*} [$inst getName]] != $inverted} {
        flow_fail "register [$inst getName] does not hold the polarity that the edits expect"
    }
    set net [[find_pin $inst Q] getNet]
    if {$net eq "NULL"} {
        flow_fail "register $name drives nothing"
    }
    return [list $inst $net]
}

lassign [register_q u_mbist.bist_select 0] select_reg select
lassign [register_q u_mbist.busy_q 0] busy_reg busy
lassign [register_q {u_mbist.phase_q\[0\]} 0] phase0_reg phase0
lassign [register_q {u_mbist.phase_q\[1\]} 0] phase1_reg phase1
lassign [register_q u_ctrl.clearing_q 1] clearing_reg clearing_n
lassign [register_q {u_regs.cfg_hold\[0\]} 0] hold_reg hold

# Slack of every tapped net on release 3.0's layout, before any edit.
foreach {label net} [list select $select busy $busy phase0 $phase0 phase1 $phase1 clearing_n $clearing_n hold $hold] {
    set pin [driver_pin $net]
    set loads [expr {[$net getITermCount] - 1}]
    note [format "before: %-9s %-28s %2d loads, setup %s ns (slow), hold %s ns (fast)" \
        $label [$net getName] $loads [ns [through_slack $pin max slow]] [ns [through_slack $pin min fast]]]
}

# The request bit feeds only the core control's clear logic, apart from the
# next flop's scan input, which stays on it.
set hold_loads {}
foreach iterm [$hold getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend hold_loads $iterm
    }
}
if {[llength $hold_loads] != 2} {
    flow_fail "the request bit has [llength $hold_loads] logic loads, 2 expected"
}
foreach iterm $hold_loads {
    note "before: request bit load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SPARES
# Group control_2 stands between the self-test unit and the clear sequencer,
# and takes the flag and its logic. The request bit's gate comes from group
# input_1, which lies within 300 um of both the request bit and group
# control_2, where group control_1's gate would need a 480 um net.
set prefix spare_control_2
set register [claim_spare ${prefix}_clk_reg]
set gate [claim_spare ${prefix}_clk_gate]
set tiehi [claim_spare ${prefix}_tiehi]
set open_gate [claim_spare ${prefix}_a21oi_0]
set keep_gate [claim_spare ${prefix}_or2_0]
set owed_gate [claim_spare ${prefix}_nand2_0]
set image_gate [claim_spare spare_input_1_nand2b_0]
set set_gate [claim_spare ${prefix}_mux2_0]
set next_gate [claim_spare ${prefix}_and2_0]

note "register [$register getName] on leaf [[[$gate findITerm CLK] getNet] getName] through [$gate getName]"
note "register reset net [[[$register findITerm RESET_B] getNet] getName] from [reset_root [[$register findITerm RESET_B] getNet]]"

# The gate is held open by the group's high tie, so the register takes every
# clock edge.
set high [create_net ${prefix}_high]
connect_pin $tiehi [lindex $tie_high 1] $high
cut_tie $gate GATE
connect_pin $gate GATE $high
$high setDoNotTouch 1

# CLEAR LOGIC
# The unit's last phase is 3, both phase bits set.
# open = !(phase0 & phase1 | busy), open_n = !(owed & open),
# image = request | !open_n, keep = clearing_n | busy,
# raise = owed ? 1 : select, next = keep & raise.
set owed [create_net eco2_clear_owed]
set open [create_net eco2_clear_open]
set keep [create_net eco2_clear_keep]
set open_n [create_net eco2_clear_open_n]
set image [create_net eco2_clear_image]
set raise [create_net eco2_clear_raise]
set next [create_net eco2_clear_next]

cut_tie $open_gate A1
cut_tie $open_gate A2
cut_tie $open_gate B1
connect_pin $open_gate A1 $phase0
connect_pin $open_gate A2 $phase1
connect_pin $open_gate B1 $busy
connect_pin $open_gate Y $open

cut_tie $keep_gate A
cut_tie $keep_gate B
connect_pin $keep_gate A $clearing_n
connect_pin $keep_gate B $busy
connect_pin $keep_gate X $keep

cut_tie $owed_gate A
cut_tie $owed_gate B
connect_pin $owed_gate A $owed
connect_pin $owed_gate B $open
connect_pin $owed_gate Y $open_n

cut_tie $set_gate A0
cut_tie $set_gate A1
cut_tie $set_gate S
connect_pin $set_gate A0 $select
connect_pin $set_gate A1 $high
connect_pin $set_gate S $owed
connect_pin $set_gate X $raise

cut_tie $next_gate A
cut_tie $next_gate B
connect_pin $next_gate A $keep
connect_pin $next_gate B $raise
connect_pin $next_gate X $next

cut_tie $register D
connect_pin $register D $next
connect_pin $register Q $owed

# The request bit's logic loads move to the gate's output.
cut_tie $image_gate A_N
cut_tie $image_gate B
connect_pin $image_gate A_N $hold
connect_pin $image_gate B $open_n
foreach iterm $hold_loads {
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $image
}
connect_pin $image_gate Y $image

# SCAN
# The register joins the chain link of its clock that it lengthens least. A
# link is a scan flop whose SCD is wired straight to the previous flop's Q.
set clock [clock_source [[$gate findITerm CLK] getNet]]
set best ""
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
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock || [clock_source [[$previous findITerm CLK] getNet]] ne $clock} {
        continue
    }
    set detour [expr {[distance $previous $register] + [distance $register $inst] - [distance $previous $inst]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $previous $inst $net]
    }
}
if {$best eq ""} {
    flow_fail "no scan link of clock $clock"
}
lassign $best detour previous following link
cut_tie $register SCD
connect_pin $register SCD $link
connect_pin $following SCD $owed
note "register between [$previous getName] and [$following getName], [microns [distance $previous $register]] and [microns [distance $register $following]] um away"

# REACH
# Distance along x and y from each spare to the farthest pin that the change
# joins it to: every pin of the change's own nets, and the driver of a net
# that it taps.
foreach inst [list $register $open_gate $keep_gate $owed_gate $image_gate $set_gate $next_gate] {
    set span 0
    set far ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $::eco_nets || [is_tie_net $net]} {
            continue
        }
        if {[string match eco2_* [$net getName]]} {
            set others [$net getITerms]
        } else {
            set others [list [$net getFirstOutput]]
        }
        foreach other $others {
            if {[$other getInst] ne $inst && [distance $inst [$other getInst]] > $span} {
                set span [distance $inst [$other getInst]]
                set far [[$other getInst] getName]
            }
        }
    }
    note [format "reach: %-26s %6s um to %s" [$inst getName] [microns $span] $far]
}

# CLAIMS
# Every signal pin of each claimed spare with its net, for the spare check.
set claims [open $dir/eco_claims.tsv w]
puts $claims "# Written by the ECO 2 edit script: the spares that the change uses and their connections."
puts $claims "spare\tpin\tnet"
foreach name [lsort [array names ::claimed_spares]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        puts $claims "$name\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}
close $claims
close $report
