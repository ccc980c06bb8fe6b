# Clock arrival at the registers

set database $::env(CLOCK_DB)
set out $::env(CLOCK_OUT)
file mkdir $out
set report [open [file join $out clock_report.txt] w]
set results {}

proc say {text} {
    upvar #0 report report
    puts $text
    puts $report $text
    flush stdout
}

proc record {passed item detail} {
    upvar #0 results results
    lappend results $passed
    say "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
}

proc finish {} {
    upvar #0 results results report report
    set failed [llength [lsearch -all $results 0]]
    say "clock_report: [expr {[llength $results] - $failed}] passed, $failed failed"
    say "clock_report: [expr {$failed || ![llength $results] ? "FAIL" : "PASS"}]"
    close $report
    exit [expr {$failed || ![llength $results] ? 1 : 0}]
}

# views at the slow and fast corners
say "clock_report: $database"
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach view $::env(SRAM_TYPICAL_LIBS) {
    read_liberty -corner slow $view
    read_liberty -corner fast $view
}
if {![file exists $database]} {
    record 0 database "no database $database"
    finish
}
read_db $database

# find the clock tree
# Before clock tree synthesis each clock port drives its registers and clock
# gates directly; after it, a port drives only the root of its tree.
set block [ord::get_db_block]
set tree 1
foreach clock {core_clk cfg_clk} {
    set sinks [llength [[[$block findBTerm $clock] getNet] getITerms]]
    say "clock_report: the $clock port drives $sinks pins"
    if {$sinks > 4} {
        set tree 0
    }
}
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL)}]
if {!$tree && !$ideal} {
    record 0 clock_tree "no clock tree in $database"
    finish
}
if {!$tree} {
    say "clock_report: no clock tree, so every figure below uses ideal clocks and means nothing"
}

# constraints of the functional mode and parasitics
set ::clock_tree_built $tree
read_sdc constraints/corvo_jd_func.sdc
source flow/wire_rc.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner slow $::env(CLOCK_SPEF)
    read_spef -corner fast $::env(CLOCK_SPEF)
    say "clock_report: parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    say "clock_report: parasitics estimated from placement"
}

# move one clock, for the bad input
if {[info exists ::env(CLOCK_SHIFT)] && $::env(CLOCK_SHIFT) ne ""} {
    lassign $::env(CLOCK_SHIFT) shifted amount
    set_clock_latency -source $amount [get_clocks $shifted]
    say "clock_report: bad input, $shifted moved by $amount ns"
}

# register latencies, as the port budgets take them
# The sign-off library that the SDC sources measures each register's latency
# midway between its early and late arrival, so these means are the ones
# that the port budgets count from.
set macros [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macros]
set everything [::clock_arrival::latencies]

# registers on port paths
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk cfg_clk scan_en test_mode}} {
        lappend inputs $port
    }
}
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[string match */* [get_full_name $pin]]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
say "clock_report: [dict size $port_cells] cells launch or capture port paths"

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# The specification's bar for a register's clock arrival in a block with
# macros: 3% of the period or 500 ps, whichever is larger. It is applied to
# the two clocks' means, which must match because the clocks are synchronous.
set period [expr {[get_property [get_clocks core_clk] period]}]
set bar [expr {max(0.03 * $period, 0.5)}]
say "clock_report: bar between the clocks' means [format %.3f $bar] ns"

# figures per clock and corner
set means {}
foreach clock {core_clk cfg_clk} {
    if {![dict exists $registers $clock]} {
        record 0 $clock:registers "no register latency found"
        continue
    }
    foreach corner {slow fast} {
        set all {}
        set at_ports {}
        set at_macros {}
        dict for {pin corners} [dict get $registers $clock] {
            if {![dict exists $corners $corner]} continue
            set latency [dict get $corners $corner]
            lappend all $latency
            if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
                lappend at_ports $latency
            }
        }
        dict for {pin corners} [dict get $everything $clock] {
            if {[[[$pin instance] cell] name] in $macros && [dict exists $corners $corner]} {
                lappend at_macros [dict get $corners $corner]
            }
        }
        if {![llength $all]} {
            record 0 $clock:$corner "no register latency at this corner"
            continue
        }
        lassign [statistics $all] count mean low high
        dict set means $corner $clock $mean
        say "clock_report: $clock $corner: $count registers, insertion mean [ns $mean] ns, min [ns $low], max [ns $high], skew [ns [expr {$high - $low}]] ns"
        if {[llength $at_ports]} {
            lassign [statistics $at_ports] port_count port_mean port_low port_high
            set deviation [expr {max($port_high - $mean, $mean - $port_low)}]
            say "clock_report: $clock $corner: $port_count port registers, min [ns $port_low], max [ns $port_high], at most [ns $deviation] ns from the mean"
        } else {
            say "clock_report: $clock $corner: no port register"
        }
        if {[llength $at_macros]} {
            lassign [statistics $at_macros] macro_count macro_mean macro_low macro_high
            say "clock_report: $clock $corner: $macro_count macro clock pins, min [ns $macro_low], max [ns $macro_high]"
        }
    }
}

# the two clocks' means
foreach corner {slow fast} {
    if {![dict exists $means $corner core_clk] || ![dict exists $means $corner cfg_clk]} {
        record 0 means:$corner "a clock has no mean at this corner"
        continue
    }
    set difference [expr {[dict get $means $corner cfg_clk] - [dict get $means $corner core_clk]}]
    record [expr {abs($difference) * 1e9 <= $bar}] means:$corner "cfg_clk mean minus core_clk mean [ns $difference] ns, bar [format %.3f $bar] ns"
}
finish
