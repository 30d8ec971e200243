# Procedures of the clock tree stage (flow/cts.tcl and flow/cts_repair.tcl). They need flow/scan.tcl
# (net_driver, plain_name) and flow/rows.tcl, and work on the open block.

# Placement parasitics, with the timer told that the netlist changed. Clock buffers and nets made
# here in the database were left without parasitics in the timer (620 unannotated drivers), so a far
# load group's buffer read 0.06 ns of slew at its output with 0.34 pF on its net, and its registers
# 1 ns early, until an instance was deleted. Marking delays invalid did not help;
# sta::network_changed did, but it also dropped the clocks of the constraints, and
# sta::network_changed_non_sdc keeps them. The stale figures are why the repeater pass of release
# run 1.1 saw one net over the limit where the same pass at the stage's end saw eleven, and they
# misled the taps of the bank and port buffers.
proc estimate_placed {} {
    sta::network_changed_non_sdc
    estimate_parasitics -placement
}

proc clock_buffer {iterm} {
    return [expr {$iterm ne "NULL" && [lsearch -exact $::cts_buffers [[[$iterm getInst] getMaster] getName]] >= 0}]
}
proc register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] in {CLK CLK_N} && [$master isSequential] && ![$master isBlock]}]
}

# The tree builder's dummy loads (clkload*) add a buffer's input to a net and have no other use, but
# split_branches left some of them on a copy's net up to 634 um from its driver. clkload5, 473 um
# from clkbuf_clone_4 in the channel between frame banks a0 and b0, gave that net 1,701 um of routed
# wire and 0.56 ns of slew at ss_100C_1v60 in release run 1.1, against 0.30 ns estimated here.
# Each dummy load is set beside its driver before the legalizer runs.
proc gather_dummy_loads {} {
    global block
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkload* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 20} {
            $inst setLocation $driver_x $driver_y
            incr moved
        }
    }
    puts "cts: $moved dummy loads set beside their drivers"
}

# clock nets over the limit at this stage's estimate, for the log
proc clock_slew_census {label} {
    global block
    estimate_placed
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max])}]
            }
        }
        if {$worst > 0.4} {
            lappend over [format "%s %.3f" [$net getName] $worst]
        }
    }
    puts "cts: [llength $over] clock nets over 0.4 ns of slew $label[expr {[llength $over] > 0 ? ": [join $over {, }]" : ""}]"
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

proc repeat_clock_wires {limit step span} {
    global block cts_root_buffer repeaters
    set strong [[ord::get_db] findMaster $cts_root_buffer]
    set first $repeaters
    set wires 0
    set skipped 0
    estimate_placed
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
            set shares {}
            for {set k 1} {$k <= $count} {incr k} {
                lappend shares [expr {double($k) / ($count + 1)}]
            }
            set points [l_path_points $x0 $y0 $x1 $y1 $shares]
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

# the next free number for repeat_clock_wires, after the repeaters already in the block
proc next_repeater {} {
    set next 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbuf_repeat_([0-9]+)$} [$inst getName] -> number]} {
            set next [expr {max($next, $number + 1)}]
        }
    }
    return $next
}
set repeaters [next_repeater]
