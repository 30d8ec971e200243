# Sourced by flow/place.tcl before the first legalization. The flops are left without dont_touch
# until flow/cts_repair.tcl, because a dont_touch flop stops the tree builder.

proc spare_um {value} {
    return [expr {round($value * $::dbu)}]
}

# row segments: y, x0, x1, orientation, name
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getName]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 [lsort -dictionary -index 4 $rows]]]
}

# sites that the legalizer will not free
proc spare_occupied {block} {
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            # keep the banks' pin gcells free
            lassign $::spare_macro_clearance clearance_x clearance_y
            set clearance_x [spare_um $clearance_x]
            set clearance_y [spare_um $clearance_y]
            set y [expr {max(0, (([$box yMin] - $clearance_y) / $::spare_row_dbu) * $::spare_row_dbu)}]
            for {} {$y < [$box yMax] + $clearance_y} {incr y $::spare_row_dbu} {
                dict lappend occupied $y [list [expr {[$box xMin] - $clearance_x}] [expr {[$box xMax] + $clearance_x}]]
            }
            continue
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_dbu} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
    return $occupied
}

proc spare_free {y x0 x1} {
    if {![dict exists $::spare_taken $y]} {
        return 1
    }
    foreach span [dict get $::spare_taken $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

proc spare_segment_at {x y} {
    return [spare_segment_in_row [expr {($y / $::spare_row_dbu) * $::spare_row_dbu}] $x]
}

proc spare_segment_in_row {y x} {
    if {![dict exists $::spare_row_segments $y]} {
        return {}
    }
    foreach segment [dict get $::spare_row_segments $y] {
        lassign $segment sy sx0 sx1
        if {$x >= $sx0 && $x < $sx1} {
            return $segment
        }
    }
    return {}
}

# cells laid from x on, a free site on each side, or {} where the segment ends first
proc spare_lay {segment x masters} {
    lassign $segment y x0 x1
    set site $::spare_site_dbu
    if {$x < $x0} {
        set x $x0
    }
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    set end [expr {min($x1, $x + $::spare_group_width * 3 / 2)}]
    set places {}
    foreach master $masters {
        set width [$master getWidth]
        while {1} {
            if {$x + $site + $width + $site > $end} {
                return {}
            }
            if {[spare_free $y $x [expr {$x + $site + $width + $site}]]} {
                break
            }
            incr x $site
        }
        lappend places [list [expr {$x + $site}] $master]
        set x [expr {$x + $site + $width}]
    }
    return $places
}

# two neighbouring rows for a group at (x, y)
proc spare_find {x y} {
    # a place that once failed fails again, since the taken sites only grow
    if {[info exists ::spare_failed($x,$y)]} {
        return {}
    }
    set found [spare_find_at $x $y]
    if {$found eq {}} {
        set ::spare_failed($x,$y) 1
    }
    return $found
}

proc spare_find_at {x y} {
    set first [spare_segment_at $x $y]
    if {$first eq {}} {
        return {}
    }
    set row_y [lindex $first 0]
    foreach other_y [list [expr {$row_y + $::spare_row_dbu}] [expr {$row_y - $::spare_row_dbu}]] {
        set second [spare_segment_in_row $other_y $x]
        if {$second eq {}} {
            continue
        }
        # middle first, then outwards
        set half [expr {$::spare_group_width / 2}]
        set low [expr {max([lindex $first 1], [lindex $second 1])}]
        set high [expr {min([lindex $first 2], [lindex $second 2]) - $::spare_group_width}]
        if {$high < $low} {
            continue
        }
        for {set shift 0} {$shift < [spare_um 40]} {incr shift [expr {4 * $::spare_site_dbu}]} {
            foreach start [lsort -unique [list [expr {$x - $half - $shift}] [expr {$x - $half + $shift}]]] {
                if {$start < $low || $start > $high} {
                    continue
                }
                set first_places [spare_lay $first $start $::spare_row_a]
                set second_places [spare_lay $second $start $::spare_row_b]
                if {$first_places ne {} && $second_places ne {}} {
                    return [list $first $first_places $second $second_places]
                }
            }
        }
    }
    return {}
}

# nearest place within a radius, on a 10 um grid
proc spare_find_near {x y radius} {
    set step [spare_um 10]
    set reach [expr {int($radius / 10)}]
    set offsets {}
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            if {abs($i) + abs($j) <= $reach} {
                lappend offsets [list [expr {abs($i) + abs($j)}] $i $j]
            }
        }
    }
    foreach offset [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $offsets]]] {
        lassign $offset length i j
        set found [spare_find [expr {$x + $i * $step}] [expr {$y + $j * $step}]]
        if {$found ne {}} {
            return $found
        }
    }
    return {}
}

proc spare_region {x} {
    return [expr {$x < $::spare_notch_x ? "west" : "east"}]
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# cells and tie nets of one group
proc spare_group {found} {
    lassign $found first first_places second second_places
    set all [concat $first_places $second_places]
    set xs {}
    foreach place $all {
        lappend xs [lindex $place 0]
    }
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set region [spare_region [expr {$center_x / double($::dbu)}]]
    set index [dict get $::spare_count $region]
    dict incr ::spare_count $region
    set prefix spare_${region}_$index
    set hi [odb::dbNet_create $::block ${prefix}_hi]
    set lo [odb::dbNet_create $::block ${prefix}_lo]
    set kinds [dict create]
    set tie NULL
    set cells {}
    foreach {segment places} [list $first $first_places $second $second_places] {
        lassign $segment y x0 x1 orient
        foreach place $places {
            lassign $place x master
            set kind [dict get $::spare_kind [$master getName]]
            set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict incr kinds $kind
            set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$count"}]
            set inst [odb::dbInst_create $::block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::spare_taken $y [list [expr {$x - $::spare_site_dbu}] [expr {$x + [$master getWidth] + $::spare_site_dbu}]]
            if {$kind eq "tie"} {
                set tie $inst
            } else {
                lappend cells $inst
            }
        }
    }
    spare_connect $tie HI $hi
    spare_connect $tie LO $lo
    foreach inst $cells {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            # resets inactive (high), every other input low
            spare_connect $inst [$mterm getName] [expr {[$mterm getName] eq "RESET_B" ? $hi : $lo}]
        }
    }
    set box_x0 [tcl::mathfunc::min {*}$xs]
    set box_y0 [expr {min([lindex $first 0], [lindex $second 0])}]
    lappend ::spare_groups [list $prefix $center_x [expr {$box_y0 + $::spare_row_dbu}] [concat [list $tie] $cells]]
    return $prefix
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_row_dbu [spare_um $row_height]
set spare_site_dbu [spare_um $site_width]

# group masters
set spare_kind [dict create]
set spare_row_a {}
set spare_row_b {}
foreach {kind cell count row} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no master $cell"
    }
    dict set spare_kind $cell $kind
    for {set i 0} {$i < $count} {incr i} {
        lappend spare_row_$row $master
    }
}
set spare_group_width 0
foreach master $spare_row_b {
    incr spare_group_width [expr {[$master getWidth] + $spare_site_dbu}]
}

set core [$block getCoreArea]
set spare_notch_x [expr {[$core xMax] / double($dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$core yMax]} {
        set spare_notch_x [expr {min($spare_notch_x, [$box xMax] / double($dbu))}]
    }
}
set spare_segments [spare_rows $block]
set spare_row_segments [dict create]
foreach segment $spare_segments {
    if {[lindex $segment 0] % $spare_row_dbu != 0} {
        error "spares: row [lindex $segment 4] is off the $row_height um row grid"
    }
    dict lappend spare_row_segments [lindex $segment 0] $segment
}
set spare_taken [spare_occupied $block]
set spare_groups {}
set spare_count [dict create west 0 east 0]
set spare_pitch_dbu [spare_um $spare_pitch]
set spare_limit_dbu [spare_um $spare_distance]
set spare_margin_dbu [spare_um $spare_margin]

# coverage of row points, every 10 um along the middle of each row
proc spare_mark {gx gy} {
    set step [spare_um 10]
    set first_row [expr {max(0, ($gy - $::spare_limit_dbu) / $::spare_row_dbu - 1)}]
    set last_row [expr {($gy + $::spare_limit_dbu) / $::spare_row_dbu + 1}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set dy [expr {abs($row * $::spare_row_dbu + $::spare_row_dbu / 2 - $gy)}]
        foreach {array reach} [list ::spare_reached $::spare_limit_dbu ::spare_covered [expr {$::spare_limit_dbu - $::spare_margin_dbu}]] {
            set rest [expr {$reach - $dy}]
            if {$rest < 0} {
                continue
            }
            set k0 [expr {int(ceil(($gx - $rest - $step / 2) / double($step)))}]
            set k1 [expr {int(floor(($gx + $rest - $step / 2) / double($step)))}]
            for {set k $k0} {$k <= $k1} {incr k} {
                set ${array}($k,$row) 1
            }
        }
    }
}

proc spare_add {found} {
    set prefix [spare_group $found]
    lassign [lindex $::spare_groups end] name gx gy
    spare_mark $gx $gy
    return $prefix
}

proc spare_near_group {x y distance} {
    foreach group $::spare_groups {
        lassign $group prefix gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $distance} {
            return 1
        }
    }
    return 0
}

array set spare_covered {}
array set spare_failed {}
array set spare_reached {}

# staggered lattice
# Every second point of a square grid, so that no point of open rows is farther than the pitch from
# a group. Points on a bank place nothing; the rows around the banks and along the core's edges are
# filled in the next step.
set lattice 0
set spare_lattice_reach 30.0
set x0 [expr {[$core xMin] + $spare_pitch_dbu / 2}]
set y0 [expr {[$core yMin] + $spare_pitch_dbu / 2}]
for {set j 0} {$y0 + $j * $spare_pitch_dbu < [$core yMax]} {incr j} {
    for {set i 0} {$x0 + $i * $spare_pitch_dbu < [$core xMax]} {incr i} {
        if {($i + $j) % 2} {
            continue
        }
        set x [expr {$x0 + $i * $spare_pitch_dbu}]
        set y [expr {$y0 + $j * $spare_pitch_dbu}]
        set found [spare_find_near $x $y $spare_lattice_reach]
        if {$found eq {}} {
            continue
        }
        set place [lindex $found 1 0 0]
        if {[spare_near_group $place [lindex $found 0 0] [expr {$spare_pitch_dbu / 2}]]} {
            continue
        }
        spare_add $found
        incr lattice
    }
}

# groups for the row points left uncovered
# A new group goes to the middle of the uncovered points around the first one, which mostly lie in
# one channel or along one bank edge, and to the point itself where that middle would not reach it.
proc spare_uncovered_middle {k row} {
    set reach [expr {$::spare_limit_dbu / [spare_um 10]}]
    set rows [expr {$::spare_limit_dbu / $::spare_row_dbu}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    for {set r [expr {max(0, $row - $rows)}]} {$r <= $row + $rows} {incr r} {
        if {![dict exists $::spare_row_segments [expr {$r * $::spare_row_dbu}]]} {
            continue
        }
        set dy [expr {abs($r - $row) * $::spare_row_dbu}]
        set rest [expr {($::spare_limit_dbu - $dy) / [spare_um 10]}]
        for {set i [expr {$k - $rest}]} {$i <= $k + $rest} {incr i} {
            if {[info exists ::spare_row_point($i,$r)] && ![info exists ::spare_covered($i,$r)]} {
                set sum_x [expr {$sum_x + $i}]
                set sum_y [expr {$sum_y + $r}]
                incr count
            }
        }
    }
    return [list [expr {round($sum_x / $count * [spare_um 10] + [spare_um 5])}] \
        [expr {round($sum_y / $count) * $::spare_row_dbu + $::spare_row_dbu / 2}]]
}

set added 0
set step [spare_um 10]
set unplaced {}
array set spare_row_point {}
foreach segment $spare_segments {
    lassign $segment y sx0 sx1
    set row [expr {$y / $spare_row_dbu}]
    for {set k [expr {int(ceil(($sx0 - $step / 2) / double($step)))}]} {$k * $step + $step / 2 < $sx1} {incr k} {
        set spare_row_point($k,$row) 1
    }
}
foreach segment $spare_segments {
    lassign $segment y sx0 sx1
    set row [expr {$y / $spare_row_dbu}]
    set py [expr {$y + $spare_row_dbu / 2}]
    for {set k [expr {int(ceil(($sx0 - $step / 2) / double($step)))}]} {$k * $step + $step / 2 < $sx1} {incr k} {
        if {[info exists spare_covered($k,$row)]} {
            continue
        }
        set x [expr {$k * $step + $step / 2}]
        lassign [spare_uncovered_middle $k $row] mx my
        set found [spare_find_near $mx $my [expr {$spare_distance / 4}]]
        if {$found ne {}} {
            set gx [lindex $found 1 0 0]
            set gy [lindex $found 0 0]
            if {abs($gx - $x) + abs($gy - $py) > $spare_limit_dbu - $spare_margin_dbu - $spare_group_width} {
                set found {}
            }
        }
        if {$found eq {}} {
            set found [spare_find_near $x $py [expr {$spare_distance / 2}]]
        }
        if {$found eq {}} {
            lappend unplaced [list $x $py]
            set spare_covered($k,$row) 1
            continue
        }
        spare_add $found
        incr added
    }
}

# coverage check
set far 0
foreach segment $spare_segments {
    lassign $segment y sx0 sx1
    set row [expr {$y / $spare_row_dbu}]
    for {set k [expr {int(ceil(($sx0 - $step / 2) / double($step)))}]} {$k * $step + $step / 2 < $sx1} {incr k} {
        if {![info exists spare_reached($k,$row)]} {
            if {$far < 20} {
                puts [format "spares: row point (%.1f, %.1f) um lies farther than %.0f um from every group" \
                    [expr {($k * $step + $step / 2) / double($dbu)}] [expr {($y + $spare_row_dbu / 2) / double($dbu)}] $spare_distance]
            }
            incr far
        }
    }
}
if {$far > 0} {
    foreach point [lrange $unplaced 0 19] {
        puts [format "spares: no place for a group near (%.1f, %.1f) um" {*}[lmap v $point {expr {$v / double($dbu)}}]]
    }
    error "spares: $far row points lie farther than $spare_distance um from every spare group"
}

# supplies first, since global_connect skips dont_touch cells
global_connect

# out of the repairs and resizes
set spare_flops {}
foreach group $spare_groups {
    lassign $group prefix gx gy insts
    foreach inst $insts {
        if {[[$inst getMaster] isSequential]} {
            lappend spare_flops $inst
        } else {
            $inst setDoNotTouch 1
        }
    }
    [$block findNet ${prefix}_hi] setDoNotTouch 1
    [$block findNet ${prefix}_lo] setDoNotTouch 1
}

set spare_area 0.0
set spare_cells 0
foreach group $spare_groups {
    foreach inst [lindex $group 3] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr spare_cells
    }
}
puts [format "spares: %d groups (%d on the lattice of %.0f um, %d added for the %.0f um distance; west %d, east %d), %d cells, %.1f um2" \
    [llength $spare_groups] $lattice $spare_pitch $added $spare_distance [dict get $spare_count west] [dict get $spare_count east] \
    $spare_cells $spare_area]
