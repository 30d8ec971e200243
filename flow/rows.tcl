# Rows and banks of the block, for cells that the flow places itself: the clock repeaters and
# chains of the tree stage and the detour buffers of the ECO stage. row_geometry fills macro_boxes and row_boxes
# from the open block, in database units.
proc row_geometry {} {
    set block [ord::get_db_block]
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ::row_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# whether a point lies on a row and at least 10 um from every bank
proc on_rows {x y} {
    set clear [ord::microns_to_dbu 10]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clear && $x < $x1 + $clear && $y > $y0 - $clear && $y < $y1 + $clear} {
            return 0
        }
    }
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# the nearest such point, searched in rings of 10 um out to 300 um
proc nearest_on_rows {x y} {
    if {[on_rows $x $y]} {
        return [list $x $y]
    }
    set unit [ord::microns_to_dbu 10]
    for {set ring 1} {$ring <= 30} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $unit}]
                set py [expr {$y + $dy * $unit}]
                if {[on_rows $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "rows: no row within 300 um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# the point at a share of the way along the L, horizontal leg first (xy) or vertical leg first (yx)
proc l_point {x0 y0 x1 y1 order share} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set way [expr {$share * (abs($dx) + abs($dy))}]
    if {$order eq "xy"} {
        if {$way <= abs($dx)} {
            return [list [expr {round($x0 + ($dx < 0 ? -$way : $way))}] $y0]
        }
        set rest [expr {$way - abs($dx)}]
        return [list $x1 [expr {round($y0 + ($dy < 0 ? -$rest : $rest))}]]
    }
    if {$way <= abs($dy)} {
        return [list $x0 [expr {round($y0 + ($dy < 0 ? -$way : $way))}]]
    }
    set rest [expr {$way - abs($dy)}]
    return [list [expr {round($x0 + ($dx < 0 ? -$rest : $rest))}] $y1]
}
# points at the given shares of the way along an L from (x0, y0) to (x1, y1): the leg order whose
# points all lie on rows, else the horizontal leg first with each point moved to rows
proc l_path_points {x0 y0 x1 y1 shares} {
    set first {}
    foreach order {xy yx} {
        set candidate {}
        set fits 1
        foreach share $shares {
            set point [l_point $x0 $y0 $x1 $y1 $order $share]
            if {![on_rows {*}$point]} {
                set fits 0
            }
            lappend candidate $point
        }
        if {$fits} {
            return $candidate
        }
        if {$first eq ""} {
            set first $candidate
        }
    }
    return [lmap point $first {nearest_on_rows {*}$point}]
}
