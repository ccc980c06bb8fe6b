# Views, design and constraints for an OpenROAD stage

set_thread_count $::env(NUM_THREADS)

# timing views at the slow corner
read_liberty $::env(SLOW_LIB)
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}

# design from the previous stage
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach view $::env(SRAM_LEFS) {
        read_lef $view
    }
    read_verilog $::env(BUILD_DIR)/1_synth.v
    link_design $::env(DESIGN)
}

# keep the flow off cells that break routing or need other supplies
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# wire parasitics
source flow/wire_rc.tcl

# Read the SDC with object queries that stop on an empty match, so that a
# constraint that matches nothing fails the stage.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::strict_QUERY {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# Stop on any finding of check_setup: unconstrained endpoints, unclocked
# registers, missing port delays, loops or clocks that clash.
proc check_constraints {report} {
    set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set handle [open $report w]
    foreach finding $findings {
        puts $handle [lindex $finding 0]
        foreach object [lrange $finding 1 end] {
            puts $handle "  $object"
        }
    }
    close $handle
    if {[llength $findings] > 0} {
        puts [exec head -40 $report]
        error "check_setup has [llength $findings] findings, see $report"
    }
    puts "check_setup: clean"
}

read_sdc_strict $::env(FUNC_SDC)
