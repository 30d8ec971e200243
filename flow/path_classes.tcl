# classes of paths that have failed in some run, by their endpoints
set path_classes {
    "frame-buffer port 1 read" {u_fbuf/port1_couple*_reg/D}
    "frame-buffer port 0 read" {u_fbuf/port0_couple*_reg/D}
    "encoder to frame-buffer port 1" {u_fbuf/port1_address*_reg/D u_fbuf/port1_position*_reg/D u_fbuf/port1_select*_reg/D}
    "output stage" {u_output/sample_*_reg/D}
    "queue read" {u_queue/read_data*_reg/D}
    "queue to sequencer build start" {u_sequencer/build_grant_reg/D u_sequencer/next_build_reg/D u_sequencer/building_reg/D u_sequencer/desc_*_reg/D}
}

# worst setup slack of each class at one corner; a class without a timed path is an error
proc report_path_classes {file title corner} {
    global path_classes
    set out [open $file w]
    puts $out $title
    foreach {label patterns} $path_classes {
        set pins [get_pins -quiet $patterns]
        if {[llength $pins] == 0} {
            close $out
            error "path classes: no endpoint for $label"
        }
        set path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -scenes $corner]
        if {[llength $path] == 0} {
            close $out
            error "path classes: no path timed for $label"
        }
        puts $out [format "%-32s %8.3f  %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out
    puts [exec cat $file]
}
