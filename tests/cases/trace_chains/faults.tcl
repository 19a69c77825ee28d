source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/eco_metal.tcl

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set faults $::env(FAULT_DIR)

# Heads and tails of the chains, from the stitching stage's report.
set handle [open $::env(GOOD_CHAINS)]
foreach line [split [read -nonewline $handle] \n] {
    lassign $line - index - - - first last
    set head($index) [$block findInst $first]
    set tail($index) [$block findInst $last]
}
close $handle

proc net_of {inst pin} {
    return [[find_pin $inst $pin] getNet]
}

proc move_pin {inst pin net} {
    set iterm [find_pin $inst $pin]
    with_touch_lifted [list $inst [$iterm getNet] $net] {
        $iterm disconnect
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
}

# A flop at least ten places down a chain whose Q drives the next flop's
# SCD directly, and that next flop.
proc direct_link {chain} {
    set inst $::head($chain)
    for {set place 0} {$place < 200} {incr place} {
        set next NULL
        foreach iterm [[net_of $inst Q] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            flow_fail "no direct link after [$inst getName] in chain $chain"
        }
        if {$place >= 10} {
            return [list $inst $next]
        }
        set inst $next
    }
}

proc save {name} {
    write_db $::faults/$name.odb
    puts "$name.odb written"
}

# Chain 4 cut after its link.
lassign [direct_link 4] previous next
set net [net_of $next SCD]
move_pin $next SCD NULL
save cut
move_pin $next SCD $net
puts "cut: [$previous getName] no longer drives [$next getName]"

# The Q of a chain 1 flop joined to a chain 0 flop's Q, so that chain 1
# runs into chain 0.
lassign [direct_link 0] first_previous first_next
lassign [direct_link 1] second_previous second_next
set net [net_of $second_previous Q]
move_pin $second_previous Q [net_of $first_previous Q]
save merged
move_pin $second_previous Q $net
puts "merged: [$second_previous getName] drives [$first_next getName]"

# A spare inverter in a chain 2 link.
lassign [direct_link 2] previous next
set inverter [$block findInst spare_cordic_0_inv_0]
set tie [net_of $inverter A]
set link [net_of $next SCD]
set probe [odb::dbNet_create $block probe_inverted]
move_pin $inverter A $link
move_pin $inverter Y $probe
move_pin $next SCD $probe
save inverted
move_pin $next SCD $link
move_pin $inverter Y NULL
move_pin $inverter A $tie
odb::dbNet_destroy $probe

# The spare register of a control group spliced into a chain 3 link, as a
# change does it. The chain gains one flop.
lassign [direct_link 3] previous next
set register [$block findInst spare_control_0_clk_reg]
set tie [net_of $register SCD]
set link [net_of $next SCD]
set probe [odb::dbNet_create $block probe_spliced]
move_pin $register SCD $link
move_pin $register Q $probe
move_pin $next SCD $probe
save spliced
write_verilog -remove_cells $fill_cells $faults/spliced.v
move_pin $next SCD $link
move_pin $register Q NULL
move_pin $register SCD $tie
odb::dbNet_destroy $probe

# Chain 5 bypasses one flop, which keeps no scan input.
lassign [direct_link 5] previous skipped
set after NULL
foreach iterm [[net_of $skipped Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set after [$iterm getInst]
    }
}
if {$after eq "NULL"} {
    flow_fail "no direct link after [$skipped getName]"
}
set link [net_of $after SCD]
move_pin $after SCD [net_of $previous Q]
move_pin $skipped SCD NULL
save bypassed
move_pin $skipped SCD [net_of $previous Q]
move_pin $after SCD $link
puts "bypassed: [$skipped getName]"

# The last flop of chain 6 cut from its scan output.
set net [net_of $tail(6) Q]
move_pin $tail(6) Q NULL
save open_end
move_pin $tail(6) Q $net

# A spare register's scan input taken off its tie, with the register on no
# chain.
set register [$block findInst spare_cordic_0_clk_reg]
set tie [net_of $register SCD]
move_pin $register SCD [[$block findBTerm scan_en] getNet]
save spare_loose
move_pin $register SCD $tie
