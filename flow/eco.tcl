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
set before [timing_figures]
dict set before "antenna nets" [check_antennas -report_file $reports/8_eco_before_antennas.txt]
dict for {name value} $before {
    puts "eco: before the repair, $name $value"
}
set file [open $reports/8_eco_before_figures.tcl w]
puts $file [list set before $before]
close $file

# free the scan enable, as at placement
unset_case_analysis [get_ports scan_en]

# take out the fill
# remove_fillers leaves the decap cells, so the fill is removed by name.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# routing layers and adjustments of the route stage
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# record cells and connections as routed
proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getId]}
    }]
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set connections [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Count the cells added, resized, moved, rewired and removed since the routed
# database, print the counts and return the number changed. Rewired cells
# have swapped pins only and are not counted as changed.
proc count_changes {cells when} {
    set counts {added 0 resized 0 moved 0 rewired 0 removed 0}
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            continue
        }
        incr instances
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            dict incr counts added
            continue
        }
        lassign [dict get $cells $name] master location orient nets
        lassign [cell_state $inst] new_master new_location new_orient new_nets
        if {$new_master ne $master} {
            dict incr counts resized
        } elseif {$new_location ne $location || $new_orient ne $orient} {
            dict incr counts moved
        } elseif {$new_nets ne $nets} {
            dict incr counts rewired
        }
    }
    dict set counts removed [expr {[dict size $cells] - ($instances - [dict get $counts added])}]
    puts "eco: $when, [join [lmap {key value} $counts {list $value $key}] {, }] cells"
    return [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]}]
}

# estimate changed nets from placement
# Nets that the tree's edits and the repair make or changes lose their extracted parasitics. Left
# at the default source, a new net is timed with no wire at all.
est::set_parasitics_src placement

# take out repair buffers that only add delay
source flow/eco_unchain.tcl

# hold the loop's paths to its reserve
# The decision registers keep the loop's reserve for the ECO, as after the
# tree, so paths from and into them are held to the period less the reserve
# and the setup uncertainty, for the clock moves and the setup repair only.
# The paths from them end at register data pins, since the antenna diodes on
# their nets would otherwise be endpoints without a capture clock, 4.3 ns
# short on D9. The paths into them end at their D pins only. Held to all
# their pins, the scan enable tree to their SCE pins became the repair's
# worst path (-0.952 ns in run E11b) and took its iterations, while scan_en
# is held at 0 in functional mode and its shift-mode paths have the whole
# period.
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set loop_data_pins [get_pins $::env(LOOP_REGISTER_PATTERN)/D]
set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers -to [all_registers -data_pins]
set_max_delay $loop_budget -to $loop_data_pins

# move single registers' clocks for useful skew
source flow/eco_skew.tcl
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -digits 3 -format end -group_path_count 10 -endpoint_path_count 1

# keep the SRAM pin nets and the clock tree
# The drivers' pin nets are held, so that no repair buffer comes between a
# driver and its pin, and every clock net is held. The drivers themselves are
# not, since a held load stops the buffering of its input net (RSZ-3006 on the
# 709 um net into u_sd.g_addr_buf[3].u_buf in run N1).
set kept {}
set drivers 0
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_12" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^(addr|wmask)0} [[$iterm getMTerm] getName]]} {
            lappend kept [$output getNet]
            incr drivers
            break
        }
    }
}
set clock_nets 0
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend kept $net
        incr clock_nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [$iterm getInst] 1
            }
        }
    }
}

# hold the tree's buffers, but not its gates
# A gate's enable and scan enable are signal pins, and a held load stops the
# buffering of its net (RSZ-3006 on the scan enable net of u_cg_canc in run
# D11b). The gates keep their size by the list below.
set gates 0
foreach inst [dict keys $clock_cells] {
    set signal_inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"}
    }]
    if {1 in $signal_inputs} {
        incr gates
        continue
    }
    lappend kept $inst
}
foreach object $kept {
    $object setDoNotTouch 1
}
puts "eco: $drivers SRAM pin nets, $clock_nets clock nets and [expr {[dict size $clock_cells] - $gates}] clock buffers held, $gates clock gates kept by size"

# keep the latches' and clock gates' sizes
# Registers may be resized, since every net is routed again below. The gates
# are not held, since a held load stops buffering of its net (RSZ-3006).
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dl[rx]* sky130_fd_sc_hd__*dlclkp*}]

# repair slew and capacitance at both corners
# The SRAMs' read data pins are held to their own capacitance limit of 27.6 fF
# in the kit's view.
set limit $::env(ECO_CELL_LIMIT)
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
set changed [count_changes $cells "after the slew repair"]

# repair setup, with the reserve on the decision registers

# hold scan enable low for the setup repair
# With scan_en free, the scan enable tree to the clock gates' SCE pins was the
# setup repair's worst path after the tree's edits (u_cg_loader.u_icg/SCE,
# -0.661 ns in run E12). In functional mode scan_en is held at 0, and the
# shift mode's paths have the whole period.
set_case_analysis 0 [get_ports scan_en]

# size the setup paths first, then buffer them, within the cell limit
# The iteration caps scale the repair to what is left of the limit, less 50
# cells kept for the slew and hold repairs after it. They do not bound the
# cells changed: on D9 a cap of 217 ran 773 iterations and resized 275 cells,
# so the count is checked after the hold repair.
set reserve 50
repair_timing -setup -sequence sizeup,swap -skip_buffer_removal -skip_last_gasp -max_utilization 100 \
    -max_iterations [expr {max(1, ($limit - $reserve - $changed) / 2)}]
set changed [count_changes $cells "after sizing for setup"]
repair_timing -setup -sequence sizeup,swap,buffer -skip_buffer_removal -skip_last_gasp -max_utilization 100 \
    -max_iterations [expr {max(1, ($limit - $reserve - $changed) / 2)}]
set changed [count_changes $cells "after buffering for setup"]
unset_path_exceptions -setup -from $loop_registers -to [all_registers -data_pins]
unset_path_exceptions -setup -to $loop_data_pins
unset_case_analysis [get_ports scan_en]

# repair slew left by the setup repair
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10

# repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization 100
report_corners 8_eco_repair
set changed [count_changes $cells "after the hold repair"]
if {$changed > $limit} {
    error "eco: the repair changed $changed cells, more than the limit of $limit"
}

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
        && [lrange [dict get $cells $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# pad the tie cells that nothing abuts yet
# The antenna repair of the route stage places its diodes without the tie
# cells' padding (ANTENNA_3491 abuts _132771_ on D9), and the placer's own
# check then fails on a cell that it may not move (DPL-0033). Those tie cells
# are left unpadded.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded {}
set abutted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set box [$inst getBBox]
    set free 1
    foreach item [dict get $row_cells [$box yMin]] {
        lassign $item low high other
        if {$other ne $inst && $high > [$box xMin] - $site && $low < [$box xMax] + $site} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend padded [$inst getName]
    } else {
        incr abutted
    }
}
puts "eco: [llength $padded] tie cells padded, $abutted already abutted"
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The fill may abut the tie cells, as at detailed route, so the padding is
# dropped before the fill goes in.
set_placement_padding -instances [get_cells $padded] -left 0 -right 0

# count the changed cells
set changed [count_changes $cells "after legalization"]
if {$changed > $limit} {
    error "eco: legalization left $changed cells changed, more than the limit of $limit"
}

# unroute nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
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

# route every net globally again
# The incremental global route of the changed nets, on a grid that the routed
# block fills, detoured them: in run E16, 86 changed nets got guides over
# 20 um outside their pins' box (871 um for _035088_), and the detailed route
# followed, so that _096749_/A saw 16.8 ns of slew and setup fell to
# -17.95 ns. Every net is routed again from scratch, as in the global route
# stage, with its rounds against overflow, and the detailed route below takes
# up every wire anyway. Routed with unlimited capacity instead (run E12),
# guides crossed the SRAMs on met1 to met3, and detailed routing left 334
# shorts after 12 passes, most of them to u_mf0 and u_mf1.
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) -allow_congestion \
    -congestion_report_file $reports/8_eco_congestion.rpt -verbose

# report guides that leave the box of their net's pins
set outside_nets 0
set worst 0
set worst_net none
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
        continue
    }
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    set outside 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set outside [expr {max($outside, $x0 - [$box xMin], $y0 - [$box yMin], [$box xMax] - $x1, [$box yMax] - $y1)}]
    }
    if {$outside > 20000} {
        incr outside_nets
    }
    if {$outside > $worst} {
        set worst $outside
        set worst_net $name
    }
}
puts [format "eco: %d rerouted nets have guides over 20 um outside their pins' box, worst %.1f um (%s)" \
    $outside_nets [expr {$worst / 1000.0}] $worst_net]

# fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# take up every wire and route the block again from its guides
# Detailed routing of the changed nets among the routed block's wires did not
# settle in run E11b (284 violations after 17 passes), because the wires of
# the other nets stood in the way. Every net keeps its guides from global
# routing, so the whole block is routed again from them, as in the detail
# route stage, whose first route of run D11b converged in 12 passes.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "eco: $unrouted nets to be routed again from their guides"
set route_options [list -output_drc $reports/8_eco_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_options
write_db $build/8_eco_1_route.odb

# figures after routing
# The nets left with violations are routed again and the antennas repaired
# by flow/eco_clean.tcl, which completes these figures.
set changed [count_changes $cells "after routing"]
set violations [drt::detailed_route_num_drvs]
set file [open $reports/8_eco_route_figures.tcl w]
puts $file [list set routed [dict create "router violations" $violations "changed cells" $changed]]
close $file
puts "eco: $violations router violations after routing"
report_design_area
