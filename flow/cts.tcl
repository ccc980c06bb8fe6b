# Clock tree and repair at both corners

set build $::env(BUILD_DIR)
set stage_input $build/5_place_dp.odb
source flow/load_corners.tcl
source flow/reports.tcl
read_sdc $::env(FUNC_SDC)

# signal and clock layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slow [lindex $::env(CORNERS) 0]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]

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

# sort the sinks of core_clk
# The SRAM clock pins are taken off and get buffers of their own once the
# register tree stands.
set root [$block findNet core_clk]
set gates {}
set ungated {}
set macro_pins {}
foreach iterm [$root getITerms] {
    switch [load_kind $iterm] {
        gate {lappend gates [$iterm getInst]}
        macro {lappend macro_pins $iterm}
        register {lappend ungated $iterm}
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "cts: [llength $ungated] ungated registers, [llength $gates] clock gates, [llength $macro_pins] SRAM clock pins"

# keep-outs for clock cells
# Macros with their halo and the hard placement blockages (the notch) hold no
# clock cell, since the legalizer would have to move it too far.
set keepouts {}
set halo [expr {int($::env(MACRO_HALO_UM) * $unit)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Return the nearest spot to x y (lower left corner, dbu) where a cell of the
# master fits in the core and outside every keep-out.
proc free_spot {master x y} {
    global keepouts core
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
                continue
            }
            set best ""
            foreach option [list \
                [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y] \
                [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]] \
                [list [expr {$y1 - $y}] $x $y1]] {
                lassign $option distance ox oy
                if {$ox < [$core xMin] || $ox + $width > [$core xMax] || $oy < [$core yMin] || $oy + $height > [$core yMax]} {
                    continue
                }
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best $option
                }
            }
            lassign $best distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# Place a clock buffer centred on x y, driven from a net, and return its
# output net.
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    lassign [free_spot $master [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

# Return width, height, centre and lower left corner of a list of {x y iterm}
# sinks.
proc extent {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set count [llength $items]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
}

# Cut sinks into a number of parts of equal size, always across the longer
# side of the part being cut.
proc split_parts {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    lassign [extent $items] width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Group sinks around a number of centres by a few rounds of k-means, started
# from the centres of equal parts, and return the groups that are not empty.
proc cluster {items count} {
    if {$count <= 1 || [llength $items] <= $count} {
        return [split_parts $items $count]
    }
    set centres {}
    foreach part [split_parts $items $count] {
        lappend centres [lrange [extent $part] 2 3]
    }
    for {set round 0} {$round < 8} {incr round} {
        set groups {}
        foreach item $items {
            lassign $item x y
            set best 0
            set nearest 1e18
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            dict lappend groups $best $item
        }
        set centres {}
        set kept {}
        dict for {index group} $groups {
            lappend centres [lrange [extent $group] 2 3]
            lappend kept $group
        }
    }
    return $kept
}

# Return the sinks of a list of clock pins as {x y iterm}.
proc sink_items {iterms} {
    set items {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $x $y $iterm]
    }
    return $items
}

# Build the levels of a tree below a net. Each level cuts its part into
# enough parts for the sinks and for the span that the level below can reach,
# and each part gets a buffer at its centre, so that every sink of a branch
# sits at the same depth. With an anchor, the first level's buffers stand
# there, beside the driver of the net, and each drives its own wire to the
# part, which saves the level that a single buffer would take. Leaf parts wider than CTS_LEAF_SPAN_UM
# are cut again and hang on the same net.
proc grow {net items levels name {anchor {}}} {
    global buffer_master leaf_master unit
    if {$levels == 0} {
        foreach item $items {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    set by_count [expr {int(ceil(pow([llength $items] / double($::env(CTS_LEAF_SINKS)), 1.0 / $levels) - 1e-6))}]
    lassign [extent $items] width height
    set reach [expr {$::env(CTS_LEAF_SPAN_UM) * $unit * pow(sqrt($::env(CTS_FANOUT)), $levels - 1)}]
    set by_span [expr {int(ceil(pow(($width + $height) / $reach, 2) - 1e-6))}]
    set count [expr {max(1, $by_count, min($::env(CTS_FANOUT), $by_span))}]
    if {$levels == 1} {
        set parts [split_parts $items $count]
        set limit [expr {$::env(CTS_LEAF_SPAN_UM) * $unit}]
        set done {}
        while {[llength $parts]} {
            set parts [lassign $parts part]
            lassign [extent $part] width height
            if {$width + $height > $limit && [llength $part] > 1} {
                lappend parts {*}[split_parts $part 2]
            } else {
                lappend done $part
            }
        }
        set parts $done
    } else {
        set parts [cluster $items $count]
    }
    set master [expr {$levels == 1 ? $leaf_master : $buffer_master}]
    set index 0
    set built {}
    foreach part $parts {
        lassign [extent $part] width height x y
        if {[llength $anchor]} {
            lassign $anchor x y
        }
        set output [add_buffer $master ${name}_$index $net $x $y]
        grow $output $part [expr {$levels - 1}] ${name}_$index
        lappend built [list ${name}_$index $part]
        incr index
    }
    return $built
}

# Return the number of levels below a root for a list of sinks: enough for
# leaves of CTS_LEAF_SINKS, and enough for parts that shrink by the square
# root of the fanout at each level to reach the leaf span.
proc levels {items} {
    global unit
    lassign [extent $items] width height
    set leaves [expr {[llength $items] / double($::env(CTS_LEAF_SINKS))}]
    set by_count [expr {log(max($leaves, 1.0)) / log($::env(CTS_FANOUT))}]
    set span [expr {($width + $height) / ($::env(CTS_LEAF_SPAN_UM) * $unit)}]
    set by_span [expr {log(max($span, 1.0)) / log(sqrt($::env(CTS_FANOUT)))}]
    return [expr {max(1, int(ceil(max($by_count, $by_span) - 1e-6)))}]
}

# move each clock gate to the centre of its registers' bounding box
# The gate then drives its branch from the middle instead of through a long
# first net from where the placer left it. The centre of the box rather than
# the mean keeps the few far registers of a branch (the loader's) from
# arriving late. Each branch has at least two
# levels, so that no delay for balancing goes ahead of a leaf buffer.
set domains {}
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set items [sink_items $sinks]
    lassign [extent $items] width height mean_x mean_y x y
    lassign [free_spot [$gate getMaster] [expr {int($x + $width / 2)}] [expr {int($y + $height / 2)}]] gx gy
    $gate setLocation $gx $gy
    set name [string map {_clk {}} [$net getName]]
    dict set domains $name [dict create sinks $sinks items $items root [$gate findITerm CLK] x $gx y $gy]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set depth [expr {max(2, [levels $items])}]
    dict set domains $name parts [grow $net $items $depth clkbuf_${name} [list $gx [expr {$gy + 2 * [[$gate getMaster] getHeight]}]]]
    puts [format "cts: %s gate moved to %.0f %.0f um, %d registers over %.0f x %.0f um, %d levels" \
        [$gate getName] [expr {$gx / double($unit)}] [expr {$gy / double($unit)}] [llength $sinks] \
        [expr {$width / double($unit)}] [expr {$height / double($unit)}] $depth]
}

# group the ungated registers
# They lie all over the die, so each group of them is a branch of its own.
set index 0
foreach group [cluster [sink_items $ungated] $::env(CTS_FANOUT)] {
    lassign [extent $group] width height x y
    set sinks {}
    foreach item $group {
        lappend sinks [lindex $item 2]
    }
    dict set domains core$index [dict create sinks $sinks items $group x $x y $y]
    incr index
}

# take the gates and the ungated registers off the port net
dict for {domain fields} $domains {
    if {[dict exists $fields root]} {
        [dict get $fields root] disconnect
    }
}
foreach iterm $ungated {
    $iterm disconnect
}

# build the trunk
# A root buffer at the core_clk pin drives one wire to a hub amid the
# branches' roots, where one branch driver for each gate and each group of
# ungated registers stands.
set pin_box [[$block findBTerm core_clk] getBBox]
set trunk [add_buffer $buffer_master clkbuf_core_clk_root $root [$pin_box xMin] [expr {[$pin_box yMin] + 20 * $unit}]]
set xs {}
set ys {}
dict for {domain fields} $domains {
    lappend xs [dict get $fields x]
    lappend ys [dict get $fields y]
}
set hub_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set hub_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "cts: trunk from the core_clk pin to the hub at %.0f %.0f um" [expr {$hub_x / $unit}] [expr {$hub_y / $unit}]]
dict for {domain fields} $domains {
    set branch [add_buffer $buffer_master clkbuf_${domain}_branch $trunk $hub_x $hub_y]
    dict set domains $domain driver [$block findInst clkbuf_${domain}_branch]
    if {[dict exists $fields root]} {
        [dict get $fields root] connect $branch
        continue
    }

    # build a branch of ungated registers
    # Its first level stands at the hub, as a gated branch's stands at the
    # gate, and it has at least two levels, so that no delay for balancing
    # goes ahead of a leaf buffer.
    set items [dict get $fields items]
    set depth [expr {max(2, [levels $items])}]
    dict set domains $domain parts [grow $branch $items $depth clkbuf_$domain [list $hub_x [expr {$hub_y + 4 * [$buffer_master getHeight]}]]]
    lassign [extent $items] width height
    puts [format "cts: %d ungated registers around %.0f %.0f um, over %.0f x %.0f um, %d levels" [llength $items] \
        [expr {[dict get $fields x] / $unit}] [expr {[dict get $fields y] / $unit}] \
        [expr {$width / double($unit)}] [expr {$height / double($unit)}] $depth]
}

# build the cfg_clk tree
# cfg_clk reaches 41 registers beside its pin. A root buffer at the pin
# drives their leaf buffers, and the delay that matches core_clk goes ahead
# of the root, where every cfg_clk register shares it.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_registers {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend cfg_registers $iterm
    }
}
set items [sink_items $cfg_registers]
foreach iterm $cfg_registers {
    $iterm disconnect
}
set pin_box [[$block findBTerm cfg_clk] getBBox]
set cfg_top [add_buffer $buffer_master clkbuf_cfg_clk_root $cfg_net [expr {[$pin_box xMin] - 20 * $unit}] [$pin_box yMin]]
grow $cfg_top $items [levels $items] clkbuf_cfg_clk
set cfg_load [[$block findInst clkbuf_cfg_clk_root] findITerm A]

# propagate the clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks 6_cts_tree

# Return the STA pins of a list of clock pins.
proc sta_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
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

# Take delay buffers out ahead of a clock pin while the mean arrival of the
# registers behind it is later than the match past the target.
proc undelay {load sinks clock target} {
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    while {[mean_arrival $sinks $clock] - $target > $::env(CTS_MATCH_NS)} {
        set driver [[[$load getNet] getFirstOutput] getInst]
        if {![string match clkdelay_* [$driver getName]]} {
            break
        }
        set removed [$load getNet]
        $load disconnect
        $load connect [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $removed
        estimate_parasitics -placement
        puts "cts: delay buffer taken out ahead of $pin"
    }
}

# Delay each core_clk branch to the latest one, or to a given target, ahead
# of its driver at the hub, then each first-level part of a branch likewise,
# ahead of its buffer, and cfg_clk to the mean of core_clk. A branch or part
# that has become late loses delay buffers first. Return the target.
proc balance {{target {}}} {
    global domains cfg_load cfg_registers slow block
    estimate_parasitics -placement
    set means {}
    dict for {domain fields} $domains {
        set pins [sta_pins [dict get $fields sinks]]
        dict set domains $domain pins $pins
        set mean [mean_arrival $pins core_clk]
        dict set means $domain $mean
        puts [format "cts: %s branch, %d registers, mean arrival %.3f ns" $domain [llength $pins] $mean]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    dict for {domain fields} $domains {
        set load [[dict get $fields driver] findITerm A]
        undelay $load [dict get $fields pins] core_clk $target
        delay_branch $load [dict get $fields pins] core_clk $target
    }
    dict for {domain fields} $domains {
        foreach part [dict get $fields parts] {
            lassign $part name items
            set sinks {}
            foreach item $items {
                lappend sinks [lindex $item 2]
            }
            set load [[$block findInst $name] findITerm A]
            undelay $load [sta_pins $sinks] core_clk $target
            delay_branch $load [sta_pins $sinks] core_clk $target
        }
    }
    set core_mean [mean_clock_arrival core_clk $slow]
    undelay $cfg_load [sta_pins $cfg_registers] cfg_clk $core_mean
    delay_branch $cfg_load [sta_pins $cfg_registers] cfg_clk $core_mean
    return $target
}

# give each SRAM clock pin a leaf buffer
# Each clock pin, clk1 of the tied-off port too, gets a buffer of its own just
# outside the halo beside the pin, so that its net is a few microns long. The
# buffer hangs on the net that feeds the ungated leaf buffer nearest to it,
# so the pin is clocked one stage after that net, as the registers are.
set ungated_leaves {}
foreach register $ungated {
    set driver [[$register getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ni $ungated_leaves} {
        lappend ungated_leaves [$driver getInst]
    }
}
set core [$block getCoreArea]
set reach [expr {int(($::env(MACRO_HALO_UM) + 2) * $unit)}]
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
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

# balance the branches
set target [balance]

# legalize the tree and balance it again
# Legalizing spreads the stacked delay buffers and moves the gates, which
# shifts each branch a little. The second round keeps the first target, so
# that one branch made late does not delay all the others.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
balance $target
detailed_placement
estimate_parasitics -placement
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
# The margin is the gap between this estimate and the extracted slack of run
# D9 (-1.691 against -1.954 ns with the fitted wire values).
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_NS) -skip_last_gasp -skip_buffer_removal -max_utilization 100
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
