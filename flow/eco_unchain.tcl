# Repair buffers that only add delay

# take out rebuffer cells that are the only load of a short net
# The setup repair before routing leaves chains of rebuffer cells: in run N1
# the routed block's worst loop path ran through four in a row
# (rebuffer38091 to rebuffer38078, about 0.9 ns) into
# u_solver.decision_copy_q[55]_reg, 1.770 ns against the 2.5 ns reserve. A
# rebuffer cell whose input net has no other load and a pin box under
# ECO_UNCHAIN_UM isolates nothing, so its driver takes its loads, and the
# round's slew repair and sizing size the merged net. Each name is matched
# on its own, since remove_buffers with an empty or unmatched list takes out
# every buffer.
set unchained {}
set reach [expr {$::env(ECO_UNCHAIN_UM) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$input getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0
        || [llength [[$output getNet] getBTerms]] > 0} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $reach} {
        lappend unchained [$inst getName]
    }
}
set buffers {}
foreach name $unchained {
    set cell [get_cells -quiet [regsub -all {([][])} $name {\\\1}]]
    if {[llength $cell] != 1} {
        error "eco unchain: rebuffer cell $name not found"
    }
    lappend buffers $cell
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
set left [llength [lmap name $unchained {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]]
puts "eco unchain: [llength $unchained] rebuffer cells on a single-load net taken out, $left of them left in"
