Run 23: make signoff with hold repaired to the margin in the last ECO round
===========================================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit f27cfc4 with an
empty build folder, started at 18:12 and run to its end with nothing done by
hand (4 hours 16 minutes, with other runs sharing the machine). f27cfc4 changes only
the third ECO round of the release 1.1 flow (159ab24):

* The driver step of the third round also gives logic gates of drive 1 over
  60% of their capacitance limit the drive of two, where the library has
  one (``flow/upsize_drivers.tcl``). Release 1.1 left one such gate,
  ``_41386_/X`` (``sg13g2_mux2_1``), at 80.4% of its limit.
* The third round repairs hold to the margin of 0.03 ns on its extraction,
  where it repaired only misses (``flow/eco.tcl``). Release 1.1 ended at
  +0.0056 ns of hold at the fast corner.

The base flow and the first two rounds are unchanged, and their databases
equal run 20's and run 22's (md5 of the base and second-round
``6_final.odb``). The verdict line is **SIGNOFF PASS fdps: 30 passed; not
applicable: frozen, levels, faults, record**, with ``rebuilt`` among the
passed checks, and ``make`` ended without an error: the views, the own
checks, the review report and the size report ran and passed.

Trials
------

Both trials ran on copies of run 20's build, whose layouts equal run 22's,
and were judged by sign-off's layout and timing checks (``--only
parasitics,slack,electrical,clocks,routing,antenna``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Input, threads
     - Round
     - Result at sign-off
   * - t29
     - run 20's final layout, 4 threads
     - a fourth round: drivers as above with the logic gates, hold to the
       margin; 13 drivers swapped (10 ``mux2_1``, 1 ``nand2_1``, 2
       ``buf_1``), 5 hold buffers, 53 cells new, moved or resized, 109 nets
       routed again
     - all 6 checks pass; setup +0.335 ns, hold in function +0.031 ns at
       the fast corner (run 20: +0.0056), worst output 75.0% of its
       capacitance limit (run 20: 80.4%), slew outputs at most 78.1%
   * - t30
     - run 20's second-round layout, 8 threads
     - the third round of f27cfc4, as a clean run makes it: 16 drivers
       swapped (10 ``mux2_1``, 1 ``nand2_1``, 1 ``sdfrbpq_1``, 4 buffers),
       6 hold buffers, 62 cells, 127 nets
     - all 6 checks pass; setup +0.335 ns, hold in function +0.029 ns
       at the fast corner

In both the round's own last hold check read +0.0308 ns, 0 endpoints under
the margin, and sign-off read +0.031 and +0.029 ns in function on the
routed result: the few hold buffers' routes cost at most 2 ps, where the 40
of round 2 had cost 24 ps. The worst hold of all modes is then the capture
mode's ``scan_en`` to the scan enable of ``u_bist.pin_a[66]`` at +0.012 ns
(+0.012 ns in run 20 as well), a path that the ECO does not time: the flow's
constraints leave ``scan_en`` free, and capture mode gives it a minimum
input delay of 0 (integration notes, section Scan).

Result
------

Run 23's final database equals trial t30's byte for byte (md5 79bff17f...),
so t30 foretold it exactly. Stage times: synthesis to the base GDS 90 min,
ECO rounds 39, 65 and 31 min, views 7 min, sign-off run 20 min (DRC 1129 s,
LVS 1058 s).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        14 of 14 items passed, 24 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    6 of 6 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  placement    3 of 3 items passed, 167 s
   PASS  macros       7 of 7 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   28 of 28 items passed, 280 s
   PASS  slack        57 of 57 items passed, 290 s
   PASS  corners      15 of 15 items passed, 295 s
   PASS  gatesim      22 of 22 items passed, 435 s
   PASS  exceptions   3 of 3 items passed, 517 s
   PASS  constrained  26 of 26 items passed, 518 s
   PASS  clocks       15 of 15 items passed, 518 s
   PASS  sdc          29 of 29 items passed, 526 s
   PASS  power        3 of 3 items passed, 564 s
   PASS  routing      6 of 6 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  rtl          6 of 6 items passed, 878 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  lvs          10 of 10 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1129 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdps: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (f27cfc4)
     - Run 22 (release 1.1's layout)
   * - Setup, slow, func
     - +0.335 ns
     - +0.334 ns
   * - Hold, fast, func
     - +0.029 ns (``b_half_q[1]`` to ``B_BM[16]`` of bank 2 set 1)
     - +0.0056 ns
   * - Hold, fast, all modes
     - +0.012 ns (capture, ``scan_en`` to ``u_bist.pin_a[66]``)
     - +0.0056 ns (every mode)
   * - Hold, slow
     - +0.111 ns
     - +0.111 ns
   * - Output nearest its capacitance limit, slow
     - 75.0% (a register at an SRAM output, 450.2 fF of 600), then 66.8%
     - 80.4% (``_41386_/X``), then 75.0%
   * - Output nearest its slew limit, slow
     - 78.1% (``_71465_/Y``)
     - 78.1%
   * - Cells, fill and taps aside / area
     - 45,064 / 782,603 um2
     - 45,059 / 782,489 um2
   * - Power / IR drop / clock pin slew
     - 109.9 mW / 0.130% / 108.6 ps
     - 109.9 mW / 0.130% / 108.2 ps

The built Liberty models differ from the committed ones (release 1.1's) in
their leakage and in the fifth decimal of some arcs; ``rebuilt`` judged them
equal within its tolerance, and the views read-back passed. The views are
not committed and ``runs/signoff.csv`` stays release 1.1's, since this run
is not a release. The own checks passed: scan shift through 8 chains of 709
flops, four-state reset, congestion, TopMetal2, the floorplan check, the
spare check and the clock gate check.

P3's target of 80% now holds. Hold in function is 0.007 ns short of
release 1.0's +0.036 ns; the 0.03 ns margin of the ECO's hold repair bounds
it, and routing the repair's buffers takes a little of it.
