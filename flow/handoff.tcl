source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set analysis_corners [list $corner]
source flow/load.tcl
read_db $build_dir/final.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# parasitics of this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# The timing view leaves out the ports' driving cell, or its delay would be counted into every arc.
set view_sdc $handoff_dir/${design}_view.sdc
set source [open $constraints_dir/$design.func.sdc]
set target [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

# Timing of this corner on extracted parasitics, with the full constraints read over the view's.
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

# abstract, netlist and constraints, once
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
    write_sdc $handoff_dir/$design.sdc
}
