# Clock tree and repair at both corners

set build $::env(BUILD_DIR)
set stage_input $build/5_place_dp.odb
source flow/load_corners.tcl
source flow/reports.tcl
read_sdc $::env(FUNC_SDC)

# signal and clock layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
estimate_parasitics -placement

# take the SRAM clock pins off core_clk
# The tree builder puts macros on a tree of their own, which clocks them apart
# from the registers that take their read data. Each SRAM clock pin is taken
# off here and gets a leaf buffer of its own on the register tree below.
set block [ord::get_db_block]
set root [$block findNet core_clk]
set root_registers {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend root_registers $inst
    }
}
set macro_pins {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off core_clk"

# build the trees
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# give each SRAM a leaf buffer
# The buffer sits outside the halo in front of clk0 and is driven by the net
# that feeds the leaf buffer of the nearest ungated register, so the SRAM is
# clocked at the arrival of the leaves there. clk1 of the tied-off port takes
# the same buffer.
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set reach [expr {int(($::env(MACRO_HALO_UM) + 5) * [$block getDbUnitsPerMicron])}]
foreach iterm $macro_pins {
    if {[[$iterm getMTerm] getName] ne "clk0"} {
        continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e12
    foreach register $root_registers {
        lassign [[$register findITerm CLK] getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    set leaf_driver [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]

    set box [$inst getBBox]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch $edges [tcl::mathfunc::min {*}$edges]]
    switch $side {
        0 {set x [expr {[$box xMin] - $reach - [$leaf_master getWidth]}]}
        1 {set x [expr {[$box xMax] + $reach}]}
        2 {set y [expr {[$box yMin] - $reach - [$leaf_master getHeight]}]}
        3 {set y [expr {[$box yMax] + $reach}]}
    }

    set name "clkbuf_sram_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    [$inst findITerm clk1] connect $net
    puts "cts: [$inst getName] from [$parent getName] beside [$nearest getName]"
}
global_connect

# buffer the core_clk port
# The port's outside driver is a small buffer, so the net from the port to the
# tree's root, which is placed in the middle of the registers, gets a root
# buffer at the pin.
set unit [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm core_clk] getBBox]
insert_buffer -net core_clk -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name core_clk_port_buffer \
    -location [list [expr {[$pin_box xMin] / $unit}] [expr {[$pin_box yMin] / $unit + 20}]]
set port_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
puts "cts: [$port_buffer getName] at the core_clk pin"
[[$port_buffer findITerm X] getNet] setSigType CLOCK
repair_clock_nets

# propagate the clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow [lindex $::env(CORNERS) 0]
report_clocks 6_cts_tree

# Collect the register clock pins below a net, through the clock buffers.
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match *clkbuf* [[$inst getMaster] getName]]} {
                # dummy loads of the tree builder drive nothing
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

# Mean rising arrival of clock pins at the slow corner.
proc mean_arrival {pins clock} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals $clock $::slow]} {
            lappend times [sta::time_sta_ui [dict get $arrivals $clock $::slow]]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Put buffers ahead of a clock pin until the mean arrival of the registers
# behind it is within the match of the target.
proc delay_branch {load sinks clock target} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set count 0
    while {[set gap [expr {$target - [mean_arrival $sinks $clock]}]] > $::env(CTS_MATCH_NS)} {
        if {$count >= 40} {
            error "cts: $pin still $gap ns early after $count buffers"
        }
        lassign [$load getAvgXY] found x y
        insert_buffer -net [[$load getNet] getName] -load_pins [list $pin] -buffer_cell $::env(CTS_DELAY_BUFFER) \
            -buffer_name clkdelay_$clock -location [list [expr {$x / $unit - 5}] [expr {$y / $unit}]]
        [$load getNet] setSigType CLOCK
        incr count
        estimate_parasitics -placement
        puts [format "cts: %s %.3f ns early, buffer %d" $pin $gap $count]
    }
    puts [format "cts: %d delay buffers ahead of %s, mean arrival %.3f ns under the target" $count $pin $gap]
}

# balance the gated branches against the ungated registers
# The tree builder clocks the gates' branches about 0.5 ns ahead of the
# ungated registers. Buffers ahead of each gate's clock pin delay its branch
# to the ungated registers' mean arrival at the slow corner, which also gives
# the gate's enable more time.
set gates {}
set ungated {}
foreach pin [tree_sinks [[$block findBTerm core_clk] getNet]] {
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend gates [get_cells -of_objects $pin]
    } else {
        lappend ungated $pin
    }
}
set target [mean_arrival $ungated core_clk]
puts [format "cts: %d ungated registers, mean arrival %.3f ns at %s" [llength $ungated] $target $slow]
foreach gate $gates {
    set inst [$block findInst [get_full_name $gate]]
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    delay_branch [$inst findITerm CLK] $sinks core_clk $target
}

# delay cfg_clk to the arrival of core_clk
# cfg_clk reaches 41 registers and core_clk about 6,800, so the cfg_clk tree
# is far shorter. The two clocks are timed together.
set target [mean_clock_arrival core_clk $slow]
set port_net [[$block findBTerm cfg_clk] getNet]
delay_branch [lindex [$port_net getITerms] 0] [tree_sinks $port_net] cfg_clk $target
report_clocks 6_cts_balanced
write_db $build/6_1_tree.odb

# read the constraints on the built tree
# The port budgets now count from the mean register arrival at each corner.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clocks 6_cts

# free the scan enable, as at placement
unset_case_analysis [get_ports scan_en]

# repair slew, capacitance and fanout, then setup and hold at both corners
# The decision registers need the loop's reserve for the ECO, more slack than
# the SDC asks. For the setup repair only, paths from and into them are held
# to the period less the reserve and the setup uncertainty. Buffer removal is
# left out, because it crashed there (signal 11 in the unbuffer move) and it
# would take out the SRAM pin drivers.
repair_design -max_utilization 100 -slew_margin 10 -cap_margin 10
set loop_registers [get_cells $::env(LOOP_REGISTER_PATTERN)]
set loop_budget [expr {[get_property [get_clocks core_clk] period] - $::env(LOOP_RESERVE_NS) - 0.4}]
set_max_delay $loop_budget -from $loop_registers
set_max_delay $loop_budget -to $loop_registers
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_utilization 100
unset_path_exceptions -setup -from $loop_registers
unset_path_exceptions -setup -to $loop_registers

# take out chains of repair buffers
# Setup repair strung up to 19 buffers in series on nets of the solver and
# left those paths slower than before. Each repair buffer that drives or is
# driven by another one is removed again.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set in_chain 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        set in_chain 1
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            set in_chain 1
        }
    }
    if {$in_chain} {
        lappend chained [$inst getName]
    }
}
puts "cts: [llength $chained] chained repair buffers removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_utilization 100

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build/6_cts.odb

# figures
report_corners 6_cts
report_clocks 6_cts
report_design_area
