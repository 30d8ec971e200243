# The clock tree stage's repairs, in a session of their own on the tree of flow/cts.tcl.
source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/4_cts_tree.odb
set ::clock_tree_built 1
source flow/rc.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/clocks.tcl
source flow/rows.tcl
source flow/clock_tree.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding
set block [ord::get_db_block]
row_geometry

# The spare flops join the other spare cells out of the repairs now that the tree is built
# (flow/spares.tcl; a dont_touch flop stops the tree builder).
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops marked dont_touch"

# constraints with the tree complete, so port budgets count from the registers' mean arrival
read_sdc $constraints_dir/$design.func.sdc

# The global router gave signal nets about 30% more length than the Steiner estimate, mostly on met1
# and met3, so the repairs here see 2.2e-4 pF/um in place of met2's 1.36e-4. Left at met2, the hold
# repair put delay cells on paths that then missed setup by 1.5 ns once routed.
set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.2e-04

# Setup is repaired in functional mode. The test controls are then left free, so the shift
# paths through the scan inputs get their hold repair too, while the controls' own fanout,
# which stays constant in both modes, is taken out of timing. The estimate is the plain one: the
# session has made no change yet, and the resizer needs the timer's network as it stands.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $cts_hold_margin
unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Clock nets that miss after the repairs get their repeaters here, except above a timed buffer. The
# census lines in the log show at which step a net goes over. The global route stage repairs the
# timing again with them in place.
clock_slew_census "after the repairs"
repeat_clock_wires 0.4 600 300
gather_dummy_loads
detailed_placement
check_placement -verbose

# timing in functional mode
estimate_placed
report_clock_skew > $report_dir/cts_skew.rpt
report_stage cts
bank_clocks $report_dir/bank_clocks.txt

write_db $build_dir/4_cts.odb
