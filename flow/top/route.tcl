source flow/top/setup.tcl

load_top_lefs
load_top pdn
set dir $top_build/route
file mkdir $dir

# GLOBAL ROUTE
set_routing_layers -signal $top_min_layer-$top_max_layer
global_route -verbose -congestion_report_file $dir/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $dir/drc.rpt -verbose 1
save_top route

# VIOLATIONS
set handle [open $dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "route: $markers router violations, $unrouted signal nets without wire"
if {$markers || $unrouted} {
    top_fail "routing left $markers violations and $unrouted nets without wire"
}
