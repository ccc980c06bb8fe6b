# Abstract of the routed block

set build $::env(BUILD_DIR)
read_db $build/9_final.odb

# write the abstract with every used layer obstructed
write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN)_raw.lef
