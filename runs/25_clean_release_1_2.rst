Run 25: make signoff from a clean checkout of release 1.2
=========================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit c7e1cde with an
empty build folder, started at 07:20 and run to its end with nothing done by
hand (4 hours 17 minutes; the kit's extra DRC side run shared the machine at
4 threads for its first 1 h 43 min). c7e1cde is the release 1.2 commit
b41b93e with documents added: ``git diff b41b93e c7e1cde`` touches only the
README, doc/design_review.rst, doc/physical.rst, runs/ and
flow/report_size.tcl (the size report's row for the ``scan_en`` tree, which
b41b93e's size report lacks), so its RTL, constraints, layout flow, sign-off
configuration and committed views are the release's. The verdict line is
**SIGNOFF PASS fdps: 30 passed; not applicable: frozen, levels, faults,
record**, with ``rebuilt`` (4 of 4) and ``goals`` (7 of 7) among the passed
checks, and ``make`` ended without an error: the views and their read-back,
the own checks (scan shift through 8 chains of 709 flops, four-state reset,
congestion, TopMetal2, floorplan, spares, clock gates), the review report and
the size report all ran and passed.

``signoff run signoff/fdps.toml --release --out build/signoff/release -j
12`` at c7e1cde on this build: **SIGNOFF PASS fdps: 31 passed; not
applicable: frozen, levels, faults** (rebuilt 4 of 4, goals 7 of 7, record
17 of 17, lock 3 of 3; 994 s).

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
   * - Synthesis to placement
     - 18 min
   * - Clock tree
     - 3 min
   * - Global route with its repairs
     - 50 min
   * - Detailed route to the base GDS
     - 41 min
   * - ECO rounds 1, 2 and 3, each with extraction, report and GDS
     - 53, 31 and 30 min
   * - Views
     - 9 min
   * - Sign-off run (DRC 1077 s, LVS 996 s)
     - 18 min

Repeatability
-------------

The run repeats run 24 exactly, although run 24 was resumed from its clock
tree database at f2e71ce. md5 sums are equal for the synthesised netlist
(0be2419f), the placement (e26e3c95), clock tree (e329e7ff), global route
(21d94b42), base final (44e19874), ECO round 1 (4eeec721), round 2
(b93716c2) and final (a81be58d) databases and their netlists. The GDS files
differ only in their date stamps: with the library's and each structure's
dates blanked, their records are equal (6,844,612 records in the final GDS;
the same comparison tells the base GDS from the final one). Every committed
view equals the built one byte for byte; the SPEF views differ only in their
``*DATE`` line. Of sign-off's 92 figures only the RTL simulation's run time
differs (2.682 s against 2.881); ``runs/signoff.csv`` was written again
unchanged. The review report, the size report and the views read-back print
the same lines as run 24's, but for the paths of the checkout.

Figures
-------

The figures are run 24's (runs/24_power_respin.rst): power 89.0 mW (clock
16.9), setup +0.508 ns slow, hold +0.053 ns fast in every mode, 44,490 cells,
743,060 um2, clock pin slew 72.15 ps, IR drop 0.064%, 0 DRC violations.
