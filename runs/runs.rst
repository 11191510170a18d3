Runs
====

Every run at 8 threads, slow corner with 5% derates and 0.2 ns setup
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
