source flow/config.tcl

read_libraries
read_db $build_dir/global_route.odb
write_guides $::env(GUIDE_FILE)
