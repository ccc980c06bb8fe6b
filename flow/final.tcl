# Final database and netlists

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/8_ports.odb

# write the layout before any extraction, which drops the router's patches
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_power.v
