source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/3_gpl.odb
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/report.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding
estimate_parasitics -placement

# The test controls are left free for the electrical repair, so their nets get buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# electrical repair
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# spare cells, fixed before the first legalization
source flow/spares.tcl

# legal placement, then setup at both corners in functional mode
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Buffers that the setup repair removed leave slew misses behind, so the electrical repair runs once more.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# timing by corner
estimate_parasitics -placement
report_stage place

# cells added by placement and repair join the supply nets before the checkpoint
global_connect

write_db $build_dir/3_place.odb
