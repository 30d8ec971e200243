# Spare groups of a placed or routed database, against the spare settings of flow/settings.tcl
# (specification, section "Spare cells"). SPARE_DATABASE names the database, SPARE_MAP the group map
# to write, with the cell list beside it as NAME_cells.csv, and SPARE_USED a list of the spares that
# a change uses, one instance name a line.
source flow/settings.tcl

proc fail {message} {
    puts "spare_check: $message"
    puts "SPARES FAIL"
    exit 1
}

proc item {name passed detail} {
    lappend ::items [format "%-10s  %-4s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        set ::failed 1
    }
}

proc summary {problems} {
    set shown [join [lrange $problems 0 3] "; "]
    if {[llength $problems] > 4} {
        append shown "; [expr {[llength $problems] - 4}] more"
    }
    return "[llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]: $shown"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Manhattan distances from a point to the nearest and farthest points of a box
proc near_distance {x y x0 y0 x1 y1} {
    return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc far_distance {x y x0 y0 x1 y1} {
    return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}

set database [expr {[info exists ::env(SPARE_DATABASE)] ? $::env(SPARE_DATABASE) : "$build_dir/final.odb"}]
if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flops are dont_touch only from the clock tree on (flow/cts_repair.tcl), so an earlier
# database is read with SPARE_AFTER_TREE=0.
set after_tree [expr {![info exists ::env(SPARE_AFTER_TREE)] || $::env(SPARE_AFTER_TREE) ne "0"}]
set items {}
set failed 0

# group mix
set mix [dict create]
foreach {kind cell count row} $spare_mix {
    dict set mix $kind [list $cell $count]
}
lassign $tie_cell tie_master tie_high tie_low
if {![dict exists $mix tie] || [dict get $mix tie] ne [list $tie_master 1]} {
    fail "spare_mix has no single tie cell $tie_master of kind tie"
}

# list of used spares
set used [dict create]
set used_problems {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_list $::env(SPARE_USED)
    if {![file isfile $used_list] || [catch {open $used_list} handle]} {
        fail "cannot read the list of used spares $used_list"
    }
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![string match spare_* $line] || [$block findInst $line] eq "NULL"} {
            lappend used_problems "$line is no spare_* instance"
            continue
        }
        dict set used $line 1
    }
    close $handle
}

# Planted faults (SPARE_FAULT), in memory only. The tie fault leaves an input of an unused nand2 open
# (spare_west_0_nand2_0, or the first by name when that one is listed as used), which the ties item
# reports. The unlisted fault drops the first name from the list of used spares, so the ties or
# outputs item reports that spare. Without a list it first uses spare_west_0_nand2_0 in memory, its
# output on a new net. The group fault deletes spare_east_0, which the groups item reports as a gap
# in the east numbering; coverage may still hold there, as neighbouring groups overlap.
if {[info exists ::env(SPARE_FAULT)]} {
    switch -- $::env(SPARE_FAULT) {
        tie {
            set victim spare_west_0_nand2_0
            if {[dict exists $used $victim]} {
                set unused_nands {}
                foreach inst [$block getInsts] {
                    if {[regexp {^spare_\w+_nand2_\d+$} [$inst getName]] && ![dict exists $used [$inst getName]]} {
                        lappend unused_nands [$inst getName]
                    }
                }
                set victim [lindex [lsort -dictionary $unused_nands] 0]
            }
            set inst [expr {$victim eq "" ? "NULL" : [$block findInst $victim]}]
            if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
                fail "planted fault: no unused nand2 spare with an input A"
            }
            # dont_touch on the cell and its net forbids the change, so it is lifted around it
            set net [[$inst findITerm A] getNet]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            [$inst findITerm A] disconnect
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            puts "spare_check: planted fault, $victim/A disconnected"
        }
        unlisted {
            if {[dict size $used] > 0} {
                set victim [lindex [dict keys $used] 0]
                dict unset used $victim
                puts "spare_check: planted fault, $victim dropped from the list of used spares"
            } else {
                set inst [$block findInst spare_west_0_nand2_0]
                if {$inst eq "NULL" || [$inst findITerm Y] eq "NULL"} {
                    fail "planted fault: no spare_west_0_nand2_0/Y"
                }
                set net [odb::dbNet_create $block spare_fault_unlisted]
                $inst setDoNotTouch 0
                [$inst findITerm Y] connect $net
                $inst setDoNotTouch 1
                puts "spare_check: planted fault, spare_west_0_nand2_0 used unlisted, Y on the new net spare_fault_unlisted"
            }
        }
        group {
            set victims {}
            foreach inst [$block getInsts] {
                if {[string match spare_east_0_* [$inst getName]]} {
                    lappend victims $inst
                }
            }
            if {[llength $victims] == 0} {
                fail "planted fault: no cells of spare_east_0"
            }
            foreach name {spare_east_0_hi spare_east_0_lo} {
                if {[$block findNet $name] ne "NULL"} {
                    [$block findNet $name] setDoNotTouch 0
                }
            }
            foreach inst $victims {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
            puts "spare_check: planted fault, [llength $victims] cells of spare_east_0 deleted"
        }
        default {
            fail "unknown planted fault $::env(SPARE_FAULT)"
        }
    }
}

# Every instance is sorted once: spares by group, other placed standard cells by whether they
# count toward the placed area and the coverage.
set physical {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$}
set uncovered {^sky130_(fd|ef)_sc_hd__diode_\d+$}
set strays {}
set groups [dict create]
set logic_area 0.0
set cells {}
set instances 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {![info exists class($master)]} {
        set name [$master getName]
        set area($master) [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock] || ![string match CORE* [$master getType]] || [regexp $physical $name]} {
            set class($master) other
        } elseif {[regexp $uncovered $name]} {
            set class($master) area
        } else {
            set class($master) logic
        }
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(west|east)_(0|[1-9][0-9]*)_(.+)$} $name -> region number rest]} {
            lappend strays $name
            continue
        }
        if {$rest eq "tie"} {
            set kind tie
            set index 0
        } elseif {![regexp {^(\w+)_(0|[1-9][0-9]*)$} $rest -> kind index] || $kind eq "tie"} {
            lappend strays $name
            continue
        }
        dict lappend groups spare_${region}_$number [list $inst $kind $index]
        continue
    }
    if {$class($master) eq "other" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set logic_area [expr {$logic_area + $area($master)}]
    if {$class($master) eq "logic"} {
        set box [$inst getBBox]
        lappend cells [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set names [lsort -dictionary [dict keys $groups]]
puts "spare_check: $database, $instances instances, [llength $names] spare groups"

# groups
set problems {}
foreach name $names {
    set found [dict create]
    foreach member [dict get $groups $name] {
        lassign $member inst kind index
        set cell [[$inst getMaster] getName]
        if {![dict exists $mix $kind]} {
            lappend problems "[$inst getName] is of no kind in spare_mix"
        } elseif {$cell ne [lindex [dict get $mix $kind] 0]} {
            lappend problems "[$inst getName] is $cell"
        }
        dict lappend found $kind $index
    }
    dict for {kind entry} $mix {
        lassign $entry cell count
        set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
        set expected {}
        for {set index 0} {$index < $count} {incr index} {
            lappend expected $index
        }
        if {$indices ne $expected} {
            lappend problems "$name has [llength $indices] of $count $kind"
        }
    }
}
foreach name $strays {
    lappend problems "$name is named outside every group"
}
foreach region {west east} {
    set numbers [lsort -integer [lmap name $names {
        if {![regexp "^spare_${region}_(\\d+)$" $name -> number]} continue
        set number
    }]]
    set region_groups($region) [llength $numbers]
    if {$region_groups($region) == 0} {
        lappend problems "no $region group"
        continue
    }
    for {set number 0} {$number < [lindex $numbers end]} {incr number} {
        if {$number ni $numbers} {
            lappend problems "spare_${region}_$number missing (numbers run to [lindex $numbers end])"
        }
    }
}
foreach net [$block getNets] {
    if {[regexp {^(spare_\w+)_(hi|lo)$} [$net getName] -> name] && ![dict exists $groups $name]} {
        lappend problems "tie net [$net getName] has no group"
    }
}
set group_size 0
dict for {kind entry} $mix {
    incr group_size [lindex $entry 1]
}
item groups [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [summary $problems] :
    "[llength $names] groups (west $region_groups(west), east $region_groups(east)), each of $group_size cells as in spare_mix, one of them the tie cell"}]

# placement and dont_touch
set fixed_problems {}
set touch_problems {}
set spares 0
set flops 0
foreach name $names {
    foreach member [dict get $groups $name] {
        set inst [lindex $member 0]
        incr spares
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend fixed_problems "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[[$inst getMaster] isSequential]} {
            incr flops
            if {!$after_tree} {
                continue
            }
        }
        if {![$inst isDoNotTouch]} {
            lappend touch_problems "[$inst getName] is not dont_touch"
        }
    }
    foreach suffix {hi lo} {
        set net [$block findNet ${name}_$suffix]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            lappend touch_problems "${name}_$suffix is not dont_touch"
        }
    }
}
item placement [expr {[llength $fixed_problems] == 0}] [expr {[llength $fixed_problems] ? [summary $fixed_problems] :
    "$spares spare cells FIRM"}]
item dont_touch [expr {[llength $touch_problems] == 0}] [expr {[llength $touch_problems] ? [summary $touch_problems] :
    ($after_tree ? "$spares spare cells and their tie nets dont_touch" :
     "[expr {$spares - $flops}] spare cells and their tie nets dont_touch, $flops flops not checked before the clock tree")}]

# spares in use
set used_cells 0
set used_ties 0
foreach name $names {
    foreach member [dict get $groups $name] {
        lassign $member inst kind
        if {![dict exists $used [$inst getName]]} {
            continue
        }
        incr used_cells
        if {$kind eq "tie"} {
            incr used_ties
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend used_problems "[$inst getName]/[$mterm getName] is open"
                continue
            }
            set driven [expr {[$net getSigType] in {POWER GROUND}}]
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
                    set driven 1
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] in {INPUT INOUT}} {
                    set driven 1
                }
            }
            if {!$driven} {
                lappend used_problems "[$inst getName]/[$mterm getName] on [$net getName], which nothing drives"
            }
        }
    }
}
if {[info exists used_list]} {
    set ties_in_use "$used_ties [expr {$used_ties == 1 ? "tie cell" : "tie cells"}]"
    set used_detail "$used_cells spares in use as listed in $used_list ($ties_in_use among them), every input on a driven net"
} else {
    set used_detail "no list of used spares (SPARE_USED), every spare judged as unused"
}
item used [expr {[llength $used_problems] == 0}] [expr {[llength $used_problems] ? [summary $used_problems] : $used_detail}]

# Tie nets and open outputs, of the unused spares. The nets of a listed tie cell may also reach the
# pins of used spares.
set tie_problems {}
set output_problems {}
set inputs 0
set outputs 0
set unused_cells 0
foreach name $names {
    set tie NULL
    foreach member [dict get $groups $name] {
        if {[lindex $member 1] eq "tie"} {
            set tie [lindex $member 0]
        }
    }
    set loads [dict create hi 0 lo 0]
    foreach member [dict get $groups $name] {
        lassign $member inst kind
        if {$kind eq "tie" || [dict exists $used [$inst getName]]} {
            continue
        }
        incr unused_cells
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[$mterm getIoType] eq "INPUT"} {
                incr inputs
                set side [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
                dict incr loads $side
                if {$net_name ne "${name}_$side"} {
                    lappend tie_problems "[$inst getName]/$pin on $net_name, not ${name}_$side"
                }
            } else {
                incr outputs
                if {$net ne "NULL"} {
                    lappend output_problems "[$inst getName]/$pin on $net_name"
                }
            }
        }
    }
    foreach side {hi lo} pin [list $tie_high $tie_low] {
        set net [$block findNet ${name}_$side]
        if {$net eq "NULL"} {
            lappend tie_problems "no net ${name}_$side"
            continue
        }
        set driven 0
        set members 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {$tie ne "NULL" && $inst_name eq [$tie getName] && $pin_name eq $pin} {
                set driven 1
            } elseif {[dict exists $used $inst_name] && $inst_name ne "${name}_tie"} {
                if {![dict exists $used ${name}_tie]} {
                    lappend tie_problems "${name}_$side reaches $inst_name/$pin_name in use, but ${name}_tie is not listed"
                }
            } elseif {[string match ${name}_* $inst_name]} {
                incr members
            } else {
                lappend tie_problems "${name}_$side also reaches $inst_name/$pin_name"
            }
        }
        if {!$driven} {
            lappend tie_problems "${name}_$side is not driven by ${name}_tie/$pin"
        }
        if {$members != [dict get $loads $side]} {
            lappend tie_problems "${name}_$side has $members loads in the group, [dict get $loads $side] inputs expected"
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend tie_problems "${name}_$side reaches a port"
        }
    }
}
item ties [expr {[llength $tie_problems] == 0 && $inputs > 0}] [expr {[llength $tie_problems] ? [summary $tie_problems] :
    "$inputs inputs on their own group's tie nets (RESET_B on hi, every other on lo), each net driven by its own tie cell alone"}]
item outputs [expr {[llength $output_problems] == 0 && $outputs > 0}] [expr {[llength $output_problems] ? [summary $output_problems] :
    "$outputs outputs of the $unused_cells spare cells besides the ties, none on a net"}]

# group centres, from the bounding box of each group's cells
set centres {}
foreach name $names {
    set xs {}
    set ys {}
    foreach member [dict get $groups $name] {
        set box [[lindex $member 0] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    dict set centre $name [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    lappend centres [list $name {*}[dict get $centre $name]]
}

# Coverage. Cells are taken by 50 um bucket. A bucket's candidates are the groups whose nearest
# distance to the bucket is within the smallest farthest distance of any group, so that the nearest
# group of every cell in the bucket is among them.
set limit [expr {($spare_distance + 5.0) * $dbu}]
set bucket [expr {50 * $dbu}]
if {[llength $cells] == 0 || [llength $centres] == 0} {
    item coverage 0 "[llength $cells] placed logic cells and [llength $centres] groups, nothing to measure"
} else {
    set worst -1
    set beyond 0
    foreach cell $cells {
        lassign $cell name x y
        set key [expr {int($x) / $bucket}],[expr {int($y) / $bucket}]
        if {![info exists candidates($key)]} {
            lassign [split $key ,] i j
            set bx0 [expr {$i * $bucket}]
            set by0 [expr {$j * $bucket}]
            set bx1 [expr {$bx0 + $bucket}]
            set by1 [expr {$by0 + $bucket}]
            set upper inf
            foreach group $centres {
                lassign $group group_name gx gy
                set upper [expr {min($upper, [far_distance $gx $gy $bx0 $by0 $bx1 $by1])}]
            }
            set candidates($key) {}
            foreach group $centres {
                lassign $group group_name gx gy
                if {[near_distance $gx $gy $bx0 $by0 $bx1 $by1] <= $upper} {
                    lappend candidates($key) $group
                }
            }
        }
        set best inf
        foreach group $candidates($key) {
            lassign $group group_name gx gy
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance < $best} {
                set best $distance
                set nearest $group_name
            }
        }
        if {$best > $limit} {
            incr beyond
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [string map {\\ ""} $name]
            set worst_group $nearest
        }
    }
    item coverage [expr {$beyond == 0}] [format "%d placed logic cells, %d farther than %.0f um from every group centre, worst %s at %.1f um from %s" \
        [llength $cells] $beyond [expr {$spare_distance + 5.0}] $worst_cell [expr {$worst / $dbu}] $worst_group]
}

# totals
set kinds [dict create]
foreach region {west east} {
    set region_cells($region) 0
    set region_area($region) 0.0
}
set group_rows {}
set cell_rows {}
foreach name $names {
    regexp {^spare_(west|east)_} $name -> region
    set group_area 0.0
    foreach member [dict get $groups $name] {
        lassign $member inst kind
        set master [$inst getMaster]
        set group_area [expr {$group_area + $area($master)}]
        dict incr kinds $kind
        set location [$inst getLocation]
        lappend cell_rows [list [$inst getName] $name $kind [$master getName] \
            [um [lindex $location 0]] [um [lindex $location 1]] [$inst getOrient]]
    }
    incr region_cells($region) [llength [dict get $groups $name]]
    set region_area($region) [expr {$region_area($region) + $group_area}]
    lassign [dict get $centre $name] gx gy
    lappend group_rows [join [list $name $region [um $gx] [um $gy] [llength [dict get $groups $name]] [format %.4f $group_area]] ,]
}
puts [format "%-8s %7s %7s %12s" region groups cells area_um2]
foreach region {west east} {
    puts [format "%-8s %7d %7d %12.1f" $region $region_groups($region) $region_cells($region) $region_area($region)]
}
set spare_area [expr {$region_area(west) + $region_area(east)}]
puts [format "%-8s %7d %7d %12.1f" total [llength $names] [expr {$region_cells(west) + $region_cells(east)}] $spare_area]
puts ""
puts [format "%-8s %-28s %7s" kind master cells]
dict for {kind entry} $mix {
    puts [format "%-8s %-28s %7d" $kind [lindex $entry 0] [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts ""
puts [format "spare area %.1f um2, %.2f%% of the placed standard-cell area of %.1f um2 (without spares, fill, taps and decaps)" \
    $spare_area [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}] $logic_area]
puts ""

# maps
if {[info exists ::env(SPARE_MAP)]} {
    set path $::env(SPARE_MAP)
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts $handle "group,region,x_um,y_um,cells,area_um2"
    puts $handle [join $group_rows \n]
    close $handle
    set handle [open [file rootname $path]_cells.csv w]
    puts $handle "instance,group,kind,master,x_um,y_um,orient"
    foreach row [lsort -dictionary -index 0 $cell_rows] {
        puts $handle [join $row ,]
    }
    close $handle
    puts "spare_check: map $path and [file rootname $path]_cells.csv"
}

foreach line $items {
    puts $line
}
if {$failed} {
    puts "SPARES FAIL"
    exit 1
}
puts "SPARES PASS"
