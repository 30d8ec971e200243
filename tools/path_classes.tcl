# Worst setup slack at the slow corner of each path class that has failed in some run, on one
# database: CLASS_DB names it, CLASS_SPEF its extracted parasitics for the slow corner (placement
# estimates without it), CLASS_OUT the table. A class with no path timed is an error.
source flow/settings.tcl
set analysis_corners [list $slow_corner]
source flow/load.tcl
read_db $::env(CLASS_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef -corner $slow_corner $::env(CLASS_SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set classes {
    "frame-buffer port 1 read" {u_fbuf/port1_couple*_reg/D}
    "frame-buffer port 0 read" {u_fbuf/port0_couple*_reg/D}
    "encoder to frame-buffer port 1" {u_fbuf/port1_address*_reg/D u_fbuf/port1_position*_reg/D u_fbuf/port1_select*_reg/D}
    "output stage" {u_output/sample_*_reg/D}
    "queue read" {u_queue/read_data*_reg/D}
    "queue to sequencer build start" {u_sequencer/build_grant_reg/D u_sequencer/next_build_reg/D u_sequencer/building_reg/D u_sequencer/desc_*_reg/D}
}
set out [open $::env(CLASS_OUT) w]
puts $out "$::env(CLASS_DB), $parasitics, $slow_corner"
foreach {label patterns} $classes {
    set pins [get_pins -quiet $patterns]
    if {[llength $pins] == 0} {
        error "path classes: no endpoint for $label"
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -scenes $slow_corner]
    if {[llength $path] == 0} {
        error "path classes: no path timed for $label"
    }
    puts $out [format "%-32s %8.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts [exec cat $::env(CLASS_OUT)]
