# Synthesis of the damped-feedback ECO logic

yosys -import
set out $::env(ECO_LOGIC_DIR)
set lib $::env(SYNTH_LIB)
file mkdir $out

# same logic cells as the base synthesis
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE) {*__clkbuf_* *__clkinv* *__clkdly* *__dlygate* *__dlymetal* *__conb_* *__tap* *__fill* *__decap* *__diode* *__buf_*}] {
    lappend dont_use -dont_use $pattern
}
set handle [open [file join $out abc.constr] w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

# scripts of the damped parts
# ABC's default mapper gave the damped part 2.26 ns at the slow corner into
# 20 fF, however low the delay target. Its older tree mapper, given choices,
# gave 1.76 ns for 36 cells at a 1.5 ns target, and 1.69 ns for 41 cells at
# any lower one. The solver's parts take the first. The canceller's parts
# take the area mapping, with its gates sized for delay afterwards: by ABC's
# own estimate into 10 fF at the slow corner, eco_damp went from 2.66 ns to
# 2.22 ns at the same 28 cells, and eco_damp_low (bits 4:0 and the kill) maps
# to 27 cells and 1.97 ns. ABC's tree mapper at 2 ns gave 39 and 33 cells.
set loop_script [file join $out abc_loop.script]
set handle [open $loop_script w]
puts $handle "strash; dch; map -D 1500; buffer -p; upsize -D 1500; dnsize -D 1500"
close $handle
set area_script [file join $out abc_area.script]
set handle [open $area_script w]
puts $handle "strash; &get -n; &st; &dch -f; &nf; &put; topo; upsize -D 1500; dnsize -D 1500"
close $handle

# map each top module alone
# The loop's damping sits on the solver's one-cycle path, so ABC maps for a
# 2 ns target here. At the flow's 8 ns target the 58 cells of the solver's two
# damped parts took 3.4 ns at the slow corner, and 2.45 ns at 2 ns.
foreach top {eco_damp eco_damp_low eco_damped_keep eco_damp_loop eco_operand_enable eco_operand_sign eco_pass_damp eco_header_damp eco_ctrl_damp eco_read_damp} {
    design -reset
    read_liberty -lib $lib
    read_verilog eco/damp_logic.v
    synth -top $top -flatten
    if {$top eq "eco_damp_loop"} {
        abc -liberty $lib -constr [file join $out abc.constr] -script $loop_script {*}$dont_use
    } elseif {$top in {eco_damp eco_damp_low}} {
        abc -liberty $lib -constr [file join $out abc.constr] -script $area_script {*}$dont_use
    } else {
        abc -D 2000 -liberty $lib -constr [file join $out abc.constr] {*}$dont_use
    }
    opt_clean -purge
    check -assert
    tee -o [file join $out $top.stat] stat -liberty $lib
    write_json [file join $out $top.json]
    write_verilog -noattr [file join $out $top.v]
}
