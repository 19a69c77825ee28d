source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

load_stage place
price_workload_power
add_macro_hold_margin

# Options that only the project's router takes come from its hook in tools/.
set cts_router_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size {*}$cts_router_options

# A clock of a few registers can be left without a tree, which sign-off
# fails, so each clock port must drive a tree cell.
foreach clock {clk pclk} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    if {[$net getITermCount] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root
    }
}

# LEAF SIZES
# The tree builder aims its leaves at a sharper edge than the registers need
# and gives the longer leaves a buf_8 or buf_16. Every leaf starts from the
# smallest buffer instead, and a driver whose flops, clock gates or SRAMs see
# more than the slew limit at the slow corner steps up until they do not.
set register_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set tree_loads 0
    set register_loads 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr tree_loads
        } else {
            incr register_loads
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $cts_sizes || $register_loads == 0} {
        continue
    }
    if {$tree_loads == 0} {
        replace_cell [$driver getName] [lindex $cts_sizes 0]
    }
    lappend register_nets [$net getName] [$driver getName]
}

set steps 0
while {1} {
    estimate_parasitics -placement
    set slow_drivers {}
    foreach {net driver} $register_nets {
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            if {[get_property [get_property $pin instance] ref_name] ni $cts_sizes && [get_property $pin slew_max] > $cts_register_slew} {
                lappend slow_drivers $driver
                break
            }
        }
    }
    set stepped 0
    foreach driver $slow_drivers {
        set size [lsearch $cts_sizes [get_property [get_cells $driver] ref_name]]
        if {$size < [llength $cts_sizes] - 1} {
            replace_cell $driver [lindex $cts_sizes [incr size]]
            incr stepped
        }
    }
    if {$stepped == 0} {
        break
    }
    incr steps $stepped
}
puts "clock: [expr {[llength $register_nets] / 2}] register nets, $steps steps up, [llength $slow_drivers] drivers over $cts_register_slew ns"

# Leaves and branches keep to the cells' fanout limit.
set wide {}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads > $fanout_limit} {
        lappend wide "[$net getName] ($loads)"
    }
}
if {$clock_nets == 0 || [llength $wide]} {
    flow_fail "clock nets over the fanout limit of $fanout_limit among $clock_nets: [lrange $wide 0 9]"
}
puts "clock: $clock_nets clock nets within a fanout of $fanout_limit"

# Port budgets are taken from the mean register clock once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_macro_hold_margin

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set dir [stage_dir clock]
file mkdir $dir
report_clock_skew > $dir/skew.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt

save_stage clock
report_stage clock

check_macros
check_supply_pins
