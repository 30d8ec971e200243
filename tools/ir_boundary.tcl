# Static IR drop of the block fed only at its boundary, against the same block fed over its met5 supply pins.
# Instance power is read from the power table of a sign-off run (instance, cell, internal, switching, leakage,
# total in W), so both feeds carry the workload's currents.
source flow/settings.tcl
set database [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "$build_dir/final.odb"}]
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/$design/power/instances.tsv"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$report_dir/ir_boundary"}]
set corner tt_025C_1v80
set analysis_corners [list $corner]
set threads 2
set supply 1.8
# each SRAM draws 8 mW on top of its Liberty power, as the sign-off power figure counts it
set macro_power 8e-3
set feed_layer met5
file mkdir $ir_dir
foreach path [list $database $power_table] {
    if {![file readable $path]} {
        error "ir_boundary: cannot read $path"
    }
}

# Libraries are read without flow/load.tcl, whose set_layer_rc would replace the technology LEF's
# resistances in the grid model.
set_thread_count $threads
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $macro_lib
read_db $database
read_sdc $constraints_dir/$design.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene $corner]

# instance power
set table [open $power_table]
gets $table header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "ir_boundary: $power_table has the header '$header'"
}
set total 0.0
set count 0
set missing 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set inst [$block findInst [lindex $fields 0]]
    # cells that synthesis named inside a module keep an escaped divider in the database
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} [lindex $fields 0]]]
    }
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    set power [lindex $fields end]
    if {[[$inst getMaster] isBlock]} {
        set power [expr {$power + $macro_power}]
    }
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
    incr count
}
close $table
if {$missing > 0 || $count == 0} {
    error "ir_boundary: $missing of [expr {$count + $missing}] instances in $power_table are not in $database"
}

# The outline feed takes both ends of every met5 strap of the net, where the straps meet the
# L's west, east and notch edges. No point inside the outline is a source.
proc strap_ends {net_name} {
    set points {}
    set net [$::block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::feed_layer} {
                continue
            }
            set x0 [expr {double([$box xMin]) / $::dbu}]
            set x1 [expr {double([$box xMax]) / $::dbu}]
            set y0 [expr {double([$box yMin]) / $::dbu}]
            set y1 [expr {double([$box yMax]) / $::dbu}]
            if {$x1 - $x0 < $y1 - $y0} {
                continue
            }
            set width [expr {$y1 - $y0}]
            set middle [expr {($y0 + $y1) / 2}]
            lappend points [list [expr {$x0 + $width / 2}] $middle $width] [list [expr {$x1 - $width / 2}] $middle $width]
        }
    }
    return $points
}

set report [open $ir_dir/ir_boundary.txt w]
puts $report "database $database"
puts $report "power $power_table, $count instances, [format %.4f [expr {$total * 1e3}]] mW"
puts $report [format "%-6s %-10s %8s %12s %12s" net feed points "worst mV" "worst %"]
foreach {net_name voltage} [list VPWR $supply VGND 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner $corner
    set points [strap_ends $net_name]
    if {[llength $points] == 0} {
        error "ir_boundary: no $feed_layer strap on $net_name"
    }
    set sources $ir_dir/${net_name}_outline.vsrc
    set handle [open $sources w]
    foreach point $points {
        lassign $point x y size
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
    }
    close $handle

    foreach {feed options} [list pins {} outline [list -vsrc $sources]] {
        set voltages $ir_dir/${net_name}_$feed.voltage.csv
        analyze_power_grid -net $net_name -corner $corner -voltage_file $voltages {*}$options
        # worst node from the voltage file, so the figure does not depend on the log format
        set handle [open $voltages]
        gets $handle
        set worst 0.0
        while {[gets $handle line] >= 0} {
            set value [lindex [split $line ,] end]
            set drop [expr {abs($value - $voltage)}]
            if {$drop > $worst} {
                set worst $drop
            }
        }
        close $handle
        set count_points [expr {$feed eq "pins" ? "-" : [llength $points]}]
        puts $report [format "%-6s %-10s %8s %12.3f %12.4f" $net_name $feed $count_points [expr {$worst * 1e3}] [expr {$worst / $supply * 100}]]
        flush $report
    }
}
close $report
puts [exec cat $ir_dir/ir_boundary.txt]
