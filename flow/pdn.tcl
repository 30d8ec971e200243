source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$} -ground
add_global_connection -net VPWR -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch_met4 -offset $strap_offset_met4
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch_met5 -offset $strap_offset_met5
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5 across each bank, down to its met4 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $macro_name -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid bank -layers {met4 met5}

pdngen

# checks
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

write_db $build_dir/2_pdn.odb
