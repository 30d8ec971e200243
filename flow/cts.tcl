source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/3_place.odb
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/clocks.tcl
source flow/clock_tree.tcl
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
# Left to itself the builder ran branch wires of up to 1 mm between buffers, whose slew it judges
# against the Liberty limit and not the 0.5 ns of the constraints, so buffers are kept closer.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -distance_between_buffers 200 \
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
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[register_clock $iterm]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
        } elseif {[clock_buffer $iterm] && ![string match clkload* [[$iterm getInst] getName]]} {
            incr buffers
        }
    }
    if {$buffers > 0 || [llength $sinks] < 2} {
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

# The builder times its branches against the Liberty slew limit, not the 0.5 ns of the constraints,
# so a branch net that still misses it at the slow corner is split, its loads halved by place, and
# each half driven by a copy of the branch buffer on the same input, which keeps the levels even.
proc split_branches {limit} {
    global block clones
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {![clock_buffer $driver]} {
            continue
        }
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
                set slew [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
        }
        # A copy beside a lone far load only lengthens its input wire, and such copies sent a
        # delay chain back and forth over 500 um, so only nets of four loads or more are split.
        if {[llength $loads] < 4 || $worst <= $limit} {
            continue
        }
        set groups [list $loads]
        set parts [expr {$worst > 2 * $limit ? 4 : 2}]
        while {[llength $groups] < $parts} {
            set halves {}
            foreach group $groups {
                set xs [lmap load $group {lindex $load 0}]
                set ys [lmap load $group {lindex $load 1}]
                set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
                set group [lsort -integer -index $axis $group]
                set middle [expr {[llength $group] / 2}]
                lappend halves [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]
            }
            set groups $halves
        }
        set source [[[$driver getInst] findITerm A] getNet]
        set master [[$driver getInst] getMaster]
        foreach group [lrange $groups 1 end] {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 0]
                incr sum_y [lindex $load 1]
            }
            set clone [odb::dbInst_create $block $master clkbuf_clone_$clones]
            $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $clone setPlacementStatus PLACED
            set clone_net [odb::dbNet_create $block clknet_clone_$clones]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $source
            [$clone findITerm X] connect $clone_net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
        }
    }
}

# slews and arrivals with the tree in place
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.func.sdc

# A clock gate drove its branch buffers over several hundred um and missed the slew limit by up
# to 2 ns, so a gate whose output still misses it gets a root buffer beside it.
proc drive_gates {limit} {
    global block gate_buffers cts_root_buffer
    set gate_master [[ord::get_db] findMaster $cts_root_buffer]
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set worst 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
                lappend loads $iterm
            }
        }
        if {$worst <= $limit} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set buffer [odb::dbInst_create $block $gate_master clkbuf_gate_$gate_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block clknet_gate_$gate_buffers]
        $gate_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $gate_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gate_net
        }
        incr gate_buffers
    }
}


set clones 0
set gate_buffers 0
foreach pass {1 2 3} {
    estimate_placed
    split_branches 0.35
    global_connect
}
puts "cts: $clones branch buffers copied for slew"

gather_dummy_loads
detailed_placement

estimate_placed

source flow/rows.tcl
row_geometry


# Copies of branch buffers load the net that feeds them, which for a gated branch is the gate's
# weak output, so the gates are checked once the copies are made. The retimed buffers below hang
# on the ungated tree only.
estimate_placed
drive_gates 0.35
global_connect
puts "cts: $gate_buffers clock gates given a root buffer for slew"

# A clock net that still misses the limit has its driver made the strongest clock buffer, and loads
# over 250 um away then get a buffer of their own beside the driver, so the net keeps a short stub.
# This and the repeaters below come before the bank and port buffers are timed, since any buffer
# added above a timed buffer moves its arrival: with the repeaters added after the timing, in the
# first run with port registers on output paths counted, hub port registers that had been within
# 0.3 ns of the mean came out up to 1.5 ns after it at this stage's estimate.
proc repair_clock_slew {limit reach} {
    global block cts_root_buffer
    set strong [[ord::get_db] findMaster $cts_root_buffer]
    set resized 0
    set isolated 0
    foreach step {resize isolate} {
        estimate_placed
        foreach net [$block getNets] {
            set driver [net_driver $net]
            if {![clock_buffer $driver]} {
                continue
            }
            set worst 0.0
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set slew [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max]
                    set worst [expr {max($worst, $slew)}]
                    lappend loads $iterm
                }
            }
            if {$worst <= $limit} {
                continue
            }
            set inst [$driver getInst]
            if {$step eq "resize"} {
                if {[$inst getMaster] ne $strong} {
                    $inst swapMaster $strong
                    incr resized
                }
                continue
            }
            lassign [$inst getLocation] x y
            set far {}
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                if {[ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] > $reach} {
                    lappend far $iterm
                }
            }
            if {[llength $far] == 0} {
                continue
            }
            set buffer [odb::dbInst_create $block $strong clkbuf_far_$isolated]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set far_net [odb::dbNet_create $block clknet_far_$isolated]
            $far_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $far_net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $far_net
            }
            incr isolated
        }
    }
    global_connect
    puts "cts: $resized clock buffers upsized and $isolated far load groups given a buffer for slew"
}
repair_clock_slew 0.4 250

# A far load group's buffer still drives the whole distance: the ring clock's root wire ran 2 mm from
# its port buffer to the ring node and missed the limit at 0.72 ns here (1.15 ns routed in the release
# run), and copied branch buffers hung up to 1.6 mm from their branch. The loads of a net that misses
# are taken in groups of at most 300 um, and the wire to each group gets a repeater every 600 um or
# less along an L-shaped path to the group's centre, on rows and clear of the banks.
repeat_clock_wires 0.4 600 300
gather_dummy_loads
detailed_placement
clock_slew_census "before the retimed buffers"

# Taps on the ungated register tree of core_clk. A net with less than $tap_headroom ns of slew to
# spare is no tap: with every branch open, the buffers hung on the long wires of the far load
# groups took ten of them from under 0.4 ns to up to 0.53 ns at this stage's estimate.
set tap_headroom 0.1
set taps {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {![clock_buffer $driver] || [clock_source [[$driver getInst] findITerm A] 0] ne "core_clk"} {
        continue
    }
    set leaf 0
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[register_clock $iterm]} {
            set leaf 1
        }
        if {[$iterm isInputSignal]} {
            set slew [expr {max($slew, [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max])}]
        }
    }
    if {$slew > 0.4 - $tap_headroom} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    set pin [get_pins [plain_name [$driver getInst]]/X]
    lappend taps [list $net $x $y [get_property $pin arrival_max_rise] $leaf]
}

# The tap whose arrival, with the delay of a buffer behind it, comes closest to a target. The queue
# banks lie among gated registers only, so a far tap is taken from the branches, whose loads are
# buffers, and never a leaf.
set tap_weight 0.0005
set tap_reach 1500
set leaf_reach 150
# A retimed buffer more than $chain_free um from its tap is fed through a chain of repeaters, the
# first beside the tap's driver and the others at most $chain_step um apart. Hung straight on taps
# up to 1.5 mm away, the buffers gave the tap nets up to 1.3 ns of slew; the far load buffers that
# repair_clock_slew then put between tap and buffer moved the buffers' arrival, and the nets above
# them could not be repeated without moving it again, which in release run 1.1 left 11 clock pins
# over the slew limit at ss_100C_1v60. A chain's delay is counted in the tap's arrival instead.
set chain_free 250
set chain_step 500
set chain_stage_delay 0.4
proc chain_length {distance} {
    if {$distance <= $::chain_free} {
        return 0
    }
    return [expr {int(ceil($distance / $::chain_step))}]
}
# the best tap as {net distance repeaters}, for a buffer whose own delay is $delay
proc best_tap {x y target delay} {
    global taps tap_weight tap_reach leaf_reach chain_stage_delay
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival leaf
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > ($leaf ? $leaf_reach : $tap_reach)} {
            continue
        }
        set stages [chain_length $distance]
        if {$leaf && $stages > 0} {
            continue
        }
        set cost [expr {abs($arrival + $delay + $stages * $chain_stage_delay - $target) + $tap_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $tap_x $tap_y $stages]
        }
    }
    if {$best eq ""} {
        error "cts: no tap of core_clk within $tap_reach um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return [lrange $best 1 end]
}
# Connects a retimed buffer's input to a tap through a chain of the given length, and returns the
# chain's repeaters.
proc hang_on_tap {buffer label choice} {
    global block move_master
    lassign $choice tap tap_x tap_y stages
    lassign [$buffer getLocation] x y
    set source $tap
    set chain {}
    if {$stages > 0} {
        set shares {}
        for {set k 0} {$k < $stages} {incr k} {
            lappend shares [expr {double($k) / $stages}]
        }
        set k 0
        foreach point [l_path_points $tap_x $tap_y $x $y $shares] {
            set repeater [odb::dbInst_create $block $move_master clkbuf_chain_${label}_$k]
            $repeater setLocation {*}$point
            $repeater setPlacementStatus PLACED
            set net [odb::dbNet_create $block clknet_chain_${label}_$k]
            $net setSigType CLOCK
            [$repeater findITerm A] connect $source
            [$repeater findITerm X] connect $net
            set source $net
            lappend chain $repeater
            incr k
        }
    }
    [$buffer findITerm A] connect $source
    return $chain
}
proc drop_chain {buffer chain} {
    [$buffer findITerm A] disconnect
    foreach repeater $chain {
        set net [[$repeater findITerm X] getNet]
        [$repeater findITerm A] disconnect
        [$repeater findITerm X] disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $repeater
    }
}

# Each bank clock pin gets a buffer of its own at the pin, timed to the mean clock arrival of the
# registers that take the bank's read data, or that drive its inputs where the port is never read.
set moves {}
foreach iterm $banks {
    set name [plain_name [$iterm getInst]]
    set box [$iterm getBBox]
    lappend moves [list bank_[string map {/ _} $name]_[[$iterm getMTerm] getName] [list $iterm] \
        [bank_target $name [string index [[$iterm getMTerm] getName] end]] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port budgets count from the mean arrival, and the ungated registers on the hub ports came out up to
# 1 ns after it, so each leaf's share of them gets a buffer of its own timed to the mean.
set port_window 0.3
set mean [derated_mean_arrival core_clk]
set port_registers [port_registers $slow_corner]
set groups {}
foreach inst $port_registers {
    set iterm [$inst findITerm CLK]
    set arrival [get_property [get_pins [plain_name $inst]/CLK] arrival_max_rise]
    if {abs($arrival - $mean) > $port_window} {
        dict lappend groups [$iterm getNet] $iterm
    }
}
set group_count 0
dict for {net iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend moves [list port_$group_count $iterms $mean [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    incr group_count
}
puts "cts: [tcl::mathop::+ 0 {*}[lmap iterms [dict values $groups] {llength $iterms}]] port registers in $group_count groups retimed to the mean of $mean ns"

# The buffers are made in odb, since insert_buffer fails once parasitics are estimated.
set tap_delay 0.35
set move_master [[ord::get_db] findMaster $cts_root_buffer]
set retimed {}
foreach move $moves {
    lassign $move label iterms target x y
    set buffer [odb::dbInst_create $block $move_master clkbuf_$label]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$label]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    set choice [best_tap $x $y $target $tap_delay]
    set chain [hang_on_tap $buffer $label $choice]
    lappend retimed [list $buffer [lindex $iterms 0] $target $x $y $label $choice $chain]
}
global_connect

# One more pass with the delay from tap to registers as timed, less the chain's share as counted,
# since a slow tap also slows its new buffer and a chain need not take the counted time.
estimate_placed
set chains 0
set rehung 0
foreach item $retimed {
    lassign $item buffer iterm target x y label choice chain
    lassign $choice tap tap_x tap_y stages
    set tap_arrival [get_property [get_pins [plain_name [[net_driver $tap] getInst]]/X] arrival_max_rise]
    set delay [expr {[get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise] - \
        $tap_arrival - $stages * $chain_stage_delay}]
    set better [best_tap $x $y $target $delay]
    if {[lindex $better 0] ne $tap || [lindex $better 3] != $stages} {
        drop_chain $buffer $chain
        set chain [hang_on_tap $buffer $label $better]
        set stages [lindex $better 3]
        incr rehung
    }
    if {$stages > 0} {
        incr chains
    }
}
global_connect
puts "cts: [llength $retimed] retimed buffers, $chains of them behind a chain of repeaters, $rehung moved to another tap"
gather_dummy_loads
detailed_placement
clock_slew_census "with the retimed buffers"

# The repairs run in a session of their own (flow/cts_repair.tcl): once the timer had been told of
# the netlist changes here, repair_design stopped on a pin that it no longer knew (ORD-2018).
write_db $build_dir/4_cts_tree.odb
