# The block's settings give the kit and the chip feed.
source flow/demod/setup.tcl

set top_design top
set block_design $design_top
set block_instance u_$block_design
set monitor_design top_monitor
set monitor_instance u_monitor

proc top_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_build [top_env TOP_BUILD_DIR build/top]
set top_views [top_env TOP_VIEWS build/demod/views]
set top_sdc [top_env TOP_SDC constraints/top.sdc]
set_thread_count [top_env TOP_THREADS 4]

set block_lef $top_views/$block_design.lef
set monitor_lef $top_build/$monitor_design.lef
set top_netlist $top_build/$top_design.v

proc top_fail {message} {
    puts "TOP FAIL: $message"
    exit 1
}

# FLOORPLAN
# The block sits on whole tracks (0.48 um across, 0.42 um up) and whole rows
# (3.78 um), so its pins stay on the top's routing grid and the core, which
# is its outline, needs no snapping. The margin is the same on all sides.
set block_origin {100.8 102.06}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_pin_depth 0.72

# ROUTING
set top_min_layer Metal2
set top_max_layer Metal5

# TIMING
# The interface description gives these output bits as zero. Tie cells drive
# them, and the block's models have no arcs on them.
set constant_outputs {m_axis_tdata[42] m_axis_tdata[43] m_axis_tdata[44] m_axis_tdata[45] m_axis_tdata[46] m_axis_tdata[47]}

# POWER
# The block's settings give the straps' width, pitch and offsets.
set strap_layer TopMetal2

proc load_top_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::block_lef
    read_lef $::monitor_lef
}

proc load_top {stage} {
    set db $::top_build/$stage/$::top_design.odb
    if {![file exists $db]} {
        top_fail "no database of stage $stage ($db)"
    }
    read_db $db
}

proc save_top {stage} {
    set dir $::top_build/$stage
    file mkdir $dir
    write_db $dir/$::top_design.odb
    write_def $dir/$::top_design.def
}
