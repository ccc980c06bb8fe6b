# Further ECO round on the extracted result of the one before

set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(ECO_STAGE)
set input $::env(ECO_INPUT)
set round_number $::env(ECO_ROUND)
set stage_input $build/$input.odb
source flow/load_corners.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# escape brackets in flat instance names
# A first round that was rejected leaves the routed database, whose SRAM pin
# drivers still carry bare brackets that the SPEF reader cannot match.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])[][]} $name]} {
        $inst rename [regsub -all {\\?([][])} $name {\\\1}]
    }
}

# read the last round's extracted parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_parasitic_annotation

# figures before the round
# The fanout check must run once before the violation counts are read, or
# the count crashes the session.
report_corners ${stage}_before
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_before_electrical.txt
unset_case_analysis [get_ports scan_en]
set before [timing_figures]
dict set before "antenna nets" [check_antennas -report_file $reports/${stage}_before_antennas.txt]
dict for {name value} $before {
    puts "eco round $round_number: before, $name $value"
}
set file [open $reports/${stage}_before_figures.tcl w]
puts $file [list set before $before]
close $file

# record cells and connections
proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getId]}
    }]
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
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

# Return the names of cells that are new or differ from the record.
proc changed_cells {cells} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} {
            continue
        }
        if {![dict exists $cells $name] || [lrange [dict get $cells $name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
            lappend changed $name
        }
    }
    return $changed
}
proc report_changes {cells when} {
    set count [llength [changed_cells $cells]]
    puts "eco round $::round_number: $when, $count cells added, resized or moved"
    if {$count > $::env(ECO_ROUND_CELL_LIMIT)} {
        error "eco round $::round_number: $count cells changed $when, more than the limit of $::env(ECO_ROUND_CELL_LIMIT)"
    }
    return $count
}

# estimate changed nets from placement
# Nets that keep their pins keep their extracted parasitics.
est::set_parasitics_src placement

# take out repair buffers that only add delay
source flow/eco_unchain.tcl

# repeat long nets over the slew limit
# Two nets that the tree's stage built carry 0.41 to 0.42 pF of wire from a
# clkbuf_16 and leave 58 pins over the limit: the branch clknet_core4_0, and
# the feed of u_gram2's read port, which is never selected, with 47 antenna
# diodes along its 2.7 mm. Each gets a clkbuf_16 halfway between its driver
# and its loads' centre, driving every load. Its antenna diodes are taken
# off first, since they would pull the new driver's net back along the old
# route, and the antenna rounds add what the new routes need.
# A signal net is repeated in the same way only where its driver is one of
# the largest buffers, which the slew repair cannot size up and whose net it
# judges from placement. In run E20 the buf_16 wire38350 drove net38332 over
# 910 um to place20194 and its diodes at 0.98 ns.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(DIODE_CELL)]
set signal_drivers [expr {$::env(ECO_ROUND_SIGNAL_SLEW_NS) eq "" ? {} : $::env(ECO_ROUND_SIGNAL_DRIVERS)}]
set repeated {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {$clock} {
        set limit $::env(ECO_ROUND_CLOCK_SLEW_NS)
        set repeater $::env(ECO_ROUND_CLOCK_REPEATER)
    } elseif {[lsearch -exact $signal_drivers [[[$driver getInst] getMaster] getName]] >= 0} {
        set limit $::env(ECO_ROUND_SIGNAL_SLEW_NS)
        set repeater $::env(ECO_ROUND_SIGNAL_REPEATER)
    } else {
        continue
    }
    set loads {}
    set diodes {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[[$iterm getInst] getMaster] eq $diode} {
            lappend diodes [$iterm getInst]
        } else {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend loads $pin
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    if {$worst <= $limit || [llength $loads] == 0} {
        continue
    }
    foreach inst $diodes {
        odb::dbInst_destroy $inst
    }
    lassign [$driver getAvgXY] found x0 y0
    set x1 0.0
    set y1 0.0
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set x1 [expr {$x1 + $x / double([llength $loads])}]
        set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    set name [$net getName]
    insert_buffer -buffer_cell $repeater -load_pins $loads \
        -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
        -buffer_name ${name}_repeater -net_name ${name}_repeated
    if {$clock} {
        foreach new [$block getNets] {
            if {[string match ${name}_repeated* [$new getName]]} {
                $new setSigType CLOCK
            }
        }
    }
    lappend repeated $name
    puts [format "eco round $round_number: %s at %.3f ns repeated, %d loads, %d antenna diodes taken off" $name $worst [llength $loads] [llength $diodes]]
}
report_changes $cells "after repeating long nets"

# close the gaps in the antenna diodes' numbers
# The antenna repair names a new diode by the count of those in the block,
# so a gap left by the diodes taken off makes it reuse a name, and it then
# stopped in dbInst::getBBox (run E20). The highest numbers move into the gaps.
set numbers {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
        dict set numbers $number $inst
    }
}
set count [dict size $numbers]
set next 1
foreach number [lsort -integer [dict keys $numbers]] {
    if {$number > $count} {
        while {[dict exists $numbers $next]} {
            incr next
        }
        [dict get $numbers $number] rename ANTENNA_$next
        dict set numbers $next [dict get $numbers $number]
        incr next
    }
}

# move single registers' clocks for useful skew
# The first round's step (flow/eco_skew.tcl) runs here on extracted wire, for
# the few endpoints that sizing and its new routes left short (0.089 ns after
# round 2, whose sizing to +0.014 ns on the estimate came out at -0.110 ns
# once its 114 nets were routed again in a trial of round 3). A delay cell on
# a register's clock pin changes one short stub only. The loop keeps its
# reserve, as in the sizing below.
if {$::env(ECO_ROUND_SKEW)} {
    set_case_analysis 0 [get_ports scan_en]
    set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
    set loop_data_pins [get_pins $::env(LOOP_REGISTER_PATTERN)/D]
    set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
    set_max_delay $loop_budget -from $loop_registers -to [all_registers -data_pins]
    set_max_delay $loop_budget -to $loop_data_pins
    source flow/eco_skew.tcl
    unset_path_exceptions -setup -from $loop_registers -to [all_registers -data_pins]
    unset_path_exceptions -setup -to $loop_data_pins
    unset_case_analysis [get_ports scan_en]
    report_changes $cells "after the clock moves"
}

# hold the clock tree and the SRAM pin nets
# Clock gates and the SRAM pin drivers are not held, since a held load stops
# the buffering of a net (RSZ-3006), and latches and gates keep their size by
# the dont-use list.
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend kept $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            continue
        }
        set gate 0
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend kept $inst
        }
    }
}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_12" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^(addr|wmask)0} [[$iterm getMTerm] getName]]} {
            lappend kept [$output getNet]
            break
        }
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
set_dont_use [get_lib_cells {sky130_fd_sc_hd__dl[rx]* sky130_fd_sc_hd__*dlclkp*}]
puts "eco round $round_number: [llength $kept] clock nets, clock buffers and SRAM pin nets held"

# take out the fill
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# repair slew and capacitance on the extracted parasitics
# The first round judged the nets of its repair from placement. Here only
# the nets that the repair changes are estimated, every other keeps its
# extraction.
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
report_changes $cells "after the slew repair"

# size setup paths on the extracted parasitics
# Sizing and pin swaps keep every net as routed, apart from the pins that
# move, so the round's estimate stays close to the next extraction. The
# decision registers keep the loop's reserve, as in the first round.
set_case_analysis 0 [get_ports scan_en]
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set loop_data_pins [get_pins $::env(LOOP_REGISTER_PATTERN)/D]
set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers -to [all_registers -data_pins]
set_max_delay $loop_budget -to $loop_data_pins
repair_timing -setup -setup_margin $::env(ECO_ROUND_SETUP_MARGIN_NS) -sequence sizeup,swap \
    -skip_buffer_removal -skip_last_gasp -max_utilization 100 -max_iterations 200
unset_path_exceptions -setup -from $loop_registers -to [all_registers -data_pins]
unset_path_exceptions -setup -to $loop_data_pins
unset_case_analysis [get_ports scan_en]
report_changes $cells "after sizing for setup"

# repair slew again after the sizing
# A load that the sizing enlarges can take its driver over the limit. In run
# E20 the nor2b_1 _074063_ drove the xnor2_4 that round 2 had sized at 0.83 ns.
if {$::env(ECO_ROUND_SLEW_AFTER_SETUP)} {
    repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
    report_changes $cells "after the second slew repair"
}

# repair hold at both corners
# The repeaters move the arrival of clknet_core4_0's branch buffers. The
# margin is below the first round's, whose fast-corner hold was +0.035 ns,
# so that only the paths that the repeaters move get buffers.
repair_timing -hold -hold_margin $::env(ECO_ROUND_HOLD_MARGIN_NS) -max_utilization 100
report_changes $cells "after the hold repair"
report_corners ${stage}_repair
foreach object $kept {
    $object setDoNotTouch 0
}

# legalize only the changed cells
# Each changed cell keeps a site free on both sides, since a tie cell beside
# some cells breaks npc.2 and the tie cells that diodes already abut cannot
# take padding of their own (DPL-0033).
set changed [changed_cells $cells]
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
check_placement -verbose
set_placement_padding -instances [get_cells $changed] -left 0 -right 0
report_changes $cells "after legalization"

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
puts "eco round $round_number: [dict size $touched] nets to route again"

# unroute signal nets still over the slew limit
# Most of them were taken far from their box by the first round's route,
# on met1 and met2 (net37540, 1,305 um of wire for pins 711 um apart), and
# their drivers are the largest buffers already.
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -violators > $reports/${stage}_repair_slew.txt
unset_case_analysis [get_ports scan_en]
set slow_nets 0
set file [open $reports/${stage}_repair_slew.txt]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
        continue
    }
    if {$limit < 0.5} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [regsub -all {([][])} $name {\\\1}]]
    }
    if {$pin eq ""} {
        error "eco round $round_number: pin $name of the slew report not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]
        || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
    incr slow_nets
}
close $file
puts "eco round $round_number: $slow_nets signal nets over the slew limit to route again"

# route them globally without rounds against overflow
# The rounds rip up the changed nets where the routed block leaves the grid
# over capacity and send them round it: with ten rounds, 27 of 254 changed
# nets left their box by over 20 um, up to 770 um (net32138), and setup fell
# to -5.769 ns. Without them, no net left its box by over 17 um, and the
# detailed route settles the local overflow.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt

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
puts [format "eco round $round_number: %d rerouted nets have guides over 20 um outside their pins' box, worst %.1f um (%s)" \
    $outside_nets [expr {$worst / 1000.0}] $worst_net]

# fill the rows and route in detail among the kept wires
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
puts "eco round $round_number: $violations router violations after routing"
