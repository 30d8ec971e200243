# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each.

![layout](runs/layout.png)

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise. The run that made each figure is named in the last column.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | testbench `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12 on every data symbol | testbench, every run |
| first preamble against the commanded time | at most 4 cycles | 3 (largest, `burst +phase=0`) | testbench `burst` |
| TAPS_PER_BRANCH, count nearest 36,000 cells | 6 to 12 | 6 (37,971 cells) | runs/01_trial_synthesis.rst |
| setup at ss_100C_1v60, func | slack at least 0 | PLACED_SETUP after placement | runs/02_placement.rst |
| hold at ss and ff_n40C_1v95 | slack at least 0 | PLACED_HOLD after placement | runs/02_placement.rst |
| routing overflow | 0 | GRT_OVERFLOW | runs/runs.rst |
| static IR drop per rail | at most 3% | not yet measured | |
| starting utilization on the L | 45% | 45.0% | reports/floorplan.txt of the placement run |
| no 512x32 macro in any netlist or DEF | none | none | tools/check_floorplan.py |

## What is closed and what is open

Closed: the specification and interface, the reference model and its vectors, the whole RTL at full size, the self-checking testbench (every run passes, with the three locked goals met), coverage and mutants at the sign-off bars, and placement with positive setup and hold slack.

Open: OPEN_ITEMS

The block is not signed off. Only a `signoff run` that ends in SIGNOFF PASS signs it off, and signoff/pending lists every item that does not pass yet.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish` | the flow to placement, routing and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/barnstaple_rtx/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table and a record of each run that decided something
