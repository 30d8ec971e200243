#!/bin/sh
# deliberate test bug: the first SRAM of a copy of the synthesized netlist becomes the withdrawn 512x32 macro
set -e
source=${1:-build/barnstaple_rtx/synth.v}
target=${2:-build/checks/faults/synth_512x32.v}

grep -q "sky130_sram_1kbyte_1rw1r_32x256_8 " "$source"
mkdir -p "$(dirname "$target")"
sed '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' "$source" > "$target"
grep -q "sky130_sram_2kbyte_1rw1r_32x512_8 " "$target"
echo "plant_512x32: $target from $source, first bank now sky130_sram_2kbyte_1rw1r_32x512_8"
