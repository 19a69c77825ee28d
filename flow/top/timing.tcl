source flow/top/setup.tcl

# One corner a session: with both loaded, the block's models mix corners.
set corner [top_env TOP_CORNER slow]
if {$corner ni {slow fast}} {
    top_fail "unknown corner $corner"
}
set dir $top_build/timing
file mkdir $dir

# LIBRARIES
define_corners $corner
# The cell library serves the ports' driving cell alone.
read_liberty -corner $corner [lindex $corner_libs($corner) 0]
read_liberty -corner $corner $top_views/$block_design.$corner.lib
load_top_lefs
load_top route
source $rc_script

# CONSTRAINTS
# A name in the constraints that matches nothing stops the run.
utl::teeStringBegin
read_sdc $top_sdc
set text [utl::teeStringEnd]
if {[regexp {STA-[0-9]+\].*(not found|does nothing)} $text line]} {
    top_fail "constraints name objects that do not exist: $line"
}

# PARASITICS
# The top's own wires, extracted with the kit's nominal rules and scaled to
# the corner as the block's were.
extract_parasitics -ext_model_file $rcx_rules
set nominal $dir/$top_design.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $corner_capacitance($corner) PF"] $text]
if {$scaled eq $text} {
    top_fail "no capacitance unit in $nominal"
}
set spef $dir/$top_design.$corner.spef
set handle [open $spef w]
puts -nonewline $handle $scaled
close $handle
read_spef -corner $corner $spef

# COVERAGE
# Every endpoint must be timed, but for the output bits that the interface
# description ties to zero, whose model has no arcs.
set report $dir/$corner.rpt
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
set text [utl::teeStringEnd]
set handle [open $report w]
puts $handle $text
close $handle
set untimed {}
set listing 0
foreach line [split $text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend untimed $name
    } else {
        set listing 0
    }
}
set unexpected [lmap name $untimed {expr {$name in $constant_outputs ? [continue] : $name}}]
set warnings [regexp -all -line {^Warning} $text]
puts "timing $corner: [llength $untimed] untimed endpoints ([join $untimed { }]), $warnings check_setup warnings"
if {[llength $unexpected] || $warnings != ([llength $untimed] > 0)} {
    top_fail "constraints leave gaps: $text"
}

# PORT PATHS
# The worst paths of each interface, late and early, and their slack.
set interfaces {
    front_end    from {fe_*}
    stream_ready from {m_axis_tready}
    stream_out   to   {m_axis_tvalid m_axis_tdata*}
    apb_in       from {apb_sel apb_enable apb_write apb_addr* apb_wdata*}
    apb_out      to   {apb_rdata* apb_ready apb_slverr}
    resets       from {rst_n presetn}
    scan_in      from {scan_in*}
    scan_out     to   {scan_out*}
}
# The model gives the resets setup arcs alone, since the block's
# constraints take hold off them.
set late_only {resets}
report_clock_properties >> $report
set lines {}
set judged [expr {$corner eq "slow" ? "max" : "min"}]
set misses 0
foreach {name side ports} $interfaces {
    set row [format "%-13s" $name]
    foreach delay {max min} {
        report_checks -path_delay $delay -$side [get_ports $ports] -group_path_count 3 \
            -fields {slew cap} -digits 3 >> $report
        set paths [find_timing_paths -path_delay $delay -$side [get_ports $ports] -group_path_count 1 -sort_by_slack]
        if {![llength $paths] && $delay eq "min" && $name in $late_only} {
            append row [format " %s_slack_ns %7s" hold none]
            continue
        }
        if {![llength $paths]} {
            top_fail "no $delay path on $name"
        }
        set slack [get_property [lindex $paths 0] slack]
        append row [format " %s_slack_ns %7.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
        if {$delay eq $judged && $slack < 0} {
            incr misses
        }
    }
    lappend lines "timing $corner $row"
}

# SUMMARY
set setup [worst_slack -max]
set hold [worst_slack -min]
lappend lines [format "timing %s worst setup_slack_ns %.3f setup_tns_ns %.3f" $corner $setup [total_negative_slack -max]]
lappend lines [format "timing %s worst hold_slack_ns %.3f hold_tns_ns %.3f" $corner $hold [total_negative_slack -min]]
set handle [open $dir/$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$misses} {
    top_fail "[expr {$judged eq "max" ? "setup" : "hold"}] missed at the $corner corner on $misses interfaces"
}
