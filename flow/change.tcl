source flow/settings.tcl
set change_top_layer met3
set change_hop 300.0
set change_route_iterations 10
set change_dir [expr {[info exists ::env(CHANGE_DIR)] ? $::env(CHANGE_DIR) : "$build_dir/change"}]
set base [expr {[info exists ::env(CHANGE_BASE)] ? $::env(CHANGE_BASE) : "$build_dir/final.odb"}]
file mkdir $change_dir $change_dir/reports

# Detailed routing runs in a session of its own (CHANGE_ROUTE set), on the edited database and the
# guides that the edit session wrote. Only the changed nets have no wire, and they are routed on met1
# to met3, so the masks of met4 and above are left as the base has them.
if {[info exists ::env(CHANGE_TOP_LAYER)]} {
    set change_top_layer $::env(CHANGE_TOP_LAYER)
}
if {[info exists ::env(CHANGE_ROUTE)]} {
    source flow/load.tcl
    read_db $change_dir/edited.odb

    # Guides on met4 stop the router under the lower top layer (DRT-0155), and the router moves every net
    # that still has guides where it finds a marker, even one between base wires far from the change.
    # So the nets that keep their wires keep their guides only if these stay on met1 to met3 and one of
    # them reaches within 10 um of a used spare group, where the router may have to move a net off a
    # spare's pins. The run record lists the nets that it moves.
    set areas {}
    set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set source [open $change_dir/spares_used.txt]
    while {[gets $source name] >= 0} {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    close $source
    set changed {}
    set source [open $change_dir/nets_changed.txt]
    while {[gets $source line] >= 0} {
        dict set changed [lindex $line 0] 1
    }
    close $source
    if {$change_top_layer ne $max_routing_layer} {
        set top [[[ord::get_db_tech] findLayer $change_top_layer] getRoutingLevel]
        set kept 0
        foreach net [[ord::get_db_block] getNets] {
            if {[dict exists $changed [$net getName]]} {
                continue
            }
            set keep 0
            foreach guide [$net getGuides] {
                if {[[$guide getLayer] getRoutingLevel] > $top} {
                    set keep 0
                    break
                }
                set box [$guide getBox]
                foreach area $areas {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        set keep 1
                    }
                }
            }
            if {$keep} {
                incr kept
            } else {
                $net clearGuides
            }
        }
    }
    puts "change: guides kept on [dict size $changed] changed nets and $kept nets beside the used groups"
    set_routing_layers -signal met1-$change_top_layer -clock met1-$change_top_layer
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $change_dir/reports/drc.rpt -droute_end_iter $change_route_iterations \
        -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set file [open $change_dir/no_access.txt w]
        puts $file $pin
        close $file
        exit
    }

    # antennas by jumpers only, so that no diode is added
    set rounds 0
    check_antennas -report_file $change_dir/reports/antenna.rpt
    while {[ant::antenna_violation_count] > 0 && $rounds < 3} {
        repair_antennas $antenna_diode -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $change_dir/reports/drc.rpt -droute_end_iter $change_route_iterations -verbose 1
        check_antennas -report_file $change_dir/reports/antenna.rpt
        incr rounds
    }
    # The router also reports markers between wires of the base that it does not route again (1,045
    # on release 1.6's final database, which the sign-off's rule decks pass), so only markers that
    # touch a changed net or a spare count against the change.
    set violations 0
    set background 0
    set source [open $change_dir/reports/drc.rpt]
    while {[gets $source line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set touched 0
        foreach item $sources {
            lassign [split $item :] kind name
            if {($kind eq "net" && [dict exists $changed $name]) || ($kind eq "inst" && [string match spare_* $name])} {
                set touched 1
            }
        }
        if {$touched} {
            incr violations
        } else {
            incr background
        }
    }
    close $source
    source flow/routed.tcl
    set antennas [ant::antenna_violation_count]
    set unrouted [unrouted_nets [ord::get_db_block]]
    set file [open $change_dir/reports/route.txt w]
    puts $file "router violations on changed nets: $violations\nrouter violations elsewhere: $background\nantenna violations: $antennas\nnets without a wire: [llength $unrouted]"
    close $file
    write_db $change_dir/final.odb
    write_def $change_dir/final.def
    write_verilog $change_dir/final.v
    if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
        error "change: $violations router and $antennas antenna violations, [llength $unrouted] nets without a wire ([lrange $unrouted 0 9])"
    }
    exit
}

source flow/load.tcl
read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names as the flat netlist writes them, with the hierarchy's separators escaped
proc find_inst {name} {
    set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    return $inst
}

proc pin_of {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: no pin $pin on $name"
    }
    return $iterm
}

proc net_of {name pin} {
    set net [[pin_of $name $pin] getNet]
    if {$net eq "NULL"} {
        error "change: $name/$pin is on no net"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "change: [$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# taps on the base netlist
# Each net is found from the registers whose next state the change alters, through the gates that
# the base netlist has in front of them. Five buffers and inverters of the base netlist are named
# instead (address bit 3, bits 6 and 7 clear, bit 4 clear, address 0x00 and write_now), chosen for
# their strength and because none has wires above met3. The sign-off's equiv check, which compares
# the result with the resynthesized RTL, proves every use.
set tap [dict create]
set refusal_gate [[driver_of [net_of u_registers/ack_refused_reg D]] getInst]
set staged_gate [[driver_of [[[[driver_of [net_of u_registers/write_staged_reg D]] getInst] findITerm A] getNet]] getInst]
set writable_gate [[driver_of [[$refusal_gate findITerm A] getNet]] getInst]
set pending_gate [[driver_of [[$writable_gate findITerm B] getNet]] getInst]
set bit1_gate [[driver_of [net_of u_registers/ack_data\[1\]_reg D]] getInst]
set bit1_term [[driver_of [[$bit1_gate findITerm B] getNet]] getInst]
set bit1_select [[driver_of [[$bit1_term findITerm B] getNet]] getInst]
set bit0_gate [[driver_of [net_of u_registers/ack_data\[0\]_reg D]] getInst]

dict set tap known [[$refusal_gate findITerm B] getNet]
dict set tap pending [[[[driver_of [[$pending_gate findITerm B] getNet]] getInst] findITerm A] getNet]
dict set tap above_eight [[$pending_gate findITerm A] getNet]
dict set tap read_bit0 [[$bit0_gate findITerm B] getNet]
foreach bit {0 1 2 5} {
    dict set tap address$bit [net_of u_registers/access_address\[$bit\]_reg Q]
}
dict set tap address3 [net_of place12725 X]
dict set tap upper_clear [net_of place11742 X]
dict set tap bit4_clear [net_of u_registers/_154_ Y]
dict set tap write [net_of u_registers/access_write_reg Q]
dict set tap data0 [net_of u_registers/access_data\[0\]_reg Q]
dict set tap id_hit [net_of place10523 X]
dict set tap write_now [net_of place11381 X]
dict set tap sign_i [net_of u_output/dac_i\[11\]_reg D]
dict set tap sign_q [net_of u_output/dac_q\[11\]_reg D]

puts "change: taps"
dict for {name net} $tap {
    puts [format "  %-20s %s" $name [$net getName]]
}

# the change, a spare for each row: name, kind, group, output net, inputs
# The address decode stands beside the address registers (spare_east_8), the format register and
# the write side beside the settings registers (spare_east_6), and the read side beside the reply
# registers (spare_east_9). A weak gate (nor2, a21oi, o21ai, the flop) drives only its own group, and
# a signal between groups leaves through the group's buf_4 or inv_4. A nand2 with an input on the
# group's tie-high net serves as an inverter, an o21ai with B1 high as a nor2. No tap has wires on
# met4 in the base, whose mask the change keeps. The format travels inverted to the sign bits.
set gates {
    decode_high    nand2  spare_east_8  upper_set       {A upper_clear B bit4_clear}
    decode_upper   o21ai  spare_east_8  upper_zero      {A1 upper_set A2 address5 B1 high}
    decode_odd     nand2  spare_east_8  odd_eight_n     {A address3 B address0}
    decode_low     nor2   spare_east_8  low_clear       {A address2 B address1}
    decode_zero    nand2  spare_east_8  upper_low_n     {A upper_zero B low_clear}
    decode_hit     nor2   spare_east_8  format_hit      {A odd_eight_n B upper_low_n}
    hit_drive      buf4   spare_east_8  format_hit_far  {A format_hit}
    miss_drive     inv4   spare_east_8  format_miss_far {A format_hit}
    enable         nand2  spare_east_6  format_hold     {A write_now B format_hit_far}
    select         mux2   spare_east_6  format_next     {A0 data0 A1 format S format_hold}
    register       sdfrtp spare_east_6  format          {D format_next}
    register_drive buf4   spare_east_6  format_1        {A format}
    format_back    inv4   spare_east_6  format_n        {A format}
    format_miss    inv2   spare_east_6  format_miss     {A format_hit_far}
    known_n        nor2   spare_east_6  known_n         {A known B format_hit_far}
    known          inv2   spare_east_6  known_new       {A known_n}
    pending        nand2  spare_east_6  pending_new     {A pending B format_miss}
    zero_n         nor2   spare_east_6  zero_n          {A known_n B write}
    zero           nand2  spare_east_6  zero_raw        {A zero_n B high}
    zero_drive     buf2   spare_east_6  zero_new        {A zero_raw}
    id_low         nor2   spare_east_9  id_low_raw      {A above_eight B id_hit}
    id_low_drive   buf2   spare_east_9  id_low          {A id_low_raw}
    id_miss        inv2   spare_east_9  id_miss         {A id_hit}
    format_here    inv2   spare_east_9  format_hit_9    {A format_miss_far}
    read_select    nand2  spare_east_9  read_select     {A id_miss B format_miss_far}
    format_read_n  nand2  spare_east_9  format_read_n   {A format_1 B format_hit_9}
    read_bit       mux2   spare_east_9  read_bit        {A0 read_bit0 A1 format_read_n S read_select}
    sign_i_n       inv2   spare_west_30 sign_i_n        {A sign_i}
    sign_i_mux     mux2   spare_west_30 sign_i_new      {A0 sign_i_n A1 sign_i S format_far}
    sign_q_nand    nand2  spare_west_30 sign_q_nand     {A sign_q B format_far}
    sign_q_xnor    o21ai  spare_west_30 sign_q_raw      {A1 sign_q A2 format_far B1 sign_q_nand}
    sign_q_drive   buf2   spare_west_30 sign_q_new      {A sign_q_raw}
}

# pins of the base netlist taken onto the change's nets
# The refusal and the staged write see 0x09 as a known address, and the writable term sees it as
# writable by taking the commit-pending input high there. ID bit 1 reads 1 through the read-value
# gate's address input, and bit 0 of 0x00 and 0x09 comes through the mux ahead of its last gate.
set moves [list \
    [list [$refusal_gate findITerm B] known_new] \
    [list [$staged_gate findITerm B] known_new] \
    [list [$pending_gate findITerm B] pending_new] \
    [list [$bit1_select findITerm B] id_low] \
    [list [$bit0_gate findITerm B] read_bit] \
    [list [$bit0_gate findITerm A] zero_new] \
    [list [pin_of u_output/dac_i\[11\]_reg D] sign_i_new] \
    [list [pin_of u_output/dac_q\[11\]_reg D] sign_q_new]]

# free spares by group and kind
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(west|east)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> region number kind index]} {
        continue
    }
    dict lappend groups spare_${region}_$number [list $kind [$inst getName] [centre $inst]]
}
set group_centre [dict create]
dict for {group cells} $groups {
    set x 0
    set y 0
    foreach cell $cells {
        incr x [lindex $cell 2 0]
        incr y [lindex $cell 2 1]
    }
    dict set group_centre $group [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
set used [dict create]

# spares in table order, from the group that each row names
set spare_of [dict create]
foreach {name kind group output inputs} $gates {
    set spare ""
    foreach cell [dict get $groups $group] {
        if {[lindex $cell 0] eq $kind && ![dict exists $used [lindex $cell 1]]} {
            set spare [lindex $cell 1]
            break
        }
    }
    if {$spare eq ""} {
        error "change: no free $kind in $group for $name"
    }
    dict set used $spare 1
    dict set spare_of $name $spare
}

# The format register joins CONT_MODCOD's registers: an ungated core_clk leaf, their reset, and a
# place in a scan chain of core_clk beside it.
set register [$block findInst [dict get $spare_of register]]
set register_at [centre $register]

proc tree_source {net} {
    # walks up through clock buffers and inverters to a port or the first other cell
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] > 0} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            return [list none [$net getName]]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
            return [list cell [[$driver getInst] getName]]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set joined [net_of u_registers/cont_modcod\[0\]_reg CLK]
set wanted [tree_source $joined]
set leaf ""
set leaf_distance 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked]} {
            incr sinks
            set d [distance $register_at [centre [$iterm getInst]]]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
    }
    if {$sinks == 0 || ($leaf ne "" && $nearest >= $leaf_distance)} {
        continue
    }
    if {[tree_source $net] eq $wanted} {
        set leaf $net
        set leaf_distance $nearest
    }
}
if {$leaf eq ""} {
    error "change: no leaf of [lindex $wanted 1] for the format register"
}
puts "change: clock leaf [$leaf getName] ($wanted), nearest sink [um $leaf_distance] um from the register"

# Of the reset nets and scan enable nets that registers within 150 um of the flop have, the one whose
# bounding box grows least, because each is routed again whole.
proc growth {net point} {
    set x0 [lindex $point 0]
    set y0 [lindex $point 1]
    set x1 $x0
    set y1 $y0
    set old {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend old $x $y
    }
    lassign [lrange $old 0 1] ox0 oy0
    set ox1 $ox0
    set oy1 $oy0
    foreach {x y} $old {
        set ox0 [expr {min($ox0, $x)}]
        set oy0 [expr {min($oy0, $y)}]
        set ox1 [expr {max($ox1, $x)}]
        set oy1 [expr {max($oy1, $y)}]
    }
    set nx0 [expr {min($ox0, $x0)}]
    set ny0 [expr {min($oy0, $y0)}]
    set nx1 [expr {max($ox1, $x0)}]
    set ny1 [expr {max($oy1, $y0)}]
    return [expr {($nx1 - $nx0 + $ny1 - $ny0) - ($ox1 - $ox0 + $oy1 - $oy0) + ($ox1 - $ox0 + $oy1 - $oy0) / 4}]
}
proc least_growth {pin wanted point} {
    set best ""
    set best_growth 0
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [string match spare_* [$inst getName]] || [distance $point [centre $inst]] > round(150 * $::dbu)} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [tree_source $net] ne $wanted} {
            continue
        }
        set g [growth $net $point]
        if {$best eq "" || $g < $best_growth} {
            set best $net
            set best_growth $g
        }
    }
    if {$best eq ""} {
        error "change: no $pin net of [lindex $wanted 1] within 150 um"
    }
    return $best
}
set reset [least_growth RESET_B [tree_source [net_of u_registers/cont_modcod\[0\]_reg RESET_B]] $register_at]

# the scan successor: the nearest register on the same leaf, whose scan input the format register takes
set successor ""
set successor_distance 0
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set d [distance $register_at [centre $inst]]
    if {$successor eq "" || $d < $successor_distance} {
        set successor $inst
        set successor_distance $d
    }
}
if {$successor eq ""} {
    error "change: no scan register on [$leaf getName]"
}
dict set tap clock $leaf
dict set tap reset $reset
dict set tap scan_in [[$successor findITerm SCD] getNet]
dict set tap scan_enable [least_growth SCE [tree_source [[$successor findITerm SCE] getNet]] $register_at]
lappend moves [list [$successor findITerm SCD] format]
puts "change: reset [$reset getName], scan successor [$successor getName] [um $successor_distance] um away"
lappend gates register_pins sdfrtp spare_east_6 format {CLK clock RESET_B reset SCD scan_in SCE scan_enable}

# the chain of the successor, back through its scan inputs to a scan_in port, and the chain table with
# the format register in it
set net [[$successor findITerm SCD] getNet]
set chain ""
for {set step 0} {$step < 100000 && $chain eq ""} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
        regexp {^scan_in\[([0-9]+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain
        break
    }
    set driver [[driver_of $net] getInst]
    set input "NULL"
    foreach pin {SCD A D} {
        if {$input eq "NULL"} {
            set input [$driver findITerm $pin]
        }
    }
    set net [$input getNet]
}
if {$chain eq ""} {
    error "change: the scan input of [$successor getName] leads to no scan_in port"
}
set source [open [file dirname $base]/reports/scan_chains.txt]
set table [split [string trimright [read $source]] \n]
close $source
file mkdir $change_dir/reports
set file [open $change_dir/reports/scan_chains.txt w]
puts $file [lindex $table 0]
foreach line [lrange $table 1 end] {
    lassign $line index clock flops first last
    if {$index == $chain} {
        incr flops
        if {$first eq [string map {\\ ""} [$successor getName]]} {
            set first [dict get $spare_of register]
        }
    }
    puts $file [format "%-6s %-12s %5s  %-50s %s" $index $clock $flops $first $last]
}
close $file
puts "change: the format register joins scan chain $chain ahead of [$successor getName]"
dict set spare_of register_pins [dict get $spare_of register]

# The format reaches the sign bits through buf_4 repeaters, each in the group nearest to the far end
# among those within a hop of the last.
set hop [expr {round($change_hop * $dbu)}]
set signal format_n
set count 0
set from [centre [$block findInst [dict get $spare_of format_back]]]
set target [centre [$block findInst [dict get $spare_of sign_i_mux]]]
while {[distance $from $target] > $hop} {
    set best ""
    dict for {group cells} $groups {
        set at [dict get $group_centre $group]
        if {[distance $from $at] > $hop || [distance $at $target] >= [distance $from $target]} {
            continue
        }
        foreach cell $cells {
            if {[lindex $cell 0] eq "buf4" && ![dict exists $used [lindex $cell 1]]} {
                if {$best eq "" || [distance $at $target] < [distance [lindex $best 1] $target]} {
                    set best [list [lindex $cell 1] $at]
                }
            }
        }
    }
    if {$best eq ""} {
        error "change: no buf_4 within [um $hop] um on the way to the sign bits"
    }
    dict set used [lindex $best 0] 1
    incr count
    lappend gates format_repeat_$count buf4 [regsub {_buf4_[0-9]+$} [lindex $best 0] ""] format_n_$count [list A $signal]
    dict set spare_of format_repeat_$count [lindex $best 0]
    set signal format_n_$count
    set from [lindex $best 1]
}
# the last repeater drives the sign gates
set gates [string map [list format_far $signal] $gates]

# spare table and reach
set kind_reach {nor2 35 a21oi 25 o21ai 25 nand2 110 mux2 115 inv2 135 buf2 130 inv4 250 buf4 245 sdfrtp 60}
set report [open $change_dir/reports/spares.txt w]
puts $report [format "%-16s %-28s %-18s %9s %9s" gate spare output "load um" "reach um"]
foreach {name kind group output inputs} $gates {
    if {$name eq "register_pins"} {
        continue
    }
    set spare [$block findInst [dict get $spare_of $name]]
    set far 0
    foreach {gate other_kind other_group other_output other_inputs} $gates {
        foreach {pin signal} $other_inputs {
            if {$signal eq $output} {
                set far [expr {max($far, [distance [centre $spare] [centre [$block findInst [dict get $spare_of $gate]]]])}]
            }
        }
    }
    foreach move $moves {
        if {[lindex $move 1] eq $output} {
            set far [expr {max($far, [distance [centre $spare] [centre [[lindex $move 0] getInst]]])}]
        }
    }
    puts $report [format "%-16s %-28s %-18s %9s %9s" $name [$spare getName] $output [um $far] [dict get $kind_reach $kind]]
}
puts $report "\ninputs from the base netlist, driver to spare (um)"
foreach {name kind group output inputs} $gates {
    set spare [$block findInst [dict get $spare_of $name]]
    foreach {pin signal} $inputs {
        if {[dict exists $tap $signal]} {
            set driver [driver_of [dict get $tap $signal]]
            puts $report [format "  %-16s %-8s %-14s %-40s %-26s %7s" $name $pin $signal [[$driver getInst] getName] \
                [string map {sky130_fd_sc_hd__ ""} [[[$driver getInst] getMaster] getName]] [um [distance [centre $spare] [centre [$driver getInst]]]]]
        }
    }
}
close $report
puts [exec cat $change_dir/reports/spares.txt]
if {[info exists ::env(CHANGE_DRY)]} {
    exit
}

# edits, inside an incremental global route that routes every net changed after its start
# The router's grid must reach met4, where the banks have their pins. The change's nets keep off it
# because met4 is given no capacity.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment met4 1.0
global_route -start_incremental

set output_pin {nand2 Y nor2 Y inv2 Y inv4 Y a21oi Y o21ai Y buf2 X buf4 X mux2 X sdfrtp Q}
set net_of_signal [dict create]
dict for {signal net} $tap {
    dict set net_of_signal $signal $net
}
proc signal_net {signal group} {
    if {$signal eq "high"} {
        return [$::block findNet ${group}_hi]
    }
    if {![dict exists $::net_of_signal $signal]} {
        dict set ::net_of_signal $signal [odb::dbNet_create $::block change_$signal]
    }
    return [dict get $::net_of_signal $signal]
}
set changed [dict create]
set held [dict create]
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            dict set ::held [$old getName] $old
            $old setDoNotTouch 0
        }
        dict set ::changed [$old getName] $old
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        dict set ::held [$net getName] $net
        $net setDoNotTouch 0
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

foreach {name kind group output inputs} $gates {
    set inst [$block findInst [dict get $spare_of $name]]
    $inst setDoNotTouch 0
    foreach {pin signal} $inputs {
        attach [$inst findITerm $pin] [signal_net $signal $group]
    }
    if {$name ne "register_pins"} {
        attach [$inst findITerm [dict get $output_pin $kind]] [signal_net $output $group]
    }
}
foreach move $moves {
    lassign $move iterm signal
    attach $iterm [signal_net $signal ""]
}

# used spares and their tie nets are held again
set used_list {}
dict for {name spare} $spare_of {
    [$block findInst $spare] setDoNotTouch 1
    lappend used_list $spare
}
set used_groups {}
foreach spare $used_list {
    lappend used_groups [regsub {_[a-z0-9]+_[0-9]+$} $spare ""]
}
foreach group [lsort -unique $used_groups] {
    lappend used_list ${group}_tie
}
dict for {name net} $held {
    $net setDoNotTouch 1
}
set file [open $change_dir/spares_used.txt w]
puts $file [join [lsort -unique $used_list] \n]
close $file

# Every changed net is routed again whole on met1 to met3, so a net with base wires above that would
# change a frozen mask. The change stops on such a net rather than touch it.
proc high_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set top [[[ord::get_db_tech] findLayer $::change_top_layer] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set high {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            dict set high [$layer getName] 1
        }
    }
    return [dict keys $high]
}
set high_nets {}
dict for {name net} $changed {
    if {[llength [high_layers $net]] > 0} {
        lappend high_nets "$name ([high_layers $net])"
    }
}
if {[llength $high_nets] > 0} {
    error "change: changed nets with base wires above $change_top_layer: [join $high_nets {, }]"
}

# the changed nets lose their wires and are routed again
set destroyed 0
set file [open $change_dir/nets_changed.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    puts $file "$name [llength [$net getITerms]]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
close $file
puts "change: [llength [lsort -unique $used_list]] spares and ties used, [dict size $changed] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $change_dir/reports/congestion.rpt
write_db $change_dir/edited.odb

# Detailed routing in a session of its own. A pin that the router finds without access point
# (DRT-1231) has its net routed again as well, as in the ECO stage, and the net is listed.
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete $change_dir/no_access.txt $change_dir/reports/route.txt
    exec env CHANGE_ROUTE=1 CHANGE_DIR=$change_dir $openroad -no_init -exit -threads [thread_count] \
        -log $change_dir/route_$attempt.log flow/change.tcl > /dev/null 2>@1
    if {![file exists $change_dir/no_access.txt]} {
        break
    }
    set pin [string trim [exec cat $change_dir/no_access.txt]]
    set split [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[llength [high_layers $net]] > 0} {
        error "change: no access point at $pin, whose net [$net getName] has base wires on [high_layers $net]"
    }
    puts "change: no access point at $pin, [$net getName] routed again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -congestion_report_file $change_dir/reports/congestion_$attempt.rpt
    set file [open $change_dir/nets_changed.txt a]
    puts $file "[$net getName] [llength [$net getITerms]] no access point at $pin"
    close $file
    write_db $change_dir/edited.odb
}
if {![file exists $change_dir/reports/route.txt]} {
    error "change: detailed routing found pins without access point $attempts times"
}
puts [exec cat $change_dir/reports/route.txt]
