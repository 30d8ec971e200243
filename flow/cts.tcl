source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/3_place.odb
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/clocks.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding
set block [ord::get_db_block]

# The tree builder would give the banks a tree of their own, clocked well ahead of the
# registers that capture their data, so their clock pins wait outside the tree.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            if {[clock_source $iterm] ne "core_clk"} {
                error "cts: [plain_name $inst]/$pin is not clocked by core_clk"
            }
            $iterm disconnect
            lappend banks $iterm
        }
    }
}

# tree
# The tree builder clusters the clock gates as macros, and left alone it put four of them on a 960 um leaf.
set gate_cluster_size 4
set gate_cluster_diameter 150
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
    -repair_clock_nets

# The clock ports get their buffers only now, since the tree builder skips a clock net that already has one.
foreach clock {core_clk axis_clk ring_clk} {
    set box [[$block findBTerm $clock] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $clock] -location $location \
        -buffer_name input_$clock -net_name ${clock}_buffered
}

proc clock_buffer {iterm} {
    return [expr {$iterm ne "NULL" && [lsearch -exact $::cts_buffers [[[$iterm getInst] getMaster] getName]] >= 0}]
}
proc register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] in {CLK CLK_N} && [$master isSequential] && ![$master isBlock]}]
}
proc sink_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
    return $pins
}
set sink_buffer sky130_fd_sc_hd__clkbuf_8
set sink_count 0

# Registers that the tree hangs straight on a branch net, beside its leaf buffers, see the branch's
# whole wire, so each gets a buffer of its own at its clock pin, one level down like its neighbours.
set branch_sinks {}
foreach net [$block getNets] {
    if {![clock_buffer [net_driver $net]]} {
        continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[clock_buffer $iterm]} {
            incr buffers
        } elseif {[register_clock $iterm]} {
            lappend sinks $iterm
        }
    }
    if {$buffers > 0} {
        lappend branch_sinks {*}$sinks
    }
}
foreach iterm $branch_sinks {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $sink_buffer -load_pins [sink_pins [list $iterm]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_sink_$sink_count -net_name clknet_sink_$sink_count
    incr sink_count
}
puts "cts: [llength $branch_sinks] registers on branch nets buffered"

# The builder skips sink clustering on trees of under about 200 sinks, so a gate whose registers are
# spread out gets leaves several hundred um wide. Their sinks are clustered here, each cluster behind
# a buffer of its own.
set leaf_span 250
set split_nets 0
set split_clusters 0
foreach net [$block getNets] {
    if {![clock_buffer [net_driver $net]]} {
        continue
    }
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[register_clock $iterm]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
        } else {
            incr others
        }
    }
    if {$others > 0 || [llength $sinks] < 2} {
        continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $leaf_span} {
        continue
    }
    incr split_nets
    set sinks [lsort -real -index 0 $sinks]
    while {[llength $sinks] > 0} {
        lassign [lindex $sinks 0] seed_x seed_y
        set cluster {}
        set rest {}
        foreach sink $sinks {
            lassign $sink x y
            if {[llength $cluster] < $cts_cluster_size && abs($x - $seed_x) + abs($y - $seed_y) <= $cts_cluster_diameter} {
                lappend cluster $sink
            } else {
                lappend rest $sink
            }
        }
        set sinks $rest
        set sum_x 0.0
        set sum_y 0.0
        set iterms {}
        foreach sink $cluster {
            lassign $sink x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend iterms $iterm
        }
        insert_buffer -buffer_cell $sink_buffer -load_pins [sink_pins $iterms] \
            -location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]] \
            -buffer_name clkbuf_sink_$sink_count -net_name clknet_sink_$sink_count
        incr sink_count
        incr split_clusters
    }
}
puts "cts: $split_nets leaves over $leaf_span um split into $split_clusters clusters"

# arrivals with the tree in place
detailed_placement
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.func.sdc
estimate_parasitics -placement

# taps on the ungated register tree of core_clk
set taps {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {![clock_buffer $driver] || [clock_source [[$driver getInst] findITerm A] 0] ne "core_clk"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    set pin [get_pins [plain_name [$driver getInst]]/X]
    lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
}

# Each bank clock pin gets a buffer of its own at the pin, fed from the tap whose arrival, with the
# buffer's own delay, comes closest to the mean clock arrival of the registers that take the bank's
# read data, or that drive its inputs where the port is never read.
set tap_weight 0.0005
set tap_reach 500
set tap_delay 0.35
set bank_buffers {}
foreach iterm $banks {
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set port [string index [[$iterm getMTerm] getName] end]
    set target [bank_target $name $port]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > $tap_reach} {
            continue
        }
        set cost [expr {abs($arrival + $tap_delay - $target) + $tap_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {$best eq ""} {
        error "cts: no tap of core_clk within $tap_reach um of $name/clk$port"
    }
    $iterm connect [lindex $best 1]
    set label [string map {/ _} $name]_clk$port
    insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $name/clk$port] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_bank_$label -net_name clknet_bank_$label
    lappend bank_buffers [list $iterm $target]
}

# One more pass with each buffer's delay as timed, since a slow tap also slows its new buffer.
estimate_parasitics -placement
foreach item $bank_buffers {
    lassign $item iterm target
    set name [plain_name [$iterm getInst]]
    set port [string index [[$iterm getMTerm] getName] end]
    set buffer [[net_driver [$iterm getNet]] getInst]
    set input [$buffer findITerm A]
    set delay [expr {[get_property [get_pins $name/clk$port] arrival_max_rise] - \
        [get_property [get_pins [plain_name $buffer]/A] arrival_max_rise]}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > $tap_reach} {
            continue
        }
        set cost [expr {abs($arrival + $delay - $target) + $tap_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {[lindex $best 1] ne [$input getNet]} {
        $input disconnect
        $input connect [lindex $best 1]
    }
}
detailed_placement

# constraints again with the tree complete, so port budgets count from the registers' mean arrival
read_sdc $constraints_dir/$design.func.sdc

# Setup is repaired in functional mode. The test controls are then left free, so the shift
# paths through the scan inputs get their hold repair too, while the controls' own fanout,
# which stays constant in both modes, is taken out of timing.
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
detailed_placement
check_placement -verbose

# timing in functional mode
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_stage cts
bank_clocks $report_dir/bank_clocks.txt

write_db $build_dir/4_cts.odb
