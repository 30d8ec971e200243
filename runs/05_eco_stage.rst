ECO stage on the filled database
================================

``flow/eco.tcl`` (``make eco``) sits between ``finish`` and ``handoff``. It extracts ``6_fill.odb`` at each corner in a session of its own, times both modes at ``ss_100C_1v60`` and ``ff_n40C_1v95`` on those parasitics, and writes ``final.odb``, ``final.def`` and ``final.v``. With nothing to fix the database is written unchanged. Otherwise the stage repairs the misses, legalizes with every other cell locked, reroutes the changed nets and refills, then extracts and times the result again. Both tables go to ``reports/eco.txt``. The stage stops with an error on any router or antenna violation and on negative setup slack after the edits. This record covers its development on the routed and filled database of the run in *Clock tree, routing and the first sign-off run*.

Cause of the failed attempt
---------------------------

The attempt recorded in *Routed-database ECO for the last misses (failed)* routed in the ECO session itself. Its first ``detailed_route`` stopped on a pin without access point, on a flip-flop that no edit had touched, after workers had already logged markers:

.. code-block:: text

       Completing 90% with 2482 violations.
   [ERROR DRT-1231] Pin u_encoder\/prepass_encoder1\[2\]_reg/RESET_B does not have access point
   eco: no access point at u_encoder\/prepass_encoder1\[2\]_reg/RESET_B, wire of net15163 removed

The script then removed that net's wire and called ``detailed_route`` again in the same session. The second call did not read the design again (there is no ``DRT-0150 Reading design`` line), and its first iteration began with the markers of the stopped one:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 2482 violations.
   ...
   [INFO DRT-0199]   Number of violations = 2482.   (iteration 4 to iteration 64)

The final count is the count at the stop, exactly, and no iteration cleared any of them. The markers do not match the database that the run wrote either. Of its 1,858 shorts, 1,834 name two nets, and in none of these do both nets have a wire or via at the marker in the written DEF. One of the two nets is there in 1,665 of them and neither in 169. The markers are therefore the stopped router's own state, held over into the next call, and not shorts in the layout. Legalization, fill order and guides were not the cause. Legalization had moved only new, resized and tie cells, and the fill was removed before the edits and placed after routing.

The missing access point itself is real and repeatable. This stage met it on the same pin in every run, over 300 um from the nearest edited cell, and a fresh session routes the block once that one net's wire is removed as well.

Fix
---

Detailed routing, the antenna rounds, fill and the final views now run in a session of their own (``ECO_ROUTE`` set) on an edited database written by the ECO session. After DRT-1231 that session hands the pin back and exits. The ECO session removes the net's wire, writes the database again and starts a new routing session, four times at most. Further changes came out of the development runs:

- Slew and capacitance are repaired only on the signal nets that miss, in either mode or corner, by the resizer's own net repair at the flow's margins. ``repair_design`` over the whole block takes every net within the margins, and at 20% it had resized 2,340 cells by half of the nets. Nets driven by an SRAM read pin get a buffer at the pin.
- Clock nets are left alone. Giving the two slow clock gates their strongest size moved the capture edge of their registers by up to 1 ns, and the repairs then saw hold at -0.463 ns on 138 endpoints and setup at -1.010 ns.
- The extracted parasitics are read over placement estimates, so that new nets carry estimates. On the extracted parasitics alone a repeater was sized for no wire at all, and the routed result missed setup by 1.063 ns through it (``wire22295``, ``clkbuf_1``, 1.51 ns).
- Moving cells get a free site on either side, in place of the tie-cell padding of the other stages. The antenna repair of the routed run left a diode against a tie cell (``u_fbuf/u_fbuf_a0/u_macro_17379``), which the padding check then rejected on the locked cell (DPL-0033).
- Wires are removed on every net whose terminals differ from those before the edits, and on every net of a cell that moved.
- Shift mode is timed in a session of its own (``ECO_MODE``), because the sign-off constraint helper refuses a second set of port delays in one session.

Results
-------

The stage ran by hand at 4 threads on that filled database, with the slew and capacitance margins of 30% then set in flow/settings.tcl. The edits were 87 repaired nets (12 of them with a buffer at an SRAM read pin) and 34 hold buffers, 110 new or resized cells in all. 221 nets changed and 174 wires were removed. The first routing session stopped on DRT-1231 at the pin above, the second routed clean, and two antenna rounds added 53 diodes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1503.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 14 net violations.
   [INFO GRT-0015] Inserted 42 diodes.
   ...
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 11 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.
   router violations: 0
   antenna violations: 0

Timing is on parasitics extracted from ``6_fill.odb`` before and from ``final.odb`` after. Shift mode gave the same hold, slew, capacitance and fanout figures as functional mode at both corners, with setup slack of +5.54 ns at ``ss_100C_1v60``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Failed attempt
   * - setup WNS, ``ss_100C_1v60``
     - +0.246 ns
     - +0.240 ns
     - -0.088 ns
   * - hold WNS, ``ff_n40C_1v95``
     - -0.051 ns (20 endpoints)
     - +0.056 ns
     - +0.056 ns
   * - slew misses, ``ss_100C_1v60`` / ``ff_n40C_1v95``
     - 262 / 9
     - 78 / 7
     - not measured
   * - capacitance misses, ``ss_100C_1v60`` / ``ff_n40C_1v95``
     - 12 / 11
     - 1 / 0
     - not measured
   * - fanout misses
     - 1
     - 0
     - not measured
   * - router violations
     - 0
     - 0
     - 2,482
   * - antenna violations
     - 0
     - 0
     - 1
   * - cell area, diodes included
     - 451,474 um2
     - 452,561 um2
     - not recorded

The stage took 31 minutes, of which the two routing sessions took 25. ``tools/gds.py`` streamed ``final.def`` to ``final.gds`` with its routing vias (mcon 155,771, via 190,267, via2 52,355, via3 38,794).

Not checked
-----------

The no-change path was not run. Every database of this block still misses on the gated clock of bank word 0 (2.10 ns at ``u_queue/g_bank_word[0].u_word_gate/u_cell/GCLK``, over the Liberty limit of 1.5 ns as well as the 0.5 ns of the constraints), which the stage leaves to the clock tree, so no input without misses was at hand.

Of the 78 slew misses left at ``ss_100C_1v60``, 36 are on clock nets and 42 on long signal nets, 21 of them SRAM write-data pins, where a larger driver was not enough. The one capacitance miss left is the same clock gate output. These need the clock tree and the placement of the bank drivers, ahead of routing.

Repeatability was seen only in part. A run that was stopped by an outside signal during its last antenna round had made the same edits (110 cells, 221 nets, 174 wires), met DRT-1231 on the same pin, and given the same violation count at every router iteration up to that point. Two complete runs were not compared, and the stage was not run at the Makefile's 8 threads. ``make eco`` itself, the sign-off run on the result, and the hand-off views from ``final.odb`` were not run.
