source flow/settings.tcl

proc fail {message} {
    puts "clock_report: $message"
    puts "CLOCKS FAIL"
    exit 1
}

# late arrival of the rising clock edge at a pin, or nothing when the pin has none
proc late_arrival {pin corner clock} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return $late
    }
    return ""
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

# inputs
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$build_dir/final.odb"}]
set inputs [list $database $constraints_dir/$design.func.sdc $macro_lib flow/rc.tcl]
foreach corner $corners {
    lappend inputs $cell_lib($corner)
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
puts "read: [join $inputs {, }]"

# libraries, design and constraints
if {[catch {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $macro_lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $constraints_dir/$design.func.sdc
    set_propagated_clock [all_clocks]
    source flow/rc.tcl
    estimate_parasitics -placement
} message]} {
    fail "loading $database: $message"
}
set block [ord::get_db_block]
puts "clock_report: [llength $corners] corners, func constraints, propagated clocks, wire parasitics estimated from placement"

# clock networks in the database
set clocks {core_clk axis_clk ring_clk}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $clock"
    }
    set tree_cells 0
    set gates 0
    set seen {}
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                continue
            }
            if {[string match *dlclkp* [$master getName]]} {
                incr gates
            } else {
                incr tree_cells
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set network($clock) [list $tree_cells $gates]
}

# setup skew by corner and clock
set problems {}
foreach corner $corners {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner
    set text [sta::redirect_string_end]
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> name]} {
            set clock $name
        } elseif {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value] && $clock ne ""} {
            set setup_skew($corner,$clock) $value
        }
    }
}

# macro pins, which the SRAM view models as registers
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach port {clk0 clk1} {
            lappend macro_pins [string map {\\ ""} [$inst getName]]/$port
        }
    }
}

# register latency by corner
set latency_rows {}
foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} {
        lappend problems "$clock is not propagated"
    }
    set registers {}
    set register_pins($clock) [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[lsearch -exact $macro_pins [get_full_name $pin]] < 0} {
            lappend registers $pin
            dict set register_pins($clock) [get_full_name $pin] 1
        }
    }
    lassign $network($clock) tree_cells gates
    if {[llength $registers] == 0} {
        lappend problems "$clock clocks no register"
        continue
    }
    if {$tree_cells == 0} {
        lappend problems "$clock has no tree, its port drives the registers directly"
    }
    foreach corner $corners {
        set values {}
        set missing 0
        foreach pin $registers {
            set arrival [late_arrival $pin $corner $clock]
            if {$arrival eq ""} {
                incr missing
            } else {
                lappend values $arrival
            }
        }
        if {$missing > 0 || [llength $values] == 0} {
            lappend problems "$corner $clock: $missing register clock pins without an arrival"
            continue
        }
        lassign [statistics $values] low high mean
        if {[info exists setup_skew($corner,$clock)]} {
            set skew $setup_skew($corner,$clock)
        } else {
            lappend problems "$corner $clock: no setup skew in the skew report"
            set skew -
        }
        lappend latency_rows [list $corner $clock [llength $registers] $tree_cells $gates $low $high $mean [expr {$high - $low}] $skew]
    }
}

# macro clock pins against the registers that capture their read data
set macro_rows {}
foreach name $macro_pins {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        lappend problems "no pin $name"
        continue
    }
    set capture [dict create]
    foreach end [find_timing_paths -from $pin -path_delay max -group_path_count 10000 -endpoint_path_count 1 -scenes $slow_corner] {
        set target [$end target_clk_path]
        if {$target eq "NULL" || $target eq ""} {
            continue
        }
        set register [$target pin]
        if {[dict exists $register_pins(core_clk) [get_full_name $register]]} {
            dict set capture [get_full_name $register] $register
        }
    }
    foreach corner $corners {
        set arrival [late_arrival $pin $corner core_clk]
        if {$arrival eq ""} {
            lappend problems "$corner $name has no core_clk arrival"
            continue
        }
        set values {}
        foreach register [dict values $capture] {
            lappend values [late_arrival $register $corner core_clk]
        }
        if {[llength $values] > 0} {
            set mean [lindex [statistics $values] 2]
            lappend macro_rows [list $corner $name $arrival [llength $values] $mean [expr {$arrival - $mean}]]
        } else {
            lappend macro_rows [list $corner $name $arrival 0 - -]
        }
    }
}
if {[llength $macro_rows] == 0} {
    lappend problems "no macro clock pin reported"
}

# tables
puts ""
puts [format "%-14s %-9s %9s %10s %5s %8s %8s %8s %9s %10s" corner clock registers "tree cells" gates "min ns" "max ns" "mean ns" "spread ns" "skew ns"]
foreach row $latency_rows {
    lassign $row corner clock registers tree_cells gates low high mean spread skew
    puts [format "%-14s %-9s %9d %10d %5d %8.3f %8.3f %8.3f %9.3f %10s" $corner $clock $registers $tree_cells $gates $low $high $mean $spread $skew]
}
puts ""
puts [format "%-14s %-30s %10s %9s %16s %13s" corner "macro pin" "arrival ns" "capturing" "their mean ns" "difference ns"]
foreach row $macro_rows {
    lassign $row corner pin arrival count mean difference
    if {$count > 0} {
        puts [format "%-14s %-30s %10.3f %9d %16.3f %13.3f" $corner $pin $arrival $count $mean $difference]
    } else {
        puts [format "%-14s %-30s %10.3f %9d %16s %13s" $corner $pin $arrival 0 - -]
    }
}
puts ""
puts "arrivals are late rising edges with the constraints' derates, skew is the setup skew of report_clock_skew"
foreach problem $problems {
    puts "clock_report: $problem"
}
if {[llength $problems] > 0 || [llength $latency_rows] != [llength $clocks] * [llength $corners]} {
    puts "CLOCKS FAIL"
    exit 1
}
puts "CLOCKS PASS"
