Run 12: estimates matched to sign-off, timing-driven placement, two ECO rounds
=============================================================================

What ran
--------

``make layout`` at commit 621ddb0 in the working tree, with a flow folder of
its own and ``NUM_CORES=4`` (not the fixed count of 8, so a run at 8 threads
will not repeat it exactly), then ``make eco`` at 4033d2c (two rounds, each on
sign-off's extraction of the layout before it), then ``signoff run
signoff/fdps.toml -j 8 --record`` on the ECO's layout and ``make checks``.
Against run 10 the flow changed in two ways (run 11 gives the reasons):

* the flow's wire and via estimates follow sign-off's extraction
  (``flow/set_rc.tcl``: via cuts at the technology LEF's resistance,
  capacitance times 1.12 at the slow corner and 0.88 at the fast one);
* global placement is timing-driven.

The flow took 2 hours 15 minutes at 4 threads beside other runs, the ECO
1 hour 40 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - Global placement
     - not timing-driven
     - timing-driven, 497 s
   * - Global route
     - overflow 0
     - overflow 0 after 11 extra iterations; wire length 4,608,928 um
   * - Hold at global route
     - \-
     - 333 endpoints, 304 hold buffers, 995 s
   * - End of global route (flow's estimates)
     - setup 0.00 ns, hold +0.03 ns
     - setup +0.01 ns, hold -0.02 ns
   * - Detailed route
     - 1,669 s at 8 threads
     - 2,426 s at 4 threads; 61 antenna violations, then 4
   * - Sign-off on the routed block before the ECO: setup
     - -1.971 ns, 185 endpoints, -115.1 ns
     - -0.573 ns, 3 endpoints, -0.74 ns
   * - Hold before the ECO
     - -0.028 ns fast, 6 endpoints
     - -0.040 ns fast (19), -0.022 ns slow (5), -0.009 ns typical (2)
   * - Slew and capacitance pins over before the ECO, slow
     - 97 and 117
     - 97 and 76

The second line of the table is what the matched estimates and the
timing-driven placement bought: the routed block came within 0.6 ns of
setup, where run 10 missed by 2 ns at the same RTL and floorplan. The price is
hold: the fast corner's lighter wires gave 333 hold misses at global route,
and the hold repair there took 17 minutes.

ECO
---

.. code-block:: text

   round 1, on sign-off's extraction of the routed block
   worst slack max -0.57
   worst slack min -0.04
   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0036] Found 53 capacitance violations.
   [INFO RSZ-0038] Inserted 17 buffers in 98 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0046] Found 82 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0990] ECO: 260 instances new, moved or resized; 506 nets routed again.
   [INFO GRT-0015] Inserted 29 diodes.
   round 2, on sign-off's extraction of round 1
   worst slack max 0.15
   worst slack min 0.03
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 46 capacitance violations.
   [INFO RSZ-0038] Inserted 1 buffers in 52 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0990] ECO: 29 instances new, moved or resized; 59 nets routed again.

Both rounds routed to 0 violations and ended with 0 antenna violations.

Sign-off on the ECO's layout
----------------------------

Setup and hold are met in every mode at every corner. What still misses:

.. code-block:: text

   OPEN  electrical   16 of 28 items passed, 225 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst place12772/A 2.642 ns (at most 2.507), place12773/X 2.609 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 44 pins over; worst place12773/X 414.8 fF (at most 300), place13410/X 388.2 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 21 pins over; worst place12773/X 370.7 fF (at most 300), place13410/X 346.9 fF (at most 300)
        fail capacitance/func/fast_1p32V_m40C: 5 pins over; worst place12773/X 326.7 fF (at most 300), place13410/X 305.8 fF (at most 300)
   FAIL  slack        56 of 59 items passed, 239 s
        fail removal/capture/fast_1p32V_m40C: -0.022615 ns (at least 0), rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESET_B; 2 of 502 endpoints miss, by 0.0452 ns in all
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row fdps:slack:setup/func/slow_1p08V_125C: remove the row
        fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row fdps:slack:hold/*/fast_1p32V_m40C: remove the row

The two ``pending`` items are rows of run 07 that this layout no longer
needs; they were removed, and the removal miss was listed, after this run.

* The removal miss is a capture-mode check. In capture mode ``rst_n`` is a
  test input with a minimum input delay of 0, and it reaches the reset
  synchroniser 23 ps too early at the fast corner. The flow and the ECO
  repair hold with the ``func`` constraints only, which exclude ``rst_n`` from
  hold (its release is synchronised there). The installed OpenROAD reads a
  second mode's SDC (``read_sdc -mode``) but made no scene of it in a short
  trial, so the ECO cannot yet repair in capture mode.
* The slew and capacitance misses are long nets, most driven by buffers that
  repair_design inserted at placement (``place*``). Both ECO rounds found them
  and reported them repaired with almost no new cells (round 2: 1 buffer for
  52 nets), so the repair is judged on something other than the extracted
  load; the likely cause is that a touched net falls back to a placement
  estimate. The run 13 trial takes it on with repair margins.

The whole run took 2 hours 10 minutes (DRC 7,769 s) and ended:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 981 s
   PASS  drc          3 of 3 items passed, 7769 s
   SIGNOFF FAIL fdps (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): worst setup slack +0.119 ns (func,
slow), worst hold slack +0.031 ns at the fast corner in ``func`` and
``shift``, power 113.5 mW, static IR drop 0.192% on VDD and 0.137% on VSS,
43,451 placed cells (764,817 um2, 50.3% with the macros), wire length
3,795,249 um, bench, coverage (99.724% and 99.187%) and mutants (30 of 30,
18 of 20) as in run 10.

Review findings on this layout
------------------------------

``make review-report`` (flow's extraction of the ECO's layout): SRAM read
registers +1.350 ns and BIST read-back to ``bist_dout`` +2.084 ns at the slow
corner (DR7); hold into the macro inputs +0.004 ns at the fast corner and
+0.061 ns at the slow one, with 692 hold buffers in the layout (DR8; 209 in
run 07, the rest came from the fast corner's lighter wires).

Own checks
----------

All pass on this layout: scan shift through the 8 chains (708 or 709 flops),
four-state reset, congestion (0.03% of gcells above 90% of their tracks),
TopMetal2 (0 shapes), and the floorplan check (45.89% at the floorplan, no
cells between the pairs).
