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

set skew_corner [lindex $::env(CORNERS) 0]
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
set skew_rounds 8
for {set round 1} {$round <= $skew_rounds} {incr round} {
    lassign [skew_failing] starts ends
    set moves 0

    # clock early the registers that launch failing paths
    foreach name $starts {
        if {[dict exists $skew_advanced $name]} {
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
        set clock_pin [$inst findITerm CLK]
        set leaf [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $upper
        dict set skew_advanced $name [list $leaf [$upper getName] $gain $distance $d_slack]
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
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $::env(ECO_SKEW_DELAY_CELL) \
            -buffer_name eco_skew_delay_${round}_$moves -net_name eco_skew_clock_${round}_$moves \
            -location [list [expr {$x / $skew_units}] [expr {$y / $skew_units}]]
        [[$inst findITerm CLK] getNet] setSigType CLOCK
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
    lassign $item leaf upper gain distance d_slack
    puts [format "eco: %s moved from %s to %s, %.3f ns earlier, stub %.0f um, D slack %.3f ns before" $name $leaf $upper $gain $distance $d_slack]
}
dict for {name items} $skew_delayed {
    foreach item $items {
        lassign $item delay q_slack
        puts [format "eco: %s delayed by %.3f ns, Q slack %.3f ns before" $name $delay $q_slack]
    }
}
puts "eco: [dict size $skew_advanced] registers clocked earlier, [dict size $skew_delayed] clocked later"
