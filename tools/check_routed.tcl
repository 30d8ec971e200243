# Every net of a routed database that joins two or more pins has a routed wire.
# ROUTED_DATABASE names the database. With ROUTED_FAULT set, the wire of the first such net is
# removed first, as the planted fault of `make fault-unrouted`.
source flow/routed.tcl
if {![info exists ::env(ROUTED_DATABASE)] || ![file exists $::env(ROUTED_DATABASE)]} {
    puts "check_routed: no database given or found"
    puts "ROUTED FAIL"
    exit 1
}
read_db $::env(ROUTED_DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(ROUTED_FAULT)]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
                [llength [$net getITerms]] >= 2} {
            puts "check_routed: planted fault, wire of [$net getName] removed"
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
}
set nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr nets
    }
}
set unrouted [unrouted_nets $block]
puts "check_routed: $nets nets with two or more pins in $::env(ROUTED_DATABASE)"
foreach name $unrouted {
    puts "unrouted $name FAIL"
}
if {$nets == 0 || [llength $unrouted] > 0} {
    puts "check_routed: [llength $unrouted] nets without a routed wire"
    puts "ROUTED FAIL"
    exit 1
}
puts "ROUTED PASS"
