source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/2_pdn.odb
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/scan.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# scan flops
puts "scan: [replace_flops] flops replaced by their scan twins"
global_connect

# spacing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding

# The interpolator's adder trees are the densest logic, so their cells are padded to the lower target density.
set interpolator_width 0
set interpolator_count 0
foreach inst [$block getInsts] {
    if {[string match u_interpolator/* [plain_name $inst]]} {
        incr interpolator_width [[$inst getMaster] getWidth]
        incr interpolator_count
    }
}
if {$interpolator_count > 0} {
    set mean_sites [expr {double($interpolator_width) / $interpolator_count / [ord::microns_to_dbu $site_width]}]
    set padding [expr {max(1, round($mean_sites * ($place_density / $interpolator_density - 1) / 2))}]
    set_placement_padding -instances [get_cells u_interpolator/*] -left $padding -right $padding
    puts "place: $interpolator_count interpolator cells of [format %.1f $mean_sites] sites padded by $padding sites"
}

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_chains $scan_chains $scan_band $report_dir/scan_chains.txt
puts [exec cat $report_dir/scan_chains.txt]

# cells added by placement and repair join the supply nets before the checkpoint
global_connect

write_db $build_dir/3_gpl.odb
