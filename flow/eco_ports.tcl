# Port registers back to their clock's mean arrival

set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(ECO_STAGE)
set input $::env(ECO_INPUT)
set stage_input $build/$input.odb
source flow/load_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# read the last round's extracted parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_parasitic_annotation

# figures before the step
report_corners ${stage}_before
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_before_electrical.txt
unset_case_analysis [get_ports scan_en]
set before [timing_figures]
dict set before "antenna nets" [check_antennas -report_file $reports/${stage}_before_antennas.txt]
dict for {name value} $before {
    puts "eco ports: before, $name $value"
}
set file [open $reports/${stage}_before_figures.tcl w]
puts $file [list set before $before]
close $file

# record cells and connections
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        dict set cells [$inst getName] [cell_state $inst]
    }
}
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
}
proc changed_cells {cells} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} {
            continue
        }
        if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
            lappend changed $name
        }
    }
    return $changed
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_buffer {inst} {
    return [string match sky130_fd_sc_hd__clk*buf* [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# registers on port paths, as sign-off's clocks check takes them: the
# registers that paths from the data inputs end at and those that start the
# paths to the outputs
# The resets keep a max_delay exception to their synchronizers, and the
# test controls are held by case analysis, so neither bounds a port path.
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}} continue
    set port
}]
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {[string first / [get_full_name $end]] < 0} {
        continue
    }
    set inst [[sta::sta_to_db_pin $end] getInst]
    if {[$inst findITerm CLK] ne "NULL" && [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
    }
}
set input_registers [dict size $port_registers]
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} {
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm CLK] ne "NULL" && [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
    }
}
puts "eco ports: [dict size $port_registers] registers on port paths, $input_registers behind the inputs"

# each clock's mean arrival over its flip-flops
set mean {}
foreach clock {core_clk cfg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match sky130_fd_sc_hd__*df* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    dict set mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "eco ports: %s mean arrival %.3f ns over %d registers" $clock [dict get $mean $clock] [llength $arrivals]]
}
proc register_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

# clock nets of a register's own gated branch
# The walk goes up through clock buffers to the net that a gate or the port
# drives, and down from it through clock buffers only, so a register never
# leaves its clock gate.
proc branch_nets {leaf} {
    set root $leaf
    while {1} {
        set driver [net_driver $root]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL"} {
            break
        }
        set root $upper
    }
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_clock_buffer $inst]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# estimate changed nets from placement
# Nets that keep their pins keep their extracted parasitics.
est::set_parasitics_src placement

# move each port register that lies too far from its mean
# The register joins the clock net of its branch whose nearest pin within
# the reach arrives nearest the mean. Each changed net keeps its extracted
# wire as a lumped load with the stub's wire added, as the skew step does.
set stub_pf_per_um 1.818e-4
set moves {}
set refused {}
dict for {name inst} $port_registers {
    set clock [register_clock $inst]
    if {$clock eq ""} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set offset [expr {$arrival - [dict get $mean $clock]}]
    if {abs($offset) <= $::env(ECO_PORTS_SKEW_NS)} {
        continue
    }
    set leaf [$clock_pin getNet]
    lassign [pin_location $clock_pin] x y
    set best {}
    set best_offset [expr {abs($offset)}]
    foreach net [branch_nets $leaf] {
        if {[$net getId] == [$leaf getId]} {
            continue
        }
        set nearest {}
        set distance 1e12
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [pin_location $iterm] px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $iterm
            }
        }
        if {$nearest eq "" || $distance > $::env(ECO_PORTS_REACH_UM) * $units} {
            continue
        }
        set pin [sta_pin $nearest]
        if {[get_property $pin slew_max] > $::env(ECO_SKEW_SLEW_NS)} {
            continue
        }
        set new_offset [expr {abs([get_property $pin arrival_max_rise] - [dict get $mean $clock])}]
        if {$new_offset < $best_offset} {
            set best_offset $new_offset
            set best [list $net [expr {$distance / $units}]]
        }
    }
    if {$best eq ""} {
        dict set refused $name [format "no clock net of its branch within %s um arrives nearer the mean" $::env(ECO_PORTS_REACH_UM)]
        continue
    }
    lassign $best target stub
    set d_slack [get_property [get_pins $name/D] slack_max]
    foreach net [list $target $leaf] {
        sta::redirect_string_begin
        report_net -digits 6 [$net getName]
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low dash high]} {
            error "eco ports: no wire capacitance in the report of net [$net getName]"
        }
        dict set wire [$net getName] [expr {$high eq "" ? $low : $high}]
    }
    $clock_pin disconnect
    $clock_pin connect $target
    set_load [expr {[dict get $wire [$target getName]] + $stub * $stub_pf_per_um}] [get_nets [$target getName]]
    set_load [dict get $wire [$leaf getName]] [get_nets [$leaf getName]]
    set new_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set slew [get_property [get_pins $name/CLK] slew_max]
    set new_slack [get_property [get_pins $name/D] slack_max]
    if {$slew > $::env(ECO_SKEW_SLEW_NS) || $new_slack < $::env(ECO_SKEW_SLACK_NS)
        || abs($new_arrival - [dict get $mean $clock]) > $::env(ECO_PORTS_SKEW_NS)} {
        $clock_pin disconnect
        $clock_pin connect $leaf
        set_load [dict get $wire [$target getName]] [get_nets [$target getName]]
        dict set refused $name [format "on %s it would arrive at %.3f ns with %.3f ns of slew and %.3f ns of D slack" \
            [$target getName] $new_arrival $slew $new_slack]
        continue
    }
    dict set moves $name [list [$leaf getName] [$target getName] $arrival $new_arrival $stub $d_slack $new_slack $slew]
}
dict for {name item} $moves {
    lassign $item leaf target arrival new_arrival stub d_slack new_slack slew
    puts [format "eco ports: %s moved from %s to %s, arrival %.3f to %.3f ns, stub %.0f um, D slack %.3f to %.3f ns, clock slew %.3f ns" \
        $name $leaf $target $arrival $new_arrival $stub $d_slack $new_slack $slew]
}
dict for {name reason} $refused {
    puts "eco ports: $name not moved, $reason"
}
if {[dict size $refused] > 0} {
    error "eco ports: [dict size $refused] port registers stay over $::env(ECO_PORTS_SKEW_NS) ns from their mean"
}
puts "eco ports: [dict size $moves] port registers moved"

# repair hold at both corners
# A register that moves earlier launches its paths earlier. The clock tree
# is held, so that only the data paths take buffers.
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend kept $net
        $net setDoNotTouch 1
    }
}
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dl[rx]* sky130_fd_sc_hd__*dlclkp*}]
repair_timing -hold -hold_margin $::env(ECO_PORTS_HOLD_MARGIN_NS) -max_utilization 100
foreach net $kept {
    $net setDoNotTouch 0
}
report_corners ${stage}_repair
set changed [changed_cells $cells]
puts "eco ports: [llength $changed] cells added, resized or moved by the hold repair"

# legalize only the changed cells
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
if {[llength $changed] > 0} {
    set_placement_padding -instances [get_cells $changed] -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances [get_cells $changed] -left 0 -right 0
}
check_placement -verbose

# unroute nets whose pins changed or moved
set touched {}
foreach name [changed_cells $cells] {
    foreach iterm [[$block findInst $name] getITerms] {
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
    if {![dict exists $connections $name]
        || [dict get $connections $name] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]} {
        dict set touched $name 1
    }
}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco ports: [dict size $touched] nets to route again: [dict keys $touched]"

# route them globally and in detail among the kept wires
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1
write_db $build/${stage}_1_route.odb

# figures after routing
set violations [drt::detailed_route_num_drvs]
set file [open $reports/${stage}_route_figures.tcl w]
puts $file [list set routed [dict create "router violations" $violations "changed cells" [llength [changed_cells $cells]]]]
close $file
puts "eco ports: $violations router violations after routing"
