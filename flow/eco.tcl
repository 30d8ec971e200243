source flow/settings.tcl
# The count given to the session with -threads (8 from the Makefile) holds for every session it starts.
set threads [thread_count]
set eco_dir $build_dir/eco
file mkdir $eco_dir $report_dir $build_dir/logs
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_fill"}]
# The stage runs in up to three rounds: the first writes eco1.odb, the second eco2.odb, and the third
# edits that into final.odb with the final views. In release run 1.1 the one round left two SRAM read
# pins over their capacitance limit and 57 signal pins over the slew limit at ss_100C_1v60, some of
# them on nets that met before the stage and were lengthened by the rerouting around its edits, which
# only a repair on the routed result can see. The third round is there for the antenna diodes that a
# round's router adds after its electrical repair: in a test of two rounds on release run 1.3's
# database, the second round's diodes (11 on the input net of write_buffer_q0_152) left 12 pins over
# the slew limit at ss_100C_1v60 on final.odb. A round that finds nothing to fix copies its input and
# says so. A round's reports and logs carry its output's name (eco for final.odb, eco1 and eco2 for
# the first two rounds).
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set prefix [expr {$eco_output eq "final" ? "eco" : $eco_output}]

# The notch was blocked for the placer and the router only, so the final views leave it empty.
# The floorplan's own blockages of the polygon's complement are system-reserved and stay.
proc clear_notch {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set cleared 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSystemReserved] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
            odb::dbBlockage_destroy $blockage
            incr cleared
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {![$obstruction isSystemReserved] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
            odb::dbObstruction_destroy $obstruction
            incr cleared
        }
    }
    puts "eco: $cleared notch blockages and obstructions removed"
}

# Parasitics are extracted in a session of their own for each corner (ECO_CORNER set). Extraction
# rewrites the routed wires of the session's database, which the detailed router then no longer matches.
if {[info exists ::env(ECO_CORNER)]} {
    set corner $::env(ECO_CORNER)
    set analysis_corners [list $corner]
    source flow/load.tcl
    read_db $build_dir/$input.odb
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $eco_dir/${input}_$corner.spef
    exit
}

# Detailed routing of the edited database runs in a session of its own (ECO_ROUTE set). After an
# error (DRT-1231) the router keeps the state and the markers of the stopped run, and a second call
# in the same session never clears them. The pin without access point is handed back instead.
if {[info exists ::env(ECO_ROUTE)]} {
    source flow/load.tcl
    read_db $eco_dir/edited.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set file [open $eco_dir/no_access.txt w]
        puts $file $pin
        close $file
        exit
    }

    # antennas on the rerouted nets
    set rounds 0
    check_antennas -report_file $report_dir/${prefix}_antenna.rpt
    while {[ant::antenna_violation_count] > 0 && $rounds < 3} {
        repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1
        check_antennas -report_file $report_dir/${prefix}_antenna.rpt
        incr rounds
    }
    check_placement -verbose
    set violations [detailed_route_num_drvs]
    set antennas [ant::antenna_violation_count]
    # the router reports no opens, so nets left without a wire are counted here (flow/routed.tcl)
    source flow/routed.tcl
    set unrouted [unrouted_nets [ord::get_db_block]]
    set file [open $eco_dir/route.txt w]
    puts $file "router violations: $violations\nantenna violations: $antennas\nnets without a wire: [llength $unrouted]"
    close $file
    if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
        write_db $eco_dir/unclean.odb
        error "eco: $violations router and $antennas antenna violations, [llength $unrouted] nets without a wire ([lrange $unrouted 0 9]), written to $eco_dir/unclean.odb"
    }

    # fill, and the final views after the last round
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    if {$eco_output eq "final"} {
        clear_notch
        write_db $build_dir/final.odb
        write_def $build_dir/final.def
        write_verilog $build_dir/final.v
    } else {
        write_db $build_dir/$eco_output.odb
    }
    exit
}

# The edits are timed at all three corners: hold missed at tt_025C_1v80 alone after a repair at
# the slow and fast corners only.
set analysis_corners $corners
source flow/load.tcl
read_db $build_dir/$input.odb
source flow/rc.tcl
set block [ord::get_db_block]
foreach corner $analysis_corners {
    read_spef -corner $corner $eco_dir/${input}_$corner.spef
}
set ::clock_tree_built 1

# misses of one mode, a row for each corner
proc electrical_misses {file} {
    set misses [dict create slew {} capacitance {} fanout {}]
    set check ""
    set source [open $file]
    while {[gets $source line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match -* $line] || [string match "Pin *" $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
            continue
        }
        if {$check eq "" || ![string match "*(VIOLATED)" $line]} {
            close $source
            error "eco: unparsed line in $file: $line"
        }
        dict lappend misses $check [lindex $line 0]
    }
    close $source
    return $misses
}
proc endpoint_misses {corner side} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            incr count
        }
    }
    return $count
}
proc measure {mode label} {
    global analysis_corners report_dir prefix
    set rows {}
    foreach corner $analysis_corners {
        set scene [sta::find_scene $corner]
        set row [list $mode $corner]
        foreach side {max min} {
            lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend row [endpoint_misses $corner $side]
        }
        set file $report_dir/${prefix}_${label}_${mode}_${corner}_electrical.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -scenes $corner > $file
        foreach pins [dict values [electrical_misses $file]] {
            lappend row [llength $pins]
        }
        lappend rows $row
    }
    return $rows
}

# The sign-off constraint helper refuses a second set of port delays in one session, so shift mode
# is timed in a session of its own (ECO_MODE=shift) on the same database and parasitics.
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
    read_sdc $constraints_dir/$design.$mode.sdc
    if {$mode eq "func"} {
        source flow/report.tcl
        report_stage ${prefix}_$::env(ECO_LABEL)
    }
    set output [open $eco_dir/${input}_$mode.txt w]
    foreach row [measure $mode $::env(ECO_LABEL)] {
        puts $output $row
    }
    close $output
    exit
}

set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
proc openroad_session {log args} {
    global threads openroad
    if {[catch {exec env {*}$args $openroad -no_init -exit -threads $threads -log $log flow/eco.tcl > /dev/null 2>@1}]} {
        error "eco: session with $args failed, see $log"
    }
}
proc mode_rows {mode label} {
    global build_dir eco_dir input prefix
    openroad_session $build_dir/logs/7_${prefix}_${label}_$mode.log ECO_MODE=$mode ECO_INPUT=$input ECO_LABEL=$label
    set rows {}
    set source [open $eco_dir/${input}_$mode.txt]
    while {[gets $source line] >= 0} {
        lappend rows $line
    }
    close $source
    return $rows
}
proc format_rows {rows} {
    set text [format "%-6s %-14s %9s %9s %6s %9s %9s %6s %6s %6s %6s\n" mode corner \
        "setup WNS" "setup TNS" misses "hold WNS" "hold TNS" misses slew cap fanout]
    foreach row $rows {
        append text [format "%-6s %-14s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %6d %6d\n" {*}$row]
    }
    return $text
}
proc misses {rows} {
    set total 0
    foreach row $rows {
        foreach index {4 7 8 9 10} {
            incr total [lindex $row $index]
        }
    }
    return $total
}

# timing before the edits, both modes
read_sdc $constraints_dir/$design.func.sdc
source flow/report.tcl
report_stage ${prefix}_before
set before [concat [measure func before] [mode_rows shift before]]
set report [open $report_dir/$prefix.txt w]
puts $report "before, on $input.odb, $threads threads\n[format_rows $before]"
puts [format_rows $before]

if {[misses $before] == 0} {
    puts $report "eco: nothing to fix, database unchanged"
    close $report
    puts "eco: nothing to fix, database unchanged"
    if {$eco_output eq "final"} {
        clear_notch
        write_db $build_dir/final.odb
        write_def $build_dir/final.def
        write_verilog $build_dir/final.v
    } else {
        write_db $build_dir/$eco_output.odb
        foreach corner $analysis_corners {
            file copy -force $eco_dir/${input}_$corner.spef $eco_dir/${eco_output}_$corner.spef
        }
    }
    exit
}

set_dont_use $dont_use

# connections and placement ahead of the edits
proc net_terms {block} {
    set terms {}
    foreach net [$block getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set terms [$net getName] [lsort $names]
    }
    return $terms
}
proc placement {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
# The placement regions and groups (the couple-select strips beside the frame-bank read pins) have
# done their work once the block is routed, and the legalizer stopped with a segmentation fault in
# its group pass (dpl::Opendp::placeGroups, dbInst::getMaster) after the repairs had removed group
# members. The groups are dissolved first; cells that may not move are locked below in any case.
set dissolved 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr dissolved
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "eco: $dissolved placement groups dissolved"
remove_fillers
set terms_before [net_terms $block]
set places_before [placement $block]

# The incremental global route starts ahead of every edit, the port-clock step's too: it routes only
# nets made or changed after its start, and in run J (runs/11_empty_folder.rst) the net of a buffer
# that the port-clock step added before it got no guide and was left without a wire.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# long nets on the upper layers, as in the global route stage
global_route -start_incremental -resistance_aware

# Port registers that the routed tree clocks away from the mean get a tap closer to it
# (flow/port_clocks.tcl), ahead of the repairs, which then time their paths with the new clocks.
# This runs on the extracted parasitics before the placement estimates are made: a reconnection
# after them stopped the repairs with EST-0104 (inconsistent parasitics state).
source flow/scan.tcl
source flow/clocks.tcl
source flow/port_clocks.tcl
set retimed_ports [retime_port_clocks $slow_corner 0.3 $cts_root_buffer $report_dir/${prefix}_port_clocks.txt $prefix]
puts [exec cat $report_dir/${prefix}_port_clocks.txt]
puts "eco: $retimed_ports port registers given a new clock tap"

# The extracted parasitics are read again over placement estimates. Nets that the repairs make
# then get estimates of their own, where on the extracted parasitics alone they had none (EST-0027),
# and a repeater sized for no wire at all came out 1 ns slow once routed. The timer is first told
# that the netlist changed, since the port-clock step's new buffers and nets, made in the database,
# were otherwise left unannotated, as in the tree stage (flow/cts.tcl, estimate_placed).
sta::network_changed_non_sdc
estimate_parasitics -placement
foreach corner $analysis_corners {
    read_spef -corner $corner $eco_dir/${input}_$corner.spef
}

# Slew and capacitance are repaired on the signal nets that miss, in either mode or corner, to
# the flow's margins. repair_design over the whole block takes every net within those margins,
# some thousands on this database. Clock nets are left to the tree, because a stronger clock gate
# moved its registers' capture edge by up to 1 ns.
set miss_nets {}
foreach mode {func shift} {
    foreach corner $analysis_corners {
        dict for {check pins} [electrical_misses $report_dir/${prefix}_before_${mode}_${corner}_electrical.rpt] {
            foreach name $pins {
                set pin [get_pins -quiet $name]
                if {[llength $pin] != 1} {
                    error "eco: pin $name of the $check misses not found"
                }
                set net [get_nets -of_objects $pin]
                if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
                    dict set miss_nets [get_full_name $net] $net
                }
            }
        }
    }
}
# An SRAM read pin near its capacitance limit is not safe either: in release run 1.1 the read nets
# of u_fbuf/u_fbuf_b0 dout1[16] and dout1[18], at 27.9 and 26.2 fF before this stage, reached 33.4
# and 30.2 fF against 27.56 fF after the rerouting around the stage's edits. Every read net over
# $read_share of its pin's limit at any corner therefore gets the buffer at its pin as well.
set read_share 0.8
# a bus's max_capacitance in a Liberty file, in farads as the timer gives capacitance
proc liberty_bus_limit {file bus} {
    set text [exec cat $file]
    if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?([pPfF][fF])"?\s*\)} $text -> scale unit]} {
        error "eco: no capacitive_load_unit found in $file"
    }
    set unit [expr {$scale * ([string tolower $unit] eq "pf" ? 1e-12 : 1e-15)}]
    set start [string first "bus($bus)" $text]
    set at [string first max_capacitance $text $start]
    if {$start < 0 || $at < 0 || [string first "\}" $text $start] < $at ||
            ![regexp -start $at {max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
        error "eco: no max_capacitance found for bus $bus in $file"
    }
    return [expr {$limit * $unit}]
}
set near_read 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set bus [lindex [split $pin_name {[}] 0]
        if {![info exists read_limit($bus)]} {
            set read_limit($bus) [liberty_bus_limit $macro_lib $bus]
        }
        set net [get_nets -of_objects [get_pins [plain_name $inst]/$pin_name]]
        set worst 0.0
        foreach corner $analysis_corners {
            set worst [expr {max($worst, [$net capacitance [sta::find_scene $corner] max])}]
        }
        if {$worst > $read_share * $read_limit($bus) && ![dict exists $miss_nets [get_full_name $net]]} {
            dict set miss_nets [get_full_name $net] $net
            incr near_read
        }
    }
}
puts "eco: $near_read SRAM read nets over $read_share of their limit added to the repair"

# Whether a net has a driver and a load on opposite sides of a bank, across its width or its height.
# The test was first whether the pins' box overlapped a bank, which also kept out nets that run along
# a channel beside a bank: in release run 1.2 the reset nets of u_fbuf in the channel between the
# frame-bank rows (pins about 430 x 70 um apart, 19 um into the box of u_fbuf/u_fbuf_b0) kept 0.82 ns
# of slew through both rounds. A span that reaches less than $bank_overlap into a bank's side does
# not count either: in release run 1.3, net13853 (the write data of u_fbuf/u_fbuf_a0, 753 x 30 um
# along that channel, its pins' span 3 um into the height of u_fbuf/u_fbuf_a0) was kept out by that
# overlap alone and left 0.738 ns of slew at ss_100C_1v60.
set bank_overlap 10.0
proc across_bank {net} {
    set db_net [sta::sta_to_db_net $net]
    set driver [net_driver $db_net]
    if {$driver eq "NULL"} {
        return 0
    }
    set margin [ord::microns_to_dbu $::bank_overlap]
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found lx ly
        foreach macro $::macro_boxes {
            lassign $macro x0 y0 x1 y1
            set across_x [expr {(($dx < $x0 && $lx > $x1) || ($dx > $x1 && $lx < $x0)) &&
                min($dy, $ly) < $y1 - $margin && max($dy, $ly) > $y0 + $margin}]
            set across_y [expr {(($dy < $y0 && $ly > $y1) || ($dy > $y1 && $ly < $y0)) &&
                min($dx, $lx) < $x1 - $margin && max($dx, $lx) > $x0 + $margin}]
            if {$across_x || $across_y} {
                return 1
            }
        }
    }
    return 0
}

# The resizer times the wires it plans by their length, so on its own it only resized the drivers of
# routed nets that detour: in the channel between the frame-bank rows, nets of 150 to 450 um carried
# 0.27 to 0.33 pF and reached 1.15 ns of slew. Each such net therefore gets a longest wire between
# buffers of its pins' half-perimeter over the number of pieces that brings the routed slew, which
# falls with the square of the length, under 0.35 ns.
proc piece_length {net} {
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set pieces [expr {max(1, int(ceil(sqrt($slew / 0.35))))}]
    if {$pieces < 2 || $span < 80} {
        return 0
    }
    # The resizer lays its buffers on the straight path, so a net whose pins lie on both sides of a
    # bank got buffers on either edge of it, with weak drivers for the wire around it: in the first
    # run with this step, slew misses at tt_025C_1v80 rose from 27 to 112. Such nets keep the
    # resizer's own repair (across_bank).
    if {[across_bank $net]} {
        return 0
    }
    # the resizer takes the length in metres
    return [expr {max(40.0, 0.9 * $span / $pieces) * 1e-6}]
}

source flow/rows.tcl
row_geometry

# The resizer lays its buffers on the straight path, which for a net from one side of a bank to the
# other lies over the bank, and the router takes such a net round it: in release run 1.1, twelve
# repeated nets between 440 and 570 um apart, each across a bank, had 835 to 1,471 um of routed wire
# and made 40 of the 57 signal pins over the slew limit at ss_100C_1v60. A net whose driver lies on
# one side of a bank and all its loads on the far side gets a buffer halfway round the bank, 20 um
# from the edge on the side nearer its pins that is not a channel to another bank, and the resizer
# then sizes the two halves.
# whether the side of a bank that a detour would take faces another bank or the core's edge within
# 100 um: in the first run with detours, buffers laid in the 65 um channel between the frame-bank
# rows left their nets with 1.4 to 1.5 mm of routed wire for pins 250 to 300 um apart.
proc narrow_side {macro axis side} {
    lassign $macro x0 y0 x1 y1
    set reach [ord::microns_to_dbu 100]
    # the strip between a bank and the core's edge counts as a channel as well
    set core [[ord::get_db_block] getCoreArea]
    if {$axis eq "x" && (($side eq "low" && $y0 - [$core yMin] < $reach) || ($side eq "high" && [$core yMax] - $y1 < $reach))} {
        return 1
    }
    if {$axis eq "y" && (($side eq "low" && $x0 - [$core xMin] < $reach) || ($side eq "high" && [$core xMax] - $x1 < $reach))} {
        return 1
    }
    foreach other $::macro_boxes {
        if {$other eq $macro} {
            continue
        }
        lassign $other ox0 oy0 ox1 oy1
        if {$axis eq "x"} {
            # the detour runs below (low) or above (high) the bank
            if {$ox0 < $x1 && $ox1 > $x0 && (($side eq "low" && $oy1 <= $y0 && $oy1 > $y0 - $reach) ||
                    ($side eq "high" && $oy0 >= $y1 && $oy0 < $y1 + $reach))} {
                return 1
            }
        } elseif {$oy0 < $y1 && $oy1 > $y0 && (($side eq "low" && $ox1 <= $x0 && $ox1 > $x0 - $reach) ||
                ($side eq "high" && $ox0 >= $x1 && $ox0 < $x1 + $reach))} {
            return 1
        }
    }
    return 0
}
proc detour_point {net} {
    set db_net [sta::sta_to_db_net $net]
    set driver [net_driver $db_net]
    if {$driver eq "NULL"} {
        return ""
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y]
        }
    }
    if {[llength $loads] == 0} {
        return ""
    }
    set offset [ord::microns_to_dbu 20]
    foreach macro $::macro_boxes {
        lassign $macro x0 y0 x1 y1
        foreach axis {x y} {
            # the coordinate along which the bank separates driver and loads, and the other one
            if {$axis eq "x"} {
                set d $driver_x; set e $driver_y; set low $x0; set high $x1; set side_low $y0; set side_high $y1
            } else {
                set d $driver_y; set e $driver_x; set low $y0; set high $y1; set side_low $x0; set side_high $x1
            }
            set across 1
            set min_e $e
            set max_e $e
            set cost_low [expr {abs($e - $side_low)}]
            set cost_high [expr {abs($e - $side_high)}]
            foreach load $loads {
                lassign $load x y
                set l [expr {$axis eq "x" ? $x : $y}]
                set f [expr {$axis eq "x" ? $y : $x}]
                if {!(($d < $low && $l > $high) || ($d > $high && $l < $low))} {
                    set across 0
                    break
                }
                set min_e [expr {min($min_e, $f)}]
                set max_e [expr {max($max_e, $f)}]
                set cost_low [expr {$cost_low + abs($f - $side_low)}]
                set cost_high [expr {$cost_high + abs($f - $side_high)}]
            }
            # the straight path must pass over the bank, not beside it
            set margin [ord::microns_to_dbu $::bank_overlap]
            if {!$across || $max_e <= $side_low + $margin || $min_e >= $side_high - $margin} {
                continue
            }
            set middle [expr {($low + $high) / 2}]
            # the open sides, nearer first; a side that faces another bank within 100 um is a channel
            set sides [expr {$cost_low <= $cost_high ? {low high} : {high low}}]
            foreach side $sides {
                set edge [expr {$side eq "low" ? $side_low - $offset : $side_high + $offset}]
                if {[narrow_side $macro $axis $side]} {
                    continue
                }
                if {$axis eq "x"} {
                    return [nearest_on_rows $middle $edge]
                }
                return [nearest_on_rows $edge $middle]
            }
            return ""
        }
    }
    return ""
}
set detour_buffer sky130_fd_sc_hd__buf_8

# A net across a bank with no open side for a detour is left to the resizer, which sizes its driver
# for the straight path and not for the routed wire round the bank: in release run 1.3, net15341
# (from u_queue/bank_word[0][26]_reg above u_queue/u_queue0 to the read multiplexer below it, between
# the 60 um strips to the core's edge and to u_queue/u_queue1) kept a buf_6 driver for 153 fF and
# 794 um routed, and 0.535 ns of slew at ss_100C_1v60. Such a net gets the strongest driver of its
# kind: a buffer or an inverter is swapped for its size 16, and any other driver gets a size-16
# buffer beside it. The proc returns the net that then carries the wire.
set strong_buffer sky130_fd_sc_hd__buf_16
set strong_drivers 0
proc strengthen_driver {net} {
    set driver [net_driver [sta::sta_to_db_net $net]]
    if {$driver eq "NULL"} {
        return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_[0-9]+$} $master -> kind]} {
        if {$master ne "${kind}_16"} {
            replace_cell [get_cells [plain_name $inst]] ${kind}_16
            incr ::strong_drivers
        }
        return $net
    }
    lassign [$driver getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -net $net -buffer_cell $::strong_buffer -buffer_name eco_strong \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    incr ::strong_drivers
    return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

# A net that still misses after an earlier round is cut halfway between its driver and its farthest
# load by a buffer, and the driver gets the strongest of its kind: in run C the second and third rounds
# left wire15012/A and write_buffer_q0_152/A at 0.53 and 0.54 ns of slew at ss_100C_1v60, on nets of
# 558 and 614 um that a buf_16 drove and that the resizer did not cut. No buffer is put on a bank.
proc halfway_point {net} {
    set db_net [sta::sta_to_db_net $net]
    set driver [net_driver $db_net]
    if {$driver eq "NULL"} {
        return ""
    }
    lassign [$driver getAvgXY] found dx dy
    set far_x $dx
    set far_y $dy
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > abs($far_x - $dx) + abs($far_y - $dy)} {
                set far_x $x
                set far_y $y
            }
        }
    }
    if {abs($far_x - $dx) + abs($far_y - $dy) < [ord::microns_to_dbu 200]} {
        return ""
    }
    set point [nearest_on_rows [expr {($dx + $far_x) / 2}] [expr {($dy + $far_y) / 2}]]
    if {$point eq ""} {
        return ""
    }
    lassign $point x y
    set halo [ord::microns_to_dbu $::macro_halo]
    foreach macro $::macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
            return ""
        }
    }
    return $point
}
set halfway 0

# The resizer cannot buffer a net that an SRAM read pin drives, so such a net gets a buffer at the
# pin, which then carries the wire and the loads.
set read_buffer sky130_fd_sc_hd__buf_4
set dbu [$block getDbUnitsPerMicron]
set read_buffers 0
set split_nets 0
set detours 0
dict for {name net} $miss_nets {
    set max_length [piece_length $net]
    if {$max_length > 0} {
        incr split_nets
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set inst NULL
    if {[llength $driver] == 1} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set box [[$inst findITerm [get_property $driver lib_pin_name]] getBBox]
        set buffer [insert_buffer -net $net -buffer_cell $read_buffer -buffer_name eco_read \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
        rsz::repair_net_cmd [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] $max_length $slew_margin $cap_margin
        incr read_buffers
    } elseif {[set point [detour_point $net]] ne ""} {
        set buffer [insert_buffer -net $net -buffer_cell $detour_buffer -buffer_name eco_detour \
            -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]]
        rsz::repair_net_cmd $net 0 $slew_margin $cap_margin
        rsz::repair_net_cmd [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] 0 $slew_margin $cap_margin
        incr detours
    } elseif {$input ne "6_fill" && [set point [halfway_point $net]] ne ""} {
        set buffer [insert_buffer -net $net -buffer_cell $detour_buffer -buffer_name eco_halfway \
            -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]]
        set net [strengthen_driver $net]
        rsz::repair_net_cmd $net 0 $slew_margin $cap_margin
        rsz::repair_net_cmd [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] 0 $slew_margin $cap_margin
        incr halfway
    } else {
        if {[across_bank $net]} {
            set net [strengthen_driver $net]
        }
        rsz::repair_net_cmd $net $max_length $slew_margin $cap_margin
    }
}
puts "eco: [dict size $miss_nets] signal nets with electrical misses repaired, $read_buffers at SRAM read pins, $detours round a bank, $halfway cut halfway, $split_nets with a longest wire, $strong_drivers given the strongest driver"

# A clock net that misses slew is cut by a clock buffer halfway along the L from its driver to the
# centre of its loads that lie more than 100 um from the driver; those loads move to the new buffer,
# and the nearer ones, the tree's dummy load beside the driver among them, stay on the driver. In runs
# H4 and I4 three routed clock nets missed the 0.5 ns limit at ss_100C_1v60, each driven by a clkbuf_16,
# the tree's strongest buffer: clknet_5_22_0_core_clk_regs (0.584 ns at four leaf buffers about 450 um
# east of their driver in the channel between the frame-bank rows) and clknet_3_4_0_ring_clk_regs and
# clknet_3_5_0_ring_clk_regs (0.556 and 0.511 ns). Only nets driven by a clock buffer or inverter are
# cut; a gate's net is left, as above. The hold and setup repairs below time the new latency.
set clock_miss_nets {}
foreach mode {func shift} {
    foreach corner $analysis_corners {
        foreach name [dict get [electrical_misses $report_dir/${prefix}_before_${mode}_${corner}_electrical.rpt] slew] {
            set net [get_nets -of_objects [get_pins $name]]
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                dict set clock_miss_nets [get_full_name $net] $net
            }
        }
    }
}
set clock_cuts 0
set clock_reach [ord::microns_to_dbu 100]
dict for {name net} $clock_miss_nets {
    set db_net [sta::sta_to_db_net $net]
    set driver [net_driver $db_net]
    if {$driver eq "NULL" || ![regexp {^sky130_fd_sc_hd__clk(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        puts "eco: clock net $name misses slew and is not driven by a clock buffer or inverter, left as it is"
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_reach} {
            lappend far $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $far] == 0} {
        puts "eco: clock net $name misses slew with every load within 100 um of its driver, left as it is"
        continue
    }
    set centre_x [expr {round($sum_x / double([llength $far]))}]
    set centre_y [expr {round($sum_y / double([llength $far]))}]
    lassign [lindex [l_path_points $driver_x $driver_y $centre_x $centre_y {0.5}] 0] x y
    set pins {}
    foreach iterm $far {
        lappend pins [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -buffer_name eco_clock \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    # the new net is a clock net under the cut net's routing rule (specification, Clock routing rules)
    set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    $new_net setSigType CLOCK
    $new_net setNonDefaultRule [$db_net getNonDefaultRule]
    puts [format "eco: clock net %s cut by a %s at (%.1f, %.1f) um, %d of its loads moved to it" $name \
        $cts_root_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $far]]
    incr clock_cuts
}
puts "eco: [dict size $clock_miss_nets] clock nets with slew misses, $clock_cuts cut by a clock buffer"

# hold in both modes, then setup in functional mode
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
# At the flow's margin of 0.05 ns, the rerouting after the edits took 0.052 ns from one scan-data
# path (-0.002 ns at ff_n40C_1v95 on the east-arm database), so the stage repairs to 0.1 ns.
set eco_hold_margin 0.1
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_path_exceptions -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Buffer removal is left out: on the L database the incremental router then stopped with GRT-0703
# (no segment at the pin position of a removed buffer's net).
# Setup is repaired to a wider margin than the flow's: in release run 1.3 the first round's repairs of
# the reset nets took the recovery path from u_core_reset/stage2_reg from +0.569 to +0.066 ns at
# ss_100C_1v60, above the flow's 0.05 ns, so no setup repair ran, and the block was signed off at
# +0.069 ns.
set eco_setup_margin 0.3
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose

# Only new and resized cells may move. Every other placed cell is locked for the legalization, and
# the moving cells keep a free site on either side, so that none abuts a tie cell or blocks the pins
# of its neighbours. The tie cells themselves get no padding here, since the antenna repair left
# diodes against some of them, which a padding check on locked cells would reject.
set locked {}
set edited {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend edited $name
    }
}
puts "eco: [llength $edited] new or resized cells, [llength $locked] locked"
set moving [get_cells -quiet [lmap name $edited {string map {\\ ""} $name}]]
if {[llength $moving] != [llength $edited]} {
    error "eco: [llength $moving] of [llength $edited] new or resized cells found by name"
}
set_placement_padding -instances $moving -left $placement_padding -right $placement_padding
detailed_placement

# The legalizer does not know the kit's npc.2 rule, which some abutting pairs break (one marker in
# the whole sign-off of run B, an and2_0 beside an o21ai_1). The right-hand cell of each such pair,
# from the table of tools/npc_edges.py, is freed with a site of padding, and the rest stay locked.
source $eco_dir/npc_edges.tcl
source flow/npc.tcl
set npc_moved 0
for {set round 1} {$round <= 3} {incr round} {
    set pairs [npc_pairs]
    puts "eco: npc.2 round $round: [llength $pairs] abutting pairs"
    if {[llength $pairs] == 0} {
        break
    }
    foreach inst $pairs {
        puts "eco:   [$inst getName] ([[$inst getMaster] getName] [$inst getOrient]) freed"
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        set_placement_padding -instances [get_cells [string map {\\ ""} [$inst getName]]] \
            -left $placement_padding -right $placement_padding
        incr npc_moved
    }
    detailed_placement
}
if {[llength [npc_pairs]] > 0} {
    error "eco: [llength [npc_pairs]] abutting pairs still break npc.2 after three rounds"
}
puts "eco: $npc_moved cells moved apart for npc.2"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set places_after [placement $block]
set changed {}
dict for {name net_names} [net_terms $block] {
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $net_names} {
        dict set changed $name 1
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
}
set destroyed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $changed] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion.rpt -resistance_aware

# Detailed routing, fill and the final views, in sessions of their own. A net whose pin has no
# access point loses its wire as well, and the routing starts again.
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete $eco_dir/no_access.txt $eco_dir/route.txt
    write_db $eco_dir/edited.odb
    openroad_session $build_dir/logs/7_${prefix}_route_$attempt.log ECO_ROUTE=1
    if {![file exists $eco_dir/no_access.txt]} {
        break
    }
    set pin [string trim [exec cat $eco_dir/no_access.txt]]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
        error "eco: cell of pin $pin not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: pin $pin without access point has no routed net"
    }
    puts "eco: no access point at $pin, wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
}
if {![file exists $eco_dir/route.txt]} {
    error "eco: detailed routing found pins without access point $attempts times"
}
puts $report "[exec cat $eco_dir/route.txt]\n"

# timing after the edits, on the final database's own parasitics
foreach corner $analysis_corners {
    openroad_session $build_dir/logs/7_${prefix}_${eco_output}_extract_$corner.log ECO_CORNER=$corner ECO_INPUT=$eco_output
}
set input $eco_output
set after [concat [mode_rows func after] [mode_rows shift after]]
puts $report "after, on $eco_output.odb\n[format_rows $after]"
close $report
puts [exec cat $report_dir/$prefix.txt]

# Slack is judged by the sign-off command, which reads the final views. A miss left here is
# written to the report and the log, and the stage still writes the views, so that the sign-off
# run shows every check on the database, not only the ones ahead of this stage.
set unmet {}
set electrical 0
foreach row $after {
    incr electrical [expr {[lindex $row 8] + [lindex $row 9] + [lindex $row 10]}]
    if {[lindex $row 2] < 0} {
        lappend unmet "setup [format %.3f [lindex $row 2]] ns in [lindex $row 0] mode at [lindex $row 1]"
    }
    if {[lindex $row 5] < 0} {
        lappend unmet "hold [format %.3f [lindex $row 5]] ns in [lindex $row 0] mode at [lindex $row 1]"
    }
}
set report [open $report_dir/$prefix.txt a]
if {[llength $unmet] > 0} {
    puts $report "eco: slack NOT MET after the edits: [join $unmet {; }]"
    puts "eco: slack NOT MET after the edits: [join $unmet {; }]"
} else {
    puts $report "eco: setup and hold met at every corner in both modes on $eco_output.odb"
}
if {$electrical > 0} {
    puts $report "eco: $electrical slew, capacitance or fanout misses left on $eco_output.odb (counted per mode and corner)"
    puts "eco: $electrical slew, capacitance or fanout misses left on $eco_output.odb (counted per mode and corner)"
} else {
    puts $report "eco: no slew, capacitance or fanout miss at any corner in either mode on $eco_output.odb"
}
close $report
