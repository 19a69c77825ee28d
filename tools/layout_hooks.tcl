# CLOCK TREE
# laypnr's tree builder spends skew on setup timing unless its own -max_skew
# bounds it, and OpenROAD's builder has no such option.
set cts_router_options [list -max_skew $cts_max_skew]

# METAL-ONLY ECO
# laypnr's router cures an antenna with a diode unless its own
# -bridge_antennas makes it jump to a higher layer instead, and a metal-only
# change may add no cell.
set eco_router_options [list -bridge_antennas]

# POWER OF THE WORKLOAD
# laypnr's own set_power_test has placement and repair in this session price
# the power of a test played from a dump of the ports, glitches included, in
# place of the timer's estimate. Its own -area_per_power makes 1% of that
# power worth 3% of cell area, where the default is 1%: the core has room,
# and at 1% the measured power moved no more than between two layouts.
proc hook_workload_power {vcd scope} {
    set_power_test -input_vcd $vcd -scope $scope
    set_opt_config -area_per_power 3
}

