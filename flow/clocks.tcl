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
    return [lsort -unique $clocks]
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
