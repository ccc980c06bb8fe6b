# Extracted figures after the ECO against those before it

set build $::env(BUILD_DIR)
set reports $build/reports
set stage_input $build/8_eco_routed.odb
source flow/load_corners.tcl
source flow/reports.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/8_eco_routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_parasitic_annotation

# figures after the ECO
report_corners 8_eco_after
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_after_electrical.txt
unset_case_analysis [get_ports scan_en]
source $reports/8_eco_before_figures.tcl
source $reports/8_eco_route_figures.tcl
set after [dict merge [timing_figures] [dict filter $routed key "antenna nets"]]

# compare with the routed database
# A slack is worse when it falls and ends below zero, since a positive slack
# that shrinks is still met. A total or a count is worse when it rises in
# size.
set worse {}
puts [format "eco: %-29s %10s %10s" figure before after]
dict for {name value} $before {
    set new [dict get $after $name]
    puts [format "eco: %-29s %10s %10s" $name $value $new]
    if {[string match *WNS $name]} {
        set bad [expr {$new < $value && $new < 0}]
    } elseif {[string match *TNS $name]} {
        set bad [expr {$new < $value}]
    } else {
        set bad [expr {$new > $value}]
    }
    if {$bad} {
        lappend worse $name
    }
}
puts "eco: [dict get $routed {changed cells}] cells changed, [dict get $routed {router violations}] router violations"
if {[dict get $routed "router violations"] > 0} {
    lappend worse "router violations"
}
# write the verdict for the make rule
set verdict [open $reports/8_eco_verdict.txt w]
if {[llength $worse]} {
    puts $verdict rejected
    puts "eco: rejected, the ECO left the block worse than it was routed: [join $worse {, }]"
} else {
    puts $verdict accepted
    puts "eco: accepted, no figure worse than before the ECO"
}
close $verdict
