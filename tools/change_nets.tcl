# Transition and capacitance of every net of a metal-only change, on an extracted database.
# CHANGE_DATABASE, CHANGE_SPEF and CHANGE_CORNER name the inputs, CHANGE_NETS the change's
# nets_changed.txt, and CHANGE_SDC the constraints.
source flow/settings.tcl
foreach name {CHANGE_DATABASE CHANGE_SPEF CHANGE_CORNER CHANGE_NETS CHANGE_SDC} {
    if {![info exists ::env($name)] || ($name ne "CHANGE_CORNER" && ![file exists $::env($name)])} {
        puts "change_nets: $name missing"
        exit 1
    }
}
set corner $::env(CHANGE_CORNER)
read_liberty $cell_lib($corner)
read_liberty $macro_lib
read_db $::env(CHANGE_DATABASE)
read_spef $::env(CHANGE_SPEF)
read_sdc $::env(CHANGE_SDC)

set rows {}
set source [open $::env(CHANGE_NETS)]
while {[gets $source line] >= 0} {
    set name [lindex $line 0]
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {[llength $net] != 1} {
        puts "change_nets: net $name not found"
        exit 1
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    lappend rows [list $name [llength [get_pins -quiet -of_objects $net]] $worst $worst_pin]
}
close $source

puts [format "%-40s %5s %9s  %s" net pins "slew ns" "at pin"]
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name pins slew pin
    puts [format "%-40s %5d %9.3f  %s" $name $pins $slew $pin]
}
