# Nets that join two or more pins and have no routed wire. The detailed router reports rule
# violations, not opens: in run J (runs/11_empty_folder.rst) the net clknet_eco_port_0, made by the
# ECO stage's port-clock step before the incremental global route began, got no guide, was left
# without a wire, and only the sign-off's parasitics check found it.
proc unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}
