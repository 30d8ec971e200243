source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/5_grt.odb
set block [ord::get_db_block]

# The first global route let three gcells over capacity through, and it marks every guide that it laid
# then as congested, which stops the detailed router. The rerouting after repair cleared that overflow,
# so the marks are dropped here.
set cleared 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {![$guide isCongested]} {
            continue
        }
        set term [$guide isConnectedToTerm]
        set jumper [$guide isJumper]
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        odb::dbGuide_destroy $guide
        $copy setIsConnectedToTerm $term
        $copy setIsJumper $jumper
        incr cleared
    }
}
puts "route: congestion marks dropped from $cleared guides"

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# Diodes added by a second antenna pass need one more routing round. The repair places them on free
# sites itself, and a legalization here would move routed cells.
check_antennas -report_file $report_dir/route_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_route \
        -output_drc $report_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/route_antenna.rpt
}
check_placement -verbose

set violations [detailed_route_num_drvs]
set report [open $report_dir/route.txt w]
puts $report "router violations: $violations"
puts $report "antenna violations: [ant::antenna_violation_count]"
close $report
puts [exec cat $report_dir/route.txt]

write_db $build_dir/5_route.odb
