# Repair of the routed block on its extracted parasitics

set build $::env(BUILD_DIR)
set reports $build/reports
set stage_input $build/8_route.odb
source flow/load_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# escape brackets in flat instance names
# The SRAM pin drivers were named with bare brackets, which the SPEF reader
# cannot match to the escaped names that write_spef gives them, so their nets
# were read without the driver pins. They are renamed as synthesis names flat
# instances, here and in flow/extract.tcl.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])[][]} $name]} {
        $inst rename [regsub -all {\\?([][])} $name {\\\1}]
        incr renamed
    }
}
puts "eco: $renamed instance names escaped"

# read the parasitics of the routed block
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/8_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_parasitic_annotation

# figures before the repair
report_corners 8_eco_before
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_before_electrical.txt
unset_case_analysis [get_ports scan_en]
puts "eco: [check_antennas -report_file $reports/8_eco_before_antennas.txt] antenna nets before the repair"

# free the scan enable, as at placement
unset_case_analysis [get_ports scan_en]

# take out the fill
# remove_fillers leaves the decap cells, so the fill is removed by name.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# record cells and connections as routed
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set connections [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# keep the SRAM pin drivers and the clock tree
# The drivers and their pin nets are held, so that no repair buffer comes
# between a driver and its pin, and every clock net is held.
set kept {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_12" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^(addr|wmask)0} [[$iterm getMTerm] getName]]} {
            lappend kept $inst [$output getNet]
            break
        }
    }
}
set drivers [expr {[llength $kept] / 2}]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend kept $net
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
puts "eco: $drivers SRAM pin drivers and [expr {[llength $kept] - 2 * $drivers}] clock nets held"

# route changes as they are made
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# estimate changed nets from placement
# Nets that the repair makes or changes lose their extracted parasitics. Left
# at the default source, a new net is timed with no wire at all.
est::set_parasitics_src placement

# repair slew and capacitance at both corners
# The SRAMs' read data pins are held to their own capacitance limit of 27.6 fF
# in the kit's view.
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10

# repair setup, with the reserve on the decision registers
# The decision registers keep the loop's reserve for the ECO, as after the
# tree, so paths from and into them are held to the period less the reserve
# and the setup uncertainty for the setup repair only. A second pass starts
# again from the paths that the first one gave up on.
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers
set_max_delay $loop_budget -to $loop_registers
repair_timing -setup -skip_buffer_removal -max_utilization 100
repair_timing -setup -skip_buffer_removal -max_utilization 100
unset_path_exceptions -setup -from $loop_registers
unset_path_exceptions -setup -to $loop_registers

# repair slew left by the setup repair
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10

# repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization 100
report_corners 8_eco_repair

# release the held objects
# The database refuses new connections on a held net, and antenna repair
# may need to add diodes to the clock nets.
foreach object $kept {
    $object setDoNotTouch 0
}

# legalize only new and resized cells
# Every cell that the repair left as it was is locked, so that the placer
# moves only the new and resized ones, and is placed again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The fill may abut the tie cells, as at detailed route, so the padding is
# dropped before the fill goes in.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# count the changed cells
set added 0
set changed 0
set removed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name pins} $cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed"

# unroute nets whose pins changed or moved
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $connections $name]
        && [dict get $connections $name] eq [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
        && ![dict exists $touched $name]} {
        continue
    }
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_eco_congestion.rpt

# fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# route
set route_options [list -output_drc $reports/8_eco_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_options
write_db $build/8_eco_1_route.odb

# repair antennas that routing left
# Each round takes the fill out to make room for diodes and routes again.
# The rounds stop once a round leaves as many nets as before. Without
# -allow_congestion the diode nets' guides are marked congested, and the
# router then stops (DRT-0352).
set antennas [check_antennas]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement -verbose
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
    set previous $antennas
    set antennas [check_antennas]
    if {$antennas >= $previous} {
        break
    }
}

write_db $build/8_eco.odb

# figures after routing
puts "eco: [check_antennas -report_file $reports/8_eco_antennas.txt] antenna nets after routing"
puts "eco: [drt::detailed_route_num_drvs] router violations after routing"
report_design_area
