source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/report.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding

# The lower layers lose part of their capacity, which keeps the detailed router clear of the crowded pin layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route, stopping on any overflow
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# repair with routed parasitics
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# antennas, with the margin the macro inputs need
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/grt_antenna.rpt

# timing in functional mode
estimate_parasitics -global_routing
report_stage grt

write_db $build_dir/5_grt.odb
write_guides $build_dir/5_grt.guide
