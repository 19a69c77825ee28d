source flow/demod/setup.tcl
source flow/lib/stage.tcl

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return -
    }
    return [[$iterm getNet] getName]
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [list [$inst getName] $inst]
    }
}
if {![llength $spares]} {
    flow_fail "no spare cells in $::env(SPARES_DB)"
}

set lines {}
set registers 0
foreach entry [lsort -dictionary -index 0 $spares] {
    lassign $entry name inst
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y

    # Pins on a tie cell's net
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_masters} {
            lappend tied "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    set tied [expr {[llength $tied] ? [join [lsort $tied] ,] : "-"}]

    set clock -
    set reset -
    set scan_enable -
    if {$master in [list $spare_register $spare_clock_gate]} {
        set clock [net_of $inst CLK]
        set scan_enable [net_of $inst SCE]
        if {$master eq $spare_register} {
            set reset [net_of $inst RESET_B]
            incr registers
        }
    }
    lappend lines [join [list $name $master [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
        [$inst getOrient] $tied $clock $reset $scan_enable] \t]
}

set handle [open $::env(SPARES_TSV) w]
puts $handle "# Written by scripts/spares_list.tcl from the final database (make spares-list). Do not edit."
puts $handle [join {name cell x_um y_um orient tied clk reset_b sce} \t]
puts $handle [join $lines \n]
close $handle
puts "spares_list: [llength $lines] spares, $registers of them registers"
