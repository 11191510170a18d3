Run 22: make signoff from a clean checkout of the release flow
==============================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit 159ab24 with an
empty build folder, started at 17:04 and run to its end with nothing done by
hand (4 hours 12 minutes, with other runs sharing the machine). 159ab24 is
the release 1.1 commit 6830abd with records and documents added: its RTL,
constraints, layout flow and committed views are the release's. The verdict
line is **SIGNOFF PASS fdps: 30 passed; not applicable: frozen, levels,
faults, record**, with ``rebuilt`` among the passed checks, and ``make``
ended without an error: the views, the own checks, the review report and the
size report all ran and passed.

This is the run that run 20 could not be: the layout of the release built
from a clean checkout, with the release's committed views held against the
ones that the run built. Run 21 was to show the same and was stopped in its
ECO rounds by the end of its working session.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 20
     - Run 22
   * - Synthesis to the base GDS
     - 82 min
     - 91 min
   * - ECO round 1, with its extraction, report and GDS
     - 39 min
     - 39 min
   * - ECO round 2
     - 62 min
     - 60 min
   * - ECO round 3, drivers only
     - 24 min
     - 30 min
   * - Views
     - 8 min
     - 8 min
   * - Sign-off run
     - 15 min (DRC 841 s, LVS 813 s)
     - 19 min (DRC 1005 s, LVS 970 s)

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        14 of 14 items passed, 23 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  crossings    6 of 6 items passed, 127 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   28 of 28 items passed, 232 s
   PASS  slack        57 of 57 items passed, 253 s
   PASS  corners      15 of 15 items passed, 254 s
   PASS  macros       7 of 7 items passed, 300 s
   PASS  gatesim      22 of 22 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 469 s
   PASS  constrained  26 of 26 items passed, 471 s
   PASS  clocks       15 of 15 items passed, 472 s
   PASS  power        3 of 3 items passed, 488 s
   PASS  sdc          29 of 29 items passed, 488 s
   PASS  routing      6 of 6 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  rtl          6 of 6 items passed, 788 s
   PASS  lvs          10 of 10 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1005 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdps: 30 passed; not applicable: frozen, levels, faults, record

``record`` is not compared in a run that writes the figures
(``--record``); the figures that it wrote equal the committed
``runs/signoff.csv``, which the run left unchanged. The kit's extra DRC
rules were left out, as in a design of over 10,000 cells.

Repeatability
-------------

The run repeats run 20 exactly. md5 sums are equal for the synthesised
netlist, the floorplan, placement and clock tree databases, the base final
database (22287a38...), the first ECO round's database and the final
database (637fc51b...). The final GDS files are equal record for record but
for their date stamps (the library's and each structure's). The four
committed views equal the built ones byte for byte. Every sign-off figure
equals run 20's but the bench's run time, and the review report, the size
report and the views read-back print the same lines.

Figures
-------

The figures are run 20's, since the layout is the same (run 20's record,
section Figures): setup +0.334 ns at the slow corner, hold +0.0056 ns at the
fast corner and +0.111 ns at the slow one, 45,059 cells with the spares,
782,489 um2, 109.9 mW, IR drop 0.130%, clock pin slew 108.2 ps, the worst
output at 80.4% of its capacitance limit (``_41386_/X``). The own checks
passed: scan shift through 8 chains of 709 flops, four-state reset,
congestion 0.03% of gcells, nothing on TopMetal2, the floorplan check, the
spare check (78 complete clusters, farthest cell 132.8 um) and the clock
gate check.
