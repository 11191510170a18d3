Run 26: release 1.3, laid out again from synthesis
==================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit 98d4ff6 with an
empty build folder, started at 20:17 and run to its end with nothing done by
hand (3 hours 50 minutes). 98d4ff6 changes release 1.2 in three places: the
input's handshake (``rtl/fdps_input.sv``: ``s_axis_tready`` no longer rises,
while a block's last symbol beat must wait, for the beat after a
configuration beat taken without ``tlast``), the SRAM wrapper's BIST_EN
assertions (not applied across a reset; no logic), and the floorplan's macro
supply-pin check (``flow/check_grid.tcl``: a via on every pin shape). The
locked bench and ``split_packet`` case came in with it. The layout flow,
constraints, sign-off configuration and limits are release 1.2's.

The verdict line is **SIGNOFF FAIL fdps: 29 passed; failed: rebuilt; not
applicable: frozen, levels, faults, record**. ``rebuilt`` failed only
because the committed Liberty views and spare list were still release 1.2's
(the LEF was equal); ``goals`` passed 7 of 7. ``make`` then ran the views and
their read-back, the own checks (scan shift through 8 chains of 709 flops,
four-state reset, congestion, TopMetal2, floorplan, spares, clock gates), the
review report and the size report, and all passed.

The views and ``runs/signoff.csv`` of this run were committed as c435862.
``signoff run signoff/fdps.toml --release --out build/signoff/release -j
12`` at c435862 on this build: **SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults** (rebuilt 4 of 4, goals 7 of 7, record 17 of 17, lock 3 of 3); about 17 minutes.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
   * - Synthesis to placement
     - 18 min
   * - Clock tree
     - 5 min
   * - Global route with its repairs
     - 19 min
   * - Detailed route to the base GDS
     - 41 min
   * - ECO rounds 1, 2 and 3, each with extraction, report and GDS
     - 47, 46 and 20 min
   * - Views
     - 7 min
   * - Sign-off run, own checks and reports
     - 27 min

Timing through the flow
-----------------------

Setup and hold on the flow's own extraction at each final report: base
-0.046 and -0.232 ns; ECO round 1 +0.411 and -0.003 ns; round 2 +0.439 and
+0.023 ns; the third round found 3 hold endpoints under 0.05 ns on
sign-off's extraction (worst 0.0417 ns) and repaired them with 3 buffers.
Sign-off: setup +0.328 ns slow, hold +0.051 ns fast in every mode.

Figures
-------

Sign-off (``runs/signoff.csv``): 43,048 synthesised cells, 44,183 placed
cells, 739,700 um2 of cells, 3.815 m of wire, power 88.8 mW (clock network
16.8, SRAMs 17.0), setup +0.328 ns, hold +0.051 ns, clock pin slew 109.1 ps,
IR drop 0.081%, no DRC violation, latency 575 and block period 567 cycles.

Review report on sign-off's extraction (``make review-report``):

.. code-block:: text

   Clock arrival of clk_core, slow corner, late rising edge in ns
     sinks                pins  timed      min     mean      max   spread
     registers            5749   5672    2.097    2.333    2.888    0.791
     SRAM clock pins        32     32    1.880    2.030    2.165    0.286
     port registers: 400, arrival against the register mean -0.123 to +0.154 ns
   Clock arrival of clk_core, fast corner
     registers            5749   5672    0.893    0.996    1.272    0.379
     SRAM clock pins        32     32    0.791    0.877    0.956    0.164
   DR7 macro outputs to their registers, slow: +1.040 ns
   DR7 read-back to bist_dout, slow: +2.039 ns
   DR8 hold into macro inputs, fast: +0.051 ns; hold buffers in the layout: 856
   Nearest the capacitance limit, slow: a_dout_q[22] of bank 1 set 0, 501.2 of 600 fF, 83.5%
   Nearest the slew limit, slow: _71206_/Y, 2.047 of 2.507 ns, 81.6%
   Capture, scan_en, slow: latest arrival 2.026 ns after the port, setup +33.099 ns
   Capture, scan_en, fast: earliest arrival 0.441 ns after the port, hold +0.361 ns

Size report (``make size-report``): 1,146 clock tree buffers and one from the
ECO, 812 ``scan_en`` tree buffers, 682 hold buffers and 174 from the ECO, 219
antenna diodes, 1,232 spare and tie cells in 77 clusters (15,089 um2, 2.04%),
352 ECO additions and no cell removed by the ECO. ``make diode-count``: no
buffer owed to diodes in any ECO round. Views read-back: port slacks within
+0.0737 ns at the slow corner and -0.0365 ns at the fast corner.

What missed
-----------

* Register clock spread 0.791 ns at the slow corner, against the aim of
  0.5 ns (run 24: 0.727 ns).
* Two pins over 80% of their limits at the slow corner: 83.5% capacitance
  and 81.6% slew (run 24: 60.5% and 77.9%). Sign-off's electrical check
  passes; the cause of the two was not looked into in this run.

Macro supply-pin check
----------------------

The floorplan of this run passed the new check with FLW 938: each of 896
macro supply pin shapes carries a via of the grid. ``make grid-probe`` on the
same floorplan (in the working checkout, before the run) builds the grid
with the macro straps 200 um apart from 60 um: ``check_power_grid`` passed it
(PSM-0040 on both nets), and the check stopped it with FLW 930, 32 of 40
``VDD!`` shapes of the first SRAM without a via. With the straps from 8 um,
``check_power_grid`` stopped first (PSM-0069, four ``VDDARRAY!`` pins).
