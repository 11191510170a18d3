Run 09: timing ECO on run 07's routed database
==============================================

Run 09 is ``make eco`` (``flow/eco.tcl`` at 1addc57, with
``MATCH_CELL_FOOTPRINT=0`` as in 7dd1db4) on run 07's ``6_final.odb``, at 4
threads. It reads the flow's SPEF of the routed block, repairs slew,
capacitance and fanout, then setup and hold, legalises, takes the wires off
every net with a new, moved or resized cell, routes those nets again, repairs
antennas, fills, and writes the variant ``eco`` through the stock report and
GDS stages.

.. code-block:: text

   worst slack max -1.21
   worst slack min -0.03
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0035] Found 25 fanout violations.
   [INFO RSZ-0036] Found 51 capacitance violations.
   [INFO RSZ-0038] Inserted 70 buffers in 98 nets.
   [INFO RSZ-0094] Found 60 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   [INFO FLW-0990] ECO: 292 instances new, moved or resized; 506 nets routed again.
   [INFO GRT-0015] Inserted 61 diodes.
   [INFO ANT-0002] Found 4 net violations.

The flow's final report on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Worst setup slack, slow
     - -1.21 ns
     - -1.76 ns
   * - Total negative setup slack
     - -40.8 ns
     - -26.0 ns
   * - Setup and hold endpoints that miss
     - 99 and 11
     - 36 and 0
   * - Slew, fanout and capacitance misses
     - 43, 25 and 50
     - 22, 4 and 37

Hold is met and most misses are gone, but the worst path got worse. The
resizer has parasitics only for nets that the SPEF holds, and estimates every
net that it creates from the wire-load model (EST-0027 in the log). One of the
new fanout buffers (``fanout5696``, a ``sg13g2_buf_1``) was placed far from
its loads, and after routing it drives 0.63 pF at a slew of 3.9 ns on the
path from ``u_bist.bist_seen`` to ``b_men_q`` of bank pair 1. The repair of
the next round has to estimate new nets from global routes
(``estimate_parasitics -global_routing`` after the incremental global route)
before it judges them.

The run also showed two faults of the script, both fixed since: it routed a
second time after antenna repair whatever the repair did (cb5b2d8), and it ran
only one round of antenna repair, which left 4 nets with antenna violations
(4cfafb6). The script file was edited while this run was still reading it,
and OpenROAD stopped on the fragment after its last command, once the
database and SDC were written; the report and GDS stages were then started
by hand.
