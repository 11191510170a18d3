Run 10: make signoff from a clean checkout, uninterrupted
========================================================

Run 10 is ``make signoff NUM_CORES=8`` on a fresh clone of commit 225dcd7
with an empty ``build/``, run once from start to end with nothing done by
hand: synthesis to GDS with the flow of run 08 (reset tree of
``sg13g2_buf_8``, fanout limit in the SDCs, a second round of repairs after
antenna repair at global route), then ``signoff run signoff/fdps.toml -j 8
--record`` and the own checks (``make -k signoff-run checks``). The flow took
73 minutes (detailed routing 1,669 s), the sign-off run 2 hours 6 minutes, of
which DRC 7,584 s. ``make`` ended with an error because the sign-off verdict
is FAIL; every check ran.

The flow repeats exactly: the flow's final report read -1.27 ns and -36.44 ns
of setup, as run 08 did from run 07's placement at the same flow.

Verdict
-------

.. code-block:: text

   FAIL  electrical   13 of 28 items passed, 208 s
   OPEN  slack        53 of 57 items passed, 218 s
   PASS  drc          3 of 3 items passed, 7584 s
   SIGNOFF FAIL fdps (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

27 checks pass, among them bench (block 567 cycles, latency 575), coverage
(lines 99.724%, branches 99.187%), mutants (30 of 30, control 18 of 20),
equiv, crossings, placement, macros, grid, routing, antenna, parasitics,
power (114.0 mW), ir (0.144% VDD, 0.116% VSS), lvs and drc.

Slack is open, every miss under its pending row:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, slow
     - -1.971 ns, 185 of 13,197 endpoints, -115.1 ns in all; worst from
       ``u_sequencer.init_wr_en`` to ``b_din_q[4]`` of bank pair 1
   * - hold, every mode, fast
     - -0.028 ns, 6 endpoints, -0.100 ns in all; worst from
       ``u_input.load_wr_data[18]`` to ``b_din_q[18]`` of bank pair 0

Electrical fails because one item has no pending row: at the typical corner
the SRAM pin ``B_DIN[11]`` of bank 3, set 0 sees a slew of 0.534 ns against
its limit of 0.476 ns, in every mode. The flow repairs only the slow and the
fast corner. The other electrical misses stand under their rows: 97 slew pins
at the slow corner (worst ``_67862_/A2``, 3.57 ns against 2.507), and 117, 68
and 23 capacitance pins at the slow, typical and fast corners (worst
``fanout3020/X``, 947 fF against 600).

Own checks
----------

All pass on this run's layout: scan shift through the 8 chains (708 or 709
flops each), four-state reset, congestion (0.04% of gcells above 90%),
TopMetal2 (0 shapes), and the floorplan check on the routed database
(utilisation at the floorplan 45.89%, no cells between the pairs).

What it decided
---------------

This run is the uninterrupted ``make signoff`` that run 07 was not. It
confirms that the flow of runs 07 and 08 misses setup by about 2 ns after
detailed routing although it meets it at global route (setup 0.00 ns, hold
+0.03 ns in the stage's log). Runs 11 and 12 take the cause on.
