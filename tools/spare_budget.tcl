# Transition of an ECO net driven by a spare cell, and the arrival shift of a clock leaf net that
# takes a spare flop, at the slow corner (specification, section "Spare cells").
# Run from the repository: sta -no_init -exit tools/spare_budget.tcl
source flow/settings.tcl
read_liberty $cell_lib($slow_corner)

# target: the constraints' limit less the repairs' slew margin
set sdc [open $constraints_dir/$design.func.sdc]
set found [regexp {set_max_transition\s+([0-9.]+)} [read $sdc] -> max_transition]
close $sdc
if {!$found} {
    error "spare_budget: no set_max_transition in the func constraints"
}
set target [expr {$max_transition * (1 - $slew_margin / 100.0)}]

# wire loads in pF and kohm per um: the repairs' set_wire_rc for signals, met3 for clocks
set wire_capacitance 2.2e-4
set wire_resistance 8.929e-4
set clock_wire_capacitance 2.14962e-4
set detour 1.3
set distances {100 150 200 250}

# driver: cell, output, inputs
set drivers {
    nor2_2   Y {A B}
    a21oi_2  Y {A1 A2 B1}
    o21ai_2  Y {A1 A2 B1}
    nand2_2  Y {A B}
    mux2_2   X {A0 A1 S}
    inv_2    Y {A}
    buf_2    X {A}
    inv_4    Y {A}
    buf_4    X {A}
    dfrtp_1  Q {CLK D RESET_B}
    sdfrtp_1 Q {CLK D RESET_B SCD SCE}
}
set far_pins {nand2_1 A nor2_1 A dfrtp_1 D}

# a leaf of the tree: its buffer, cts_cluster_size sinks and twice the cluster diameter of wire
set leaf_input_transition 0.15
set leaf_wire [expr {2 * $cts_cluster_diameter}]
set leaf_distances {0 50 150}

# one spare driver and the far-end pins on each net, and one leaf buffer on each leaf net
set netlist /tmp/spare_budget_[pid].v
set file [open $netlist w]
puts $file "module spare_budget (in, clock);\n  input in, clock;"
set index 0
foreach {cell output inputs} $drivers {
    puts $file "  wire net_$index;"
    set pins [lmap input $inputs {format ".%s(in)" $input}]
    puts $file "  sky130_fd_sc_hd__$cell driver_$index ([join $pins {, }], .$output\(net_$index));"
    foreach {load pin} $far_pins {
        puts $file "  sky130_fd_sc_hd__$load load_${index}_$load (.$pin\(net_$index));"
    }
    incr index
}
foreach buffer $cts_buffers {
    set name [string map {sky130_fd_sc_hd__ ""} $buffer]
    puts $file "  wire leaf_$name;\n  $buffer $name (.A(clock), .X(leaf_$name));"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design spare_budget
file delete $netlist
set_input_transition $target [get_ports in]
set_input_transition $leaf_input_transition [get_ports clock]

proc pin_capacitance {cell pin} {
    return [get_property [get_lib_pins */sky130_fd_sc_hd__$cell/$pin] capacitance]
}

proc transition {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    return [expr {$rise >= $fall ? [list $rise rise] : [list $fall fall]}]
}

proc wire_load {distance} {
    return [expr {$distance * $::detour * $::wire_capacitance}]
}

set pin_load 0.0
foreach {load pin} $far_pins {
    set pin_load [expr {$pin_load + [pin_capacitance $load $pin]}]
}
puts [format "spare_budget: %s, target %.3f ns (%.2f ns less %d %%), input transition %.3f ns" \
    $slow_corner $target $max_transition $slew_margin $target]
puts [format "spare_budget: wire %.1f x distance at %.3f fF/um, far-end pins %.2f fF (%s)" \
    $detour [expr {$wire_capacitance * 1000}] [expr {$pin_load * 1000}] \
    [join [lmap {load pin} $far_pins {string cat "$load " $pin}] ", "]]

# transition at the driver, its slower edge at the spare distance, and the longest distance within
# the target (5 um steps)
puts [format "spare_budget: %-9s %-4s %s %8s" cell edge [join [lmap distance $distances {format "%6s" ${distance}um}] " "] reach_um]
set index 0
foreach {cell output inputs} $drivers {
    set pin [get_pins driver_$index/$output]
    set net [get_nets net_$index]
    set row {}
    foreach distance $distances {
        set_load [wire_load $distance] $net
        lassign [transition $pin] slew slower
        lappend row [format "%6.3f" $slew]
        if {$distance == $spare_distance} {
            set edge $slower
        }
    }
    set reach 0
    for {set distance 5} {$distance <= 600} {incr distance 5} {
        set_load [wire_load $distance] $net
        if {[lindex [transition $pin] 0] > $target} {
            break
        }
        set reach $distance
    }
    puts [format "spare_budget: %-9s %-4s %s %8d" $cell $edge [join $row " "] $reach]
    incr index
}

# the wire's own delay, left out above
set distance [lindex $distances end]
set resistance [expr {$distance * $detour * $wire_resistance}]
puts [format "spare_budget: wire of %d um, %.0f ohm, Elmore delay to the far end %.1f ps" $distance \
    [expr {$resistance * 1000}] [expr {$resistance * ([wire_load $distance] / 2 + $pin_load) * 1000}]]

# a spare flop's clock pin and its wire on one leaf net
set clock_pin [pin_capacitance dfrtp_1 CLK]
set leaf_load [expr {$cts_cluster_size * $clock_pin + $leaf_wire * $clock_wire_capacitance}]
puts [format "spare_budget: dfrtp_1 CLK %.2f fF; leaf of %d sinks and %d um of wire, input transition %.2f ns" \
    [expr {$clock_pin * 1000}] $cts_cluster_size $leaf_wire $leaf_input_transition]
foreach buffer $cts_buffers {
    set name [string map {sky130_fd_sc_hd__ ""} $buffer]
    set arc [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
    set shifts {}
    foreach distance [concat none $leaf_distances] {
        set added [expr {$distance eq "none" ? 0 : $clock_pin + $distance * $detour * $clock_wire_capacitance}]
        set_load [expr {$leaf_load + $added}] [get_nets leaf_$name]
        set delay [expr {max([get_property $arc delay_max_rise], [get_property $arc delay_max_fall])}]
        if {$distance eq "none"} {
            set base $delay
        } else {
            lappend shifts [format "+%.1f" [expr {($delay - $base) * 1000}]]
        }
    }
    puts [format "spare_budget: leaf %-10s %.3f ns, one more sink on %s um of wire: %s ps" $name $base \
        [join $leaf_distances ", "] [join $shifts ", "]]
}
