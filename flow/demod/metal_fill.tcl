# METAL FILL
# The fill is drawn into the merged GDS after the last layout stage, so its
# settings stand apart from the flow's and a change reruns only the fill.

# Boxes in um, tried largest first, long along each layer's routing. Metal2
# and Metal3 also take squares and crosswise boxes, which they need to reach
# the kit's 35%, and boxes 3 and 4 um wide for the gaps that a 5 um box
# misses (release 5.0: Metal2 34.87% -> 35.81%, Metal3 35.74% -> 36.49% on
# plan 3's routing, by the fill's own count, with the same spacings).
# Metal1 fills the rows between the rails, which leave 2.5 um at the kit's
# 0.42 um spacing.
set fill_tiles {
    Metal1=4.8x2.4,2.4x2.4,1x2.4
    Metal2=5x5,4x5,5x4,3x5,5x3,4x4,2x5,5x2,3x3,1x5,5x1,2x2,1x2,2x1,1x1
    Metal3=5x5,5x4,4x5,5x3,3x5,4x4,5x2,2x5,3x3,5x1,1x5,2x2,2x1,1x2,1x1
    Metal4=2x5,1x5,2x2,1x2,1x1
    Metal5=5x2,5x1,2x2,2x1,1x1
}
set fill_tile_space 0.42

# Spacings in um. Signal and supply wires get the kit's minimum. Clock nets
# and the nets of paths under the critical slack keep fill further away on
# their own layer and off the layers above and below them (run 044).
set fill_signal_space 0.42
set fill_supply_space 0.42
set fill_critical_slack 0.6 ;# ns at slow, 150 MHz
set fill_guard_space 1.2
set fill_guard_cover 0.5
set fill_macro_space 1.0
set fill_edge_space 1.0
set fill_keepout_space 1.0
