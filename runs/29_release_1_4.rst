Run 29: release 1.4, the ECO's tree step on the macro branches too
==================================================================

The ECO of commit 2f8d66f (``make eco NUM_CORES=8``, then ``make -k views
signoff-run checks review-report size-report
REVIEW_SPEF_DIR=build/signoff/fdps/parasitics``) on a copy of run 26's
base layout, from 05:23 to 07:37, with nothing done by hand, beside run 28
for its first hour. The base layout is the one that CI at 0eeaa36
reproduces up to placement (runs/27_eco_margin_and_lock.rst). 2f8d66f is run
28's flow (runs/28_eco_register_tree_step.rst) with one change: the tree step
(``fdps_upsize_slow_clock_buffers``) takes every clock tree buffer below
drive 16 whose net reads over 0.3 ns of slew at a sink, the macros' branches
included.

Rounds
------

.. code-block:: text

   round 1: upsize_drivers 269 swapped; buffer_slow_drivers 92 buffers (over 70%); clock pins 0;
            upsize_slow_clock_buffers 8 (clknet_4_1_0 of set 0, 4_4_0, 4_6_0, 4_7_0 of set 1, and
            clknet_1_0_1 and 1_1_1 of both sets' macro trees); 436 cells changed, 1,084 nets routed again
   round 2: 14 buffers, 0 tree buffers, 1 clock buffer before two antenna diodes of a macro tree net;
            45 cells, 110 nets
   round 3: 5 buffers; 9 cells, 19 nets

After round 2, on sign-off's extraction: register spread 0.565 ns, SRAMs
0.531 ns before the register mean.

Verdict
-------

``make signoff-run``: **SIGNOFF FAIL fdps: 29 passed; failed: rebuilt; not
applicable: frozen, levels, faults, record**. ``rebuilt`` failed only on
the committed Liberty views, which were run 28's. Every own check passed:
scan shift through 8 chains of 709 flops, four-state reset, congestion,
TopMetal2, floorplan, spares (77 clusters), clock gates; views read-back
within +0.0740 ns slow and -0.0364 ns fast. ``make diode-count``: no
buffer owed to diodes in any round.

The views and ``runs/signoff.csv`` of this run were committed as 1252ec6
(on 30bc01b, whose flow files equal 2f8d66f's). ``signoff run
signoff/fdps.toml --release --out build/signoff/release -j 8`` at 1252ec6
on this build: **SIGNOFF PASS fdps: 31 passed; not applicable: frozen, levels, faults** (rebuilt 4 of 4, goals 7 of 7, record 17 of 17, lock 3 of 3); about 16 minutes.

Figures
-------

Sign-off: setup +0.317 ns, hold +0.052 ns in every mode (goal +0.036),
power 88.7 mW (clock network 16.8), cell area 738,615 um2, wire 3.78 m,
clock pin slew 106.5 ps at the typical corner, IR drop 0.081%, latency 575
and block 567 cycles, no DRC, LVS or antenna violation.

Review report on sign-off's extraction, before (run 26, release 1.3) and
after:

.. code-block:: text

   Clock arrival of clk_core, slow corner     min     mean      max   spread
     registers, run 26                       2.097    2.333    2.888    0.791
     registers, run 29                       2.089    2.331    2.655    0.565
     SRAM clock pins, run 26                 1.880    2.030    2.165    0.286
     SRAM clock pins, run 29                 1.713    1.799    1.958    0.246
   Fast corner: registers 0.890 / 0.995 / 1.179 (0.289), SRAMs 0.750 / 0.802 / 0.896
   Nearest the capacitance limit, slow
     run 26: a_dout_q[22] of bank 1 set 0        501.2 of 600 fF   83.5%
     run 29: a_dout_q[5] of bank 2 set 1         365.6 of 600 fF   60.9%
   Nearest the slew limit, slow
     run 26: _71206_/Y                           2.047 of 2.507 ns 81.6%
     run 29: _42388_/Y                           1.710 of 2.507 ns 68.2%
   DR7 macro outputs to their registers, slow: +1.285 ns (run 26: +1.040)
   DR7 read-back to bist_dout, slow: +2.039 ns (+2.039)
   DR8 hold into macro inputs, fast: +0.079 ns (+0.051); hold buffers 765 (856)
   Capture, scan_en: latest 2.012 ns after the port, setup +33.120 ns; earliest 0.440 ns, hold +0.413 ns

Size report: 1,146 clock tree buffers and one from the ECO, 812
``scan_en`` tree buffers, 682 hold buffers and 83 from the ECO, 93 antenna
diodes from the ECO, 1,232 spare and tie cells in 77 clusters (15,089 um2),
288 ECO additions, none removed.

What missed
-----------

* Register spread 0.565 ns against the aim of 0.5 ns (under release 1.2's
  0.727 ns).
* The clock-pin step again put a buffer before antenna diode pins of a
  macro tree net (listed in the README).
