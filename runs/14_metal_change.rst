Release 1.7: the change in metal on release 1.6
===============================================

Release 1.7 adds ``DAC_FORMAT`` at 0x09 and reads ``ID`` as 0xB7A2 (Barnstaple-RTX interface, sections Registers and Sample format). The change is made by ``flow/change.tcl`` on release 1.6's final database, which ``make`` first rebuilds from ``base/rtl`` and checks against runs/stage_sums.txt. The runs below were made on run H's final database of release 1.6 (runs/13_spares.rst), copied into scratch folders, at 8 threads. Run C4 is ``make change`` of commit 6e9cd22 in a build folder holding that copy, and its sign-off is the first of the change. The release runs are recorded at the end.

Change
------

The resynthesized RTL differs from the base netlist in the next state of seven registers: ``ack_data[0]``, ``ack_data[1]``, ``ack_refused`` and ``write_staged`` of ``u_registers``, ``dac_i[11]`` and ``dac_q[11]`` of ``u_output``, and the new ``dac_format``. The script finds the gates in front of the first four from the registers' D pins and taps the base nets there. It takes 35 spares, from five groups and the repeaters of three more, and leaves the inputs that it does not use on their groups' tie cells. The address decode for 0x09 sits in ``spare_east_8``, the register with its write side and the refusal terms in ``spare_east_6``, the read side in ``spare_east_9`` and the sign-bit gates in ``spare_west_30``. The format reaches the sign bits inverted, through the ``buf_4`` of ``spare_east_11``, ``spare_east_16`` and ``spare_east_18``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Groups
   * - ``nand2_2``
     - 9
     - east_6 (3), east_8 (3), east_9 (2), west_30 (1)
   * - ``nor2_2``
     - 5
     - east_6 (2), east_8 (2), east_9 (1)
   * - ``inv_2``
     - 5
     - east_6 (2), east_9 (2), west_30 (1)
   * - ``buf_4``
     - 5
     - east_6, east_8, east_11, east_16, east_18
   * - ``inv_4``
     - 2
     - east_6, east_8
   * - ``mux2_2``
     - 3
     - east_6, east_9, west_30
   * - ``buf_2``
     - 3
     - east_6, east_9, west_30
   * - ``o21ai_2``
     - 2
     - east_8, west_30
   * - ``sdfrtp_1``
     - 1
     - east_6
   * - ``conb_1`` (tie)
     - 8
     - every group above

The format register is clocked from ``clknet_sink_21516427``, the nearest ungated ``core_clk`` leaf (its ``clkbuf_8`` 11 um away), reset from ``net12300`` of the ``CONT_MODCOD`` registers' reset tree, and stitched into scan chain 3 ahead of ``u_sequencer/gap[1]_reg``, which is on the same leaf. Chain 3 grows from 724 to 725 flip-flops. The change's 69 nets (``nets_changed.txt``) are the 35 new ones, the taps that gained a pin, the nets that lost one, the eight tie nets and ``net12416`` (below).

Attempts
--------

C1. The first table tapped the decode nets ``_28153_`` and ``_28124_`` and the staging read ``net9379``, routed the changed nets on met1 to met3 and removed the guides of every other net. The global route stopped first (GRT-0029, a bank pin above met3), then the detailed route refused the other nets' met4 guides (DRT-0155). With those removed it stopped on a pin that the change does not touch::

    [ERROR DRT-1231] Pin u_sequencer\/plan_start_in\[11\]_reg/RESET_B does not have access point

The release's own ECO stage met the same pin (``7_eco1.log``: no access point at that pin, wire of ``net12416`` removed). The router also holds markers on the unchanged final database: a route of release run 1.6's ``final.odb`` with no edit counted 1,045 after its first iteration and stopped on the same pin. None of them is in the sign-off's DRC of release 1.6.

C2. ``net12416`` was routed again as in the ECO stage, and the route was capped at 10 iterations. It ended with 13 markers on changed nets, all at ``spare_east_6`` where four base nets cross the spares' pins, and two changed nets without a wire. The frozen check on it failed on met4 and via3 (``_28124_``, ``_28153_`` and ``net9379`` lost their met4 wires) and on li1, where every new pin access adds a ``L1M1_PR_MR`` via.

C3. The taps were moved to nets without met4 wires (``place11742``, ``u_registers/_154_`` and the address registers for the decode, and the input of ``u_registers/_814_`` in place of ``net9379``), li1 left the frozen layers, and the nets within 10 um of a used group kept their guides, so that the router could move a net off a spare's pins. It ended with no marker on a changed net and every net routed. The sign-off passed 30 checks and failed ``record`` (as in C4 below) and ``electrical``, with 12 pins over the 0.5 ns transition limit at ``ss_100C_1v60`` on three nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Transition (ns)
     - Fix in C4
   * - ``change_zero_new``, 173 um
     - ``spare_east_6_nand2_2``
     - 0.555
     - the group's ``buf_2`` behind it
   * - ``_27884_`` (``write_now``)
     - ``u_registers/_819_``, ``nor2_4``
     - 0.551
     - tap ``place11381``, its ``buf_2``
   * - ``net6247`` (address bit 3)
     - ``access_address[3]_reg``, ``sdfxtp_2``
     - 0.520
     - tap ``place12725``, its ``buf_2``

C4. With those three fixes, ``make change`` in the build folder ran synthesis of ``base/rtl`` (the same netlist as release 1.6, checksum ``0576022a``), kept every base stage by its content stamps, and passed the base check (runs/stage_sums.txt matched at every stage). The change stage took 757 s in two routing sessions (the first stopped on the pin of C1)::

    router violations on changed nets: 0
    router violations elsewhere: 752
    antenna violations: 0
    nets without a wire: 0

The sign-off ended in ``SIGNOFF FAIL barnstaple_rtx (not signed off): 31 passed; failed: record``. The record check failed because runs/signoff.csv holds release 1.6's figures (``excepted_endpoints: 6358, recorded as 6356``). Every other check passed, ``frozen`` with no change on base_layers, pins, pin order, outline, ports and clock tree, and none on met4, via3, met5 and via4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run H)
     - C4
   * - setup, worst at any mode and corner
     - +0.651 ns
     - +0.649 ns
   * - hold, worst at any mode and corner
     - +0.099 ns
     - +0.097 ns
   * - power at the workload
     - 133.32 mW
     - 133.34 mW
   * - wire length
     - 2,289,110 um
     - 2,295,002 um
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 196

The frozen check counts 196 rerouted nets, the 69 changed ones and 127 that the router moved beside them. ``tools/rerouted_nets.py`` compares the routing text of the two DEF files and lists 235, 166 of them not changed (``reports/rerouted.txt``). The 39 nets between the two counts were not examined. Every moved net keeps its pins and stays on met1 to met3, since met4 is unchanged.

``make change-report`` on the sign-off's extraction at ``ss_100C_1v60`` gives the transition of every changed net. The worst are 0.491 ns on ``net12725`` (address bit 3 at ``spare_east_8_nand2_1/A``) and on ``net10523`` (address 0x00 at ``spare_east_9_inv2_0/A``), 0.463 ns on ``net697`` and 0.443 ns on ``_27879_``. Fifteen nets lie above the 0.35 ns target of the specification (section Distance), all below the 0.5 ns limit.

The ``DAC_FORMAT`` and ``ID`` runs (``make bench-netlist-format``: ``+test=format`` and ``+test=registers``) passed on C4's routed netlist, and both fail on release 1.6's netlist.

Not done in these runs
----------------------

- The tie nets of the used groups are routed again like every changed net. The spare check's list names the eight tie cells.
- The markers that the router holds on the unchanged base are not explained. The sign-off's rule decks pass the base and every change run.
- The change's route stops at 10 iterations, and the script then counts the markers that touch a changed net. The log gives only the total per iteration, so when the last of them cleared was not read.

Release runs
------------

Runs H and I are ``make handoff`` of commit 6e9cd22 in two clean checkouts, each with its build folder linked to an empty cache folder, side by side at the pinned 8 threads. Each synthesized ``base/rtl``, rebuilt release 1.6's database and passed the base check (runs/stage_sums.txt matched at every stage) before the change stage, which in each took two routing sessions and ended with no marker on a changed net. Both wrote the same change outputs as trial C4 (runs/change_sums.txt holds run H's, and ``make change-check`` in run I matched them). The hand-off check passed (runs/14_handoff_check.txt).

``signoff run --record`` on run H's database ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: rebuilt, levels, record`` and wrote runs/signoff.csv (commit 7c8b135). With that file, ``make signoff`` ran in both checkouts at 7c8b135, kept every stage by its content stamps, and ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: lock, rebuilt, levels`` in both, with the own checks passing and each failing on its planted fault (target exit 0). ``signoff run --release`` on run H's database ended in ``SIGNOFF PASS barnstaple_rtx: 32 passed; not applicable: rebuilt, levels`` (runs/14_release_signoff_excerpt.txt). Latency 12 and preamble offset 3 were measured on run H's routed netlist (runs/measured_results.rst), which is the same file as C4's.
