# Route again the neighbourhood of violations left after the ECO's antenna rounds

set build $::env(BUILD_DIR)
set reports $build/reports
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
set stage_input $build/${stage}_routed.odb
source flow/load_corners.tcl
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# read the boxes of the router's last report
# In run E15 one two-pin net (net16957) kept a met1 short to the VGND rail
# through every route of flow/eco_clean.tcl, since routing that net alone
# left its neighbours' wires in its way. Every signal net of the cells
# around each box therefore loses its wires and is routed again.
proc read_boxes {path} {
    set boxes {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $file
    return [lsort -unique $boxes]
}

source $reports/${stage}_route_figures.tcl
set route_options [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1]
set violations [dict get $routed "router violations"]
set reach 5.0
for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set boxes [read_boxes $reports/${stage}_drc.rpt]
    if {[llength $boxes] == 0} {
        error "eco clear: $violations router violations but no box in $reports/${stage}_drc.rpt"
    }

    # unroute the nets of the cells around each box
    set nets {}
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
        set margin [expr {round($reach * $units)}]
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMax] < $x0 - $margin || [$cell xMin] > $x1 + $margin
                || [$cell yMax] < $y0 - $margin || [$cell yMin] > $y1 + $margin} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco clear: round $round, [llength $boxes] violation boxes, [dict size $nets] nets to route again: [join [dict keys $nets] { }]"

    # route them again
    # A round that keeps the guides of the nets it routes again, as the clean
    # step does, routes them in detail only.
    if {![info exists ::env(ECO_CLEAN_GUIDES)] || $::env(ECO_CLEAN_GUIDES) ne "keep"} {
        set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
        foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_clear_congestion.rpt
    }
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    set reach [expr {$reach * 2}]
}

# figures after the last route
dict set routed "router violations" $violations
dict set routed "antenna nets" [check_antennas -report_file $reports/${stage}_antennas.txt]
set file [open $reports/${stage}_route_figures.tcl w]
puts $file [list set routed $routed]
close $file
write_db $build/${stage}_routed.odb
puts "eco clear: [dict get $routed {antenna nets}] antenna nets after routing"
puts "eco clear: $violations router violations after routing"
