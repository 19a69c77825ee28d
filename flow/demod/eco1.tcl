source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

# The memory clear after a core reset waits for the first register image, and
# the core's INIT copy loads only from an image that starts a clear. Release
# 1.0's routed database takes the change as a hand edit of a few cells: one
# scan flop, its next-state gates, a gate on the drained flag, the load
# select and a mux in front of each INIT flop.
set start [flow_env FLOW_ECO_START ""]
set start_spef [flow_env FLOW_ECO_START_SPEF ""]
if {$start eq "" || ![file exists $start]} {
    flow_fail "no start database ($start)"
}
set dir [stage_dir eco]
file mkdir $dir

set ::clock_tree_built 1
load_libraries
read_db $start
read_constraints
apply_layout_settings
set_propagated_clock [all_clocks]
add_macro_hold_margin
foreach corner $corners {
    read_spef -corner $corner [string map [list %c $corner] $start_spef]
}
set block [ord::get_db_block]

proc pin_net {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
        flow_fail "pin $pin is on no net"
    }
    return [get_full_name $net]
}

proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        flow_fail "[llength $cells] cells match $pattern"
    }
    return [get_full_name $cells]
}

proc cell_xy {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# A new cell goes to a point near its loads, and legalizing places it.
proc place_near {name xy} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [ord::microns_to_dbu [lindex $xy 0]] [ord::microns_to_dbu [lindex $xy 1]]
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Of the nets on one pin of the given cells, the one closest to a point that
# has room for another load under the fanout limit.
proc nearest_net {cells pin xy} {
    set best ""
    foreach cell $cells {
        set name [get_full_name $cell]
        set net [pin_net $name/$pin]
        set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        set gap [distance [cell_xy $name] $xy]
        if {$loads < $::fanout_limit && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $net $gap $name]
        }
    }
    if {$best eq ""} {
        flow_fail "no $pin net with room among [llength $cells] cells"
    }
    return $best
}

# TIES
# Ties that drive SRAM pins are shared by the global route stage and must
# stay shared through the repair below.
proc report_ties {when} {
    set ties 0
    set sram_ties 0
    set sram_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
            continue
        }
        incr ties
        set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq [lindex $::tie_low 0] ? [lindex $::tie_low 1] : [lindex $::tie_high 1]}]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set on_sram 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                incr on_sram
            }
        }
        if {$on_sram} {
            incr sram_ties
            incr sram_pins $on_sram
        }
    }
    puts "ties $when: $ties tie cells, $sram_ties of them on $sram_pins SRAM pins"
    return [list $ties $sram_ties $sram_pins]
}

set ties_before [report_ties "before the ECO"]

# EDIT SESSION
# Cells that stand are locked, so only the new ones are placed.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set eco_cells {}
set eco_nets {}

# The objects that the change reads, by query.
set sync_flop [one_cell u_ctrl.u_cfg_req_sync.q*]
set ack_flop [one_cell u_ctrl.cfg_ack*]
set request_flop [one_cell u_regs.cfg_hold\[0\]*]
set drained_flop [one_cell u_ctrl.drained_q*]
set init_flops [get_cells u_ctrl.init_q*]
if {[llength $init_flops] != 32} {
    flow_fail "[llength $init_flops] INIT flops, not 32"
}
set sync_net [pin_net $sync_flop/Q]
set ack_net [pin_net $ack_flop/Q]
set request_net [pin_net $request_flop/Q]

set init_xy {0 0}
foreach flop $init_flops {
    lassign [cell_xy [get_full_name $flop]] x y
    set init_xy [list [expr {[lindex $init_xy 0] + $x / 32.0}] [expr {[lindex $init_xy 1] + $y / 32.0}]]
}
lassign [cell_xy $sync_flop] sync_x sync_y
set flop_xy [list [expr {($sync_x + [lindex $init_xy 0]) / 2.0}] [expr {($sync_y + [lindex $init_xy 1]) / 2.0}]]

# IMAGE FLAG
# The flop holds the flag inverted, as synthesis builds a register that
# resets to 1: it reads 0 from the core reset until the core takes an image.
set pending_flop u_ctrl.image_pending_q\$_DFFE_PP1P_
make_instance $pending_flop sg13g2_sdfrbpq_1
place_near $pending_flop $flop_xy
lappend eco_cells $pending_flop

make_net u_ctrl.image_taken
make_net u_ctrl.eco1_cfg_take
make_net u_ctrl.eco1_taken_next
lappend eco_nets u_ctrl.image_taken u_ctrl.eco1_cfg_take u_ctrl.eco1_taken_next

make_instance u_ctrl.eco1_take_xor sg13g2_xor2_1
connect_pin $sync_net u_ctrl.eco1_take_xor/A
connect_pin $ack_net u_ctrl.eco1_take_xor/B
connect_pin u_ctrl.eco1_cfg_take u_ctrl.eco1_take_xor/X
place_near u_ctrl.eco1_take_xor [cell_xy $sync_flop]

make_instance u_ctrl.eco1_taken_or sg13g2_or2_1
connect_pin u_ctrl.image_taken u_ctrl.eco1_taken_or/A
connect_pin u_ctrl.eco1_cfg_take u_ctrl.eco1_taken_or/B
connect_pin u_ctrl.eco1_taken_next u_ctrl.eco1_taken_or/X
place_near u_ctrl.eco1_taken_or $flop_xy
lappend eco_cells u_ctrl.eco1_take_xor u_ctrl.eco1_taken_or
lappend eco_nets $sync_net $ack_net

connect_pin u_ctrl.eco1_taken_next $pending_flop/D
connect_pin u_ctrl.image_taken $pending_flop/Q

# Clock, reset and scan enable come from the nearest core flops on the
# ungated clock and on the core reset that have room for one more load. The
# handshake flops run on the clock but on the handshake reset.
set clock_flops [get_cells {u_ctrl.cfg_ack* u_ctrl.snap_ack* u_ctrl.u_cfg_req_sync.* u_ctrl.u_snap_req_sync.*
    u_ctrl.events_q* u_ctrl.accepted_q* u_ctrl.dropped_q* u_ctrl.frame_errors_q* u_ctrl.outputs_q*
    u_ctrl.lost_q* u_ctrl.saturations_q* u_ctrl.clearing_q* u_ctrl.active_q* u_ctrl.addr_q* u_ctrl.drained_q*}]
lassign [nearest_net $clock_flops CLK $flop_xy] clock_net clock_gap clock_peer
set reset_flops [get_cells {u_ctrl.init_q* u_ctrl.events_q* u_ctrl.accepted_q* u_ctrl.dropped_q* u_ctrl.frame_errors_q*
    u_ctrl.outputs_q* u_ctrl.lost_q* u_ctrl.saturations_q* u_ctrl.clearing_q* u_ctrl.active_q* u_ctrl.addr_q* u_ctrl.drained_q*}]
lassign [nearest_net $reset_flops RESET_B $flop_xy] reset_net reset_gap reset_peer
connect_pin $clock_net $pending_flop/CLK
connect_pin $reset_net $pending_flop/RESET_B
lappend eco_nets $clock_net $reset_net
puts [format "eco1: clock from %s (%.0f um), reset from %s (%.0f um)" $clock_peer $clock_gap $reset_peer $reset_gap]

# SCAN
# The new flop joins the chain of the core flop that shares its clock net,
# right after that flop.
set chain_peer ""
foreach pin [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"] {
    set peer [get_full_name [get_cells -of_objects $pin]]
    if {$peer eq $pending_flop} {
        continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets [pin_net $peer/Q]] -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "SCD"} {
            set chain_peer $peer
            set chain_next [get_full_name $load]
            break
        }
    }
    if {$chain_peer ne ""} {
        break
    }
}
if {$chain_peer eq ""} {
    flow_fail "no chain link among the flops of $clock_net"
}
set chain_net [pin_net $chain_peer/Q]
disconnect_pin $chain_net $chain_next
connect_pin u_ctrl.image_taken $chain_next
connect_pin $chain_net $pending_flop/SCD
lassign [nearest_net [get_cells -of_objects [get_pins $chain_next]] SCE $flop_xy] enable_net
connect_pin $enable_net $pending_flop/SCE
lappend eco_nets $chain_net $enable_net
puts "eco1: scan chain link $chain_peer -> $pending_flop -> $chain_next"

# DRAINED FLAG
# The drained flag also waits for the image: its next state is ANDed with
# the inverted pending flag, which the flop holds.
set drained_net [pin_net $drained_flop/D]
make_net u_ctrl.eco1_drained_next
make_instance u_ctrl.eco1_drained_and sg13g2_and2_1
disconnect_pin $drained_net $drained_flop/D
connect_pin $drained_net u_ctrl.eco1_drained_and/A
connect_pin u_ctrl.image_taken u_ctrl.eco1_drained_and/B
connect_pin u_ctrl.eco1_drained_next u_ctrl.eco1_drained_and/X
connect_pin u_ctrl.eco1_drained_next $drained_flop/D
place_near u_ctrl.eco1_drained_and [cell_xy $drained_flop]
lappend eco_cells u_ctrl.eco1_drained_and
lappend eco_nets $drained_net u_ctrl.eco1_drained_next

# INIT LOAD
# The select is high for an image that carries a clear request or comes
# first after a core reset: request | ~taken.
make_net u_ctrl.init_load
make_instance u_ctrl.eco1_load_nand sg13g2_nand2b_1
connect_pin $request_net u_ctrl.eco1_load_nand/A_N
connect_pin u_ctrl.image_taken u_ctrl.eco1_load_nand/B
connect_pin u_ctrl.init_load u_ctrl.eco1_load_nand/Y
place_near u_ctrl.eco1_load_nand $init_xy
lappend eco_cells u_ctrl.eco1_load_nand
lappend eco_nets $request_net u_ctrl.init_load

# Each INIT flop keeps its value unless the select is high. The mux takes the
# flop's own output, so a flop that synthesis built inverted stays so.
set mux_pins {}
foreach flop $init_flops {
    set name [get_full_name $flop]
    regexp {init_q\[([0-9]+)\]} $name match bit
    set data_net [pin_net $name/D]
    set state_net [pin_net $name/Q]
    set mux u_ctrl.eco1_init_mux_$bit
    make_instance $mux sg13g2_mux2_1
    make_net u_ctrl.eco1_init_next_$bit
    disconnect_pin $data_net $name/D
    connect_pin $state_net $mux/A0
    connect_pin $data_net $mux/A1
    connect_pin u_ctrl.init_load $mux/S
    connect_pin u_ctrl.eco1_init_next_$bit $mux/X
    connect_pin u_ctrl.eco1_init_next_$bit $name/D
    place_near $mux [cell_xy $name]
    lappend eco_cells $mux
    lappend eco_nets $data_net $state_net u_ctrl.eco1_init_next_$bit
    lappend mux_pins [list {*}[cell_xy $name] $mux/S]
}

# The select reaches the 32 muxes through four buffers, each for the eight
# muxes next to each other along the row of INIT flops.
set mux_pins [lsort -real -index 0 $mux_pins]
for {set group 0} {$group < 4} {incr group} {
    set pins {}
    set x 0.0
    set y 0.0
    foreach entry [lrange $mux_pins [expr {8 * $group}] [expr {8 * $group + 7}]] {
        lappend pins [lindex $entry 2]
        set x [expr {$x + [lindex $entry 0] / 8.0}]
        set y [expr {$y + [lindex $entry 1] / 8.0}]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name u_ctrl.eco1_load_buf_$group -net_name u_ctrl.eco1_init_load_$group]
    lappend eco_cells [get_full_name $buffer]
    lappend eco_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
}

# The hand-made cells stay as they were wired.
set_dont_touch [get_cells $eco_cells]

# PLACEMENT
detailed_placement
global_connect
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach name $eco_cells {
    lassign [cell_xy $name] x y
    puts [format "eco1: %-40s at %8.2f %8.2f" $name $x $y]
}

# ROUTING
# Only the nets whose pins changed lose their wires.
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -verbose 1
set antennas [check_antennas -report_file $dir/antennas.rpt]
puts "eco1: [llength $eco_cells] cells added, [llength $eco_nets] nets wired again, $antennas antenna violations"

# REPAIR
# Repair runs on the extracted wires with every standing cell locked and
# without the last steps of setup repair, which may touch the clock tree, so
# the clock tree and the placement stay. The SRAM ties are held as the global
# route stage shared them, since the repairs of placement and global routing
# gave each SRAM pin its own tie again, and the stage fails if their count
# moves.
extract_corners $dir
report_timing_summary $dir/edited
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach name $locked {
    [$block findInst $name] setPlacementStatus LOCKED
}
repair_design

# A hold margin just under zero repairs only ends that miss. With zero the
# repair also pads release 1.0's narrow SRAM input paths, which sign-off
# passed at +0.050 ns and which the change does not touch.
repair_timing -hold -hold_margin -0.001 -skip_last_gasp -verbose
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -verbose
set ties_after [report_ties "after repair"]
if {[lrange $ties_after 1 2] ne [lrange $ties_before 1 2]} {
    flow_fail "repair changed the SRAM ties: [lrange $ties_before 1 2] before, [lrange $ties_after 1 2] after"
}

# Nets of the cells that repair added or resized are routed again.
set repaired {}
set repair_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $name
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend repair_nets [[$iterm getNet] getName]
            }
        }
    }
}
puts "eco1: repair added or resized [llength $repaired] cells: $repaired"
detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach name [lsort -unique $repair_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[llength $repaired]} {
    detailed_route -output_drc $dir/drc.rpt \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -verbose 1
    set antennas [check_antennas -report_file $dir/antennas.rpt]
}
if {$antennas > 0} {
    flow_fail "$antennas antenna violations after the ECO"
}

save_stage eco

# CHAINS
# The chain report is traced again from the ports, so the scan shift check
# takes the new length. Each chain keeps the clock of the start's report.
set start_chains [flow_env FLOW_ECO_START_CHAINS ""]
set handle [open $start_chains]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line word in_index out_index clock length
    set chain_clock($in_index) $clock
    set start_length($in_index) $length
}
close $handle
set report [open $dir/chains.txt w]
set out_ports {}
foreach port [get_ports scan_out*] {
    lappend out_ports [get_full_name $port]
}
foreach out_port [lsort -dictionary $out_ports] {
    regexp {\[([0-9]+)\]} $out_port match out_index
    set length 0
    set last ""
    set driver [get_pins -of_objects [get_nets -of_objects [get_ports $out_port]] -filter "direction == output"]
    while {1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_sdf* $master]} {
            incr length
            if {$last eq ""} {
                set last [get_full_name $cell]
            }
            set first [get_full_name $cell]
            set from [get_pins [get_full_name $cell]/SCD]
        } else {
            set from [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $from] != 1} {
                flow_fail "chain of $out_port runs through $master"
            }
        }
        set net [get_nets -of_objects $from]
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            break
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
    }
    regexp {\[([0-9]+)\]} [get_full_name $port] match in_index
    puts $report "chain $in_index $out_index $chain_clock($in_index) $length $first $last"
    puts "eco1: chain $in_index length $start_length($in_index) before, $length after"
}
close $report

report_timing_summary $dir/extracted
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt
report_checks -corner slow -path_delay max -through [get_pins $pending_flop/Q] -format full_clock_expanded > $dir/flag_setup_slow.rpt
report_checks -corner fast -path_delay min -to [get_pins $pending_flop/D] -format full_clock_expanded > $dir/flag_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
report_stage eco

check_macros
check_supply_pins
