# Hold slack of every endpoint within 0.3 ns, as the global route stage's hold repair sees it and as
# the extracted routed database has it, so that the repair's margin can be set from the gap.
#
#   HOLD_GAP_STAGE=estimate   5_grt.odb on placement parasitics with the global route's wire
#                             load (flow/global_route.tcl, the repair's own estimate)
#   HOLD_GAP_STAGE=extracted  6_fill.odb on the parasitics that the ECO stage extracted from it
#                             (eco/6_fill_CORNER.spef)
#
# Both time the func constraints with scan_en and test_mode free, as the repair does, at the slow
# and the fast corner, and write "corner endpoint slack" lines to HOLD_GAP_OUT: each corner's worst
# slack (endpoint "worst"), then every endpoint within 0.3 ns. tools/hold_gap.py compares two such files.
source flow/settings.tcl
set stage $::env(HOLD_GAP_STAGE)
# HOLD_GAP_CORNERS overrides the corners of the session; one corner at a time is how sign-off reads them
if {[info exists ::env(HOLD_GAP_CORNERS)]} {
    set analysis_corners $::env(HOLD_GAP_CORNERS)
}
source flow/load.tcl
if {$stage eq "estimate"} {
    read_db $build_dir/5_grt.odb
} elseif {$stage eq "extracted"} {
    read_db $build_dir/6_fill.odb
} else {
    error "hold_gap: HOLD_GAP_STAGE must be estimate or extracted, not $stage"
}
set ::clock_tree_built 1
# HOLD_GAP_MODE=shift reads the shift constraints in place of the func ones
set mode [expr {[info exists ::env(HOLD_GAP_MODE)] ? $::env(HOLD_GAP_MODE) : "func"}]
source flow/rc.tcl
# The port budgets of the constraints are set from the mean clock arrival when they are read, so the
# order follows each stage: the global route stage reads them before any parasitics, the ECO stage
# after the extracted ones.
# HOLD_GAP_BUDGETS=late reads them after the estimate in the estimate stage too.
set late_budgets [expr {[info exists ::env(HOLD_GAP_BUDGETS)] && $::env(HOLD_GAP_BUDGETS) eq "late"}]
if {$stage eq "estimate"} {
    if {!$late_budgets} {
        read_sdc $constraints_dir/$design.$mode.sdc
    }
    set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.2e-04
    estimate_parasitics -placement
    if {$late_budgets} {
        read_sdc $constraints_dir/$design.$mode.sdc
    }
} else {
    foreach corner $analysis_corners {
        set spef $build_dir/eco/6_fill_$corner.spef
        if {![file exists $spef]} {
            error "hold_gap: $spef not found (run make eco first)"
        }
        read_spef -corner $corner $spef
    }
    read_sdc $constraints_dir/$design.$mode.sdc
}
# HOLD_GAP_SCAN=held keeps the constraints' case analysis (scan_en and test_mode at 0), as sign-off's
# func mode has it
if {![info exists ::env(HOLD_GAP_SCAN)] || $::env(HOLD_GAP_SCAN) ne "held"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}

set output [open $::env(HOLD_GAP_OUT) w]
set count 0
foreach corner $analysis_corners {
    # the corner's worst hold slack, then every endpoint within 0.3 ns
    puts $output "$corner worst [format %.4f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]"
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.3] {
        puts $output "$corner [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
        incr count
    }
}
close $output
puts "hold_gap: $stage, $mode mode, $count endpoints of [join $analysis_corners {, }] written to $::env(HOLD_GAP_OUT)"
