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

Sign-off
--------

``signoff run signoff/fdps.toml -j 8 -D flow=... -D variant=eco`` on the
ECO's layout was stopped during DRC, so it has no verdict. Every other check
had finished:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 110 s
           fail nets: 4 nets break an antenna rule: _01953_ on Metal4 at g_bank[3].u_bank_pair.g_set[0].b_din_q[0]$_SDFF_PP0_/D (ratio 267.91, at most 200.00), net4043 on Metal3 at load_slew4078/A (ratio 508.17, at most 200.00), ...
   FAIL  electrical   13 of 28 items passed, 218 s
           fail slew/func/slow_1p08V_125C: 57 pins over; worst _67864_/B1 4.507 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 84 pins over; worst fanout5696/X 700.7 fF (at most 300), fanout3961/X 694.1 fF (at most 600)
   FAIL  slack        56 of 57 items passed, 222 s
           fail setup/func/slow_1p08V_125C: -2.5431 ns (at least 0), u_bist.bist_seen$_DFF_P_/Q to g_bank[1].u_bank_pair.g_set[0].b_men_q$_DFF_PN0_/D; 90 of 13197 endpoints miss, by 58.44 ns in all

Hold passes at every corner and in every mode, and lock, design, size, bench,
structure, equiv, crossings, placement, coverage, grid, parasitics, corners,
macros, power, gatesim, constrained, clocks, exceptions, sdc, routing, ir,
mutants, rtl and lvs pass. DRC, goals and record did not run.
