Run 07: make signoff from a clean checkout
==========================================

Run 07 is ``make signoff`` on a fresh clone of commit 882b57d with an empty
``build/``: synthesis, outline, floorplan with the placement blockage between
the bank pairs and the clock pin on the south edge, placement, tree, global
and detailed routing, fill and GDS, then ``signoff run signoff/fdps.toml -j 8
--record`` and the project's checks (``make -k signoff-run checks``).

The run did not end in one invocation. While run 08 was restarted in the
working tree, a ``pkill`` on the pattern ``make cts grt route finish`` also
matched this run's sub-make, so ``make signoff`` ended after detailed routing
had written ``5_2_route.odb``. The remaining targets were then run in the same
clone from that database: ``do-5_3_fillcell do-5_route do-5_route.sdc``,
``make finish`` and ``make -k signoff-run checks``. Every stage ran once, on
the committed scripts.

Two earlier attempts stopped in the flow and led to the last two commits
before 882b57d:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Tool's line
     - Fix
   * - 9cabf35
     - clock tree
     - ``[ERROR DPL-0036] Detailed placement failed.`` on
       ``delaybuf_17_clk_core``
     - clock pin from the blocked west edge to the south edge (a2310b7)
   * - 338ea04
     - global route
     - ``[ERROR GRT-0116] Global routing finished with congestion.``, 16
       tracks over in nine gcells at the mouth of bank pair 3
     - global-route adjustments on Metal3 and Metal5 from 0.3 and 0.15 to
       0.2 and 0.1 (882b57d)

Placement and global route
--------------------------

The placement blockage between the pairs emptied both spaces (the floorplan
check passes on ``3_place.odb``), and ``signoff --early`` passes on the
placed database. The effect at global route, against run 06:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Wire length after global route
     - 5,377,701 um
     - 4,621,694 um
   * - Routing resources used, overflow
     - 34.0%, 0
     - 26.8%, 0
   * - Slew and capacitance misses found by repair_design
     - 188 and 61
     - 25 and 18
   * - repair_design after global route
     - 552 s
     - 26 s
   * - Hold buffers at the tree stage and after global route
     - 172 and 51
     - 176 and 33
   * - Setup after the repair at global route
     - -0.073 ns
     - +0.002 ns
   * - Misses in the stage's final report
     - 64 slew, 7 fanout, 5 capacitance
     - 0 slew, 24 fanout, 1 capacitance

The stage's final report, after antenna repair, read -0.50 ns of setup on the
recovery path from the reset synchroniser to ``m_axis_tlast``, through a
chain of ``sg13g2_buf_1`` fanout buffers of 0.85 ns each at slews of about
1 ns. It also listed 24 fanout misses (up to 16 loads, mostly on buffers that
repair_design inserted for long wires). Run 08 takes both on.
