Runs
====

Every run at 8 threads unless its record says otherwise, slow corner with 5% derates and 0.2 ns setup
uncertainty, all flops scan flops. WNS and TNS are setup; hold is the worst
hold slack; overflow is the global router's total. Area is standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - d1edf8f
     - placement, no timing repair
     - -3.248
     - -1002
     - -0.675 (ideal clock)
     - 1,182 gcells
     - not run
     - 774,077
     - ``01_first_placement.rst``
   * - 02
     - 731e9ed
     - placement with setup repair
     - +0.018
     - 0
     - -0.679 (ideal clock)
     - 1,605 gcells
     - not run
     - 673,338
     - ``02_width14_repair.rst``
   * - 03
     - 5b5af20
     - global route, hold repair running
     - -0.207
     - -0.4
     - -0.626 before repair
     - 0
     - not run
     - 764,987
     - ``03_clock_tree_global_route.rst``
   * - 04
     - 7f8f524
     - global route (early macro clocks), stopped during hold repair
     - +0.013
     - 0
     - -0.292 before repair
     - 0
     - not run
     - not read
     - ``03_clock_tree_global_route.rst``
   * - 05
     - 7f8f524
     - global route again, stopped during hold repair after 30 minutes
     - +0.013
     - 0
     - -0.019 after 130 iterations
     - 0
     - not run
     - not read
     - ``05_clock_layers.rst``
   * - 06
     - e590ed8
     - detailed route, stopped in antenna repair
     - -0.52 at global route
     - -1.32 at global route
     - +0.030 after repair
     - 0
     - 0 after the first route
     - not read
     - ``06_routed_first_floorplan.rst``
   * - 07
     - 882b57d
     - GDS and sign-off (clean checkout)
     - -1.914 (sign-off)
     - -123.9 (sign-off)
     - -0.019 (sign-off, fast)
     - 0
     - 0 (sign-off DRC)
     - 761,825
     - ``07_clean_signoff.rst``
   * - 08
     - 427be36
     - GDS (from run 07's placement)
     - -1.27 (flow report)
     - -36.4 (flow report)
     - 5 endpoints miss (flow report)
     - 0
     - 0 (router)
     - not read
     - ``08_reset_tree_repairs.rst``
   * - 09
     - 1addc57
     - ECO on run 07, GDS and sign-off
     - -1.76 (flow report)
     - -26.0 (flow report)
     - met (flow report)
     - 0
     - 0 (router); DRC not finished
     - not read
     - ``09_timing_eco.rst``

   * - 10
     - 225dcd7
     - GDS and sign-off (clean checkout, uninterrupted)
     - -1.971 (sign-off)
     - -115.1 (sign-off)
     - -0.028 (sign-off, fast)
     - 0
     - 0 (sign-off DRC)
     - 764,365
     - ``10_clean_signoff_head.rst``
   * - 11
     - 621ddb0, 4033d2c
     - two ECO rounds on run 07, partial sign-off
     - -0.124 (sign-off)
     - -0.21 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router)
     - not read
     - ``11_eco_on_signoff_extraction.rst``
   * - 12
     - 621ddb0, 4033d2c
     - GDS, two ECO rounds, sign-off (working tree, 4 threads)
     - +0.119 (sign-off)
     - 0 (sign-off)
     - +0.031 (sign-off, fast); removal -0.023 in capture
     - 0
     - 0 (sign-off DRC)
     - 764,817
     - ``12_matched_estimates_eco.rst``
   * - 13
     - 4033d2c
     - second ECO round of run 12 again, with margins and the typical corner; partial sign-off
     - met (sign-off)
     - 0 (sign-off)
     - met (sign-off); removal -0.022 in capture
     - 0
     - 0 (router)
     - not read
     - ``13_eco_margins.rst``
   * - 14
     - ba252d0
     - make eco on run 12's routed block, partial sign-off
     - +0.372 (sign-off)
     - 0 (sign-off)
     - +0.021 (sign-off, fast); removal -0.024 in capture
     - 0
     - 0 (router)
     - not read
     - ``14_eco_at_head.rst``
   * - 15
     - d9a8e9d
     - make signoff from a clean checkout: GDS, two ECO rounds; partial sign-off of the final layout, whole sign-off unfinished
     - +0.492 (sign-off)
     - 0 (sign-off)
     - +0.026 (sign-off, fast); removal +0.249 in capture
     - 0
     - 0 (router)
     - 767,740
     - ``15_clean_signoff_west_clock.rst``
   * - 16
     - cd6bfd5
     - make signoff from a clean checkout, uninterrupted: GDS, two ECO rounds, whole sign-off (SIGNOFF FAIL on 6 slew pins)
     - +0.585 (sign-off)
     - 0 (sign-off)
     - +0.025 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 769,260
     - ``16_clean_signoff_driver_swap.rst``
   * - 17
     - 21f1a89
     - make signoff from a clean checkout, uninterrupted: GDS, two ECO rounds with the slew step, whole sign-off (SIGNOFF FAIL on 1 clock pin's slew, 151.7 ps against 150 at the typical corner, and run 16's stale pending row)
     - +0.364 (sign-off)
     - 0 (sign-off)
     - +0.025 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 769,618
     - ``17_clean_signoff_slew_step.rst``
   * - 18
     - f03fa00
     - make signoff from a clean checkout, uninterrupted: GDS, two ECO rounds with the clock step and parasitics matched to the edits, whole sign-off (SIGNOFF FAIL on 1 capacitance pin, 366 fF against 300 at the slow corner)
     - +0.302 (sign-off)
     - 0 (sign-off)
     - +0.027 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 771,579
     - ``18_clean_signoff_matched_parasitics.rst``
   * - 19
     - 7f42844
     - make signoff from a clean checkout, uninterrupted: GDS, two ECO rounds and a drivers-only third, views, whole sign-off: **SIGNOFF PASS**
     - +0.165 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 772,016
     - ``19_clean_signoff_pass.rst``
   * - 20
     - 1c1027c
     - make signoff from a clean checkout, uninterrupted, with spare cells, one ``init_wr_en`` a bank pair, per-net estimates in the ECO and repair margins from placement: every check passes but ``rebuilt`` (release 1.0's committed models)
     - +0.334 (sign-off)
     - 0 (sign-off)
     - +0.006 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 782,489
     - ``20_spares_respin.rst``
   * - 22
     - 159ab24
     - make signoff from a clean checkout of the release flow (6830abd's RTL, constraints, flow and views), uninterrupted: **SIGNOFF PASS**, ``rebuilt`` included; every database and figure equal to run 20's
     - +0.334 (sign-off)
     - 0 (sign-off)
     - +0.006 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 782,489
     - ``22_clean_release_flow.rst``
   * - 23
     - f27cfc4
     - make signoff from a clean checkout, uninterrupted, with the third ECO round also swapping logic gates and repairing hold to the margin: **SIGNOFF PASS**, ``rebuilt`` included (release 1.1's views, within tolerance); P3's 80% met
     - +0.335 (sign-off)
     - 0 (sign-off)
     - +0.012 (sign-off, fast, capture); +0.029 in function
     - 0
     - 0 (sign-off)
     - 782,603
     - ``23_last_round_hold.rst``
   * - 24
     - 78a1d5c, then f2e71ce
     - make signoff from a clean checkout of the power respin, stopped twice after global routing on EST-0104 and resumed from its clock-tree database: **SIGNOFF OPEN**, 29 checks pass, ``rebuilt`` open against release 1.1's views; 89.0 mW (release 1.1: 109.9); **SIGNOFF PASS**, 31 checks, under ``--release`` at b41b93e
     - +0.508 (sign-off)
     - 0 (sign-off)
     - +0.053 (sign-off, fast, every mode)
     - 0
     - 0 (sign-off)
     - 743,060
     - ``24_power_respin.rst``
   * - 25
     - c7e1cde
     - make signoff from a clean checkout of release 1.2 (b41b93e's RTL, constraints, flow and views), uninterrupted: **SIGNOFF PASS**, 30 checks, ``rebuilt`` and goals included; every database and figure equal to run 24's; **SIGNOFF PASS**, 31 checks, under ``--release`` at c7e1cde
     - +0.508 (sign-off)
     - 0 (sign-off)
     - +0.053 (sign-off, fast, every mode)
     - 0
     - 0 (sign-off)
     - 743,060
     - ``25_clean_release_1_2.rst``
   * - 26
     - 98d4ff6
     - release 1.3: make signoff from a clean checkout with the input's handshake mended, uninterrupted: **SIGNOFF FAIL**, 29 checks pass, ``rebuilt`` failed against release 1.2's views only; views committed at c435862; **SIGNOFF PASS**, 31 checks, under ``--release`` at c435862
     - +0.328 (sign-off)
     - 0 (sign-off)
     - +0.051 (sign-off, fast, every mode)
     - 0
     - 0 (sign-off)
     - 739,700
     - ``26_release_1_3.rst``
   * - 27
     - 1871c07
     - ECO only, on run 26's base layout: slow-net step at 70% of capacitance and slew in every round, legalisation with unchanged cells locked: **SIGNOFF FAIL**, 29 checks pass, ``rebuilt`` failed against release 1.3's views only; both 80% misses closed (61.6%, 69.5%), register spread 0.738 ns
     - +0.333 (sign-off)
     - 0 (sign-off)
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 739,930
     - ``27_eco_margin_and_lock.rst``
   * - 28
     - 0eeaa36
     - ECO only, on run 26's base layout, run 27's flow and the slow-tree-net step: **SIGNOFF FAIL**, 29 checks pass, ``rebuilt`` failed against release 1.3's views only; views committed at 90e480a; **SIGNOFF PASS**, 31 checks, under ``--release`` at 90e480a
     - +0.316 (sign-off)
     - 0 (sign-off)
     - +0.047 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 739,985
     - ``28_eco_register_tree_step.rst``
   * - 29
     - 2f8d66f
     - release 1.4: ECO only, on run 26's base layout, run 28's flow with the tree step taking the macro branches too: **SIGNOFF FAIL**, 29 checks pass, ``rebuilt`` failed against run 28's views only; views committed at 1252ec6; **SIGNOFF PASS**, 31 checks, under ``--release`` at 1252ec6
     - +0.317 (sign-off)
     - 0 (sign-off)
     - +0.052 (sign-off, fast, every mode)
     - 0
     - 0 (sign-off)
     - 738,615
     - ``29_release_1_4.rst``
   * - 30
     - 96772fc, eecb0de
     - clean build to the base GDS with a diode at each SRAM pin; first global route at 96772fc stopped on congestion (GRT-0116), second at eecb0de passed; ``make antenna-check`` on the base GDS passes (largest ratio 202.1); first two ECO rounds clean (+0.442 / +0.026 ns on the flow's extraction after round 2), each round's GDS passes ``make antenna-check`` (203.2, 202.1); final layout: SIGNOFF FAIL on one setup endpoint (-0.030 ns), antenna-check PASS (202.1)
     - +0.42 (flow, base)
     - 0 (flow, base)
     - -0.13 (flow, base, before the ECO)
     - 0
     - 0 (router)
     - not measured
     - ``30_sram_edge_diodes.rst``
