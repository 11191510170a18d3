Run 18: make signoff at f03fa00, hold repair on matched parasitics
==================================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit f03fa00 with an
empty build folder, started at 20:30 and run to its end with nothing done by
hand (5 hours 1 minute). Against run 17 (21f1a89) the commit changes only the timing
ECO (``flow/eco.tcl``, ``flow/spef_keep.py``):

* The clock step (f0d3a05): a ``sg13g2_buf_8`` before clock pins of
  registers, clock gates and macros over 80% of the 150 ps bar at the
  typical corner.
* Parasitics matched to the edits (f03fa00): each round records every net's
  pins as the extraction holds them; whenever it reads the parasitics again,
  the nets that are new, reconnected or gone keep the placement estimate and
  the others take the extraction. It reads them so after each of its own
  steps, after ``repair_design``, before the hold repair and after it, and
  repairs hold again while an endpoint is under the margin (up to three
  passes).

A first start at 2dfe6f0 (the whole extraction read again before the hold
repair) was stopped in the base flow's detailed routing once trial t22 showed
that fix to be wrong (below). The base layout repeated runs 15 to 17's
exactly (``6_final.odb``, md5 bab5e675...).

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17
     - Run 18
   * - Synthesis to the base GDS
     - 89 min
     - 97 min
   * - ECO round 1, with its report and GDS
     - 95 min
     - 105 min (a trial ran beside it for the first hour)
   * - ECO round 2
     - 39 min
     - 71 min
   * - Sign-off run
     - 18 min (DRC 1,074 s, LVS 971 s)
     - 15 min (DRC 935 s, LVS 870 s)
   * - Views, own checks, review and size reports
     - 11 min
     - 13 min

The ECO rounds:

.. code-block:: text

   round 1 (base to eco1)
   worst slack max -1.13
   worst slack min -0.09
   [INFO FLW-0996] upsize_drivers: 42445 outputs read at slow, down to a slack of 4.8000 pF; 213 drivers swapped.
   [INFO FLW-0987] buffer_slow_drivers: 145974 pins read at slow; 149 buffers inserted.
   [INFO FLW-0975] buffer_slow_clock_pins: clknet_6_63_0_clk_core_regs, g_bank\[2\].u_bank_pair.bist_b_data\[27\]$_DFF_P_/CLK 0.1366 ns, g_bank\[2\].u_bank_pair.bist_b_data\[28\]$_DFF_P_/CLK 0.1389 ns against 0.150: sg13g2_buf_8 before them at (1648.68, 1095.90)
   [INFO RSZ-0038] Inserted 78 buffers in 140 nets.
   [INFO RSZ-0046] Found 121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO FLW-0989] ECO hold check 1: 0 endpoints under the hold margin of 0.03 ns on the extraction, worst 0.0300 ns.
   [INFO FLW-0990] ECO: 1300 instances new, moved or resized; 2237 nets routed again.
   [INFO GRT-0015] Inserted 170 diodes.
   [INFO GRT-0015] Inserted 14 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   round 2 (eco1 to eco)
   worst slack max 0.21
   worst slack min -0.01
   [INFO FLW-0996] upsize_drivers: 42781 outputs read at slow, down to a slack of 4.8000 pF; 25 drivers swapped.
   [INFO FLW-0987] buffer_slow_drivers: 146831 pins read at slow; 12 buffers inserted.
   [INFO FLW-0974] buffer_slow_clock_pins: 5704 clock pins read at typ, worst 0.1044 ns; 0 buffers inserted.
   [INFO RSZ-0038] Inserted 97 buffers in 120 nets.
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0989] ECO hold check 1: 1 endpoints under the hold margin of 0.03 ns on the extraction, worst 0.0029 ns.
   [INFO FLW-0989] ECO hold check 2: 1 endpoints under the hold margin of 0.03 ns on the extraction, worst 0.0029 ns.
   [INFO FLW-0989] ECO hold check 3: 1 endpoints under the hold margin of 0.03 ns on the extraction, worst 0.0029 ns.
   [INFO FLW-0990] ECO: 336 instances new, moved or resized; 582 nets routed again.
   [INFO GRT-0015] Inserted 26 diodes.

Round 1 of run 17 had found 94 hold endpoints and inserted 90 buffers, and
its round 2 started at -0.09 ns of hold; here round 2 starts at -0.01 ns. In
round 2 each of the three hold checks read one endpoint at +0.0029 ns, under
the margin; the repair, asked again, found it and inserted nothing, and ended
at +0.033 ns on its own reading. The round's log does not name the endpoint.

A weakness of f03fa00, found while the run went on: the database escapes
some net names (``bank_rd_addr\[24\]``, a net named after a register bit),
and ``flow/spef_keep.py`` compared those names with their escapes, so such a
net, once reconnected, was not dropped from the copy and kept the extraction
of its old connections. That hit 43 nets in round 1 and 24 in round 2
(``STA-1651`` warnings in the rounds' logs), most of them nets of the SRAM
pin registers (``g_bank[0].u_bank_pair.g_set[1].a_dout_q[29]`` and the like)
and ``bank_rd_addr[*]``. Sign-off judges the final layout on its own
extraction, so the verdict does not rest on it, but the ECO's hold repair
read those nets on stale parasitics; the one endpoint that round 2's hold
checks kept reading at +0.0029 ns may be among them (not traced). The fix,
committed after the run, compares both sides without their escapes.

Verdict
-------

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 247 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout15816/X 366 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout15816/X 329.4 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout15816/X 366 fF (at most 300)
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst fanout15816/X 329.4 fF (at most 300)
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout15816/X 366 fF (at most 300)
           fail capacitance/capture/typ_1p20V_25C: 1 pins over; worst fanout15816/X 329.4 fF (at most 300)
   PASS  slack        57 of 57 items passed, 253 s
   PASS  clocks       15 of 15 items passed, 419 s
   PASS  lvs          10 of 10 items passed, 870 s
   PASS  drc          3 of 3 items passed, 935 s
   SIGNOFF FAIL fdps (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The 28 checks that pass include lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, crossings, structure, placement, macros, grid, routing,
antenna, parasitics, slack, clocks, power, ir, corners, sdc, constrained,
exceptions, goals, drc and lvs. Hold is met in every mode at every corner
(+0.027 ns at the fast corner, +0.078 ns slow): the two SRAM-input misses of
trial t21 are closed. The clock pin slew is at most 104.5 ps (run 17:
151.7 ps). ``make`` ended with an error from the sign-off verdict only; the
own checks passed (scan shift through all 8 chains of 708 or 709 flops,
four-state reset, global-route congestion 0.02%, TopMetal2, the floorplan
check with the clock corridor), as did the review and size reports and the
views' read-back.

Capacitance: 1 pin over at the slow and typical corners
-------------------------------------------------------

``fanout15816`` is a ``sg13g2_buf_1`` that round 2's ``repair_design`` made
to split the fanout of ``_05933_`` (an ``sg13g2_inv_4`` at (1548, 1124) um).
Its net ``net15780`` runs from (1849, 1121) um to two gates beside it and two
gates and four antenna diodes at y = 308 to 315 um, about 800 um down across
the macro rows: 349 fF of wire on sign-off's extraction, 366 fF with the pins
(at most 300 at the slow corner; 293 fF at the fast corner, within its
limit). The placement estimate that the round read for this new net gives
186 fF, 62% of the limit, which ``repair_design`` with its 30% margin takes as
met; the route is about twice the estimate, as for run 15's two capacitance
misses on nets around the east macros. No later round reads the net on an
extraction.

Fix, committed after the run and not yet run in a whole ``make signoff``: the
round runs its driver step (``fdps_upsize_drivers``) again after
``repair_design``, on the parasitics as read then, so that a buffer of drive
1 or 2 whose estimated load is over 60% of its limit gets the drive of four
(this buffer at 186 fF of 300 would have been taken).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 17
   * - Setup, slow, func
     - +0.302 ns
     - +0.364 ns
   * - Hold, fast (func, shift, capture)
     - +0.027 ns
     - +0.025 ns
   * - Hold, slow
     - +0.078 ns
     - +0.121 ns
   * - DR7, macro outputs to registers / read-back to ``bist_dout``
     - +1.327 / +1.996 ns
     - +1.358 / +1.985 ns
   * - DR8, hold at the macro inputs, fast / slow
     - +0.027 / +0.078 ns, 637 hold cells
     - +0.030 / +0.121 ns, 605
   * - Clock pin slew, typical corner, worst
     - 104.5 ps
     - 151.7 ps
   * - Clock arrival at the registers, slow: mean, spread
     - 2.329 ns, 0.760 ns
     - 2.320 ns, 0.746 ns
   * - Clock arrival at the registers, fast: mean, spread
     - 1.033 ns, 0.399 ns
     - 1.031 ns, 0.394 ns
   * - Port registers against the mean, slow / fast
     - -0.092 to +0.025 / -0.046 to +0.021 ns
     - -0.085 to +0.021 / -0.042 to +0.017 ns
   * - Longest SRAM read-data net
     - 49.3 um, 12.4 fF (``B_DOUT[29]``, bank 2 set 0)
     - 49.3 um, 12.4 fF
   * - Cells, fill and taps aside / area
     - 43,846 / 771,579 um2
     - 43,663 / 769,618 um2
   * - ECO additions: diodes, hold buffers, repair and slew buffers, clock buffers
     - 211, 127, 336, 1
     - 144, 95, 253, 0
   * - Power on the workload / static IR drop
     - 113.8 mW / 0.143% (1.72 mV)
     - 113.8 mW / 0.147% (1.77 mV)
   * - Wire length
     - 3,816,400 um
     - 3,818,380 um
   * - Bench block and latency cycles
     - 567 and 575
     - 567 and 575
   * - Coverage lines / branches, mutants / control
     - 99.72% / 99.19%, 100% / 90%
     - 99.72% / 99.19%, 100% / 90%

Hand-off views
--------------

``make signoff`` built the views, and their read-back passed (pins, north
order, TopMetal2, arcs on every port; port slacks of the top within +0.0870
ns of the block's at the slow corner and -0.0277 ns at the fast one). They
are not committed, and release 1.0 is not made: the run is not signed off,
and the ECO has changed since.

Hold at the SRAM inputs: cause and fix
--------------------------------------

Trial t21 (run 17's record) ran the ECO of 21f1a89 with the clock step from
the base layout and missed hold at two SRAM inputs at the fast corner. Both
endpoints read about the same slack on the second round's input (round 1's
extraction) as at sign-off: ``B_DIN[28]`` of bank 2 set 0 -0.0158 ns, and
``B_BIST_DIN[25]`` of bank 3 set 0 -0.0172 ns. The second round's hold repair
nevertheless ended at +0.031 ns and left both. A session by hand that ran the
round's steps on the same input read -0.0158 ns after reading the extraction
and +0.061 ns after ``repair_design``: ``repair_design``
leaves each net that it tried on the placement estimate, also where it
changed nothing. The estimate gave the net into ``B_DIN[28]`` 84 fF where
the extraction gave 69 fF, so a slew of 0.13 ns at the pin in place of 0.07
ns, and the SRAM's hold time, which falls as the slew rises, 0.272 ns in
place of 0.320 ns.

First fix (2dfe6f0): read the whole extraction again before the hold repair,
and check hold after it. Trial t22, the second round of 2dfe6f0 on trial
t21's round-1 layout (8 threads), then failed sign-off's ``slack`` on 3 hold
endpoints at SRAM byte-mask inputs, at both the slow and the fast corner
(-0.058 ns at ``B_BM[17]`` of bank 3 set 1). ``repair_design`` had left
``place11636`` driving 2 of its 8 loads; read again, its net took the
extraction of its old connections (45 fF), so the slew at ``B_BM[17]`` read
0.13 ns where the new net gave 0.06 ns, the hold time read 0.08 ns short, and
the hold repair passed the endpoint by. The first start of this run, at
2dfe6f0, was stopped in the base flow's detailed routing once this was seen.

Second fix (f03fa00): the round records every net's pins as the extraction
holds them, and whenever it reads the parasitics again it drops the nets that
are new, reconnected or gone from a copy of each corner's extraction
(``flow/spef_keep.py``), so that those keep the placement estimate and the
rest take the extraction. It reads them after each of its own steps, after
``repair_design``, before the hold repair and after it, and repairs hold
again while an endpoint is under the margin (up to three passes). Trial t23,
the second round of f03fa00 on the same round-1 layout (6 threads):

.. code-block:: text

   [INFO FLW-0991] ECO parasitics: 179 nets new or reconnected keep the placement estimate and 0 are gone; the other 43356 take the extraction.
   [INFO RSZ-0046] Found 88 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO FLW-0991] ECO parasitics: 300 nets new or reconnected keep the placement estimate and 0 are gone; the other 43296 take the extraction.
   [INFO FLW-0989] ECO hold check 1: 0 endpoints under the hold margin of 0.03 ns on the extraction, worst 0.0306 ns.
   [INFO FLW-0990] ECO: 421 instances new, moved or resized; 742 nets routed again.

The same round of 21f1a89 had found 51 endpoints and inserted 39 buffers.
``signoff run --only
parasitics,slack,electrical,routing,antenna,clocks,placement,macros,grid,equiv,drc,lvs``
on t23's layout: all 12 pass; setup +0.460 ns, hold +0.0158 ns at the fast
corner (+0.119 ns slow), clock pin slew at most 106.3 ps, DRC (885 s) and LVS
clean. The trials ran by hand in ``/var/cache``, not from ``make signoff``.
