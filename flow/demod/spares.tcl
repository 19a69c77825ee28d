source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

load_stage global_place

set dir [stage_dir spares]
file mkdir $dir
set report [open $dir/groups.txt w]
set registers [region_registers [scan_flop_masters $scan_flops]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# GROUP SITES
foreach {region prefixes} $spare_regions {
    set reach [expr {round(($spare_reach - $spare_drift) * $dbu)}]
    set anchors {}
    if {[dict exists $spare_buses $region]} {
        foreach bus [dict get $spare_buses $region] {
            lappend anchors [bus_site $bus]
        }
    }
    set sites($region) [cover_sites [dict get $registers $region] $reach $anchors]
    puts "spares: $region takes [llength $sites($region)] groups within $spare_reach um of its registers"
}

# GROUPS
# Core regions take spares on clk. The control region also holds the APB
# registers, so its groups take a register on pclk as well.
foreach {region prefixes} $spare_regions {
    set insts [dict get $registers $region]
    set clocks clk
    set kit $spare_kit
    if {$region eq "control"} {
        lappend clocks pclk
        set kit $spare_control_kit
    }
    set group 0
    foreach site $sites($region) {
        set cells [build_spare_group $region $group $site $insts $clocks $kit]
        lassign $site x y
        puts $report [format "%s %d %.1f %.1f %d" $region $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cells]
        incr group
    }
}
close $report

global_connect
detailed_placement
check_placement -verbose

# Spares stay where the legalizer put them, so the later stages keep every
# group within reach of its registers.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

estimate_parasitics -placement
save_stage spares
report_stage spares
