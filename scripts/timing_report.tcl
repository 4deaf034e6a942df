# Timing summary of a flow stage

set report_file $::env(REPORTS_DIR)/${report_stage}_timing.txt
set report [open $report_file w]

# Sum slack by capture clock
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    foreach delay {max min} {
        set worst [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} {
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set line [format "%s %s %s wns %.1f tns %.1f failing %d" $report_stage $name $check $wns $tns $failing]
        puts "timing: $line"
        puts $report $line
    }
}

# Sum port paths by clock
# Paths from test_mode and scan_en are left out: both select the clock ahead
# of the reference pin of the port budgets, and a search from them does not
# end.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {test_mode scan_en clk_det clk_smp pclk scan_clk}} {
        lappend data_inputs $port
    }
}
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    foreach {label from to} [list inputs $data_inputs $clock outputs $clock [all_outputs]] {
        set worst [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} {
            continue
        }
        set line [format "%s %s %s wns %.1f" $report_stage $name $label [get_property [lindex $worst 0] slack]]
        puts "timing: $line"
        puts $report $line
    }
}
close $report

# Write the worst paths of each clock and of the ports
set paths_file $::env(REPORTS_DIR)/${report_stage}_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths_file
foreach clock [get_clocks *] {
    report_checks -path_delay max -from $data_inputs -to $clock -group_path_count 3 \
        -fields {slew cap fanout} -digits 1 >> $paths_file
    report_checks -path_delay max -from $clock -to [all_outputs] -group_path_count 3 \
        -fields {slew cap fanout} -digits 1 >> $paths_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths_file
puts "timing: paths in $paths_file"
