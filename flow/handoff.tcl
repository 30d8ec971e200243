source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set analysis_corners [list $corner]
set threads 2
source flow/load.tcl
read_db $build_dir/final.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir $report_dir
set ::clock_tree_built 1

# The shift constraints are written from a session of their own on the slow corner's parasitics,
# so that at_mean_arrival picks its reference pins on extracted wires, as the func constraints do.
if {$mode eq "shift"} {
    read_spef $handoff_dir/${design}_$corner.spef
    read_sdc $constraints_dir/$design.shift.sdc
    write_sdc -no_timestamp $handoff_dir/$design.shift.sdc
    exit
}

# parasitics of this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# The timing view leaves out the ports' driving cell, or its delay would be counted into every arc.
set view_sdc $report_dir/handoff_view.sdc
set source [open $constraints_dir/$design.func.sdc]
set target [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $view_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

# clock arrival at the port registers, as the view has it
proc late_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -scene $::corner $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return $late
    }
    error "handoff: no rising $clock arrival at [get_full_name $pin]"
}
proc clock_pin_of {pin clock_pins} {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $clock_pins $inst]} {
        return [dict get $clock_pins $inst]
    }
    return ""
}
set port_groups {
    core_clk {hub_* dac_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
    axis_clk {s_axis_* scan_in[6] scan_out[6]}
    ring_clk {ring_in_* ring_out_* scan_in[7] scan_out[7]}
}
set report [open $report_dir/handoff_${corner}_clocks.txt w]
puts $report [format "%-10s %-16s %6s %8s %8s %8s %8s" clock registers count min mean max spread]
foreach {clock patterns} $port_groups {
    set clock_pins {}
    set all_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
    }
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set registers {}
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [clock_pin_of [$path_end pin] $clock_pins]
        if {$pin ne ""} {
            dict set registers [get_full_name $pin] $pin
        }
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [[[$path_end path] start_path] pin]
        set pin [clock_pin_of $start $clock_pins]
        if {$pin ne ""} {
            dict set registers [get_full_name $pin] $pin
        }
    }
    if {[dict size $registers] == 0} {
        error "handoff: no $clock register at a port"
    }
    set rows [list "port registers" [dict values $registers] "all registers" [dict values $clock_pins]]
    foreach {label pins} $rows {
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [late_arrival $pin $clock]
        }
        set sorted [lsort -real $arrivals]
        set total 0.0
        foreach value $arrivals {
            set total [expr {$total + $value}]
        }
        puts $report [format "%-10s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $clock $label [llength $arrivals] \
            [lindex $sorted 0] [expr {$total / [llength $arrivals]}] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}
puts $report "late rising arrival at the register clock pins in ns, with the view's constraints and this corner's parasitics"
puts $report "database $build_dir/final.odb md5 [lindex [exec md5sum $build_dir/final.odb] 0]"
close $report
puts [exec cat $report_dir/handoff_${corner}_clocks.txt]

# timing of this corner on extracted parasitics, with the full constraints read over the view's
read_sdc $constraints_dir/$design.func.sdc
set scene [sta::find_scene $corner]
set report [open $report_dir/handoff_${corner}_timing.txt w]
puts $report [format "%-14s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set values {}
foreach side {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}
puts $report [format "%-14s %10.3f %10.3f %10.3f %10.3f" $corner {*}$values]
close $report
puts [exec cat $report_dir/handoff_${corner}_timing.txt]
report_checks -path_delay max -group_path_count 5 > $report_dir/handoff_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/handoff_${corner}_hold.rpt

# abstract, outline, netlist and functional constraints, once
# The abstract that the tool writes is a rectangle, so it goes to the reports and
# tools/handoff_lef.py cuts it to the outline written here.
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $report_dir/handoff_abstract.lef
    set block [ord::get_db_block]
    set outline [open $report_dir/handoff_outline.txt w]
    puts $outline "units [$block getDbUnitsPerMicron]"
    foreach {label polygon} [list die [$block getDieAreaPolygon] core [$block getCoreAreaPolygon]] {
        set points [$polygon getPoints]
        set corners {}
        for {set index 0} {$index < [$points size]} {incr index} {
            set point [$points get $index]
            lappend corners [$point getX] [$point getY]
        }
        puts $outline "$label $corners"
    }
    close $outline
    write_verilog $handoff_dir/$design.v
    write_sdc -no_timestamp $handoff_dir/$design.func.sdc
}
