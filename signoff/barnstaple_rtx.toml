include = "signoff/barnstaple_rtx.limits.toml"
design = "design.json"

[vars]
layout = "build/barnstaple_rtx/final"
synth = "build/barnstaple_rtx/synth.v"

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/barnstaple_rtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barnstaple_rtx.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_model.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains are stitched by the flow after synthesis"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "the valid byte count of a last word is the position of the highest set tkeep bit plus one, so bit 0 never changes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray[*]_reg", "u_ingress.write_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle_reg", "u_registers.ack_toggle_reg"]
reason = "two-phase request and acknowledge toggles of the register ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_toggle_reg"]
reason = "ring commit toggle, sent with a successful reply at byte 5, after which the core carries out the write held in its own access registers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.entry_word[*][*]_reg"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_reg", "u_ring.request_address[*]_reg", "u_ring.request_data[*]_reg"]
reason = "ring access held stable from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_data[*]_reg", "u_registers.ack_refused_reg"]
reason = "read data and refusal held stable from the acknowledge toggle until the next request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axis_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches registers only through reset synchronizers: asserted at once and released at a clock edge in its own domain, and asserted and released at clock edges where its copy clears registers that another domain samples"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit on its address and mask pins that no standard cell can drive; these pins are held to the SDC's 0.5 ns limit instead"

[[fault]]
name = "plant_512x32"
build = "sh tests/faults/plant_512x32.sh $synth build/planted_synth.v && mv build/planted_synth.v $synth"
command = "python3 tools/check_floorplan.py --layout $layout.odb --netlist $synth"
needs = ["$synth", "$layout.odb"]
says = "512x32 instances in"
