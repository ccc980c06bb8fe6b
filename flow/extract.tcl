# Parasitics of the routed block at one corner

set build $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)
set_thread_count $::env(NUM_THREADS)
read_db $build/$stage.odb

# escape brackets in flat instance names
# The SRAM pin drivers were named with bare brackets, which the SPEF reader
# cannot match to the escaped names that write_spef gives them, so their nets
# were read without the driver pins. They are renamed here, in this session
# only, as synthesis names flat instances.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])[][]} $name]} {
        $inst rename [regsub -all {\\?([][])} $name {\\\1}]
        incr renamed
    }
}
puts "extract: $renamed instance names escaped"

# give the cuts the kit's resistance
# The technology LEF states none, so the extraction left every via at zero.
# These are the kit's typical values per cut (rcl1 and rcvia to rcvia4 of its
# resistor models), the values that sign-off extracts with.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract with the kit's rules for the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
file delete $build/${stage}_$corner.spef
write_spef $build/${stage}_$corner.spef
if {![file exists $build/${stage}_$corner.spef]} {
    error "extract: no parasitics written for $corner"
}
puts "extract: $build/${stage}_$corner.spef"
