# Buffers beside SRAM inputs left over the antenna ratio

# find the pins of the nets left over the ratio
set block [ord::get_db_block]
set left_report $reports/8_antennas_rounds.txt
check_antennas -report_file $left_report
set pins {}
set net_name ""
set pin ""
set file [open $left_report]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst_name terminal]} {
        set pin [list $inst_name $terminal]
    } elseif {[string match *VIOLATED* $line]} {
        if {$pin eq ""} {
            error "antenna buffers: a violation in $left_report names no pin"
        }
        dict set pins $pin $net_name
    }
}
close $file

# put a buffer outside the halo beside each macro pin
# The diodes' side area did not outweigh a long met3 run into an SRAM input:
# in run N2 net35866 went 540 um from the buf_12 wire35885 to u_sd's csb0 and
# stayed over the ratio with 44 diodes beside the pin after four rounds. The
# buffer leaves the pin a short net, and the long net then ends at a cell's
# gate, which the next rounds can protect.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {($::env(MACRO_HALO_UM) + 2.0) * $units}]
set changed_nets {}
set buffers {}
set count 0
dict for {pin net_name} $pins {
    lassign $pin inst_name terminal
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "antenna buffers: $inst_name/$terminal on $net_name is left over the ratio and is not a macro pin"
    }
    set iterm [$inst findITerm $terminal]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance buffer_x buffer_y
    incr count
    set before [dict create]
    foreach candidate [$block getInsts] {
        dict set before [$candidate getName] 1
    }
    insert_buffer -buffer_cell $::env(ANTENNA_BUFFER_CELL) \
        -load_pins [get_pins [regsub -all {([][])} "$inst_name/$terminal" {\\\1}]] \
        -location [list [expr {$buffer_x / double($units)}] [expr {$buffer_y / double($units)}]] \
        -buffer_name antenna_buffer_$count -net_name antenna_net_$count

    # take the nets from the new cell, since insert_buffer may number its names
    set added {}
    foreach candidate [$block getInsts] {
        if {![dict exists $before [$candidate getName]]} {
            lappend added $candidate
        }
    }
    if {[llength $added] != 1} {
        error "antenna buffers: [llength $added] cells added for $inst_name/$terminal, not one buffer"
    }
    set buffer [lindex $added 0]
    lappend buffers $buffer
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
    puts [format "antenna buffers: %s/%s on %s gets %s at (%.2f, %.2f)" \
        $inst_name $terminal $net_name [$buffer getName] [expr {$buffer_x / double($units)}] [expr {$buffer_y / double($units)}]]
}

# legalize only the buffers
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# route the split nets
# The global router routes only the nets without wires, on the grid that the
# other nets' wires leave.
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "antenna buffers: net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 0 -verbose
detailed_route {*}$route_options
puts "antenna buffers: $count macro pins buffered"
