#!/bin/sh
# deliberate test bug: mid-chain, a flop of scan chain 2 takes its scan data from chain 3
set -e
export FAULT_DATABASE=${1:-build/barnstaple_rtx/final.odb}
export FAULT_NETLIST=${2:-build/checks/faults/break_chain.v}
export FAULT_POSITION=${3:-300}

test -f "$FAULT_DATABASE"
mkdir -p "$(dirname "$FAULT_NETLIST")"
script=$(dirname "$FAULT_NETLIST")/break_chain.tcl
cat > "$script" <<'TCL'
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [next_flop [$output getNet]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

proc chain_flop {index position} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    for {set count 1} {$count <= $position} {incr count} {
        set flop [next_flop $net]
        if {$flop eq "NULL"} {
            error "break_chain: chain $index ends before flop $position"
        }
        set net [[$flop findITerm Q] getNet]
    }
    return $flop
}

set victim [chain_flop 2 $::env(FAULT_POSITION)]
set donor [chain_flop 3 $::env(FAULT_POSITION)]
set scan_data [$victim findITerm SCD]
set donor_net [[$donor findITerm SCD] getNet]
$scan_data disconnect
$scan_data connect $donor_net
puts "break_chain: [string map {\\ ""} [$victim getName]]/SCD now on [string map {\\ ""} [$donor_net getName]], the scan data of [string map {\\ ""} [$donor getName]]"

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap|diode)_\d+$} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FAULT_NETLIST)
TCL
openroad -no_init -no_splash -exit -threads 1 "$script"
test -f "$FAULT_NETLIST"
