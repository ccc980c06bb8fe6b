# Synthesis to sky130_fd_sc_hd

yosys -import
set out $::env(BUILD_DIR)
set lib $::env(SYNTH_LIB)

# read cells and macros as black boxes
read_liberty -lib $lib
foreach view $::env(SRAM_LIB_SOURCES) {
    read_liberty -lib $view
}

# read the design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $setting
}
read_slang {*}$::env(RTL_FILES) --top $::env(DESIGN) {*}$parameters
hierarchy -check -top $::env(DESIGN)

# elaborate and flatten
# The loop's multipliers take Booth encoding and every chain of additions a
# compressor tree with one prefix adder, because ripple adders from the stock
# adder map cost 1.2 ns a bit at the slow corner.
synth -top $::env(DESIGN) -flatten -run begin:coarse
yosys proc
flatten

# keep duplicated registers apart
# Registers that the RTL duplicates to split a fan-out have equal inputs, and
# merging them would hand the whole fan-out back to one flop.
foreach pattern $::env(DUPLICATE_REGISTERS) {
    setattr -set keep 1 w:$pattern %ci1:+\$dff,\$adff,\$dffe,\$adffe\[Q\] t:*dff* %i
}

# map memories to registers word by word, and keep the state encodings
# Merged ports would pair the words of mac_array's coefficient register into
# double-width words, a register merged into a constant table's read port
# comes out after the table, and a recoded state machine gets new register
# bits, so the netlist's registers would no longer match the RTL's.
memory -nowiden -nordff
synth -top $::env(DESIGN) -flatten -booth -arith_tree -nofsm -nordff -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# keep register names for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# map flops to cells that have a scan twin
set handle [open $lib]
set flops [regexp -all -inline {cell *\( *"?(sky130_fd_sc_hd__s?e?df[a-z0-9_]+)} [read $handle]]
close $handle
set flop_dont_use {}
foreach {match cell} $flops {
    if {$cell ni $::env(SYNTH_FLOPS)} {
        lappend flop_dont_use -dont_use $cell
    }
}
dfflibmap -liberty $lib {*}$flop_dont_use
opt

# map logic for delay
set constraints [file join $out abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set logic_dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE) {*__clkbuf_* *__clkinv* *__clkdly* *__dlygate* *__dlymetal* *__conb_* *__tap* *__fill* *__decap* *__diode*}] {
    lappend logic_dont_use -dont_use $pattern
}
abc -D $::env(ABC_DELAY_PS) -liberty $lib -constr $constraints {*}$logic_dont_use
opt_clean -purge

# tie constants and buffer feedthroughs
hilomap -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
setundef -zero
insbuf -buf $::env(PORT_BUFFER_CELL) A X
opt_clean -purge
check -assert

# report and write
tee -o [file join $out reports synth_stat.txt] stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec [file join $out 1_synth.v]
