source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/5_route.odb

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# final views for sign-off and the GDS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
