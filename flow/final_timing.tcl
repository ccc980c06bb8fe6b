# Timing of the routed block on its extracted parasitics

set build $::env(BUILD_DIR)
set reports $build/reports
set stage_input $build/9_final.odb
source flow/load_corners.tcl
source flow/reports.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/9_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# figures in functional mode
report_corners 9_final
report_clocks 9_final
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.txt
report_checks -path_delay max -through [get_pins $::env(LOOP_REGISTER_PATTERN)/Q] -scenes [lindex $::env(CORNERS) 0] \
    -group_path_count 5 -digits 3 > $reports/9_loop.txt
report_design_area
