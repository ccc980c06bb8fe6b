# Second route of the nets that the ECO's detailed route left, and antenna repair

set build $::env(BUILD_DIR)
set reports $build/reports
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
set stage_input $build/${stage}_1_route.odb
source flow/load_corners.tcl
set block [ord::get_db_block]

# read the nets from the router's last report
# A violation against a macro or a supply names one signal net. Nets that
# cannot be found stop the stage, so that no violation is passed over.
set nets {}
set file [open $reports/${stage}_drc.rpt]
set violations 0
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
    if {![string match "srcs:*" [string trim $line]]} {
        continue
    }
    foreach source [lrange [string trim $line] 1 end] {
        if {![string match net:* $source]} {
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco clean: net $name of $reports/${stage}_drc.rpt not in the database"
        }
        if {![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
close $file
puts "eco clean: $violations router violations on [dict size $nets] signal nets"

set route_options [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES) -verbose 1]

# route those nets again, globally with the stock rounds against overflow
# Their guides crossed an SRAM's blocked layers after the few rounds of the
# ECO stage (clknet_canc_2 over u_gram1 in run E13). The global router routes
# only the nets without wires, on the grid that the other nets' wires leave.
# A later round keeps their guides instead and routes them in detail only:
# in a trial of round 3 the stock rounds gave 6 two- and three-pin nets
# 13,931 um of wire, up to 2.76 ns of slew.
set keep_guides [expr {[info exists ::env(ECO_CLEAN_GUIDES)] && $::env(ECO_CLEAN_GUIDES) eq "keep"}]
if {[dict size $nets] > 0 && $keep_guides} {
    dict for {name net} $nets {
        puts "eco clean: routing $name again in its guides"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
} elseif {[dict size $nets] > 0} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    dict for {name net} $nets {
        puts "eco clean: routing $name again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # take the fill out for the global route, as the antenna rounds do
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_clean_congestion.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
}

# repair antennas that routing left
# As in the detail route stage, each round takes the fill out to make room
# for diodes and routes again, until the check is clean. Without
# -allow_congestion the diode nets' guides are marked congested, and the
# router then stops (DRT-0352).
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement -verbose
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
}

# figures after the second route
source $reports/${stage}_route_figures.tcl
dict set routed "router violations" $violations
dict set routed "antenna nets" [check_antennas -report_file $reports/${stage}_antennas.txt]
set file [open $reports/${stage}_route_figures.tcl w]
puts $file [list set routed $routed]
close $file
write_db $build/${stage}_routed.odb
puts "eco clean: [dict get $routed {antenna nets}] antenna nets after routing"
puts "eco clean: $violations router violations after routing"
