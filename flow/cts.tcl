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
set unit [$block getDbUnitsPerMicron]
set root [$block findNet core_clk]
set root_registers {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend root_registers $iterm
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
# Dummy loads are left out, because the builder hung them on the nets that
# feed the leaf buffers, which were already its slowest.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none

# Return the kind of a load on a clock net: buffer, gate, macro or register.
proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[string match *dlclkp* $name]} {
        return gate
    } elseif {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv)_\d+$} $name]} {
        return buffer
    }
    return register
}

# Collect the nets of the clock trees from the ports, through buffers and gates.
proc clock_nets {{ports {core_clk cfg_clk}}} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [load_kind $iterm] ni {buffer gate}} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# give every register on an inner tree net a leaf buffer
# The builder leaves a cluster of one register unbuffered on the net above the
# leaf buffers, which is long, so that register's clock pin broke the 150 ps
# slew limit at the typical corner. A leaf buffer beside it gives it the same
# number of stages as its neighbours.
set inner_registers {}
foreach net [clock_nets] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        switch [load_kind $iterm] {
            buffer {incr buffers}
            register {lappend registers $iterm}
        }
    }
    if {$buffers > 0} {
        lappend inner_registers {*}$registers
    }
}
foreach iterm $inner_registers {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $::env(CTS_LEAF_BUFFER) \
        -buffer_name clkbuf_single -location [list [expr {$x / $unit}] [expr {$y / $unit + 3}]]
    [$iterm getNet] setSigType CLOCK
}
puts "cts: [llength $inner_registers] registers on inner tree nets given a leaf buffer"

# split long leaf nets
# Branches of fewer than a few hundred registers (the loader's) get no sink
# clusters, so their leaf nets ran up to 1 mm. The registers of each leaf net
# that spans more than CTS_LEAF_SPAN_UM are split in halves along the longer
# side until each part fits, and each part gets a leaf buffer at its centre.
proc span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $width $height [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set limit [expr {$::env(CTS_LEAF_SPAN_UM) * $unit}]
set split_nets 0
set split_buffers 0
foreach net [clock_nets] {
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[load_kind $iterm] eq "register"} {
                lappend registers $iterm
            } else {
                incr others
            }
        }
    }
    if {$others > 0 || [llength $registers] < 2} {
        continue
    }
    lassign [span $registers] width height
    if {$width + $height <= $limit} {
        continue
    }
    set parts [list $registers]
    set done {}
    while {[llength $parts]} {
        set parts [lassign $parts part]
        lassign [span $part] width height
        if {$width + $height <= $limit || [llength $part] < 2} {
            lappend done $part
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set keyed {}
        foreach iterm $part {
            lappend keyed [list [lindex [$iterm getAvgXY] [expr {$axis + 1}]] $iterm]
        }
        set sorted {}
        foreach pair [lsort -integer -index 0 $keyed] {
            lappend sorted [lindex $pair 1]
        }
        set half [expr {[llength $sorted] / 2}]
        lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach part $done {
        lassign [span $part] width height x y
        set pins {}
        foreach iterm $part {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CTS_LEAF_BUFFER) \
            -buffer_name clkbuf_part -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
        [[lindex $part 0] getNet] setSigType CLOCK
        incr split_buffers
    }
    incr split_nets
}
puts "cts: $split_nets leaf nets over $::env(CTS_LEAF_SPAN_UM) um split behind $split_buffers leaf buffers"

# give each SRAM clock pin a leaf buffer
# Each clock pin, clk1 of the tied-off port too, gets a buffer of its own just
# outside the halo beside the pin, so that its net is a few microns long. The
# buffer hangs on the net that feeds the ungated leaf buffer nearest to it,
# so the pin is clocked one stage after that net, as the registers are.
set ungated_leaves {}
foreach register $root_registers {
    set driver [[$register getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ni $ungated_leaves} {
        lappend ungated_leaves [$driver getInst]
    }
}
set core [$block getCoreArea]
set reach [expr {int(($::env(MACRO_HALO_UM) + 2) * $unit)}]
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set width [$sram_master getWidth]
    set height [$sram_master getHeight]
    set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]]]
    set place ""
    foreach side [lsort -integer -index 0 $sides] {
        lassign $side distance bx by
        if {$bx >= [$core xMin] && $bx + $width <= [$core xMax] && $by >= [$core yMin] && $by + $height <= [$core yMax]} {
            set place [list $bx $by]
            break
        }
    }
    lassign $place bx by
    set nearest ""
    set best 1e12
    foreach leaf $ungated_leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set pin_name [[$iterm getMTerm] getName]
    set name "clkbuf_sram_[string map {. _} [$inst getName]]_$pin_name"

    # feed a far pin from one level up
    # A pin whose nearest ungated leaf lies far off (clk1 faces away from the
    # read registers) gets a feed buffer beside the driver of that leaf's net,
    # hung on the net above, so the long wire has a driver of its own and
    # loads no leaf buffers.
    set upper [[$parent getFirstOutput] getInst]
    set feed_input [$upper findITerm A]
    if {$best > $::env(CTS_SRAM_FEED_UM) * $unit && $feed_input ne "NULL" && [load_kind $feed_input] eq "buffer"} {
        set feed [odb::dbInst_create $block $feed_master ${name}_feed]
        lassign [$upper getLocation] fx fy
        $feed setLocation $fx [expr {$fy + [$feed_master getHeight]}]
        $feed setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block ${name}_feed_net]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect [$feed_input getNet]
        [$feed findITerm X] connect $feed_net
        puts [format "cts: %s/%s fed from %s beside %s" [$inst getName] $pin_name [[$feed_input getNet] getName] [$upper getName]]
        set parent $feed_net
    }

    set buffer [odb::dbInst_create $block $sram_master $name]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s from %s, %.0f um from %s" [$inst getName] $pin_name [$parent getName] \
        [expr {$best / double($unit)}] [$nearest getName]]
}
global_connect

# buffer the core_clk port
# The port's outside driver is a small buffer, so the net from the port to the
# tree's root, which is placed in the middle of the registers, gets a root
# buffer at the pin.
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
            if {[load_kind $iterm] eq "buffer"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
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
    set step 0
    while {[set gap [expr {$target - [mean_arrival $sinks $clock]}]] > $::env(CTS_MATCH_NS)} {
        if {$count >= 40} {
            error "cts: $pin still $gap ns early after $count buffers"
        }
        # after the first buffer, insert as many as its delay fits in the gap
        set batch 1
        if {$step > 0} {
            set batch [expr {max(1, int(($gap - $::env(CTS_MATCH_NS)) / $step))}]
        }
        lassign [$load getAvgXY] found x y
        for {set i 0} {$i < $batch} {incr i} {
            insert_buffer -net [[$load getNet] getName] -load_pins [list $pin] -buffer_cell $::env(CTS_DELAY_BUFFER) \
                -buffer_name clkdelay_$clock -location [list [expr {$x / $unit - 5}] [expr {$y / $unit}]]
            [$load getNet] setSigType CLOCK
        }
        incr count $batch
        estimate_parasitics -placement
        set after [expr {$target - [mean_arrival $sinks $clock]}]
        set step [expr {($gap - $after) / $batch}]
        puts [format "cts: %s %.3f ns early, %d buffers" $pin $after $count]
    }
    puts [format "cts: %d delay buffers ahead of %s, mean arrival %.3f ns under the target" $count $pin $gap]
}

# balance the gated branches against the ungated registers
# Buffers ahead of each gate's clock pin delay its branch to the ungated
# registers' mean arrival at the slow corner, which also gives the gate's
# enable more time.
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
    puts [format "cts: %s branch, %d registers, mean arrival %.3f ns" [$inst getName] [llength $sinks] [mean_arrival $sinks core_clk]]
    delay_branch [$inst findITerm CLK] $sinks core_clk $target
}

# Return {arrival leaf} for each core_clk leaf buffer, with the mean rising
# arrival of its sinks at the slow corner, earliest first.
proc leaf_arrivals {} {
    set leaves {}
    foreach net [clock_nets core_clk] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [load_kind $driver] ne "buffer"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[load_kind $iterm] in {buffer gate}} {
                    set pins {}
                    break
                }
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $pins]} {
            lappend leaves [list [mean_arrival $pins core_clk] [$driver getInst]]
        }
    }
    return [lsort -real -index 0 $leaves]
}

# Put delay buffers ahead of each leaf buffer that is early on the target.
proc pad_leaves {leaves target} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set padded 0
    set added 0
    foreach leaf $leaves {
        lassign $leaf arrival inst
        set count [expr {int(round(($target - $arrival) / $::env(CTS_DELAY_STEP_NS)))}]
        if {$count < 1} {
            continue
        }
        set input [$inst findITerm A]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -net [[$input getNet] getName] -load_pins [list "[$inst getName]/A"] \
                -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name clkpad \
                -location [list [expr {$x / $unit - 3}] [expr {$y / $unit}]]
            [$input getNet] setSigType CLOCK
        }
        incr padded
        incr added $count
    }
    estimate_parasitics -placement
    puts [format "cts: %d of %d core_clk leaves padded to %.3f ns with %d delay buffers" $padded [llength $leaves] $target $added]
}

# balance the leaves
# The leaves of one branch still arrive up to 1 ns apart, because the nets
# that feed them differ in length and load. Delay buffers bring every leaf to
# the arrival that all but the latest 2% reach. Those latest leaves are moved
# up one level, onto the net above their own, and padded like the rest in a
# second round, which also corrects the leaves whose parent nets the first
# round changed. The SRAM clock pins are leaves of their own.
set leaves [leaf_arrivals]
set target [lindex $leaves [expr {int(0.98 * ([llength $leaves] - 1))}] 0]
pad_leaves $leaves $target
set raised 0
foreach leaf $leaves {
    lassign $leaf arrival inst
    if {$arrival < $target + $::env(CTS_MATCH_NS)} {
        continue
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || [load_kind $driver] ne "buffer" || [llength [$parent getITerms]] < 3} {
        continue
    }
    set upper_input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect [$upper_input getNet]
    incr raised
}
estimate_parasitics -placement
puts "cts: $raised late leaves moved up one level"
pad_leaves [leaf_arrivals] $target

# delay cfg_clk to the arrival of core_clk
# cfg_clk reaches 41 registers and core_clk about 6,800, so the cfg_clk tree
# is far shorter. The two clocks are timed together.
set core_mean [mean_clock_arrival core_clk $slow]
set port_net [[$block findBTerm cfg_clk] getNet]
set cfg_load [lindex [$port_net getITerms] 0]
set cfg_sinks [tree_sinks $port_net]
delay_branch $cfg_load $cfg_sinks cfg_clk $core_mean

# legalize the tree and correct it
# Legalizing spreads the stacked delay buffers, which had left cfg_clk 0.3 ns
# after core_clk by the end of this stage. The tree is legalized here, the
# leaves are padded once more, and cfg_clk is matched again, if need be by
# taking delay buffers out of its chain.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
pad_leaves [leaf_arrivals] $target
set core_mean [mean_clock_arrival core_clk $slow]
while {[mean_arrival $cfg_sinks cfg_clk] - $core_mean > $::env(CTS_MATCH_NS)} {
    set driver [[[$cfg_load getNet] getFirstOutput] getInst]
    if {![string match clkdelay_cfg_clk* [$driver getName]]} {
        break
    }
    set name [$driver getName]
    set removed [$cfg_load getNet]
    $cfg_load disconnect
    $cfg_load connect [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $removed
    estimate_parasitics -placement
    puts "cts: $name taken out of the cfg_clk chain"
}
delay_branch $cfg_load $cfg_sinks cfg_clk $core_mean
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

# loop slack at the slow corner
set reports $build/reports
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $slow -through [get_pins $::env(LOOP_REGISTER_PATTERN)/Q] \
    -group_path_count 5 -digits 3 > $reports/6_cts_loop.txt
report_checks -path_delay max -scenes $slow -to [get_pins $::env(LOOP_REGISTER_PATTERN)/D] \
    -group_path_count 5 -digits 3 > $reports/6_cts_loop_in.txt
puts "cts: loop slack [lindex [exec grep -m1 slack $reports/6_cts_loop.txt] 0] ns from the decision registers,\
    [lindex [exec grep -m1 slack $reports/6_cts_loop_in.txt] 0] ns into them"
unset_case_analysis [get_ports scan_en]

# clock pin slew and SRAM clock arrival
# Slews are the worst of both corners, which is the slow one.
set handle [open $reports/6_cts_clock_pins.txt w]
set slews {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match *.u_macro/* [get_full_name $pin]]} {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach pair $slews {
    puts $handle [format "%.3f %s" {*}$pair]
    if {[lindex $pair 0] > 0.15} {
        incr over
    }
}
close $handle
puts [format "cts: worst register clock pin slew %.3f ns (%s), %d pins over 0.15 ns" {*}[lindex $slews 0] $over]
set handle [open $reports/6_cts_sram_clocks.txt w]
sta::worst_slack_cmd max
foreach pin [get_pins {*.u_macro/clk0 *.u_macro/clk1}] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set line [format "%s arrival %.3f ns, slew %.3f ns" [get_full_name $pin] \
        [sta::time_sta_ui [dict get $arrivals core_clk $slow]] [get_property $pin slew_max]]
    puts $handle $line
    puts "cts: $line"
}
close $handle
