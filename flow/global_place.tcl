source flow/settings.tcl
source flow/load.tcl
read_db $build_dir/2_pdn.odb
read_sdc $constraints_dir/$design.func.sdc
source flow/rc.tcl
source flow/scan.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}
# 10th to 90th percentile of the cell positions of the large units
proc unit_spread {label} {
    set xs [dict create]
    set ys [dict create]
    foreach inst [$::block getInsts] {
        set unit [lindex [split [plain_name $inst] /] 0]
        if {$unit ni {u_interpolator u_mapper u_output u_registers u_queue u_sequencer u_builder u_encoder u_fbuf u_ingress u_ring}} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend xs $unit [expr {$x / double($::dbu)}]
        dict lappend ys $unit [expr {$y / double($::dbu)}]
    }
    foreach unit [lsort [dict keys $xs]] {
        set x [lsort -real [dict get $xs $unit]]
        set y [lsort -real [dict get $ys $unit]]
        set n [llength $x]
        set lo [expr {$n / 10}]
        set hi [expr {$n * 9 / 10}]
        puts [format "place: %s %-16s %6d cells x %6.0f..%6.0f y %6.0f..%6.0f" $label $unit $n \
            [lindex $x $lo] [lindex $x $hi] [lindex $y $lo] [lindex $y $hi]]
    }
}

# scan flops
puts "scan: [replace_flops] flops replaced by their scan twins"
global_connect

# spacing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $placement_padding -right $placement_padding

# The interpolator's adder trees and the coefficient registers, with a gated clock for every
# staging word, are the densest logic (the coefficient block held most of the 94 gcells over
# capacity in the first global route), so their cells are padded to the lower target density.
foreach unit {u_interpolator u_registers} {
    set width 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $unit/* [plain_name $inst]]} {
            incr width [[$inst getMaster] getWidth]
            incr count
        }
    }
    if {$count > 0} {
        set mean_sites [expr {double($width) / $count / [ord::microns_to_dbu $site_width]}]
        set padding [expr {max(1, round($mean_sites * ($place_density / $interpolator_density - 1) / 2))}]
        set_placement_padding -instances [get_cells $unit/*] -left $padding -right $padding
        puts "place: $count $unit cells of [format %.1f $mean_sites] sites padded by $padding sites"
    }
}

# The working coefficient set (288 registers of the register block) feeds every tap of the
# interpolator. Placed freely, the interpolator lay stretched 1.3 mm along the congested channel
# between the bank groups, from these registers near the register block in the west to the sample
# pins at the notch's inner corner. The registers are therefore held, for global placement only, in
# a grid in the east arm under the notch, so that the interpolator gathers between them and the
# corner. The legalizer and every later stage may move them again.
set east_x0 0
foreach bank {a0 a1 b0 b1} {
    set box [[sta::sta_to_db_inst [get_cells u_fbuf/u_fbuf_$bank/u_macro]] getBBox]
    set east_x0 [expr {max($east_x0, [$box xMax] / double($dbu) + $macro_channel)}]
}
set east_x1 0.0
set east_y1 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] / double($dbu) > $east_x0} {
        set east_x1 [expr {max($east_x1, [$box xMax] / double($dbu))}]
        set east_y1 [expr {max($east_y1, [$box yMax] / double($dbu))}]
    }
}
# 45 um in from the arm's west side, 40 um from the core's east edge, 100 to 340 um under the notch
set coefficient_box [list [expr {$east_x0 + 45}] [expr {$east_y1 - 340}] [expr {$east_x1 - 40}] [expr {$east_y1 - 100}]]
set coefficient_cells [lsort -dictionary [lmap cell [get_cells u_registers/coefficients*_reg] {get_full_name $cell}]]
if {[llength $coefficient_cells] != 288} {
    error "place: [llength $coefficient_cells] working coefficient registers found, 288 expected"
}
lassign $coefficient_box box_x0 box_y0 box_x1 box_y1
set columns 24
set rows [expr {[llength $coefficient_cells] / $columns}]
set held {}
set index 0
foreach name $coefficient_cells {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [um [expr {$box_x0 + ($box_x1 - $box_x0) * ($column + 0.5) / $columns}]] \
        [um [expr {$box_y0 + ($box_y1 - $box_y0) * ($row + 0.5) / $rows}]]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
}
puts "place: [llength $held] working coefficient registers held in ($coefficient_box) um for global placement"

# The ring node lies in the east arm, beside the register block, but its pins are on the west part of
# the south edge (architecture, pin plan). Its port registers, the first stage of every ring input and
# the register of every ring output, are held above their own pins for global placement, so that the
# ports' wires are short and the node's internal paths (a 50 ns clock) take the distance. The legalizer
# and every later stage may move them again.
set ring_held 0
foreach {port register} {ring_in_data stage1_data ring_in_frame stage1_frame ring_out_data ring_out_data ring_out_frame ring_out_frame} {
    set names {}
    foreach term [$block getBTerms] {
        if {[$term getName] eq $port || [string match "$port\\\[*" [$term getName]]} {
            lappend names [$term getName]
        }
    }
    foreach bterm [lsort -dictionary $names] {
        set bit [expr {[regexp {\[(\d+)\]$} $bterm -> index] ? "\[$index\]" : ""}]
        set cell [get_cells -quiet "u_ring/$register${bit}_reg"]
        if {[llength $cell] != 1} {
            error "place: no port register u_ring/$register${bit}_reg for $bterm"
        }
        set inst [sta::sta_to_db_inst $cell]
        set term [$block findBTerm $bterm]
        set on_port 0
        foreach iterm [[$term getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                set on_port 1
            }
        }
        if {!$on_port} {
            error "place: u_ring/$register${bit}_reg is not on the net of port $bterm"
        }
        set box [$term getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + [um 8]}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr ring_held
    }
}
if {$ring_held != 18} {
    error "place: $ring_held ring port registers found, 18 expected"
}
puts "place: $ring_held ring port registers held above their pins for global placement"

# Each queue bank is read on the falling edge, and its word register (the queue's read return)
# takes the data at the next rising edge, half a period later. Placed freely, the 128 word
# registers were scattered over the die: in the release run those of bank 0 lay up to 2 mm from
# its read pins, behind 13 repeaters, and missed setup by 0.527 ns. Each bank's 32 registers and
# their clock gate are therefore put in a strip of their own beside the bank's read pins, held
# there at fixed spots during global placement and by a region for the legalizer afterwards.
set strip_gap 5.0
set strip_depth 25.0
set word_strips {}
foreach bank {0 1 2 3} {
    set macro [sta::sta_to_db_inst [get_cells u_queue/u_queue$bank/u_macro]]
    set box [$macro getBBox]
    set pins [get_pins u_queue/u_queue$bank/u_macro/dout1*]
    # Each register sits above or below its own read pin: the registers are taken in the order of
    # their pins along the bank's edge, and the strip is filled column by column. The handles' own
    # strings hold memory addresses, whose order changed from run to run.
    set keyed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
            lappend keyed [list $pin_x [$inst getName] $inst]
        }
    }
    set cells [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $entry 2}]
    if {[llength $cells] != 32} {
        error "place: [llength $cells] cells on the read pins of queue bank $bank, 32 word registers expected"
    }
    set gates {}
    foreach iterm [[[[lindex $cells 0] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend gates [$iterm getInst]
        }
    }
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            error "place: [plain_name $inst] on the read pins of queue bank $bank is not a register"
        }
    }
    if {[llength $gates] != 1 || ![string match *dlclkp* [[[lindex $gates 0] getMaster] getName]]} {
        error "place: the word registers of queue bank $bank are not clocked by one clock gate"
    }
    lappend cells [lindex $gates 0]
    set pin_x {}
    set pin_y {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend pin_x $x
        lappend pin_y $y
    }
    set x0 [expr {[tcl::mathfunc::min {*}$pin_x] - [um 10]}]
    set x1 [expr {[tcl::mathfunc::max {*}$pin_x] + [um 10]}]
    set mean_y [expr {([tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / 2}]
    if {abs($mean_y - [$box yMax]) < abs($mean_y - [$box yMin])} {
        set y0 [expr {[$box yMax] + [um $strip_gap]}]
        set y1 [expr {$y0 + [um $strip_depth]}]
    } else {
        set y1 [expr {[$box yMin] - [um $strip_gap]}]
        set y0 [expr {$y1 - [um $strip_depth]}]
    }
    set columns 11
    set index 0
    foreach inst $cells {
        set column [expr {$index / 3}]
        set row [expr {$index % 3}]
        $inst setLocation [expr {round($x0 + ($x1 - $x0) * ($column + 0.5) / $columns)}] \
            [expr {round($y0 + ($y1 - $y0) * ($row + 0.5) / 3)}]
        $inst setPlacementStatus FIRM
        incr index
    }
    lappend word_strips [list $bank $x0 $y0 $x1 $y1 $cells]
    puts "place: queue bank $bank: 32 word registers and their clock gate held in ([format %.1f [expr {$x0 / double($dbu)}]] [format %.1f [expr {$y0 / double($dbu)}]] [format %.1f [expr {$x1 / double($dbu)}]] [format %.1f [expr {$y1 / double($dbu)}]]) um"
}

# global placement
global_placement -timing_driven -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}
unit_spread "after global placement"
foreach strip $word_strips {
    lassign $strip bank x0 y0 x1 y1 cells
    set region [odb::dbRegion_create $block queue_word_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region queue_word_$bank]
    foreach inst $cells {
        $inst setPlacementStatus PLACED
        $group addInst $inst
    }
}

# Each frame bank's read pins may drive only 27.56 fF, so the couple-select logic of every
# bank port goes into a strip of its own beside that port's read pins, held there by a region.
set pulled 0
foreach bank {a0 a1 b0 b1} {
    set macro [sta::sta_to_db_inst [get_cells u_fbuf/u_fbuf_$bank/u_macro]]
    set box [$macro getBBox]
    set bank_index [lsearch {a0 a1 b0 b1} $bank]
    foreach port {0 1} {
        set pins [get_pins u_fbuf/u_fbuf_$bank/u_macro/dout$port*]
        set cells [get_fanout -from $pins -flat -only_cells]
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend cells [get_cells "u_fbuf/port${port}_position_e0\[[expr {$bank_index * 4 + $bit}]\]_reg"]
        }
        set pin_x {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            lappend pin_x $x
        }
        set x0 [tcl::mathfunc::min {*}$pin_x]
        set x1 [tcl::mathfunc::max {*}$pin_x]
        if {$port == 0} {
            set y1 [expr {[$box yMin] - [um $strip_gap]}]
            set y0 [expr {$y1 - [um $strip_depth]}]
        } else {
            set y0 [expr {[$box yMax] + [um $strip_gap]}]
            set y1 [expr {$y0 + [um $strip_depth]}]
        }
        set region [odb::dbRegion_create $block read_${bank}_$port]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {$x0 - [um 10]}] $y0 [expr {$x1 + [um 10]}] $y1
        set group [odb::dbGroup_create $region read_${bank}_$port]
        set step [expr {($x1 - $x0) / max(1, [llength $cells] - 1)}]
        set index 0
        foreach cell [lsort -unique -dictionary [lmap cell $cells {get_full_name $cell}]] {
            set inst [sta::sta_to_db_inst [get_cells $cell]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            $group addInst $inst
            $inst setLocation [expr {round($x0 + $step * $index)}] [expr {($y0 + $y1) / 2}]
            incr index
            incr pulled
        }
    }
}
puts "place: $pulled couple-select cells held beside the frame-bank read pins"

# Write data reaches all four banks of a group (the frame banks, and the queue banks from the
# queue's write stage), so each bank pin gets its own buffer beside it, and the register drives
# only the four buffers. Unbuffered, the queue banks' data pins missed the slew limit at sign-off
# (15 pins up to 0.62 ns in the release run).
set din_master [[ord::get_db] findMaster $port_buffer]
set din_count 0
foreach {bank macro_cell} {a0 u_fbuf/u_fbuf_a0/u_macro a1 u_fbuf/u_fbuf_a1/u_macro b0 u_fbuf/u_fbuf_b0/u_macro b1 u_fbuf/u_fbuf_b1/u_macro
                           q0 u_queue/u_queue0/u_macro q1 u_queue/u_queue1/u_macro q2 u_queue/u_queue2/u_macro q3 u_queue/u_queue3/u_macro} {
    set macro [sta::sta_to_db_inst [get_cells $macro_cell]]
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match din0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($y - [$box yMin]) > [um 1]} {
            error "place: write-data pin [[$iterm getMTerm] getName] of $macro_cell is not on the bank's lower edge"
        }
        set buffer [odb::dbInst_create $block $din_master write_buffer_${bank}_$din_count]
        $buffer setLocation $x [expr {[$box yMin] - [um $strip_gap] - [um 4]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block write_data_${bank}_$din_count]
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm X] connect $net
        incr din_count
    }
}
puts "place: $din_count bank write-data pins buffered"

# scan chains by location
stitch_chains $scan_chains $scan_band $report_dir/scan_chains.txt
puts [exec cat $report_dir/scan_chains.txt]

# cells added by placement and repair join the supply nets before the checkpoint
global_connect

write_db $build_dir/3_gpl.odb
