source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/report.tcl
source flow/clocks.tcl
source flow/path_classes.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding

# The tree's non-default rules come off its clock nets ahead of the first route. With them, the
# antenna repair's rerouting stopped with GRT-0183 (heap underflow in 3D maze routing) on a gated
# clock net of u_registers in run N and in both runs of the first repeatable flow, and taking the
# rule off one net after the error left the router without its routes (GRT-0045).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt: non-default rule taken off $ndr_nets nets"

# Each clock's trunk gets a rule of its own, at twice the spacing on every layer and the default
# width: every net ahead of the clock gates that drives a clock buffer, inverter or gate, and every
# such leaf net longer than clock_rule_length. Branches behind a gate keep the default rule: with the
# rule on them the first global route overflowed at the banks' read pins (8 in the second trial),
# and the antenna repair once stopped on them with GRT-0183.
create_ndr -name clock_trunk -spacing "*2" -width "*1"
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_report [open $report_dir/clock_rules.txt w]
puts $trunk_report [format "%-70s %-6s %8s %6s" net kind hpwl_um loads]
set trunk_nets 0
set long_leaves 0
set ungated [dict create]
foreach clock {core_clk axis_clk ring_clk} {
    set pending [list [[ord::get_db_block] findNet $clock]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $ungated [$net getName]]} {
            continue
        }
        dict set ungated [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "grt: [dict size $ungated] clock nets ahead of every clock gate"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sta::find_all_clk_nets]] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $ungated [$net getName]]} {
        continue
    }
    set kind leaf
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        # the tree builder's dummy loads (clkload*) drive nothing and leave a leaf a leaf
        set drives 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {!$drives && ![$master isSequential] && ![$master isBlock]} {
            continue
        }
        if {![$master isSequential] && ![$master isBlock]} {
            set kind trunk
        } elseif {[string match *dlclkp* [$master getName]]} {
            set kind trunk
        }
    }
    set box [$net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$kind eq "leaf" && $hpwl > $clock_rule_length} {
        set kind long
    }
    if {$kind ne "leaf"} {
        $net setNonDefaultRule $trunk_rule
        puts $trunk_report [format "%-70s %-6s %8.1f %6d" [$net getName] $kind $hpwl $loads]
        if {$kind eq "trunk"} {
            incr trunk_nets
        } else {
            incr long_leaves
        }
    }
}
close $trunk_report
puts "grt: clock_trunk rule on $trunk_nets trunk nets and $long_leaves leaf nets longer than $clock_rule_length um"

# The lower layers lose part of their capacity, which keeps the detailed router clear of the crowded pin layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The congestion file lists the gcells that were over capacity when the main iterations ended,
# even where the extra iterations cleared them, so it is only counted here. The stage's final
# overflow is taken from the router's last congestion table in the log, after the stage.
proc check_overflow {file} {
    set gcells 0
    if {[file exists $file]} {
        set gcells [llength [regexp -all -inline {violation type} [exec cat $file]]]
    }
    puts "grt: $gcells gcells over capacity after the main iterations"
}
# Long nets are laid on the upper layers by the router's resistance-aware layer assignment. Without it
# the release run's clock nets ran up to 800 um on met1 (0.89 ohm/um, against 0.16 on met3 and met4),
# along the strip between the core and the die edge as well: the ring clock's root wire had 1,985 ohm
# over 2 mm and a slew of 1.15 ns at the slow corner, and long signal nets missed the slew limit alike.
pin_access
file delete $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose \
    -resistance_aware
check_overflow $report_dir/congestion.rpt

# timing on routed parasitics ahead of repair
estimate_parasitics -global_routing
report_stage grt_routed
report_path_classes $report_dir/grt_routed_classes.txt "global route estimate before the repair, $slow_corner" $slow_corner
bank_clocks $report_dir/bank_clocks_grt.txt
set routed_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow_corner] max]]

# Under routed parasitics each repair move reroutes the congested gcells around it, which took
# minutes a move here. The repair therefore runs on placement parasitics with the wire load that
# the router gave (as after the tree), and the changed nets are rerouted once at the end.
set repair_passes 20
set max_repair_margin 0.5
global_route -start_incremental -resistance_aware
set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.2e-04
estimate_parasitics -placement

# The worst path still came out 0.45 ns slower routed than estimated, so the setup repair
# aims that much higher, by the gap measured here.
set placed_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow_corner] max]]
# The gap reached 1.5 ns on the L floorplan, mostly from a few long nets and clock skew that the
# placement estimate cannot see, so the margin is capped and those are repaired on routed parasitics below.
set repair_margin [expr {min($max_repair_margin, max($setup_margin, $setup_margin + $placed_wns - $routed_wns))}]
puts [format "grt: worst slack %.3f ns routed, %.3f ns estimated, setup repair margin %.3f ns" \
    $routed_wns $placed_wns $repair_margin]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $repair_margin -max_passes $repair_passes -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes -verbose
unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt -allow_congestion \
    -resistance_aware
check_overflow $report_dir/congestion_repair.rpt

# The repair on placement estimates can leave a miss that the routed estimate did not have: in run D,
# wires that its electrical repair buffered took u_queue to u_sequencer from +0.111 to -0.035 ns. Such
# misses are repaired once more on the global route's own parasitics, as few as they are.
estimate_parasitics -global_routing
set touched_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow_corner] max]]
puts [format "grt: worst slack %.3f ns routed after the repair" $touched_wns]
if {$touched_wns < $setup_margin} {
    global_route -start_incremental -resistance_aware
    repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_touch.rpt -allow_congestion \
        -resistance_aware
    check_overflow $report_dir/congestion_touch.rpt
}

# Timing in functional mode. The antenna repair drops the router's own routes, so this comes first.
estimate_parasitics -global_routing
report_stage grt
bank_clocks $report_dir/bank_clocks_grt.txt
write_guides $build_dir/5_grt.guide
set repaired_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow_corner] max]]

# gate ahead of detailed routing
# Detailed routing starts only where the repair left setup within the bound of the specification's
# implementation gates and did not deepen a miss that the routed estimate showed. A miss stops the
# build ahead of the antenna repair, with the database and this report written for reading.
set setup_bound -0.1
set gate [open $report_dir/grt_gate.txt w]
puts $gate [format "setup WNS at %s before the repair %.3f ns, after it %.3f ns, bound %.3f ns" \
    $slow_corner $routed_wns $repaired_wns $setup_bound]
set stops {}
if {$repaired_wns < $setup_bound} {
    lappend stops [format "setup %.3f ns after the repair is below the bound of %.3f ns" $repaired_wns $setup_bound]
}
if {$repaired_wns < $routed_wns && $repaired_wns < 0} {
    lappend stops [format "the repair made setup worse, from %.3f to %.3f ns" $routed_wns $repaired_wns]
}
foreach stop $stops {
    puts $gate "grt gate: $stop"
}
if {[llength $stops] == 0} {
    puts $gate "grt gate: passed"
}
close $gate
puts [exec cat $report_dir/grt_gate.txt]
if {[llength $stops] > 0} {
    write_db $build_dir/5_grt.odb
    error "grt gate: [join $stops {; }], see $report_dir/grt_setup.rpt"
}

# antennas, with the margin the macro inputs need
# One iteration here. In run H4 the first iteration took 715 violations to 36, with 318 jumpers and 1,351
# diodes, and the second iteration's reroute stopped with GRT-0183 (heap underflow in 3D maze routing) on
# the trunk net clknet_4_2_0_core_clk_regs, which carries clock_trunk. What one iteration leaves is
# repaired by the route stage on the detailed routes, where the diodes are placed on free sites and the
# detailed router reroutes, with no maze reroute of the global router.
repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/grt_antenna.rpt

write_db $build_dir/5_grt.odb
