source flow/demod/setup.tcl
source flow/lib/stage.tcl

load_lefs
read_def $::env(COMPOSITION_DEF)
set block [ord::get_db_block]

# CLASSES
# The first rule that matches an instance gives its class: a pattern on the
# master, or on the leaf of the instance name, which the repair and clock
# tree steps begin with a word of their own, and a functional ECO's cells
# with eco and its number, and the spares with spare. Where repair prices the
# workload's power it holds early inputs back behind buffers and delay cells
# named even. Cells of synthesis have names
# from the RTL or numbers, and count as logic unless their master says
# otherwise.
set rules {
    spare      name     {spare_*}
    fill       master   {sg13g2_fill_* sg13g2_decap_*}
    tie        master   {sg13g2_tielo sg13g2_tiehi}
    diode      master   {sg13g2_antennanp}
    gate       master   {sg13g2_lgcp_* sg13g2_slgcp_*}
    scan_flop  master   {sg13g2_sdf*}
    flop       master   {sg13g2_df*}
    latch      master   {sg13g2_dl[hl]*}
    clock      name     {clkbuf_* clkload* *_root*}
    hold       name     {hold*}
    port       name     {input* output*}
    repair     name     {rebuffer* fanout* load_slew* max_cap* split* wire* max_length*}
    balance    name     {even*}
    eco        name     {eco[0-9]*}
    logic      name     {_* remap* *$* *.*}
}
set labels {
    logic      "combinational logic"
    scan_flop  "scan flops"
    flop       "flops without scan"
    latch      "latches"
    gate       "clock gates"
    clock      "clock tree buffers and inverters"
    hold       "hold delay cells and buffers"
    tie        "tie cells"
    port       "port buffers"
    repair     "other repair buffers"
    balance    "buffers holding early inputs back"
    diode      "antenna diodes"
    eco        "cells of a functional ECO"
    spare      "spare cells"
}

proc matches {value patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $value]} {
            return 1
        }
    }
    return 0
}

set counts [dict create]
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$inst getName]
    set leaf [lindex [split $name .] end]
    set class ""
    foreach {candidate kind patterns} $rules {
        set value [expr {$kind eq "master" ? [$master getName] : $leaf}]
        if {[matches $value $patterns]} {
            set class $candidate
            break
        }
    }
    if {$class eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    dict incr counts $class
}

# REPORT
set placed 0
puts [format "%-36s %7s" class cells]
foreach {class label} $labels {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    incr placed $count
    puts [format "%-36s %7d" $label $count]
}
puts [format "%-36s %7d" "placed cells" $placed]
puts [format "%-36s %7d" "SRAM macros" $macros]
puts [format "%-36s %7d" "fill cells, not counted" [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}]]

# Tie cells by the kind of their loads, with the loads on each.
set tie_cells [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master_name]} {
        continue
    }
    set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0]
    set loads 0
    set onto cells
    if {$output ne "" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set onto SRAM
            }
        }
    }
    set key "$master_name $onto"
    dict incr tie_cells $key
    dict lappend tie_loads $key $loads
}
foreach key [lsort [dict keys $tie_cells]] {
    set loads [dict get $tie_loads $key]
    puts [format "ties %-20s %5d cells, %5d loads, at most %d and at least %d on one" $key \
        [dict get $tie_cells $key] [tcl::mathop::+ {*}$loads] [tcl::mathfunc::max {*}$loads] [tcl::mathfunc::min {*}$loads]]
}

if {[llength $unknown]} {
    puts "cell_composition: [llength $unknown] instances match no class, such as [lrange $unknown 0 4]"
    exit 1
}
puts "cell_composition: $placed placed cells"
