# Solver loop reserve

set database $::env(LOOP_DB)
set parasitics $::env(LOOP_SPEF)
set corner $::env(LOOP_CORNER)
set pattern $::env(LOOP_REGISTER_PATTERN)
set reserve $::env(LOOP_RESERVE_NS)
set out $::env(LOOP_OUT)
file mkdir $out
set report [open [file join $out loop_reserve.txt] w]
set failed 0

proc say {text} {
    upvar #0 report report
    puts $text
    puts $report $text
    flush stdout
}

# Any missing input, empty match or tool error ends the check as a failure.
proc stop {reason} {
    say "FAIL loop: could not run: $reason"
    exit 1
}

# views at the slow corner
say "loop_reserve: $database, $parasitics at $corner"
foreach file [list $database $parasitics $::env(LOOP_LIB) {*}$::env(LOOP_SRAM_LIBS)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}
if {[catch {
    define_corners $corner
    read_liberty -corner $corner $::env(LOOP_LIB)
    foreach view $::env(LOOP_SRAM_LIBS) {
        read_liberty -corner $corner $view
    }
    read_db $database
} message]} {
    stop $message
}

# escape brackets in flat instance names
# The SRAM pin drivers carry bare brackets, and the extracted SPEF names them
# escaped. They are renamed in this session only, as the extraction does.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])[][]} $name]} {
        $inst rename [regsub -all {\\?([][])} $name {\\\1}]
    }
}

# constraints of the functional mode and routed parasitics
if {[catch {
    set ::clock_tree_built 1
    read_sdc constraints/corvo_jd_func.sdc
    read_spef -corner $corner $parasitics
} message]} {
    stop $message
}

# list the drivers left without parasitics
# Nets without loads and the unused SRAM ports are among them. A path that
# crosses one of them is timed without its wires, so it ends the check.
set annotation [file join $out annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set unannotated {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    }
}
close $handle
say "loop_reserve: [dict size $unannotated] drivers without parasitics, listed in $annotation"

# registers and the four damping points, by their RTL names
# The loop multiplier reads decision_q and copy 0 (decision_loop_operand), the
# band update copies 1 to 4 (decision_band_operand, bits 12 to 59 of
# decision_copy_q). The window is loaded from u_sd through sd_rdata, and the
# own previous-symbol operand reaches the canceller rows through operand_lower.
set registers [get_cells -quiet $pattern]
set register_inputs [get_pins -quiet $pattern/D]
set loop_operands [get_pins -quiet {u_solver.decision_q[*]_reg/Q}]
set band_operands {}
for {set bit 0} {$bit < 60} {incr bit} {
    set copy_pin [get_pins -quiet "u_solver.decision_copy_q\\\[$bit\\\]_reg/Q"]
    if {$bit < 12} {
        lappend loop_operands {*}$copy_pin
    } else {
        lappend band_operands {*}$copy_pin
    }
}
set window_data [get_nets -quiet sd_rdata*]
set window_inputs [get_pins -quiet {u_canc.window_q[*]_reg/D}]
set previous_operand [get_nets -quiet u_canc.operand_lower*]
set operand_inputs [get_pins -quiet {u_canc.g_row[*].operand_lower_q[*]_reg/D}]

foreach {name objects expected} [list \
    "registers $pattern" $registers 72 \
    "register inputs $pattern/D" $register_inputs 72 \
    "loop multiplier u_solver.decision_q\[*\]_reg/Q, decision_copy_q\[0:11\]_reg/Q" $loop_operands 24 \
    "band update u_solver.decision_copy_q\[12:59\]_reg/Q" $band_operands 48 \
    "window data nets sd_rdata*" $window_data 32 \
    "window inputs u_canc.window_q\[*\]_reg/D" $window_inputs 192 \
    "previous-symbol nets u_canc.operand_lower*" $previous_operand 20 \
    "previous-symbol inputs u_canc.g_row\[*\].operand_lower_q\[*\]_reg/D" $operand_inputs 160] {
    say "loop_reserve: [llength $objects] $name (RTL gives $expected)"
    if {[llength $objects] == 0} {
        stop "nothing matches $name"
    }
}

# worst setup slack of each group of paths
# A path group without a constrained path is a failure, not a pass.
proc worst {label file args} {
    upvar #0 reserve reserve out out failed failed corner corner unannotated unannotated
    if {[catch {
        set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    } message]} {
        stop "$label: $message"
    }
    set worst_path {}
    set slack {}
    foreach path $paths {
        set value [get_property $path slack]
        if {![string is double -strict $value]} {
            continue
        }
        if {$slack eq {} || $value < $slack} {
            set slack $value
            set worst_path $path
        }
    }
    if {$slack eq {} || abs($slack) > 1e6} {
        stop "$label: no constrained path"
    }
    foreach point [get_property $worst_path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[dict exists $unannotated $pin]} {
            stop "$label: no parasitics on $pin"
        }
    }
    set start [get_full_name [get_property $worst_path startpoint]]
    set end [get_full_name [get_property $worst_path endpoint]]
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 3 {*}$args > [file join $out $file.txt]
    set line [format "%-24s %+.3f ns, %s to %s" "$label:" $slack $start $end]
    if {$slack < $reserve} {
        say "FAIL loop: $line, below the $reserve ns reserve"
        set failed 1
    } else {
        say "loop: $line"
    }
}

if {[catch {
    worst "from the registers" from -from $registers
    worst "into the registers" into -to $register_inputs
    worst "loop multiplier" multiplier -through $loop_operands
    worst "band update" band -through $band_operands
    worst "window from u_sd" window -through $window_data -to $window_inputs
    worst "previous-symbol operand" previous -from $registers -through $previous_operand -to $operand_inputs
} message]} {
    stop $message
}

say "loop_reserve: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
exit $failed
