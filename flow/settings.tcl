# design
set design barnstaple_rtx
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set report_dir $build_dir/reports
set threads 8

# kit
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
# the kit's cell LEF without the diode's gate area (tools/kit.sh)
set cell_lef $kit_dir/sky130_fd_sc_hd.lef
set macro_name sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lef $kit_dir/$macro_name.lef
set macro_lib $kit_dir/${macro_name}_TT_1p8V_25C.lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set analysis_corners [list $slow_corner $fast_corner]
foreach corner $corners rc {max nom min} {
    set cell_lib($corner) $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
    set rcx_rules($corner) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
}
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# synthesis
# Enable flops have only the slower sedfxtp as scan twin, so enables map to a mux ahead of a plain flop.
set synth_dont_use {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}
set taps_per_branch ""
set abc_delay_ps 12500
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set pass_buffer {sky130_fd_sc_hd__buf_4 A X}

# floorplan
set start_utilization 0.45
# outline fixed at RTL freeze, from 45% starting utilization of the synthesized netlist of commit 956d9a3
set core_width 2189.14
set core_height 2189.60
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.5
set notch_clearance 0.5
set core_margin 10.12
set site unithd
set row_height 2.72
set site_width 0.46
set macro_channel 60.0
set macro_halo 5.0
# SRAM top edges 0.8 um above a multiple of 6.9 um, the offset that routed cleanly around these macros
set macro_grid 6.9
set macro_top_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_pitch 4.6

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch_met4 27.14
set strap_offset_met4 13.57
set strap_pitch_met5 27.2
set strap_offset_met5 13.6
set macro_grid_halo 2.0

# placement
set place_density 0.60
set interpolator_density 0.45
set placement_padding 1
set port_buffer sky130_fd_sc_hd__buf_4
set clock_port_buffer sky130_fd_sc_hd__clkbuf_16
set scan_chains {core_clk 6 axis_clk 1 ring_clk 1}
set scan_band 27.2
# repair_design crashed (segmentation fault in its first pass) at a slew margin of 40 on this netlist
set slew_margin 30
set cap_margin 30
set setup_margin 0.05
set hold_margin 0.05

# spare cells (specification, section "Spare cells"): kind, cell, count in a group, row of the group
set spare_mix {
    tie    sky130_fd_sc_hd__conb_1   1 a
    dfrtp  sky130_fd_sc_hd__dfrtp_1  1 a
    sdfrtp sky130_fd_sc_hd__sdfrtp_1 1 a
    mux2   sky130_fd_sc_hd__mux2_2   1 a
    nand2  sky130_fd_sc_hd__nand2_2  3 b
    nor2   sky130_fd_sc_hd__nor2_2   2 b
    a21oi  sky130_fd_sc_hd__a21oi_2  1 b
    o21ai  sky130_fd_sc_hd__o21ai_2  1 b
    inv2   sky130_fd_sc_hd__inv_2    2 b
    inv4   sky130_fd_sc_hd__inv_4    1 b
    buf2   sky130_fd_sc_hd__buf_2    1 b
    buf4   sky130_fd_sc_hd__buf_4    1 b
}
# lattice pitch and the distance from any row point to the nearest group, in um
set spare_pitch 140.0
set spare_distance 150.0
set spare_margin 0.0
# no spare closer than this to a bank's sides and to its upper and lower edges (um), whose pin
# gcells have one or two free tracks
set spare_macro_clearance {8.0 15.0}

# clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 20
set cts_cluster_diameter 60
set cts_hold_margin 0.1

# routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3
# a clock leaf net longer than this half-perimeter (um) gets the trunk's rule (specification, section "Clock routing rules")
set clock_rule_length 200.0
# Global route capacity held back on each layer for the detailed router. The pin layers met1 and met2 lose
# the most. met3 and met4 carry no cell pins and keep their whole capacity: with 0.1 held back there, the
# first global route of run H3 ended with an overflow of 40 (39 on met3), and the antenna repair's reroute
# stopped the stage (GRT-0232) with most gcells over capacity on met3 in the channel between the frame-bank
# rows, where the banks' pin wires run along the channel past few cells.
set layer_adjustment {met1 0.45 met2 0.35 met3 0.0 met4 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# finishing
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
