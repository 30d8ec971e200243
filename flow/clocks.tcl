# mean clock arrival of the registers that take a bank port's read data, or else of those that drive its inputs
proc bank_registers {name port} {
    set clocks {}
    set outputs [get_pins -quiet $name/dout$port*]
    if {[llength $outputs] > 0} {
        foreach pin [get_pins -quiet [get_fanout -from $outputs -endpoints_only -flat]] {
            set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {[llength $clock] > 0} {
                lappend clocks $clock
            }
        }
    }
    if {[llength $clocks] == 0} {
        set inputs [get_pins -quiet [list $name/addr$port* $name/din$port* $name/wmask$port* $name/csb$port $name/web$port]]
        foreach pin [get_pins -quiet [get_fanin -to $inputs -startpoints_only -flat]] {
            if {[get_property $pin is_register_clock]} {
                lappend clocks $pin
            }
        }
    }
    # by name, since the handles' strings hold memory addresses
    return [get_pins [lsort -unique -dictionary [lmap clock $clocks {get_full_name $clock}]]]
}
proc bank_target {name port} {
    set times {}
    foreach pin [bank_registers $name $port] {
        lappend times [get_property $pin arrival_max_rise]
    }
    if {[llength $times] == 0} {
        error "clocks: no register found on either side of $name port $port"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each bank clock pin against the registers on its data, at the slow corner.
proc bank_clocks {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-30s %-40s %5s %8s %9s %8s %10s" pin driver wire arrival registers mean difference]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach port {0 1} {
            set iterm [$inst findITerm clk$port]
            set driver NULL
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            lassign [$driver getLocation] driver_x driver_y
            set box [$iterm getBBox]
            set wire [expr {(abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)) / double([$block getDbUnitsPerMicron])}]
            set arrival [get_property [get_pins $name/clk$port] arrival_max_rise]
            set registers [bank_registers $name $port]
            set mean [bank_target $name $port]
            puts $report [format "%-30s %-40s %5.0f %8.3f %9d %8.3f %10.3f" $name/clk$port [string map {\\ ""} [$driver getName]] \
                $wire $arrival [llength $registers] $mean [expr {$arrival - $mean}]]
        }
    }
    close $report
    puts [exec cat $file]
}

# The core_clk registers on paths from the hub and scan inputs and to the hub, DAC and scan outputs.
# A path to an output starts at the register's Q pin in the timer's report, not at its clock pin:
# taken only when the start was a clock pin, the nine hub output registers were never retimed, and
# in release run 1.1 they came out up to 1.04 ns after the mean at ss_100C_1v60.
proc port_registers {corner} {
    set insts {}
    foreach port [get_ports -filter "direction == input" {hub_* scan_in*}] {
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1 -scenes $corner] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $end endpoint]]]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend insts $inst
            }
        }
    }
    foreach port [get_ports -filter "direction == output" {hub_* dac_* scan_out*}] {
        foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 \
            -unique_paths_to_endpoint -scenes $corner] {
            set pin [get_property $end startpoint]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
                lappend insts $inst
            }
        }
    }
    set by_name {}
    foreach inst $insts {
        dict set by_name [$inst getName] $inst
    }
    set result {}
    foreach name [lsort -dictionary [dict keys $by_name]] {
        set inst [dict get $by_name $name]
        if {[clock_source [$inst findITerm CLK] 0] eq "core_clk"} {
            lappend result $inst
        }
    }
    return $result
}

# The mean clock arrival of a clock's registers as the flow reads arrivals: get_property
# arrival_max_rise carries the constraints' 5% late derate, while mean_clock_arrival is not derated.
# Registers timed against the mean without it came out 5% early, 0.24 ns at ss_100C_1v60 in release
# run 1.1, where this mean was 5.044 ns against 4.804 ns. The sign-off port skew compares figures without
# the derate, so a window here is 5% wider than the same window there.
proc derated_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clocks: no register clock pin of $clock has an arrival"
    }
    return [expr {$sum / $count}]
}
