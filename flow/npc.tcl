# Abutting cell pairs that break the kit's npc.2 rule, from the table of tools/npc_edges.py
# (sourced before this file). npc_pairs returns the right-hand cell of each such pair, or the left-hand one where the right-hand cell is fixed.
proc npc_pairs {} {
    global npc_left npc_right npc_bad npc_unknown
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        if {[lsearch -exact $npc_unknown [$master getName]] >= 0} {
            error "npc: [$inst getName] uses [$master getName], whose NPC edges are unknown"
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set found {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 1} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells [expr {$i - 1}]] x0 x1 left
            lassign [lindex $cells $i] y0 y1 right
            if {$x1 != $y0} {
                continue
            }
            set left_key [[$left getMaster] getName],[$left getOrient]
            set right_key [[$right getMaster] getName],[$right getOrient]
            if {![info exists npc_right($left_key)] || ![info exists npc_left($right_key)]} {
                continue
            }
            if {[info exists npc_bad($npc_right($left_key),$npc_left($right_key))]} {
                # a fixed cell (a spare or a tap) stays, and its neighbour moves
                lappend found [expr {[$right getPlacementStatus] eq "FIRM" ? $left : $right}]
            }
        }
    }
    return $found
}
