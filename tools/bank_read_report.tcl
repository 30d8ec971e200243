# openroad -no_init -exit tools/bank_read_report.tcl: setup at the slow corner from every frame-buffer read pin
source flow/settings.tcl
set corner $slow_corner
set analysis_corners [list $corner]
source flow/load.tcl
read_db $build_dir/final.odb
set spef $build_dir/handoff/${design}_$corner.spef
if {![file exists $spef]} {
    puts "bank read report: $spef is missing, run make handoff first"
    exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.func.sdc

# worst path from each read pin of each frame bank
set report [open $report_dir/bank_read_setup.txt w]
puts $report [format "%-34s %-8s %10s  %s" bank port "slack ns" endpoint]
set pins 0
foreach bank {u_fbuf_a0 u_fbuf_a1 u_fbuf_b0 u_fbuf_b1} {
    foreach port {dout0 dout1} {
        set worst ""
        set worst_end ""
        for {set bit 0} {$bit < 32} {incr bit} {
            set pin [get_pins u_fbuf/$bank/u_macro/$port\[$bit\]]
            set path [find_timing_paths -from $pin -path_delay max -group_path_count 1]
            if {[llength $path] == 0} {
                continue
            }
            incr pins
            set slack [get_property [lindex $path 0] slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [get_property [lindex $path 0] endpoint]]
            }
        }
        if {$worst eq ""} {
            puts "bank read report: no timed path from u_fbuf/$bank/u_macro/$port"
            exit 1
        }
        puts $report [format "%-34s %-8s %10.3f  %s" u_fbuf/$bank/u_macro $port $worst $worst_end]
    }
}
puts $report "timed read pins: $pins"
close $report
puts [exec cat $report_dir/bank_read_setup.txt]
