Run 17: make signoff at 21f1a89, slew buffers in the ECO
========================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit 21f1a89 with an
empty build folder, started at 13:15 and run to its end with nothing done by
hand (4 hours 12 minutes). Against run 16 (cd6bfd5) the commit changes the
ECO and the views:

* Each ECO round buffers weak drivers and macro inputs of slow nets
  (``fdps_buffer_slow_drivers`` in ``flow/upsize_drivers.tcl``): wherever the
  extraction gives a pin over 80% of its slew limit at the slow corner, a
  ``sg13g2_buf_4`` goes right after the net's driver if that is a logic gate
  or a flop, or right before the pin if that is a macro input. Incremental
  global routing starts before the step.
* The views carry the 5% OCV derates in their delays, are written without
  driving cells, and their read-back compares ``rst_n`` by its arc only.

The flow up to the base layout is unchanged and repeated run 16's exactly
(the same ``6_final.odb``, byte for byte). A trial by hand of the same ECO on
that base layout (in ``/var/cache``, started an hour earlier) gave the same
``eco1`` database byte for byte.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 17
   * - Synthesis to the base GDS
     - 99 min
     - 89 min
   * - ECO round 1, with its report and GDS
     - 92 min
     - 95 min (a trial ran beside it)
   * - ECO round 2
     - 29 min
     - 39 min
   * - Sign-off run
     - 17 min (DRC 976 s, LVS 882 s)
     - 18 min (DRC 1,074 s, LVS 971 s)
   * - Own checks, review and size reports, views
     - 26 min
     - 11 min (the size report stopped, below)

The ECO rounds:

.. code-block:: text

   round 1 (base to eco1)
   worst slack max -1.13
   worst slack min -0.09
   [INFO FLW-0996] upsize_drivers: 42445 outputs read at slow, down to a slack of 4.8000 pF; 213 drivers swapped.
   [INFO FLW-0987] buffer_slow_drivers: 145974 pins read at slow; 149 buffers inserted.
   [INFO RSZ-0034] Found 88 slew violations.
   [INFO RSZ-0036] Found 79 capacitance violations.
   [INFO RSZ-0038] Inserted 78 buffers in 140 nets.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO FLW-0990] ECO: 1238 instances new, moved or resized; 2140 nets routed again.
   [INFO GRT-0015] Inserted 130 diodes.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   round 2 (eco1 to eco)
   worst slack max 0.14
   worst slack min 0.00
   [INFO FLW-0996] upsize_drivers: 42762 outputs read at slow, down to a slack of 4.8000 pF; 32 drivers swapped.
   [INFO RSZ-0038] Inserted 21 buffers in 65 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0990] ECO: 155 instances new, moved or resized; 318 nets routed again.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO GRT-0015] Inserted 1 diodes.

Verdict
-------

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 411 s
           fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row fdps:electrical:slew/*/slow_1p08V_125C: remove the row
   PASS  slack        57 of 57 items passed, 424 s
   FAIL  clocks       12 of 15 items passed, 538 s
           fail slew/func/typ_1p20V_25C: 151.72 ps (at most 150), g_bank[2].u_bank_pair.bist_b_data[28]$_DFF_P_/CLK; 1 of 5669 pins over
           fail slew/shift/typ_1p20V_25C: 151.72 ps (at most 150), g_bank[2].u_bank_pair.bist_b_data[28]$_DFF_P_/CLK; 1 of 5669 pins over
           fail slew/capture/typ_1p20V_25C: 151.72 ps (at most 150), g_bank[2].u_bank_pair.bist_b_data[28]$_DFF_P_/CLK; 1 of 5669 pins over
   PASS  lvs          10 of 10 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1074 s
   SIGNOFF FAIL fdps (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The 27 checks that pass include lock, design, bench, coverage, mutants,
gatesim, equiv, crossings, placement, macros, grid, routing, antenna,
parasitics, slack, power, ir, drc and lvs. The sign-off run notes that the
kit's extra DRC rules were not run.

* Electrical: every pin now meets its slew, capacitance and fanout limit at
  every corner (worst slew 0.4445 ns against 0.595 at ``A_ADDR[4]`` of bank
  3 set 1; worst load 277.6 fF against 300). Run 16's 6 slew pins are
  closed. The item that fails is the pending row of run 16's slew miss,
  under which nothing fails any more.
* Clocks: one register clock pin is over the bar of 150 ps at the typical
  corner (below).

``make`` ended with an error, from the sign-off verdict and from ``make
size-report``, which stopped on 154 cells of no known origin (the slew
step's ``fdps_slew*`` buffers, which its table of prefixes did not name;
fixed after the run and run again on this layout, below). The own checks
passed: scan shift through all 8 chains, four-state reset, global-route
congestion (0.02%), TopMetal2 and the floorplan check with the clock
corridor. ``make views`` passed its read-back (below).

Clock slew: 1 pin over at the typical corner
--------------------------------------------

``bist_b_data[27]`` and ``bist_b_data[28]`` of bank pair 2, two BIST
read-back registers, hang on ``clknet_6_63_0_clk_core_regs``, a level-6 net
of the tree: a ``sg13g2_buf_16`` at (1499, 1026) um drives three leaf
buffers and the two registers at x = 1641 to 1843 um over about 760 um of
wire. Slew at ``bist_b_data[28]/CLK``, typical corner, on each layout's
sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slew
     - The net routed again?
   * - Base (runs 15 to 17)
     - 138.9 ps
     - no
   * - Run 16, final
     - 124.9 ps
     - yes: ECO round 1 resized ``bist_b_data[28]`` to ``sdfrbpq_2``
   * - Run 17, final
     - 151.7 ps
     - yes: ECO round 1 resized ``bist_b_data[27]`` to ``sdfrbpq_2``

The wire's length and capacitance are about the same in all three
(0.138 to 0.145 pF); the route that the ECO gives the net decides how much
of the resistance lies between the driver and the two registers. No other
register or macro clock pin reads over 105 ps on any of the three layouts.

Fix, committed after the run (f0d3a05): a third ECO step
(``fdps_buffer_slow_clock_pins``) reads the typical-corner slew of every
clock pin of a register, clock gate or macro, and puts the pins of a net
that read over 80% of the bar behind a new ``sg13g2_buf_8`` at their centre,
at most 8 to a buffer. On the base layout it takes exactly these two
registers. Its trials are under "Trials of the clock step" below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 16
   * - Setup, slow, func
     - +0.364 ns
     - +0.585 ns
   * - Hold, fast (func, shift, capture)
     - +0.025 ns
     - +0.025 ns
   * - Hold, slow
     - +0.121 ns
     - +0.090 ns
   * - Removal, capture, fast
     - +0.249 ns
     - not recorded
   * - DR7, macro outputs to registers / read-back to ``bist_dout``
     - +1.358 / +1.985 ns
     - +1.273 / +1.976 ns
   * - DR8, hold at the macro inputs, fast / slow
     - +0.030 / +0.121 ns, 605 hold cells
     - +0.025 / +0.090 ns, 644
   * - Clock arrival at the registers, slow: mean, spread
     - 2.320 ns, 0.746 ns
     - 2.333 ns, 0.776 ns
   * - Clock arrival at the registers, fast: mean, spread
     - 1.031 ns, 0.394 ns
     - 1.035 ns, 0.410 ns
   * - Port registers against the mean, slow / fast
     - -0.085 to +0.021 / -0.042 to +0.017 ns
     - -0.071 to +0.035 / -0.039 to +0.023 ns
   * - Longest SRAM read-data net
     - 49.3 um, 12.4 fF (``B_DOUT[29]``, bank 2 set 0)
     - 49.3 um, 12.4 fF
   * - Cells, fill and taps aside / area
     - 43,663 / 769,618 um2
     - 43,608 / 769,260 um2
   * - ECO additions: diodes, hold buffers, repair and slew buffers
     - 144, 95, 253
     - 137, 134, 166
   * - Power on the workload / static IR drop
     - 113.8 mW / 0.147% (1.77 mV, VSS)
     - 113.8 mW / 0.164% (1.97 mV)
   * - Wire length
     - 3,818,380 um
     - 3,798,693 um
   * - Bench block and latency cycles
     - 567 and 575
     - 567 and 575
   * - Coverage lines / branches, mutants / control
     - 99.72% / 99.19%, 100% / 90%
     - 99.72% / 99.19%, 100% / 90%

Setup fell from +0.585 to +0.364 ns; the worst path is now
``u_output.tag_bank[4][0]`` to ``u_output.beat_data[46]``, in the band, not
near a macro input that the step buffered. Why it moved was not traced.

The size breakdown (``make size-report`` with the prefix table fixed, run on
this layout after the run): 5,669 flops, 3 clock gates, 28,306 other
synthesised cells, 4,912 timing and fanout repair buffers, 356 port buffers,
510 hold buffers from the flow, 1,206 tie cells, 1,959 clock tree buffers,
250 antenna diodes and 492 ECO additions (144 diodes, 95 hold buffers, 253
repair and slew buffers).

Hand-off views
--------------

``make signoff`` built the views with the views script of 25e0590, and
their read-back passed:

.. code-block:: text

   view pin check passed
   PASS slow: 706 port slacks compared over 357 ports
        slow: largest difference +0.0855 ns, hold s_axis_tdata[9]: block +0.3149, top +0.4004
   PASS slow: every compared port slack of the top within 0.1 ns of the block's
   PASS fast: 706 port slacks compared over 357 ports
        fast: largest difference -0.0279 ns, setup bist_dout_a[1]: block +2.9796, top +2.9517
   PASS fast: every compared port slack of the top within 0.04 ns of the block's
   view timing check passed

The views are not committed: the run is not signed off, and the ECO has
changed since.

Trials of the clock step
------------------------

Trials by hand, not ``make signoff``. The same commands as the run's
``make eco``, on the same base layout, 8 threads (6 for the third round):

* Third round on the trial's copy of run 17's final layout, with the step:
  it took the two registers (149.1 and 151.7 ps) and inserted one
  ``sg13g2_buf_8`` at (1648.68, 1095.90) um; 32 instances new, moved or
  resized, 51 nets routed again. ``signoff run --only
  parasitics,slack,electrical,routing,antenna,clocks,placement,macros,grid,equiv,drc,lvs``
  on the result: all pass but the stale pending row; clock pin slew at most
  104.3 ps (``engine_set_local``, bank pair 2), setup +0.363 ns, hold +0.028
  ns at the fast corner, DRC and LVS clean.
* Both rounds from the base layout with the step in each (the head's
  ``make eco``, 8 threads, a trial named t21): round 1 took the same two
  registers at 138.9 ps and inserted one buffer (1,243 instances new, moved
  or resized; 157 diodes); round 2 read setup +0.43 ns and hold -0.09 ns on
  round 1's extraction, found no clock pin over 80% of the bar (worst 106.7
  ps), and made 388 edits with 39 hold buffers. Sign-off on the result
  (``--only`` every layout and timing check): clocks, electrical, routing,
  antenna, power, IR, DRC, LVS and the constraint checks pass, setup +0.360
  ns (clocks fails only the pending row of
  run 17's miss), but **slack fails on hold at the fast corner: 2 endpoints
  at SRAM data inputs, -0.017 ns** (``b_din_q[28]`` to ``B_DIN[28]`` of bank
  2 set 0, through one ``buf_4``) and -0.015 ns (``u_bist.macro_b_din[25]``
  to ``B_BIST_DIN[25]`` of bank 3 set 0). These are the DR8 paths that review
  case C7 calls thin (+0.030 ns in run 17); neither lies on a net that the
  clock step touched, and the driver of the first was not swapped by the
  drive step. ``make views`` on that layout passed its read-back.

The clock step is therefore not enough for a signed-off run: the hold
repair at the macro inputs needs more margin, or a hold step of its own
after the last routing, before the next whole run.
