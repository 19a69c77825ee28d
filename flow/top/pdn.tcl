source flow/top/setup.tcl

load_top_lefs
load_top floorplan

# TOPMETAL2 STRAPS
# One VDD and one VSS strap every 150 um, each 10 um wide. The offset is
# the first strap's centre line above the core's lower edge, which is the
# block's.
set strap_spacing [expr {$strap_offset($ground_net) - $strap_offset($power_net) - $strap_width}]
set_voltage_domain -name Core -power $power_net -ground $ground_net
define_pdn_grid -name top -voltage_domains Core -starts_with POWER -pins $strap_layer
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset($power_net) -extend_to_core_ring

# BLOCK CONNECTION
# The block's supply pins are its TopMetal1 stripes, joined to the straps by
# vias alone.
define_pdn_grid -name block -macro -instances $block_instance -grid_over_boundary
add_pdn_connect -grid block -layers [list $supply_pin_layer $strap_layer]
pdngen

save_top pdn

# SUPPLY CHECK
set faults 0
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $top_build/pdn/$net.rpt} message]} {
        puts "TOP FAIL: power grid $net: $message"
        incr faults
    } else {
        puts "check_power_grid: $net: pass"
    }
}

# CROSSINGS
# The check above may count the block's pin as one node, so each crossing
# of a TopMetal1 pin stripe and a strap of its net is looked at for a via.
set block [ord::get_db_block]
set inst [$block findInst $block_instance]
foreach net [list $power_net $ground_net] {
    set straps {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq $strap_layer} {
                lappend straps $box
            }
        }
    }
    set crossings 0
    set missing 0
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
                continue
            }
            set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            $transform apply $rect
            foreach strap $straps {
                if {[$rect yMin] > [$strap yMin] || [$rect yMax] < [$strap yMax]} {
                    continue
                }
                incr crossings
                set found 0
                foreach via $vias {
                    if {[$via xMin] < [$rect xMax] && [$via xMax] > [$rect xMin] &&
                        [$via yMin] < [$strap yMax] && [$via yMax] > [$strap yMin]} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr missing
                }
            }
        }
    }
    puts "supply_crossings: $net: $crossings crossings, [llength $vias] vias, $missing without a via"
    if {$crossings == 0 || $missing} {
        puts "TOP FAIL: supply crossings of $net"
        incr faults
    }
}
if {$faults} {
    exit 1
}
