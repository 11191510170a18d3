Run 28: the ECO with the slow-net step, locked legalisation and the register tree step
======================================================================================

The ECO of commit 0eeaa36 (``make eco NUM_CORES=8``, then ``make -k views
signoff-run checks review-report size-report
REVIEW_SPEF_DIR=build/signoff/fdps/parasitics``) on a copy of run 26's
base layout, from 03:55 to 06:16, with nothing done by hand. As for run 27,
the stages up to the base GDS read no file that changed since run 26 but
comments of three RTL files, and CI at 0eeaa36 built the same netlist and
placement (md5 of ``3_place.odb`` 8018faf1). 0eeaa36 is run 27's flow
(runs/27_eco_margin_and_lock.rst) with one more step in the two full
rounds, after the clock-pin step: a buffer of the register tree below drive
16 whose net reads over 0.3 ns of slew at a sink at the slow corner gets the
drive of 16 (``fdps_upsize_slow_clock_buffers``, ``FLW-0909``).

Rounds
------

.. code-block:: text

   round 1: upsize_drivers 269 swapped; buffer_slow_drivers 92 buffers (over 70%); clock pins 0;
            upsize_slow_clock_buffers 4 (clkbuf_4_1_0 of set 0, clkbuf_4_4_0, 4_6_0, 4_7_0 of set 1);
            repair_design nothing; 170 hold buffers in all rounds; 509 cells changed, 1,227 nets routed again
   round 2: 11 swapped, 17 buffers, 0 tree buffers; 52 cells, 112 nets
   round 3: 4 swapped, 0 buffers; 3 hold endpoints under 0.05 ns (worst 0.0375) mended; 7 cells, 18 nets

Sign-off's extraction of each round's input, slow corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Register spread (ns)
     - SRAM mean before the register mean (ns)
     - Outputs over 70% of capacitance, slew
   * - Base (run 26's)
     - 0.690
     - 0.247
     - 168, many
   * - After round 1
     - 0.563
     - 0.247
     - 0, 0 over 75%
   * - After round 2
     - 0.561
     - 0.246
     - 0, 0
   * - Final (sign-off run)
     - 0.559
     - 0.250
     - 0, 0

Verdict
-------

``make signoff-run``: **SIGNOFF FAIL fdps: 29 passed; failed: rebuilt; not
applicable: frozen, levels, faults, record**. ``rebuilt`` failed only on
the committed Liberty views, which were release 1.3's (the LEF and spare
list were equal). Every own check passed: scan shift through 8 chains of
709 flops, four-state reset, congestion, TopMetal2, floorplan, spares (77
clusters, every cell within 150 um), clock gates; views read-back within
+0.0740 ns slow and -0.0364 ns fast. ``make diode-count``: no buffer owed
to diodes in any round.

The views and ``runs/signoff.csv`` of this run were committed as 90e480a, first
release 1.4 commit,
(on 779a8e9, whose flow files equal 0eeaa36's but a comment).
``signoff run signoff/fdps.toml --release --out build/signoff/release -j 8``
at 90e480a on this build: **SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults** (rebuilt 4 of 4, goals 7 of 7, record 17 of 17, lock 3 of 3); about 16 minutes.

Figures
-------

Sign-off: setup +0.316 ns, hold +0.047 ns (goal +0.036), power 88.8 mW
(clock network 16.8), cell area 739,985 um2, wire 3.79 m, clock pin slew
109.1 ps at the typical corner, IR drop 0.081%, latency 575 and block 567
cycles, no DRC, LVS or antenna violation.

Review report on sign-off's extraction (``make review-report``), before
(run 26) and after:

.. code-block:: text

   Clock arrival of clk_core, slow corner     min     mean      max   spread
     registers, run 26                       2.097    2.333    2.888    0.791
     registers, run 28                       2.090    2.330    2.648    0.559
     SRAM clock pins, run 26                 1.880    2.030    2.165    0.286
     SRAM clock pins, run 28                 1.967    2.080    2.319    0.352
   Fast corner: registers 0.890 / 0.995 / 1.172 (0.282), SRAMs 0.834 / 0.904 / 1.060
   Nearest the capacitance limit, slow
     run 26: a_dout_q[22] of bank 1 set 0   501.2 of 600 fF   83.5%
     run 28: _42048_/Y                      187.9 of 300 fF   62.6%
   Nearest the slew limit, slow
     run 26: _71206_/Y                      2.047 of 2.507 ns 81.6%
     run 28: _71595_/Y                      1.706 of 2.507 ns 68.1%
   DR7 macro outputs to their registers, slow: +0.975 ns (run 26: +1.040)
   DR7 read-back to bist_dout, slow: +2.036 ns (+2.039)
   DR8 hold into macro inputs, fast: +0.047 ns (+0.051); hold buffers 852 (856)
   Capture, scan_en: latest 2.015 ns after the port, setup +33.132 ns; earliest 0.439 ns, hold +0.421 ns

Size report: 1,146 clock tree buffers, 812 ``scan_en`` tree buffers, 682
hold buffers and 170 from the ECO, 98 antenna diodes from the ECO, 1,232
spare and tie cells in 77 clusters (15,089 um2), 377 ECO additions, none
removed.

What missed
-----------

* Register spread 0.559 ns against the aim of 0.5 ns (under release 1.2's
  0.727 ns).
* The SRAMs are 0.25 ns before the register mean at the slow corner, under
  the band of 0.3 to 0.6 ns, as on the base layout (release 1.2: 0.25;
  run 26: 0.30, from its ECO routing the macro tree nets again). The macro
  trees have the same slow segment nets (0.46 to 0.82 ns at their leaf
  inputs), which this flow's tree step leaves alone. Given the drive of 16
  on this run's round-2 layout with its extraction, the SRAM mean moved
  from 2.083 to 1.917 ns, 0.413 ns early. 2f8d66f takes those branches
  too; run 29, its ECO on the same base, became release 1.4
  (runs/29_release_1_4.rst).
* Hold at the fast corner is +0.047 ns, 0.004 ns under run 26's, above the
  goal of +0.036 ns.
