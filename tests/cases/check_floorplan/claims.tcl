source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/eco_metal.tcl

load_lefs
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set faults $::env(FAULT_DIR)

# Claims list rows of the spares as they stand, with every signal pin.
proc claim_rows {names} {
    set rows {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            lappend rows [join [list $name [[$iterm getMTerm] getName] $net] \t]
        }
    }
    return $rows
}

proc write_claims {name rows} {
    set handle [open $::faults/$name.tsv w]
    puts $handle "# Spares claimed by the planted change of tests/cases/check_floorplan/claims.tcl"
    puts $handle [join {spare pin net} \t]
    if {[llength $rows]} {
        puts $handle [join $rows \n]
    }
    close $handle
    puts "$name.tsv written"
}

# PLANTED CHANGE
# A nand2 of the control region's first group takes two INIT bits on its
# inputs, with its output left open.
set bits {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.init_q\\\[[01]\\\]*} [$inst getName]]} {
        lappend bits [list [$inst getName] [[$inst findITerm Q] getNet]]
    }
}
if {[llength $bits] != 2} {
    flow_fail "[llength $bits] registers of u_regs.init_q\[0\] and \[1\]"
}
lassign [lmap bit [lsort -index 0 $bits] {lindex $bit 1}] first second
set nand [claim_spare spare_control_0_nand2_0]
cut_tie $nand A
connect_pin $nand A $first
cut_tie $nand B
connect_pin $nand B $second

# The group's clk register spliced into a chain link of its clock, with its
# gate held open by the group's high tie and D left on its tie.
set masters [scan_flop_masters $scan_flops]
set register [claim_spare spare_control_0_clk_reg]
set gate [claim_spare spare_control_0_clk_gate]
set tiehi [claim_spare spare_control_0_tiehi]
set next NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" && [[[$driver getInst] getMaster] getName] in $masters
        && [clock_source [[$inst findITerm CLK] getNet]] eq "clk"} {
        set next $inst
        break
    }
}
if {$next eq "NULL"} {
    flow_fail "no clk flop whose SCD is on another flop's Q"
}
set high [create_net spare_control_0_high]
connect_pin $tiehi [lindex $tie_high 1] $high
cut_tie $gate GATE
connect_pin $gate GATE $high
set link [[$next findITerm SCD] getNet]
cut_tie $register SCD
connect_pin $register SCD $link
connect_pin $register Q [create_net spare_control_0_clk_reg_q]
connect_pin $next SCD [[$register findITerm Q] getNet]
write_def $faults/eco.def
puts "eco.def written, [$register getName] before [$next getName]"

# CLAIMS LISTS
set spares {spare_control_0_nand2_0 spare_control_0_clk_reg spare_control_0_clk_gate spare_control_0_tiehi}
set rows [claim_rows $spares]
write_claims eco_claims $rows
set wrong [lsearch -inline -all -not -regexp $rows {^spare_control_0_nand2_0\tB\t}]
lappend wrong [join [list spare_control_0_nand2_0 B [$first getName]] \t]
write_claims eco_wrong_net $wrong
write_claims eco_pin_left_out [lsearch -inline -all -not -regexp $rows {^spare_control_0_nand2_0\tY\t}]
write_claims eco_pin_added [concat $rows [list [join {spare_control_0_nand2_0 C -} \t]]]
write_claims eco_spare_missing [concat $rows [list [join {spare_control_0_nand2_9 A -} \t]]]
write_claims eco_not_spare [concat $rows [list [join [list [[[$first getFirstOutput] getInst] getName] Q [$first getName]] \t]]]
write_claims eco_garbled [concat $rows [list "spare_control_0_nand2_0 A [$first getName]"]]
write_claims eco_empty {}

# An input of another spare of the group taken too, which no claim names.
set other [[ord::get_db_block] findInst spare_control_0_nor2_0]
cut_tie $other A
connect_pin $other A $first
write_def $faults/eco_unclaimed.def
