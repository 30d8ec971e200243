source flow/settings.tcl
set threads 6
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set report_dir $eco_dir/reports
file mkdir $report_dir

# Parasitics are extracted in a session of their own for each corner (ECO_CORNER set), because
# extraction in the ECO session rewrote routed wires that the detailed router then rejected.
if {[info exists ::env(ECO_CORNER)]} {
    set corner $::env(ECO_CORNER)
    set analysis_corners [list $corner]
    source flow/load.tcl
    read_db $build_dir/final.odb
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $eco_dir/${design}_$corner.spef
    exit
}

source flow/load.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]

# timing on extracted parasitics
foreach corner $analysis_corners {
    read_spef -corner $corner $eco_dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/report.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding
report_stage eco_start

# placement before the edits
proc placement_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [placement_state $block]

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# slew and capacitance
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# hold, in functional and shift modes
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells may move, so every other placed cell is locked for the legalization.
# Tie cells stay free as well, because the legalizer keeps their padding only against cells it moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq $master && $master ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets at new, resized or moved cells
set after [placement_state $block]
set changed {}
dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
}
set destroyed 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $changed] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion

# Detailed routing can stop on a pin without access point (DRT-1231) on a net that was not edited.
# That net's wire is then removed as well and the routing is started again, a few times at most.
set attempts 4
proc route_nets {} {
    global block attempts report_dir
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set iterm NULL
        foreach name [list $pin [string map {\\ {}} $pin]] {
            set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [lindex [split $name /] end]]
                break
            }
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error $message
        }
        puts "eco: no access point at $pin, wire of [[$iterm getNet] getName] removed"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    error "eco: detailed routing stopped $attempts times without access points"
}
route_nets

# antennas on the rerouted nets
check_antennas -report_file $report_dir/eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    route_nets
    check_antennas -report_file $report_dir/eco_antenna.rpt
}
check_placement -verbose

set report [open $report_dir/eco.txt w]
puts $report "router violations: [detailed_route_num_drvs]"
puts $report "antenna violations: [ant::antenna_violation_count]"
close $report
puts [exec cat $report_dir/eco.txt]
write_db $eco_dir/5_eco.odb

# fill and final views
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
