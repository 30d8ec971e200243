#!/bin/sh
set -e

kit=${1:-build/kit}
source_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
macro=sky130_sram_1kbyte_1rw1r_32x256_8

# macro views without the withdrawn 512x32 bank
rm -rf "$kit/sky130_sram_macros"
for view in gds lef lib verilog spice; do
    mkdir -p "$kit/sky130_sram_macros/$view"
    for file in "$source_dir/$view"/*; do
        case $(basename "$file") in
            *32x512*) ;;
            *) cp "$file" "$kit/sky130_sram_macros/$view/" ;;
        esac
    done
done
if ls "$kit"/sky130_sram_macros/*/* | grep -q 32x512; then
    echo "kit: a 512x32 view is still in $kit" >&2
    exit 1
fi

# The macro LEF states no antenna gate area, so the router would leave its inputs unprotected.
awk '
    /^   PIN / { pin = $2; input = 0 }
    /DIRECTION INPUT/ { input = 1 }
    { print }
    input && /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }
' "$source_dir/lef/$macro.lef" > "$kit/$macro.lef"
inputs=$(grep -c "DIRECTION INPUT" "$kit/$macro.lef")
gates=$(grep -c "ANTENNAGATEAREA 0.06" "$kit/$macro.lef")
if [ "$inputs" -ne "$gates" ] || [ "$gates" -eq 0 ]; then
    echo "kit: $gates antenna areas for $inputs input pins" >&2
    exit 1
fi

# The diode cell's LEF gives its DIODE pin a gate area equal to its diffusion, but the cell has no poly,
# so check_antennas and repair_antennas would count each diode as gate area on the net it protects. The
# copy drops that line; the trace of the cells' layout must then find no stated area above its own.
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
awk '
    /^MACRO / { macro = $2 }
    /^  PIN / { pin = $2 }
    macro == "sky130_fd_sc_hd__diode_2" && pin == "DIODE" && /ANTENNAGATEAREA/ { dropped++; next }
    { print }
    END { if (dropped != 1) { print "kit: " dropped + 0 " gate areas dropped from the diode" > "/dev/stderr"; exit 1 } }
' "$cell_dir/lef/sky130_fd_sc_hd.lef" > "$kit/sky130_fd_sc_hd.lef"
if [ "$(diff "$cell_dir/lef/sky130_fd_sc_hd.lef" "$kit/sky130_fd_sc_hd.lef" | grep -c '^[<>]')" -ne 1 ]; then
    echo "kit: the cell LEF copy differs from the kit's in more than the diode's gate area" >&2
    exit 1
fi
python3 tools/cell_antenna.py --gds "$cell_dir/gds/sky130_fd_sc_hd.gds" --lef "$kit/sky130_fd_sc_hd.lef" > "$kit/cell_antenna.txt" || {
    cat "$kit/cell_antenna.txt" >&2
    exit 1
}

# No cell can drive the 0.04 ns input slew that the view asks of the address and mask pins.
grep -v "max_transition *: *0.04 *;" "$source_dir/lib/${macro}_TT_1p8V_25C.lib" > "$kit/${macro}_TT_1p8V_25C.lib"
if grep -q "max_transition *: *0.04" "$kit/${macro}_TT_1p8V_25C.lib"; then
    echo "kit: the 0.04 ns limit is still in the Liberty copy" >&2
    exit 1
fi

echo "kit: $(ls "$kit"/sky130_sram_macros/*/* | wc -l) views, $gates input pins with antenna area, cell LEF without the diode's gate area"
