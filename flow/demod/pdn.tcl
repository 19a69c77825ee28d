source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

load_stage scan_swap


# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Metal1 rails are fed by via stacks under the TopMetal1 stripes, which are
# the block's supply pins. Metal5 stripes spread the current across and feed
# the macro grids. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 stripes run along the rails, so each lies midway between two rails
# and is narrow enough to leave room beside it for the rails' via stacks to
# TopMetal1. VDD and VSS stripes are an odd number of rows apart, so that
# both sit in the same place within their rows.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset [expr {5.5 * $row_height - $metal5_width / 2}] \
    -spacing [expr {9 * $row_height - $metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAMs block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up on
# Metal4 straps. Metal5 stripes cross them, close enough that every strap
# is met at least twice.
define_pdn_grid -name sram -macro -cells "$sram_2p $sram_1p" -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
    -offset [expr {$macro_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supply_pins -floorplanning

save_stage pdn
report_stage pdn 0
