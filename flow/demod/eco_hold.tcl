# Edits of the hold ECO round, sourced by eco.tcl on the routed database.

# HOLD PADDING
# Sign-off's fast corner reads these scan inputs under 0.078 ns of hold on
# this layout, where the router's timer, on its own extraction, reads them
# about 0.02 ns better and so leaves them alone (run 060). Each gets a delay
# cell in front of its pin.
set block [ord::get_db_block]
set hold_pins {
    {u_mem_norm2.u_bist.check_q$_DFF_PP0_/SCD}
    {u_ctrl.init_q[9]$_DFFE_PP0P_/SCD}
    {u_mem_integ2.u_bist.read_word_q[17]$_DFF_P_/SCD}
    {u_mem_integ2.u_bist.read_word_q[24]$_DFF_P_/SCD}
    {u_ctrl.ctrl_q[4]$_DFF_PP0_/SCD}
    {u_mem_norm2.u_bist.bist_fail$_DFF_PP0_/SCD}
}
set count 0
foreach name $hold_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "hold ECO: no connected pin $name in this layout"
    }
    lappend eco_nets [[$iterm getNet] getName]
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
        -buffer_name hold_eco_[incr count] -net_name hold_eco_$count]
    lappend eco_nets [[$iterm getNet] getName]
}
puts "eco_hold: $count delay cells, [llength [lsort -unique $eco_nets]] nets to route again"
