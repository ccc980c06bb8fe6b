# Extracted figures after the ECO against those before it

set build $::env(BUILD_DIR)
set reports $build/reports
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
set stage_input $build/${stage}_routed.odb
source flow/load_corners.tcl
source flow/reports.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${stage}_routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_parasitic_annotation

# figures after the ECO
report_corners ${stage}_after
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_after_electrical.txt
unset_case_analysis [get_ports scan_en]
source $reports/${stage}_before_figures.tcl
source $reports/${stage}_route_figures.tcl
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

# hold register clock pins under the slew bar
# The ECO's skew step moves registers onto other clock nets. In run E15 the
# routed stubs left 40 register clock pins over the specification's 0.15 ns
# at tt (up to 0.227 ns), which only these corners' slew shows here. The bar
# at ss is that limit times 1.45, the ratio of ss to tt slew on those pins.
set over 0
set worst_pin none
set worst_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    if {$slew > $::env(ECO_CLOCK_PIN_SLEW_NS)} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "eco: %d register clock pins over %.3f ns at %s, worst %s %.3f ns" $over $::env(ECO_CLOCK_PIN_SLEW_NS) [lindex $::env(CORNERS) 0] $worst_pin $worst_slew]
if {$over > 0} {
    lappend worse "clock pin slew"
}
if {[dict get $routed "router violations"] > 0} {
    lappend worse "router violations"
}
# write the verdict for the make rule
set verdict [open $reports/${stage}_verdict.txt w]
if {[llength $worse]} {
    puts $verdict rejected
    puts "eco: rejected, the ECO left the block worse than it was routed: [join $worse {, }]"
} else {
    puts $verdict accepted
    puts "eco: accepted, no figure worse than before the ECO"
}
close $verdict
