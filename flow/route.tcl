source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/5_grt.odb
set block [ord::get_db_block]

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# Diodes added by a second antenna pass need one more routing round.
check_antennas -report_file $report_dir/route_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_placement
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $report_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/route_antenna.rpt
}

set violations [detailed_route_num_drvs]
set report [open $report_dir/route.txt w]
puts $report "router violations: $violations"
puts $report "antenna violations: [ant::antenna_violation_count]"
close $report
puts [exec cat $report_dir/route.txt]

write_db $build_dir/5_route.odb
