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

source flow/path_classes.tcl
report_path_classes $::env(CLASS_OUT) "$::env(CLASS_DB), $parasitics, $slow_corner" $slow_corner
