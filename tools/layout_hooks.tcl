# CLOCK TREE
# laypnr's tree builder spends skew on setup timing unless its own -max_skew
# bounds it, and OpenROAD's builder has no such option.
set cts_router_options [list -max_skew $cts_max_skew]

# METAL-ONLY ECO
# laypnr's router cures an antenna with a diode unless its own
# -bridge_antennas makes it jump to a higher layer instead, and a metal-only
# change may add no cell.
set eco_router_options [list -bridge_antennas]
