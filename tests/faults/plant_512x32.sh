#!/bin/sh
# deliberate test bug: the first SRAM of the synthesized netlist becomes the withdrawn 512x32 macro
set -e
netlist=build/barnstaple_rtx/synth.v
grep -q "sky130_sram_1kbyte_1rw1r_32x256_8 " "$netlist"
sed -i '0,/sky130_sram_1kbyte_1rw1r_32x256_8 /s//sky130_sram_2kbyte_1rw1r_32x512_8 /' "$netlist"
grep -q "sky130_sram_2kbyte_1rw1r_32x512_8 " "$netlist"
