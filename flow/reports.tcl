# Slack and clock figures at each corner

# Print setup and hold at each corner in functional mode. The flow leaves
# scan_en free, so it is held low for the figures and freed again.
proc report_corners {stage} {
    set_case_analysis 0 [get_ports scan_en]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach side {max min} check {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "%s: %s %s WNS %.3f ns, TNS %.3f ns" $stage $corner $check $worst $total]
        }
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $::env(BUILD_DIR)/reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $::env(BUILD_DIR)/reports/${stage}_hold_$corner.txt
    }
    unset_case_analysis [get_ports scan_en]
}

# Print each clock's register arrivals at each corner, macros and clock
# gates left out, and write the tools' latency and skew reports.
proc report_clocks {stage} {
    set file $::env(BUILD_DIR)/reports/${stage}_clocks.txt
    exec rm -f $file
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach corner $::env(CORNERS) {
        foreach clock {core_clk cfg_clk} {
            set times {}
            dict for {pin corners} [dict get $arrivals $clock] {
                lappend times [sta::time_sta_ui [dict get $corners $corner]]
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%s: %s %s %d registers, arrival mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" \
                $stage $corner $clock [llength $times] $mean $low $high [expr {$high - $low}]]
            report_clock_latency -clocks $clock -scenes $corner -digits 3 >> $file
        }
        report_clock_skew -scenes $corner -digits 3 >> $file
    }
}

# Return setup and hold WNS and TNS at each corner, in ns, and the counts of
# slew, capacitance and fanout violations, all in functional mode.
proc timing_figures {} {
    set_case_analysis 0 [get_ports scan_en]
    set figures {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach side {max min} check {setup hold} {
            dict set figures "$corner $check WNS" \
                [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            dict set figures "$corner $check TNS" \
                [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    dict set figures "slew violations" [sta::max_slew_violation_count]
    dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
    dict set figures "fanout violations" [sta::max_fanout_violation_count]
    unset_case_analysis [get_ports scan_en]
    return $figures
}
