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

# map each top module alone
# The loop's damping sits on the solver's one-cycle path, so ABC maps for a
# 2 ns target here. At the flow's 8 ns target the 58 cells of the solver's two
# damped parts took 3.4 ns at the slow corner, and 2.45 ns at 2 ns.
foreach top {eco_damp eco_operand_enable eco_operand_sign eco_pass_damp eco_header_damp eco_ctrl_damp eco_read_damp} {
    design -reset
    read_liberty -lib $lib
    read_verilog eco/damp_logic.v
    synth -top $top -flatten
    abc -D 2000 -liberty $lib -constr [file join $out abc.constr] {*}$dont_use
    opt_clean -purge
    check -assert
    tee -o [file join $out $top.stat] stat -liberty $lib
    write_json [file join $out $top.json]
    write_verilog -noattr [file join $out $top.v]
}
