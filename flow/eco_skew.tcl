# Useful skew on single registers of the routed block

# The branch moves of runs E12 to E14 hung a whole branch on a net up to 500 um
# away, and the estimate never saw that wire, since a clock net is estimated
# with no wire at all (est::estimate_parasitic_net gave 0 fF on canc_clk).
# This step moves single registers instead, each only by a short stub, so that
# the extracted parasitics of the nets they join stay close to the truth.
# A register that launches a failing path and keeps ECO_SKEW_SLACK_NS at its D
# pin is moved onto the input net of its own leaf buffer, when a pin of that
# net lies within ECO_SKEW_REACH_UM and its slew is at most ECO_SKEW_SLEW_NS.
# A register that captures a failing path and keeps ECO_SKEW_SLACK_NS at its Q
# pin after the delay gets a delay cell of its own ahead of its clock pin.
# Registers behind a clock gate stay behind it, since the leaf buffer's input
# net is taken only when the leaf is driven by a clock buffer.
#
# A net whose pins change loses its extracted parasitics and is then timed
# with no wire. In run E15, 40 registers joined clknet_canc_0_1_1, whose
# nearest pin had shown 0.152 ns of slew at ss, and their clock pins reached
# 0.349 ns at ss once routed (0.227 ns at tt, against 0.15). Each changed
# clock net therefore keeps its extracted wire capacitance, plus the stubs'
# wire at the tree's per-length value, as a load of its own (set_load), and a
# move stands only while the moved register's own clock pin keeps its slew
# at ss at most ECO_SKEW_SLEW_NS. At most ECO_SKEW_NET_MOVES registers join
# one net, which bounds the load on the tree's trunk where the lumped load
# misses the wire's resistance.

set skew_corner [lindex $::env(CORNERS) 0]
# a later round names its cells apart from the first round's
set skew_prefix [expr {[info exists ::env(ECO_SKEW_PREFIX)] ? $::env(ECO_SKEW_PREFIX) : "eco_skew"}]
set skew_units [[ord::get_db_tech] getDbUnitsPerMicron]

proc skew_pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc skew_pin_slack {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

# flip-flops only, with a data pin and an output
proc skew_register {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        return NULL
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__*df* $master] || [$inst findITerm CLK] eq "NULL"} {
        return NULL
    }
    if {[get_pins -quiet $name/D] eq "" || [get_pins -quiet $name/Q] eq ""} {
        return NULL
    }
    return $inst
}

# The extracted wire capacitance of each clock net that the step changes, and
# the stubs' length added to it, by net name.
set skew_wire {}
set skew_stub_pf_per_um 1.818e-4

# Record a net's extracted wire capacitance, before its pins change.
proc skew_record_wire {net} {
    global skew_wire
    set name [$net getName]
    if {[dict exists $skew_wire $name]} {
        return
    }
    sta::redirect_string_begin
    set failed [catch {report_net -digits 6 $name} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "eco: report_net on $name failed: $message"
    }
    if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low dash high]
        || ![string is double -strict $low]} {
        error "eco: no wire capacitance in the report of net $name"
    }
    set cap [expr {$high eq "" ? $low : $high}]
    dict set skew_wire $name [list $cap 0.0]
}

# Add a stub's length to a recorded net and load the net with its wire.
proc skew_load_wire {net stub_um} {
    global skew_wire skew_stub_pf_per_um
    set name [$net getName]
    lassign [dict get $skew_wire $name] cap stubs
    set stubs [expr {$stubs + $stub_um}]
    dict set skew_wire $name [list $cap $stubs]
    set_load [expr {$cap + $stubs * $skew_stub_pf_per_um}] [get_nets $name]
}

# the nearest pin on the input net of the register's leaf buffer
proc skew_advance_target {inst} {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
        return {}
    }
    set driver [skew_driver $leaf]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clk*buf* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
        return {}
    }
    lassign [skew_pin_location $clock_pin] x y
    set nearest {}
    set distance 1e12
    foreach iterm [$upper getITerms] {
        lassign [skew_pin_location $iterm] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $iterm
        }
    }
    if {$nearest eq "" || $distance > $::env(ECO_SKEW_REACH_UM) * $::skew_units} {
        return {}
    }
    set pin [get_pins "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::env(ECO_SKEW_SLEW_NS)} {
        return {}
    }
    set gain [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - [get_property $pin arrival_max_rise]}]
    return [list $upper $gain [expr {$distance / $::skew_units}]]
}

# registers that launch or capture failing paths
proc skew_failing {} {
    set starts {}
    set ends {}
    foreach cell [all_registers -edge_triggered] {
        set name [get_full_name $cell]
        set q_slack [skew_pin_slack $name/Q]
        set d_slack [skew_pin_slack $name/D]
        if {$q_slack ne "" && $q_slack < 0} {
            lappend starts $name
        }
        if {$d_slack ne "" && $d_slack < 0} {
            lappend ends $name
        }
    }
    return [list $starts $ends]
}

# registers that may take another delay cell
proc skew_may_delay {name} {
    global skew_delayed skew_advanced skew_chain
    if {[dict exists $skew_delayed $name] && [llength [dict get $skew_delayed $name]] >= $skew_chain} {
        return 0
    }
    return [expr {[skew_register $name] ne "NULL" && ![dict exists $skew_advanced $name]}]
}

# at most this many delay cells ahead of one register
set skew_chain 6
set skew_advanced {}
set skew_delayed {}
set skew_refused {}
set skew_joined {}
set skew_rounds 8
for {set round 1} {$round <= $skew_rounds} {incr round} {
    lassign [skew_failing] starts ends
    set moves 0

    # clock early the registers that launch failing paths
    # worst launch slack first, since a net takes only so many registers
    set starts [lsort -real -index 1 [lmap name $starts {list $name [skew_pin_slack $name/Q]}]]
    foreach item $starts {
        set name [lindex $item 0]
        if {[dict exists $skew_advanced $name] || [dict exists $skew_refused $name]} {
            continue
        }
        set inst [skew_register $name]
        if {$inst eq "NULL"} {
            continue
        }
        set target [skew_advance_target $inst]
        if {$target eq ""} {
            continue
        }
        lassign $target upper gain distance
        set d_slack [skew_pin_slack $name/D]
        if {$gain <= 0 || $d_slack - $gain < $::env(ECO_SKEW_SLACK_NS)} {
            continue
        }
        set upper_name [$upper getName]
        if {[dict exists $skew_joined $upper_name] && [dict get $skew_joined $upper_name] >= $::env(ECO_SKEW_NET_MOVES)} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf_net [$clock_pin getNet]
        set leaf [$leaf_net getName]
        skew_record_wire $upper
        skew_record_wire $leaf_net
        $clock_pin disconnect
        $clock_pin connect $upper
        skew_load_wire $upper $distance
        skew_load_wire $leaf_net 0
        set slew [get_property [get_pins $name/CLK] slew_max]
        if {$slew > $::env(ECO_SKEW_SLEW_NS)} {
            # undo the move
            $clock_pin disconnect
            $clock_pin connect $leaf_net
            skew_load_wire $upper [expr {-$distance}]
            dict set skew_refused $name $slew
            continue
        }
        dict incr skew_joined $upper_name
        dict set skew_advanced $name [list $leaf $upper_name $gain $distance $d_slack $slew]
        incr moves
    }

    # clock late the registers that capture failing paths
    # A register whose own paths leave too little slack for a delay makes
    # room first, by a delay on the registers that capture those paths.
    set late {}
    set room [expr {$::env(ECO_SKEW_SLACK_NS) + $::env(ECO_SKEW_DELAY_NS)}]
    foreach name $ends {
        if {![skew_may_delay $name]} {
            continue
        }
        set q_slack [skew_pin_slack $name/Q]
        if {$q_slack >= $room} {
            dict set late $name $q_slack
            continue
        }
        set captures {}
        foreach path [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max [expr {$q_slack + $::env(ECO_SKEW_DELAY_NS)}]] {
            lappend captures [file dirname [get_full_name [get_property $path endpoint]]]
        }
        foreach capture $captures {
            if {[skew_may_delay $capture] && [skew_pin_slack $capture/Q] >= $room} {
                dict set late $capture [skew_pin_slack $capture/Q]
            }
        }
    }
    dict for {name q_slack} $late {
        set inst [skew_register $name]
        set before [get_property [get_pins $name/CLK] arrival_max_rise]
        lassign [skew_pin_location [$inst findITerm CLK]] x y
        skew_record_wire [[$inst findITerm CLK] getNet]
        set leaf_net [[$inst findITerm CLK] getNet]
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $::env(ECO_SKEW_DELAY_CELL) \
            -buffer_name ${skew_prefix}_delay_${round}_$moves -net_name ${skew_prefix}_clock_${round}_$moves \
            -location [list [expr {$x / $skew_units}] [expr {$y / $skew_units}]]
        [[$inst findITerm CLK] getNet] setSigType CLOCK
        skew_load_wire $leaf_net 0
        set delay [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $before}]
        dict lappend skew_delayed $name [list $delay $q_slack]
        incr moves
    }
    puts "eco: skew round $round, $moves registers moved or delayed, setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $skew_corner] max]]] ns"
    if {$moves == 0} {
        break
    }
}

dict for {name item} $skew_advanced {
    lassign $item leaf upper gain distance d_slack slew
    puts [format "eco: %s moved from %s to %s, %.3f ns earlier, stub %.0f um, D slack %.3f ns before, clock slew %.3f ns" $name $leaf $upper $gain $distance $d_slack $slew]
}
dict for {name slew} $skew_refused {
    puts [format "eco: %s not moved, its clock pin would have had %.3f ns of slew" $name $slew]
}
dict for {name item} $skew_wire {
    lassign $item cap stubs
    puts [format "eco: clock net %s loaded with %.4f pF of extracted wire and %.0f um of stubs, %d registers joined" \
        $name $cap $stubs [expr {[dict exists $skew_joined $name] ? [dict get $skew_joined $name] : 0}]]
}
set worst_slew 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "eco: worst register clock pin slew after the step %.3f ns (%s)" $worst_slew $worst_pin]
dict for {name items} $skew_delayed {
    foreach item $items {
        lassign $item delay q_slack
        puts [format "eco: %s delayed by %.3f ns, Q slack %.3f ns before" $name $delay $q_slack]
    }
}
puts "eco: [dict size $skew_advanced] registers clocked earlier, [dict size $skew_delayed] clocked later"
