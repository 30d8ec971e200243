source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/5_route.odb

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_fill.odb
