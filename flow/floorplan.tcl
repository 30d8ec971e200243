source flow/settings.tcl
source flow/load.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $build_dir/synth.v
link_design $design
read_sdc $constraints_dir/$design.func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# synthesized area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {[llength $macros] != 8} {
    error "floorplan: [llength $macros] macros in the netlist, 8 expected"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# outline from the starting utilization
set notch_share [expr {$notch_width_share * $notch_height_share}]
set l_area [expr {($cell_area + $macro_area) / $start_utilization}]
set box_area [expr {$l_area / (1.0 - $notch_share)}]

# Each half of the height holds a 2 by 2 bank group with its three 60 um channels.
set group_height [expr {2 * $macro_height + 3 * $macro_channel}]
set target_height [snap_up [expr {max(sqrt($box_area), 2 * $group_height)}] $row_height]
set target_width [snap_up [expr {$box_area / $target_height}] $site_width]
set notch_width [snap_up [expr {$core_width * $notch_width_share}] $site_width]
set notch_height [snap_up [expr {$core_height * $notch_height_share}] $row_height]
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x [expr {$core_x1 - $notch_width}]
set notch_y [expr {$core_y1 - $notch_height}]
set l_area_final [expr {$core_width * $core_height - $notch_width * $notch_height}]
set utilization [expr {($cell_area + $macro_area) / $l_area_final}]

# The die and the core are the L, so the notch is outside the block.
set edge_x [expr {$notch_x + $notch_clearance}]
set edge_y [expr {$notch_y + $notch_clearance}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $edge_y $edge_x $edge_y $edge_x $die_height 0 $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]

# rows end at the notch
set west_sites [expr {round(($notch_x - $core_x0) / $site_width)}]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    if {$y >= [um $notch_y] && $x + $sites * [um $site_width] > [um $notch_x]} {
        set name [$row getName]
        set site_master [$row getSite]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site_master $x $y $orient $direction $west_sites $spacing
    }
}

# The router and the placer work within the bounding box, so the notch is blocked for both
# until the finishing step removes the blockages again.
odb::dbBlockage_create $block [um $edge_x] [um $edge_y] [um $die_width] [um $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [um $edge_x] [um $edge_y] [um $die_width] [um $die_height]
    }
}

# tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macro groups
proc place_group {insts left top} {
    set column_x [list $left [snap_up [expr {$left + $::macro_width + $::macro_channel}] $::site_width]]
    set upper_top [expr {[snap_down [expr {$top - $::macro_top_offset}] $::macro_grid] + $::macro_top_offset}]
    set lower_top [expr {[snap_down [expr {$upper_top - $::macro_height - $::macro_channel - $::macro_top_offset}] $::macro_grid] + $::macro_top_offset}]
    set row_y [list [expr {$upper_top - $::macro_height}] [expr {$lower_top - $::macro_height}]]
    set index 0
    foreach inst $insts {
        set x [lindex $column_x [expr {$index % 2}]]
        set y [lindex $row_y [expr {$index / 2}]]
        $inst setOrient R0
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
        lappend ::macro_boxes [list [string map {\\ ""} [$inst getName]] $x $y [expr {$x + $::macro_width}] [expr {$y + $::macro_height}]]
        incr index
    }
    set x1 [expr {[lindex $column_x 1] + $::macro_width}]
    set y0 [lindex $row_y 1]
    return [list $left $y0 $x1 $upper_top]
}
proc macros_matching {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set macro_boxes {}
set queue_banks [macros_matching u_queue/u_queue\[0-3\]/u_macro]
set buffer_banks [macros_matching u_fbuf/u_fbuf_\[ab\]\[01\]/u_macro]
if {[llength $queue_banks] != 4 || [llength $buffer_banks] != 4} {
    error "floorplan: [llength $queue_banks] queue banks and [llength $buffer_banks] frame-buffer banks found, 4 each expected"
}

# Port 0 of every bank faces west. The queue group sits in the north half of the west arm,
# the frame-buffer group in the middle of the south arm, both 60 um clear of the core edge.
set group_width [expr {2 * $macro_width + $macro_channel}]
set queue_left [snap_up [expr {$core_x0 + $macro_channel}] $site_width]
set queue_box [place_group $queue_banks $queue_left [expr {$core_y1 - $macro_channel}]]
set buffer_left [snap_down [expr {$core_x0 + ($core_width - $group_width) / 2}] $site_width]
set buffer_top [expr {$core_y0 + $core_height / 4 + $group_height / 2 - $macro_channel}]
set buffer_box [place_group $buffer_banks $buffer_left $buffer_top]
if {[lindex $queue_box 2] + $macro_channel > $notch_x || [lindex $queue_box 1] - $macro_channel < $notch_y} {
    error "floorplan: queue group $queue_box leaves the west arm's north half"
}
if {[lindex $buffer_box 1] - $macro_channel < $core_y0 || [lindex $buffer_box 3] + $macro_channel > $notch_y} {
    error "floorplan: frame-buffer group $buffer_box leaves the south arm"
}

# channels around and between the banks take no logic in global placement
foreach box [list $queue_box $buffer_box] {
    lassign $box x0 y0 x1 y1
    create_blockage -soft -region [list \
        [expr {max($core_x0, $x0 - $macro_channel)}] [expr {max($core_y0, $y0 - $macro_channel)}] \
        [expr {min($core_x1, $x1 + $macro_channel)}] [expr {min($core_y1, $y1 + $macro_channel)}]]
}

# taps, with the rows cut around each macro's halo
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins at the inner corner of the notch
set pin_width 0.3
set pin_depth 1.2
set corner_pins [concat [port_names dac_i*] core_clk]
set offset 10.0
foreach name $corner_pins {
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_depth $pin_width] \
        -location [list [expr {$edge_x - $pin_depth / 2}] [expr {[snap_down [expr {$edge_y + $offset}] 0.68] + 0.34}]]
    set offset [expr {$offset + $pin_pitch}]
}
set offset 10.0
foreach name [concat [port_names dac_q*] dac_valid] {
    place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width $pin_depth] \
        -location [list [expr {[snap_down [expr {$edge_x + $offset}] 0.46] + 0.23}] [expr {$edge_y - $pin_depth / 2}]]
    set offset [expr {$offset + $pin_pitch}]
}

# pins on the outer edges
# The pin placer stops on a polygon die (a vector range check), so the pins are spread by hand.
proc spread_pins {names side from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    if {$step < $::pin_pitch} {
        error "floorplan: $count pins do not fit between $from and $to um on the $side edge"
    }
    set index 0
    foreach name $names {
        set position [expr {$from + $step * ($index + 0.5)}]
        if {$side eq "left"} {
            place_pin -pin_name $name -layer $::pin_layer_horizontal -pin_size [list $::pin_depth $::pin_width] \
                -location [list [expr {$::pin_depth / 2}] [expr {[snap_down $position 0.68] + 0.34}]]
        } else {
            place_pin -pin_name $name -layer $::pin_layer_vertical -pin_size [list $::pin_width $::pin_depth] \
                -location [list [expr {[snap_down $position 0.46] + 0.23}] [expr {$::pin_depth / 2}]]
        }
        incr index
    }
}
set axis_pins [concat [port_names s_axis_*] axis_clk axis_rst_n]
set test_pins [concat [port_names ring_*] [port_names scan_*] test_mode]
spread_pins $axis_pins left [expr {0.36 * $die_height}] [expr {0.50 * $die_height}]
spread_pins $test_pins bottom [expr {0.05 * $die_width}] [expr {0.35 * $die_width}]
spread_pins core_rst_n bottom [expr {0.52 * $die_width}] [expr {0.55 * $die_width}]
spread_pins [port_names hub_*] bottom [expr {0.56 * $die_width}] [expr {0.95 * $die_width}]

# floorplan figures
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-40s %12.1f um2 (%d cells)" "synthesized standard-cell area" $cell_area $cell_count]
puts $report [format "%-40s %12.1f um2 (%d banks of %.2f x %.2f um)" "macro area" $macro_area [llength $macros] $macro_width $macro_height]
puts $report [format "%-40s %12.2f" "starting utilization target" $start_utilization]
puts $report [format "%-40s %12.1f um2" "L-shaped core area for the target" $l_area]
puts $report [format "%-40s %12.3f (%.3f of the width, %.3f of the height)" "notch share of the bounding box" $notch_share $notch_width_share $notch_height_share]
puts $report [format "%-40s %12.1f um2" "core bounding box for the target" $box_area]
puts $report [format "%-40s %8.2f x %.2f um" "core for the target, before freeze" $target_width $target_height]
puts $report [format "%-40s %12.1f um" "least height for two bank groups" [expr {2 * $group_height}]]
puts $report [format "%-40s %8.2f x %.2f um bounding box, %.1f um2 as the L" "die" $die_width $die_height [expr {$die_width * $die_height - ($die_width - $edge_x) * ($die_height - $edge_y)}]]
puts $report [format "%-40s %8.2f x %.2f um at (%.2f, %.2f)" "core bounding box" $core_width $core_height $core_x0 $core_y0]
puts $report [format "%-40s %8.2f x %.2f um of the core from (%.2f, %.2f)" "notch" $notch_width $notch_height $notch_x $notch_y]
puts $report [format "%-40s %8.2f x %.2f um from (%.2f, %.2f)" "blocked notch to the die corner" [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}] $edge_x $edge_y]
puts $report [format "%-40s %12.1f um2" "L-shaped core area" $l_area_final]
puts $report [format "%-40s %12.3f" "starting utilization" $utilization]
foreach box $macro_boxes {
    puts $report [format "%-40s %8.2f %8.2f %8.2f %8.2f" {*}$box]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/2_floorplan.odb
