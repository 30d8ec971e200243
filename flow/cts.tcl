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
    estimate_parasitics -placement
    split_branches 0.35
    global_connect
}
puts "cts: $clones branch buffers copied for slew"

detailed_placement

estimate_parasitics -placement

# taps on the ungated register tree of core_clk
set taps {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {![clock_buffer $driver] || [clock_source [[$driver getInst] findITerm A] 0] ne "core_clk"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[register_clock $iterm]} {
            set leaf 1
        }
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
proc best_tap {x y target delay} {
    global taps tap_weight tap_reach leaf_reach
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival leaf
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > ($leaf ? $leaf_reach : $tap_reach)} {
            continue
        }
        set cost [expr {abs($arrival + $delay - $target) + $tap_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {$best eq ""} {
        error "cts: no tap of core_clk within $tap_reach um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return [lindex $best 1]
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
set mean [mean_clock_arrival core_clk $slow_corner]
set port_registers {}
foreach port [get_ports -filter "direction == input" {hub_* scan_in*}] {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1 -scenes $slow_corner] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $end endpoint]]]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend port_registers $inst
        }
    }
}
foreach port [get_ports -filter "direction == output" {hub_* dac_* scan_out*}] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 \
        -unique_paths_to_endpoint -scenes $slow_corner] {
        set pin [get_property $end startpoint]
        if {[get_property $pin is_register_clock]} {
            lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
}
set groups {}
foreach inst [lsort -unique $port_registers] {
    set iterm [$inst findITerm CLK]
    if {[clock_source $iterm 0] ne "core_clk"} {
        continue
    }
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
    [$buffer findITerm A] connect [best_tap $x $y $target $tap_delay]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend retimed [list $buffer [lindex $iterms 0] $target $x $y]
}
global_connect

# One more pass with each buffer's delay as timed, since a slow tap also slows its new buffer.
estimate_parasitics -placement
foreach item $retimed {
    lassign $item buffer iterm target x y
    set input [$buffer findITerm A]
    set delay [expr {[get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise] - \
        [get_property [get_pins [plain_name $buffer]/A] arrival_max_rise]}]
    set tap [best_tap $x $y $target $delay]
    if {$tap ne [$input getNet]} {
        $input disconnect
        $input connect $tap
    }
}
detailed_placement

# Copies of branch buffers load the net that feeds them, which for a gated branch is the gate's
# weak output, so the gates are checked last, with the tree complete.
estimate_parasitics -placement
drive_gates 0.35
global_connect
puts "cts: $gate_buffers clock gates given a root buffer for slew"

# The retimed bank and port buffers hang on taps up to 1.5 mm away, which left tap nets with
# up to 1.3 ns of slew. A driver of such a net is made the strongest clock buffer, and loads over
# 250 um away then get a buffer of their own beside the driver, so the tap net keeps a short stub.
proc repair_clock_slew {limit reach} {
    global block cts_root_buffer
    set strong [[ord::get_db] findMaster $cts_root_buffer]
    set resized 0
    set isolated 0
    foreach step {resize isolate} {
        estimate_parasitics -placement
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
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_rows {x y} {
    set clear [ord::microns_to_dbu 10]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clear && $x < $x1 + $clear && $y > $y0 - $clear && $y < $y1 + $clear} {
            return 0
        }
    }
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
# the point at a share of the way along the L, horizontal leg first (xy) or vertical leg first (yx)
proc l_point {x0 y0 x1 y1 order share} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set way [expr {$share * (abs($dx) + abs($dy))}]
    if {$order eq "xy"} {
        if {$way <= abs($dx)} {
            return [list [expr {round($x0 + ($dx < 0 ? -$way : $way))}] $y0]
        }
        set rest [expr {$way - abs($dx)}]
        return [list $x1 [expr {round($y0 + ($dy < 0 ? -$rest : $rest))}]]
    }
    if {$way <= abs($dy)} {
        return [list $x0 [expr {round($y0 + ($dy < 0 ? -$way : $way))}]]
    }
    set rest [expr {$way - abs($dy)}]
    return [list [expr {round($x0 + ($dx < 0 ? -$rest : $rest))}] $y1]
}
# the nearest free spot on rows, searched in rings of 10 um out to 300 um
proc nearest_on_rows {x y} {
    if {[on_rows $x $y]} {
        return [list $x $y]
    }
    set unit [ord::microns_to_dbu 10]
    for {set ring 1} {$ring <= 30} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $unit}]
                set py [expr {$y + $dy * $unit}]
                if {[on_rows $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "cts: no row within 300 um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for a clock repeater"
}
# whether a bank or port buffer hangs anywhere below a clock net
proc feeds_retimed {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkbuf_bank_* [$inst getName]] || [string match clkbuf_port_* [$inst getName]]} {
                return 1
            }
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return 0
}
set repeaters 0
proc repeat_clock_wires {limit step span} {
    global block cts_root_buffer repeaters
    set strong [[ord::get_db] findMaster $cts_root_buffer]
    set first $repeaters
    set wires 0
    set skipped 0
    estimate_parasitics -placement
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {[$net getSigType] ne "CLOCK" || ![clock_buffer $driver]} {
            continue
        }
        set worst 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {$worst <= $limit} {
            continue
        }
        # The bank and port buffers were given taps for their arrival, and a repeater anywhere above
        # them would move it: with repeaters on their own input nets, the port registers came out 0.9 to
        # 1.5 ns after the mean, and the ECO stage's retapping then left hold misses of 0.14 ns once
        # routed. With only those nets left out, the hub port buffers on the south edge still hung
        # below a repeater further up (clkbuf_repeat_4 on clknet_far_2) and came out as late. So a net
        # with such a buffer anywhere below it gets no repeater.
        set retimed [feeds_retimed $net]
        if {$retimed} {
            incr skipped
            continue
        }
        lassign [[$driver getInst] getLocation] x0 y0
        # loads in groups of at most span um around the farthest load left
        set groups {}
        while {[llength $loads] > 0} {
            set far [lindex [lsort -integer -decreasing -index 0 [lmap load $loads {
                list [expr {abs([lindex $load 0] - $x0) + abs([lindex $load 1] - $y0)}] $load}]] 0 1]
            lassign $far far_x far_y
            set group {}
            set rest {}
            foreach load $loads {
                lassign $load x y
                if {[ord::dbu_to_microns [expr {abs($x - $far_x) + abs($y - $far_y)}]] <= $span} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            lappend groups $group
            set loads $rest
        }
        set repeated 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 0]
                incr sum_y [lindex $load 1]
            }
            set x1 [expr {$sum_x / [llength $group]}]
            set y1 [expr {$sum_y / [llength $group]}]
            set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
            set count [expr {int(ceil($distance / $step)) - 1}]
            if {$count < 1} {
                continue
            }
            # the leg order whose points all lie on rows, else the first with each point moved to rows
            set points {}
            foreach order {xy yx} {
                set candidate {}
                set fits 1
                for {set k 1} {$k <= $count} {incr k} {
                    set point [l_point $x0 $y0 $x1 $y1 $order [expr {double($k) / ($count + 1)}]]
                    if {![on_rows {*}$point]} {
                        set fits 0
                    }
                    lappend candidate $point
                }
                if {$fits} {
                    set points $candidate
                    break
                }
                if {$points eq ""} {
                    set points [lmap point $candidate {nearest_on_rows {*}$point}]
                }
            }
            set source $net
            foreach point $points {
                set buffer [odb::dbInst_create $block $strong clkbuf_repeat_$repeaters]
                $buffer setLocation {*}$point
                $buffer setPlacementStatus PLACED
                set repeat_net [odb::dbNet_create $block clknet_repeat_$repeaters]
                $repeat_net setSigType CLOCK
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $repeat_net
                set source $repeat_net
                incr repeaters
            }
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $source
            }
            set repeated 1
        }
        incr wires $repeated
    }
    global_connect
    puts "cts: $wires clock nets given [expr {$repeaters - $first}] repeaters for slew, $skipped that feed bank or port buffers left"
}
repeat_clock_wires 0.4 600 300
detailed_placement

# constraints again with the tree complete, so port budgets count from the registers' mean arrival
read_sdc $constraints_dir/$design.func.sdc

# The global router gave signal nets about 30% more length than the Steiner estimate, mostly on met1
# and met3, so the repairs here see 2.2e-4 pF/um in place of met2's 1.36e-4. Left at met2, the hold
# repair put delay cells on paths that then missed setup by 1.5 ns once routed.
set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.2e-04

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

# Far load groups of copied branch buffers that still miss at this point get their repeaters here:
# in the first run with this pass, the pass above found only the ring clock's root over the limit,
# and this one eleven nets of 1.1 to 1.5 mm at up to 0.53 ns. Why the first pass saw less is not known. The global route stage repairs the
# timing again with them in place.
repeat_clock_wires 0.4 600 300
detailed_placement
check_placement -verbose

# timing in functional mode
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_stage cts
bank_clocks $report_dir/bank_clocks.txt

write_db $build_dir/4_cts.odb
