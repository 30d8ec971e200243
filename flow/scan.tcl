proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc clock_pin {inst} {
    foreach pin {CLK CLK_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a pin, through buffers, inverters and, unless told not to, clock gates
proc clock_source {iterm {through_gates 1}} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            if {!$through_gates} {
                return ""
            }
            set iterm [$inst findITerm CLK]
        } elseif {[$master isSequential]} {
            return ""
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A synchronizer's first stage samples another domain or a constant.
proc first_stage {inst clock} {
    if {[string match */stage1* [plain_name $inst]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sky130_fd_sc_hd__conb_* $master]} {
        return 1
    }
    set source_clock [clock_pin $source]
    if {$source_clock ne "NULL" && [[$source getMaster] isSequential]} {
        return [expr {[clock_source $source_clock] ne $clock}]
    }
    return 0
}

# Each plain flop becomes its scan twin under the same name and nets.
proc replace_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(df\S+)$} [[$inst getMaster] getName] -> base]} {
            continue
        }
        set master [$db findMaster sky130_fd_sc_hd__s$base]
        if {$master eq "NULL"} {
            error "scan: no scan twin for [[$inst getMaster] getName] ([plain_name $inst])"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        incr count
    }
    return $count
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Chains are cut from the flops of one clock sorted by x, and each chain
# snakes through its strip in bands of the given height.
proc stitch_chains {chains band report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source [clock_pin $inst]]
        lassign [$inst getLocation] x y
        dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $chains $clock]} {
            error "scan: [llength [dict get $domains $clock]] flops on clock '$clock' have no chain"
        }
    }

    set enable [port_net $block scan_en]
    set report [open $report_file w]
    puts $report [format "%-6s %-10s %7s  %-50s %s" chain clock flops first last]
    set index 0
    dict for {clock count} $chains {
        if {![dict exists $domains $clock]} {
            error "scan: no flops on clock $clock"
        }
        set flops [lsort -real -index 1 [dict get $domains $clock]]
        set total [llength $flops]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set keyed {}
            foreach entry [lrange $flops $first $last] {
                lassign $entry inst x y
                set row [expr {int($y / $band)}]
                lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
            }
            set order {}
            foreach entry [lsort -command {apply {{a b} {
                set rows [expr {[lindex $a 0] - [lindex $b 0]}]
                if {$rows != 0} {
                    return $rows
                }
                return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
            }}} $keyed] {
                lappend order [lindex $entry 2]
            }

            # Both ends are port registers, which must be clocked near the mean arrival, so each
            # chain starts and ends on an ungated register, and never ends on a synchronizer's first stage.
            for {set start 0} {$start < [llength $order]} {incr start} {
                if {[clock_source [clock_pin [lindex $order $start]] 0] ne ""} {
                    break
                }
            }
            for {set end [expr {[llength $order] - 1}]} {$end > $start} {incr end -1} {
                set inst [lindex $order $end]
                if {![first_stage $inst $clock] && [clock_source [clock_pin $inst] 0] ne ""} {
                    break
                }
            }
            if {$end <= $start} {
                error "scan: chain $index has no two ungated registers for its ends"
            }
            set first [lindex $order $start]
            set last [lindex $order $end]
            set order [concat [list $first] [lreplace [lreplace $order $end $end] $start $start] [list $last]]

            set previous [port_net $block "scan_in\[$index\]"]
            foreach inst $order {
                [$inst findITerm SCE] connect $enable
                [$inst findITerm SCD] connect $previous
                set previous [output_net $block $inst]
            }
            set out [$block findBTerm "scan_out\[$index\]"]
            set tie [$out getNet]
            $out disconnect
            $out connect $previous
            if {$tie ne "NULL" && $tie ne $previous} {
                release_tie $tie
            }
            puts $report [format "%-6d %-10s %7d  %-50s %s" $index $clock [llength $order] \
                [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
            incr index
        }
    }
    close $report
}

# a tie net that no longer has a load is removed with its cell
proc release_tie {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    odb::dbInst_destroy $inst
}
