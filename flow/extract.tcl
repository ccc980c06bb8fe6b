# Parasitics of the routed block at one corner

set build $::env(BUILD_DIR)
set corner $::env(EXTRACT_CORNER)
set_thread_count $::env(NUM_THREADS)
read_db $build/9_final.odb

# extract with the kit's rules for the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
file delete $build/9_final_$corner.spef
write_spef $build/9_final_$corner.spef
if {![file exists $build/9_final_$corner.spef]} {
    error "extract: no parasitics written for $corner"
}
puts "extract: $build/9_final_$corner.spef"
