# Port registers against the mean clock arrival of core_clk, on extracted parasitics.
#
# The tree stage times the port registers' clock buffers to the mean on placement estimates. Once
# routed, the dedicated port buffers of the hub inputs came out 0.50 to 0.55 ns after the mean at
# ss_100C_1v60, over the 0.5 ns that sign-off allows. retime_port_clocks moves each port register
# that is more than $window from the mean onto a buffer of its own, hung on the tap of the ungated
# core_clk tree whose arrival, with the buffer's delay, comes closest to the mean. A dedicated port
# buffer whose registers all miss is moved to a new tap instead. It needs flow/scan.tcl (clock_source,
# net_driver, plain_name), flow/clocks.tcl (port_registers) and the functional constraints with the tree built.

proc clock_pin_arrival {iterm} {
    return [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# branch nets of the ungated core_clk tree, and leaves, with their driver's place and arrival
proc clock_taps {exclude} {
    set block [ord::get_db_block]
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [lsearch -exact $exclude [$net getName]] >= 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || [clock_source $input 0] ne "core_clk"} {
            continue
        }
        # A net that clocks any register directly is a leaf, as in the tree stage: a leaf taken as a
        # branch, with new wires of up to 550 um, missed the 150 ps clock-pin slew at tt_025C_1v80.
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
                set leaf 1
            }
        }
        lassign [$inst getLocation] x y
        lappend taps [list $net $x $y [clock_pin_arrival $driver] $leaf]
    }
    return $taps
}

# A tap takes at most $::tap_limit new loads, and each one it has taken costs as much as 0.1 ns of
# arrival, so that the new wires do not pile onto one branch net and slow its own registers.
set tap_limit 3
proc nearest_tap {taps x y target delay} {
    global tap_uses tap_limit
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival leaf
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$distance > ($leaf ? 150 : 1000)} {
            continue
        }
        # No new wire across an SRAM: one such tap wire (605 um, past u_fbuf/u_fbuf_b0) ended in four
        # router shorts with the macro that the stage could not clear.
        set crosses 0
        foreach macro $::tap_macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {min($x, $tap_x) < $mx1 && max($x, $tap_x) > $mx0 && min($y, $tap_y) < $my1 && max($y, $tap_y) > $my0} {
                set crosses 1
                break
            }
        }
        if {$crosses} {
            continue
        }
        set uses [expr {[info exists tap_uses([$net getName])] ? $tap_uses([$net getName]) : 0}]
        if {$uses >= $tap_limit} {
            continue
        }
        set cost [expr {abs($arrival + $delay - $target) + 0.0005 * $distance + 0.1 * $uses}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    if {$best ne ""} {
        incr tap_uses([[lindex $best 1] getName])
    }
    return $best
}

proc retime_port_clocks {corner window buffer_master report tag} {
    global tap_uses tap_macro_boxes
    array unset tap_uses
    set block [ord::get_db_block]
    set tap_macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend tap_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set mean [derated_mean_arrival core_clk]
    set late {}
    set count 0
    foreach inst [port_registers $corner] {
        incr count
        set iterm [$inst findITerm CLK]
        set arrival [clock_pin_arrival $iterm]
        if {abs($arrival - $mean) > $window} {
            dict lappend late [$iterm getNet] [list $iterm $arrival]
        }
    }
    set file [open $report w]
    puts $file [format "port registers of core_clk at %s: %d, mean arrival %.3f ns, %d clock nets with registers over %.2f ns from it" \
        $corner $count $mean [dict size $late] $window]
    if {[dict size $late] == 0} {
        close $file
        return 0
    }
    set exclude [lmap net [dict keys $late] {$net getName}]
    set taps [clock_taps $exclude]
    set master [[ord::get_db] findMaster $buffer_master]
    set moved 0
    set index 0
    dict for {net members} $late {
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        set sum 0.0
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm arrival
            set sum [expr {$sum + $arrival}]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set group_arrival [expr {$sum / [llength $members]}]
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set driver [net_driver $net]
        if {$loads == [llength $members] && [string match clkbuf_port_* [[$driver getInst] getName]]} {
            # the whole net misses: the buffer keeps its registers and takes a new tap
            set input [[$driver getInst] findITerm A]
            set delay [expr {$group_arrival - [clock_pin_arrival $input]}]
            set best [nearest_tap $taps {*}[[$driver getInst] getLocation] $mean $delay]
            if {$best eq ""} {
                puts $file "  [$net getName]: no tap within reach"
                continue
            }
            lassign $best cost tap tap_arrival distance
            if {$tap eq [$input getNet]} {
                puts $file [format "  %-28s %2d registers at %.3f ns: buffer %s kept on %s, no tap nearer the mean" \
                    [$net getName] [llength $members] $group_arrival [[$driver getInst] getName] [$tap getName]]
                continue
            }
            puts $file [format "  %-28s %2d registers at %.3f ns: buffer %s from %s to tap %s (%.3f ns, %.0f um)" \
                [$net getName] [llength $members] $group_arrival [[$driver getInst] getName] [[$input getNet] getName] \
                [$tap getName] $tap_arrival $distance]
            $input disconnect
            $input connect $tap
        } else {
            # some registers of a shared leaf miss: they get a buffer of their own
            set delay 0.35
            set best [nearest_tap $taps $x $y $mean $delay]
            if {$best eq ""} {
                puts $file "  [$net getName]: no tap within reach"
                continue
            }
            lassign $best cost tap tap_arrival distance
            # Each round names its buffers after itself: in a second round the first round's names
            # were taken, and dbInst_create returned NULL.
            set buffer [odb::dbInst_create $block $master clkbuf_${tag}_port_$index]
            set new_net [odb::dbNet_create $block clknet_${tag}_port_$index]
            if {$buffer eq "NULL" || $new_net eq "NULL"} {
                error "port clocks: clkbuf_${tag}_port_$index or clknet_${tag}_port_$index could not be made"
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $new_net setSigType CLOCK
            [$buffer findITerm A] connect $tap
            [$buffer findITerm X] connect $new_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            puts $file [format "  %-28s %2d of %2d registers at %.3f ns: new buffer %s on tap %s (%.3f ns, %.0f um)" \
                [$net getName] [llength $members] $loads $group_arrival [$buffer getName] [$tap getName] $tap_arrival $distance]
            incr index
        }
        incr moved [llength $members]
    }
    # A clock buffer whose loads all took other taps is left driving nothing, and the router stops on
    # its pin (DRT-0222, no guide visits it). Such a buffer is removed with its net, and then any
    # buffer that this leaves without loads in turn.
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set output [$inst findITerm X]
            set input [$inst findITerm A]
            if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                continue
            }
            puts $file "  [$inst getName]: no load left, removed with [$net getName]"
            $input disconnect
            $output disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    close $file
    return $moved
}
